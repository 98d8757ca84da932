#!/usr/bin/env python3
# ----------------------------------------------------------------------
# fast_clock.py    Copy of the top's constraints with clk too fast
# ----------------------------------------------------------------------

import glob
import os
import re
import sys

PERIOD_PS = 900


def main():
    source, target = sys.argv[1:3]
    os.makedirs(target, exist_ok=True)
    edited = 0
    for path in glob.glob(os.path.join(source, "fxr_top.*.sdc")):
        with open(path) as handle:
            text = handle.read()
        if path.endswith(".func.sdc"):
            text, edited = re.subn(r"(create_clock -name clk\s+-period )\S+", rf"\g<1>{PERIOD_PS}", text)
        with open(os.path.join(target, os.path.basename(path)), "w") as handle:
            handle.write(text)
    if edited != 1:
        sys.exit(f"fast_clock: no clk period found in {source}/fxr_top.func.sdc")


if __name__ == "__main__":
    main()
