#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flat_timing.py    Flat timing across both levels, run and judged
# ----------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

LEVELS = ("fxr_recon", "fxr_top")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
PARTITIONS = ("u_recon_0", "u_recon_1", "u_recon_2", "u_recon_3")
SESSION_TIMEOUT_S = 1800

# SRAM macros of the top and of one partition (four in the base, eight
# in the deep-buffer derivative). Each one has two clock pins on clk.
TOP_MACROS = 8
PARTITION_MACROS = 4
MACRO_CLOCK_PINS = 2

# Clock limits of clk, in ps
INSERTION_MAX = 600.0
SKEW_MAX = 100.0
PARTITION_PIN_MAX = 300.0
PARTITION_INSIDE_MAX = 250.0


# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def configured_layout(configs, name):
    """The layout file that a sign-off configuration names, or None."""
    try:
        with open(os.path.join(configs, f"{name}.toml"), "rb") as handle:
            config = tomllib.load(handle)
        words = config.get("vars", {})
        path = re.sub(r"\$(\w+)", lambda match: str(words[match.group(1)]), config["files"]["def"])
    except (OSError, ValueError, KeyError, TypeError):
        return None
    return path


def signoff_layout(signoff, name, layout, configs):
    """Why a sign-off output is not of this layout, or None if it is."""
    path = os.path.join(signoff, "report.json")
    if not os.path.isfile(path):
        return "it has no report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return f"its report.json is unreadable ({type(error).__name__})"
    if report.get("name") != name:
        return f"its report.json is of {report.get('name')}"

    # An ECO's report also lists the base layout that it started from, so
    # only the layout that the configuration names is compared.
    configured = configured_layout(configs, name)
    if configured is None:
        return f"{configs}/{name}.toml names no readable [files] def"
    if configured not in inputs:
        return f"its report.json lists no {configured}"
    if not os.path.isfile(layout):
        return f"{layout} is missing"
    if sha256(layout) != inputs[configured]:
        return f"it was run on a {configured} other than {layout}"
    return None


def choose_source(level, args, faults):
    """Netlist and slow and fast parasitics of one level."""
    build = os.path.join(args.levels, level)
    if args.stage == "place":
        netlist = os.path.join(build, "place.v")
        if not os.path.isfile(netlist):
            faults.append(f"{level}: missing {netlist}")
            return None
        return {"netlist": netlist, "SS": "", "FF": "", "from": "placed netlist, no parasitics"}

    # A sign-off output is taken only where its report names this
    # level's final DEF by content. Without that check a deep or ECO
    # run whose own output is missing would time the base's netlist.
    layout = os.path.join(build, "final.def")
    signoff = os.path.join(args.signoff, level + args.revision)
    netlist = os.path.join(signoff, "layout", "final.v")
    spefs = {corner: os.path.join(signoff, "parasitics", f"{corner}.spef") for corner in CORNERS}
    present = [path for path in [netlist] + list(spefs.values()) if os.path.isfile(path)]
    if len(present) == 1 + len(CORNERS):
        reason = signoff_layout(signoff, level + args.revision, layout, args.configs)
        if reason is None:
            return dict(netlist=netlist, **spefs, **{"from": f"sign-off output {signoff}"})
        print(f"flat timing: {level}: sign-off output {signoff} not used, since {reason}")

    database = os.path.join(build, "final.odb")
    if not os.path.isfile(database):
        faults.append(f"{level}: missing {database}, and no current sign-off output in {signoff}")
        return None
    own = os.path.join(args.out, level)
    os.makedirs(own, exist_ok=True)
    environment = dict(os.environ, DATABASE=database,
                       NETLIST=os.path.join(own, "final.v"), SPEF=os.path.join(own, "final.spef"))
    log = os.path.join(own, "extract.log")
    if not run_session(args, "scripts/flat_extract.tcl", environment, log, faults, f"{level} extraction"):
        return None
    for path in (environment["NETLIST"], environment["SPEF"]):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{level}: extraction wrote no {path}")
            return None
    return {"netlist": environment["NETLIST"], "SS": environment["SPEF"], "FF": environment["SPEF"],
            "from": f"own extraction of {database}"}


