#!/usr/bin/env python3
# ============================================================================
# crossing_check.py : clock crossings of a routed run against the specification
# ============================================================================

import argparse
import json
import os
import re
import sys
from collections import defaultdict, deque

from routed_netlist import (CLOCK_DOMAINS, IO_CLOCKS, PLL_DOMAIN, LOGIC, PAD, REGISTER,
                            NetlistError, RoutedDesign, clean_net)

SPECIFICATION = "doc/specification.rst"
SECTION_TITLE = "Clock Crossings"
TABLE_COLUMNS = ["No", "From", "To", "Content", "Method", "Bound"]
DOMAIN_ALIASES = {"PLLs": [PLL_DOMAIN]}

# ----------------------------------------------------------------------------
# Endpoints that a crossing may end at
# ----------------------------------------------------------------------------
# A synchronizer's first stage is a flop named as in the RTL's async_reg
# chains, fed straight from a flop of the other domain and feeding only flops
# of its own domain.
SYNCHRONIZER_REGISTER = re.compile(r"^(stage|\w+_meta)$")

# Registers that a row's method guards, chosen by a word of the Method column.
# Each holds data that the method keeps stable while it is sampled.
GUARDED = [
    {"kind": "FIFO read capture", "method": r"\bFIFO\b", "source": "rtl/common/async_fifo.v",
     "register": r"^read_word$", "pins": ("DI", "M"),
     "reason": "a word is read only after its write pointer has crossed the Gray synchronizer"},
    {"kind": "held word capture", "method": r"\bconfig_cdc\b", "source": "rtl/common/config_cdc.v",
     "register": r"^dst_data$", "pins": ("DI", "M"),
     "reason": "the held word is stable from its request toggle until the acknowledge returns"},
    {"kind": "command capture", "method": r"\bhandshake\b", "source": "rtl/net/command_rx.v",
     "register": r"^command$", "pins": ("DI", "M"),
     "reason": "the held command is stable from its request toggle until the acknowledge returns"},
    {"kind": "reply capture", "method": r"\bhandshake\b", "source": "rtl/net/ethernet_port.v",
     "register": r"^reply_(copy|shift)$", "pins": ("DI", "M"),
     "reason": "the held reply is stable from its toggle until the transmit side returns it"},
    {"kind": "reset synchronizer", "method": r"\breset_sync\b", "source": "rtl/common/reset_sync.v",
     "register": r"", "pins": ("LSR",),
     "reason": "the reset is asserted asynchronously and released through three stages"},
    {"kind": "deserializer control", "method": r"\basynchronous controls\b", "source": None,
     "register": r"\$tr_io\$IOL$", "pins": ("LSR",),
     "reason": "the deserializer reset changes only while its edge clock is stopped"},
    {"kind": "camera FIFO clear", "method": r"\basynchronous clear\b", "source": "rtl/camera/camera_fifo.v",
     "register": r"", "pins": ("LSR",),
     "reason": "the write side is held in the camera reset when the clear ends, so its pointers stay at zero"},
    {"kind": "edge counter clear", "method": r"\basynchronous clear\b", "source": "rtl/camera/clock_monitor.v",
     "register": r"", "pins": ("LSR",),
     "reason": "a release at a word-clock edge leaves the Gray count at zero or one step on, both valid"},
    {"kind": "test result capture", "method": r"\bquasi-static\b", "source": "rtl/system/register_bank.v",
     "register": r"^store_read$", "pins": ("DI", "M"),
     "reason": "the result word is held from before done rises and is sampled only while the synchronized done is high"},
    {"kind": "status reply", "method": r"\breply register\b", "source": "rtl/system/register_bank.v",
     "register": r"^read_value$", "pins": ("DI", "M"),
     "reason": "the lock bits are levels, and a read that meets a change returns either value"},
]

# Paths into a memory are ordinary same-domain paths. A memory written in one
# domain and read in another must belong to a FIFO.
MEMORY_SOURCES = ("rtl/common/async_fifo.v", "rtl/camera/camera_fifo.v")

