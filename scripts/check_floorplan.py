#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py    Floorplan, pin, layer and scan targets of a level
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

# ----------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------

# Aspect is core width over core height. Sides are W, E, S; a pin may
# also carry a place along its edge as a share of the die (low, high).
TARGETS = {
    "fxr_recon": {
        "utilization": 0.54,
        "aspect": 2.5,
        "top_layer": "M6",
        "supply_layer": "M6",
        "scan_chains": 4,
        "pins": [
            ("dmp_*", "W", None),
            ("out_*", "E", None),
            ("reg_*", "S", (0.60, 1.00)),
            ("scan_*", "S", None),
            ("rst_n", "S", None),
            ("clk", "S", (0.48, 0.52)),
        ],
        "block_offset_west": None,
        "sram_flush": True,
    },
    "fxr_top": {
        "utilization": None,
        "aspect": 1 / 1.3,
        "top_layer": "M7",
        "supply_layer": "M9",
        "scan_chains": 4,
        "pins": [
            ("dmp_*", "W", None),
            ("dmx_*", "E", None),
            ("ring_*", "S", (0.50, 1.00)),
            ("clk", "S", (0.00, 0.15)),
            ("rst_n", "S", None),
            ("scan_*", "S", None),
        ],
        "block_offset_west": 16.0,
        "sram_flush": False,
    },
}

# The deep-buffer derivative's levels run the base's scripts and keep
# the base's outline rules, pins, layers and chains.
TARGETS["fxr_recon_deep"] = TARGETS["fxr_recon"]
TARGETS["fxr_top_deep"] = TARGETS["fxr_top"]

UTILIZATION_TOLERANCE = 0.03
ASPECT_TOLERANCE = 0.10
GAP_MIN = 16.0
PIN_GAP_MIN = 18.0
CHANNEL = (9.0, 12.0)
EPSILON = 0.01
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Findings:
    def __init__(self):
        self.faults = []
        self.passes = []

    def check(self, good, name, detail):
        (self.passes if good else self.faults).append(f"{name}: {detail}")

    def fail(self, name, detail):
        self.faults.append(f"{name}: {detail}")


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_lef(path, masters):
    name = None
    pin = None
    layer = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"use": "SIGNAL", "rects": []}
            elif words[0] == "USE" and pin is not None:
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                box = tuple(float(value) for value in words[1:5])
                masters[name]["pins"][pin]["rects"].append((layer, box))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None


def pin_sides(master):
    """Edges of an unturned master that hold signal pins."""
    width, height = master["size"]
    sides = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, (x1, y1, x2, y2) in pin["rects"]:
            if x1 <= EPSILON:
                sides.add("W")
            if x2 >= width - EPSILON:
                sides.add("E")
            if y1 <= EPSILON:
                sides.add("S")
            if y2 >= height - EPSILON:
                sides.add("N")
    return sides