def run_session(args, script, environment, log, faults, what):
    command = shlex.split(args.session) + [script]
    started = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            faults.append(f"{what}: timed out after {SESSION_TIMEOUT_S} s, see {log}")
            return False
    print(f"flat timing: {what} took {time.time() - started:.0f} s")
    if status != 0:
        faults.append(f"{what}: exit {status}, see {log}")
        return False
    return True


def run(args):
    faults = []
    os.makedirs(args.out, exist_ok=True)
    sources = {level: choose_source(level, args, faults) for level in LEVELS}
    if faults:
        return finish(args, faults, [], {})
    for level in LEVELS:
        print(f"flat timing: {level} from {sources[level]['from']}")

    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}.{corner}"
            environment = dict(
                os.environ, MODE=mode, CORNER=corner, STAGE=args.stage, SDC_DIR=args.sdc_dir,
                TOP_NETLIST=sources["fxr_top"]["netlist"],
                PARTITION_NETLIST=sources["fxr_recon"]["netlist"],
                TOP_SPEF=sources["fxr_top"][corner], PARTITION_SPEF=sources["fxr_recon"][corner],
                REPORT=os.path.join(args.out, f"{name}.rpt"),
                PATHS=os.path.join(args.out, f"{name}.paths"),
                SLEW_TABLE=os.path.join(args.out, f"{name}.clock_slew.tsv"))
            if os.path.exists(environment["REPORT"]):
                os.remove(environment["REPORT"])
            run_session(args, "scripts/flat_timing.tcl", environment,
                        os.path.join(args.out, f"{name}.log"), faults, f"{name} session")
    return judge(args, faults, sources)


# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"

FIELDS = {
    "session": [("mode", r"\w+"), ("corner", r"\w+"), ("stage", r"\w+")],
    "annotation": [("unannotated_loaded", r"\d+"), ("unannotated_dangling", r"\d+"), ("partial", r"\d+")],
    "slack": [("setup_wns_ps", NUMBER), ("setup_tns_ps", NUMBER), ("hold_wns_ps", NUMBER), ("hold_tns_ps", NUMBER)],
    "clock": [("sinks", r"\d+"), ("unclocked", r"\d+"), ("latency_max_ps", NUMBER), ("latency_min_ps", NUMBER),
              ("early_min_ps", NUMBER), ("skew_ps", NUMBER), ("latest", r"\S+"), ("earliest", r"\S+")],
    "partition": [("sinks", r"\d+"), ("pin_ps", NUMBER), ("inside_max_ps", NUMBER), ("inside_min_ps", NUMBER)],
    "slew": [("pins", r"\d+"), ("max_ps", NUMBER), ("worst", r"\S+")],
    "macros": [("cells", r"\d+"), ("clk_pins", r"\d+")],
}


def parse_pairs(words, fields):
    if len(words) != 2 * len(fields):
        return None
    values = {}
    for (name, pattern), index in zip(fields, range(0, len(words), 2)):
        if words[index] != name or not re.fullmatch(pattern, words[index + 1], re.I):
            return None
        values[name] = words[index + 1] if pattern in (r"\w+", r"\S+") else float(words[index + 1])
    return values