REGISTER_NAME = re.compile(r"(?:^|\.)([A-Za-z_]\w*?)_TRELLIS_FF_Q(?:_\d+)?$")


class CheckError(Exception):
    pass

# ----------------------------------------------------------------------------
# Crossing table of the specification
# ----------------------------------------------------------------------------


def expand_domains(text, known, row):
    domains = []
    for token in [token.strip() for token in text.split(",")]:
        if token in DOMAIN_ALIASES:
            names = DOMAIN_ALIASES[token]
        elif "x" in token.split("_"):
            parts = token.split("_")
            names = ["_".join(letter if part == "x" else part for part in parts) for letter in "ab"]
        else:
            names = [token]
        for name in names:
            if name not in known:
                raise CheckError(f"crossing table row {row}: unknown domain '{token}'")
        domains += names
    return domains


def read_table(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = None
    for index in range(len(lines) - 1):
        if re.match(rf"^\d+\.\s+{SECTION_TITLE}\s*$", lines[index]) and re.match(r"^=+$", lines[index + 1]):
            start = index + 2
    if start is None:
        raise CheckError(f"{path}: section '{SECTION_TITLE}' missing")
    end = start
    while end < len(lines) and not (end + 1 < len(lines) and re.match(r"^=+$", lines[end + 1])
                                     and lines[end].strip()):
        end += 1
    rules = [index for index in range(start, end) if re.match(r"^=+( +=+)+\s*$", lines[index])]
    if len(rules) < 3:
        raise CheckError(f"{path}: no crossing table in section '{SECTION_TITLE}'")
    top, middle, bottom = rules[0], rules[1], rules[2]
    spans = [match.span() for match in re.finditer(r"=+", lines[top])]

    def cells(line):
        values = []
        for number, (left, right) in enumerate(spans):
            stop = len(line) if number == len(spans) - 1 else spans[number + 1][0]
            values.append(line[left:stop].strip())
            if number < len(spans) - 1 and line[right:stop].strip():
                raise CheckError(f"{path}: crossing table text between columns: {line.strip()[:80]}")
        return values

    header = cells(lines[top + 1])
    if middle != top + 2 or header != TABLE_COLUMNS:
        raise CheckError(f"{path}: crossing table columns {header}, expected {TABLE_COLUMNS}")
    raw = []
    for line in lines[middle + 1:bottom]:
        if not line.strip():
            continue
        values = cells(line)
        if values[0]:
            raw.append(values)
        elif not raw:
            raise CheckError(f"{path}: crossing table starts with a continuation line")
        else:
            raw[-1] = [(old + " " + new).strip() for old, new in zip(raw[-1], values)]
    known = set(CLOCK_DOMAINS.values())
    rows = []
    for values in raw:
        number, sources, targets, content, method, bound = values
        if not re.match(r"^\d+$", number):
            raise CheckError(f"crossing table: unparsed row number '{number}'")
        match = re.match(r"^(\d+(?:\.\d+)?) ns$", bound)
        if not match:
            raise CheckError(f"crossing table row {number}: unparsed bound '{bound}'")
        if not method or not content:
            raise CheckError(f"crossing table row {number}: empty content or method")
        rows.append({"number": int(number),
                     "from": expand_domains(sources, known | {PLL_DOMAIN}, number),
                     "to": expand_domains(targets, known, number),
                     "method": method, "bound": float(match.group(1)) * 1000.0})
    if not rows:
        raise CheckError(f"{path}: crossing table has no rows")
    return rows

# ----------------------------------------------------------------------------
# Paths from every launching register
# ----------------------------------------------------------------------------


class Traversal:
    def __init__(self, design):
        self.design = design
        self.netlist = design.netlist
        self.sources = {}
        self.endpoints = {}
        self.io_endpoints = {}
        self.memories = []
        self.classify()

    def classify(self):
        design, netlist = self.design, self.netlist
        for name, cell in netlist.cells.items():
            role = netlist.role(name)
            if cell["type"] == "EHXPLLL" and ("LOCK" in cell["connections"]) and cell["connections"]["LOCK"]:
                self.sources[(name, "LOCK")] = (PLL_DOMAIN, 0.0, name)
            if role != REGISTER and not (cell["type"] == "TRELLIS_COMB"
                                         and cell["parameters"].get("MODE") == "DPRAM"):
                continue
            inputs, outputs = design.register_pins(name)
            for pin, clock_pin in inputs.items():
                clock, domain, _, _ = design.clock_of(name, clock_pin)
                if domain is None:
                    if netlist.cells[name]["type"] not in ("IOLOGIC", "SIOLOGIC"):
                        raise CheckError(f"{name} is a fabric register on the pin clock {clock}")
                    self.io_endpoints[(name, pin)] = clock
                else:
                    self.endpoints[(name, pin)] = domain
            for pin, (clock_pin, delay) in outputs.items():
                clock, domain, _, _ = design.clock_of(name, clock_pin)
                self.sources[(name, pin)] = (domain or IO_CLOCKS[clock], delay[1], name)
            if cell["type"] == "TRELLIS_COMB":
                # The SDF holds no arc from the write clock to F, so a path out of
                # a distributed RAM starts at F with no delay for the array itself.
                _, domain, _, _ = design.clock_of(name, "WCK")
                if cell["connections"].get("F"):
                    self.sources[(name, "F")] = (domain, 0.0, name)
            if cell["type"] == "DP16KD":
                self.add_memory(name, inputs, outputs)
            unlaunched = [port for port, bits in cell["connections"].items()
                          if bits and cell["port_directions"][port] == "output" and (name, port) not in self.sources
                          and any(netlist.role(sink) != PAD for sink, _ in netlist.sinks.get(bits[0], ()))]
            if unlaunched and cell["type"] != "TRELLIS_COMB":
                raise CheckError(f"{name}: output {unlaunched[0]} has no clock arc in the SDF")

    def add_memory(self, name, inputs, outputs):
        design = self.design
        writers = {design.clock_of(name, clock)[1] for pin, clock in inputs.items() if pin.startswith("DI")}
        readers = {design.clock_of(name, clock)[1] for clock, _ in outputs.values()}
        for writer in writers:
            for reader in readers - {writer}:
                self.memories.append((name, writer, reader))

    def successors(self, node):
        """Next pins of a path through nets and logic, with the (least, greatest) delay"""
        netlist, design = self.netlist, self.design
        cell, pin = node
        cell_type = netlist.cells[cell]["type"]
        if netlist.cells[cell]["port_directions"].get(pin) == "output":
            bit = netlist.pin_net.get(node)
            for sink in netlist.sinks.get(bit, ()):
                yield sink, design.net_delay(node, sink)
        elif netlist.role(cell) == LOGIC and node not in self.endpoints:
            for (source, sink), delay in design.sdf.arcs.get(cell, {}).items():
                if source == pin:
                    yield (cell, sink), delay
            if cell_type == "TRELLIS_COMB" and pin in ("A", "B", "C", "D", "A0", "B0", "C0", "D0",
                                                         "A1", "B1", "C1", "D1", "FCI", "M", "FXA", "FXB",
                                                         "DI0", "DI1"):
                if not any(source == pin for source, _ in design.sdf.arcs.get(cell, {})):
                    outputs = [port for port, bits in netlist.cells[cell]["connections"].items()
                               if bits and netlist.cells[cell]["port_directions"][port] == "output"
                               and any(netlist.role(sink) != PAD for sink, _ in netlist.sinks.get(bits[0], ()))]
                    if outputs:
                        raise CheckError(f"{cell}/{pin}: input of {cell_type} has no arc in the SDF")

    def run(self):
        """Greatest arrival per pin and launching domain, in topological order"""
        order, predecessors = self.reachable()
        arrival = {}
        for node in order:
            here = arrival.get(node, {})
            if node in self.sources:
                domain, delay, _ = self.sources[node]
                if delay > here.get(domain, (-1.0,))[0]:
                    here[domain] = (delay, None)
                arrival[node] = here
            for sink, delay in self.edges[node]:
                target = arrival.setdefault(sink, {})
                for domain, (time, _) in here.items():
                    candidate = time + delay[1]
                    if candidate > target.get(domain, (-1.0,))[0]:
                        target[domain] = (candidate, node)
        self.arrival = arrival
        self.predecessors = predecessors

    def reachable(self):
        self.edges = {}
        predecessors = defaultdict(list)
        indegree = defaultdict(int)
        queue = deque(self.sources)
        seen = set(self.sources)
        while queue:
            node = queue.popleft()
            edges = list(self.successors(node))
            self.edges[node] = edges
            for sink, _ in edges:
                indegree[sink] += 1
                predecessors[sink].append(node)
                if sink not in seen:
                    seen.add(sink)
                    queue.append(sink)
        order = []
        ready = deque(node for node in seen if indegree[node] == 0)
        while ready:
            node = ready.popleft()
            order.append(node)
            for sink, _ in self.edges[node]:
                indegree[sink] -= 1
                if indegree[sink] == 0:
                    ready.append(sink)
        if len(order) != len(seen):
            loop = next(node for node in seen if indegree[node] > 0)
            raise CheckError(f"combinational loop through {loop[0]}/{loop[1]}")
        return order, predecessors

    def worst_path(self, endpoint, domain):
        path = [endpoint]
        node = endpoint
        while True:
            previous = self.arrival[node][domain][1]
            if previous is None:
                break
            path.append(previous)
            node = previous
        return list(reversed(path))

    def launches(self, endpoint, domain):
        """Launching cells of one domain that reach an endpoint"""
        found = set()
        stack = [endpoint]
        seen = {endpoint}
        while stack:
            node = stack.pop()
            if node in self.sources and self.sources[node][0] == domain:
                found.add(self.sources[node][2])
            for previous in self.predecessors.get(node, ()):
                if previous not in seen and domain in self.arrival.get(previous, {}):
                    seen.add(previous)
                    stack.append(previous)
        return found

# ----------------------------------------------------------------------------
# Endpoint rules
# ----------------------------------------------------------------------------


def register_name(cell_name):
    if cell_name.endswith("$tr_io$IOL"):
        return cell_name
    match = REGISTER_NAME.search(cell_name)
    return match.group(1) if match else None


def first_stage(traversal, endpoint, domain):
    netlist = traversal.netlist
    cell_name, pin = endpoint
    cell = netlist.cells[cell_name]
    if cell["type"] != "TRELLIS_FF" or pin not in ("DI", "M"):
        return False
    if not SYNCHRONIZER_REGISTER.match(register_name(cell_name) or ""):
        return False
    driver = netlist.driver.get(netlist.pin_net.get(endpoint))
    if driver not in traversal.sources:
        return False
    sinks = netlist.sinks.get(netlist.pin_net.get((cell_name, "Q")), [])
    return bool(sinks) and all(netlist.cells[sink]["type"] == "TRELLIS_FF" and port in ("DI", "M")
                               and traversal.endpoints.get((sink, port)) == domain for sink, port in sinks)


def guarded_kind(netlist, endpoint, method):
    cell_name, pin = endpoint
    name = register_name(cell_name) or ""
    for rule in GUARDED:
        if not re.search(rule["method"], method) or pin not in rule["pins"]:
            continue
        if rule["source"] and netlist.module_file(cell_name) != rule["source"]:
            continue
        if re.search(rule["register"], name):
            return rule["kind"]
    return None

# ----------------------------------------------------------------------------
# nextpnr's own cross-domain paths
# ----------------------------------------------------------------------------


def clock_domain(text):
    name = clean_net(re.sub(r"^(posedge|negedge) ", "", text.strip()))
    if name in CLOCK_DOMAINS:
        return CLOCK_DOMAINS[name]
    if name in IO_CLOCKS:
        return name
    return None


def nextpnr_pairs(directory):
    pairs = {}
    report_path = os.path.join(directory, "report.json")
    if not os.path.exists(report_path):
        raise CheckError(f"{report_path} missing")
    with open(report_path) as handle:
        report = json.load(handle)
    if "critical_paths" not in report:
        raise CheckError(f"{report_path}: section critical_paths missing")
    for path in report["critical_paths"]:
        if "<async>" in (path["from"], path["to"]) or path["from"] == path["to"]:
            continue
        source, target = clock_domain(path["from"]), clock_domain(path["to"])
        if source is None or target is None:
            raise CheckError(f"{report_path}: clock of {path['from']} -> {path['to']} unknown")
        delay = sum(step["delay"] for step in path["path"] if step["type"] != "setup") * 1000.0
        pairs[(source, target)] = max(delay, pairs.get((source, target), 0.0))
    log_path = os.path.join(directory, "nextpnr.log")
    if not os.path.exists(log_path):
        raise CheckError(f"{log_path} missing")
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"Info: Max delay (.+?)\s+-> (.+?)\s*: ([\d.]+) ns", line)
            if not match or "<async>" in line:
                continue
            source, target = clock_domain(match.group(1)), clock_domain(match.group(2))
            if source is None or target is None:
                raise CheckError(f"{log_path}: clock in '{line.strip()}' unknown")
            if source != target and (source, target) not in pairs:
                pairs[(source, target)] = float(match.group(3)) * 1000.0
    return pairs

