#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sim_file_list.py    Simulation file list from a design description
# ----------------------------------------------------------------------

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY")
    parser.add_argument("--output", required=True)
    parser.add_argument("extra", nargs="*")
    args = parser.parse_args()

    with open(args.design) as source:
        files = json.load(source)["files"]

    for item in args.replace:
        original, _, copy = item.partition("=")
        if original not in files:
            sys.exit(f"sim_file_list: {original} is not a source of {args.design}")
        files[files.index(original)] = copy

    listed = files + args.extra
    missing = [name for name in listed if not os.path.isfile(name)]
    if missing:
        sys.exit(f"sim_file_list: missing {' '.join(missing)}")

    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as target:
        target.write("\n".join(listed) + "\n")


if __name__ == "__main__":
    main()
