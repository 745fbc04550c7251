#!/usr/bin/env python3
# ============================================================================
# check_ooc.py : reg-domain utilization and clock figure
# ============================================================================
import json
import pathlib
import re
import sys

LUT_BUDGET = 2000
EBR_BUDGET = 2
TARGET_MHZ = 66.7

out = pathlib.Path(sys.argv[1])
failures = []
checks = 0

# Synthesis figures
try:
    text = (out / "stat.txt").read_text()
    counts = {}
    for cell in ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD"):
        found = re.search(rf"^\s+(\d+)\s+{cell}\s*$", text, re.M)
        counts[cell] = int(found.group(1)) if found else 0
    print("synthesis: " + ", ".join(f"{counts[cell]} {cell}" for cell in counts))
except OSError as error:
    failures.append(f"no synthesis statistics ({error})")

# Placed figures and the clock
checks += 1
try:
    report = json.loads((out / "report.json").read_text())
except (OSError, ValueError) as error:
    report = None
    failures.append(f"no place-and-route report ({error})")

if report is not None:
    used = {name: value["used"] for name, value in report["utilization"].items()}
    comb = used.get("TRELLIS_COMB", 0)
    print(f"placed: {comb} TRELLIS_COMB, {used.get('TRELLIS_FF', 0)} TRELLIS_FF, "
          f"{used.get('DP16KD', 0)} DP16KD")
    checks += 1
    if comb > LUT_BUDGET:
        failures.append(f"{comb} LUTs over the budget of {LUT_BUDGET}")
    checks += 1
    if "DP16KD" not in used:
        failures.append("no DP16KD figure in the utilization report")
    elif used["DP16KD"] > EBR_BUDGET:
        failures.append(f"{used['DP16KD']} EBR over the budget of {EBR_BUDGET}")

    clock = report.get("fmax", {}).get("clk_reg")
    checks += 1
    if clock is None:
        failures.append("no figure for clk_reg in the report")
    else:
        achieved = clock["achieved"]
        verdict = "met" if achieved >= TARGET_MHZ else "MISSED"
        print(f"clk_reg: {achieved:.2f} MHz against {TARGET_MHZ:.2f} MHz {verdict}")
        if achieved < TARGET_MHZ:
            failures.append(f"clk_reg at {achieved:.2f} MHz")

    critical = [path for path in report.get("critical_paths", []) if path.get("from") == "posedge clk_reg"]
    if critical:
        steps = critical[0].get("path", [])
        if steps:
            print(f"critical path: {steps[0].get('from', {}).get('cell', '?')} -> "
                  f"{steps[-1].get('to', {}).get('cell', '?')}, {len(steps)} steps")

for failure in failures:
    print(f"FAIL {failure}")
print(f"ooc: {max(checks - len(failures), 0)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
