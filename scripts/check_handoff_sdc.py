#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_handoff_sdc.py    Stand-alone SDC against the project's constraints
# ----------------------------------------------------------------------

import argparse
import re
import sys

SLACKS = ("setup_all", "setup_inputs", "setup_outputs", "hold_all", "hold_inputs", "hold_outputs")
MESSAGE = re.compile(r"warning|error|not found|unknown|ignored", re.I)


def read_log(path):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as problem:
        return None, [f"{path}: {problem.strerror}"]

    values = {}
    blocks = {"sdc": [], "check_setup": []}
    inside = None
    for line in lines:
        match = re.match(r"^handoff: (\S+) (.*)$", line)
        if match:
            key, value = match.groups()
            if key in blocks and value in ("begin", "end"):
                inside = key if value == "begin" else None
                values[f"{key}_{value}"] = "1"
            else:
                values[key] = value.strip()
        elif inside:
            blocks[inside].append(line)
    values["blocks"] = blocks
    return values, []


def slack(text):
    if text == "INF":
        return None
    return float(text)


def compare(corner, reference_path, standalone_path, tolerance):
    faults = []
    reference, problems = read_log(reference_path)
    faults += problems
    standalone, problems = read_log(standalone_path)
    faults += problems
    if faults:
        return faults, []

    for name, values in (("reference", reference), ("stand-alone", standalone)):
        for key in ("sdc_begin", "sdc_end", "check_setup_begin", "check_setup_end", "done"):
            if key not in values:
                faults.append(f"{corner}: the {name} session did not reach '{key.replace('_', ' ')}'")
    if faults:
        return faults, []

    for line in standalone["blocks"]["sdc"]:
        if MESSAGE.search(line):
            faults.append(f"{corner}: reading the SDC printed: {line.strip()}")
    for line in standalone["blocks"]["check_setup"]:
        if line.strip():
            faults.append(f"{corner}: check_setup: {line.strip()}")

    rows = []
    buses = sorted({key for values in (reference, standalone) for key in values
                    if key.startswith(("setup_port_", "hold_port_"))})
    if not buses:
        faults.append(f"{corner}: no port bus was timed")
    for key in list(SLACKS) + buses:
        if key not in reference or key not in standalone:
            faults.append(f"{corner}: no {key} in both sessions")
            continue
        try:
            ours, theirs = slack(standalone[key]), slack(reference[key])
        except ValueError:
            faults.append(f"{corner}: unreadable {key}: {standalone[key]} and {reference[key]}")
            continue
        if ours is None or theirs is None:
            gap = 0.0 if ours is None and theirs is None else float("inf")
        else:
            gap = abs(ours - theirs)
        rows.append((corner, key, reference[key], standalone[key], gap))
        if gap > tolerance:
            faults.append(f"{corner}: {key} {standalone[key]} ps against {reference[key]} ps")
    return faults, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("CORNER", "REFERENCE_LOG", "STANDALONE_LOG"))
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--output")
    arguments = parser.parse_args()

    lines = [f"# {arguments.name}: worst slack in ps, project's constraints against stand-alone",
             f"# {'corner':<7} {'slack':<28} {'project':>9} {'alone':>9} {'gap':>6}"]
    faults = []
    for corner, reference, standalone in arguments.pair:
        found, rows = compare(corner, reference, standalone, arguments.tolerance)
        faults += found
        for corner_name, key, theirs, ours, gap in rows:
            lines.append(f"  {corner_name:<7} {key:<28} {theirs:>9} {ours:>9} {gap:>6.2f}")
    lines += [f"fault {fault}" for fault in faults]
    verdict = "FAIL" if faults else "PASS"
    lines.append(f"HANDOFF SDC {verdict}: {arguments.name}, {len(arguments.pair)} corners, "
                 f"tolerance {arguments.tolerance:g} ps")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
