#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_order.py    Pin order of a level, and its comparison
# ----------------------------------------------------------------------

import argparse
import re
import sys

EDGES = ("west", "south", "east", "north")

# DEF orientation of a pin: its shape's offset as seen from the placement
TURNS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not (units and die and section and design):
        sys.exit(f"pin order: {path} lacks UNITS, DIEAREA, DESIGN or PINS")

    scale = float(units.group(1))
    box = [int(value) for value in die.groups()]
    entries = [entry for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        sys.exit(f"pin order: {path} declares {section.group(1)} pins and holds {len(entries)}")
    return design.group(1), scale, box, entries


def pin_rows(path):
    design, scale, (x0, y0, x1, y1), entries = read_def(path)
    rows = []
    supplies = []
    for entry in entries:
        name = re.search(r"-\s+(\S+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        if not name:
            sys.exit(f"pin order: unreadable pin entry in {path}: {entry.strip()[:80]}")
        name = name.group(1).replace("\\", "")
        if use and use.group(1) in ("POWER", "GROUND"):
            layers = sorted(set(re.findall(r"\+ LAYER (\S+)", entry)))
            supplies.append((name, use.group(1).lower(), " ".join(layers)))
            continue

        layer = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if len(layer) != 1 or not placed:
            sys.exit(f"pin order: {name} in {path} has {len(layer)} shapes or no placement")
        layer_name, *corners = layer[0]
        lx0, ly0, lx1, ly1 = (int(value) for value in corners)
        dx, dy = TURNS[placed.group(3)]((lx0 + lx1) / 2, (ly0 + ly1) / 2)
        x = int(placed.group(1)) + dx
        y = int(placed.group(2)) + dy

        gaps = {"west": x - x0, "south": y - y0, "east": x1 - x, "north": y1 - y}
        edge = min(EDGES, key=lambda side: gaps[side])
        along = y if edge in ("west", "east") else x
        rows.append({
            "edge": edge, "layer": layer_name, "name": name,
            "direction": direction.group(1).lower() if direction else "unknown",
            "x": x / scale, "y": y / scale, "along": along,
        })
    return design, (x1 - x0) / scale, (y1 - y0) / scale, rows, supplies


def write(path, output):
    design, width, height, rows, supplies = pin_rows(path)
    lines = [
        f"# Pin order of {design}, {width:.3f} x {height:.3f} um, from its final DEF.",
        "# West and east edges count from south to north, south and north",
        "# edges from west to east. Positions are pin centres in um.",
        "#",
        f"# {'edge':<6} {'order':>5} {'layer':<5} {'x':>9} {'y':>9} {'direction':<9} pin",
    ]
    for edge in EDGES:
        placed = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row["along"], row["name"]))
        for order, row in enumerate(placed, 1):
            lines.append(f"  {edge:<6} {order:>5} {row['layer']:<5} {row['x']:>9.3f} {row['y']:>9.3f} "
                         f"{row['direction']:<9} {row['name']}")
    for name, use, layers in sorted(supplies):
        lines.append(f"  {'grid':<6} {'-':>5} {layers:<5} {'-':>9} {'-':>9} {use:<9} {name}")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin order: {len(rows)} signal pins and {len(supplies)} supplies of {design} to {output}")


def compare(base, other, rule="exact"):
    def rows(path):
        with open(path) as handle:
            found = [line.split() for line in handle if line.strip() and not line.startswith("#")]
        if not found:
            sys.exit(f"pin order: no pins in {path}")
        return found

    # By order, a pin keeps its edge, its place in the edge's order, its
    # layer and direction, and may stand elsewhere along the edge. By
    # edge, its place in the order may change as well.
    def fields(row):
        if rule == "order":
            return row[:3] + row[5:-1]
        if rule == "edge":
            return [row[0], row[2]] + row[5:-1]
        return row[:-1]

    first, second = rows(base), rows(other)
    faults = []
    names = {row[-1]: row for row in first}
    others = {row[-1]: row for row in second}
    for name in sorted(set(names) | set(others)):
        if name not in others:
            faults.append(f"{name} missing from {other}")
        elif name not in names:
            faults.append(f"{name} not in {base}")
        elif fields(names[name]) != fields(others[name]):
            faults.append(f"{name}: {' '.join(fields(names[name]))} against {' '.join(fields(others[name]))}")
    for fault in faults[:20]:
        print(f"fault {fault}")
    if faults:
        verdict = {"exact": "PIN ORDER DIFFERS", "order": "PIN ORDER DIFFERS BY EDGE", "edge": "PIN EDGES DIFFER"}
        print(f"{verdict[rule]}: {len(faults)} pins")
        return 1
    if rule == "exact":
        print(f"PIN ORDER EQUAL: {len(first)} pins")
        return 0

    _, base_width, base_height, _ = read_pin_order(base)
    _, width, height, _ = read_pin_order(other)
    moved = sum(1 for name, row in names.items() if row[3:5] != others[name][3:5])
    reordered = sum(1 for name, row in names.items() if row[1] != others[name][1])
    counts = f"{moved} moved" if rule == "order" else f"{reordered} in another order along their edge"
    verdict = "PIN ORDER EQUAL BY EDGE" if rule == "order" else "PIN EDGES EQUAL"
    print(f"{verdict}: {len(first)} pins, {counts}, "
          f"{width:.3f} x {height:.3f} um against {base_width:.3f} x {base_height:.3f} um")
    return 0


