#!/usr/bin/env python3
# ----------------------------------------------------------------------
# burst_headroom.py    Longest burst and pause each buffer depth rides
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# Instance of the burst bench for each k, and the upper bound in cycles
INSTANCES = {20: 0, 10: 2, 1: 3}
UPPER = {"burst": 4096, "pause": 1024}

# Output blocks a cycle that the latency trim adds or takes at its limit
TRIM_LIMIT = 1.0 / 256.0

PROBE = re.compile(r"^PROBE (.*)$", re.MULTILINE)


class ProbeError(Exception):
    pass


def probe(command, out, depth, kind, slots, cycles):
    log = os.path.join(out, "logs", f"{depth}.{kind}.k{slots}.{cycles}.log")
    plusargs = f"+run=probe +kind={kind} +instance={INSTANCES[slots]} +cycles={cycles}"
    subprocess.run(command.format(plusargs=plusargs, log=log), shell=True, check=False)
    try:
        with open(log) as source:
            text = source.read()
    except OSError:
        raise ProbeError(f"{log}: no log")
    found = PROBE.findall(text)
    if len(found) != 1 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise ProbeError(f"{log}: run failed or printed no outcome")
    fields = dict(item.split("=", 1) for item in found[0].split())
    if int(fields["depth"]) != depth:
        raise ProbeError(f"{log}: built at depth {fields['depth']}, expected {depth}")
    return fields


def search(command, out, depth, kind, slots):
    held = probe(command, out, depth, kind, slots, 0)
    if held["result"] != "held":
        raise ProbeError(f"depth {depth} {kind} k = {slots}: breached with no {kind}")
    breached = probe(command, out, depth, kind, slots, UPPER[kind])
    if breached["result"] != "breached":
        raise ProbeError(f"depth {depth} {kind} k = {slots}: held at {UPPER[kind]} cycles")

    low, high = 0, UPPER[kind]
    while high - low > 1:
        middle = (low + high) // 2
        fields = probe(command, out, depth, kind, slots, middle)
        if fields["result"] == "held":
            low, held = middle, fields
        else:
            high, breached = middle, fields
    return depth, kind, slots, held, breached


def derived(kind, fields):
    target = float(fields["target_fill"])
    ratio = float(fields["ratio"])
    rate = float(fields["input_rate"])
    if kind == "burst":
        blocks = int(fields["high_limit"]) - target
        per_cycle = 2.0 - rate - TRIM_LIMIT / ratio
    else:
        blocks = target - int(fields["low_limit"])
        per_cycle = rate - TRIM_LIMIT / ratio
    return blocks, blocks / per_cycle


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--run", action="append", required=True, metavar="DEPTH=COMMAND",
                        help="command with {plusargs} and {log} for the bench built at DEPTH")
    args = parser.parse_args()

    commands = {}
    for item in args.run:
        depth, _, command = item.partition("=")
        if "{plusargs}" not in command or "{log}" not in command:
            sys.exit(f"burst_headroom: the command for {depth} needs {{plusargs}} and {{log}}")
        commands[int(depth)] = command
    os.makedirs(os.path.join(args.out, "logs"), exist_ok=True)

    jobs = [(depth, kind, slots) for depth in sorted(commands) for kind in ("burst", "pause")
            for slots in INSTANCES]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(search, commands[depth], args.out, depth, kind, slots)
                   for depth, kind, slots in jobs]
        results, faults = [], []
        for future in futures:
            try:
                results.append(future.result())
            except ProbeError as fault:
                faults.append(str(fault))

    lines = ["depth  kind   k   derived blocks  derived cycles  held cycles  held blocks  "
             "start fill  breached at"]
    for depth, kind, slots, held, breached in results:
        blocks, cycles = derived(kind, held)
        lines.append(f"{depth:5d}  {kind:5s} {slots:3d}  {blocks:14.1f}  {cycles:14.1f}  "
                     f"{int(held['cycles']):11d}  {float(held['blocks']):11.1f}  "
                     f"{held['start_fill']:>10s}  {int(breached['cycles']):11d}")
    for fault in faults:
        lines.append(f"MISS  {fault}")
    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "headroom.txt"), "w") as target:
        target.write(report)
    print(report, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
