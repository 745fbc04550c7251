#!/usr/bin/env python3
# ============================================================================
# check_pins.py : board pinout check against the ECP5 package database
# ============================================================================

import argparse
import json
import os
import re
import sys

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
MARK_BEGIN = ".. begin generated: {}"
MARK_END = ".. end generated: {}"
GENERATOR = "scripts/check_pins.py --write-doc"


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Board plan
# ----------------------------------------------------------------------------

# port, width, I/O standard, allowed banks
PORTS = [
    ("clk_25m",         1,  "LVCMOS33", {6}),
    ("reset_n",         1,  "LVCMOS33", {6}),
    ("led",             1,  "LVCMOS33", {3}),
    ("cam_a_clk_p",     1,  "LVDS",     {7}),
    ("cam_a_data_p",    4,  "LVDS",     {7}),
    ("cam_a_fsync",     1,  "LVCMOS25", {7}),
    ("cam_a_scl",       1,  "LVCMOS25", {7}),
    ("cam_a_sda",       1,  "LVCMOS25", {7}),
    ("cam_b_clk_p",     1,  "LVDS",     {2}),
    ("cam_b_data_p",    4,  "LVDS",     {2}),
    ("cam_b_fsync",     1,  "LVCMOS25", {2}),
    ("cam_b_scl",       1,  "LVCMOS25", {2}),
    ("cam_b_sda",       1,  "LVCMOS25", {2}),
    ("sdram_clk",       1,  "LVCMOS33", {6, 4, 3}),
    ("sdram_cke",       1,  "LVCMOS33", {6, 4, 3}),
    ("sdram_cs_n",      1,  "LVCMOS33", {6, 4, 3}),
    ("sdram_ras_n",     1,  "LVCMOS33", {6, 4, 3}),
    ("sdram_cas_n",     1,  "LVCMOS33", {6, 4, 3}),
    ("sdram_we_n",      1,  "LVCMOS33", {6, 4, 3}),
    ("sdram_ba",        2,  "LVCMOS33", {6, 4, 3}),
    ("sdram_a",         13, "LVCMOS33", {6, 4, 3}),
    ("sdram_dqm",       4,  "LVCMOS33", {6, 4, 3}),
    ("sdram_dq",        32, "LVCMOS33", {6, 4, 3}),
]
for phy, bank in (("a", 0), ("b", 1)):
    PORTS += [
        (f"eth_{phy}_rxc",     1, "LVCMOS25", {bank}),
        (f"eth_{phy}_rxd",     4, "LVCMOS25", {bank}),
        (f"eth_{phy}_rx_ctl",  1, "LVCMOS25", {bank}),
        (f"eth_{phy}_txc",     1, "LVCMOS25", {bank}),
        (f"eth_{phy}_txd",     4, "LVCMOS25", {bank}),
        (f"eth_{phy}_tx_ctl",  1, "LVCMOS25", {bank}),
        (f"eth_{phy}_mdc",     1, "LVCMOS25", {bank}),
        (f"eth_{phy}_mdio",    1, "LVCMOS25", {bank}),
        (f"eth_{phy}_reset_n", 1, "LVCMOS25", {bank}),
    ]
PORT_BITS = 106
BALLS_USED = 116

# port bit, ball, dedicated function pattern
DEDICATED = [
    ("clk_25m",     "W2",  r"^LLC_GPLL\dT_IN$"),
    ("cam_a_clk_p", "C2",  r"^ULC_GPLL\dT_IN$"),
    ("cam_b_clk_p", "C25", r"^URC_GPLL\dT_IN$"),
    ("eth_a_rxc",   "A12", r"^PCLKT0_\d$"),
    ("eth_b_rxc",   "D13", r"^PCLKT1_\d$"),
]

# bank, side, VCCIO, use
BANKS = [
    (7, "left, upper",   "2.5", "camera A"),
    (6, "left, lower",   "3.3", "SDRAM, oscillator, reset"),
    (8, "bottom, left",  "3.3", "configuration flash only"),
    (4, "bottom, right", "3.3", "SDRAM"),
    (3, "right, lower",  "3.3", "SDRAM, status LED"),
    (2, "right, upper",  "2.5", "camera B"),
    (1, "top, right",    "2.5", "PHY B"),
    (0, "top, left",     "2.5", "PHY A"),
]
FULL_BANKS = {4}

VOLTAGE = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVDS": "2.5"}
SIDE_BANKS = {2, 3, 6, 7}
IOBUF_KEYS = {"IO_TYPE", "DRIVE", "SLEWRATE", "PULLMODE", "OPENDRAIN", "DIFFRESISTOR"}

