"""Counts the markers of a KLayout report database by rule: PASS with none, FAIL with any, and FAIL on a file that
is missing, cannot be parsed or names no rule at all (a deck that stopped early). With a third argument STAND, a
marker whose largest ratio is at most STAND is listed as one that may stand and does not fail the run; a marker
that carries no ratio always fails."""
import sys
import xml.etree.ElementTree as ET
from collections import Counter


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: lyrdb.py REPORT.lyrdb NAME [STAND]")
    path, name = sys.argv[1], sys.argv[2]
    stand = float(sys.argv[3]) if len(sys.argv) == 4 else None
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL {name}: cannot read {path}: {error}")
        return 2
    categories = [c.findtext("name") for c in root.iter("category")]
    if not categories:
        print(f"FAIL {name}: {path} names no rule")
        return 2
    counts = Counter()
    standing = Counter()
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        # The deck tags each marker with its ratios ("[#sum_m1_m4] float: 342.1"): the largest is the one judged.
        ratios = []
        for value in item.iter("value"):
            words = (value.text or "").split()
            if len(words) == 3 and words[0].startswith("[#") and words[1] == "float:":
                ratios.append((float(words[2]), words[0][2:-1]))
        shapes = [v.text for v in item.iter("value") if (v.text or "").startswith(("polygon", "box"))]
        where = f" at {shapes[0].split('(')[1].split(';')[0]}" if shapes and "(" in shapes[0] else ""
        worst = f"{where} ratio {max(ratios)[0]:.1f} ({max(ratios)[1]})" if ratios else ""
        stands = stand is not None and ratios and max(ratios)[0] <= stand
        if stands:
            standing[category] += 1
        else:
            counts[category] += 1
        print(f"INFO {name} {category} cell {item.findtext('cell')}{worst}{' (may stand)' if stands else ''}")
    listed_standing = ", ".join(f"{rule} {count}" for rule, count in sorted(standing.items()))
    note = f"; {sum(standing.values())} markers at ratios up to {stand:g}, listed above ({listed_standing})" \
        if standing else ""
    if not counts:
        limit = f"above {stand:g} " if stand is not None else ""
        print(f"PASS {name}: no marker {limit}in {len(categories)} rules{note}")
        return 0
    listed = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
    print(f"FAIL {name}: {sum(counts.values())} markers ({listed}){note}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
