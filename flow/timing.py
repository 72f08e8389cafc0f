import collections
import os
import re

from netlist import CheckError, Netlist, load_json, top_module

# Clock nets of the shell and the domain each one clocks
DOMAINS = {
    "vin_clk": "capture",
    "core_clk": "core",
    "mem_clk": "memory",
    "vid_clk_aligned": "output",
    "vid_clk_fast": "output pins",
    "usb_clk": "host",
    "sda_clk_shifted": "memory pins",
    "sdb_clk_shifted": "memory pins",
}

# Each arrival keeps the first launching registers by name, so that the same
# ones are kept whatever order the pins are visited in
MAX_SOURCES = 32

# Names that synthesis makes up from a neighbouring cell and pin. They can
# belong to another instance, so a register's own name is preferred.
MADE_UP_NAME = re.compile(r"_(TRELLIS_FF|TRELLIS_COMB|LUT4|CCU2C|DP16KD|MULT18X18D|PFUMX|L6MUX21)_")


def first_sources(names):
    return names if len(names) <= MAX_SOURCES else set(sorted(names)[:MAX_SOURCES])


def source_module(source):
    """Module named by the first project file in a Yosys src attribute."""
    for part in source.split("|"):
        path = part.split(":")[0]
        if path and "/share/yosys/" not in path:
            return os.path.basename(path).rsplit(".", 1)[0]
    return "?"


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    text = unescape(text)
    cell, _, pin = text.rpartition("/")
    return cell, pin


class Sdf:
    """Delays of one nextpnr SDF file, in nanoseconds, as (min, max)."""

    number = r"\(([-0-9.]*):[-0-9.]*:([-0-9.]*)\)"

    def __init__(self, path):
        if not os.path.exists(path):
            raise CheckError(f"{path} not found")
        self.interconnect = []
        self.arcs = collections.defaultdict(list)
        self.checks = collections.defaultdict(list)
        self.clock_edges = collections.defaultdict(set)
        interconnect = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+" + self.number)
        iopath = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+" + self.number)
        setuphold = re.compile(r"\(SETUPHOLD\s+\((?:posedge|negedge)\s+(\S+)\)\s+\((posedge|negedge)\s+(\S+)\)\s+"
                               + self.number + r"\s+" + self.number)
        instance = re.compile(r"\(INSTANCE\s*(\S*)\)")
        cell = None
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line.startswith("(INTERCONNECT"):
                    match = interconnect.match(line)
                    if not match:
                        raise CheckError(f"SDF: cannot parse '{line}'")
                    source, sink, low, high = match.groups()
                    self.interconnect.append((split_pin(source), split_pin(sink),
                                              float(low) / 1000, float(high) / 1000))
                elif line.startswith("(INSTANCE"):
                    cell = unescape(instance.match(line).group(1))
                elif line.startswith("(IOPATH"):
                    match = iopath.match(line)
                    if not match:
                        raise CheckError(f"SDF: cannot parse '{line}'")
                    source, sink, low, high = match.groups()
                    self.arcs[cell].append((source, sink, float(low) / 1000, float(high) / 1000))
                elif line.startswith("(SETUPHOLD"):
                    match = setuphold.match(line)
                    if not match:
                        raise CheckError(f"SDF: cannot parse '{line}'")
                    data, edge, clock, _, first, _, second = match.groups()
                    self.clock_edges[cell].add(edge)
                    # The SDF from nextpnr carries the register figure in the setup field
                    # and zero in the hold field, so the larger one is taken as hold.
                    hold = max(float(first), float(second)) / 1000
                    self.checks[cell].append((data, clock, hold))
        if not self.interconnect:
            raise CheckError(f"{path} holds no interconnect delays")


class Identity:
    """Module, instance and variable of each register, from the synthesized netlist."""

    def __init__(self, path):
        self.netlist = Netlist(path)
        self.cells = self.netlist.cells
        candidates = {}
        for name, cell in self.cells.items():
            module = source_module(cell.get("attributes", {}).get("src", ""))
            names = set()
            for pin in ("Q", "DOA0", "DOB0", "DO0", "F"):
                for bit in cell["connections"].get(pin, [])[:1]:
                    for hidden, net in self.netlist.names.get(bit, []):
                        if not hidden and "." in net:
                            names.add(net)
            candidates[name] = (module, sorted(names, key=lambda net: (bool(MADE_UP_NAME.search(net)), net)))
        # The register listing taken right after elaboration names the module of
        # every instance that holds a register, through the source file of its
        # always block (one module a file).
        listing = os.path.join(os.path.dirname(path), "registers.json")
        known = {}
        registers = top_module(load_json(listing))
        for name, cell in registers["cells"].items():
            variable = cell.get("parameters", {}).get("MEMID", "") or name.replace("$driver$", "", 1)
            module = source_module(cell.get("attributes", {}).get("src", ""))
            if module != "?" and "." in variable:
                known.setdefault(variable.lstrip("\\").rpartition(".")[0], module)
        self.identity = {}
        for name, (module, names) in candidates.items():
            chosen = None
            for net in names:
                if known.get(net.rpartition(".")[0]) == module:
                    chosen = net
                    break
            if chosen is None and names:
                chosen = min(names, key=lambda n: (bool(MADE_UP_NAME.search(n)), n.count("."), n))
            instance, _, variable = (chosen or name).rpartition(".")
            if module == "?":
                module = known.get(instance, "?")
            self.identity[name] = (module, instance, variable)

    def cell_of(self, cell):
        """Synthesized cell that a placed cell was made from. nextpnr adds
        $-suffixes to the cells it splits or packs."""
        while cell not in self.cells and "$" in cell:
            cell = cell.rpartition("$")[0]
        return cell

    def lookup(self, cell):
        cell = self.cell_of(cell)
        return self.identity.get(cell, ("?", cell, ""))