def read_report(path, faults):
    """One session's report as sections; every line must parse."""
    if not os.path.isfile(path):
        faults.append(f"missing report {path}")
        return None
    report = {"sources": [], "clocks": {}, "partitions": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not words:
                faults.append(f"{where}: unparsed line: empty")
                continue
            key, rest = words[0], words[1:]
            if key == "source" and len(rest) == 4:
                report["sources"].append(rest)
                continue
            if key == "end" and not rest:
                report["end"] = True
                continue
            if key == "clock" and rest:
                values = parse_pairs(rest[1:], FIELDS["clock"]) or \
                    (parse_pairs(rest[1:], FIELDS["clock"][:2]) if len(rest) == 5 else None)
                if values is None:
                    faults.append(f"{where}: unparsed line: {line.rstrip()}")
                else:
                    report["clocks"][rest[0]] = values
                continue
            if key == "partition" and len(rest) > 2:
                values = parse_pairs(rest[2:], FIELDS["partition"])
                if values is None or rest[1] not in PARTITIONS:
                    faults.append(f"{where}: unparsed line: {line.rstrip()}")
                else:
                    report["partitions"][(rest[0], rest[1])] = values
                continue
            if key in FIELDS and key not in report:
                values = parse_pairs(rest, FIELDS[key])
                if values is not None:
                    report[key] = values
                    continue
            faults.append(f"{where}: unparsed line: {line.rstrip()}")
    for section in ("session", "annotation", "slack", "macros", "slew", "end"):
        if section not in report:
            faults.append(f"{path}: no {section} section")
    if len(report["sources"]) != 2:
        faults.append(f"{path}: {len(report['sources'])} source lines, expected 2")
    if "clk" not in report["clocks"]:
        faults.append(f"{path}: no clock clk section")
    for partition in PARTITIONS:
        if ("clk", partition) not in report["partitions"]:
            faults.append(f"{path}: no partition clk {partition} section")
    return report


def judge(args, faults, sources):
    rows = []
    worst = {}
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}.{corner}"
            path = os.path.join(args.out, f"{name}.rpt")
            report = read_report(path, faults)
            if report is None:
                continue
            session = report.get("session", {})
            if session and (session["mode"], session["corner"]) != (mode, corner):
                faults.append(f"{path}: session is {session['mode']} {session['corner']}, expected {mode} {corner}")
            if session and session["stage"] != args.stage:
                faults.append(f"{path}: stage {session['stage']}, expected {args.stage}")
            judge_session(name, report, faults, rows, worst, args)
    return finish(args, faults, rows, worst, sources)


def judge_session(name, report, faults, rows, worst, args):
    def limit(figure, value, bound, what):
        worst[figure] = max(worst.get(figure, value), value)
        if value > bound:
            faults.append(f"{name}: {what} {value:.1f} ps, limit {bound:.0f} ps")

    annotation = report.get("annotation")
    if annotation and (annotation["unannotated_loaded"] or annotation["partial"]):
        faults.append(f"{name}: {annotation['unannotated_loaded']:.0f} loaded drivers without parasitics, "
                      f"{annotation['partial']:.0f} in part")

    slack = report.get("slack")
    if slack:
        for figure in ("setup_wns_ps", "hold_wns_ps"):
            worst[figure] = min(worst.get(figure, slack[figure]), slack[figure])
            if slack[figure] < 0:
                faults.append(f"{name}: {figure.split('_')[0]} slack {slack[figure]:.1f} ps")
        for figure in ("setup_tns_ps", "hold_tns_ps"):
            worst[figure] = min(worst.get(figure, slack[figure]), slack[figure])

    # Every macro of both levels must be in the timed design, with both
    # clock pins on clk, so that the clock figures cover them.
    macros = report.get("macros")
    expected = len(PARTITIONS) * args.partition_macros + TOP_MACROS
    if macros and (macros["cells"], macros["clk_pins"]) != (expected, MACRO_CLOCK_PINS * expected):
        faults.append(f"{name}: {macros['cells']:.0f} macros with {macros['clk_pins']:.0f} clk pins, expected "
                      f"{expected} ({len(PARTITIONS)} x {args.partition_macros} + {TOP_MACROS}) with "
                      f"{MACRO_CLOCK_PINS * expected}")

    for clock, values in report["clocks"].items():
        if values["unclocked"]:
            faults.append(f"{name}: {values['unclocked']:.0f} {clock} sinks without a clock arrival")
    clock = report["clocks"].get("clk")
    if clock and "latency_max_ps" in clock:
        limit("insertion_ps", clock["latency_max_ps"], INSERTION_MAX, "clk insertion delay")
        limit("skew_ps", clock["skew_ps"], SKEW_MAX, "clk skew")
    elif clock:
        faults.append(f"{name}: clk has no clocked sink")
    for (clock_name, partition), values in sorted(report["partitions"].items()):
        if clock_name != "clk":
            continue
        limit("partition_pin_ps", values["pin_ps"], PARTITION_PIN_MAX, f"clk port to {partition}/clk")
        limit("partition_inside_ps", values["inside_max_ps"], PARTITION_INSIDE_MAX, f"clk inside {partition}")

    if slack and clock and "latency_max_ps" in clock:
        pins = [values["pin_ps"] for (clock_name, _), values in report["partitions"].items() if clock_name == "clk"]
        inside = [values["inside_max_ps"] for (clock_name, _), values in report["partitions"].items()
                  if clock_name == "clk"]
        rows.append((name, slack["setup_wns_ps"], slack["setup_tns_ps"], slack["hold_wns_ps"], slack["hold_tns_ps"],
                     clock["latency_max_ps"], clock["skew_ps"], max(pins or [0]), max(inside or [0]),
                     report["slew"]["max_ps"] if "slew" in report else float("nan")))