# port or net, kind, MHz
CLOCKS = [
    ("clk_25m",        "PORT", 25.0),
    ("clk_sys",        "NET",  125.0),
    ("clk_sdram",      "NET",  125.0),
    ("clk_rgmii_tx",   "NET",  125.0),
    ("clk_search",     "NET",  90.0),
    ("clk_check",      "NET",  75.0),
    ("clk_reg",        "NET",  50.0),
    ("cam_a_clk_p",    "PORT", 40.0),
    ("cam_a_clk_edge", "NET",  140.0),
    ("cam_a_clk_word", "NET",  40.0),
    ("cam_b_clk_p",    "PORT", 40.0),
    ("cam_b_clk_edge", "NET",  140.0),
    ("cam_b_clk_word", "NET",  40.0),
    ("eth_a_rxc",      "PORT", 125.0),
    ("eth_b_rxc",      "PORT", 125.0),
]


def expected_bits():
    bits = {}
    for name, width, standard, banks in PORTS:
        if width == 1:
            bits[name] = (standard, banks)
        else:
            for i in range(width):
                bits[f"{name}[{i}]"] = (standard, banks)
    return bits


def split_bit(port):
    match = re.fullmatch(r"([A-Za-z0-9_]+)\[(\d+)\]", port)
    if match:
        return match.group(1), int(match.group(2))
    return port, None


def role(port):
    base, index = split_bit(port)
    cam = re.fullmatch(r"cam_([ab])_(\w+)", base)
    if cam:
        head = f"camera {cam.group(1).upper()}"
        kind = cam.group(2)
        return {"clk_p": f"{head} clock lane",
                "data_p": f"{head} data lane {index}",
                "fsync": f"{head} frame sync",
                "scl": f"{head} I2C clock",
                "sda": f"{head} I2C data"}[kind]
    eth = re.fullmatch(r"eth_([ab])_(\w+)", base)
    if eth:
        head = f"PHY {eth.group(1).upper()}"
        kind = eth.group(2)
        text = {"rxc": "receive clock", "rx_ctl": "receive control",
                "rxd": "receive data", "txc": "transmit clock",
                "tx_ctl": "transmit control", "txd": "transmit data",
                "mdc": "management clock", "mdio": "management data",
                "reset_n": "reset"}[kind]
        return f"{head} {text}" + ("" if index is None else f" {index}")
    if base == "sdram_dq":
        return f"SDRAM data, byte {index // 8}"
    if base == "sdram_dqm":
        return f"SDRAM byte mask {index}"
    if base == "sdram_a":
        return f"SDRAM address {index}"
    if base == "sdram_ba":
        return f"SDRAM bank address {index}"
    if base.startswith("sdram_"):
        return "SDRAM " + {"clk": "clock", "cke": "clock enable", "cs_n": "chip select",
                           "ras_n": "row strobe", "cas_n": "column strobe",
                           "we_n": "write enable"}[base[6:]]
    return {"clk_25m": "25 MHz oscillator", "reset_n": "reset button",
            "led": "status LED"}[base]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def load_iodb(path):
    if not os.path.isfile(path):
        raise InputError(f"package database not found: {path}")
    try:
        with open(path) as handle:
            data = json.load(handle)
        package = data["packages"][PACKAGE]
        meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    except (ValueError, KeyError) as error:
        raise InputError(f"{path}: not a package database ({error})")
    balls = {}
    for ball, site in package.items():
        key = (site["row"], site["col"], site["pio"])
        if key not in meta:
            raise InputError(f"{path}: ball {ball} has no PIO metadata")
        info = dict(meta[key])
        info["ball"] = ball
        balls[ball] = info
    by_site = {(b["row"], b["col"], b["pio"]): name for name, b in balls.items()}
    return balls, by_site


