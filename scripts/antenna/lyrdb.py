"""Counts the markers of a KLayout report database by rule: PASS with none, FAIL with any, and FAIL on a file that
is missing, cannot be parsed or names no rule at all (a deck that stopped early)."""
import sys
import xml.etree.ElementTree as ET
from collections import Counter


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lyrdb.py REPORT.lyrdb NAME")
    path, name = sys.argv[1], sys.argv[2]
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
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] += 1
        # The deck tags each marker with its ratios ("[#sum_m1_m4] float: 342.1"): the largest is the one judged.
        ratios = []
        for value in item.iter("value"):
            words = (value.text or "").split()
            if len(words) == 3 and words[0].startswith("[#") and words[1] == "float:":
                ratios.append((float(words[2]), words[0][2:-1]))
        shapes = [v.text for v in item.iter("value") if (v.text or "").startswith(("polygon", "box"))]
        where = f" at {shapes[0].split('(')[1].split(';')[0]}" if shapes and "(" in shapes[0] else ""
        worst = f"{where} ratio {max(ratios)[0]:.1f} ({max(ratios)[1]})" if ratios else ""
        print(f"INFO {name} {category} cell {item.findtext('cell')}{worst}")
    if not counts:
        print(f"PASS {name}: no marker in {len(categories)} rules")
        return 0
    listed = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
    print(f"FAIL {name}: {sum(counts.values())} markers ({listed})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
