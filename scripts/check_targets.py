#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_targets.py    Targets of the specification that sign-off skips
# ----------------------------------------------------------------------

import argparse
import csv
import glob
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import core_box, placed_box, read_def, read_lef  # noqa: E402

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

PARTITION_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
PARTITION_ASPECT = 2.5          # width over height
TOP_ASPECT = 1.3                # height over width
ASPECT_TOLERANCE = 0.10         # share of the target
CHANNEL_MAX = 12.0
SLVT_MAX = 35.0
INSERTION_MAX = 600.0
SKEW_MAX = 100.0
PARTITIONS = 4

# SRAM macros of each level: four a partition in the base, eight in the
# deep-buffer derivative (--partition-macros), and eight at the top
MACRO = "fakeregfile_128x64"
PARTITION_MACROS = 4
TOP_MACROS = 8

# Goals of the hold, buffer and power recovery, for the whole block
HOLD_CELLS_MAX = 6500
TOP_REPAIR_BUFFERS_MAX = 2000
STANDARD_POWER_MAX = 28.5       # mW, sign-off power less macro power
HOLD_PREFIX = "hold"

# Spare cells (design plan, section 7.3): the groups that the plan
# derives for each level, the mix of one group, and the largest distance
# from a placed register to the centre of its nearest group
SPARE_GROUPS = {"fxr_recon": 17, "fxr_top": 56}
SPARE_MIX = {"TIELOx1": 1, "INVx1": 4, "BUFx2": 1, "NAND2x1": 2, "NOR2x1": 2, "AOI21x1": 1, "OAI21x1": 1,
             "AO22x1": 2, "XNOR2x1": 1, "HB1xp67": 1, "SDFHx1": 2, "TIEHIx1": 1}
SPARE_DISTANCE_MAX = 20.0
SPARE = re.compile(r"^(spare_\d+)_")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
REPAIR_PREFIXES = ("rebuffer", "load_slew", "max_length", "max_cap", "split", "wire")

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
STANDARD = re.compile(r"_ASAP7_75t_(L|SL|R)$")


class Results:
    """Rows of the report. A derivative's rows carry its own names (the
    level as fxr_recon_deep, other rows after 'deep'), so that a pending
    row of the base revision never stands for a derivative's miss."""

    def __init__(self, revision=""):
        self.rows = []
        self.revision = revision

    def named(self, name):
        if not self.revision:
            return name
        first, _, rest = name.partition(" ")
        if first in ("fxr_recon", "fxr_top"):
            return f"{first}_{self.revision} {rest}"
        return f"{self.revision} {name}"

    def add(self, name, value, target, state):
        self.rows.append((self.named(name), value, target, state))

    def judge(self, name, value, target, good):
        self.add(name, value, target, "PASS" if good else "FAIL")

    def missing(self, name, what, target):
        self.add(name, f"missing {what}", target, "MISSING")

    def failed(self):
        return [row for row in self.rows if row[3] in ("FAIL", "MISSING")]


def masters_for(lef_files):
    masters = {}
    for path in lef_files:
        read_lef(path, masters)
    return masters


def layout(path, results, name, target):
    if not os.path.isfile(path):
        results.missing(name, path, target)
        return None
    return read_def(path)


# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

