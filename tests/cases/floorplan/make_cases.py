#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_cases.py    Small partition layouts, one good and several faulty
# ----------------------------------------------------------------------

import os
import sys

UNITS = 1000
ROW = 0.27
MARGIN = 2.16
CORE_WIDTH = 137.376
CORE_HEIGHT = 203 * 0.27
MACRO = (8.36, 33.6)
FLOP = (1.35, 0.27)
FILL = (1.188, 0.27)
CHAINS = 4
FLOPS_PER_CHAIN = 6
UTILIZATION = 0.54

SETTINGS = {
    "level": "fxr_recon",
    "utilization": "0.54",
    "aspect": "2.5",
    "keep_out": "1.08",
    "bottom_layer": "M2",
    "top_layer": "M6",
    "supply_layer": "M6",
    "scan_chains": "4",
}


def um(value):
    return int(round(value * UNITS))


class Layout:
    def __init__(self):
        self.die = (0.0, 0.0, CORE_WIDTH + 2 * MARGIN, CORE_HEIGHT + 2 * MARGIN)
        self.core = (MARGIN, MARGIN, MARGIN + CORE_WIDTH, MARGIN + CORE_HEIGHT)
        top = self.core[3] - MACRO[1]
        left = MARGIN + (CORE_WIDTH - (4 * MACRO[0] + 18.0)) / 2
        offsets = [0.0, MACRO[0], 2 * MACRO[0] + 18.0, 3 * MACRO[0] + 18.0]
        self.macros = [[f"u_ebuf.u_sram_{index}.u_macro", left + offset, top, orient]
                       for index, (offset, orient) in enumerate(zip(offsets, ["N", "FN", "N", "FN"]))]
        self.keep_out = 1.08
        self.flops = []
        self.nets = {}
        self.pins = {}
        self.fill = []
        self.settings = dict(SETTINGS)
        self.build_pins()
        self.build_chains()
        self.build_fill()

    def build_pins(self):
        width = self.die[2]
        height = self.die[3]
        for bit in range(4):
            self.pins[f"dmp_block[{bit}]"] = ("INPUT", "M4", (0.0, 10.0 + bit))
            self.pins[f"out_block[{bit}]"] = ("OUTPUT", "M4", (width, 10.0 + bit))
            self.pins[f"reg_rdata[{bit}]"] = ("OUTPUT", "M5", (width * 0.8 + bit, 0.0))
            self.pins[f"scan_in[{bit}]"] = ("INPUT", "M5", (width * 0.3 + bit, 0.0))
            self.pins[f"scan_out[{bit}]"] = ("OUTPUT", "M5", (width * 0.35 + bit, 0.0))
        self.pins["scan_en"] = ("INPUT", "M5", (width * 0.4, 0.0))
        self.pins["rst_n"] = ("INPUT", "M5", (width * 0.42, 0.0))
        self.pins["clk"] = ("INPUT", "M5", (round(width / 2 / 0.048) * 0.048, 0.0))
        self.supplies = {"VDD": (0.0, 5.0), "VSS": (0.0, 7.7)}

    def build_chains(self):
        self.nets["clk"] = [("PIN", "clk")]
        self.nets["scan_en"] = [("PIN", "scan_en")]
        for chain in range(CHAINS):
            previous = f"scan_in[{chain}]"
            self.nets[previous] = [("PIN", previous)]
            for index in range(FLOPS_PER_CHAIN):
                name = f"u_regs.chain{chain}_{index}_reg"
                x = MARGIN + 5.0 + chain * 30.0 + index * 2.0
                y = MARGIN + 2 * ROW
                self.flops.append((name, x, y))
                self.nets[previous].append((name, "SI"))
                self.nets["clk"].append((name, "CLK"))
                self.nets["scan_en"].append((name, "SE"))
                previous = f"q_{chain}_{index}"
                self.nets[previous] = [(name, "QN")]
            self.nets[previous].append(("PIN", f"scan_out[{chain}]"))

    def build_fill(self):
        core_area = CORE_WIDTH * CORE_HEIGHT
        used = 4 * MACRO[0] * MACRO[1] + len(self.flops) * FLOP[0] * FLOP[1]
        count = int((UTILIZATION * core_area - used) / (FILL[0] * FILL[1]))
        self.fill = [f"fill_{index}" for index in range(count)]

    def rows(self):
        rows = []
        count = int(round(CORE_HEIGHT / ROW))
        for index in range(count):
            y = self.core[1] + index * ROW
            spans = [(self.core[0], self.core[2])]
            for _, x, macro_y, orient in self.macros:
                width, height = (MACRO[1], MACRO[0]) if orient in ("E", "W") else MACRO
                low, high = macro_y - self.keep_out, macro_y + height + self.keep_out
                if y + ROW > low and y < high:
                    cut_low, cut_high = x - self.keep_out, x + width + self.keep_out
                    spans = [piece for start, end in spans
                             for piece in ((start, min(end, cut_low)), (max(start, cut_high), end))
                             if piece[1] - piece[0] > 0.5]
            for start, end in spans:
                sites = int((end - start) / 0.054)
                rows.append((start, y, sites))
        return rows

    def write(self, path):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN fxr_recon ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;",
                 f"DIEAREA ( {um(self.die[0])} {um(self.die[1])} ) ( {um(self.die[2])} {um(self.die[3])} ) ;"]
        for index, (x, y, sites) in enumerate(self.rows()):
            lines.append(f"ROW ROW_{index} asap7sc7p5t {um(x)} {um(y)} N DO {sites} BY 1 STEP 54 0 ;")
        components = []
        for name, x, y, orient in self.macros:
            components.append(f"- {name} fakeregfile_128x64 + FIXED ( {um(x)} {um(y)} ) {orient} ;")
        for name, x, y in self.flops:
            components.append(f"- {name} SDFHx1_ASAP7_75t_L + PLACED ( {um(x)} {um(y)} ) N ;")
        for name in self.fill:
            components.append(f"- {name} DECAPx10_ASAP7_75t_L + PLACED ( {um(MARGIN)} {um(MARGIN)} ) N ;")
        lines.append(f"COMPONENTS {len(components)} ;")
        lines.extend(components)
        lines.append("END COMPONENTS")
        pins = []
        for name, (direction, layer, (x, y)) in sorted(self.pins.items()):
            pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                        f"  + PORT\n    + LAYER {layer} ( -12 -42 ) ( 12 42 )\n    + PLACED ( {um(x)} {um(y)} ) N ;")
        for name, (x, y) in self.supplies.items():
            use = "POWER" if name == "VDD" else "GROUND"
            pins.append(f"- {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}\n"
                        f"  + PORT\n    + LAYER {self.supply_layer} ( 0 -144 ) ( 130000 144 )\n"
                        f"    + FIXED ( {um(x)} {um(y)} ) N ;")
        lines.append(f"PINS {len(pins)} ;")
        lines.extend(pins)
        lines.append("END PINS")
        lines.append(f"NETS {len(self.nets)} ;")
        for name, connections in self.nets.items():
            lines.append(f"- {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in connections) + " ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        with open(path, "w") as target:
            target.write("\n".join(lines) + "\n")

    supply_layer = "M6"


def write_case(folder, name, layout, expect):
    case = os.path.join(folder, name)
    os.makedirs(case, exist_ok=True)
    layout.write(os.path.join(case, "floorplan.def"))
    layout.write(os.path.join(case, "place.def"))
    with open(os.path.join(case, "settings.txt"), "w") as target:
        for key, value in layout.settings.items():
            target.write(f"{key:<18} {value}\n")
    with open(os.path.join(case, "expect.txt"), "w") as target:
        target.write(expect + "\n")


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    write_case(folder, "good", Layout(), "pass")

    layout = Layout()
    layout.macros[2][1] -= 8.0
    layout.macros[3][1] -= 8.0
    write_case(folder, "narrow_pin_channel", layout, "gap beside macro")

    layout = Layout()
    layout.macros[0][3] = "E"
    write_case(folder, "turned_macro", layout, "macro orientation")

    layout = Layout()
    for macro in layout.macros:
        macro[2] -= 3.0
    write_case(folder, "macro_off_edge", layout, "macro flush")

    layout = Layout()
    direction, pin_layer, (x, y) = layout.pins["dmp_block[0]"]
    layout.pins["dmp_block[0]"] = (direction, pin_layer, (layout.die[2], y))
    write_case(folder, "input_on_east", layout, "pin side")

    layout = Layout()
    direction, pin_layer, (x, y) = layout.pins["clk"]
    layout.pins["clk"] = (direction, pin_layer, (layout.die[2] * 0.3, y))
    write_case(folder, "clock_off_centre", layout, "pin side")

    layout = Layout()
    layout.settings["top_layer"] = "M7"
    write_case(folder, "routing_to_m7", layout, "routing layers")

    layout = Layout()
    layout.supply_layer = "M5"
    write_case(folder, "supply_pins_on_m5", layout, "supply pin layers")

    layout = Layout()
    layout.fill = layout.fill[: len(layout.fill) // 2]
    write_case(folder, "low_utilization", layout, "utilization")

    layout = Layout()
    layout.keep_out = 0.2
    write_case(folder, "rows_in_keep_out", layout, "macro keep-out")

    layout = Layout()
    broken = "q_1_2"
    layout.nets[broken] = [item for item in layout.nets[broken] if item[1] != "SI"]
    write_case(folder, "broken_chain", layout, "scan")

    layout = Layout()
    layout.nets["clk"] = [item for item in layout.nets["clk"] if item[0] != "u_regs.chain2_3_reg"]
    layout.nets["ring_clk"] = [("PIN", "ring_clk"), ("u_regs.chain2_3_reg", "CLK")]
    layout.pins["ring_clk"] = ("INPUT", "M5", (layout.die[2] * 0.45, 0.0))
    write_case(folder, "chain_across_clocks", layout, "scan chain clock")

    layout = Layout()
    layout.write = lambda path: open(path, "w").write("VERSION 5.8 ;\nDESIGN fxr_recon ;\nEND DESIGN\n")
    write_case(folder, "cut_file", layout, "input")


if __name__ == "__main__":
    main()
