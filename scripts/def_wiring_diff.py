#!/usr/bin/env python3
# ----------------------------------------------------------------------
# def_wiring_diff.py    Net-by-net wiring of two routed DEF files
# ----------------------------------------------------------------------

"""Lists every net whose pins or wiring differ between two DEF files of
one design, with its pins and wire length on each side. Wiring is
compared as a set of shapes, so a net written in another order is not
listed. With --listed, each net is marked when it is missing from the
list, and nets of the list that did not change are named.

Usage: def_wiring_diff.py [--listed NETS] BEFORE.def AFTER.def
Exits 1 on a file that it cannot read, and 0 otherwise.
"""

import argparse
import re
import sys
from collections import Counter

TOKEN = re.compile(r"\(|\)|[^\s()]+")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
OPTIONS_WITH_VALUE = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "PATTERN": 1, "ORIGINAL": 1, "NONDEFAULTRULE": 1,
                      "ESTCAP": 1, "PROPERTY": 2}


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.shapes = Counter()
        self.length = Counter()
        self.vias = 0


def read_shape(net, words, units):
    """One wiring statement: a layer, points, then vias or a rectangle."""
    if not words:
        raise ValueError(f"{net.name}: empty wiring statement")
    net.shapes[" ".join(words)] += 1
    layer = words[0]
    points = []
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3):
                raise ValueError(f"{net.name}: point {' '.join(values)}")
            previous = points[-1] if points else (None, None)
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if x is None or y is None:
                raise ValueError(f"{net.name}: '*' in the first point")
            points.append((x, y))
            index = end + 1
        elif word == "RECT":
            end = words.index(")", index)
            index = end + 1
        elif word in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif word in ("TAPER", "VIRTUAL"):
            index += 1
        elif re.match(r"^[A-Za-z_]\w*$", word):
            net.vias += 1
            index += 1
        else:
            raise ValueError(f"{net.name}: unread word {word}")
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        net.length[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units


def read_nets(path):
    """Units and the nets of the NETS section."""
    units = None
    nets = {}
    text = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "NETS":
                inside = True
            elif inside and words[:2] == ["END", "NETS"]:
                inside = False
            elif inside:
                text.append(line)
    if units is None:
        raise ValueError(f"{path}: no UNITS")
    if not text:
        raise ValueError(f"{path}: no NETS section")

    for entry in " ".join(text).split(";"):
        words = TOKEN.findall(entry)
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ValueError(f"{path}: entry starts with {' '.join(words[:3])}")
        net = Net(words[1])
        index = 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            net.pins.append(" ".join(words[index + 1:end]))
            index = end + 1
        statement = None
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                option = words[index + 1]
                if statement is not None:
                    read_shape(net, statement, units)
                    statement = None
                if option in WIRING:
                    statement = []
                    index += 2
                elif option in OPTIONS_WITH_VALUE:
                    index += 2 + OPTIONS_WITH_VALUE[option]
                else:
                    raise ValueError(f"{path}: {net.name}: unread option {option}")
            elif word == "NEW" and statement is not None:
                read_shape(net, statement, units)
                statement = []
                index += 1
            elif statement is not None:
                statement.append(word)
                index += 1
            else:
                raise ValueError(f"{path}: {net.name}: unread word {word}")
        if statement is not None:
            read_shape(net, statement, units)
        if net.name in nets:
            raise ValueError(f"{path}: net {net.name} twice")
        nets[net.name] = net
    return nets


def describe(net):
    if net is None:
        return "absent"
    layers = " ".join(f"{layer} {length:.2f}" for layer, length in sorted(net.length.items()))
    wire = f"{sum(net.length.values()):.2f} um ({layers}), {net.vias} vias" if net.shapes else "no wiring"
    return f"{len(net.pins)} pins, {wire}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--listed", help="file of net names, one a line")
    parser.add_argument("--pins", action="store_true", help="print the pins of each listed net")
    args = parser.parse_args()

    try:
        before = read_nets(args.before)
        after = read_nets(args.after)
    except (OSError, ValueError) as error:
        sys.exit(f"def_wiring_diff: {error}")
    listed = None
    if args.listed:
        with open(args.listed) as handle:
            listed = {line.strip() for line in handle if line.strip()}

    counts = Counter()
    for name in sorted(set(before) | set(after)):
        old = before.get(name)
        new = after.get(name)
        if old is None:
            kind = "added"
        elif new is None:
            kind = "removed"
        elif old.shapes != new.shapes:
            kind = "rewired"
        elif sorted(old.pins) != sorted(new.pins):
            kind = "pins"
        else:
            continue
        counts[kind] += 1
        mark = ""
        if listed is not None and name not in listed:
            mark = "  [not listed]"
            counts["not listed"] += 1
        print(f"{kind:8} {name}: {describe(old)} -> {describe(new)}{mark}")
        if args.pins:
            for side, net in (("before", old), ("after", new)):
                if net is not None:
                    print(f"         {side}: {' '.join(f'({pin})' for pin in net.pins)}")

    if listed is not None:
        for name in sorted(listed):
            old = before.get(name)
            new = after.get(name)
            if old is not None and new is not None and old.shapes == new.shapes and sorted(old.pins) == sorted(new.pins):
                print(f"same     {name}: listed, but equal in both files")
                counts["listed, same"] += 1

    summary = ", ".join(f"{counts[kind]} {kind}" for kind in ("added", "removed", "rewired", "pins"))
    print(f"def_wiring_diff: {len(before)} and {len(after)} nets; {summary}", end="")
    if listed is not None:
        print(f"; {counts['not listed']} not in {args.listed}, {counts['listed, same']} listed but equal")
    else:
        print()


if __name__ == "__main__":
    main()
