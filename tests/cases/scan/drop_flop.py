#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drop_flop.py    Copy of a chain list with one flop left out
# ----------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flop", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.chains) as handle:
        lines = handle.read().splitlines()

    header = None
    dropped = None
    for index, line in enumerate(lines):
        if re.match(r"^chain \d+ ", line):
            header = index
        elif line.strip() == args.flop:
            dropped = index
            break
    if dropped is None or header is None:
        sys.exit(f"drop_flop: {args.flop} is in no chain of {args.chains}")

    match = re.match(r"^(chain \d+ clock \S+ length )(\d+)$", lines[header])
    if not match:
        sys.exit(f"drop_flop: unparsed chain header: {lines[header]}")
    lines[header] = f"{match.group(1)}{int(match.group(2)) - 1}"
    del lines[dropped]

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"drop_flop: {args.flop} left out of {lines[header]}")


if __name__ == "__main__":
    main()
