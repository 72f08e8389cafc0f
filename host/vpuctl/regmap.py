"""Register map, memory layout and probe words read from map.toml."""
import ast
import os
import re
import tomllib

MAP_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "map.toml")

ACCESS = ("RO", "RW", "WO", "reserved")
KINDS = ("static", "live", "write-only", "reserved")


class MapError(Exception):
    pass


def bit_range(text):
    """'msb:lsb' or 'bit' as (msb, lsb)."""
    match = re.fullmatch(r"(\d+)(?::(\d+))?", text.strip())
    if not match:
        raise MapError(f"bad bit range {text!r}")
    msb = int(match.group(1))
    lsb = int(match.group(2)) if match.group(2) is not None else msb
    if lsb > msb:
        raise MapError(f"bad bit range {text!r}")
    return msb, lsb


def ones(msb, lsb):
    return ((1 << (msb - lsb + 1)) - 1) << lsb


class Field:
    def __init__(self, name, bits, values=None):
        self.name = name
        self.msb, self.lsb = bit_range(bits)
        self.values = dict(values or {})

    @property
    def width(self):
        return self.msb - self.lsb + 1

    @property
    def mask(self):
        return ones(self.msb, self.lsb)

    def get(self, word):
        return (word >> self.lsb) & ((1 << self.width) - 1)

    def text(self, value):
        for label, number in self.values.items():
            if number == value:
                return label
        return None

    def bits(self):
        return f"{self.msb}:{self.lsb}" if self.width > 1 else str(self.lsb)


class Register:
    def __init__(self, entry, domain, index=None, index_name=None):
        self.entry = entry
        self.domain = domain["name"]
        self.domain_number = domain["number"]
        self.table = entry["table"]
        self.base_name = entry["name"]
        self.index = index
        self.index_name = index_name
        repeat = entry.get("repeat")
        self.offset = entry["address"] + (index or 0) * (repeat["stride"] if repeat else 0)
        if self.offset > 0xFFF:
            raise MapError(f"{self.base_name}: offset 0x{self.offset:x} above 0xFFF")
        self.address = (self.domain_number << 12) | self.offset
        label = index_name if index_name is not None else index
        self.name = self.base_name if index is None else f"{self.base_name}[{label}]"
        self.access = entry["access"]
        self.kind = entry["kind"]
        if self.access not in ACCESS or self.kind not in KINDS:
            raise MapError(f"{self.name}: access {self.access!r} or kind {self.kind!r} unknown")
        self.live = entry.get("live")
        self.events = entry.get("events")
        self.acts = entry.get("acts")
        self.reset = entry.get("reset")
        self.kept_through_loss = entry.get("kept_through_loss", False)
        self.power_on_only = entry.get("power_on_only", False)
        self.meaning = entry.get("meaning", "")
        values = entry.get("values", {})
        self.fields = [Field(name, bits, values.get(name)) for name, bits in entry.get("fields", {}).items()]
        self.mask = 0
        for field in self.fields:
            if self.mask & field.mask:
                raise MapError(f"{self.name}: field {field.name} overlaps another")
            self.mask |= field.mask
        self.always_zero = 0
        if "always_zero" in entry:
            msb, lsb = bit_range(entry["always_zero"])
            self.always_zero = ones(msb, lsb)
        if self.reset is not None and self.reset & ~self.mask:
            raise MapError(f"{self.name}: reset 0x{self.reset:x} outside its fields")
        if self.kind == "live" and self.live not in ("counter", "status"):
            raise MapError(f"{self.name}: a live register needs live = counter or status")
        if self.live == "counter" and not self.events:
            raise MapError(f"{self.name}: a counter needs events")
        if self.kept_through_loss not in (False, True):
            raise MapError(f"{self.name}: kept_through_loss must be true or false")
        if self.kept_through_loss and self.domain != "capture":
            raise MapError(f"{self.name}: only a capture register sees the loss hold")
        if not isinstance(self.power_on_only, bool):
            raise MapError(f"{self.name}: power_on_only must be true or false")
        if self.power_on_only and self.access != "RW":
            raise MapError(f"{self.name}: power_on_only is for a read-write register, not {self.access}")

    @property
    def qualified(self):
        return f"{self.domain}.{self.name}"

    @property
    def readable(self):
        """Bits a read can return set."""
        if self.access in ("WO", "reserved"):
            return 0
        return self.mask & ~self.always_zero

    @property
    def writable(self):
        """Bits a write of an RW register changes and a read returns."""
        return self.readable if self.access == "RW" else 0

    @property
    def read_reset(self):
        """Value a read returns after reset, or None for a live register."""
        if self.access in ("WO", "reserved"):
            return 0
        if self.kind == "live" and self.live == "status":
            return None
        return self.reset

    def field(self, name):
        for field in self.fields:
            if field.name == name:
                return field
        raise MapError(f"{self.qualified} has no field {name!r}")

    def decode(self, word):
        return {field.name: field.get(word) for field in self.fields}

    def encode(self, base=0, **values):
        word = base
        for name, value in values.items():
            field = self.field(name)
            if isinstance(value, str):
                if value not in field.values:
                    raise MapError(f"{self.qualified}.{name} has no value {value!r}")
                value = field.values[value]
            if value < 0 or value >> field.width:
                raise MapError(f"{self.qualified}.{name} is {field.width} bits, {value} does not fit")
            word = (word & ~field.mask) | (value << field.lsb)
        return word


