#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cases.py    Check results that the summary must refuse
# ----------------------------------------------------------------------

import os
import shutil
import subprocess
import sys

SUMMARY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "check_summary.py")
BASE_CHECKS = ["flat-timing", "check-targets", "xprop", "scan-shift"]
POWER_REASON = "goal of 28.5 mW missed by three attempts, best 30.05 mW"

TARGETS = [
    ("fxr_recon aspect", "134.0 x 56.2 um, 2.39 wide", "2.5 +/- 10%", "PASS"),
    ("fxr_top utilization at floorplan", "65.8%", "none (set by the partitions)", "REPORTED"),
    ("block standard-cell power", "30.31 mW (4 x 5.51 + 8.26)", "at most 28.5 mW", "PASS"),
    ("clk skew", "89.9 ps", "at most 100 ps", "PASS"),
    ("clock tree slew", "no SDC sets set_max_transition -clock_path", "none", "NOT JUDGED"),
]


# ----------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------

def write(folder, relative, text):
    path = os.path.join(folder, relative)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def targets_report(rows, closing=True):
    heading = ("Target", "Value", "Limit", "Result")
    widths = [max(len(row[index]) for row in rows + [heading]) for index in range(4)]
    lines = ["stage final"]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in [heading] + rows]
    failed = sum(row[3] in ("FAIL", "MISSING") for row in rows)
    if closing:
        lines.append(f"CHECK TARGETS {'FAIL' if failed else 'PASS'}: {len(rows)} items, {failed} failed or missing")
    return "\n".join(lines) + "\n"


def state(rows, name, new, value=None):
    return [(row[0], value or row[1], row[2], new) if row[0] == name else row for row in rows]


def write_run(folder, case):
    """Reports and exit status of one run of the own checks."""
    write(folder, "status/start", "")
    write(folder, "signoff/pending", case.get("pending", "fxr_top_eco:frozen   tool: refuses the start\n"))
    write(folder, "flat/flat_timing.rpt", case.get("flat", "figure hold_wns_ps 3.40\nfigure setup_wns_ps 81.93\n"
                                                           "stage final\nverdict PASS\n"))
    rows = case.get("targets", TARGETS)
    write(folder, "targets.rpt", case.get("targets_text", targets_report(rows)))
    statuses = dict.fromkeys(BASE_CHECKS, 0)
    statuses["check-targets"] = 2 if any(row[3] in ("FAIL", "MISSING") for row in rows) else 0
    statuses.update(case.get("status", {}))
    write(folder, "xprop/run.log", case.get("xprop", "XPROP PASS: 5275 core and 561 ring samples\n"))
    for level in ("fxr_recon", "fxr_top"):
        if level not in case.get("no_scan", ()):
            write(folder, f"scan/{level}/run.log", "SCAN SHIFT PASS: 4 chains, 1257 cycles, longest chain 1001\n")
    if "compare" in case:
        write(folder, "status/compare-top.log", case["compare"])
        statuses["compare-top"] = case.get("compare_status", 0)
    if "floorplan" in case:
        write(folder, "status/check-floorplan.log", case["floorplan"])
        statuses["check-floorplan"] = case.get("floorplan_status", 0)

    for name, status in statuses.items():
        if status is not None:
            write(folder, f"status/{name}", f"{status}\n")
    return [name for name in BASE_CHECKS + ["compare-top", "check-floorplan"] if name in statuses]


def stale_targets(folder):
    path = os.path.join(folder, "targets.rpt")
    before = os.path.getmtime(os.path.join(folder, "status", "start")) - 60
    os.utime(path, (before, before))


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

POWER_MISS = state(TARGETS, "block standard-cell power", "FAIL")
POWER_LISTED = f"block_standard_cell_power   {POWER_REASON}\nfxr_top_eco:frozen   tool: refuses the start\n"

DEEP = ["--revision", "deep", "--suffix=-deep", "--own-keys"]
DEEP_POWER_MISS = [(f"deep {row[0]}" if row[0].startswith(("block", "clk", "clock")) else
                    row[0].replace("fxr_recon", "fxr_recon_deep").replace("fxr_top", "fxr_top_deep"), *row[1:3],
                    "FAIL" if row[0] == "block standard-cell power" else row[3]) for row in TARGETS]
DEEP_POWER_LISTED = f"deep_block_standard_cell_power   {POWER_REASON}\n"
FLAT_MISS = "fault func.SS: setup slack -3.10 ps\nstage final\nverdict FAIL\n"
FLOORPLAN_PASS = "pass  aspect: core 160.0 x 64.0 um\nfxr_recon_deep: 41 passed, 0 failed\n" \
                 "pass  aspect: core 230.0 x 300.0 um\nfxr_top_deep: 52 passed, 0 failed\n"
FLOORPLAN_FAULT = FLOORPLAN_PASS.replace("fxr_top_deep: 52 passed, 0 failed",
                                         "FAIL  settings level: fxr_top for fxr_top_deep\nfxr_top_deep: 51 passed, 1 failed")

