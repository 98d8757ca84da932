#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_cones.py    Fan-in cones of changed registers, as Tcl
# ----------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def fail(message):
    sys.exit(f"eco_cones: {message}")


# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

def read_directions(lef_files):
    """Output pins of every cell master in the LEF files."""
    outputs = {}
    for path in lef_files:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return outputs


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def database_name(name):
    """Instance name as the layout database keeps it, with escaped brackets."""
    return name.replace("[", "\\[").replace("]", "\\]")


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def read_netlist(path, top):
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\s*\(.*?^endmodule", text, re.M | re.S)
    if not match:
        fail(f"no module {top} in {path}")
    body = match.group(0)
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path}: assign statements are not handled")

    inputs = set()
    for direction, width, names in DECLARATION.findall(body):
        for name in (item.strip() for item in names.split(",")):
            if direction != "input":
                continue
            if width:
                high, low = (int(value) for value in width.strip()[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)

    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in KEYWORDS:
            continue
        cells[unescape(name)] = (master, {pin: unescape(net) for pin, net in CONNECTION.findall(pins) if net})
    return inputs, cells


def is_register(master):
    return master.startswith(("DFF", "SDF"))


# ----------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------

def simplify(cone, cells, outputs, targets):
    """Drops gates that repeat another gate of the cone on the same inputs,
    and inverters of an inverter, whose loads then read the first
    inverter's input. Each spare gate saved is one fewer for a later
    change. Synthesis makes such repeats to share out fanout, which the
    cones' slack does not need."""

    def output_net(name):
        master, pins = cells[name]
        return next(net for pin, net in pins.items() if pin in outputs[master])

    def replace(old, new):
        for name in cone:
            pins = cells[name][1]
            for pin, net in pins.items():
                if net == old and pin not in outputs[cells[name][0]]:
                    pins[pin] = new
        for register in targets:
            if cells[register][1]["D"] == old:
                cells[register][1]["D"] = new

    cone = sorted(cone)
    changed = True
    while changed:
        changed = False
        drivers = {output_net(name): name for name in cone}
        first = {}
        for name in cone:
            master, pins = cells[name]
            inputs = tuple(sorted((pin, net) for pin, net in pins.items() if pin not in outputs[master]))
            key = (master, inputs)
            if key in first:
                replace(output_net(name), output_net(first[key]))
                cone.remove(name)
                changed = True
                break
            first[key] = name
            if master.startswith("INV") and inputs[0][1] in drivers:
                source = drivers[inputs[0][1]]
                if cells[source][0].startswith("INV"):
                    source_input = next(net for pin, net in cells[source][1].items()
                                        if pin not in outputs[cells[source][0]])
                    replace(output_net(name), source_input)
                    cone.remove(name)
                    changed = True
                    break
        used = set(cells[register][1]["D"] for register in targets)
        for name in cone:
            master, pins = cells[name]
            used.update(net for pin, net in pins.items() if pin not in outputs[master])
        for name in list(cone):
            if output_net(name) not in used:
                cone.remove(name)
                changed = True
    return cone


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--registers", action="append", required=True, metavar="PATTERN")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    inputs, cells = read_netlist(args.netlist, args.top)

    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            fail(f"no LEF view of {master} ({name})")
        for pin, net in pins.items():
            if pin in outputs[master]:
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    targets = sorted(name for name, (master, _) in cells.items()
                     if is_register(master) and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers))
    if not targets:
        fail(f"no register matches {' '.join(args.registers)}")

    # Walk back from each D pin to registers and ports.
    cone = []
    boundary = {}
    seen = set()
    pending = []
    for register in targets:
        master, pins = cells[register]
        if pins.get("CLK") != args.clock:
            fail(f"{register} is clocked by {pins.get('CLK')}, not the root clock {args.clock}")
        pending.append(pins["D"])
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1") or net.startswith(("1'h", "1'b")):
            fail(f"a constant ({net}) lies in the cones")
        if net in inputs:
            boundary[net] = ("port", net)
            continue
        if net not in drivers:
            fail(f"net {net} has no driver")
        driver, pin = drivers[net]
        master, pins = cells[driver]
        if is_register(master):
            boundary[net] = ("register", driver)
            continue
        cone.append(driver)
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[master]:
                pending.append(input_net)

    before = len(cone)
    cone = simplify(cone, cells, outputs, targets)
    seen = set(cells[register][1]["D"] for register in targets)
    for name in cone:
        seen.update(cells[name][1].values())

    # New names, since the netlist's gate and net names are not those of
    # the layout.
    net_names = {}
    for net in sorted(seen):
        if net not in boundary:
            net_names[net] = f"eco_net_{len(net_names)}"
    for register in targets:
        qn = cells[register][1].get("QN")
        if qn and qn not in boundary:
            boundary[qn] = ("register", register)

    def token(net):
        if net in boundary:
            kind, reference = boundary[net]
            return f"{kind}:{database_name(reference)}"
        return net_names[net]

    with open(args.output, "w") as tcl:
        tcl.write(f"# Generated by scripts/eco_cones.py from {args.netlist}\n\n")
        tcl.write("set eco_registers {\n")
        for register in targets:
            master, pins = cells[register]
            tcl.write(f"    {{{{{database_name(register)}}} {master} {{{token(pins['D'])}}}}}\n")
        tcl.write("}\n\nset eco_cells {\n")
        for index, name in enumerate(sorted(cone)):
            master, pins = cells[name]
            connections = " ".join(f"{pin} {{{token(net)}}}" for pin, net in sorted(pins.items()))
            tcl.write(f"    {{eco_cell_{index} {master} {{{connections}}}}}\n")
        tcl.write("}\n")

    print(f"eco_cones: {before} gates mapped, {before - len(cone)} of them repeats or inverter pairs")
    print(f"eco_cones: {len(targets)} registers, {len(cone)} gates, "
          f"{len(boundary)} boundary nets ({', '.join(sorted(token(net) for net in boundary))})")


if __name__ == "__main__":
    main()
