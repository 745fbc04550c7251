#!/usr/bin/env python3
# ============================================================================
# timing_report.py : clocks, hold and utilization of a routed run
# ============================================================================

import argparse
import heapq
import json
import os
import re
import sys
from collections import defaultdict

UTILIZATION = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "EHXPLLL", "DCCA",
               "CLKDIVF", "ECLKSYNCB", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO", "MULT18X18D"]


class ReportError(Exception):
    pass


def read_frequencies(path):
    clocks = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHz\s*;', line)
            if match:
                clocks[match.group(1)] = float(match.group(2))
    if not clocks:
        raise ReportError(f"{path}: no FREQUENCY statement")
    return clocks


def clock_name(name):
    name = name.replace("\\", "").replace("$glbnet$", "").replace("$gbuf$", "")
    for suffix in ("$TRELLIS_IO_IN", "$tr_io"):
        name = name.replace(suffix, "")
    return name.replace("\\", "")

# ----------------------------------------------------------------------------
# Hold from the routed SDF
# ----------------------------------------------------------------------------
# nextpnr reports setup only, so hold is checked here at the fast corner
# (minimum of every delay triple) and at the slow corner (maximum). A path
# is checked between registers clocked from the same clock net; paths
# between different clock nets are crossings, which are synchronized and
# listed elsewhere.

TRIPLE = r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)"


def triples(text):
    values = [[float(value) for value in group if value] for group in re.findall(TRIPLE, text)]
    values = [group for group in values if group]
    if not values:
        return None
    return min(min(group) for group in values), max(max(group) for group in values)


def pin_name(text):
    return text.strip().strip("()").split()[-1]


def read_sdf(path):
    edges = defaultdict(list)
    drivers = {}
    checks = []
    clock_pins = set()
    launches = []
    instance = None
    cell_type = None
    count = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INTERCONNECT "):
                match = re.match(r"\(INTERCONNECT (\S+) (\S+) (.*)\)$", text)
                delays = triples(match.group(3)) if match else None
                if not match or delays is None:
                    raise ReportError(f"{path}: unparsed line: {text[:120]}")
                source, sink = match.group(1), match.group(2)
                edges[source].append((sink, delays))
                drivers[sink] = (source, delays)
                count += 1
            elif text.startswith("(CELLTYPE "):
                cell_type = text.split('"')[1]
            elif text.startswith("(INSTANCE"):
                instance = text[len("(INSTANCE"):-1].strip()
            elif text.startswith("(IOPATH "):
                match = re.match(r"\(IOPATH (\(\w+edge \S+\)|\S+) (\S+) (.*)\)$", text)
                delays = triples(match.group(3)) if match else None
                if not match or delays is None:
                    raise ReportError(f"{path}: unparsed line: {text[:120]}")
                source = f"{instance}/{pin_name(match.group(1))}"
                sink = f"{instance}/{pin_name(match.group(2))}"
                launches.append((source, sink, delays))
            elif re.match(r"\((SETUPHOLD|HOLD) ", text):
                match = re.match(r"\((SETUPHOLD|HOLD) (\(\w+ \S+\)|\S+) (\(\w+ \S+\)|\S+) (.*)\)$", text)
                if not match:
                    raise ReportError(f"{path}: unparsed line: {text[:120]}")
                values = re.findall(TRIPLE, match.group(4))
                hold = values[-1]
                hold = (float(hold[0] or 0), float(hold[2] or 0))
                data = f"{instance}/{pin_name(match.group(2))}"
                clock = f"{instance}/{pin_name(match.group(3))}"
                checks.append((data, clock, hold, cell_type))
                clock_pins.add(clock)
    if count == 0:
        raise ReportError(f"{path}: no interconnect delays")

    # Launch arcs start at a clock pin, every other cell arc carries data
    launch = defaultdict(list)
    for source, sink, delays in launches:
        if source in clock_pins:
            launch[source].append((sink, delays))
        else:
            edges[source].append((sink, delays))
    return edges, drivers, checks, clock_pins, launch


