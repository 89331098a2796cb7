#!/bin/sh
set -eu

design=$EQUIV_DESIGN
mkdir -p "$EQUIV_OUT/in"
# The checker refuses a path through a link, and build/ is one.
work=$(cd -P "$EQUIV_OUT" && pwd)
rm -f "$work/exit_code"

# LAST NETLIST
netlist=
for stage in $EQUIV_STAGES synth; do
    if [ -f "$EQUIV_BUILD/$stage/$design.v" ]; then
        netlist=$EQUIV_BUILD/$stage/$design.v
        break
    fi
done
if [ -z "$netlist" ]; then
    echo "equivalence of $design: no netlist under $EQUIV_BUILD"
    exit 1
fi
echo "equivalence of $design: $netlist"

# REFERENCE
lib_options=
for lib in $EQUIV_LIBS; do
    lib_options="$lib_options --lib $lib"
done
box_options=
for box in $EQUIV_BLACKBOXES; do
    box_options="$box_options --blackbox $box"
done
gatesyn ref --top "$design" $lib_options $box_options --remove-port scan_out --threads "$THREADS" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQUIV_FILES > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# An x of the RTL (a read past the end of an array) may take any value in the
# netlist, so such findings turn the golden's x into a don't-care.
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
else
    golden_x=free
fi

# NETLIST COPY
copy_options=
if [ "$EQUIV_FAULT" = 1 ]; then
    copy_options="--fault"
fi
python3 tools/netlist_copy.py "$netlist" "$work/in/net.v" --top "$design" --remove-port scan_out $copy_options

rm -rf "$work/in/stages"
if [ -n "$EQUIV_HINTS" ]; then
    cp -r "$EQUIV_HINTS" "$work/in/stages"
fi

# JOB
yaml_list() {
    separator=
    printf '['
    for item in "$@"; do
        printf "%s'%s'" "$separator" "$item"
        separator=', '
    done
    printf ']'
}

libs=
for lib in $EQUIV_LIBS; do
    libs="$libs $(realpath "$lib")"
done

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: $(yaml_list $libs)
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(yaml_list $EQUIV_CLOCKS)
constants: {scan_en: 0, test_mode: 0}
threads: $THREADS
budget_wall_s: $EQUIV_BUDGET_S
report_json: report.json
log_file: eqcheck.log
JOB

# Several clocks need the control rule off, so glitches and crossings between
# them are left to the clock checks.
set -- $EQUIV_CLOCKS
if [ $# -gt 1 ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi
if [ -d "$work/in/stages" ]; then
    echo "hints: ['in/stages']" >> "$work/job.yaml"
fi

# PROOF
status=0
(cd "$work" && /usr/bin/time -f 'wall %e s, cpu %U s, peak %M kB' -o eqcheck.time \
    eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
echo "$status" > "$work/exit_code"
grep -h 'Verdict' "$work/eqcheck.out" || tail -20 "$work/eqcheck.out"
cat "$work/eqcheck.time"
if [ "$status" != 0 ]; then
    grep -h 'diagnosis' "$work/eqcheck.out" | head -5 | cut -c1-300
    echo "equivalence of $design failed: see $EQUIV_OUT/eqcheck.out"
fi
exit "$status"
