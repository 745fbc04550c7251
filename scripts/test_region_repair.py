#!/usr/bin/env python3
# ============================================================================
# test_region_repair.py : stray cells planted after placement are moved back
# ============================================================================

import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = os.path.join(ROOT, "tests", "cases", "region_repair_top.v")
PLANT = os.path.join(ROOT, "tests", "cases", "region_repair_plant.py")
FLOORPLAN = os.path.join(ROOT, "flow", "floorplan.py")
REPAIR = os.path.join(ROOT, "flow", "region_repair.py")
CHECK = os.path.join(ROOT, "scripts", "region_check.py")


def run(command, env=None, timeout=600):
    result = subprocess.run(command, capture_output=True, text=True, env=env, timeout=timeout, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def place(work, name, scripts):
    env = dict(os.environ, FLOORPLAN_DIR=os.path.join(ROOT, "flow"),
               REGION_REPAIR_REPORT=os.path.join(work, f"{name}_repair.txt"))
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--placer", "static",
               "--json", os.path.join(work, "design.json"), "--pre-place", FLOORPLAN,
               "--write", os.path.join(work, f"{name}.json")]
    for script in scripts:
        command += ["--pre-route", script]
    status, output = run(command, env)
    planted = re.search(r"planted: (\d+) camera A cells", output)
    return status, output, int(planted.group(1)) if planted else 0


def main():
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            sys.exit(f"test_region_repair: FAIL, {tool} not found")
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        status, output = run(["yosys", "-q", "-p", f"read_verilog {DESIGN}; "
                              f"synth_ecp5 -nowidelut -top region_repair_top -json {work}/design.json"])
        if status != 0:
            sys.exit(f"test_region_repair: FAIL, synthesis exit {status}\n{output}")

        # Planted strays alone: the region check must reject them
        status, output, planted = place(work, "planted", [PLANT])
        check_status, check_output = run([sys.executable, CHECK, os.path.join(work, "planted.json")])
        if status != 0 or planted == 0:
            print(f"FAIL  planted run: nextpnr exit {status}, {planted} cells planted")
            print(output[-2000:])
            failures += 1
        elif check_status == 0 or "placed outside its region" not in check_output:
            print(f"FAIL  planted run: region check exit {check_status} on {planted} stray cells")
            failures += 1
        else:
            print(f"ok    planted run: {planted} stray cells, region check rejects them")

        # Planted strays, then the repair: routed, and the check passes
        status, output, planted = place(work, "repaired", [PLANT, REPAIR])
        check_status, check_output = run([sys.executable, CHECK, os.path.join(work, "repaired.json")])
        try:
            with open(os.path.join(work, "repaired_repair.txt")) as handle:
                summary = handle.read().strip().splitlines()
        except OSError:
            summary = []
        counts = [line for line in summary if "cells outside their regions" in line]
        expected = f"{planted} cells outside their regions after placement, {planted} moved, 0 left"
        if status != 0 or planted == 0:
            print(f"FAIL  repaired run: nextpnr exit {status}, {planted} cells planted")
            print(output[-2000:])
            failures += 1
        elif counts != [expected]:
            print(f"FAIL  repaired run: repair report {counts or 'missing'}, expected '{expected}'")
            failures += 1
        elif check_status != 0:
            print(f"FAIL  repaired run: region check exit {check_status}")
            print(check_output)
            failures += 1
        else:
            print(f"ok    repaired run: {planted} cells moved back, routed, region check passes")

    if failures:
        sys.exit(f"test_region_repair: FAIL, {failures} cases")
    print("test_region_repair: PASS")


if __name__ == "__main__":
    main()