def hold_analysis(path):
    edges, drivers, checks, clock_pins, launch = read_sdf(path)
    results = {}
    for corner, pick in (("fast", 0), ("slow", 1)):
        arrival = {}
        queue = []
        for clock_pin, arcs in launch.items():
            if clock_pin not in drivers:
                continue
            domain, delays = drivers[clock_pin]
            for sink, arc in arcs:
                time = delays[pick] + arc[pick]
                key = (sink, domain)
                if time < arrival.get(key, float("inf")):
                    arrival[key] = time
                    heapq.heappush(queue, (time, sink, domain))
        while queue:
            time, node, domain = heapq.heappop(queue)
            if time > arrival.get((node, domain), float("inf")):
                continue
            for sink, delays in edges.get(node, ()):
                if sink in clock_pins:
                    continue
                candidate = time + delays[pick]
                if candidate < arrival.get((sink, domain), float("inf")):
                    arrival[(sink, domain)] = candidate
                    heapq.heappush(queue, (candidate, sink, domain))

        worst = {}
        for data, clock, hold, _ in checks:
            if clock not in drivers:
                continue
            domain, delays = drivers[clock]
            time = arrival.get((data, domain))
            if time is None:
                continue
            slack = time - (delays[pick] + hold[pick])
            name = clock_name(domain.rsplit("/", 1)[0])
            count, best, endpoint = worst.get(name, (0, float("inf"), ""))
            if slack < best:
                best, endpoint = slack, data
            worst[name] = (count + 1, best, endpoint)
        results[corner] = worst
    return results

# ----------------------------------------------------------------------------
# One routed run
# ----------------------------------------------------------------------------


def report_run(directory, lpf, seed):
    problems = []
    lines = []

    status_path = os.path.join(directory, "nextpnr.status")
    if not os.path.exists(status_path):
        raise ReportError(f"{status_path} missing: nextpnr did not run")
    with open(status_path) as handle:
        status = handle.read().strip()
    if status != "0":
        problems.append(f"nextpnr exit status {status}")

    log_path = os.path.join(directory, "nextpnr.log")
    errors = []
    if os.path.exists(log_path):
        with open(log_path) as handle:
            errors = [line.strip() for line in handle if line.startswith("ERROR")]
    problems += [f"nextpnr: {error}" for error in errors]

    clocks = read_frequencies(lpf)
    report_path = os.path.join(directory, "report.json")
    if not os.path.exists(report_path):
        raise ReportError(f"{report_path} missing{': ' + '; '.join(problems) if problems else ''}")
    with open(report_path) as handle:
        report = json.load(handle)
    for section in ("fmax", "utilization"):
        if not report.get(section):
            raise ReportError(f"{report_path}: section {section} missing or empty")

    # Setup, per clock
    lines.append(f"Routed run, seed {seed}")
    lines.append("")
    lines.append(f"{'clock':<22} {'constraint':>11} {'Fmax':>11} {'slack':>10}")
    worst_setup = float("inf")
    for name, values in sorted(report["fmax"].items(), key=lambda item: clock_name(item[0])):
        clock = clock_name(name)
        if "achieved" not in values or "constraint" not in values:
            raise ReportError(f"{report_path}: clock {clock} has no achieved or constraint figure")
        achieved, constraint = float(values["achieved"]), float(values["constraint"])
        slack = 1000.0 / constraint - 1000.0 / achieved
        worst_setup = min(worst_setup, slack)
        verdict = "" if achieved >= constraint else "  FAIL"
        lines.append(f"{clock:<22} {constraint:>7.2f} MHz {achieved:>7.2f} MHz {slack:>+7.3f} ns{verdict}")
        if clock not in clocks:
            problems.append(f"clock {clock} has no FREQUENCY constraint in {lpf}")
        elif abs(clocks[clock] - constraint) > 0.01 * clocks[clock]:
            problems.append(f"clock {clock} timed at {constraint:.2f} MHz, the LPF gives {clocks[clock]} MHz")
        if achieved < constraint:
            problems.append(f"clock {clock} misses: {achieved:.2f} MHz against {constraint:.2f} MHz")

    # Hold, per clock and corner
    sdf_path = os.path.join(directory, "routed.sdf")
    if not os.path.exists(sdf_path):
        raise ReportError(f"{sdf_path} missing, hold cannot be checked")
    hold = hold_analysis(sdf_path)
    lines.append("")
    lines.append(f"{'hold':<22} {'corner':>11} {'endpoints':>11} {'worst':>10}")
    worst_hold = float("inf")
    for corner in ("fast", "slow"):
        if not hold[corner]:
            raise ReportError(f"{sdf_path}: no register-to-register path found for hold")
        for clock, (count, slack, endpoint) in sorted(hold[corner].items()):
            worst_hold = min(worst_hold, slack)
            verdict = "" if slack >= 0 else f"  FAIL at {endpoint}"
            lines.append(f"{clock:<22} {corner:>11} {count:>11} {slack / 1000:>+7.3f} ns{verdict}")
            if slack < 0:
                problems.append(f"hold fails on {clock} at the {corner} corner: {slack / 1000:+.3f} ns at {endpoint}")

    # Utilization
    lines.append("")
    lines.append(f"{'resource':<22} {'used':>11} {'available':>11} {'share':>10}")
    for resource in UTILIZATION:
        entry = report["utilization"].get(resource)
        if entry is None:
            raise ReportError(f"{report_path}: utilization of {resource} missing")
        used, available = int(entry["used"]), int(entry["available"])
        lines.append(f"{resource:<22} {used:>11} {available:>11} {100.0 * used / available:>9.1f}%")

    verdict = "pass" if not problems else "fail"
    lines.append("")
    summary = (f"seed {seed}: {verdict}, worst setup slack {worst_setup:+.3f} ns, "
               f"worst hold slack {worst_hold / 1000:+.3f} ns")
    lines.append(summary)
    return lines, problems, summary


