#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_classes.py    Placed cells of a layout by class
# ----------------------------------------------------------------------

"""Counts the components of routed DEF files by class and prints a table.

Usage: cell_classes.py [--rst] LEVEL=DEF [LEVEL=DEF ...]
"""

import re
import sys

# Class of a component, from its name and master. The first match wins.
RULES = [
    ("fill",               lambda name, master: master.startswith(("FILLER", "DECAP"))),
    ("taps and end caps",  lambda name, master: master.startswith("TAPCELL")),
    ("macros",             lambda name, master: master.startswith(("fakeregfile", "fxr_recon"))),
    ("spare cells",        lambda name, master: name.startswith("spare_")),
    ("clock tree",         lambda name, master: name.startswith(("clkbuf_", "clkload", "sram_clock"))
                                                or master.startswith("ICG")),
    ("sequential",         lambda name, master: master.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC"))),
    ("hold and delay",     lambda name, master: name.startswith("hold")),
    ("repair and ports",   lambda name, master: name.startswith(("rebuffer", "load_slew", "max_length", "max_cap",
                                                                 "split", "wire", "input", "output"))),
    ("repair remapped",    lambda name, master: name.startswith("remap")),
    ("tie cells",          lambda name, master: master.startswith(("TIEHI", "TIELO"))),
    ("combinational",      lambda name, master: True),
]

ORDER = [rule[0] for rule in RULES]

# The sign-off command's placed-cell count leaves these out
NOT_PLACED = {"fill", "taps and end caps", "macros"}


def classify(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise SystemExit(f"cell_classes: no COMPONENTS section in {path}")
    declared = int(re.match(r"\nCOMPONENTS (\d+)", text[start:]).group(1))
    counts = dict.fromkeys(ORDER, 0)
    total = 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        name, master = match.groups()
        for label, test in RULES:
            if test(name, master):
                counts[label] += 1
                break
        total += 1
    if total != declared:
        raise SystemExit(f"cell_classes: {path} declares {declared} components, read {total}")
    return counts


def main(argv):
    rst = "--rst" in argv
    pairs = [arg.split("=", 1) for arg in argv if arg != "--rst"]
    if not pairs or any(len(pair) != 2 for pair in pairs):
        raise SystemExit(__doc__)
    table = {level: classify(path) for level, path in pairs}
    levels = [level for level, _ in pairs]

    rows = []
    for label in ORDER:
        rows.append([label] + [str(table[level][label]) for level in levels])
    placed = {level: sum(count for label, count in table[level].items() if label not in NOT_PLACED)
              for level in levels}
    rows.append(["placed (sign-off count)"] + [str(placed[level]) for level in levels])

    widths = [max(len(row[column]) for row in rows + [["class"] + levels]) for column in range(len(levels) + 1)]
    header = ["class"] + levels
    if rst:
        rule = " ".join("=" * width for width in widths)
        print(rule)
        print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)))
        print(rule)
        for row in rows:
            print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)))
        print(rule)
    else:
        for row in [header] + rows:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))


if __name__ == "__main__":
    main(sys.argv[1:])
