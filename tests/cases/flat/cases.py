#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cases.py    Flat timing reports that the judge must refuse
# ----------------------------------------------------------------------

import hashlib
import json
import os
import shutil
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
PARTITIONS = ("u_recon_0", "u_recon_1", "u_recon_2", "u_recon_3")
JUDGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "flat_timing.py")


def good_report(mode, corner):
    lines = [
        f"session mode {mode} corner {corner} stage final",
        "source top_netlist top.v partition_netlist recon.v",
        "source top_spef top.spef partition_spef recon.spef",
        "annotation unannotated_loaded 0 unannotated_dangling 2 partial 0",
        "slack setup_wns_ps 12.50 setup_tns_ps 0.00 hold_wns_ps 4.10 hold_tns_ps 0.00",
        "clock clk sinks 21369 unclocked 0 latency_max_ps 480.00 latency_min_ps 420.00 "
        "early_min_ps 399.00 skew_ps 60.00 latest u_recon_3/a/CLK earliest b/CLK",
    ]
    for partition in PARTITIONS:
        lines.append(f"partition clk {partition} sinks 4010 pin_ps 250.00 inside_max_ps 230.00 inside_min_ps 170.00")
    lines += [
        "clock ring_clk sinks 174 unclocked 0 latency_max_ps 210.00 latency_min_ps 140.00 "
        "early_min_ps 104.00 skew_ps 70.00 latest c/CLK earliest d/CLK",
        "macros cells 24 clk_pins 48",
        "slew pins 22075 max_ps 48.00 worst u_recon_3/a/CLK",
        "end",
    ]
    return lines


def replace(word, new):
    def edit(lines):
        return [line.replace(word, new, 1) if word in line else line for line in lines]
    return edit


def drop(prefix):
    return lambda lines: [line for line in lines if not line.startswith(prefix)]


# name: (session to edit or None for all, edit, expected words in a fault)
# A name may carry arguments of the judge after a colon.
CASES = {
    "good": (None, None, None),
    "setup_negative": ("func.SS", replace("setup_wns_ps 12.50", "setup_wns_ps -3.20"), "setup slack -3.2"),
    "hold_negative": ("func.FF", replace("hold_wns_ps 4.10", "hold_wns_ps -1.00"), "hold slack -1.0"),
    "insertion_over": ("shift.SS", replace("latency_max_ps 480.00", "latency_max_ps 640.00"), "clk insertion delay 640.0"),
    "skew_over": ("func.SS", replace("skew_ps 60.00", "skew_ps 120.00"), "clk skew 120.0"),
    "pin_over": ("func.SS", replace("u_recon_2 sinks 4010 pin_ps 250.00", "u_recon_2 sinks 4010 pin_ps 320.00"),
                 "clk port to u_recon_2/clk 320.0"),
    "inside_over": ("func.FF", replace("u_recon_1 sinks 4010 pin_ps 250.00 inside_max_ps 230.00",
                                       "u_recon_1 sinks 4010 pin_ps 250.00 inside_max_ps 260.00"),
                    "clk inside u_recon_1 260.0"),
    "unannotated": ("shift.FF", replace("unannotated_loaded 0", "unannotated_loaded 3"), "3 loaded drivers"),
    "unclocked": ("func.SS", replace("sinks 21369 unclocked 0", "sinks 21369 unclocked 5"), "5 clk sinks"),
    "unparsed_line": ("shift.SS", lambda lines: lines[:4] + ["slack setup_wns_ps 12.5 hold 4.1"] + lines[4:],
                      "unparsed line"),
    "missing_section": ("func.SS", drop("slack "), "no slack section"),
    "missing_partition": ("func.SS", drop("partition clk u_recon_3"), "no partition clk u_recon_3"),
    "missing_end": ("shift.FF", drop("end"), "no end section"),
    "missing_report": ("shift.FF", "delete", "missing report"),
    "wrong_stage": (None, replace("stage final", "stage place"), "stage place, expected final"),
    "macro_missing": ("func.FF", replace("macros cells 24 clk_pins 48", "macros cells 23 clk_pins 46"),
                      "23 macros with 46 clk pins, expected 24"),
    "macro_unclocked": ("shift.SS", replace("clk_pins 48", "clk_pins 47"), "24 macros with 47 clk pins"),
    "missing_macros": ("func.SS", drop("macros "), "no macros section"),
    "base_as_deep": (None, None, "24 macros with 48 clk pins, expected 40 (4 x 8 + 8)"),
}

# Arguments of the judge beyond --out
JUDGE_ARGUMENTS = {"base_as_deep": ["--partition-macros", "8"]}


