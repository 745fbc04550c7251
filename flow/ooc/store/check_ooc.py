#!/usr/bin/env python3
# ============================================================================
# check_ooc.py : frame store utilization and clock figures
# ============================================================================
import json
import pathlib
import re
import sys

LUT_BUDGET = 3000
EBR_BUDGET = 8
TOPS = ("frame_store", "sdram_ctrl", "store_port")

out = pathlib.Path(sys.argv[1])
failures = []
checks = 0


def synth_counts(top):
    text = (out / f"stat_{top}.txt").read_text()
    counts = {}
    for cell in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"):
        found = re.search(rf"^\s+(\d+)\s+{cell}\s*$", text, re.M)
        counts[cell] = int(found.group(1)) if found else 0
    return counts


# Synthesis figures
print(f"{'unit':<12} {'LUT4':>6} {'CCU2C':>6} {'DPR16X4':>8} {'FF':>6} {'EBR':>4}")
for top in TOPS:
    try:
        counts = synth_counts(top)
    except OSError as error:
        failures.append(f"{top}: no synthesis statistics ({error})")
        continue
    print(f"{top:<12} {counts['LUT4']:>6} {counts['CCU2C']:>6} {counts['TRELLIS_DPR16X4']:>8} "
          f"{counts['TRELLIS_FF']:>6} {counts['DP16KD']:>4}")

# Placed figures and clocks
for top in TOPS:
    path = out / f"report_{top}.json"
    checks += 1
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        failures.append(f"{top}: no place-and-route report ({error})")
        continue

    used = {name: value["used"] for name, value in report["utilization"].items()}
    comb = used.get("TRELLIS_COMB", 0)
    ebr = used.get("DP16KD", 0)
    print(f"{top}: {comb} TRELLIS_COMB, {used.get('TRELLIS_FF', 0)} TRELLIS_FF, "
          f"{used.get('TRELLIS_RAMW', 0)} TRELLIS_RAMW, {ebr} DP16KD")
    if top == "frame_store":
        checks += 2
        if comb > LUT_BUDGET:
            failures.append(f"frame_store: {comb} LUTs over the budget of {LUT_BUDGET}")
        if ebr > EBR_BUDGET:
            failures.append(f"frame_store: {ebr} EBR over the budget of {EBR_BUDGET}")

    if not report.get("fmax"):
        failures.append(f"{top}: no clock figures in the report")
    for clock, figures in sorted(report.get("fmax", {}).items()):
        achieved = figures["achieved"]
        target = figures["constraint"]
        checks += 1
        verdict = "met" if achieved >= target else "MISSED"
        print(f"{top}: {clock:<11} {achieved:7.2f} MHz against {target:7.2f} MHz {verdict}")
        if achieved < target:
            failures.append(f"{top}: {clock} at {achieved:.2f} MHz")

for failure in failures:
    print(f"FAIL {failure}")
print(f"ooc: {max(checks - len(failures), 0)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
