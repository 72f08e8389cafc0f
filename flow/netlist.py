import json
import os
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

CLOCK_PIN = re.compile(r"^(CLK[A-Z0-9]*|WCK|SCLK|ECLK)$")
PLL_TYPES = {"EHXPLLL"}
PLL_OUTPUTS = {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3"}

# Attribute that the RTL puts on each register of a crossing, naming its kind
CROSSING_MARK = "vpu_crossing"


class CheckError(Exception):
    pass


def fail(tool, message):
    print(f"{tool}: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def load_json(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} not found")
    with open(path) as handle:
        return json.load(handle)


def top_module(design):
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top") or name == "top"]
    if len(tops) != 1:
        raise CheckError(f"expected one top module, found {tops}")
    return design["modules"][tops[0]]


class Netlist:
    """Bit-level view of one Yosys or nextpnr JSON module."""

    def __init__(self, path):
        self.module = top_module(load_json(path))
        self.cells = self.module["cells"]
        self.ports = self.module["ports"]
        self.driver = {}
        self.sinks = {}
        self.port_of_bit = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.port_of_bit[bit] = (label, port["direction"])
                if port["direction"] in ("input", "inout"):
                    self.driver.setdefault(bit, ("port", label))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.sinks.setdefault(bit, []).append((name, pin))
        self.names = {}
        for name, net in self.module["netnames"].items():
            for bit in net["bits"]:
                if not isinstance(bit, str):
                    self.names.setdefault(bit, []).append((net.get("hide_name", 0), name))

    def registers_named(self, pattern):
        """Flops whose output carries a net name, last component matching pattern.
        Returns {bit: (cell, net name)}."""
        found = {}
        for bit, names in self.names.items():
            driver = self.driver.get(bit)
            if not driver or driver[0] == "port" or self.cells[driver[0]]["type"] != "TRELLIS_FF":
                continue
            matching = sorted(name for _, name in names if re.search(pattern, name.rpartition(".")[2]))
            if matching:
                found[bit] = (driver[0], matching[0])
        return found

    def crossing_marks(self, kinds):
        """Kind of every register that carries the crossing mark. Synthesis
        keeps the attribute of an always block on each flop it makes from it.
        Returns ({cell: kind}, errors)."""
        marks, errors = {}, []
        for name, cell in self.cells.items():
            kind = cell.get("attributes", {}).get(CROSSING_MARK)
            if kind is None:
                continue
            if kind not in kinds:
                errors.append(f"{name}: unknown crossing mark '{kind}'")
            elif cell["type"] != "TRELLIS_FF":
                errors.append(f"{name}: crossing mark '{kind}' on a {cell['type']}, not a register")
            else:
                marks[name] = kind
        return marks, errors

    def net_name(self, bit):
        names = sorted(self.names.get(bit, [(1, f"bit{bit}")]))
        return names[0][1]

    def clock_pins(self, cell_name):
        cell = self.cells[cell_name]
        directions = cell.get("port_directions", {})
        if cell["type"] in PLL_TYPES or cell["type"] in ("DCCA", "DCSC", "TRELLIS_IO"):
            return []
        return [pin for pin, bits in cell["connections"].items()
                if CLOCK_PIN.match(pin) and directions.get(pin) == "input"
                and bits and not isinstance(bits[0], str)]

    def trace_clock(self, bit):
        """Follow a clock net back through buffers. Returns (kind, name, path)."""
        path = []
        for _ in range(16):
            source = self.driver.get(bit)
            if source is None:
                return ("undriven", self.net_name(bit), path)
            cell_name, pin = source
            if cell_name == "port":
                return ("port", pin, path)
            cell = self.cells[cell_name]
            kind = cell["type"]
            path.append(f"{cell_name}.{pin} ({kind})")
            if kind in PLL_TYPES and pin in PLL_OUTPUTS:
                return ("pll", self.net_name(bit), path)
            if kind == "DCCA" and pin == "CLKO":
                bit = cell["connections"]["CLKI"][0]
            elif kind == "TRELLIS_IO" and pin == "O":
                bit = cell["connections"]["B"][0]
            elif kind == "IB" and pin == "O":
                bit = cell["connections"]["I"][0]
            else:
                return ("logic", f"{cell_name}.{pin} ({kind})", path)
            if isinstance(bit, str):
                return ("constant", bit, path)
        return ("logic", "buffer chain too long", path)


def read_lpf(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} not found")
    locate, iotype, frequency = {}, {}, {}
    statement = re.compile(r'^(LOCATE COMP|IOBUF PORT|FREQUENCY (?:NET|PORT))\s+"([^"]+)"\s*(.*);$')
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            match = statement.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: cannot parse '{line}'")
            kind, name, rest = match.groups()
            if kind == "LOCATE COMP":
                site = re.fullmatch(r'SITE\s+"([A-Z0-9]+)"', rest)
                if not site:
                    raise CheckError(f"{path}:{number}: bad LOCATE '{line}'")
                locate[name] = site.group(1)
            elif kind == "IOBUF PORT":
                attributes = dict(re.findall(r"(\w+)=(\w+)", rest))
                if "IO_TYPE" not in attributes:
                    raise CheckError(f"{path}:{number}: IOBUF without IO_TYPE")
                iotype[name] = attributes["IO_TYPE"]
            else:
                value = re.fullmatch(r"([0-9.]+)\s*MHz", rest)
                if not value:
                    raise CheckError(f"{path}:{number}: bad FREQUENCY '{line}'")
                frequency[name] = float(value.group(1))
    return locate, iotype, frequency


def package_pins(path=DATABASE):
    database = load_json(path)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, location in database["packages"][PACKAGE].items():
        meta = metadata[(location["row"], location["col"], location["pio"])]
        pins[name] = {"bank": meta["bank"], "function": meta.get("function", "")}
    return pins


def port_bits(netlist):
    result = {}
    for name, port in netlist.ports.items():
        width = len(port["bits"])
        for index in range(width):
            result[name if width == 1 else f"{name}[{index}]"] = port["direction"]
    return result
