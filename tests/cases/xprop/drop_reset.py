#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drop_reset.py    Copy of an RTL file with one register left unreset
# ----------------------------------------------------------------------

import re
import sys


def main():
    source, register, target = sys.argv[1:4]
    with open(source) as handle:
        lines = handle.readlines()

    assignment = re.compile(r"^\s*" + re.escape(register) + r"\s*<=")
    in_reset = False
    for index, line in enumerate(lines):
        if re.search(r"if\s*\(\s*!\s*rst_n\s*\)", line):
            in_reset = True
        elif in_reset and re.match(r"^\s*end\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            del lines[index]
            break
    else:
        sys.exit(f"drop_reset: no reset of {register} in {source}")

    with open(target, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
