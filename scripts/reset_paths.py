#!/usr/bin/env python3
# ============================================================================
# reset_paths.py : longest reset paths of a routed run
# ============================================================================

import argparse
import json
import os
import re
import sys

from routed_netlist import LOGIC, REGISTER, NetlistError, RoutedDesign

# Reset copies and domain reset synchronizers, by the source of their cells
RESET_SOURCES = ("rtl/common/reset_pipe.v", "rtl/common/reset_sync.v")

# Data pins through which a reset register feeds a further copy
COPY_PINS = ("DI", "M")


def location(netlist, name):
    match = re.match(r"X(\d+)/Y(\d+)", netlist.cells[name]["attributes"].get("NEXTPNR_BEL", ""))
    return f"({match.group(1)},{match.group(2)})" if match else "(-)"


def reset_registers(design):
    """Reset copies, and every flip-flop that takes one on a data pin with no
    logic between, such as the frame store's own copies"""
    netlist = design.netlist
    found = {name for name, cell in netlist.cells.items() if cell["type"] == "TRELLIS_FF"
             and any(part.split(":")[0] in RESET_SOURCES
                     for part in cell["attributes"].get("src", "").split("|"))}
    pending = list(found)
    while pending:
        name = pending.pop()
        bit = netlist.pin_net.get((name, "Q"))
        for sink, pin in netlist.sinks.get(bit, ()):
            if pin in COPY_PINS and netlist.cells[sink]["type"] == "TRELLIS_FF" and sink not in found:
                found.add(sink)
                pending.append(sink)
    return found


class Paths:
    """Longest arrival from a net to the register inputs it reaches, by the
    clock of each endpoint"""

    def __init__(self, design):
        self.design = design
        self.memo = {}
        self.endpoint_pins = {}

    def inputs(self, name):
        if name not in self.endpoint_pins:
            self.endpoint_pins[name] = self.design.register_pins(name)[0]
        return self.endpoint_pins[name]

    def from_pin(self, source):
        if source in self.memo:
            return self.memo[source]
        design = self.design
        netlist = design.netlist
        self.memo[source] = {}
        result = {}
        bit = netlist.pin_net.get(source)
        for sink in netlist.sinks.get(bit, ()):
            wire = design.net_delay(source, sink)[1]
            name, pin = sink
            role = netlist.role(name)
            found = []
            if role == LOGIC:
                for (arc_in, arc_out), delay in design.sdf.arcs.get(name, {}).items():
                    if arc_in == pin:
                        for clock, (arrival, end, levels) in self.from_pin((name, arc_out)).items():
                            found.append((clock, wire + delay[1] + arrival, end, levels + 1))
            elif role == REGISTER:
                clock_pin = self.inputs(name).get(pin)
                if clock_pin is not None:
                    clock = design.clock_of(name, clock_pin)[0]
                    found.append((clock, wire, (name, pin), 0))
            for clock, arrival, end, levels in found:
                if clock not in result or arrival > result[clock][0]:
                    result[clock] = (arrival, end, levels)
        self.memo[source] = result
        return result


def read_periods(path):
    periods = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHz\s*;', line)
            if match:
                periods[match.group(1)] = 1.0e6 / float(match.group(2))
    if not periods:
        raise NetlistError(f"{path}: no FREQUENCY statement")
    return periods


def worst_paths(directory):
    """Start cell of the worst path of each clock, from nextpnr's report"""
    path = os.path.join(directory, "report.json")
    if not os.path.exists(path):
        raise NetlistError(f"{path} missing")
    with open(path) as handle:
        report = json.load(handle)
    worst = {}
    for entry in report.get("critical_paths", []):
        source = re.sub(r"^posedge |\$glbnet\$|\$TRELLIS_IO_IN", "", entry["from"])
        target = re.sub(r"^posedge |\$glbnet\$|\$TRELLIS_IO_IN", "", entry["to"])
        if source == target and entry["path"]:
            worst[source] = (entry["path"][0]["from"]["cell"], entry["path"][-1]["to"]["cell"],
                             sum(step["delay"] for step in entry["path"]))
    if not worst:
        raise NetlistError(f"{path}: no critical path within a clock")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Longest paths from reset registers to registers of "
                                                 "their own clock in a routed run")
    parser.add_argument("directory", help="seed folder with routed.json, routed.sdf and report.json")
    parser.add_argument("--lpf", required=True, help="constraint file with the clock frequencies")
    parser.add_argument("--count", type=int, default=5, help="paths listed per clock")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    try:
        periods = read_periods(arguments.lpf)
        design = RoutedDesign(arguments.directory)
        worst = worst_paths(arguments.directory)
    except (NetlistError, OSError, ValueError) as error:
        print(f"reset_paths: {error}", file=sys.stderr)
        return 1

    netlist = design.netlist
    registers = reset_registers(design)
    paths = Paths(design)
    rows = []
    for name in registers:
        own = design.clock_of(name, "CLK")[0]
        clock_to_q = max(delay[1] for (_, pin), delay in design.sdf.arcs.get(name, {}).items() if pin == "Q")
        reached = paths.from_pin((name, "Q")).get(own)
        if reached:
            arrival, end, levels = reached
            rows.append((own, clock_to_q + arrival, name, end, levels))
    if not rows:
        print("reset_paths: no reset register reaches a register of its clock", file=sys.stderr)
        return 1

    # Paths by clock
    print(f"{'clock':<14} {'arrival':>9} {'period':>8} {'levels':>6}  from -> to")
    for clock in sorted({row[0] for row in rows}):
        listed = sorted((row for row in rows if row[0] == clock), key=lambda row: -row[1])
        period = periods.get(clock)
        for _, arrival, start, (end, pin), levels in listed[:arguments.count]:
            period_text = f"{period / 1000:.2f}" if period else "-"
            print(f"{clock:<14} {arrival / 1000:>6.2f} ns {period_text:>8} {levels:>6}  "
                  f"{start} {location(netlist, start)} -> {end}/{pin} {location(netlist, end)}")

    # Worst path of each clock
    print()
    for clock in sorted(worst):
        start, end, delay = worst[clock]
        kind = "reset register" if start in registers else "no reset register"
        print(f"worst {clock}: {delay:.2f} ns from {start} ({kind}) to {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
