#!/usr/bin/env python3
import re
import sys
from collections import defaultdict


def read_cell_areas(paths):
    areas = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    areas.setdefault((macro, pin), {"gate": 0.0, "diff": 0.0})
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                    areas[(macro, pin)][kind] += float(words[1])
    return areas


# The abstract of a routed level carries no antenna values. Each pin gets the gate area of the inputs and the
# diffusion area of the outputs and diodes on its net inside the level, summed from their LEFs, on Metal1.
def main():
    if len(sys.argv) < 5:
        sys.exit("usage: lef_antenna.py ABSTRACT_LEF PIN_LOADS OUT_LEF CELL_LEF...")
    abstract, loads_path, out, cell_lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    areas = read_cell_areas(cell_lefs)
    totals = defaultdict(lambda: {"gate": 0.0, "diff": 0.0})
    with open(loads_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3:
                sys.exit(f"FAIL {loads_path}:{number}: line not understood: {line.rstrip()}")
            pin, master, master_pin = words
            totals[pin]
            if master == "none":
                continue
            if (master, master_pin) not in areas:
                sys.exit(f"FAIL {loads_path}:{number}: {master}/{master_pin} is in none of the cell LEFs")
            for kind in ("gate", "diff"):
                totals[pin][kind] += areas[(master, master_pin)][kind]

    lines, seen, current = [], set(), None
    with open(abstract) as handle:
        for line in handle:
            lines.append(line)
            match = re.match(r"^\s*PIN\s+(\S+)", line)
            if match:
                current = match.group(1)
                continue
            if current and re.match(r"^\s*DIRECTION\s", line):
                if current in totals:
                    indent = re.match(r"^(\s*)", line).group(1)
                    if totals[current]["gate"] > 0:
                        lines.append(f"{indent}ANTENNAGATEAREA {totals[current]['gate']:.4f} LAYER Metal1 ;\n")
                    if totals[current]["diff"] > 0:
                        lines.append(f"{indent}ANTENNADIFFAREA {totals[current]['diff']:.4f} LAYER Metal1 ;\n")
                    seen.add(current)
                current = None
    missing = sorted(set(totals) - seen)
    if missing:
        sys.exit(f"FAIL {len(missing)} pins of the loads are not in {abstract}: {' '.join(missing[:5])}")
    with open(out, "w") as handle:
        handle.writelines(lines)
    gated = sum(1 for t in totals.values() if t["gate"] > 0)
    diffused = sum(1 for t in totals.values() if t["diff"] > 0)
    print(f"{out}: antenna areas on {len(seen)} pins ({gated} with gate area, {diffused} with diffusion area)")


if __name__ == "__main__":
    main()
