#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_map.py    Map of a metal-only change: spares used and nets rewired
# ----------------------------------------------------------------------

"""Draws the part of a routed DEF that a metal-only change touched, as SVG.

Usage: eco_map.py --def FINAL.def --lef LEF [--lef LEF ...] --report eco.rpt
                  --nets eco.nets --output MAP.svg

The report's "bound" and "retired" lists name the cells; the nets file
names the rewired nets, whose routed wires are drawn by layer. The view is
the box around them with a margin, and every spare group in it is shown.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import placed_box, read_def, read_lef, unescape  # noqa: E402
from check_targets import SPARE  # noqa: E402

SCALE = 12.0    # pixels a micron
MARGIN = 6.0    # um around the changed objects
LAYER_COLOURS = {"M1": "#7f7f7f", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#d62728",
                 "M5": "#9467bd", "M6": "#ff7f0e", "M7": "#8c564b"}


def read_report(path):
    bound, retired, section = {}, [], None
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            if line[0] != " ":
                section = words[0]
                continue
            if section == "bound" and len(words) == 3:
                bound[words[0]] = (words[1], words[2])
            elif section == "retired" and len(words) == 2:
                retired.append(words[0])
            elif section == "rerouted" and len(words) == 1:
                continue
            else:
                raise SystemExit(f"eco_map: {path}: unparsed line: {line.rstrip()}")
    if not bound:
        raise SystemExit(f"eco_map: {path}: no bound cells")
    return bound, retired


def net_wires(path, names, units):
    """Routed segments of the named nets: {net: [(layer, (x1, y1), (x2, y2)), ...]}."""
    with open(path) as source:
        text = source.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"eco_map: {path}: no NETS section")
    wires = {}
    for entry in re.split(r";\s*\n", section.group(1)):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or unescape(words[1]) not in names:
            continue
        segments = []
        for part in re.split(r"\b(?:ROUTED|NEW)\s+", entry)[1:]:
            layer = part.split()[0]
            points, last = [], None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part.split("RECT")[0]):
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                last = (x, y)
                points.append(last)
            if len(points) == 2:
                segments.append((layer, points[0], points[1]))
        wires[unescape(words[1])] = segments
    missing = sorted(set(names) - set(wires))
    if missing:
        raise SystemExit(f"eco_map: {path}: no wiring for {', '.join(missing)}")
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    masters = {}
    for path in args.lef:
        read_lef(path, masters)
    design = read_def(args.layout)
    components = design["components"]
    bound, retired = read_report(args.report)
    with open(args.nets) as source:
        names = [line.strip() for line in source if line.strip()]
    wires = net_wires(args.layout, set(names), design["units"])

    # Cells of the change
    used = {}
    for logical, (physical, _) in bound.items():
        if physical not in components:
            raise SystemExit(f"eco_map: {physical} is not in {args.layout}")
        used[physical] = placed_box(components[physical], masters)
    dead = {name: placed_box(components[name], masters) for name in retired}

    # View box
    xs = [x for box in list(used.values()) + list(dead.values()) for x in (box[0], box[2])]
    ys = [y for box in list(used.values()) + list(dead.values()) for y in (box[1], box[3])]
    for segments in wires.values():
        for _, start, end in segments:
            xs += [start[0], end[0]]
            ys += [start[1], end[1]]
    left, right = min(xs) - MARGIN, max(xs) + MARGIN
    bottom, top = min(ys) - MARGIN, max(ys) + MARGIN

    def point(x, y):
        return (x - left) * SCALE, (top - y) * SCALE

    def box(x1, y1, x2, y2, style):
        px, py = point(x1, y2)
        return (f'<rect x="{px:.1f}" y="{py:.1f}" width="{(x2 - x1) * SCALE:.1f}" '
                f'height="{(y2 - y1) * SCALE:.1f}" {style}/>')

    shapes = [box(left, bottom, right, top, 'fill="white" stroke="black"')]
    for name, component in components.items():
        if component["location"] is None or component["master"] not in masters:
            continue
        x1, y1, x2, y2 = placed_box(component, masters)
        if x2 < left or x1 > right or y2 < bottom or y1 > top or name in used or name in dead:
            continue
        if component["master"].startswith("fakeregfile"):
            shapes.append(box(x1, y1, x2, y2, 'fill="#d0d0d0" stroke="#808080"'))
        elif SPARE.match(name):
            shapes.append(box(x1, y1, x2, y2, 'fill="#f4c7c3" stroke="none"'))
    for net in names:
        for layer, start, end in wires[net]:
            (x1, y1), (x2, y2) = point(*start), point(*end)
            shapes.append(f'<line x1="{x1:.1f}" y1="{y1:.1f}" x2="{x2:.1f}" y2="{y2:.1f}" '
                          f'stroke="{LAYER_COLOURS.get(layer, "black")}" stroke-width="2"/>')
    for name, (x1, y1, x2, y2) in used.items():
        colour = "#c8453b" if SPARE.match(name) else "#4f7fd0"
        shapes.append(box(x1, y1, x2, y2, f'fill="{colour}" stroke="black" stroke-width="0.5"'))
    for x1, y1, x2, y2 in dead.values():
        shapes.append(box(x1, y1, x2, y2, 'fill="black" stroke="black"'))
    for index, (layer, colour) in enumerate(sorted(LAYER_COLOURS.items())):
        shapes.append(f'<text x="{10 + 40 * index}" y="16" font-size="12" fill="{colour}">{layer}</text>')

    width, height = (right - left) * SCALE, (top - bottom) * SCALE
    spares = sum(1 for name in used if SPARE.match(name))
    with open(args.output, "w") as svg:
        svg.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        svg.write(f"<!-- generated by scripts/eco_map.py from {design.get('name', 'the routed DEF')}: "
                  f"{spares} spares used (red), {len(used) - spares} registers kept in place (blue), "
                  f"{len(dead)} retired (black), free spares (pink), {len(names)} rewired nets by layer, "
                  f"macros (grey); view {left:.1f} {bottom:.1f} to {right:.1f} {top:.1f} um -->\n")
        svg.write("\n".join(shapes) + "\n</svg>\n")
    print(f"eco_map: {spares} spares, {len(dead)} retired, {len(names)} nets, wrote {args.output}")


if __name__ == "__main__":
    main()
