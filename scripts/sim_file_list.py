#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sim_file_list.py    Simulation file list from a design description
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

MACRO = re.compile(r"^[A-Za-z_]\w*$")
VALUE = re.compile(r"^[\w.']+$")


def fail(message):
    sys.exit(f"sim_file_list: {message}")


def defines_of(design, path):
    """The design's defines as +define+ options, in the order given."""
    defines = design.get("defines", {})
    if not isinstance(defines, dict):
        fail(f"{path}: defines is a {type(defines).__name__}, expected a table of names and values")
    options = []
    for name, value in defines.items():
        text = str(value) if isinstance(value, (str, int)) and not isinstance(value, bool) else None
        if not MACRO.match(name) or text is None or not VALUE.match(text):
            fail(f"{path}: define {name} = {value!r} is not a plain macro name and value")
        options.append(f"+define+{name}={text}")
    return options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY")
    parser.add_argument("--plusarg", action="append", default=[], metavar="+NAME=VALUE")
    parser.add_argument("--output", required=True)
    parser.add_argument("extra", nargs="*")
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    files = design["files"]
    options = defines_of(design, args.design)

    for item in args.replace:
        original, _, copy = item.partition("=")
        if original not in files:
            fail(f"{original} is not a source of {args.design}")
        files[files.index(original)] = copy

    for word in args.plusarg:
        if not word.startswith("+") or word.startswith("+define+"):
            fail(f"{word} is not a plusarg")
    options += args.plusarg

    listed = files + args.extra
    missing = [name for name in listed if not os.path.isfile(name)]
    if missing:
        fail(f"missing {' '.join(missing)}")

    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as target:
        target.write("\n".join(options + listed) + "\n")


if __name__ == "__main__":
    main()
