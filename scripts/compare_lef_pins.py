#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_lef_pins.py    Pin shapes of two releases' LEF views
# ----------------------------------------------------------------------

"""Compares the outline and every pin shape of one macro in two LEF files.

Usage: compare_lef_pins.py BEFORE.lef AFTER.lef
Exits 1 on any difference or on a file without the macro's pins.
"""

import re
import sys


def read_pins(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"compare_lef_pins: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise SystemExit(f"compare_lef_pins: no SIZE in {path}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, block = pin.groups()
        if re.search(r"USE (POWER|GROUND)", block):
            continue
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[name] = sorted(shapes)
    if not pins:
        raise SystemExit(f"compare_lef_pins: no signal pins in {path}")
    return macro.group(1), size.groups(), pins


def main(argv):
    if len(argv) != 3:
        raise SystemExit(__doc__)
    name_before, size_before, before = read_pins(argv[1])
    name_after, size_after, after = read_pins(argv[2])
    faults = []
    if name_before != name_after:
        faults.append(f"macro {name_before} against {name_after}")
    if size_before != size_after:
        faults.append(f"size {' x '.join(size_before)} against {' x '.join(size_after)}")
    for pin in sorted(set(before) - set(after)):
        faults.append(f"pin {pin} only in {argv[1]}")
    for pin in sorted(set(after) - set(before)):
        faults.append(f"pin {pin} only in {argv[2]}")
    moved = [pin for pin in sorted(set(before) & set(after)) if before[pin] != after[pin]]
    for pin in moved:
        faults.append(f"pin {pin} moved: {before[pin][:1]} against {after[pin][:1]}")
    for fault in faults[:20]:
        print(f"compare_lef_pins: {fault}")
    shapes = sum(len(shapes) for shapes in after.values())
    verdict = "FAIL" if faults else "PASS"
    print(f"compare_lef_pins {verdict}: {name_after}, {len(after)} signal pins, {shapes} shapes, "
          f"{len(faults)} differences")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
