"""Minimum-area rules of the kit's KLayout deck on a layout read whole, hardened partitions drawn in full.

Sign-off's DRC of the top reads each signed-off partition as a black box that keeps only the metal near its edge,
and there it reads a partition's Metal4 stub without the Metal4 of the via at the stub's end (the pending row of
drx_top:drc). This script stands in for that one rule: it takes the rule's layer and limit from the kit's deck, merges
the layer over the whole layout (partitions, SRAMs and cells drawn in full, vias included), and lists every polygon
below the limit.

    min_area.py LAYOUT TOP RULE [RULE ...] [--deck DECK] [--report FILE]

LAYOUT is a GDS, or a text case (tests/cases/min_area_*.txt) that the script draws first: 'cell NAME' opens a
cell, 'L/D x1 y1 x2 y2' adds a box in um, 'place NAME x y' places a cell. Exit 0 and 'MIN AREA PASSED' when no
polygon is below its limit; exit 1 and 'MIN AREA FAILED' otherwise, and on any line of the deck or case that
can't be read.
"""
import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"MIN AREA FAILED: {message}")
    sys.exit(1)


def rule_of(deck_text, rule):
    """(layer, datatype, limit in um2) of a minimum-area rule, read from the deck."""
    at = deck_text.find(f'output("{rule}"')
    if at < 0:
        fail(f"the deck has no rule {rule}")
    block = deck_text[deck_text.rfind("-> do", 0, at):at]
    found = re.search(r"(\w+?)(?:_outside_EdgeSeal)?\.ext_with_area\(\[\[\"<\", ([\d.]+)\.um2\]\]\)", block)
    if not found:
        fail(f"rule {rule} is not a minimum-area rule of the form that this script reads")
    name, limit = found[1], float(found[2])
    layer = re.search(rf"^{name} = source\.polygons\(\"(\d+)/(\d+)\"\)", deck_text, re.M)
    if not layer:
        fail(f"the deck names no layer {name} for rule {rule}")
    return int(layer[1]), int(layer[2]), limit


def draw_case(path):
    """A layout from a text case."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "cell" and len(words) == 2:
            cell = layout.cell(words[1]) or layout.create_cell(words[1])
        elif cell is None:
            fail(f"{path}:{number}: a shape before the first 'cell' line")
        elif words[0] == "place" and len(words) == 4:
            child = layout.cell(words[1])
            if child is None:
                fail(f"{path}:{number}: cell {words[1]} is placed before it is drawn")
            cell.insert(db.DCellInstArray(child.cell_index(), db.DTrans(float(words[2]), float(words[3]))))
        elif re.fullmatch(r"\d+/\d+", words[0]) and len(words) == 5:
            layer = layout.layer(*map(int, words[0].split("/")))
            cell.shapes(layer).insert(db.DBox(*map(float, words[1:])))
        else:
            fail(f"{path}:{number}: unreadable line: {line.strip()}")
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("top")
    parser.add_argument("rules", nargs="+")
    parser.add_argument("--deck", default=os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"),
                                                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"))
    parser.add_argument("--report")
    args = parser.parse_args()
    if not os.path.isfile(args.deck):
        fail(f"no deck at {args.deck}")
    if not os.path.isfile(args.layout):
        fail(f"no layout at {args.layout}")
    deck_text = open(args.deck, encoding="utf-8", errors="replace").read()
    if args.layout.endswith(".txt"):
        layout = draw_case(args.layout)
    else:
        layout = db.Layout()
        layout.read(args.layout)
    top = layout.cell(args.top)
    if top is None or top.bbox().empty():
        fail(f"{args.layout} has no cell {args.top} with shapes")
    lines, below = [], 0
    for rule in args.rules:
        number, datatype, limit = rule_of(deck_text, rule)
        merged = db.Region(top.begin_shapes_rec(layout.layer(number, datatype))).merged(True, 0)  # touching corners apart, as the deck merges (min_coherence)
        small = merged.with_area(0, round(limit / layout.dbu ** 2), False)  # three arguments: two read as (area, inverse)
        lines.append(f"{rule}: layer {number}/{datatype}, limit {limit} um2, {merged.count()} merged polygons, "
                     f"{small.count()} below the limit")
        for polygon in small.each():
            box = polygon.bbox().to_dtype(layout.dbu)
            lines.append(f"  {rule} {polygon.area() * layout.dbu ** 2:.4f} um2 at ({box.left:.3f}, {box.bottom:.3f}) "
                         f"({box.right:.3f}, {box.top:.3f})")
        below += small.count()
    lines.append(f"read {args.layout}, cell {args.top}, rules from {args.deck}, every cell drawn in full")
    text = "\n".join(lines)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    print(text)
    if below:
        fail(f"{below} polygons below their minimum area")
    print("MIN AREA PASSED")


if __name__ == "__main__":
    main()
