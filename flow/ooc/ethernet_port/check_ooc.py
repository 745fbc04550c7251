#!/usr/bin/env python3
# ============================================================================
# check_ooc.py : Ethernet port utilization and Fmax against targets
# ============================================================================
import json
import re
import sys

out, seeds = sys.argv[1], sys.argv[2:]
failures = []

# Targets, a third above the running clocks
TARGETS = {"rgmii_rxc": 166.7, "clk": 166.7, "clk_shifted": 166.7, "check_clk": 100.0, "reg_clk": 66.7}
REQUIRED = ("rgmii_rxc", "clk", "check_clk")
LUT_BUDGET = 2500
EBR_BUDGET = 4

if not seeds:
    failures.append("no seeds given")

# Synthesis figures
try:
    stat = open(f"{out}/stat.txt").read()
except OSError as error:
    stat = ""
    failures.append(f"no synthesis statistics ({error})")
counts = {}
for cell in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "PFUMX", "L6MUX21"):
    found = re.search(rf"^\s+(\d+)\s+{cell}\s*$", stat, re.M)
    counts[cell] = int(found.group(1)) if found else 0
if stat and not counts["LUT4"]:
    failures.append("no LUT4 count in stat.txt")
if counts["PFUMX"] or counts["L6MUX21"]:
    failures.append("wide LUT multiplexers present")
luts = counts["LUT4"] + 2 * counts["CCU2C"] + 2 * counts["TRELLIS_DPR16X4"]
print(f"synthesis: {counts['LUT4']} LUT4 + {counts['CCU2C']} CCU2C + {counts['TRELLIS_DPR16X4']} DPR16X4 "
      f"= {luts} LUTs of {LUT_BUDGET}, {counts['TRELLIS_FF']} FF, {counts['DP16KD']} EBR of {EBR_BUDGET}")
if luts > LUT_BUDGET:
    failures.append(f"{luts} LUTs over {LUT_BUDGET}")
if counts["DP16KD"] > EBR_BUDGET:
    failures.append(f"{counts['DP16KD']} EBR over {EBR_BUDGET}")

# Place and route, one row per seed
print(f"{'seed':>4}  {'rgmii_rxc':>9}  {'clk':>7}  {'check_clk':>9}  {'COMB':>5}  {'FF':>5}  {'hold*':>5}  result")
met = 0
for seed in seeds:
    try:
        log = open(f"{out}/pnr_{seed}.log").read()
        report = json.load(open(f"{out}/report_{seed}.json"))
        fmax = report["fmax"]
        used = {name: value["used"] for name, value in report["utilization"].items()}
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"seed {seed}: no complete report ({error})")
        print(f"{seed:>4}  no report")
        continue
    misses = []
    if "Routing complete" not in log:
        misses.append("routing not complete")

    # Every error must be a timing figure; hold is reported, not judged
    holds = max([int(count) for count in re.findall(r"^Info: (\d+) Hold/min time violations", log, re.M)] or [0])
    for line in log.splitlines():
        if not line.startswith("ERROR:") or "Hold/min time violation" in line:
            continue
        if not re.match(r"ERROR: Max frequency for clock\s+'[^']+': [\d.]+ MHz \(FAIL at [\d.]+ MHz\)", line):
            misses.append(f"nextpnr: {line}")

    for clock in fmax:
        if clock not in TARGETS:
            misses.append(f"clock {clock} has no target")
    for clock in REQUIRED:
        if clock not in fmax:
            misses.append(f"clock {clock} not in the report")
    for clock, figures in fmax.items():
        if clock not in TARGETS:
            continue
        if abs(figures["constraint"] - TARGETS[clock]) > 0.1:
            misses.append(f"{clock} constrained at {figures['constraint']:.2f} MHz")
        if figures["achieved"] < TARGETS[clock]:
            misses.append(f"{clock} at {figures['achieved']:.2f} MHz")

    def figure(clock):
        return f"{fmax[clock]['achieved']:.2f}" if clock in fmax else "-"

    print(f"{seed:>4}  {figure('rgmii_rxc'):>9}  {figure('clk'):>7}  {figure('check_clk'):>9}  "
          f"{used.get('TRELLIS_COMB', 0):>5}  {used.get('TRELLIS_FF', 0):>5}  {holds:>5}  "
          f"{'met' if not misses else 'MISSED'}")
    failures += [f"seed {seed}: {miss}" for miss in misses]
    met += not misses

print(f"{met} of {len(seeds)} seeds meet rgmii_rxc and clk at {TARGETS['clk']} MHz and check_clk at "
      f"{TARGETS['check_clk']} MHz")
print("* hold violations are not judged out of context, because the clocks run on fabric routing there")
for failure in failures:
    print(f"FAIL {failure}")
print(f"ooc: {'PASS' if not failures else 'FAIL'}")
sys.exit(1 if failures else 0)
