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
CLOCKS = {"frame_store": ("sys_clk", "search_clk"), "sdram_ctrl": ("clk",), "store_port": ("clk",)}

out = pathlib.Path(sys.argv[1])
seeds = sys.argv[2:] or ["1"]
failures = []
checks = 0


def synth_counts(top):
    text = (out / f"stat_{top}.txt").read_text()
    counts = {}
    for cell in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"):
        found = re.search(rf"^\s+(\d+)\s+{cell}\s*$", text, re.M)
        counts[cell] = int(found.group(1)) if found else 0
    if counts["LUT4"] == 0:
        raise ValueError("no LUT4 line")
    return counts


# Synthesis figures
print(f"{'unit':<12} {'LUT4':>6} {'CCU2C':>6} {'DPR16X4':>8} {'FF':>6} {'EBR':>4}")
for top in TOPS:
    checks += 1
    try:
        counts = synth_counts(top)
    except (OSError, ValueError) as error:
        failures.append(f"{top}: no synthesis statistics ({error})")
        continue
    print(f"{top:<12} {counts['LUT4']:>6} {counts['CCU2C']:>6} {counts['TRELLIS_DPR16X4']:>8} "
          f"{counts['TRELLIS_FF']:>6} {counts['DP16KD']:>4}")

# Placed figures and clocks, the whole store on every seed and each unit
# alone on the first
runs = [("frame_store", seed) for seed in seeds] + [(top, seeds[0]) for top in TOPS[1:]]
print()
print(f"{'unit':<12} {'seed':>4} {'COMB':>6} {'FF':>6} {'RAMW':>5} {'EBR':>4}  clocks (MHz achieved / target)")
for top, seed in runs:
    path = out / f"report_{top}_{seed}.json"
    checks += 1
    try:
        report = json.loads(path.read_text())
        used = {name: value["used"] for name, value in report["utilization"].items()}
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"{top} seed {seed}: no place-and-route report ({error})")
        continue

    comb = used.get("TRELLIS_COMB", 0)
    ebr = used.get("DP16KD", 0)
    if top == "frame_store":
        checks += 2
        if comb > LUT_BUDGET:
            failures.append(f"frame_store seed {seed}: {comb} LUTs over the budget of {LUT_BUDGET}")
        if ebr > EBR_BUDGET:
            failures.append(f"frame_store seed {seed}: {ebr} EBR over the budget of {EBR_BUDGET}")

    fmax = report.get("fmax", {})
    figures = []
    for clock in CLOCKS[top]:
        checks += 1
        if clock not in fmax:
            failures.append(f"{top} seed {seed}: no figure for {clock}")
            continue
        achieved = fmax[clock]["achieved"]
        target = fmax[clock]["constraint"]
        verdict = "met" if achieved >= target else "MISSED"
        figures.append(f"{clock} {achieved:.2f} / {target:.0f} {verdict}")
        if achieved < target:
            failures.append(f"{top} seed {seed}: {clock} at {achieved:.2f} MHz against {target:.0f} MHz")
    print(f"{top:<12} {seed:>4} {comb:>6} {used.get('TRELLIS_FF', 0):>6} "
          f"{used.get('TRELLIS_RAMW', 0):>5} {ebr:>4}  {', '.join(figures)}")

for failure in failures:
    print(f"FAIL {failure}")
print(f"ooc: {max(checks - len(failures), 0)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