LPF_LOCATE = re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;')
LPF_IOBUF = re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_0-9]+=[A-Za-z0-9_.]+)+)\s*;')
LPF_FREQ = re.compile(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHz\s*;')


def load_lpf(path, faults):
    if not os.path.isfile(path):
        raise InputError(f"LPF not found: {path}")
    locate, iobuf, clocks = {}, {}, {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        match = LPF_LOCATE.fullmatch(line)
        if match:
            port, ball = match.groups()
            if port in locate:
                faults.append(f"{where}: port {port} located twice")
            locate[port] = ball
            continue
        match = LPF_IOBUF.fullmatch(line)
        if match:
            port = match.group(1)
            attrs = dict(item.split("=", 1) for item in match.group(2).split())
            if port in iobuf:
                faults.append(f"{where}: port {port} has two IOBUF lines")
            unknown = set(attrs) - IOBUF_KEYS
            if unknown:
                faults.append(f"{where}: unknown IOBUF attribute {', '.join(sorted(unknown))}")
            iobuf[port] = attrs
            continue
        match = LPF_FREQ.fullmatch(line)
        if match:
            kind, name, value = match.groups()
            if name in clocks:
                faults.append(f"{where}: clock {name} constrained twice")
            clocks[name] = (kind, float(value))
            continue
        raise InputError(f"{where}: unparsed line: {raw.strip()}")
    if not locate:
        raise InputError(f"{path}: no LOCATE lines")
    return locate, iobuf, clocks


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def complement(balls, by_site, ball):
    info = balls[ball]
    return by_site.get((info["row"], info["col"], "B"))


def dqs_group(info):
    if "dqs" not in info:
        return f"bank {info['bank']}"
    return re.sub(r"^([LR])DQSN?(\d+)$", r"\1DQ\2", info["dqs"])


def check_plan(locate, iobuf, clocks, balls, by_site, faults):
    expected = expected_bits()

    # port list
    for port in sorted(set(expected) - set(locate)):
        faults.append(f"port {port} has no LOCATE")
    for port in sorted(set(locate) - set(expected)):
        faults.append(f"port {port} is not a top-level port")
    for port in sorted(set(iobuf) - set(locate)):
        faults.append(f"IOBUF for port {port} without LOCATE")
    if len(locate) != PORT_BITS:
        faults.append(f"{len(locate)} ports located, {PORT_BITS} expected")

    # balls, banks and standards
    owner = {}
    for port, ball in locate.items():
        if ball not in balls:
            faults.append(f"{port}: ball {ball} is not a {PACKAGE} I/O ball")
            continue
        info = balls[ball]
        used = [ball]
        attrs = iobuf.get(port)
        if attrs is None:
            faults.append(f"{port}: no IOBUF line")
            attrs = {}
        standard = attrs.get("IO_TYPE")
        if port in expected:
            want, banks = expected[port]
            if standard != want:
                faults.append(f"{port}: IO_TYPE {standard}, {want} expected")
            if info["bank"] not in banks:
                faults.append(f"{port}: ball {ball} in bank {info['bank']}, "
                              f"bank {' or '.join(str(b) for b in sorted(banks))} intended")
        if standard == "LVDS":
            if info["bank"] not in SIDE_BANKS:
                faults.append(f"{port}: LVDS ball {ball} is not on a left or right bank")
            if info["pio"] != "A":
                faults.append(f"{port}: LVDS ball {ball} is PIO {info['pio']}, "
                              "the true pin of a pair must be PIO A")
            else:
                other = complement(balls, by_site, ball)
                if other is None:
                    faults.append(f"{port}: complement of {ball} is not bonded in {PACKAGE}")
                else:
                    used.append(other)
            if attrs.get("DIFFRESISTOR") != "100":
                faults.append(f"{port}: LVDS input without DIFFRESISTOR=100")
        elif "DIFFRESISTOR" in attrs:
            faults.append(f"{port}: DIFFRESISTOR on a single-ended pin")
        if "DRIVE" in attrs and standard != "LVCMOS33":
            faults.append(f"{port}: DRIVE is applied on 3.3 V pins only, not on {standard}")
        for item in used:
            if item in owner:
                faults.append(f"ball {item} used twice ({owner[item]} and {port})")
            else:
                owner[item] = port

    # open-drain I2C
    for port in locate:
        if re.fullmatch(r"cam_[ab]_(scl|sda)", port):
            attrs = iobuf.get(port, {})
            if attrs.get("OPENDRAIN") != "ON" or attrs.get("PULLMODE") != "UP":
                faults.append(f"{port}: I2C pin needs OPENDRAIN=ON and PULLMODE=UP")

    # dedicated clock inputs
    for port, ball, pattern in DEDICATED:
        actual = locate.get(port)
        if actual is None:
            continue
        if actual != ball:
            faults.append(f"{port}: on ball {actual}, the board has it on {ball}")
        function = balls.get(actual, {}).get("function", "")
        if not re.match(pattern, function):
            faults.append(f"{port}: ball {actual} has function '{function or 'none'}', "
                          f"a dedicated input matching {pattern} is needed")

    # SDRAM bytes inside one DQS group
    for byte in range(4):
        members = [f"sdram_dq[{8 * byte + i}]" for i in range(8)] + [f"sdram_dqm[{byte}]"]
        groups = {dqs_group(balls[locate[m]])
                  for m in members if m in locate and locate[m] in balls}
        if len(groups) > 1:
            faults.append(f"SDRAM byte {byte} spread over {', '.join(sorted(groups))}")

    # one VCCIO per bank, as planned
    voltages = {}
    for port, ball in locate.items():
        if ball in balls:
            standard = iobuf.get(port, {}).get("IO_TYPE")
            if standard not in VOLTAGE:
                faults.append(f"{port}: I/O standard {standard} not in the plan")
                continue
            voltages.setdefault(balls[ball]["bank"], set()).add(VOLTAGE[standard])
    planned = {bank: vccio for bank, _, vccio, _ in BANKS}
    for bank, found in sorted(voltages.items()):
        if len(found) > 1:
            faults.append(f"bank {bank} mixes VCCIO {' and '.join(sorted(found))} V")
        elif bank in planned and found != {planned[bank]}:
            faults.append(f"bank {bank} at {found.pop()} V, {planned[bank]} V planned")

    # bank use against the plan
    per_bank = {}
    for ball in owner:
        per_bank[balls[ball]["bank"]] = per_bank.get(balls[ball]["bank"], 0) + 1
    for bank in FULL_BANKS:
        available = sum(1 for b in balls.values() if b["bank"] == bank)
        if per_bank.get(bank, 0) != available:
            faults.append(f"bank {bank}: {per_bank.get(bank, 0)} of {available} balls used, all planned")
    if len(owner) != BALLS_USED:
        faults.append(f"{len(owner)} balls used, {BALLS_USED} expected")

    # clock constraints
    for name, kind, mhz in CLOCKS:
        if name not in clocks:
            faults.append(f"no FREQUENCY constraint for {kind.lower()} {name}")
            continue
        got_kind, got_mhz = clocks[name]
        if got_kind != kind or abs(got_mhz - mhz) > 1e-6:
            faults.append(f"clock {name}: FREQUENCY {got_kind} {got_mhz} MHz, {kind} {mhz} MHz expected")
    for name, (kind, _) in clocks.items():
        if name not in {c[0] for c in CLOCKS}:
            faults.append(f"FREQUENCY on {kind.lower()} {name}, which is not a planned clock")
        if kind == "PORT" and name not in locate:
            faults.append(f"FREQUENCY PORT {name} names no located port")
    return owner


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def settings(attrs):
    parts = []
    if "DIFFRESISTOR" in attrs:
        parts.append(f"{attrs['DIFFRESISTOR']} ohm")
    if "DRIVE" in attrs:
        parts.append(f"{attrs['DRIVE']} mA")
    if "SLEWRATE" in attrs:
        parts.append(attrs["SLEWRATE"].lower())
    pull = attrs.get("PULLMODE")
    if pull and pull != "NONE":
        parts.append(f"pull-{pull.lower()}")
    if attrs.get("OPENDRAIN") == "ON":
        parts.append("open drain")
    return ", ".join(parts) or "-"


def simple_table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    def fmt(row):
        return "  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip()
    return "\n".join([rule, fmt(header), rule] + [fmt(r) for r in rows] + [rule])


BANK_HEADER = ["Bank", "Side", "VCCIO (V)", "Use", "Pins used", "Available"]
PIN_HEADER = ["Port", "Ball", "Bank", "I/O standard", "Settings", "Function"]
CLOCK_HEADER = ["Clock", "Kind", "Frequency (MHz)", "Ball", "Dedicated function"]


def bank_rows(owner, balls):
    rows = []
    for bank, side, vccio, use in BANKS:
        used = sum(1 for b in owner if balls[b]["bank"] == bank)
        available = sum(1 for b in balls.values() if b["bank"] == bank)
        rows.append([str(bank), side, vccio, use, str(used), str(available)])
    return rows


def pin_rows(locate, iobuf, balls, by_site):
    rows = []
    for port, ball in locate.items():
        info = balls[ball]
        attrs = iobuf.get(port, {})
        function = role(port)
        if attrs.get("IO_TYPE") == "LVDS":
            function += f", complement {complement(balls, by_site, ball)}"
        if info.get("function"):
            function += f", {info['function']}"
        rows.append([port, ball, str(info["bank"]), attrs.get("IO_TYPE", "-"),
                     settings(attrs), function])
    return rows


def clock_rows(clocks, locate, balls):
    rows = []
    for name, (kind, mhz) in clocks.items():
        ball = locate.get(name, "-") if kind == "PORT" else "-"
        function = balls[ball].get("function", "-") if ball in balls else "-"
        rows.append([name, kind.lower(), f"{mhz:g}", ball, function or "-"])
    return rows


def tables(locate, iobuf, clocks, owner, balls, by_site):
    return {
        "banks": simple_table(BANK_HEADER, bank_rows(owner, balls)),
        "clocks": simple_table(CLOCK_HEADER, clock_rows(clocks, locate, balls)),
        "pins": simple_table(PIN_HEADER, pin_rows(locate, iobuf, balls, by_site)),
    }


def parse_simple_table(text, header, where):
    lines = [l for l in text.split("\n") if l.strip()]
    if len(lines) < 4 or not re.fullmatch(r"=+( +=+)*", lines[0]):
        raise InputError(f"{where}: no simple table found")
    spans = [m.span() for m in re.finditer(r"=+", lines[0])]
    def cells(line):
        out = []
        for i, (start, end) in enumerate(spans):
            stop = spans[i + 1][0] if i + 1 < len(spans) else len(line)
            out.append(line[start:stop].strip())
        return out
    if cells(lines[1]) != header:
        raise InputError(f"{where}: table header {cells(lines[1])}, {header} expected")
    if lines[2] != lines[0] or lines[-1] != lines[0]:
        raise InputError(f"{where}: malformed table rules")
    return [cells(l) for l in lines[3:-1]]


def doc_regions(text, path):
    regions = {}
    for name in ("banks", "clocks", "pins"):
        begin, end = MARK_BEGIN.format(name), MARK_END.format(name)
        if text.count(begin) != 1 or text.count(end) != 1:
            raise InputError(f"{path}: generated region '{name}' missing or repeated")
        start = text.index(begin) + len(begin)
        stop = text.index(end)
        if stop < start:
            raise InputError(f"{path}: generated region '{name}' out of order")
        regions[name] = (start, stop)
    return regions


def check_doc(path, generated, faults):
    if not os.path.isfile(path):
        raise InputError(f"pin document not found: {path}")
    with open(path) as handle:
        text = handle.read()
    regions = doc_regions(text, path)
    headers = {"banks": BANK_HEADER, "clocks": CLOCK_HEADER, "pins": PIN_HEADER}
    for name, (start, stop) in regions.items():
        documented = parse_simple_table(text[start:stop], headers[name], f"{path} ({name})")
        wanted = parse_simple_table(generated[name], headers[name], f"generated {name}")
        key = {"banks": 0, "clocks": 0, "pins": 0}[name]
        doc_rows = {r[key]: r for r in documented}
        if len(doc_rows) != len(documented):
            faults.append(f"{path}: {name} table repeats a row")
        for row in wanted:
            other = doc_rows.pop(row[key], None)
            if other is None:
                faults.append(f"{path}: {name} table lacks {row[key]}")
            elif other != row:
                for column, mine, theirs in zip(headers[name], row, other):
                    if mine != theirs:
                        faults.append(f"{path}: {name} table, {row[key]}: {column} is "
                                      f"'{theirs}', the LPF gives '{mine}'")
        for extra in doc_rows:
            faults.append(f"{path}: {name} table has {extra}, which the LPF does not")


def write_doc(path, generated):
    with open(path) as handle:
        text = handle.read()
    regions = doc_regions(text, path)
    for name, (start, stop) in sorted(regions.items(), key=lambda item: -item[1][0]):
        text = text[:start] + "\n\n" + generated[name] + "\n\n" + text[stop:]
    with open(path, "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Check the board pinout.")
    parser.add_argument("--lpf", default=os.path.join(root, "constraints", "risnjak.lpf"))
    parser.add_argument("--doc", default=os.path.join(root, "doc", "pinout.rst"))
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--write-doc", action="store_true",
                        help="regenerate the tables of the pin document from the LPF")
    args = parser.parse_args()

    faults = []
    try:
        balls, by_site = load_iodb(args.iodb)
        locate, iobuf, clocks = load_lpf(args.lpf, faults)
        owner = check_plan(locate, iobuf, clocks, balls, by_site, faults)
        if any(ball not in balls for ball in locate.values()):
            raise InputError("tables not generated, the LPF names balls outside the package")
        generated = tables(locate, iobuf, clocks, owner, balls, by_site)
        if args.write_doc:
            if faults:
                raise InputError("document not written, the LPF has faults")
            write_doc(args.doc, generated)
        check_doc(args.doc, generated, faults)
    except InputError as error:
        for fault in faults:
            print(f"check_pins: FAULT {fault}")
        print(f"check_pins: ERROR {error}")
        return 2

    for fault in faults:
        print(f"check_pins: FAULT {fault}")
    if faults:
        print(f"check_pins: FAIL, {len(faults)} faults")
        return 1
    print(f"check_pins: PASS, {len(locate)} ports on {len(owner)} balls, "
          f"{len(clocks)} clocks, document agrees")
    return 0


if __name__ == "__main__":
    sys.exit(main())
