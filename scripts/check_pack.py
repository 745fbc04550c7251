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


# SDRAM ports whose pins carry an output register, and the data pins, which
# carry an output, a tristate and an input register each
SDRAM_OUTPUTS = ("sdram_a", "sdram_ba", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n",
                 "sdram_cke", "sdram_dqm")
SDRAM_DATA = "sdram_dq"
SDRAM_REGISTERS = 13 + 2 + 4 + 1 + 4 + 3 * 32

# The controller addresses rows 0 to 1023 only and loads a mode word with
# A[12:11] low, so synthesis removes these two registers and ties the pins low
SDRAM_TIED_LOW = ("sdram_a[11]", "sdram_a[12]")
CONSTANT_NETS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")


def bel_of(cell):
    """Site of a cell, as packing (BEL) or placement (NEXTPNR_BEL) writes it."""
    attributes = cell.get("attributes", {})
    return attributes.get("BEL") or attributes.get("NEXTPNR_BEL") or ""


# Reg-domain pins, with the value that the reg reset gives each register of
# the pin's IOLOGIC: frame sync and MDC clear, the I2C and MDIO registers set.
# A stopped clk_reg must not hold a pin, so the reset is asynchronous.
REG_PINS = {
    "cam_a_fsync": {"output": "RESET"},
    "cam_b_fsync": {"output": "RESET"},
    "eth_a_mdc":   {"output": "RESET"},
    "eth_b_mdc":   {"output": "RESET"},
    "cam_a_scl":   {"tristate": "SET", "input": "SET"},
    "cam_a_sda":   {"tristate": "SET", "input": "SET"},
    "cam_b_scl":   {"tristate": "SET", "input": "SET"},
    "cam_b_sda":   {"tristate": "SET", "input": "SET"},
    "eth_a_mdio":  {"output": "SET", "tristate": "SET", "input": "SET"},
    "eth_b_mdio":  {"output": "SET", "tristate": "SET", "input": "SET"},
}
REG_RESET_NET = "reg_rst"

# Register mode, pad link and reset value of each kind of IOLOGIC register
KINDS = {
    "output":   ("OUTREG.OUTREGMODE", "DATAMUX_OREG", "IOLDO", "OUTREG.REGSET"),
    "tristate": ("TSREG.OUTREGMODE", "TRIMUX_TSREG", "IOLTO", "TSREG.REGSET"),
    "input":    ("FF.INREGMODE", None, None, "FF.REGSET"),
}


def single_net(cell, port):
    bits = cell.get("connections", {}).get(port, [])
    return bits[0] if len(bits) == 1 else None


def packed_layout(top):
    """Net names by bit, and each IOLOGIC by the site of its pad."""
    net_names = {}
    for name, net in top.get("netnames", {}).items():
        for bit in net.get("bits", []):
            net_names.setdefault(bit, name)
    logic_at = {}
    for name, cell in top.get("cells", {}).items():
        if cell.get("type") in ("IOLOGIC", "SIOLOGIC") and bel_of(cell):
            logic_at[re.sub(r"S?IOLOGIC(?=[A-D]$)", "PIO", bel_of(cell))] = (name, cell)
    return net_names, logic_at


def packed_kinds(io, logic, kinds):
    """Kinds of register that sit in the IOLOGIC and reach the pad."""
    found = []
    io_parameters = io.get("parameters", {})
    logic_parameters = logic.get("parameters", {})
    for kind in kinds:
        mode, mux, link, _ = KINDS[kind]
        if logic_parameters.get(mode) != "FF":
            continue
        if link is None:
            linked = (single_net(logic, "INFF") is not None and single_net(io, "O") is not None
                      and single_net(io, "O") == single_net(logic, "PADDI"))
        else:
            linked = (io_parameters.get(mux) == link and single_net(io, link) is not None
                      and single_net(io, link) == single_net(logic, link))
        if linked:
            found.append(kind)
    return found


def check_sdram_registers(top, ios, problems):
    """Count the SDRAM pin registers packed into IOLOGIC, report every miss."""
    net_names, logic_at = packed_layout(top)

    pins = []
    for port, info in top.get("ports", {}).items():
        if port in SDRAM_OUTPUTS or port == SDRAM_DATA:
            width = len(info.get("bits", []))
            pins += [port] if width == 1 else [f"{port}[{i}]" for i in range(width)]
    if len(pins) != 56:
        problems.append(f"sdram: {len(pins)} register pins in the netlist, expected 56")

    registers = 0
    tied = []
    clocks = set()
    for pin in sorted(pins):
        if pin not in ios:
            continue
        _, io = ios[pin]
        if pin in SDRAM_TIED_LOW and net_names.get(single_net(io, "I")) in CONSTANT_NETS:
            tied.append(pin)
            continue
        site = bel_of(io)
        if not site or site not in logic_at:
            problems.append(f"sdram pin {pin}: no IOLOGIC at {site}, its registers are in the fabric")
            continue
        _, logic = logic_at[site]
        clocks.add(net_names.get(single_net(logic, "CLK")))
        wanted = ["output", "tristate", "input"] if pin.startswith(SDRAM_DATA + "[") else ["output"]
        found = packed_kinds(io, logic, wanted)
        registers += len(found)
        for kind in wanted:
            if kind not in found:
                problems.append(f"sdram pin {pin}: {kind} register not in the IOLOGIC at {site}")
    if registers + len(tied) != SDRAM_REGISTERS:
        problems.append(f"sdram: {registers} registers and {len(tied)} tied pins, expected {SDRAM_REGISTERS} in all")
    if len(clocks) != 1 or not str(next(iter(clocks), "")).endswith("clk_sys"):
        problems.append(f"sdram: pin registers clocked by {sorted(map(str, clocks))}, expected clk_sys alone")
    return registers, tied