def write_case(folder, session, edit):
    os.makedirs(folder, exist_ok=True)
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}.{corner}"
            lines = good_report(mode, corner)
            if edit == "delete" and session == name:
                continue
            if edit and edit != "delete" and session in (None, name):
                lines = edit(lines)
            with open(os.path.join(folder, f"{name}.rpt"), "w") as report:
                report.write("\n".join(lines) + "\n")


def foreign_signoff(out, name, start):
    """A sign-off output whose report gives another sum for the layout that
    its configuration names must not be timed, even where the layout is
    listed as an ECO's start. With no database to extract, the run must
    then fail."""
    folder = os.path.join(out, name)
    configs = os.path.join(folder, "configs")
    os.makedirs(configs, exist_ok=True)
    for level in ("fxr_recon", "fxr_top"):
        build = os.path.join(folder, "build", level)
        signoff = os.path.join(folder, "signoff", level + "_deep")
        for path in (os.path.join(signoff, "layout", "final.v"),
                     *(os.path.join(signoff, "parasitics", f"{corner}.spef") for corner in CORNERS)):
            os.makedirs(os.path.dirname(path), exist_ok=True)
            open(path, "w").close()
        os.makedirs(build, exist_ok=True)
        text = f"DESIGN {level} ;\n"
        with open(os.path.join(build, "final.def"), "w") as layout:
            layout.write(text)
        with open(os.path.join(configs, f"{level}_deep.toml"), "w") as config:
            config.write(f'[vars]\nstage = "final"\n\n[files]\ndef = "build/{level}_deep/$stage.def"\n')
        inputs = {f"build/{level}_deep/final.def": "0" * 64}
        if start:
            inputs[f"build/{level}/final.def"] = hashlib.sha256(text.encode()).hexdigest()
        with open(os.path.join(signoff, "report.json"), "w") as report:
            json.dump({"name": level + "_deep", "inputs": inputs}, report)
    result = subprocess.run([sys.executable, JUDGE, "run", "--out", os.path.join(folder, "flat"),
                             "--levels", os.path.join(folder, "build"), "--signoff", os.path.join(folder, "signoff"),
                             "--configs", configs, "--revision", "_deep", "--session", "false"],
                            capture_output=True, text=True)
    refused = [line for line in result.stdout.splitlines() if "not used, since it was run on a" in line]
    good = result.returncode != 0 and len(refused) == 2 and "fault fxr_recon: missing" in result.stdout
    print(f"{'ok   ' if good else 'MISS '} {name:<18} " +
          (f"refused: {refused[0][len('flat timing: '):]}" if good else "not refused as expected (another layout)"))
    return good


def main():
    out = sys.argv[1]
    shutil.rmtree(out, ignore_errors=True)
    misses = 0
    for name, (session, edit, expected) in CASES.items():
        folder = os.path.join(out, name)
        write_case(folder, session, edit)
        result = subprocess.run([sys.executable, JUDGE, "judge", "--out", folder, *JUDGE_ARGUMENTS.get(name, [])],
                                capture_output=True, text=True)
        faults = [line for line in result.stdout.splitlines() if line.startswith("fault ")]
        if expected is None:
            good = result.returncode == 0 and not faults
            print(f"{'ok   ' if good else 'MISS '} {name:<18} {'passes' if good else 'refused: ' + '; '.join(faults)}")
        else:
            hit = [fault for fault in faults if expected in fault]
            good = result.returncode != 0 and bool(hit)
            print(f"{'ok   ' if good else 'MISS '} {name:<18} " +
                  (f"refused: {hit[0][6:]}" if good else f"not refused as expected ({expected})"))
        misses += not good
    # A run on a build folder that holds no layout
    empty = os.path.join(out, "missing_layout")
    os.makedirs(os.path.join(empty, "build"), exist_ok=True)
    result = subprocess.run([sys.executable, JUDGE, "run", "--out", os.path.join(empty, "flat"),
                             "--levels", os.path.join(empty, "build"), "--signoff", os.path.join(empty, "signoff"),
                             "--session", "false"], capture_output=True, text=True)
    hit = [line for line in result.stdout.splitlines() if line.startswith("fault ") and "missing" in line]
    good = result.returncode != 0 and bool(hit)
    print(f"{'ok   ' if good else 'MISS '} {'missing_layout':<18} " +
          (f"refused: {hit[0][6:]}" if good else "not refused as expected (missing)"))
    misses += not good

    misses += not foreign_signoff(out, "foreign_signoff", start=False)
    misses += not foreign_signoff(out, "start_layout_only", start=True)

    print(f"{len(CASES) + 3 - misses} passed, {misses} failed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