def finish(args, faults, rows, worst, sources=None):
    lines = []
    if sources:
        for level in LEVELS:
            if sources.get(level):
                lines.append(f"source {level} {sources[level]['from']}")
    widths = (11, 14, 10, 14, 11, 8, 8, 8, 9)
    titles = ("setup WNS", "setup TNS", "hold WNS", "hold TNS", "insertion", "skew", "to pin", "inside", "slew")
    lines.append("session    " + "".join(f"{title:>{width}}" for title, width in zip(titles, widths)))
    for row in rows:
        lines.append(f"{row[0]:<11}" + "".join(f"{value:>{width}.1f}" for value, width in zip(row[1:], widths)))
    for figure in sorted(worst):
        lines.append(f"figure {figure} {worst[figure]:.2f}")
    lines.append(f"stage {args.stage}")
    for fault in faults:
        lines.append(f"fault {fault}")
    if faults:
        verdict = "FAIL"
    elif args.stage != "final":
        verdict = "TRIAL"
    else:
        verdict = "PASS"
    lines.append(f"verdict {verdict}")

    with open(os.path.join(args.out, "flat_timing.rpt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if verdict == "TRIAL":
        print(f"FLAT TIMING TRIAL: stage {args.stage} is not the final layout, so this is no sign-off result")
    else:
        print(f"FLAT TIMING {verdict}" + (f": {len(faults)} faults" if faults else ""))
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["run", "judge"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--stage", default="final", choices=["final", "place"])
    parser.add_argument("--levels", help="folder that holds each level's build folder")
    parser.add_argument("--signoff", help="folder that holds each level's sign-off output")
    parser.add_argument("--session", help="command line of one timing session, the script appended")
    parser.add_argument("--sdc-dir", default="constraints", help="folder of the top's constraints")
    parser.add_argument("--revision", default="", help="suffix of the sign-off configurations, such as _eco")
    parser.add_argument("--configs", default="signoff", help="folder of the sign-off configurations")
    parser.add_argument("--partition-macros", type=int, default=PARTITION_MACROS, help="SRAM macros of one partition")
    args = parser.parse_args()
    if args.action == "run":
        if not (args.levels and args.signoff and args.session):
            parser.error("run needs --levels, --signoff and --session")
        sys.exit(run(args))
    sys.exit(judge(args, [], None))


if __name__ == "__main__":
    main()