def check_reg_registers(top, ios, problems):
    """Reg-domain pin registers in IOLOGIC on clk_reg, reset asynchronously by reg_rst."""
    net_names, logic_at = packed_layout(top)
    registers = 0
    for pin, wanted in sorted(REG_PINS.items()):
        if pin not in ios:
            problems.append(f"reg pin {pin}: not in the packed netlist")
            continue
        _, io = ios[pin]
        site = bel_of(io)
        if not site or site not in logic_at:
            problems.append(f"reg pin {pin}: no IOLOGIC at {site}, its registers are in the fabric")
            continue
        _, logic = logic_at[site]
        parameters = logic.get("parameters", {})
        found = packed_kinds(io, logic, wanted)
        for kind, value in wanted.items():
            if kind not in found:
                problems.append(f"reg pin {pin}: {kind} register not in the IOLOGIC at {site}")
            elif parameters.get(KINDS[kind][3]) != value:
                problems.append(f"reg pin {pin}: {kind} register resets to {parameters.get(KINDS[kind][3])}, "
                                f"expected {value}")
            else:
                registers += 1
        clock = str(net_names.get(single_net(logic, "CLK")))
        reset = net_names.get(single_net(logic, "LSR"))
        if not clock.endswith("clk_reg"):
            problems.append(f"reg pin {pin}: IOLOGIC clocked by {clock}, expected clk_reg")
        if reset != REG_RESET_NET or parameters.get("SRMODE") != "ASYNC" or parameters.get("LSRMUX") != "LSR":
            problems.append(f"reg pin {pin}: IOLOGIC reset {reset} in mode {parameters.get('SRMODE')}, "
                            f"expected {REG_RESET_NET} asynchronous")
    expected = sum(len(kinds) for kinds in REG_PINS.values())
    if registers != expected:
        problems.append(f"reg: {registers} pin registers as required, expected {expected}")
    return registers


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
    cells = top.get("cells", {})
    io_by_bit = {}
    for name, cell in cells.items():
        if cell.get("type") == "TRELLIS_IO":
            for bit in cell.get("connections", {}).get("B", []):
                io_by_bit[bit] = (name, cell)
    ios = {}
    bits = 0
    for port, info in sorted(top.get("ports", {}).items()):
        width = len(info.get("bits", []))
        names = [port] if width == 1 else [f"{port}[{i}]" for i in range(width)]
        for name, bit in zip(names, info.get("bits", [])):
            bits += 1
            if bit not in io_by_bit:
                problems.append(f"port {name} has no I/O cell")
                continue
            ios[name] = io_by_bit[bit]
            attributes = io_by_bit[bit][1].get("attributes", {})
            if attributes.get("LOC") != sites.get(name):
                problems.append(f"port {name}: packed on {attributes.get('LOC')}, LPF site {sites.get(name)}")
            if attributes.get("IO_TYPE") != io_types.get(name):
                problems.append(f"port {name}: packed as {attributes.get('IO_TYPE')}, "
                                f"LPF IO_TYPE {io_types.get(name)}")
    if bits == 0:
        problems.append("packed netlist has no top-level ports")

    # Pin registers of the SDRAM and the reg domain
    registers, tied = check_sdram_registers(top, ios, problems)
    reg_registers = check_reg_registers(top, ios, problems)

    print(f"device   {settings.get('arch.type')} {settings.get('arch.package')} speed {settings.get('arch.speed')}")
    print(f"pins     {bits} port bits checked against {len(sites)} LOCATE and {len(io_types)} IOBUF statements")
    print(f"clocks   {len(applied)} applied of {len(clocks)} FREQUENCY statements")
    print(f"sdram    {registers} pin registers in IOLOGIC on clk_sys, "
          f"{len(tied)} pins tied low ({', '.join(tied) or 'none'})")
    print(f"reg      {reg_registers} pin registers in IOLOGIC on clk_reg, reset asynchronously by {REG_RESET_NET}")
    for problem in problems:
        print(f"FAIL     {problem}")
    if problems:
        sys.exit(f"check_pack: {len(problems)} problems")
    print("check_pack: pass")


if __name__ == "__main__":
    main()
