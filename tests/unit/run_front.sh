#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/rtl-group-front/unit}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
lanes=${LANES_LIST:-"4 8 9"}
seed=${SEED:-1}
mkdir -p "$out"
status=0
for n in $lanes; do
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-SPECIFYIGN \
    +define+FUNCTIONAL -GLANES="$n" --top-module bsync_front_tb -Mdir "$out/obj$n" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$root/rtl/common/bsync_clock_gate.sv" \
    "$root/rtl/common/bsync_sram_256x48.sv" \
    "$root/rtl/group/bsync_sample_input.sv" \
    "$root/rtl/group/bsync_burst_buffer.sv" \
    "$root/rtl/group/bsync_search_control.sv" \
    "$root/rtl/group/bsync_correlator_lane.sv" \
    "$root/rtl/group/bsync_lag_correlator.sv" \
    "$root/tests/unit/bsync_front_tb.sv" > "$out/build$n.log" 2>&1
  "$out/obj$n/Vbsync_front_tb" +seed="$seed" | tee "$out/run$n.log"
  grep -q "^TEST PASS" "$out/run$n.log" || status=1
done
exit $status
