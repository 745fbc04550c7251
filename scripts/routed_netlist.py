# ============================================================================
# routed_netlist.py : routed netlist, SDF delays and clock domains
# ============================================================================

import json
import os
import re
from collections import defaultdict

# ----------------------------------------------------------------------------
# Clock nets and domains
# ----------------------------------------------------------------------------
# Logic domains by the net name of their clock, with the names that the
# specification uses. A register clocked by a net missing here is an error.
CLOCK_DOMAINS = {
    "cam_a_clk_word": "cam_a",
    "cam_b_clk_word": "cam_b",
    "clk_search":     "search",
    "clk_check":      "check",
    "clk_sys":        "sys",
    "clk_reg":        "reg",
    "eth_a_rxc":      "eth_a_rx",
    "eth_b_rxc":      "eth_b_rx",
}

# Clocks that time pins only. The SDRAM clock and the RGMII transmit clocks
# are shifted copies of the sys clock that drive output registers at the
# pins, and the edge clocks drive the camera deserializers. A fabric register
# on one of them is an error.
IO_CLOCKS = {
    "clk_sdram":      "sys",
    "clk_rgmii_tx":   "sys",
    "cam_a_clk_edge": "cam_a",
    "cam_b_clk_edge": "cam_b",
}

# The lock outputs of the PLLs change with no clock of their own
PLL_DOMAIN = "pll"


class NetlistError(Exception):
    pass

# ----------------------------------------------------------------------------
# Cell types
# ----------------------------------------------------------------------------
# How each cell type of the routed netlist takes part in a path. Anything
# else fails, because its arcs would be guessed.
REGISTER = "register"          # clocked inputs and outputs, arcs from the SDF
LOGIC = "logic"                # combinational arcs from the SDF
PAD = "pad"                    # path boundary at a pin
CLOCK = "clock"                # clock network, never on a data path

CELL_ROLES = {
    "TRELLIS_FF":      REGISTER,
    "DP16KD":          REGISTER,
    "IOLOGIC":         REGISTER,
    "SIOLOGIC":        REGISTER,
    "TRELLIS_COMB":    LOGIC,
    "TRELLIS_RAMW":    LOGIC,
    "TRELLIS_IO":      PAD,
    "DCCA":            CLOCK,
    "TRELLIS_ECLKBUF": CLOCK,
    "ECLKSYNCB":       CLOCK,
    "CLKDIVF":         CLOCK,
    "EHXPLLL":         CLOCK,
}

# Clock inputs by cell type; the SDF timing checks name the same pins
CLOCK_PINS = {
    "TRELLIS_FF":   ("CLK",),
    "TRELLIS_COMB": ("WCK",),
    "DP16KD":       ("CLKA", "CLKB"),
    "IOLOGIC":      ("CLK", "ECLK"),
    "SIOLOGIC":     ("CLK",),
}
REGISTER_INPUTS = {"TRELLIS_FF": ("DI", "M", "CE", "LSR")}
BUFFER_INPUTS = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI", "ECLKSYNCB": "ECLKI"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def clean_net(name):
    for token in ("$glbnet$", "$gbuf$", "$TRELLIS_IO_IN", "$TRELLIS_IO_OUT"):
        name = name.replace(token, "")
    return re.sub(r"\$eclk\d+_\d+(\$buffer)?$", "", name)

# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------
# Delays are kept in ps as (least, greatest) over the triples of an entry.

TRIPLE = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")


def triple_range(text):
    values = [float(value) for group in TRIPLE.findall(text) for value in group if value]
    if not values:
        return None
    return min(values), max(values)


def split_pin(text):
    text = text.strip()
    match = re.match(r"\((?:posedge|negedge) (\S+)\)$", text)
    if match:
        text = match.group(1)
    instance, _, pin = unescape(text).rpartition("/")
    return instance, pin


