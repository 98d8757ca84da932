#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_inventory.py    Free and used spare cells of a routed DEF
# ----------------------------------------------------------------------

"""Counts the spare cells of a layout by master, as free or in use. A
spare gate is free while its output is open or has no other pin on its
net, and a spare flop while its D is on a tie net. A cell outside the
groups whose output is open and whose every input is tied (a gate that
a change left without loads) is listed as retired."""

import argparse
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^(spare_\d+)_")
OUTPUTS = {"Y", "QN", "H", "L", "CON", "SN"}


def read_def(path):
    """Component masters and places, and the pins of every net, from
    COMPONENTS and NETS."""
    masters = {}
    places = {}
    nets = {}
    units = None
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            entry += " " + line.strip()
            if not line.rstrip().endswith(";"):
                continue
            fields = entry.split()
            entry = ""
            if fields[0] != "-":
                raise ValueError(f"{path}: unparsed {section} entry {' '.join(fields[:4])}")
            if section == "COMPONENTS":
                masters[fields[1]] = fields[2]
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", " ".join(fields))
                if place:
                    places[fields[1]] = (int(place.group(1)), int(place.group(2)))
            else:
                text = " ".join(fields)
                text = text.split(" + ROUTED")[0].split(" + USE")[0]
                nets[fields[1]] = re.findall(r"\( (\S+) (\S+) \)", text)
    if not masters or not nets or not units:
        raise ValueError(f"{path}: no UNITS, COMPONENTS or NETS section")
    return masters, {name: (x / units, y / units) for name, (x, y) in places.items()}, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--around", help="count only spares within --radius um of this instance")
    parser.add_argument("--radius", type=float, default=20.0)
    args = parser.parse_args()

    try:
        masters, places, nets = read_def(args.def_file)
    except (OSError, ValueError) as error:
        sys.exit(f"spare_inventory: {error}")
    centre = None
    if args.around:
        if args.around not in places:
            sys.exit(f"spare_inventory: no placed instance {args.around}")
        centre = places[args.around]

    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    tie_nets = {net for net, pins in nets.items()
                if any(masters.get(inst, "").startswith("TIE") and pin in ("H", "L") for inst, pin in pins)}

    def output_open(inst, pin):
        net = pin_net.get((inst, pin))
        return net is None or len(nets[net]) == 1

    counts = defaultdict(Counter)
    groups = set()
    for inst, master in masters.items():
        match = SPARE.match(inst)
        if not match:
            continue
        if centre is not None:
            x, y = places[inst]
            if abs(x - centre[0]) + abs(y - centre[1]) > args.radius:
                continue
        groups.add(match.group(1))
        short = master.split("_")[0]
        if short.startswith("TIE"):
            continue
        if short.startswith("SDFH"):
            free = pin_net.get((inst, "D")) in tie_nets
        else:
            free = output_open(inst, "Y")
        counts[short]["free" if free else "used"] += 1
    if not groups and centre is None:
        sys.exit(f"spare_inventory: no spare group in {args.def_file}")

    retired = []
    inputs = defaultdict(list)
    for (inst, pin), net in pin_net.items():
        if pin not in OUTPUTS and not SPARE.match(inst):
            inputs[inst].append(net)
    for inst, nets_in in inputs.items():
        master = masters.get(inst, "")
        if master.startswith(("TIE", "TAP", "FILL", "fake")) or "SDF" in master or "DFF" in master:
            continue
        if centre is not None and inst in places:
            x, y = places[inst]
            if abs(x - centre[0]) + abs(y - centre[1]) > args.radius:
                continue
        if all(net in tie_nets for net in nets_in) and output_open(inst, "Y"):
            retired.append(f"{inst} {master.split('_')[0]}")

    scope = f", within {args.radius:g} um of {args.around}" if centre is not None else ""
    print(f"{args.level}{scope}: {len(groups)} groups")
    print(f"{'master':<10} {'free':>6} {'used':>6}")
    for short in sorted(counts):
        print(f"{short:<10} {counts[short]['free']:>6} {counts[short]['used']:>6}")
    total = Counter()
    for counter in counts.values():
        total.update(counter)
    print(f"{'in all':<10} {total['free']:>6} {total['used']:>6}")
    for line in sorted(retired):
        print(f"retired    {line}")


if __name__ == "__main__":
    main()
