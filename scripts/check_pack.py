#!/usr/bin/env python3
# ============================================================================
# check_pack.py : device, pins and clocks of the packed design
# ============================================================================

import argparse
import json
import os
import re
import sys

# The specification's part: LFE5U-85F, speed grade 7, CABGA554
DEVICE = {"arch.type": "lfe5u_85f", "arch.package": "CABGA554", "arch.speed": "7"}

STATEMENT = re.compile(r"\s*(LOCATE|IOBUF|FREQUENCY)\s+(COMP|PORT|NET)\s+\"([^\"]+)\"\s*(.*?)\s*;\s*$")


def read_lpf(path, problems):
    sites, io_types, clocks = {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            match = STATEMENT.fullmatch(text)
            if not match:
                problems.append(f"{path}:{number}: unparsed line: {text}")
                continue
            keyword, _, name, rest = match.groups()
            if keyword == "LOCATE":
                site = re.fullmatch(r'SITE\s+"([A-Z]+\d+)"', rest)
                if site:
                    sites[name] = site.group(1)
                else:
                    problems.append(f"{path}:{number}: unparsed LOCATE: {text}")
            elif keyword == "IOBUF":
                io_type = re.search(r"\bIO_TYPE=(\w+)", rest)
                if io_type:
                    io_types[name] = io_type.group(1)
                else:
                    problems.append(f"{path}:{number}: IOBUF without IO_TYPE: {text}")
            else:
                value = re.fullmatch(r"([\d.]+)\s*MHz", rest)
                if value:
                    clocks[name] = float(value.group(1))
                else:
                    problems.append(f"{path}:{number}: unparsed FREQUENCY: {text}")
    return sites, io_types, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="nextpnr log of the packing run")
    parser.add_argument("--packed", required=True, help="netlist written after packing")
    parser.add_argument("--lpf", required=True)
    args = parser.parse_args()
    problems = []

    # Constraints
    sites, io_types, clocks = read_lpf(args.lpf, problems)
    if not sites or not clocks:
        problems.append(f"{args.lpf}: no LOCATE or no FREQUENCY statement")

    # Log
    applied = {}
    with open(args.log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("ERROR"):
                problems.append(f"nextpnr: {line}")
            match = re.match(r"Info: constraining clock net '([^']+)' to ([\d.]+) MHz", line)
            if match:
                applied[match.group(1)] = float(match.group(2))
            match = re.match(r"Warning: net '([^']+)' does not exist in design, ignoring clock constraint", line)
            if match:
                problems.append(f"clock constraint on {match.group(1)} matches no net")
            elif line.startswith("Warning:"):
                print(f"note: {line}")
    for name, value in sorted(clocks.items()):
        if name not in applied:
            problems.append(f"clock {name}: FREQUENCY {value} MHz was not applied")
        elif abs(applied[name] - value) > 0.005:
            problems.append(f"clock {name}: applied at {applied[name]} MHz, the LPF gives {value} MHz")

    # Device and constraint file
    with open(args.packed) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        problems.append(f"packed netlist holds {len(modules)} modules, expected one")
        top = {"settings": {}, "ports": {}, "cells": {}}
    else:
        top = next(iter(modules.values()))
    settings = top.get("settings", {})
    for key, value in DEVICE.items():
        if settings.get(key) != value:
            problems.append(f"device setting {key} is {settings.get(key)!r}, expected {value!r}")
    used_lpf = settings.get("input/lpf", "")
    if not used_lpf or os.path.realpath(used_lpf) != os.path.realpath(args.lpf):
        problems.append(f"packing read constraints {used_lpf!r}, expected {args.lpf}")

    # Pins and I/O standards
    # An I/O cell belongs to the port bit on its pad net B, so that pad
    # buffers placed in the RTL under their own names are found as well.
    port_bits = {}
    for port, info in top.get("ports", {}).items():
        width = len(info.get("bits", []))
        for index, bit in enumerate(info.get("bits", [])):
            port_bits[bit] = port if width == 1 else f"{port}[{index}]"
    ios = {}
    for name, cell in top.get("cells", {}).items():
        if cell.get("type") != "TRELLIS_IO":
            continue
        pad = cell.get("connections", {}).get("B", [None])[0]
        if pad in port_bits:
            ios[port_bits[pad]] = cell
    bits = 0
    for port, info in sorted(top.get("ports", {}).items()):
        width = len(info.get("bits", []))
        names = [port] if width == 1 else [f"{port}[{i}]" for i in range(width)]
        for name in names:
            bits += 1
            cell = ios.get(name)
            if cell is None:
                problems.append(f"port {name} has no I/O cell")
                continue
            attributes = cell.get("attributes", {})
            if attributes.get("LOC") != sites.get(name):
                problems.append(f"port {name}: packed on {attributes.get('LOC')}, LPF site {sites.get(name)}")
            if attributes.get("IO_TYPE") != io_types.get(name):
                problems.append(f"port {name}: packed as {attributes.get('IO_TYPE')}, "
                                f"LPF IO_TYPE {io_types.get(name)}")
    if bits == 0:
        problems.append("packed netlist has no top-level ports")

    print(f"device   {settings.get('arch.type')} {settings.get('arch.package')} speed {settings.get('arch.speed')}")
    print(f"pins     {bits} port bits checked against {len(sites)} LOCATE and {len(io_types)} IOBUF statements")
    print(f"clocks   {len(applied)} applied of {len(clocks)} FREQUENCY statements")
    for problem in problems:
        print(f"FAIL     {problem}")
    if problems:
        sys.exit(f"check_pack: {len(problems)} problems")
    print("check_pack: pass")


if __name__ == "__main__":
    main()
