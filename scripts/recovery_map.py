#!/usr/bin/env python3
# ----------------------------------------------------------------------
# recovery_map.py    Hold cells, repair buffers and power by class
# ----------------------------------------------------------------------

"""Maps the cells that layout added to one level, from its DEF files.

Usage: recovery_map.py --level NAME --floorplan DEF --stage STAGE=DEF ...
                       --final DEF --hold-before TSV --power TSV
"""

import argparse
import collections
import csv
import os
import re
import sys

# ----------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"END {name}", start)
    if start < 0 or end < 0:
        sys.exit(f"recovery_map: no {name} section in {path}")
    return start, end


def read_def(path, nets=False):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start, end = section(text, "COMPONENTS", path)
    declared = int(re.match(r"\nCOMPONENTS (\d+)", text[start:]).group(1))
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", text[start:end], re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        location = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
        components[name] = (master, location)
    if len(components) != declared:
        sys.exit(f"recovery_map: {path} declares {declared} components, read {len(components)}")
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = tuple(int(value) / units for value in die.groups())
    if not nets:
        return components, die, None
    start, end = section(text, "NETS", path)
    pin_net = {}
    net_pins = {}
    for block in text[start:end].split(";"):
        head = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not head:
            continue
        body = block.split("+ ROUTED")[0].split("+ USE")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        net_pins[head.group(1)] = pins
        for pin in pins:
            pin_net[pin] = head.group(1)
    return components, die, (pin_net, net_pins)


# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

SRAM_PINS = {"wdata_in": "SRAM data", "waddr_in": "SRAM address", "raddr_in": "SRAM address",
             "wen_in": "SRAM enable", "ren_in": "SRAM enable"}


def endpoint_class(start, end):
    """Class of a hold end from its startpoint and endpoint names."""
    pin = end.split("/")[-1]
    base = re.sub(r"\[\d+\]$", "", pin)
    if base in SRAM_PINS:
        return SRAM_PINS[base]
    if pin == "SI" or pin == "SE":
        return "scan shift"
    if "ring" in end:
        return "ring"
    if "/" not in end or "/" not in start or start.startswith("u_recon_"):
        return "ports"
    return "other"


def hold_cell_ends(components, connections):
    """Endpoint pins behind each hold cell, through chains of hold cells."""
    pin_net, net_pins = connections
    ends = {}
    for name in components:
        if not name.startswith("hold"):
            continue
        found = set()
        pending = [name]
        seen = set()
        while pending:
            cell = pending.pop()
            if cell in seen:
                continue
            seen.add(cell)
            net = pin_net.get((cell, "Y"))
            if net is None:
                sys.exit(f"recovery_map: hold cell {cell} has no output net")
            for other, pin in net_pins[net]:
                if other == cell:
                    continue
                if other.startswith("hold") and pin == "A":
                    pending.append(other)
                else:
                    found.add((other, pin))
        ends[name] = found
    return ends


def hold_class(components, connections, name, found):
    """Class of a hold cell, from the ends that it delays."""
    pin_net, net_pins = connections
    classes = set()
    for other, pin in found:
        if other == "PIN":
            classes.add("ports")
            continue
        master = components[other][0]
        base = re.sub(r"\[\d+\]$", "", pin)
        if master.startswith("fakeregfile"):
            classes.add(SRAM_PINS.get(base, "other"))
        elif pin in ("SI", "SE"):
            classes.add("scan shift")
        elif "ring" in other:
            classes.add("ring")
        else:
            # A register fed straight from a port or a partition pin
            source = driver_of(components, connections, name)
            classes.add("ports" if source == "port" else "other")
    if len(classes) == 1:
        return classes.pop()
    return "other"


OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
PARTITION_OUTPUTS = ("out_", "reg_ack", "reg_rdata", "scan_out")


def driver_of(components, connections, name):
    """Whether the chain of hold cells ending at name starts at a port."""
    pin_net, net_pins = connections
    cell = name
    for _ in range(64):
        net = pin_net.get((cell, "A"))
        if net is None:
            return "logic"
        drivers = [(other, pin) for other, pin in net_pins[net]
                   if other != cell and (other == "PIN" or pin in OUTPUT_PINS
                                         or pin.startswith(PARTITION_OUTPUTS))]
        if not drivers:
            return "logic"
        other, pin = drivers[0]
        if other == "PIN":
            return "port"
        master = components.get(other, ("", None))[0]
        if master.startswith("fxr_recon"):
            return "port"
        if other.startswith(("hold", "input")):
            cell = other
            continue
        return "logic"
    return "logic"


REPAIR_CAUSES = [
    ("rebuffer", "setup and placement buffering"),
    ("load_slew", "slew"),
    ("max_cap", "capacitance"),
    ("split", "fanout"),
    ("max_length", "wire length"),
    ("wire", "wire length"),
]
PORT_PREFIXES = ("input", "output")


def repair_cause(name):
    for prefix, cause in REPAIR_CAUSES:
        if name.startswith(prefix):
            return cause
    return None