TURNS = {
    "N": {"W": "W", "E": "E", "S": "S", "N": "N"},
    "FN": {"W": "E", "E": "W", "S": "S", "N": "N"},
    "S": {"W": "E", "E": "W", "S": "N", "N": "S"},
    "FS": {"W": "W", "E": "E", "S": "N", "N": "S"},
}


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def read_def(path):
    with open(path) as source:
        text = source.read()
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design["units"] = float(match.group(1))
    units = design["units"]
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise ValueError(f"{path}: no DIEAREA")
    design["die"] = tuple(int(value) / units for value in match.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        x, y = int(x) / units, int(y) / units
        width = int(count_x) * int(step_x) / units
        design["rows"].append((x, y, x + width, y))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": "UNPLACED", "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM") and index + 5 < len(words):
                component["status"] = word
                component["location"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                component["orient"] = words[index + 5]
        design["components"][unescape(words[1])] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            pin = {"use": "SIGNAL", "layer": None, "location": None, "box": None}
            for index, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[index + 1]
                    pin["box"] = tuple(int(words[index + offset]) / units for offset in (3, 4, 7, 8))
                elif word in ("PLACED", "FIXED") and pin["location"] is None:
                    pin["location"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
            design["pins"][unescape(words[1])] = pin

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in re.split(r";\s*\n", section.group(1)):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
            design["nets"][unescape(words[1])] = [(unescape(inst), pin) for inst, pin in connections]
    return design


def unescape(name):
    return name.replace("\\", "")


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise ValueError("no rows")
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows) + ROW_HEIGHT)


ROW_HEIGHT = 0.27


def placed_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check_outline(findings, target, settings, floorplan, masters):
    core = core_box(floorplan)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    findings.check(abs(aspect / target["aspect"] - 1) <= ASPECT_TOLERANCE, "aspect",
                   f"core {width:.1f} x {height:.1f} um, width/height {aspect:.2f}, target {target['aspect']:.2f}")

    area = 0.0
    for name, component in floorplan["components"].items():
        master = masters.get(component["master"])
        if master is None:
            findings.fail("utilization", f"no LEF for {component['master']} ({name})")
            return
        area += master["size"][0] * master["size"][1]
    utilization = area / (width * height)
    if target["utilization"] is None:
        findings.check(True, "utilization", f"{100 * utilization:.1f}% at the floorplan, set by the partitions")
        return
    findings.check(abs(utilization - target["utilization"]) <= UTILIZATION_TOLERANCE, "utilization",
                   f"{100 * utilization:.1f}% at the floorplan, target {100 * target['utilization']:.0f}%")
    setting = float(settings.get("utilization", "nan"))
    findings.check(abs(setting - target["utilization"]) <= EPSILON, "utilization setting",
                   f"flow sets {setting}, target {target['utilization']}")


def check_macros(findings, level, target, settings, placed, masters):
    core = core_box(placed)
    die = placed["die"]
    blocks = {name: component for name, component in placed["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"}
    if not blocks:
        findings.fail("macros", "no macro found")
        return
    boxes = {}
    for name, component in blocks.items():
        if component["location"] is None:
            findings.fail("macro placed", f"{name} has no place")
            continue
        box = placed_box(component, masters)
        boxes[name] = box
        orient = component["orient"]
        is_partition = component["master"] == "fxr_recon"
        legal = ("N",) if is_partition else ("N", "FN", "S", "FS")
        findings.check(orient in legal, "macro orientation", f"{name} {orient}, legal {'/'.join(legal)}")
        inside = box[0] >= core[0] - EPSILON and box[1] >= core[1] - EPSILON and \
            box[2] <= core[2] + EPSILON and box[3] <= core[3] + EPSILON
        findings.check(inside, "macro inside core", f"{name} at {fmt_box(box)}, core {fmt_box(core)}")
        if is_partition:
            offset = target["block_offset_west"]
            findings.check(abs(box[0] - die[0] - offset) <= 0.5, "partition west edge",
                           f"{name} {box[0] - die[0]:.2f} um from the die edge, target {offset}")
        elif target["sram_flush"]:
            flush = min(abs(box[0] - core[0]), abs(box[1] - core[1]),
                        abs(core[2] - box[2]), abs(core[3] - box[3]))
            findings.check(flush <= EPSILON, "macro flush", f"{name} {flush:.3f} um from the nearest core edge")

    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = boxes[names[first]], boxes[names[second]]
            overlap = min(a[2], b[2]) - max(a[0], b[0]) > EPSILON and min(a[3], b[3]) - max(a[1], b[1]) > EPSILON
            if overlap:
                findings.fail("macro overlap", f"{names[first]} and {names[second]}")

    # Rows run east and west, so a gap on those sides makes short rows,
    # which get no taps. Gaps to the north and south leave long rows; there
    # only the channels between partitions are held to their width.
    for name in names:
        component = blocks[name]
        sides = {TURNS.get(component["orient"], TURNS["N"])[side] for side in pin_sides(masters[component["master"]])}
        for side in "WE":
            gap, other, other_side_pins = facing_gap(name, side, boxes, blocks, core, masters)
            facing_pins = side in sides and other_side_pins
            least = PIN_GAP_MIN if facing_pins else GAP_MIN
            good = gap <= EPSILON or gap >= least - EPSILON
            findings.check(good, "gap beside macro",
                           f"{name} {side} side: {gap:.2f} um to {other}, zero or at least {least:.0f}")
        if component["master"] == "fxr_recon":
            for side in "SN":
                gap, other, _ = facing_gap(name, side, boxes, blocks, core, masters)
                good = gap <= EPSILON or CHANNEL[0] <= gap <= CHANNEL[1]
                findings.check(good, "partition channel",
                               f"{name} {side} side: {gap:.2f} um to {other}, zero or {CHANNEL[0]:.0f} to {CHANNEL[1]:.0f}")

    keep_out = float(settings.get("keep_out", "nan"))
    findings.check(0 < keep_out <= 2.5, "macro keep-out setting", f"{keep_out} um")
    for x1, y1, x2, y2 in placed["rows"]:
        row = (x1, y1, x2, y1 + ROW_HEIGHT)
        for name, box in boxes.items():
            grown = (box[0] - keep_out + EPSILON, box[1] - keep_out + EPSILON,
                     box[2] + keep_out - EPSILON, box[3] + keep_out - EPSILON)
            if row[0] < grown[2] and row[2] > grown[0] and row[1] < grown[3] and row[3] > grown[1]:
                findings.fail("macro keep-out", f"row at {fmt_box(row)} enters the keep-out of {name}")
                break


def facing_gap(name, side, boxes, blocks, core, masters):
    box = boxes[name]
    best = (core_gap(box, side, core), "core edge", False)
    for other, other_box in boxes.items():
        if other == name:
            continue
        if side in "WE":
            if min(box[3], other_box[3]) - max(box[1], other_box[1]) <= EPSILON:
                continue
            gap = box[0] - other_box[2] if side == "W" else other_box[0] - box[2]
        else:
            if min(box[2], other_box[2]) - max(box[0], other_box[0]) <= EPSILON:
                continue
            gap = box[1] - other_box[3] if side == "S" else other_box[1] - box[3]
        if gap < -EPSILON or gap >= best[0]:
            continue
        component = blocks[other]
        other_sides = {TURNS.get(component["orient"], TURNS["N"])[s] for s in pin_sides(masters[component["master"]])}
        opposite = {"W": "E", "E": "W", "S": "N", "N": "S"}[side]
        best = (max(gap, 0.0), other, opposite in other_sides)
    return best


def core_gap(box, side, core):
    return {"W": box[0] - core[0], "E": core[2] - box[2], "S": box[1] - core[1], "N": core[3] - box[3]}[side]


def fmt_box(box):
    return "(" + " ".join(f"{value:.2f}" for value in box) + ")"


def check_pins(findings, target, placed):
    die = placed["die"]
    width = die[2] - die[0]
    pins = placed["pins"]
    for pattern, side, span in target["pins"]:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + r"(\[\d+\])?$")
        matched = [name for name in pins if regex.match(name)]
        if not matched:
            findings.fail("pin side", f"no pin matches {pattern}")
            continue
        wrong = []
        for name in matched:
            location = pins[name]["location"]
            if location is None:
                wrong.append(f"{name} unplaced")
                continue
            x, y = location
            edge = pin_edge(x, y, die)
            if edge != side:
                wrong.append(f"{name} on {edge}")
            elif span is not None:
                share = (x - die[0]) / width
                if not span[0] - EPSILON <= share <= span[1] + EPSILON:
                    wrong.append(f"{name} at {share:.2f} of the edge")
        findings.check(not wrong, "pin side",
                       f"{pattern}: {len(matched)} pins, {side}" + (f"; {', '.join(wrong[:5])}" if wrong else ""))


def pin_edge(x, y, die):
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


def check_layers(findings, target, settings, placed):
    top = settings.get("top_layer")
    findings.check(top == target["top_layer"], "routing layers",
                   f"flow routes signals up to {top}, target {target['top_layer']}")
    supply = settings.get("supply_layer")
    findings.check(supply == target["supply_layer"], "supply pins setting",
                   f"flow puts supply pins on {supply}, target {target['supply_layer']}")
    limit = LAYER_ORDER.index(target["top_layer"])
    high = [name for name, pin in placed["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and pin["layer"] in LAYER_ORDER
            and LAYER_ORDER.index(pin["layer"]) > limit]
    findings.check(not high, "signal pin layers", f"{len(high)} pins above {target['top_layer']}")
    supplies = {pin["layer"] for pin in placed["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    findings.check(supplies == {target["supply_layer"]}, "supply pin layers",
                   f"{sorted(supplies) or 'none'}, target {target['supply_layer']}")


# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

def check_scan(findings, target, placed, masters):
    components = placed["components"]
    nets = placed["nets"]
    loads = {}
    driver_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            loads.setdefault((inst, pin), net)
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if pin in ("Y", "QN", "GCLK"):
                driver_net[(inst, pin)] = net

    def is_buffer(inst):
        master = components.get(inst, {}).get("master", "")
        return re.match(r"^(BUF|INV|HB)", master) is not None

    def forward(net, seen):
        """Scan inputs and output ports reached from a net through buffers."""
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                found.append(("PORT", pin))
            elif pin == "SI":
                found.append((inst, "SI"))
            elif pin == "A" and is_buffer(inst) and inst not in seen:
                seen.add(inst)
                following = driver_net.get((inst, "Y"))
                if following:
                    found.extend(forward(following, seen))
        return found

    def clock_root(inst):
        net = loads.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            ports = [pin for owner, pin in nets.get(net, []) if owner == "PIN"]
            if ports:
                return ports[0]
            drivers = [(owner, pin) for owner, pin in nets.get(net, [])
                       if owner != "PIN" and pin in ("Y", "GCLK")]
            if not drivers:
                return None
            owner, pin = drivers[0]
            net = loads.get((owner, "CLK" if pin == "GCLK" else "A"))
        return None

    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    plain = [name for name, component in components.items()
             if re.match(r"^DFFHQN", component["master"])]
    findings.check(not plain, "scan flops", f"{len(flops)} scan flops, {len(plain)} plain flops left")

    chains = []
    chained = set()
    for port in sorted(name for name in placed["pins"] if name.startswith("scan_in")):
        net = next((net for net, connections in nets.items() if ("PIN", port) in connections), None)
        if net is None:
            continue
        chain = []
        end = None
        current = net
        while current is not None:
            found = forward(current, set())
            flops_next = [item for item in found if item[1] == "SI"]
            ports_next = [item[1] for item in found if item[0] == "PORT" and item[1].startswith("scan_out")]
            if len(flops_next) > 1:
                findings.fail("scan chain", f"{port}: a net drives {len(flops_next)} scan inputs")
                break
            if flops_next:
                inst = flops_next[0][0]
                if inst in chained:
                    findings.fail("scan chain", f"{port}: {inst} is in two chains")
                    break
                chained.add(inst)
                chain.append(inst)
                current = driver_net.get((inst, "QN"))
                continue
            end = ports_next[0] if ports_next else None
            current = None
        if chain:
            chains.append((port, end, chain))

    findings.check(len(chains) == target["scan_chains"], "scan chain count",
                   f"{len(chains)} chains, target {target['scan_chains']}")
    if not chains:
        return
    missing = flops - chained
    findings.check(not missing, "scan coverage", f"{len(missing)} scan flops outside every chain")
    lengths = [len(chain) for _, _, chain in chains]
    for port, end, chain in chains:
        findings.check(end is not None, "scan chain end", f"{port}: {len(chain)} flops, ends at {end}")
        roots = {clock_root(inst) for inst in chain}
        findings.check(len(roots) == 1 and None not in roots, "scan chain clock",
                       f"{port}: clocks {sorted(str(root) for root in roots)}")
        last = components[chain[-1]]["master"]
        findings.check(last.startswith("SDFH"), "scan chain last stage", f"{port}: ends on {chain[-1]} ({last})")
    by_clock = {}
    for _, _, chain in chains:
        by_clock.setdefault(clock_root(chain[0]), []).append(len(chain))
    for root, sizes in sorted(by_clock.items(), key=lambda item: str(item[0])):
        if len(sizes) > 1:
            findings.check(max(sizes) - min(sizes) <= max(2, max(sizes) // 20), "scan chain balance",
                           f"{root}: lengths {sizes}")

    # Partition chains reach the top's ports through buffers alone.
    for name, component in sorted(components.items()):
        if component["master"] != "fxr_recon":
            continue
        index = int(re.search(r"(\d+)$", name).group(1))
        for bit in range(4):
            outer_in = f"scan_in[{index * 4 + bit}]"
            outer_out = f"scan_out[{index * 4 + bit}]"
            start = next((net for net, items in nets.items() if ("PIN", outer_in) in items), None)
            reached = start is not None and reaches(start, (name, f"scan_in[{bit}]"), nets, driver_net, is_buffer)
            findings.check(reached, "partition scan ports", f"{outer_in} to {name}/scan_in[{bit}]")
            start = next((net for net, items in nets.items() if (name, f"scan_out[{bit}]") in items), None)
            reached = start is not None and reaches(start, ("PIN", outer_out), nets, driver_net, is_buffer)
            findings.check(reached, "partition scan ports", f"{name}/scan_out[{bit}] to {outer_out}")


def reaches(net, target, nets, driver_net, is_buffer):
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in nets.get(current, []):
            if (inst, pin) == target:
                return True
            if pin == "A" and is_buffer(inst) and (inst, "Y") in driver_net:
                pending.append(driver_net[(inst, "Y")])
    return False


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2:
                settings[words[0]] = words[1]
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("lefs", nargs="*")
    arguments = parser.parse_args()

    masters = {}
    for path in sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef"))) + arguments.lefs:
        read_lef(path, masters)
    target = TARGETS[arguments.level]
    findings = Findings()
    try:
        settings = read_settings(arguments.settings)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        findings.check(settings.get("level") == arguments.level, "settings level",
                       f"{settings.get('level')} for {arguments.level}")
        check_outline(findings, target, settings, floorplan, masters)
        check_macros(findings, arguments.level, target, settings, placed, masters)
        check_pins(findings, target, placed)
        check_layers(findings, target, settings, placed)
        check_scan(findings, target, placed, masters)
    except (OSError, ValueError, KeyError, IndexError) as error:
        findings.fail("input", f"{type(error).__name__}: {error}")

    for line in findings.passes:
        print(f"pass  {line}")
    for line in findings.faults:
        print(f"FAIL  {line}")
    print(f"{arguments.level}: {len(findings.passes)} passed, {len(findings.faults)} failed")
    return 1 if findings.faults else 0


if __name__ == "__main__":
    sys.exit(main())
