#!/bin/sh
# Builds and runs the unit testbenches of the partition back; fails unless every run passes.
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/rtl-group-back/unit}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
lanes=${LANES_LIST:-"4 8 9"}
seed=${SEED:-1}
mkdir -p "$out"
status=0

cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
common="$root/rtl/common/bsync_clock_gate.sv"

# run NAME FILES...: builds testbench NAME and runs it
run() {
  name=$1
  shift
  log="$out/run_$name$suffix.log"
  rm -f "$log"
  if verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-SPECIFYIGN +define+FUNCTIONAL \
      --top-module "$name" -Mdir "$out/obj_$name$suffix" $cells $common "$@" > "$out/build_$name$suffix.log" 2>&1; then
    "$out/obj_$name$suffix/V$name" +seed="$seed" | tee "$log"
  else
    echo "$name$suffix: build failed, see $out/build_$name$suffix.log"
  fi
  grep -q "^TEST PASS" "$log" 2>/dev/null || status=1
}

suffix=""
run bsync_booth_multiplier_tb "$root/rtl/group/bsync_booth_multiplier.sv" "$root/tests/unit/bsync_booth_multiplier_tb.sv"
run bsync_cordic_tb "$root/rtl/group/bsync_cordic.sv" "$root/tests/unit/bsync_cordic_tb.sv"

for n in $lanes; do
  suffix=$n
  run bsync_back_tb -GLANES="$n" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$root/rtl/common/bsync_sram_64x64.sv" \
    "$root/rtl/group/bsync_booth_multiplier.sv" \
    "$root/rtl/group/bsync_cordic.sv" \
    "$root/rtl/group/bsync_freq_estimator.sv" \
    "$root/rtl/group/bsync_peak_picker.sv" \
    "$root/rtl/group/bsync_estimate_output.sv" \
    "$root/rtl/group/bsync_tap_store.sv" \
    "$root/rtl/group/bsync_group_regs.sv" \
    "$root/tests/unit/bsync_back_tb.sv"
done
exit $status
