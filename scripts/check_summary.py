#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_summary.py    One verdict for every own check
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

TARGET_STATES = {"PASS": "pass", "FAIL": "missed", "MISSING": "missing", "REPORTED": "reported",
                 "NOT JUDGED": "not judged"}
SCAN_LEVELS = ("fxr_recon", "fxr_top")


def pending_key(name):
    """Key of a pending row for a check or target name."""
    return re.sub(r"[\s-]+", "_", name.strip().lower())


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

class Run:
    def __init__(self, folder, name):
        self.folder = folder
        self.name = name
        start = os.path.join(folder, "status", "start")
        self.start = os.path.getmtime(start) if os.path.isfile(start) else None

    def status(self):
        path = os.path.join(self.folder, "status", self.name)
        if not os.path.isfile(path):
            return None, f"no exit status in {path}"
        text = open(path).read().strip()
        if not re.fullmatch(r"\d+", text):
            return None, f"unparsed exit status '{text}' in {path}"
        return int(text), None

    def report(self, relative):
        """Lines of a report written by this run, or None and the reason."""
        path = os.path.join(self.folder, relative)
        if not os.path.isfile(path):
            return None, f"missing {relative}"
        if self.start is None:
            return None, "no start stamp in status/"
        if os.path.getmtime(path) < self.start:
            return None, f"{relative} is older than this run"
        return open(path, errors="replace").read().splitlines(), None


def read_pending(path):
    rows = {}
    faults = []
    if not os.path.isfile(path):
        return rows, [f"missing {path}"]
    for number, line in enumerate(open(path), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 2 or not words[1].strip():
            faults.append(f"{path}:{number}: {words[0]} has no reason")
            continue
        rows[words[0]] = words[1].strip()
    return rows, faults


# ----------------------------------------------------------------------
# Judges
# ----------------------------------------------------------------------

# Each judge returns (verdict, detail, items). A verdict of FAIL means
# the check ran and found a miss, ERROR that it did not run to its end.
# Items carry verdicts of their own, and the check takes the worst.

def judge_flat(run, status):
    lines, fault = run.report("flat/flat_timing.rpt")
    if lines is None:
        return "ERROR", fault, []
    fields = {}
    figures = {}
    faults = []
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] in ("stage", "verdict"):
            fields[words[0]] = words[1]
        elif len(words) == 3 and words[0] == "figure":
            figures[words[1]] = words[2]
        elif line.startswith("fault "):
            faults.append(line[len("fault "):])
    verdict = fields.get("verdict")
    if verdict is None:
        return "ERROR", "no verdict in flat/flat_timing.rpt", []
    if status == 0 and verdict == "PASS" and fields.get("stage") == "final":
        names = (("setup_wns_ps", "setup WNS"), ("hold_wns_ps", "hold WNS"),
                 ("insertion_ps", "insertion"), ("skew_ps", "skew"))
        return "PASS", ", ".join(f"{words} {figures[key]} ps" for key, words in names if key in figures), []
    if status != 0 and verdict == "TRIAL":
        return "ERROR", f"trial on stage {fields.get('stage')}, no sign-off result", []
    if status != 0 and verdict == "FAIL":
        more = f" and {len(faults) - 3} more" if len(faults) > 3 else ""
        return "FAIL", ("; ".join(faults[:3]) or "verdict FAIL without faults") + more, []
    return "ERROR", f"exit {status} with verdict {verdict}", []