def seeds_summary(directory, committed, seeds):
    passed = []
    print(f"Routed runs under {directory}, committed seed {committed}")
    for seed in seeds:
        path = os.path.join(directory, f"seed{seed}", "verdict.txt")
        if os.path.exists(path):
            with open(path) as handle:
                line = handle.read().strip()
        else:
            line = f"seed {seed}: fail, no verdict (the run or its report is missing)"
        print(line)
        if line.startswith(f"seed {seed}: pass"):
            passed.append(seed)
    problems = []
    if committed not in passed:
        problems.append(f"committed seed {committed} does not close")
    if not [seed for seed in passed if seed != committed]:
        problems.append("none of the other seeds closes")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{len(passed)} of {len(seeds)} seeds close")
    return not problems


# The committed seed is the Makefile's SEED default
def committed_seed(makefile):
    with open(makefile) as handle:
        for line in handle:
            match = re.match(r"\s*SEED\s*\?=\s*(\d+)\s*$", line)
            if match:
                return int(match.group(1))
    raise ReportError(f"{makefile}: no SEED ?= line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", nargs="?", help="folder of one routed run")
    parser.add_argument("--lpf", default="constraints/risnjak.lpf")
    parser.add_argument("--seed", default="?")
    parser.add_argument("--seeds", metavar="FOLDER", help="summarize seed<N>/ runs under FOLDER")
    parser.add_argument("--committed", type=int, help="default: SEED ?= of --makefile")
    parser.add_argument("--makefile", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                           "..", "Makefile"))
    parser.add_argument("seed_list", nargs="*", type=int)
    args = parser.parse_args()

    if args.seeds:
        seeds = ([int(args.directory)] if args.directory else []) + args.seed_list
        committed = args.committed
        if committed is None:
            try:
                committed = committed_seed(args.makefile)
            except (OSError, ReportError) as error:
                sys.exit(f"timing_report: {error}")
        sys.exit(0 if seeds_summary(args.seeds, committed, seeds) else 1)
    if not args.directory:
        parser.error("a run folder or --seeds is needed")

    verdict_path = os.path.join(args.directory, "verdict.txt")
    if os.path.exists(verdict_path):
        os.remove(verdict_path)
    try:
        lines, problems, summary = report_run(args.directory, args.lpf, args.seed)
    except (OSError, ValueError, ReportError) as error:
        summary = f"seed {args.seed}: fail, {error}"
        with open(verdict_path, "w") as handle:
            handle.write(summary + "\n")
        sys.exit(f"timing_report: {error}")
    with open(verdict_path, "w") as handle:
        handle.write(summary + "\n")
    print("\n".join(lines))
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
