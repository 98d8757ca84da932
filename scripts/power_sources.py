#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_sources.py    Bump feed points of the top, as a TOML table
# ----------------------------------------------------------------------

"""Print the [power] table of the top's sign-off configuration.

The bumps stand on a 25 um checkerboard, VDD and VSS alternating, so each
rail is fed at most 50 um apart (35 um on the diagonal). A bump whose
pad would overhang the die belongs to the chip around the block and is
left out. Each bump is a 16 um pad, given as points every 2 um along the supply straps of its net
on the top supply layer that run under the pad. A bump with no strap of
its net under it is an error, since that rail would then go unfed there.
"""

import argparse
import re
import sys

PITCH = 25.0
PAD = 16.0
STEP = 2.0


def straps(def_path, layer):
    """{net: [(x_low, x_high, y_low, y_high)]} of the vertical stripes on layer."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    found = {}
    for match in re.finditer(r"\n    - (\S+) (.*?);", section, re.S):
        net, body = match.groups()
        pattern = (rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) "
                   rf"\( (\S+) (\S+) \)")
        for width, x0, y0, x1, y1 in re.findall(pattern, body):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = float(width) / 2
            if x0 != x1:
                continue
            x = float(x0)
            found.setdefault(net, []).append((
                (x - half) / units, (x + half) / units,
                min(float(y0), float(y1)) / units, max(float(y0), float(y1)) / units))
    return die, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    die, by_net = straps(args.def_path, args.layer)
    for net in ("VDD", "VSS"):
        if net not in by_net:
            sys.exit(f"no {args.layer} stripes on {net}")

    points = {"VDD": [], "VSS": []}
    column = 0
    while PITCH / 2 + PITCH * column + PAD / 2 <= die[2]:
        row = 0
        while PITCH / 2 + PITCH * row + PAD / 2 <= die[3]:
            x = PITCH / 2 + PITCH * column
            y = PITCH / 2 + PITCH * row
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            under = [strap for strap in by_net[net]
                     if strap[0] >= x - PAD / 2 and strap[1] <= x + PAD / 2]
            if not under:
                sys.exit(f"bump {net} at ({x}, {y}) has no {args.layer} stripe of its net under it")
            pad = []
            for low, high, bottom, top in under:
                centre = (low + high) / 2
                offset = -PAD / 2 + STEP / 2
                while offset < PAD / 2:
                    if bottom <= y + offset <= top:
                        pad.append((centre, y + offset))
                    offset += STEP
            points[net].append(pad)
            row += 1
        column += 1

    print("# Written by scripts/power_sources.py from the routed top's DEF: one")
    print("# line a bump, each 16 um pad as points on its net's straps under it.")
    print("[power]")
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for pad in points[net]:
            print("    " + ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in pad) + ",")
        print("]")


if __name__ == "__main__":
    main()