def judge_targets(run, status):
    lines, fault = run.report("targets.rpt")
    if lines is None:
        return "ERROR", fault, []
    stage = re.fullmatch(r"stage (\w+)", lines[0]) if lines else None
    if stage is None:
        return "ERROR", "targets.rpt has no stage line", []

    # Columns are placed by the heading, since a value may hold spaces.
    heading = re.match(r"^(Target\s+)(Value\s+)(Limit\s+)Result$", lines[1]) if len(lines) > 1 else None
    if heading is None:
        return "ERROR", "targets.rpt has no column heading", []
    value_at = len(heading.group(1))
    limit_at = value_at + len(heading.group(2))
    result_at = limit_at + len(heading.group(3))
    rows = []
    total = None
    for line in lines[2:]:
        closing = re.fullmatch(r"CHECK TARGETS (PASS|FAIL): (\d+) items, (\d+) failed or missing", line)
        if closing:
            total = (closing.group(1), int(closing.group(2)), int(closing.group(3)))
            break
        row = (line[:value_at].strip(), line[value_at:limit_at].strip(),
               line[limit_at:result_at].strip(), line[result_at:].strip())
        if not row[0] or row[3] not in TARGET_STATES:
            return "ERROR", f"unparsed row in targets.rpt: {line.strip()}", []
        rows.append(row)
    if total is None:
        return "ERROR", "targets.rpt has no CHECK TARGETS line", []

    missed = [row for row in rows if row[3] in ("FAIL", "MISSING")]
    if total[1] != len(rows) or total[2] != len(missed) or (total[0] == "FAIL") != bool(missed):
        return "ERROR", f"targets.rpt counts {total[1]} items, {total[2]} missed, but lists " \
                        f"{len(rows)} and {len(missed)}", []
    if (status == 0) == bool(missed):
        return "ERROR", f"exit {status} with {len(missed)} missed items in targets.rpt", []

    # A missing figure is never open, since a pending row stands for a
    # figure that was measured.
    items = []
    for name, value, limit, state in rows:
        if state == "MISSING":
            items.append((name, "ERROR", value))
        elif state == "FAIL":
            items.append((name, "FAIL", f"{value}, limit {limit}"))
        elif state == "NOT JUDGED":
            items.append((name, "NOT JUDGED", value))
    counts = {state: sum(row[3] == state for row in rows) for state in TARGET_STATES}
    detail = f"{len(rows)} items, " + ", ".join(f"{count} {TARGET_STATES[state]}" for state, count in counts.items()
                                               if count)
    if stage.group(1) != "final":
        return "ERROR", f"trial on stage {stage.group(1)}, no sign-off result; {detail}", items
    return "PASS", detail, items


def log_judge(logs, word):
    """Judge of simulations whose logs end in WORD PASS or WORD FAIL."""
    def judge(run, status):
        verdicts = []
        for label, relative in logs:
            lines, fault = run.report(relative)
            ends = [line for line in lines or [] if line.startswith((f"{word} PASS", f"{word} FAIL"))]
            if lines is None:
                verdicts.append((None, fault))
            elif not ends:
                last = lines[-1].strip() if lines else "empty"
                verdicts.append((None, f"no {word} verdict in {relative} (last line: {last})"))
            else:
                verdict = ends[-1].split()[len(word.split())].rstrip(":")
                text = ends[-1][len(f"{word} PASS: "):] if verdict == "PASS" else ends[-1]
                verdicts.append((verdict, label + text))
        detail = "; ".join(text for _, text in verdicts)
        states = [state for state, _ in verdicts]
        if status == 0 and all(state == "PASS" for state in states):
            return "PASS", detail, []
        if status != 0 and "FAIL" in states:
            return "FAIL", detail, []
        return "ERROR", f"exit {status}; {detail}", []
    return judge


def judge_floorplan(run, status):
    lines, fault = run.report("status/check-floorplan.log")
    if lines is None:
        return "ERROR", fault, []
    levels = [line for line in lines if re.fullmatch(r"\S+: \d+ passed, \d+ failed", line.strip())]
    faults = [line.strip()[len("FAIL  "):] for line in lines if line.startswith("FAIL  ")]
    if not levels:
        return "ERROR", f"exit {status}, no closing line in status/check-floorplan.log", []
    failed = sum(int(line.split()[-2]) for line in levels)
    detail = "; ".join(line.strip() for line in levels)
    if status == 0 and failed == 0 and not faults:
        return "PASS", detail, []
    if status != 0 and failed and faults:
        more = f" and {len(faults) - 3} more" if len(faults) > 3 else ""
        return "FAIL", f"{detail}; " + "; ".join(faults[:3]) + more, []
    return "ERROR", f"exit {status}; {detail}", []