def read_pin_order(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^# Pin order of (\S+), ([0-9.]+) x ([0-9.]+) um", text, re.M)
    if not size:
        sys.exit(f"pin order: {path} has no heading")
    rows = [line.split() for line in text.splitlines() if line.strip() and not line.startswith("#")]
    return size.group(1), float(size.group(2)), float(size.group(3)), rows


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\s.*?SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M | re.S)
    if not macro:
        sys.exit(f"pin order: {path} has no MACRO with a SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        use = re.search(r"USE (\w+) ;", body)
        shapes = []
        layer = None
        for word, rest in re.findall(r"(LAYER|RECT)\s+([^;]*);", body):
            if word == "LAYER":
                layer = rest.split()[0]
            else:
                x0, y0, x1, y1 = (float(value) for value in rest.split()[-4:])
                shapes.append((layer, (x0 + x1) / 2, (y0 + y1) / 2))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    return macro.group(1), float(macro.group(2)), float(macro.group(3)), pins


# The abstract must place every signal pin where the layout has it.
def check_lef(lef, order):
    design, width, height, rows = read_pin_order(order)
    macro, lef_width, lef_height, pins = read_lef(lef)
    faults = []
    if macro != design:
        faults.append(f"LEF macro {macro} against {design}")
    if abs(lef_width - width) > 0.001 or abs(lef_height - height) > 0.001:
        faults.append(f"LEF size {lef_width} x {lef_height} against {width} x {height}")
    signals = [row for row in rows if row[0] != "grid"]
    for edge, order_number, layer, x, y, direction, name in signals:
        if name not in pins:
            faults.append(f"{name} missing from the LEF")
            continue
        if not any(shape[0] == layer and abs(shape[1] - float(x)) < 0.0015 and abs(shape[2] - float(y)) < 0.0015
                   for shape in pins[name][1]):
            faults.append(f"{name}: no {layer} shape at ({x}, {y}) in the LEF")
    extra = sorted(name for name, (use, shapes) in pins.items()
                   if use not in ("POWER", "GROUND") and name not in {row[-1] for row in signals})
    faults += [f"{name} in the LEF only" for name in extra]
    for fault in faults[:20]:
        print(f"fault {fault}")
    if faults:
        print(f"LEF PINS DIFFER: {len(faults)} faults")
        return 1
    print(f"LEF PINS EQUAL: {len(signals)} signal pins of {design}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    written = commands.add_parser("write")
    written.add_argument("--def", dest="def_file", required=True)
    written.add_argument("--output", required=True)
    compared = commands.add_parser("compare")
    compared.add_argument("base")
    compared.add_argument("other")
    rules = compared.add_mutually_exclusive_group()
    rules.add_argument("--by-order", dest="rule", action="store_const", const="order", default="exact")
    rules.add_argument("--by-edge", dest="rule", action="store_const", const="edge")
    abstract = commands.add_parser("lef")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--pins", required=True)
    arguments = parser.parse_args()

    if arguments.command == "write":
        write(arguments.def_file, arguments.output)
        return 0
    if arguments.command == "lef":
        return check_lef(arguments.lef, arguments.pins)
    return compare(arguments.base, arguments.other, arguments.rule)


if __name__ == "__main__":
    sys.exit(main())
