#!/usr/bin/env python3
# ============================================================================
# check_ooc.py : camera path utilization and Fmax against targets
# ============================================================================
import re
import sys

out = sys.argv[1]
failures = []

# Targets
fmax_target = {"word_clk": 53.4, "search_clk": 120.0, "sys_clk": 166.7}
receiver_units = ["camera_rx", "camera_fifo"]
receiver_luts = 1000
receiver_ebr = 2


def cells(unit):
    path = f"{out}/stat_{unit}.txt" if unit else f"{out}/stat.txt"
    try:
        text = open(path).read()
    except OSError:
        failures.append(f"missing {path}")
        return {}
    counts = {}
    for name, number in re.findall(r"^\s+(\d+)\s+.*?\b(LUT4|CCU2C|TRELLIS_FF|DP16KD|PDPW16KD|TRELLIS_DPR16X4)\b", text, re.M):
        counts[number] = counts.get(number, 0) + int(name)
    if not counts:
        for number, name in re.findall(r"^\s+(LUT4|CCU2C|TRELLIS_FF|DP16KD|PDPW16KD|TRELLIS_DPR16X4)\s+(\d+)", text, re.M):
            counts[number] = counts.get(number, 0) + int(name)
    if "LUT4" not in counts:
        failures.append(f"no LUT4 count in {path}")
    return counts


# Parameters of the instances in camera_path
try:
    settings = [line.split() for line in open(f"{out}/parameters.ys") if line.startswith("chparam ")]
except OSError as error:
    failures.append(f"no unit parameters ({error})")
    settings = []
for words in settings:
    values = ", ".join(f"{words[index + 1]} = {words[index + 2]}" for index in range(1, len(words) - 1, 3))
    print(f"{words[-1]:<16}{values}")
print()

# Utilization
print(f"{'unit':<16}{'LUT4':>7}{'CCU2C':>7}{'LUTs':>7}{'FF':>7}{'EBR':>5}{'DPRAM':>7}")
totals = {}
for unit in ["camera_rx", "camera_fifo", "clock_monitor", "link_check"]:
    c = cells(unit)
    luts = c.get("LUT4", 0) + 2 * c.get("CCU2C", 0)
    ebr = c.get("DP16KD", 0) + c.get("PDPW16KD", 0)
    totals[unit] = (luts, ebr)
    print(f"{unit:<16}{c.get('LUT4', 0):>7}{c.get('CCU2C', 0):>7}{luts:>7}"
          f"{c.get('TRELLIS_FF', 0):>7}{ebr:>5}{c.get('TRELLIS_DPR16X4', 0):>7}")

luts = sum(totals[u][0] for u in receiver_units if u in totals)
ebr = sum(totals[u][1] for u in receiver_units if u in totals)
print(f"receiver (camera_rx + camera_fifo): {luts} LUTs of {receiver_luts}, {ebr} EBR of {receiver_ebr}")
if luts > receiver_luts:
    failures.append(f"receiver {luts} LUTs over {receiver_luts}")
if ebr > receiver_ebr:
    failures.append(f"receiver {ebr} EBR over {receiver_ebr}")

# The timed netlist must hold the same EBR as its units alone
flat = cells(None)
flat_ebr = flat.get("DP16KD", 0) + flat.get("PDPW16KD", 0)
units_ebr = sum(ebr for _, ebr in totals.values())
print(f"camera_ooc: {flat_ebr} EBR, units alone {units_ebr}")
if flat_ebr != units_ebr:
    failures.append(f"camera_ooc holds {flat_ebr} EBR, its units alone {units_ebr}")

# Timing, from the last Fmax lines of the place and route log
try:
    status = int(open(f"{out}/pnr_status").read())
    log = open(f"{out}/pnr.log").read()
except (OSError, ValueError) as error:
    failures.append(f"no place and route result ({error})")
    status, log = 1, ""
if status != 0:
    failures.append(f"nextpnr exited with status {status}")

fmax = {}
for clock, achieved in re.findall(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz", log):
    fmax[clock] = float(achieved)

for clock, target in fmax_target.items():
    if clock not in fmax:
        failures.append(f"clock {clock} not in the timing report")
        continue
    achieved = fmax[clock]
    state = "met" if achieved >= target else "FAILED"
    print(f"{clock:<12} {achieved:8.1f} MHz against {target:6.1f} MHz  {state}")
    if achieved < target:
        failures.append(f"{clock} at {achieved:.1f} MHz below {target} MHz")

for failure in failures:
    print(f"check failed: {failure}")
print("OOC PASS" if not failures else "OOC FAIL")
sys.exit(1 if failures else 0)