class TimingGraph:
    """Arrival times per clock domain at every register input."""

    def __init__(self, routed_path, sdf_path):
        self.routed = Netlist(routed_path)
        self.sdf = Sdf(sdf_path)
        self.driver_of = {sink: source for source, sink, _, _ in self.sdf.interconnect}
        self.clock_of_pin = {}
        self.unknown_clocks = set()
        for name in self.routed.cells:
            for pin in self.routed.clock_pins(name):
                bit = self.routed.cells[name]["connections"][pin][0]
                kind, source, _ = self.routed.trace_clock(bit)
                if kind == "constant":
                    continue
                domain = DOMAINS.get(source)
                if domain is None:
                    self.unknown_clocks.add(f"{source} ({kind}) at {name}.{pin}")
                    domain = f"unknown {source}"
                self.clock_of_pin[(name, pin)] = domain

    def arrivals(self, launch_only=None, insertion=None):
        """Arrival times by launch domain. With launch_only, only those registers
        launch, under the domain name "selected". With insertion, a map from
        (cell, clock pin) to the early and late clock arrival, every register
        launches that much later."""
        edges = collections.defaultdict(list)
        indegree = collections.Counter()
        arrival = {}

        def launch(node, domain, low, high, source, clock=None):
            if insertion is not None and clock is not None:
                early, late = insertion[(source, clock)]
                low, high = low + early, high + late
            entry = arrival.setdefault(node, {})
            old = entry.get(domain)
            if old is None:
                entry[domain] = [low, high, {source}]
            else:
                old[0] = min(old[0], low)
                old[1] = max(old[1], high)
                old[2] = first_sources(old[2] | {source})

        # LAUNCH POINTS AND ARCS
        for cell, arcs in self.sdf.arcs.items():
            for source, sink, low, high in arcs:
                domain = self.clock_of_pin.get((cell, source))
                if domain is not None and launch_only is not None:
                    if cell in launch_only:
                        launch((cell, sink), "selected", low, high, cell, source)
                elif domain is not None:
                    launch((cell, sink), domain, low, high, cell, source)
                elif source.startswith("CLK") or source == "WCK":
                    continue
                else:
                    edges[(cell, source)].append(((cell, sink), low, high))
                    indegree[(cell, sink)] += 1
        for name, cell in self.routed.cells.items():
            if launch_only is not None:
                break
            if cell["type"] == "TRELLIS_IO" and "O" in cell["connections"]:
                bit = cell["connections"]["B"][0]
                port = self.routed.port_of_bit.get(bit, (name, ""))[0]
                launch((name, "O"), f"port {port}", 0.0, 0.0, f"port {port}")
            elif cell["type"] == "EHXPLLL":
                launch((name, "LOCK"), "pll lock", 0.0, 0.0, f"{name}.LOCK")
            elif cell["type"] in ("IOLOGIC", "SIOLOGIC"):
                for output in ("INDD", "INFF", "DI"):
                    if output in cell["connections"] and cell["port_directions"].get(output) == "output":
                        edges[(name, "PADDI")].append(((name, output), 0.0, 0.0))
                        indegree[(name, output)] += 1
        for (source, sink, low, high) in self.sdf.interconnect:
            if sink in self.clock_of_pin:
                continue
            edges[source].append((sink, low, high))
            indegree[sink] += 1

        # PROPAGATION IN TOPOLOGICAL ORDER
        nodes = set(edges) | set(indegree) | set(arrival)
        ready = collections.deque(node for node in nodes if indegree[node] == 0)
        visited = 0
        while ready:
            node = ready.popleft()
            visited += 1
            here = arrival.get(node, {})
            for target, low, high in edges.get(node, []):
                for domain, (early, late, sources) in here.items():
                    entry = arrival.setdefault(target, {})
                    old = entry.get(domain)
                    if old is None:
                        entry[domain] = [early + low, late + high, set(sources)]
                    else:
                        old[0] = min(old[0], early + low)
                        old[1] = max(old[1], late + high)
                        old[2] = first_sources(old[2] | sources)
                indegree[target] -= 1
                if indegree[target] == 0:
                    ready.append(target)
        if visited != len(nodes):
            raise CheckError(f"combinational loop: {len(nodes) - visited} pins never ordered")
        return arrival

    def clocked_endpoints(self):
        """Yields (cell, data pin, clock pin, capture domain, requirement)."""
        for cell, checks in self.sdf.checks.items():
            seen = set()
            for data, clock, requirement in checks:
                if data in seen:
                    continue
                seen.add(data)
                domain = self.clock_of_pin.get((cell, clock))
                if domain is not None:
                    yield cell, data, clock, domain, requirement

    def endpoints(self):
        """Yields (cell, data pin, capture domain, hold requirement)."""
        for cell, checks in self.sdf.checks.items():
            seen = set()
            for data, clock, hold in checks:
                if data in seen:
                    continue
                seen.add(data)
                domain = self.clock_of_pin.get((cell, clock))
                if domain is not None:
                    yield cell, data, domain, hold
