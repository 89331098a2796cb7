#!/bin/sh
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$OUT/strict.drc
report=$OUT/antenna.lyrdb
log=$OUT/run.log
summary=$OUT/summary.txt
threads=${THREADS:-4}
mkdir -p "$OUT"
rm -f "$report" "$summary"

# The deck resolves a relative report path from the GDS's folder, and ends
# with exit 0 where it cannot write there, so both paths are made absolute.
report=$(cd "$OUT" && pwd)/antenna.lyrdb
gds=$(cd "$(dirname "$GDS")" && pwd)/$(basename "$GDS")

fail() {
    echo "FAIL  antenna: $1" | tee "$summary"
    exit 1
}

# STRICTER DECK
# The kit's deck lets a diode anywhere on a net protect its gates, even where
# only a higher metal joins them. The copy counts each layer's area until a
# diode is joined at that layer. It is made from the kit's deck on every run,
# and each edit is checked, so that a changed deck never runs unedited.
original=$deck_dir/antenna.drc
[ -f "$original" ] || fail "no deck $original"
for text in 'area(d) > 0.16 ? 1 : 0' '{ var =>' 'area(#{var})' 'script_dir = ' 'ar_all_layers.forget'; do
    grep -qF "$text" "$original" || fail "the kit's deck has no '$text' to edit"
done

# The deck's markers carry ratios only at or over a limit, so one more output
# lists every gate at half of the Ant.b or Ant.d limit or more, to give the
# worst ratio of a clean run too. It judges nothing.
floor="ar_all_layers.selected_if(\"value('sum_m1_tm2') >= #{ant_b_ratio / 2} || value('sum_v1_tv2') >= #{ant_d_ratio / 2}\")"
floor="$floor.output('ratio_floor', 'Gates at half of the Ant.b or Ant.d limit or more')"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" -e "/^ar_all_layers\.forget\$/i $floor" \
    "$original" > "$deck" || fail "sed failed"
if grep -qF 'area(d) > 0.16 ? 1 : 0' "$deck" || grep -qF '{ var =>' "$deck" \
    || [ "$(grep -cF 'area(#{var})' "$deck")" != "$(grep -cF 'area(d) > 0.16 ? 0 : area(#{var})' "$deck")" ] \
    || ! grep -q "^script_dir = '$deck_dir'\$" "$deck" || [ "$(grep -cxF "$floor" "$deck")" != 1 ]; then
    fail "the stricter edits did not all apply, see $deck"
fi

# RUN
/usr/bin/time -v klayout -b -r "$deck" -rd input="$gds" -rd topcell="$TOP" -rd report="$report" \
    -rd threads="$threads" > "$log" 2>&1 || { tail -20 "$log"; fail "the deck's run failed, see $log"; }

# SUMMARY
python3 scripts/antenna_report.py --report "$report" --log "$log" --gds "$GDS" --top-def "$TOP_DEF" \
    --partition-def "$PARTITION_DEF" --partition "$PARTITION" --lef $LEFS --cell-gds "$CELL_GDS" --out "$summary"