# FORMULAS

def pow2(value):
    result = 1
    while result < value:
        result <<= 1
    return result


def evaluate(formula, names):
    """Integer value of a formula of + - * /, parentheses, names and pow2()."""
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            if node.id not in names:
                raise MapError(f"unknown name {node.id} in {formula!r}")
            return names[node.id]
        if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.Add, ast.Sub, ast.Mult, ast.Div)):
            left, right = walk(node.left), walk(node.right)
            if isinstance(node.op, ast.Add):
                return left + right
            if isinstance(node.op, ast.Sub):
                return left - right
            if isinstance(node.op, ast.Mult):
                return left * right
            if right == 0 or left % right:
                raise MapError(f"{formula!r} does not divide exactly")
            return left // right
        if isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and node.func.id == "pow2" \
                and len(node.args) == 1 and not node.keywords:
            return pow2(walk(node.args[0]))
        raise MapError(f"unsupported formula {formula!r}")
    return walk(ast.parse(formula, mode="eval"))


class Layout:
    """Memory layout at one raster."""
    def __init__(self, memory, h_active, v_active):
        if h_active <= 0 or v_active <= 0 or h_active % 8 or v_active % 2:
            raise MapError(f"raster {h_active}x{v_active}: width must be a multiple of 8, height even")
        self.h_active, self.v_active = h_active, v_active
        self.channel_words = memory["channel_words"]
        self.block_words = memory["block_words"]
        self.sizes = {"H_ACTIVE": h_active, "V_ACTIVE": v_active}
        for name, formula in memory["sizes"].items():
            self.sizes[name] = evaluate(formula, self.sizes)
        self.regions = {region["name"]: region for region in memory["regions"]}

    def region(self, name):
        if name not in self.regions:
            raise MapError(f"no memory region {name!r}")
        return self.regions[name]

    def channel(self, name):
        return 0 if self.region(name)["channel"] == "A" else 1

    def _names(self, region, index, row=0):
        if not 0 <= index < region["count"]:
            raise MapError(f"{region['name']} {index} out of range 0 to {region['count'] - 1}")
        names = dict(self.sizes)
        names[region["index"]] = index
        names["r"] = row
        return names

    def base(self, name, index):
        region = self.region(name)
        return evaluate(region["base"], self._names(region, index))

    def size(self, name):
        region = self.region(name)
        return evaluate(region["size"], self.sizes)

    def rows(self, name):
        return evaluate(self.region(name)["rows"], self.sizes)

    def row_words(self, name):
        return evaluate(self.region(name)["row_words"], self.sizes)

    def row(self, name, index, row):
        region = self.region(name)
        if not 0 <= row < self.rows(name):
            raise MapError(f"row {row} of {name} out of range")
        return evaluate(region["row"], self._names(region, index, row))

    def bursts(self, address, count):
        """Split count words from address into bursts inside 256-word blocks."""
        out = []
        while count > 0:
            room = self.block_words - address % self.block_words
            take = min(room, count)
            out.append((address, take))
            address += take
            count -= take
        return out


