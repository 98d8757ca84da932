#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cases.py    Layouts and reports that the target check must refuse
# ----------------------------------------------------------------------

import glob
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import read_lef  # noqa: E402
from check_targets import SPARE_MIX  # noqa: E402

CHECK = os.path.join(ROOT, "scripts", "check_targets.py")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
MACRO = "fakeregfile_128x64"
CELL = "BUFx16f_ASAP7_75t_"
UNITS = 1000


# ----------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------

def write_def(path, name, die, core, components):
    width, height = die
    x1, y1, x2, y2 = core
    rows = [(x1, y1), (x1, y2 - 0.27)]
    lines = ["VERSION 5.8 ;", f"DESIGN {name} ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {round(width * UNITS)} {round(height * UNITS)} ) ;"]
    for index, (x, y) in enumerate(rows):
        sites = round((x2 - x1) / 0.054)
        lines.append(f"ROW ROW_{index} asap7sc7p5t {round(x * UNITS)} {round(y * UNITS)} N DO {sites} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for instance, master, (x, y) in components:
        lines.append(f"- {instance} {master} + PLACED ( {round(x * UNITS)} {round(y * UNITS)} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def cells(count, slvt_share, prefix, origin, named=()):
    """Cells of one master; the first ones take the prefixes in named, as (prefix, count) pairs."""
    slvt = round(count * slvt_share)
    names = [f"{first}{index}" for first, many in named for index in range(many)]
    names += [f"{prefix}{index}" for index in range(count - len(names))]
    return [(name, CELL + ("SL" if index < slvt else "L"), origin) for index, name in enumerate(names)]


def partition(masters, utilization=0.54, slvt=0.20, die=(137.0, 55.0), holds=800, macros=4):
    core = (2.16, 2.16, die[0] - 2.16, die[1] - 2.16)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = macros * masters[MACRO]["size"][0] * masters[MACRO]["size"][1]
    cell_area = masters[CELL + "L"]["size"][0] * masters[CELL + "L"]["size"][1]
    count = round((utilization * core_area - macro_area) / cell_area)
    components = [(f"u_sram_{index}", MACRO, (20.0 + 9 * index, 18.0)) for index in range(macros)]
    return die, core, components + cells(count, slvt, "cell_", (3.0, 3.0), [("hold", holds)])


def top(channel=10.8, die=(204.12, 261.36), raise_partition=0.0, holds=1000, repairs=500, macros=8):
    core = (0.0, 2.16, die[0] - 2.16, die[1] - 2.16)
    components = [(f"u_slice_{index}", MACRO, (170.0, 30.0 + 25.0 * index)) for index in range(macros)]
    for index in range(4):
        y = 2.16 + channel + index * (55.0 + channel) + (raise_partition if index == 2 else 0.0)
        components.append((f"u_recon_{index}", "fxr_recon", (16.0, y)))
    named = [("hold", holds), ("rebuffer", repairs), ("input", 300)]
    return die, core, components + cells(4000, 0.05, "top_cell_", (170.0, 3.0), named)



def spares(places, short=()):
    """Spare groups at the given places, each with one register beside it; groups in short lack an XNOR2."""
    components = []
    for group, (x, y) in enumerate(places):
        for kind, count in SPARE_MIX.items():
            if kind == "XNOR2x1" and group in short:
                continue
            for index in range(count):
                components.append((f"spare_{group:02d}_{kind.lower()}_{index}", f"{kind}_ASAP7_75t_L", (x, y)))
        components.append((f"u_logic.reg_{group}", "SDFHx1_ASAP7_75t_L", (x + 3.0, y + 2.0)))
    return components


def partition_spares(groups=17, short=()):
    places = [(10.0 + 18.0 * (index % 7), 8.0 + 17.0 * (index // 7)) for index in range(groups)]
    return spares(places, short)


def top_spares(groups=56, far=False):
    places = [(155.0 + 12.0 * (index % 4), 8.0 + 19.0 * (index // 4)) for index in range(groups)]
    components = spares(places)
    if far:
        components.append(("u_logic.far_reg", "SDFHx1_ASAP7_75t_L", (60.0, 140.0)))
    return components


def write_flat(folder, insertion=480.0, skew=60.0, stage="final", verdict="PASS", slews=None):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "flat_timing.rpt"), "w") as summary:
        summary.write(f"figure insertion_ps {insertion:.2f}\nfigure skew_ps {skew:.2f}\n"
                      f"stage {stage}\nverdict {verdict}\n")
    for mode in MODES:
        for corner in CORNERS:
            rows = (slews or {}).get(f"{mode}.{corner}", [("u_recon_0/u_a/CLK", "register", "clk", 40.0),
                                                          ("u_cts_0/Y", "buffer", "clk", 45.0),
                                                          ("u_ring/r/CLK", "register", "ring_clk", 30.0)])
            with open(os.path.join(folder, f"{mode}.{corner}.clock_slew.tsv"), "w") as table:
                table.write("pin\tkind\tclocks\tslew_ps\n")
                for pin, kind, clocks, slew in rows:
                    table.write(f"{pin}\t{kind}\t{clocks}\t{slew:.2f}\n")


def write_sdc(folder, line="set_max_transition 60 -clock_path [all_clocks]"):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "fxr_recon.ports.sdc"), "w") as sdc:
        sdc.write("# Clock tree slew\n" + line + "\n")
    with open(os.path.join(folder, "fxr_top.func.sdc"), "w") as sdc:
        sdc.write("create_clock -name clk -period 1066.67 [get_ports clk]\n")


def write_power(folder, powers=(29.0, 59.0), macros=(24.5, 53.0), missing=()):
    for level, power, macro in zip(("fxr_recon", "fxr_top"), powers, macros):
        if level in missing:
            continue
        os.makedirs(os.path.join(folder, level), exist_ok=True)
        figures = {"power_mw": {"value": power}, "macro_power_mw": {"value": macro}}
        with open(os.path.join(folder, level, "report.json"), "w") as report:
            json.dump({"checks": {"power": {"figures": figures}}}, report)


def write_lef(path):
    with open(path, "w") as lef:
        lef.write("MACRO fxr_recon\n  CLASS BLOCK ;\n  SIZE 137.0 BY 55.0 ;\nEND fxr_recon\n")


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

def build(folder, masters, case):
    levels = os.path.join(folder, "build")
    recon = partition(masters, **case.get("partition", {}))
    recon_final = partition(masters, **case.get("partition_final", case.get("partition", {})))
    recon_final = recon_final[:2] + (recon_final[2] + partition_spares(**case.get("partition_spares", {})),)
    design = top(**case.get("top", {}))
    design_final = design[:2] + (design[2] + top_spares(**case.get("top_spares", {})),)
    write_def(os.path.join(levels, "fxr_recon", "floorplan.def"), "fxr_recon", *recon)
    write_def(os.path.join(levels, "fxr_recon", "final.def"), "fxr_recon", *recon_final)
    write_def(os.path.join(levels, "fxr_top", "floorplan.def"), "fxr_top", *design)
    if not case.get("no_top_final"):
        write_def(os.path.join(levels, "fxr_top", "final.def"), "fxr_top", *design_final)
    write_lef(os.path.join(folder, "fxr_recon.lef"))
    if not case.get("no_flat"):
        write_flat(os.path.join(folder, "flat"), **case.get("flat", {}))
    write_sdc(os.path.join(folder, "constraints"), **case.get("sdc", {}))
    write_power(os.path.join(folder, "signoff"), **case.get("power", {}))
    return levels


DEEP = ["--revision", "deep", "--partition-macros", "8", "--spare-groups", "report"]

CASES = {
    "good": ({}, None),
    "low_utilization": ({"partition": {"utilization": 0.45}}, "fxr_recon utilization"),
    "square_partition": ({"partition": {"die": (90.0, 84.0)}}, "fxr_recon aspect"),
    "wide_top": ({"top": {"die": (261.36, 204.12)}}, "fxr_top aspect"),
    "wide_channel": ({"top": {"raise_partition": 3.0}}, "channel u_recon_1 to u_recon_2"),
    "slvt_heavy": ({"partition_final": {"slvt": 0.40}}, "fxr_recon SLVT share"),
    "insertion_over": ({"flat": {"insertion": 640.0}}, "clk insertion delay"),
    "skew_over": ({"flat": {"skew": 110.0}}, "clk skew"),
    "flat_missing": ({"no_flat": True}, "flat timing"),
    "flat_trial": ({"flat": {"stage": "place", "verdict": "TRIAL"}}, "flat timing"),
    "slew_over": ({"flat": {"slews": {"func.FF": [("u_recon_1/u_b/CLK", "register", "clk", 75.0)]}}},
                  "clock tree slew func FF"),
    "slew_limit_unread": ({"sdc": {"line": "set_max_transition $limit -clock_path [all_clocks]"}},
                          "clock path slew limit"),
    "final_missing": ({"no_top_final": True}, "fxr_top final layout"),
    "hold_cells_over": ({"partition_final": {"holds": 1400}}, "block hold and delay cells"),
    "repair_buffers_over": ({"top": {"repairs": 2100}}, "fxr_top repair buffers"),
    "power_over": ({"power": {"powers": (31.0, 61.0)}}, "block standard-cell power"),
    "power_missing": ({"power": {"missing": ("fxr_top",)}}, "fxr_top standard-cell power"),
    "spare_group_missing": ({"partition_spares": {"groups": 16}}, "fxr_recon spare groups"),
    "spare_mix_short": ({"partition_spares": {"short": (3,)}}, "fxr_recon spare group mix"),
    "spare_far": ({"top_spares": {"far": True}}, "fxr_top register to spare group"),
    "macro_missing": ({"partition_final": {"macros": 3}}, "fxr_recon SRAM macros"),
    "top_macro_missing": ({"top": {"macros": 7}}, "fxr_top SRAM macros"),

    # The derivative: its own row names, eight macros a partition, and
    # group counts that the plan does not give
    "deep_good": ({"partition_final": {"macros": 8}, "partition_spares": {"groups": 12}, "args": DEEP}, None),
    "deep_base_macros": ({"args": DEEP}, "fxr_recon_deep SRAM macros"),
    "deep_power_over": ({"partition_final": {"macros": 8}, "power": {"powers": (31.0, 61.0)}, "args": DEEP},
                        "deep block standard-cell power"),
    "deep_spare_far": ({"partition_final": {"macros": 8}, "top_spares": {"far": True}, "args": DEEP},
                       "fxr_top_deep register to spare group"),
}


def main():
    out, lef_dir = sys.argv[1], sys.argv[2]
    shutil.rmtree(out, ignore_errors=True)
    masters = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        read_lef(path, masters)

    misses = 0
    for name, (case, expected) in CASES.items():
        folder = os.path.join(out, name)
        levels = build(folder, masters, case)
        command = [sys.executable, CHECK, "--levels", levels, "--lef-dir", lef_dir,
                   "--partition-lef", os.path.join(folder, "fxr_recon.lef"), "--flat", os.path.join(folder, "flat"),
                   "--sdc", *sorted(glob.glob(os.path.join(folder, "constraints", "*.sdc"))),
                   "--signoff", os.path.join(folder, "signoff"),
                   "--report", os.path.join(folder, "targets.rpt"), *case.get("args", [])]
        result = subprocess.run(command, capture_output=True, text=True)
        refused = [line for line in result.stdout.splitlines() if line.rstrip().endswith(("FAIL", "MISSING"))]
        if expected is None:
            good = result.returncode == 0 and not refused
            print(f"{'ok   ' if good else 'MISS '} {name:<18} {'passes' if good else 'refused: ' + '; '.join(refused)}")
        else:
            hit = [line for line in refused if line.startswith(expected)]
            good = result.returncode != 0 and bool(hit)
            print(f"{'ok   ' if good else 'MISS '} {name:<18} " +
                  (f"refused: {' '.join(hit[0].split())}" if good else f"not refused as expected ({expected})"))
        misses += not good
    print(f"{len(CASES) - misses} passed, {misses} failed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