# ----------------------------------------------------------------------------
# Check of one routed run
# ----------------------------------------------------------------------------


def check_run(directory, specification, limit):
    rows = read_table(specification)
    design = RoutedDesign(directory)
    traversal = Traversal(design)
    traversal.run()
    netlist = design.netlist
    problems = []
    pairs = defaultdict(lambda: {"endpoints": [], "io": False})

    for endpoint, domain in list(traversal.endpoints.items()) + list(traversal.io_endpoints.items()):
        for source, (delay, _) in traversal.arrival.get(endpoint, {}).items():
            if source == domain:
                continue
            if endpoint in traversal.io_endpoints and IO_CLOCKS[domain] == source:
                pairs[(source, domain)]["io"] = True
            pairs[(source, domain)]["endpoints"].append((endpoint, delay))

    lines = [f"Clock crossings of {directory}", ""]
    header = f"{'from':<9} {'to':<13} {'rows':<14} {'ends':>5} {'paths':>6} {'worst':>9} {'nextpnr':>9} {'bound':>8}  verdict"
    lines.append(header)
    nextpnr = nextpnr_pairs(directory)
    for (source, target), entry in sorted(pairs.items()):
        pair_problems = []
        if entry["io"] or target in IO_CLOCKS:
            matching = []
        else:
            matching = [row for row in rows if source in row["from"] and target in row["to"]]
        worst = max(delay for _, delay in entry["endpoints"])
        bound = None
        path_count = 0
        for endpoint, delay in entry["endpoints"]:
            path_count += len(traversal.launches(endpoint, source))
            if target in IO_CLOCKS or entry["io"]:
                if netlist.cells[endpoint[0]]["type"] not in ("IOLOGIC", "SIOLOGIC"):
                    pair_problems.append(f"{endpoint[0]}/{endpoint[1]}: fabric register on the pin clock {target}")
                elif IO_CLOCKS[target] != source:
                    pair_problems.append(f"{endpoint[0]}/{endpoint[1]}: {source} reaches the pin clock {target}, "
                                         f"which is a copy of {IO_CLOCKS[target]}")
                continue
            if not matching:
                continue
            accepted = []
            synchronizer = first_stage(traversal, endpoint, target)
            for row in matching:
                if synchronizer or guarded_kind(netlist, endpoint, row["method"]):
                    accepted.append(row)
            if not accepted:
                path = traversal.worst_path(endpoint, source)
                logic = len(path) // 2 - 1
                if endpoint[1] in ("DI", "M") and logic and SYNCHRONIZER_REGISTER.match(register_name(endpoint[0]) or ""):
                    fault = f"synchronizer input passes through {logic} logic cells"
                else:
                    fault = (f"neither a synchronizer's first stage nor guarded by rows "
                             f"{','.join(str(row['number']) for row in matching)}")
                pair_problems.append(f"{endpoint[0]}/{endpoint[1]}: {fault} (from {path[0][0]}/{path[0][1]})")
                continue
            row_bound = min(row["bound"] for row in accepted)
            bound = row_bound if bound is None else min(bound, row_bound)
            if delay > row_bound:
                launch = traversal.worst_path(endpoint, source)[0]
                pair_problems.append(f"{endpoint[0]}/{endpoint[1]}: {delay / 1000:.3f} ns from "
                                     f"{launch[0]}/{launch[1]} over the bound of {row_bound / 1000:.1f} ns")
        if entry["io"] or target in IO_CLOCKS:
            row_text = "pin clock"
        elif not matching:
            row_text = "none"
            pair_problems.insert(0, f"{source} -> {target}: no row of the crossing table lists this pair")
        else:
            row_text = ",".join(str(row["number"]) for row in matching)
        reference = nextpnr.get((source, target))
        if reference is not None and reference > worst + 1.0:
            pair_problems.append(f"{source} -> {target}: nextpnr reports {reference / 1000:.3f} ns, "
                                 f"longer than the worst path found ({worst / 1000:.3f} ns)")
        verdict = "pass" if not pair_problems else f"FAIL ({len(pair_problems)})"
        bound_text = f"{bound / 1000:.1f} ns" if bound is not None else "-"
        reference_text = f"{reference / 1000:.3f}" if reference is not None else "-"
        lines.append(f"{source:<9} {target:<13} {row_text:<14} {len(entry['endpoints']):>5} {path_count:>6} "
                     f"{worst / 1000:>6.3f} ns {reference_text:>9} {bound_text:>8}  {verdict}")
        problems += pair_problems

    for pair in sorted(set(nextpnr) - set(pairs)):
        problems.append(f"{pair[0]} -> {pair[1]}: nextpnr lists a path that the traversal did not find")

    # Memories written in one domain and read in another
    lines.append("")
    lines.append(f"{'memory':<58} {'write':<9} {'read':<9} {'rows':<9} verdict")
    for name, writer, reader in sorted(traversal.memories):
        matching = [row for row in rows if writer in row["from"] and reader in row["to"]
                    and re.search(r"\bFIFO\b", row["method"])]
        fault = None
        if not matching:
            fault = f"{name}: written in {writer} and read in {reader}, and no FIFO row lists the pair"
        elif netlist.module_file(name) not in MEMORY_SOURCES:
            fault = f"{name}: written in {writer} and read in {reader} outside a FIFO"
        lines.append(f"{name:<58} {writer:<9} {reader:<9} {','.join(str(row['number']) for row in matching) or 'none':<9} "
                     f"{'pass' if not fault else 'FAIL'}")
        if fault:
            problems.append(fault)

    lines.append("")
    lines.append(f"{len(rows)} table rows read from {specification}, {len(traversal.sources)} launch pins, "
                 f"{len(traversal.endpoints)} register inputs, {len(pairs)} domain pairs, "
                 f"{len(traversal.memories)} dual-clock memories")
    for problem in problems[:limit]:
        lines.append(f"FAIL {problem}")
    if len(problems) > limit:
        lines.append(f"FAIL ... {len(problems) - limit} more")
    lines.append(f"crossing check: {'pass' if not problems else 'fail'}, {len(problems)} problems")
    return lines, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", help="folder of one routed run (routed.json, routed.sdf, report.json, nextpnr.log)")
    parser.add_argument("--specification", default=SPECIFICATION)
    parser.add_argument("--limit", type=int, default=40, help="problems printed at most")
    args = parser.parse_args()
    try:
        lines, problems = check_run(args.directory, args.specification, args.limit)
    except (OSError, ValueError, KeyError, CheckError, NetlistError) as error:
        sys.exit(f"crossing check: fail, {error}")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