def power_class(name, master):
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        return None
    if master.startswith(("fakeregfile", "fxr_recon")):
        return None
    if name.startswith(("clkbuf", "clkload", "sram_clock")) or master.startswith("ICG"):
        return "clock tree"
    if master.startswith(("SDF", "DFF", "ASYNC")):
        return "sequential"
    if name.startswith("hold"):
        return "hold and delay"
    if name.startswith(PORT_PREFIXES):
        return "port buffers"
    if repair_cause(name):
        return "repair buffers"
    return "other logic"


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "", rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--stage", action="append", default=[], help="STAGE=DEF, in flow order")
    parser.add_argument("--final", required=True)
    parser.add_argument("--hold-before", required=True)
    parser.add_argument("--power", required=True)
    args = parser.parse_args()
    for path in [args.floorplan, args.final, args.hold_before, args.power] + [item.split("=", 1)[-1] for item in args.stage]:
        if not os.path.isfile(path):
            sys.exit(f"recovery_map: missing {path}")

    final, die, connections = read_def(args.final, nets=True)

    # Hold cells by the class of the ends they delay
    ends = hold_cell_ends(final, connections)
    hold_counts = collections.Counter()
    hold_of = {}
    for name, found in ends.items():
        label = hold_class(final, connections, name, found)
        hold_counts[label] += 1
        hold_of[name] = label

    # Worst hold slack of each class with the hold cells taken out
    worst = {}
    failing = collections.Counter()
    with open(args.hold_before) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"recovery_map: unparsed line in {args.hold_before}: {line!r}")
            corner, start, end, slack = fields
            label = endpoint_class(start, end)
            value = float(slack)
            worst[label] = min(worst.get(label, value), value)
            if value < 0:
                failing[(label, end)] += 1
    failing_ends = collections.Counter(label for label, _ in failing)

    labels = ["SRAM data", "SRAM address", "SRAM enable", "scan shift", "ports", "ring", "other"]
    rows = []
    for label in labels:
        rows.append([label, hold_counts.get(label, 0),
                     f"{worst[label]:.1f}" if label in worst else "met by 20",
                     failing_ends.get(label, 0)])
    rows.append(["all", sum(hold_counts.values()), "", sum(failing_ends.values())])
    print(table(f"{args.level}: hold and delay cells by the class of their ends",
                ["class", "cells", "worst slack before (ps)", "ends below 0"], rows))

    # Repair buffers by the step that added them and their cause
    previous = set(read_def(args.floorplan)[0])
    by_step = collections.Counter()
    steps = []
    for item in args.stage:
        step, path = item.split("=", 1)
        steps.append(step)
        cells = read_def(path)[0]
        for name in cells:
            if name in previous:
                continue
            cause = repair_cause(name)
            if cause is not None and name in final:
                by_step[(step, cause)] += 1
            elif name.startswith(PORT_PREFIXES) and name in final:
                by_step[(step, "port buffers")] += 1
        previous = set(cells)
    causes = sorted({cause for _, cause in by_step})
    rows = [[cause] + [by_step.get((step, cause), 0) for step in steps] for cause in causes]
    rows.append(["all"] + [sum(by_step.get((step, cause), 0) for cause in causes) for step in steps])
    print(table(f"{args.level}: repair buffers in the routed layout by the step that added them",
                ["cause"] + steps, rows))

    # Where they sit: the die in three columns and three rows
    x0, y0, x1, y1 = die
    grid = collections.Counter()
    for name, (master, location) in final.items():
        if location is None:
            continue
        kind = "hold" if name.startswith("hold") else "repair" if repair_cause(name) else None
        if kind is None:
            continue
        column = min(2, int(3 * (location[0] - x0) / (x1 - x0)))
        row = min(2, int(3 * (location[1] - y0) / (y1 - y0)))
        grid[(kind, row, column)] += 1
    rows = []
    for row, name in ((2, "north"), (1, "middle"), (0, "south")):
        rows.append([name] + [f"{grid[('hold', row, c)]} / {grid[('repair', row, c)]}" for c in range(3)])
    print(table(f"{args.level}: hold cells / repair buffers by third of the die",
                ["row", "west", "centre", "east"], rows))

    # Standard-cell power by class
    power = collections.defaultdict(float)
    count = collections.Counter()
    seen = 0
    strangers = 0
    final = {name.replace("\\", ""): value for name, value in final.items()}
    with open(args.power) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for record in reader:
            name = record["instance"].replace("\\", "")
            master = record["cell"]
            label = power_class(name, master)
            if label is None:
                continue
            seen += 1
            if name not in final and name.replace("\\", "") not in final:
                strangers += 1
            power[label] += float(record["total_w"])
            count[label] += 1
    if not seen:
        sys.exit(f"recovery_map: no instances in {args.power}")
    if strangers > seen // 100:
        sys.exit(f"recovery_map: {strangers} of {seen} cells in {args.power} are not in {args.final}")
    order = ["sequential", "clock tree", "other logic", "hold and delay", "repair buffers", "port buffers"]
    rows = [[label, count[label], f"{power[label] * 1e3:.3f}"] for label in order]
    rows.append(["all", sum(count.values()), f"{sum(power.values()) * 1e3:.3f}"])
    print(table(f"{args.level}: standard-cell power by class (mW)", ["class", "cells", "power"], rows))


if __name__ == "__main__":
    main()