class Sdf:
    def __init__(self, path):
        self.path = path
        self.interconnect = {}
        self.arcs = defaultdict(dict)
        self.checks = defaultdict(dict)
        self.cell_types = {}
        self.read(path)

    def read(self, path):
        if not os.path.exists(path):
            raise NetlistError(f"{path} missing")
        instance = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("(INTERCONNECT "):
                    match = re.match(r"\(INTERCONNECT (\S+) (\S+) (.*)\)$", text)
                    delays = triple_range(match.group(3)) if match else None
                    if delays is None:
                        raise NetlistError(f"{path}: unparsed line: {text[:120]}")
                    self.interconnect[(split_pin(match.group(1)), split_pin(match.group(2)))] = delays
                elif text.startswith("(CELLTYPE "):
                    cell_type = text.split('"')[1]
                elif text.startswith("(INSTANCE"):
                    instance = unescape(text[len("(INSTANCE"):-1].strip())
                    self.cell_types[instance] = cell_type
                elif text.startswith("(IOPATH "):
                    match = re.match(r"\(IOPATH (\(\w+ \S+\)|\S+) (\S+) (.*)\)$", text)
                    delays = triple_range(match.group(3)) if match else None
                    if delays is None:
                        raise NetlistError(f"{path}: unparsed line: {text[:120]}")
                    source = split_pin(match.group(1))[1]
                    sink = split_pin(match.group(2))[1]
                    self.arcs[instance][(source, sink)] = delays
                elif re.match(r"\((SETUPHOLD|SETUP|HOLD|WIDTH|PERIOD|RECOVERY|REMOVAL) ", text):
                    match = re.match(r"\((SETUPHOLD|SETUP|HOLD) (\(\w+ \S+\)|\S+) (\(\w+ \S+\)|\S+) (.*)\)$", text)
                    if not match:
                        raise NetlistError(f"{path}: unparsed line: {text[:120]}")
                    data = split_pin(match.group(2))[1]
                    clock = split_pin(match.group(3))[1]
                    self.checks[instance][data] = clock
                elif text.startswith("(COND") or text.startswith("(PORT "):
                    raise NetlistError(f"{path}: unparsed line: {text[:120]}")
        if not self.interconnect:
            raise NetlistError(f"{path}: no interconnect delays")

# ----------------------------------------------------------------------------
# Routed netlist
# ----------------------------------------------------------------------------


class Netlist:
    def __init__(self, path):
        if not os.path.exists(path):
            raise NetlistError(f"{path} missing")
        with open(path) as handle:
            design = json.load(handle)
        modules = design.get("modules", {})
        if len(modules) != 1:
            raise NetlistError(f"{path}: expected one module, found {len(modules)}")
        module = next(iter(modules.values()))
        for section in ("cells", "netnames", "ports"):
            if section not in module:
                raise NetlistError(f"{path}: section {section} missing")
        self.path = path
        self.ports = module["ports"]
        self.cells = module["cells"]
        unknown = sorted({cell["type"] for cell in self.cells.values()} - set(CELL_ROLES))
        if unknown:
            raise NetlistError(f"{path}: unknown cell types {', '.join(unknown)}")

        self.net_names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.net_names or not net.get("hide_name")):
                    self.net_names.setdefault(bit, name)
        self.driver = {}
        self.sinks = defaultdict(list)
        self.pin_net = {}
        for name, cell in self.cells.items():
            directions = cell["port_directions"]
            for port, bits in cell["connections"].items():
                if len(bits) != 1 or not isinstance(bits[0], int):
                    continue
                bit = bits[0]
                self.pin_net[(name, port)] = bit
                if directions.get(port) == "output":
                    self.driver[bit] = (name, port)
                else:
                    self.sinks[bit].append((name, port))

    def module_file(self, name):
        """RTL file that defines a cell, from its own source or else from its neighbours' sources"""
        for part in self.cells[name]["attributes"].get("src", "").split("|"):
            if part.startswith("rtl/"):
                return part.split(":")[0]
        if not hasattr(self, "instance_files"):
            votes = defaultdict(lambda: defaultdict(int))
            for cell_name, cell in self.cells.items():
                prefix = cell_name.rpartition(".")[0]
                for part in cell["attributes"].get("src", "").split("|"):
                    source = part.split(":")[0]
                    if source.startswith("rtl/"):
                        votes[prefix][source] += 1
            self.instance_files = {prefix: max(files, key=files.get) for prefix, files in votes.items()}
        prefix = name.rpartition(".")[0]
        while prefix:
            if prefix in self.instance_files:
                return self.instance_files[prefix]
            prefix = prefix.rpartition(".")[0]
        return None

    def role(self, name):
        return CELL_ROLES[self.cells[name]["type"]]

    def net_name(self, bit):
        return self.net_names.get(bit, f"net {bit}")

    def pad_port(self, name):
        """Top-level port bit of a TRELLIS_IO cell, as in the LPF"""
        return name.replace("$tr_io", "")

# ----------------------------------------------------------------------------
# Routed design: netlist, delays and clocks together
# ----------------------------------------------------------------------------