def judge_compare(run, status):
    lines, fault = run.report("status/compare-top.log")
    if lines is None:
        return "ERROR", fault, []
    ends = [line[len("compare_top_gds: "):] for line in lines if line.startswith("compare_top_gds: ")]
    if not ends:
        return "ERROR", f"exit {status}, no comparison result in status/compare-top.log", []
    if status == 0 and " equal outside " in ends[-1]:
        return "PASS", ends[-1], []
    if status != 0 and " equal outside " not in ends[-1]:
        return "FAIL", ends[-1], []
    return "ERROR", f"exit {status} with {ends[-1]}", []


JUDGES = {
    "flat-timing": judge_flat,
    "check-targets": judge_targets,
    "xprop": log_judge([("", "xprop/run.log")], "XPROP"),
    "scan-shift": log_judge([(f"{level}: ", f"scan/{level}/run.log") for level in SCAN_LEVELS], "SCAN SHIFT"),
    "compare-top": judge_compare,
    "check-floorplan": judge_floorplan,
}


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", required=True, help="folder of the reports and of status/")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--revision", default="base")
    parser.add_argument("--suffix", default="", help="suffix of each check's make target (-eco)")
    parser.add_argument("--own-keys", action="store_true",
                        help="pending keys of the checks take the suffix too, as a derivative's do")
    parser.add_argument("names", nargs="+", choices=sorted(JUDGES))
    args = parser.parse_args()

    pending, pending_faults = read_pending(args.pending)
    rows = []
    used = set()

    # A miss reads OPEN where its key is listed, and an ERROR never does.
    def listed(name, verdict, detail):
        key = pending_key(name)
        if verdict == "FAIL" and key in pending:
            used.add(key)
            return "OPEN", f"{detail}; pending {key}: {pending[key]}"
        return verdict, detail

    for name in args.names:
        run = Run(args.checks, name)
        status, fault = run.status()
        if status is None:
            verdict, detail, items = "ERROR", fault, []
        else:
            verdict, detail, items = JUDGES[name](run, status)
        judged = [(item, *listed(item, state, text)) for item, state, text in items]
        if not judged:
            verdict, detail = listed(name + args.suffix if args.own_keys else name, verdict, detail)
        states = [verdict] + [state for _, state, _ in judged]
        verdict = next(state for state in ("ERROR", "FAIL", "OPEN", "PASS") if state in states)
        rows.append((name + args.suffix, verdict, detail))
        rows += [("  " + item, state, text) for item, state, text in judged]

    for fault in pending_faults:
        rows.append(("pending", "ERROR", fault))
    unused = sorted(key for key in pending if ":" not in key and key not in used)
    if unused:
        rows.append(("pending", "NOTE", f"no miss in this run for {', '.join(unused)}"))

    # Verdict and exit
    checks = [row for row in rows if not row[0].startswith(" ") and row[0] != "pending"]
    counts = {state: sum(row[1] == state for row in checks) for state in ("PASS", "OPEN", "FAIL", "ERROR")}
    broken = any(row[1] in ("FAIL", "ERROR") for row in rows)
    overall = "FAIL" if broken else "OPEN" if any(row[1] == "OPEN" for row in rows) else "PASS"

    rows.insert(0, ("Check", "Verdict", "Detail"))
    width = max(len(row[0]) for row in rows)
    lines = [f"own checks of the {args.revision} revision, {args.checks}"]
    lines += [f"{name:<{width}}  {state:<10}  {text}".rstrip() for name, state, text in rows]
    lines.append(f"CHECKS {overall}: {len(checks)} checks, "
                 + ", ".join(f"{count} {state.lower()}" for state, count in counts.items() if count))
    os.makedirs(args.checks, exist_ok=True)
    with open(os.path.join(args.checks, "summary.rpt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if broken else 0)


if __name__ == "__main__":
    main()
