#!/bin/sh
status=0
summary=$OUT/readback.txt
mkdir -p "$OUT"

python3 scripts/tapein_manifest.py --package "$PACKAGE" --out "$PACKAGE/MANIFEST.txt" --verify > "$summary" || status=1

# ABSTRACTS AND TIMING VIEWS
# The views are timed at the functional periods, which CLOCKS gives for an
# implementation at another speed.
clocks=${CLOCKS:-clk 6.666 aclk 13.332}
for design in bsync_group bsync_top; do
    for corner in $CORNERS; do
        log=$OUT/views_${design}_$corner.log
        READBACK_DESIGN=$design READBACK_CORNER=$corner READBACK_PACKAGE=$PACKAGE READBACK_WORK=$OUT \
        READBACK_TECH_LEF=$TECH_LEF READBACK_CLOCKS="$clocks" READBACK_CLOCK_PORTS='aclk s_axi_*' \
            openroad -threads 1 -no_init -no_splash -exit scripts/tapein_readback.tcl > "$log" 2>&1 || status=1
        grep -E '^(PASS|FAIL)' "$log" >> "$summary" || { echo "FAIL  readback $design $corner: no result in $log" >> "$summary"; status=1; }
    done
done

# NETLISTS, PARASITICS AND CONSTRAINTS
# Both modes at the slow corner, and the functional mode at the others.
for design in bsync_group bsync_top; do
    for corner in $CORNERS; do
        eval libs=\"\$LIBS_$corner\"
        [ $design = bsync_top ] && libs="$libs $PACKAGE/lib/bsync_group_$corner.lib"
        modes=func
        [ $corner = slow ] && modes=$MODES
        for mode in $modes; do
            log=$OUT/timing_${design}_${mode}_$corner.log
            TAPEIN_DESIGN=$design TAPEIN_MODE=$mode TAPEIN_CORNER=$corner TAPEIN_LIBS="$libs" \
            TAPEIN_NETLIST=$PACKAGE/netlist/$design.v TAPEIN_SPEF=$PACKAGE/spef/${design}_$corner.spef \
            TAPEIN_SDC=$PACKAGE/sdc/${design}_$mode.sdc \
                sta -threads 1 -no_init -no_splash -exit scripts/tapein_views.tcl > "$log" 2>&1 \
                || { echo "FAIL  readback $design $mode $corner: see $log" >> "$summary"; status=1; }
            grep -E '^(tapein views: .*slack|Found [0-9]+ unannotated|FAIL)' "$log" | sed "s/^/$corner $mode: /" >> "$summary"
        done
    done

    # The power netlist names VDD and VSS on every cell, which the kit's
    # Liberty does not list, so those warnings are expected.
    log=$OUT/netlist_${design}_pg.log
    TAPEIN_DESIGN=$design TAPEIN_CORNER=slow TAPEIN_LIBS="$LIBS_slow $PACKAGE/lib/bsync_group_slow.lib" \
    TAPEIN_NETLIST=$PACKAGE/netlist/$design.pg.v \
        sta -threads 1 -no_init -no_splash -exit scripts/tapein_views.tcl > "$log" 2>&1 \
        || { echo "FAIL  readback $design.pg.v: see $log" >> "$summary"; status=1; }
    echo "power netlist: $(grep -E '^(tapein views|FAIL)' "$log"), $(grep -c 'port V[DS][DS] not found' "$log") supply pin warnings" >> "$summary"
done

# GDS
for design in bsync_group bsync_top; do
    klayout -zz -r scripts/tapein_readback_gds.py -rd gds="$PACKAGE/gds/$design.gds" -rd top=$design \
        -rd cells="$OUT/cells_$design.txt" >> "$summary" 2>&1 || status=1
done

cat "$summary"
grep -q 'FAIL' "$summary" && status=1
exit $status
