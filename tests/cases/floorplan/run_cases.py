#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_cases.py    Floorplan check against its good and faulty cases
# ----------------------------------------------------------------------

import argparse
import os
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts", "check_floorplan.py")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--lef-dir", required=True)
    arguments = parser.parse_args()

    misses = []
    cases = sorted(os.listdir(arguments.folder))
    if not cases:
        print("no cases found")
        return 1
    for name in cases:
        case = os.path.join(arguments.folder, name)
        with open(os.path.join(case, "expect.txt")) as source:
            expect = source.read().strip()
        result = subprocess.run(
            [sys.executable, CHECK, "--level", "fxr_recon",
             "--floorplan", os.path.join(case, "floorplan.def"),
             "--placed", os.path.join(case, "place.def"),
             "--settings", os.path.join(case, "settings.txt"),
             "--lef-dir", arguments.lef_dir],
            capture_output=True, text=True)
        faults = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        if expect == "pass":
            good = result.returncode == 0 and not faults
            seen = "passed" if good else f"failed: {faults[:3]}"
        else:
            matching = [line for line in faults if line.startswith(f"FAIL  {expect}")]
            good = result.returncode == 1 and bool(matching)
            shown = (matching or faults or ["nothing"])[0]
            seen = f"refused: {shown[6:]}" if result.returncode else "passed"
        print(f"{'ok  ' if good else 'MISS'}  {name:<22} expect {expect!r:<22} {seen}")
        if not good:
            misses.append(name)
    print(f"{len(cases) - len(misses)} of {len(cases)} cases as expected")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
