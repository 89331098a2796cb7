#!/usr/bin/env python3
"""Hold each level's global route within capacity, its legalization moves short, its last layout stage to zero router violations, and its views to no negative slack."""
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PENDING = ROOT / "signoff" / "pending"


def pending_keys():
    keys = set()
    if PENDING.is_file():
        for line in PENDING.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_number(path, pattern):
    if not path.is_file():
        return None, f"missing {path.relative_to(ROOT)}"
    match = re.search(pattern, path.read_text())
    if not match:
        return None, f"no line matching '{pattern}' in {path.relative_to(ROOT)}"
    return float(match.group(1)), ""


# Release 1.2.1's largest move after the first legalization is 135.0 um (an
# edge diode in the top's ECO). In the fuller strips of record 15 registers
# moved 585 to 990 um and broke the clock slew limit.
MOVE_LIMIT_UM = 150.0


def read_moves(path):
    if not path.is_file():
        return None, f"missing {path.relative_to(ROOT)}"
    moves = []
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(\w+) ([0-9.]+)", line.strip())
        if not match:
            return None, f"unparsed line '{line}' in {path.relative_to(ROOT)}"
        moves.append((float(match.group(2)), match.group(1)))
    if len(moves) != 4:
        return None, f"{len(moves)} stages in {path.relative_to(ROOT)}, 4 expected"
    return max(moves), ""


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_flow_results.py DESIGN STAGE [DESIGN STAGE ...]")
    listed = pending_keys()
    failures = 0
    pairs = list(zip(sys.argv[1::2], sys.argv[2::2]))
    for design, stage in pairs:
        reports = ROOT / "build" / design / "reports"
        # Timing is read in the views stage, where blocks are timed by their
        # own views; the layout stages of the top read a budgeted view.
        checks = [
            ("setup", reports / "views_timing_slow.txt", r"worst setup slack (-?[0-9.]+) ns", 0.0),
            ("hold", reports / "views_timing_fast.txt", r"worst hold slack (-?[0-9.]+) ns", 0.0),
            ("router_drc", reports / f"{stage}_summary.txt", r"router violations ([0-9]+)", None),
            ("route_overflow", reports / "route_overflow.txt", r"overflow_tracks ([0-9]+)", None),
            ("route_area", reports / "route_area.txt", r"tightest_area_pct ([0-9.]+)", 100.0),
            ("legalization_move", reports / "moves.txt", None, MOVE_LIMIT_UM),
        ]
        for name, path, pattern, floor in checks:
            if name == "legalization_move":
                largest, problem = read_moves(path)
                value = None if largest is None else largest[0]
            else:
                value, problem = read_number(path, pattern)
            key = f"flow_{name}_{design}"
            if value is None:
                ok = False
                text = problem
            elif name == "legalization_move":
                ok = value <= floor
                text = f"largest legalization move {value:.1f} um, in the {largest[1]} stage (at most {floor:.0f} um)"
            elif name == "route_overflow":
                ok = value == 0
                text = f"{int(value)} tracks over the adjusted capacity after global route"
            elif name == "route_area":
                ok = value <= floor
                text = f"tightest area at {value:.0f}% of what detailed routing can fill (at most {floor:.0f}%)"
            elif floor is None:
                ok = value == 0
                text = f"{int(value)} violations after {stage}"
            else:
                ok = value >= floor
                text = f"{value:+.3f} ns in the views of the {stage} database"
            if not ok and key in listed:
                print(f"OPEN  {key:34s} {text} (listed in signoff/pending)")
            elif ok:
                print(f"PASS  {key:34s} {text}")
            else:
                print(f"FAIL  {key:34s} {text}")
                failures += 1
    print(f"flow results: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
