#!/usr/bin/env python3
# ----------------------------------------------------------------------
# break_chain.py    Copy of a netlist with one scan chain broken
# ----------------------------------------------------------------------

import argparse
import re
import sys


def chain_flops(report, bit):
    flops = []
    current = None
    with open(report) as handle:
        for line in handle:
            match = re.match(r"^chain (\d+) ", line)
            if match:
                current = int(match.group(1))
            elif current == bit and line.strip():
                flops.append(line.strip().replace("\\", ""))
    if len(flops) < 3:
        sys.exit(f"break_chain: chain {bit} of {report} is too short to break")
    return flops


def instance(text, name):
    token = re.escape(name) if re.fullmatch(r"[A-Za-z_][\w$]*", name) else r"\\" + re.escape(name) + r" "
    match = re.search(r"^ \S+ " + token + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"break_chain: no instance {name}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--how", choices=["skip", "open"], required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    flops = chain_flops(args.chains, args.chain)
    middle = len(flops) // 2

    # skip: the next flop takes the middle flop's scan input, one flop short
    # open: the middle flop's scan input is left open
    victim = instance(text, flops[middle])
    scan_input = re.search(r"\.SI\(([^)]*)\)", victim.group(0))
    if args.how == "skip":
        target = instance(text, flops[middle + 1])
        edited = re.sub(r"\.SI\([^)]*\)", f".SI({scan_input.group(1)})", target.group(0))
        text = text[:target.start()] + edited + text[target.end():]
    else:
        edited = re.sub(r"\.SI\([^)]*\)", ".SI()", victim.group(0))
        text = text[:victim.start()] + edited + text[victim.end():]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"break_chain: chain {args.chain} {args.how} at {flops[middle]}")


if __name__ == "__main__":
    main()