class RoutedDesign:
    def __init__(self, directory):
        self.directory = directory
        self.netlist = Netlist(os.path.join(directory, "routed.json"))
        self.sdf = Sdf(os.path.join(directory, "routed.sdf"))
        missing = sorted(set(self.netlist.cells) - set(self.sdf.cell_types))
        if missing:
            raise NetlistError(f"{self.sdf.path}: {len(missing)} cells of the netlist missing, "
                               f"first {missing[0]}")
        self.clock_cache = {}

        # Every net arc of the netlist needs its routed delay
        for bit, source in self.netlist.driver.items():
            for sink in self.netlist.sinks.get(bit, ()):
                self.net_delay(source, sink)

    def net_delay(self, source, sink):
        """Greatest and least delay of one net arc, or an error when the SDF has none"""
        delays = self.sdf.interconnect.get((source, sink))
        if delays is None:
            bit = self.netlist.pin_net.get(source)
            raise NetlistError(f"net {self.netlist.net_name(bit)}: no SDF delay from "
                               f"{source[0]}/{source[1]} to {sink[0]}/{sink[1]}")
        return delays

    def clock_of(self, cell, pin):
        """Clock net name, domain and insertion delay (least, greatest) at a clock pin"""
        key = (cell, pin)
        if key in self.clock_cache:
            return self.clock_cache[key]
        netlist = self.netlist
        names = []
        insertion = [0.0, 0.0]
        sink = key
        while True:
            bit = netlist.pin_net.get(sink)
            if bit is None or bit not in netlist.driver:
                raise NetlistError(f"clock pin {cell}/{pin} has no driver")
            names.append(clean_net(netlist.net_name(bit)))
            source = netlist.driver[bit]
            delay = self.net_delay(source, sink)
            insertion = [insertion[0] + delay[0], insertion[1] + delay[1]]
            source_type = netlist.cells[source[0]]["type"]
            if source_type in BUFFER_INPUTS:
                arc = self.sdf.arcs[source[0]].get((BUFFER_INPUTS[source_type], source[1]), (0.0, 0.0))
                insertion = [insertion[0] + arc[0], insertion[1] + arc[1]]
                sink = (source[0], BUFFER_INPUTS[source_type])
                continue
            if source_type == "TRELLIS_IO":
                names.append(clean_net(netlist.pad_port(source[0])))
            break
        for name in names:
            if name in CLOCK_DOMAINS:
                result = (name, CLOCK_DOMAINS[name], tuple(insertion), source)
                break
            if name in IO_CLOCKS:
                result = (name, None, tuple(insertion), source)
                break
        else:
            raise NetlistError(f"{cell}/{pin} is clocked by {names[0]}, which no domain lists")
        self.clock_cache[key] = result
        return result

    def register_pins(self, name):
        """Clocked inputs and launching outputs of a register: ({pin: clock pin}, {pin: (clock pin, delay)})"""
        cell = self.netlist.cells[name]
        cell_type = cell["type"]
        connected = {port for port, bits in cell["connections"].items() if bits}
        inputs = {}
        outputs = {}
        if cell_type == "TRELLIS_FF":
            inputs = {pin: "CLK" for pin in REGISTER_INPUTS[cell_type] if pin in connected}
        elif cell_type == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
            inputs = {pin: "WCK" for pin in ("WRE", "WAD0", "WAD1", "WAD2", "WAD3", "WD") if pin in connected}
        checks = self.sdf.checks.get(name, {})
        for pin, clock in checks.items():
            if pin in connected:
                inputs.setdefault(pin, clock)
        clocks = CLOCK_PINS.get(cell_type, ())
        unchecked = [pin for pin in connected if cell["port_directions"][pin] == "input"
                     and pin not in inputs and pin not in clocks]
        if unchecked and cell_type in ("DP16KD", "IOLOGIC", "SIOLOGIC"):
            pads = [pin for pin in unchecked if self.netlist.role(self.netlist.driver.get(
                self.netlist.pin_net[(name, pin)], (name,))[0]) == "pad"]
            if set(unchecked) - set(pads):
                raise NetlistError(f"{name}: input {sorted(set(unchecked) - set(pads))[0]} has no timing check in the SDF")
        for (source, sink), delay in self.sdf.arcs.get(name, {}).items():
            if source in clocks and sink in connected:
                outputs[sink] = (source, delay)
        return inputs, outputs