def check_utilization(results, level, floorplan, masters):
    core = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for name, component in floorplan["components"].items():
        master = masters.get(component["master"])
        if master is None:
            results.add(f"{level} utilization", f"no LEF for {component['master']}", "", "FAIL")
            return
        area += master["size"][0] * master["size"][1]
    utilization = 100.0 * area / core_area
    if level == "fxr_recon":
        results.judge(f"{level} utilization at floorplan", f"{utilization:.1f}%",
                      f"{PARTITION_UTILIZATION:.0f}% +/- {UTILIZATION_TOLERANCE:.0f}",
                      abs(utilization - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE)
    else:
        results.add(f"{level} utilization at floorplan", f"{utilization:.1f}%",
                    "none (set by the partitions)", "REPORTED")


def check_aspect(results, level, design):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    if level == "fxr_recon":
        aspect, target, words = width / height, PARTITION_ASPECT, "wide"
    else:
        aspect, target, words = height / width, TOP_ASPECT, "tall"
    results.judge(f"{level} aspect", f"{width:.1f} x {height:.1f} um, {aspect:.2f} {words}",
                  f"{target} +/- {100 * ASPECT_TOLERANCE:.0f}%", abs(aspect / target - 1) <= ASPECT_TOLERANCE)


def check_channels(results, top, masters):
    partitions = [(name, component) for name, component in top["components"].items()
                  if component["master"] == "fxr_recon"]
    if len(partitions) != PARTITIONS:
        results.add("partition channels", f"{len(partitions)} partitions", f"{PARTITIONS}", "FAIL")
        return
    if "fxr_recon" not in masters:
        results.add("partition channels", "no LEF for fxr_recon", "", "FAIL")
        return
    boxes = sorted((placed_box(component, masters), name) for name, component in partitions
                   if component["location"] is not None)
    if len(boxes) != PARTITIONS:
        results.add("partition channels", "unplaced partition", "", "FAIL")
        return

    # Channels run along the rows, so the one below the lowest partition
    # is measured from the core's south edge, where the rows begin.
    core = core_box(top)
    below = (boxes[0][0][1] - core[1], f"core edge to {boxes[0][1]}")
    gaps = [below]
    for (lower, lower_name), (upper, upper_name) in zip(boxes, boxes[1:]):
        if min(lower[2], upper[2]) <= max(lower[0], upper[0]):
            results.add("partition channels", f"{lower_name} and {upper_name} are not stacked", "", "FAIL")
            return
        gaps.append((upper[1] - lower[3], f"{lower_name} to {upper_name}"))
    for gap, where in gaps:
        results.judge(f"channel {where}", f"{gap:.2f} um", f"0 to {CHANNEL_MAX:.0f} um",
                      -0.001 <= gap <= CHANNEL_MAX + 0.001)


# ----------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------

def check_macros(results, level, design, expected):
    count = sum(component["master"] == MACRO for component in design["components"].values())
    results.judge(f"{level} SRAM macros", f"{count}", f"{expected}", count == expected)


# ----------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------

def slvt_counts(design):
    cells = 0
    slvt = 0
    for component in design["components"].values():
        master = component["master"]
        if PHYSICAL.match(master) or not STANDARD.search(master):
            continue
        cells += 1
        slvt += bool(SLVT.search(master))
    return cells, slvt


def check_slvt(results, designs):
    total_cells = 0
    total_slvt = 0
    for level, design in designs.items():
        cells, slvt = slvt_counts(design)
        if cells == 0:
            results.add(f"{level} SLVT share", "no standard cells", f"at most {SLVT_MAX:.0f}%", "FAIL")
            continue
        share = 100.0 * slvt / cells
        results.judge(f"{level} SLVT share", f"{share:.1f}% of {cells}", f"at most {SLVT_MAX:.0f}%", share <= SLVT_MAX)
        copies = PARTITIONS if level == "fxr_recon" else 1
        total_cells += copies * cells
        total_slvt += copies * slvt
    if len(designs) == 2 and total_cells:
        share = 100.0 * total_slvt / total_cells
        results.judge("whole block SLVT share", f"{share:.1f}% of {total_cells}", f"at most {SLVT_MAX:.0f}%",
                      share <= SLVT_MAX)


# ----------------------------------------------------------------------
# Hold cells, repair buffers and standard-cell power
# ----------------------------------------------------------------------

def check_recovery_cells(results, designs):
    if set(designs) != {"fxr_recon", "fxr_top"}:
        results.missing("block hold and delay cells", "layout of a level", f"at most {HOLD_CELLS_MAX}")
        results.missing("fxr_top repair buffers", "top layout", f"at most {TOP_REPAIR_BUFFERS_MAX}")
        return
    holds = {level: sum(name.startswith(HOLD_PREFIX) for name in design["components"])
             for level, design in designs.items()}
    block = PARTITIONS * holds["fxr_recon"] + holds["fxr_top"]
    results.judge("block hold and delay cells", f"{block} ({PARTITIONS} x {holds['fxr_recon']} + {holds['fxr_top']})",
                  f"at most {HOLD_CELLS_MAX}", block <= HOLD_CELLS_MAX)
    repair = sum(name.startswith(REPAIR_PREFIXES) for name in designs["fxr_top"]["components"])
    results.judge("fxr_top repair buffers", f"{repair} besides port buffers", f"at most {TOP_REPAIR_BUFFERS_MAX}",
                  repair <= TOP_REPAIR_BUFFERS_MAX)


# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

def centre(component, masters):
    box = placed_box(component, masters)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_spares(results, level, design, masters, planned):
    groups = {}
    for name, component in design["components"].items():
        match = SPARE.match(name)
        if match and component["location"] is not None:
            groups.setdefault(match.group(1), []).append(component)
    if planned:
        expected = SPARE_GROUPS[level]
        results.judge(f"{level} spare groups", f"{len(groups)}", f"{expected}, as the plan derives",
                      len(groups) == expected)
    else:
        results.add(f"{level} spare groups", f"{len(groups)}", "none (the plan derives the base outline's)",
                    "REPORTED")

    short = []
    for group, cells in sorted(groups.items()):
        mix = {}
        for cell in cells:
            kind = cell["master"].split("_")[0]
            mix[kind] = mix.get(kind, 0) + 1
        if mix != SPARE_MIX:
            short.append(group)
    results.judge(f"{level} spare group mix", f"{len(groups) - len(short)} of {len(groups)} complete"
                  + (f", not {' '.join(short[:4])}" if short else ""), "every group", not short)

    places = [tuple(sum(value) / len(cells) for value in zip(*(centre(cell, masters) for cell in cells)))
              for cells in groups.values()]
    registers = [(name, centre(component, masters)) for name, component in design["components"].items()
                 if REGISTER.match(component["master"]) and not SPARE.match(name)
                 and component["location"] is not None]
    if not places or not registers:
        results.add(f"{level} register to spare group", f"{len(places)} groups, {len(registers)} registers",
                    f"at most {SPARE_DISTANCE_MAX:.0f} um", "FAIL")
        return
    worst_name, worst = "", -1.0
    for name, (x, y) in registers:
        distance = min(math.hypot(x - px, y - py) for px, py in places)
        if distance > worst:
            worst_name, worst = name, distance
    results.judge(f"{level} register to spare group", f"{worst:.1f} um at {worst_name} ({len(registers)} registers)",
                  f"at most {SPARE_DISTANCE_MAX:.0f} um", worst <= SPARE_DISTANCE_MAX)


def standard_power(results, signoff, suffix, level):
    path = os.path.join(signoff, level + suffix, "report.json")
    if not os.path.isfile(path):
        results.missing(f"{level} standard-cell power", path, "a sign-off report with power")
        return None
    with open(path) as report:
        figures = json.load(report).get("checks", {}).get("power", {}).get("figures", {})
    try:
        return figures["power_mw"]["value"] - figures["macro_power_mw"]["value"]
    except (KeyError, TypeError):
        results.missing(f"{level} standard-cell power", f"power figures in {path}", "power_mw and macro_power_mw")
        return None


def check_power(results, signoff, suffix):
    powers = {level: standard_power(results, signoff, suffix, level) for level in ("fxr_recon", "fxr_top")}
    if None in powers.values():
        return
    block = PARTITIONS * powers["fxr_recon"] + powers["fxr_top"]
    results.judge("block standard-cell power",
                  f"{block:.2f} mW ({PARTITIONS} x {powers['fxr_recon']:.2f} + {powers['fxr_top']:.2f})",
                  f"at most {STANDARD_POWER_MAX} mW", block <= STANDARD_POWER_MAX)


# ----------------------------------------------------------------------
# Clock figures from flat timing
# ----------------------------------------------------------------------

def read_flat_summary(path, stage, results):
    if not os.path.isfile(path):
        results.missing("flat timing", path, "a flat timing report")
        return None
    figures = {}
    fields = {}
    with open(path) as summary:
        for line in summary:
            words = line.split()
            if len(words) == 3 and words[0] == "figure":
                figures[words[1]] = float(words[2])
            elif len(words) == 2 and words[0] in ("stage", "verdict"):
                fields[words[0]] = words[1]
    if fields.get("stage") != stage or "verdict" not in fields:
        results.add("flat timing", f"stage {fields.get('stage')}, verdict {fields.get('verdict')}",
                    f"a finished report of stage {stage}", "FAIL")
        return None
    return figures


def check_clock(results, figures):
    for figure, name, limit in (("insertion_ps", "clk insertion delay", INSERTION_MAX),
                                ("skew_ps", "clk skew", SKEW_MAX)):
        if figure not in figures:
            results.missing(name, "figure in the flat timing report", f"at most {limit:.0f} ps")
            continue
        results.judge(name, f"{figures[figure]:.1f} ps", f"at most {limit:.0f} ps", figures[figure] <= limit)


# ----------------------------------------------------------------------
# Clock tree slew
# ----------------------------------------------------------------------

def clock_path_limits(sdc_files):
    """(level, mode, clock or '*', limit in ps) for every -clock_path limit."""
    limits = []
    unread = []
    for path in sdc_files:
        name = os.path.basename(path)
        level = name.split(".")[0]
        modes = [name.split(".")[1]] if name.split(".")[1] in ("func", "shift") else ["func", "shift"]
        with open(path) as sdc:
            for number, line in enumerate(sdc, 1):
                code = line.split("#")[0].strip()
                if not code.startswith("set_max_transition") or "-clock_path" not in code:
                    continue
                match = re.fullmatch(r"set_max_transition\s+(?:-(?:rise|fall)\s+)*(\d+(?:\.\d+)?)\s+"
                                     r"(?:-(?:rise|fall)\s+)*-clock_path\s+(?:-(?:rise|fall)\s+)*"
                                     r"\[\s*(all_clocks|get_clocks\s+\{?([\w\s]+?)\}?)\s*\]", code)
                if not match:
                    unread.append(f"{path}:{number}: {code}")
                    continue
                clocks = ["*"] if match.group(2) == "all_clocks" else match.group(3).split()
                for mode in modes:
                    for clock in clocks:
                        limits.append((level, mode, clock, float(match.group(1))))
    return limits, unread


def check_clock_slew(results, sdc_files, flat_dir):
    limits, unread = clock_path_limits(sdc_files)
    for line in unread:
        results.add("clock path slew limit", f"unread {line}", "", "FAIL")
    if not limits:
        if not unread:
            results.add("clock tree slew", "no SDC sets set_max_transition -clock_path", "none", "NOT JUDGED")
        return
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            table = os.path.join(flat_dir, f"{mode}.{corner}.clock_slew.tsv")
            name = f"clock tree slew {mode} {corner}"
            if not os.path.isfile(table):
                results.missing(name, table, "every clock tree pin within its limit")
                continue
            checked = 0
            over = []
            with open(table) as handle:
                for row in csv.DictReader(handle, delimiter="\t"):
                    level = "fxr_recon" if re.match(r"^u_recon_\d+/", row["pin"]) else "fxr_top"
                    clocks = row["clocks"].split(",")
                    bounds = [limit for lim_level, lim_mode, clock, limit in limits
                              if lim_level == level and lim_mode == mode and (clock == "*" or clock in clocks)]
                    if not bounds:
                        continue
                    checked += 1
                    if float(row["slew_ps"]) > min(bounds):
                        over.append(f"{row['pin']} {float(row['slew_ps']):.1f} > {min(bounds):.0f}")
            if checked == 0:
                results.add(name, "no pin under a limit", "", "FAIL")
            else:
                results.judge(name, f"{checked} pins, {len(over)} over" + (f" ({'; '.join(over[:3])})" if over else ""),
                              "every pin within its limit", not over)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", required=True, help="folder that holds each level's build folder")
    parser.add_argument("--stage", default="final", choices=["final", "place"])
    parser.add_argument("--floorplans", help="folder of each level's floorplan, if not --levels")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--flat", required=True, help="flat timing folder")
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--signoff", help="sign-off output folder, for the power of each level")
    parser.add_argument("--signoff-suffix", default="", help="suffix of each level's sign-off name (_eco)")
    parser.add_argument("--revision", default="", help="derivative whose rows carry its own names (deep)")
    parser.add_argument("--partition-macros", type=int, default=PARTITION_MACROS)
    parser.add_argument("--spare-groups", choices=["plan", "report"], default="plan",
                        help="judge each level's group count by the plan, or only report it")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    results = Results(args.revision)
    macros = {"fxr_recon": args.partition_macros, "fxr_top": TOP_MACROS}
    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    masters = masters_for(lefs + ([args.partition_lef] if os.path.isfile(args.partition_lef) else []))
    if not os.path.isfile(args.partition_lef):
        results.missing("partition LEF", args.partition_lef, "the partition's abstract")

    designs = {}
    for level in ("fxr_recon", "fxr_top"):
        floorplan = layout(os.path.join(args.floorplans or args.levels, level, "floorplan.def"), results,
                           f"{level} floorplan", "the floorplan DEF")
        if floorplan is not None:
            check_utilization(results, level, floorplan, masters)
        final = layout(os.path.join(args.levels, level, f"{args.stage}.def"), results,
                       f"{level} {args.stage} layout", f"the {args.stage} DEF")
        if final is not None:
            check_aspect(results, level, final)
            check_macros(results, level, final, macros[level])
            check_spares(results, level, final, masters, args.spare_groups == "plan")
            designs[level] = final
    if "fxr_top" in designs:
        check_channels(results, designs["fxr_top"], masters)
    if designs:
        check_slvt(results, designs)
    if args.stage == "final":
        check_recovery_cells(results, designs)
        if args.signoff:
            check_power(results, args.signoff, args.signoff_suffix)
        else:
            results.missing("block standard-cell power", "--signoff folder", f"at most {STANDARD_POWER_MAX} mW")

    summary = os.path.join(args.flat, "flat_timing.rpt")
    figures = read_flat_summary(summary, args.stage, results)
    layouts = [os.path.join(args.levels, level, f"{args.stage}.def") for level in designs]
    stale = [path for path in layouts if figures is not None and os.path.getmtime(path) > os.path.getmtime(summary)]
    if stale:
        results.add("flat timing", f"older than {' '.join(stale)}", "a report of the current layout", "FAIL")
        figures = None
    if figures is not None:
        check_clock(results, figures)
    check_clock_slew(results, args.sdc, args.flat)

    widths = [max(len(str(row[index])) for row in results.rows + [("Target", "Value", "Limit", "Result")])
              for index in range(4)]
    lines = [f"stage {args.stage}"]
    for row in [("Target", "Value", "Limit", "Result")] + results.rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    failed = results.failed()
    lines.append(f"CHECK TARGETS {'FAIL' if failed else 'PASS'}: {len(results.rows)} items, {len(failed)} failed or missing")
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