# name: (case, expected verdict of the whole run, line that must show it)
CASES = {
    "all_pass": ({}, "PASS", None),
    "listed_miss": ({"targets": POWER_MISS, "pending": POWER_LISTED}, "OPEN", "block standard-cell power"),
    "listed_check": ({"flat": "fault func.SS: setup slack -3.10 ps\nstage final\nverdict FAIL\n",
                      "status": {"flat-timing": 2},
                      "pending": "flat_timing   setup of func.SS missed after three attempts\n"},
                     "OPEN", "flat-timing"),
    "listed_trial": ({"flat": "figure setup_wns_ps 12.50\nstage place\nverdict TRIAL\n", "status": {"flat-timing": 2},
                      "pending": "flat_timing   setup of func.SS missed after three attempts\n"},
                     "FAIL", "flat-timing"),
    "unlisted_miss": ({"targets": POWER_MISS}, "FAIL", "block standard-cell power"),
    "unlisted_new_row": ({"targets": TARGETS + [("spare cells per partition", "12", "at least 40", "FAIL")],
                          "pending": POWER_LISTED}, "FAIL", "spare cells per partition"),
    "listed_missing": ({"targets": state(TARGETS, "block standard-cell power", "MISSING", "missing report.json"),
                        "pending": POWER_LISTED}, "FAIL", "block standard-cell power"),
    "missing_status": ({"status": {"xprop": None}}, "FAIL", "xprop"),
    "missing_report": ({"no_scan": ("fxr_top",)}, "FAIL", "scan-shift"),
    "stale_report": ({"targets": POWER_MISS, "pending": POWER_LISTED, "stale": True}, "FAIL", "check-targets"),
    "cut_report": ({"status": {"check-targets": 2}, "pending": POWER_LISTED,
                    "targets_text": targets_report(POWER_MISS, closing=False)}, "FAIL", "check-targets"),
    "unparsed_row": ({"targets": state(TARGETS, "clk skew", "WAIVED"), "status": {"check-targets": 2}},
                     "FAIL", "check-targets"),
    "status_against_log": ({"xprop": "XPROP FAIL: 3 unknown or missing values\n"}, "FAIL", "xprop"),
    "sim_crash": ({"xprop": "error: out of memory\n", "status": {"xprop": 2}}, "FAIL", "xprop"),
    "no_reason": ({"targets": POWER_MISS, "pending": "block_standard_cell_power\n"}, "FAIL", "pending"),
    "compare_differs": ({"compare": "compare_top_gds: cell DECAPx4 differs on layer 18/0\n", "compare_status": 2},
                        "FAIL", "compare-top"),

    # The derivative's rows and checks take keys of their own, so a row
    # of the base revision leaves its miss a failure.
    "deep_base_row": ({"targets": DEEP_POWER_MISS, "pending": POWER_LISTED, "args": DEEP},
                      "FAIL", "deep block standard-cell power"),
    "deep_listed_row": ({"targets": DEEP_POWER_MISS, "pending": DEEP_POWER_LISTED, "args": DEEP},
                        "OPEN", "deep block standard-cell power"),
    "deep_base_check": ({"flat": FLAT_MISS, "status": {"flat-timing": 2},
                         "pending": "flat_timing   setup of func.SS missed after three attempts\n", "args": DEEP},
                        "FAIL", "flat-timing-deep"),
    "deep_listed_check": ({"flat": FLAT_MISS, "status": {"flat-timing": 2},
                           "pending": "flat_timing_deep   setup of func.SS missed after three attempts\n",
                           "args": DEEP}, "OPEN", "flat-timing-deep"),
    "floorplan_pass": ({"floorplan": FLOORPLAN_PASS}, "PASS", None),
    "floorplan_fault": ({"floorplan": FLOORPLAN_FAULT, "floorplan_status": 2}, "FAIL", "check-floorplan"),
    "floorplan_cut": ({"floorplan": FLOORPLAN_PASS.split("fxr_top_deep:")[0], "floorplan_status": 2},
                      "FAIL", "check-floorplan"),
}


def run_case(out, name, case):
    folder = os.path.join(out, name)
    names = write_run(folder, case)
    if case.get("stale"):
        stale_targets(folder)
    command = [sys.executable, SUMMARY, "--checks", folder, "--pending", os.path.join(folder, "signoff", "pending"),
               *case.get("args", []), *names]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    closing = lines[-1] if lines else result.stderr.strip()
    return result.returncode, closing, lines


def main():
    out = sys.argv[1]
    shutil.rmtree(out, ignore_errors=True)
    misses = 0
    for name, (case, expected, shown) in CASES.items():
        status, closing, lines = run_case(out, name, case)
        verdicts = ("OPEN",) if expected == "OPEN" else ("FAIL", "ERROR")
        hit = [line for line in lines[1:-1] if shown and line.strip().startswith(shown)
               and line.split()[len(shown.split())] in verdicts]
        if expected == "PASS":
            good = status == 0 and closing.startswith("CHECKS PASS")
            print(f"{'ok   ' if good else 'MISS '} {name:<20} {'passes' if good else 'refused: ' + closing}")
        elif expected == "OPEN":
            good = status == 0 and closing.startswith("CHECKS OPEN") and bool(hit)
            print(f"{'ok   ' if good else 'MISS '} {name:<20} " +
                  (f"open: {' '.join(hit[0].split())}" if good else f"not open as expected ({closing})"))
        else:
            good = status != 0 and closing.startswith("CHECKS FAIL") and bool(hit)
            print(f"{'ok   ' if good else 'MISS '} {name:<20} " +
                  (f"refused: {' '.join(hit[0].split())}" if good else f"passed ({closing})"))
        misses += not good
    print(f"{len(CASES) - misses} passed, {misses} failed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
