#!/usr/bin/env python3
# ============================================================================
# summary.py : utilization and Fmax table from one run folder
# ============================================================================
import json
import re
import sys

folder, seeds = sys.argv[1], sys.argv[2:]
target = 120.0
failures = []

# synthesis counts
stat = open(f"{folder}/stat.txt").read()
counts = {}
for cell in ("LUT4", "CCU2C", "TRELLIS_FF", "PFUMX", "L6MUX21", "DP16KD", "MULT18X18D"):
    found = re.findall(rf"^\s+(\d+)\s+{cell}\s*$", stat, re.M)
    counts[cell] = int(found[-1]) if found else 0
if counts["LUT4"] == 0:
    failures.append("no LUT4 count in stat.txt")
luts = counts["LUT4"] + 2 * counts["CCU2C"]
print(f"LUT4 {counts['LUT4']}  CCU2C {counts['CCU2C']}  LUTs {luts}  "
      f"FF {counts['TRELLIS_FF']}  EBR {counts['DP16KD']}  MULT {counts['MULT18X18D']}")
if counts["DP16KD"] or counts["MULT18X18D"] or counts["PFUMX"] or counts["L6MUX21"]:
    failures.append("block RAM, multiplier or wide LUT present")
if luts > 6000:
    failures.append(f"{luts} LUTs over 6000")

# timing per seed
print(f"{'seed':>4}  {'Fmax MHz':>9}  {'slices LUT':>10}  result")
for seed in seeds:
    try:
        log = open(f"{folder}/pnr_{seed}.log").read()
        report = json.load(open(f"{folder}/report_{seed}.json"))
    except (OSError, ValueError) as error:
        failures.append(f"seed {seed}: {error}")
        print(f"{seed:>4}  {'-':>9}  {'-':>10}  no report")
        continue
    fmax = report.get("fmax", {})
    clock = [value for name, value in fmax.items() if "clk" in name]
    comb = report.get("utilization", {}).get("TRELLIS_COMB", {}).get("used", "-")
    if not clock:
        failures.append(f"seed {seed}: no clk in report fmax")
        print(f"{seed:>4}  {'-':>9}  {comb:>10}  no clock")
        continue
    achieved = clock[0]["achieved"]
    passed = achieved >= target
    if not passed:
        failures.append(f"seed {seed}: {achieved:.2f} MHz")
    print(f"{seed:>4}  {achieved:9.2f}  {comb:>10}  {'PASS' if passed else 'FAIL'}")

for failure in failures:
    print(f"FAIL: {failure}")
sys.exit(1 if failures else 0)