class Probe:
    def __init__(self, entry):
        self.unit = entry["unit"]
        self.name = entry["name"]
        self.clock = entry["clock"]
        self.mhz = entry["mhz"]
        self.fields = [Field(name, bits) for name, bits, _ in entry["fields"]]
        self.texts = {name: text for name, _, text in entry["fields"]}
        used = 0
        for field in self.fields:
            if field.msb > 71 or used & field.mask:
                raise MapError(f"probe {self.name}: field {field.name} outside 72 bits or overlapping")
            used |= field.mask

    @property
    def period_ps(self):
        return 1e6 / self.mhz


class Map:
    def __init__(self, data):
        self.data = data
        self.id = data["id"]
        self.domains = {d["name"]: d for d in data["domains"]}
        self.registers = []
        for entry in data["registers"]:
            domain = self.domains.get(entry["domain"])
            if domain is None:
                raise MapError(f"{entry['name']}: unknown domain {entry['domain']!r}")
            repeat = entry.get("repeat")
            if repeat:
                names = repeat.get("index_names", [None] * repeat["count"])
                for index in range(repeat["count"]):
                    self.registers.append(Register(entry, domain, index, names[index]))
            else:
                self.registers.append(Register(entry, domain))
        self.by_address = {}
        for register in self.registers:
            if register.address in self.by_address:
                raise MapError(f"{register.qualified} and {self.by_address[register.address].qualified} "
                               f"share 0x{register.address:04x}")
            self.by_address[register.address] = register
        self.rams = {ram["name"]: ram for ram in data.get("rams", [])}
        self.probes = [Probe(entry) for entry in data["probes"]]
        self.events = data.get("events", {})
        for register in self.registers:
            if register.events and register.events not in self.events:
                raise MapError(f"{register.qualified}: events {register.events!r} not listed")

    def domain_number(self, name):
        return self.domains[name]["number"]

    def lookup(self, text):
        """A register by address, NAME, domain.NAME, NAME[index] or NAME[index name]."""
        text = text.strip()
        if re.fullmatch(r"0x[0-9a-fA-F]+|\d+", text):
            address = int(text, 0)
            if address in self.by_address:
                return self.by_address[address]
            raise MapError(f"no register at 0x{address:04x}")
        domain = None
        if "." in text:
            domain, text = text.split(".", 1)
            if domain not in self.domains:
                raise MapError(f"unknown domain {domain!r}")
        match = re.fullmatch(r"([A-Za-z0-9_]+)(?:\[(\w+)\])?", text)
        if not match:
            raise MapError(f"bad register name {text!r}")
        base, index = match.group(1).upper(), match.group(2)
        found = []
        for register in self.registers:
            if register.base_name != base or (domain and register.domain != domain):
                continue
            if index is None and register.index is None:
                found.append(register)
            elif index is not None and register.index is not None and \
                    (index == str(register.index) or index == register.index_name):
                found.append(register)
        if not found:
            raise MapError(f"unknown register {text!r}" + (f" in {domain}" if domain else ""))
        if len(found) > 1:
            raise MapError(f"{text!r} is in several domains ({', '.join(r.qualified for r in found)}); "
                           "name the domain")
        return found[0]

    def domain_registers(self, name):
        return [r for r in self.registers if r.domain == name]

    def layout(self, h_active=1920, v_active=1080):
        return Layout(self.data["memory"], h_active, v_active)

    def probe(self, unit):
        for probe in self.probes:
            if probe.unit == unit or probe.name == unit:
                return probe
        raise MapError(f"no trace unit {unit!r}")


def load(path=MAP_FILE):
    try:
        with open(path, "rb") as source:
            data = tomllib.load(source)
    except OSError as error:
        raise MapError(f"cannot read the register map: {error}") from error
    except tomllib.TOMLDecodeError as error:
        raise MapError(f"{path}: {error}") from error
    return Map(data)


_default = None


def default_map():
    """The package's own map, read once."""
    global _default
    if _default is None:
        _default = load()
    return _default
