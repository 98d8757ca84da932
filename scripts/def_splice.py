#!/usr/bin/env python3
# ----------------------------------------------------------------------
# def_splice.py    Changed nets' wiring into an edited DEF
# ----------------------------------------------------------------------

"""Copies the NETS entries of the listed nets from a routed DEF into the
edited DEF, whose other nets keep their wiring exactly. The VIAS of the
two must agree, so that every via that the routed nets use is defined."""

import argparse
import sys


def sections(lines):
    """Line spans of each top-level section, by its keyword."""
    spans = {}
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS") and start is None:
            start = (words[0], index)
        elif words[0] == "END" and start is not None and len(words) > 1 and words[1] == start[0]:
            spans[start[0]] = (start[1], index)
            start = None
    return spans


def net_entries(lines, span):
    """Each net's entry in a NETS section, as its name and its lines."""
    entries = []
    current = None
    for line in lines[span[0] + 1:span[1]]:
        stripped = line.strip()
        if stripped.startswith("- "):
            if current is not None:
                raise ValueError(f"entry of {current[0]} has no end")
            current = (stripped.split()[1], [line])
        elif current is not None:
            current[1].append(line)
        else:
            raise ValueError(f"line outside an entry: {stripped[:60]}")
        if stripped.endswith(";"):
            entries.append(current)
            current = None
    if current is not None:
        raise ValueError(f"entry of {current[0]} has no end")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.edited) as handle:
        edited = handle.read().split("\n")
    with open(args.routed) as handle:
        routed = handle.read().split("\n")
    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]

    edited_spans = sections(edited)
    routed_spans = sections(routed)
    for name in ("VIAS", "NETS"):
        if name not in edited_spans or name not in routed_spans:
            sys.exit(f"def_splice: no {name} section in both files")

    vias = [edited[slice(edited_spans["VIAS"][0], edited_spans["VIAS"][1] + 1)],
            routed[slice(routed_spans["VIAS"][0], routed_spans["VIAS"][1] + 1)]]
    if vias[0] != vias[1]:
        sys.exit("def_splice: the routed DEF defines other vias than the edited one")

    routed_nets = dict(net_entries(routed, routed_spans["NETS"]))
    replacement = {}
    for name in changed:
        entry = routed_nets.get(name)
        if entry is None:
            sys.exit(f"def_splice: net {name} is not in the routed DEF")
        if not any("+ ROUTED" in line for line in entry):
            sys.exit(f"def_splice: net {name} has no wiring in the routed DEF")
        replacement[name] = entry

    output = edited[:edited_spans["NETS"][0] + 1]
    spliced = 0
    for name, entry in net_entries(edited, edited_spans["NETS"]):
        if name in replacement:
            if any("+ ROUTED" in line for line in entry):
                sys.exit(f"def_splice: net {name} still has wiring in the edited DEF")
            output.extend(replacement[name])
            spliced += 1
        else:
            output.extend(entry)
    output.extend(edited[edited_spans["NETS"][1]:])
    if spliced != len(changed):
        sys.exit(f"def_splice: {spliced} of {len(changed)} changed nets found in the edited DEF")

    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"def_splice: {spliced} nets spliced into {args.output}")


if __name__ == "__main__":
    main()
