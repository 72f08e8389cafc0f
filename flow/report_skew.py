#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

sys.dont_write_bytecode = True  # keep the source folder free of caches

from netlist import CheckError, fail, load_json, read_lpf
from timing import DOMAINS, TimingGraph

TOOL = "report_skew"
TIMING_DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_8"

# nextpnr scales every pip class of the database by 1.1 when it builds its
# chip database, and gives a pip without a class 50 ps. No pip of the global
# clock network has a class in the database, so those take the default.
CLASS_SCALE = 1.1
DEFAULT_PIP = (0.050, 0.050)

# Clock nets of one PLL whose paths are timed against each other
RELATED = [("vid_clk_aligned", "vid_clk_fast"), ("mem_clk", "sda_clk_shifted"), ("mem_clk", "sdb_clk_shifted")]

WORST_LISTED = 8

WIRE = re.compile(r"X(\d+)/Y(\d+)/(.+)$")
PIP = re.compile(r"X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(.+)->(-?\d+)_(-?\d+)_(.+)$")
BEL = re.compile(r"X(\d+)/Y(\d+)/([A-Z_0-9]+?)(?:\.\w+)?$")
LC_INPUT = re.compile(r"(J?[ABCDM]|CLK|LSR|CE)\d")
LC_OUTPUT = re.compile(r"J?[FQ]|CLK\d")


# PIP CLASSES
# The rules by which the Trellis timing database names the class of a pip.

def span(wire):
    if wire[:1] in ("H", "V") and wire[1:3].isdigit():
        return "span" + wire[2] + wire[0].lower() + wire[3].lower()
    return None


def denormal(wire):
    return ((wire[:3] in ("H06", "V06") and not wire.endswith("03"))
            or (wire[:3] in ("H02", "V02") and not wire.endswith("01")))


def offset(source, sink):
    text = ""
    rows, columns = sink[1] - source[1], sink[0] - source[0]
    if rows:
        text += f"n{-rows}" if rows < 0 else f"s{rows}"
    if columns:
        text += f"w{-columns}" if columns < 0 else f"e{columns}"
    return "_" + text if text else ""


def pip_class(source, sink):
    a, b = source[2], sink[2]
    if denormal(a) or denormal(b):
        return None
    if a.endswith("_SLICE") or a.startswith("MUX") or b.endswith("_SLICE"):
        return "slice_internal"
    if a.endswith("_EBR") or b.endswith("_EBR"):
        return "ebr_internal"
    if "TEST" in a or "TEST" in b:
        return None
    if "ALU" in a or "ALU" in b or "MULT" in a or "MULT" in b or "PRADD" in b:
        return "dsp_internal"
    if LC_INPUT.match(b):
        if LC_OUTPUT.match(a):
            return f"{a[:-1].lower()}_to_{b[:-1].lower()}"
        if span(a):
            return f"{span(a)}_to_{b[:-1].lower()}{offset(source, sink)}"
        if "HPBX" in a:
            return "global_to_" + b[:-1].lower()
        return None
    if span(b):
        if LC_OUTPUT.match(a):
            return f"{a[:-1].lower()}_to_{span(b)}{offset(source, sink)}"
        if span(a):
            return f"{span(a)}_to_{span(b)}{offset(source, sink)}"
        if "HPBX" in a:
            return "global_to_" + span(b)
        return None
    if a.startswith("LSR") and b.startswith("MUXLSR"):
        return "lsr_to_muxlsr"
    return None


class Database:
    """Pip classes and cell figures of one speed grade, in nanoseconds."""

    def __init__(self, folder):
        self.folder = folder
        self.interconnect = load_json(os.path.join(folder, "interconnect.json"))
        self.cells = load_json(os.path.join(folder, "cells.json"))
        self.classes_used = collections.Counter()

    def pip(self, source, sink, fanout):
        name = pip_class(source, sink)
        entry = self.interconnect.get(name)
        if entry is None:
            self.classes_used["(none)"] += 1
            return DEFAULT_PIP
        self.classes_used[name] += 1
        delay, adder = entry["delay"], entry["fanout"]
        low = CLASS_SCALE * min(delay[0], delay[2]) + fanout * min(adder[0], adder[2])
        high = CLASS_SCALE * max(delay[0], delay[2]) + fanout * max(adder[0], adder[2])
        return low / 1000, high / 1000

    def entry(self, cell, kind, **match):
        if cell not in self.cells:
            raise CheckError(f"{self.folder}/cells.json has no {cell}")
        for item in self.cells[cell]:
            if item["type"] == kind and all(item.get(key) == value for key, value in match.items()):
                return item
        raise CheckError(f"{self.folder}/cells.json: {cell} has no {kind} {match}")

    def path(self, cell, source, sink):
        item = self.entry(cell, "IOPath", from_pin=source, to_pin=sink)
        return min(item["rising"][0], item["falling"][0]) / 1000, max(item["rising"][2], item["falling"][2]) / 1000

    def check(self, cell, pin):
        item = self.entry(cell, "SetupHold", pin=pin)
        return max(item["setup"] + item["hold"]) / 1000


# ROUTED CLOCK NETS

def parse_wire(text):
    match = WIRE.match(text)
    if not match:
        raise CheckError(f"cannot parse wire '{text}'")
    return int(match.group(1)), int(match.group(2)), match.group(3)


class Route:
    """The wires of one routed net, each with the pip that drives it."""

    def __init__(self, net, text):
        self.net = net
        parts = text.rstrip(";").split(";")
        if len(parts) % 3 != 0:
            raise CheckError(f"net {net}: cannot parse its ROUTING attribute")
        self.source = {}
        self.pip_at = {}
        for index in range(0, len(parts), 3):
            wire = parse_wire(parts[index])
            pip = parts[index + 1]
            if not pip:
                self.source[wire] = None
                continue
            match = PIP.match(pip)
            if not match:
                raise CheckError(f"net {net}: cannot parse pip '{pip}'")
            x, y = int(match.group(1)), int(match.group(2))
            self.source[wire] = (x + int(match.group(3)), y + int(match.group(4)), match.group(5))
            self.pip_at[wire] = (x, y)
        self.fanout = collections.Counter(source for source in self.source.values() if source)
        self.by_name = collections.defaultdict(list)
        for wire in self.source:
            self.by_name[wire[2]].append(wire)
        self.aliases = {}
        self.delay_to = {}

    def alias(self, wire):
        if wire not in self.aliases:
            self.aliases[wire] = self.find_alias(wire)
        return self.aliases[wire]

    def find_alias(self, wire):
        """The bound wire that carries a global wire the router left without a pip.
        The global router binds each tile's branch and spine wires by name, so
        the wire that drives them is found by name and position."""
        x, y, name = wire
        match = re.fullmatch(r"G_HPBX(\d{4})", name)
        if match:
            number = match.group(1)
            taps = [w for w in self.by_name[f"L_HPBX{number}"] if w[1] == y and w[0] >= x]
            taps += [w for w in self.by_name[f"R_HPBX{number}"] if w[1] == y and w[0] <= x]
            return min(taps, key=lambda w: abs(w[0] - x)) if taps else None
        if re.fullmatch(r"G_VPTX\d{4}", name):
            spines = [w for w in self.by_name[name] if w[0] <= x]
            return min(spines, key=lambda w: (x - w[0], abs(w[1] - y))) if spines else None
        match = re.fullmatch(r"G_HPRX(\d\d)00", name)
        if match:
            quadrants = [w for w in self.pip_at if re.fullmatch(rf"G_[UL][LR]PCLK{int(match.group(1))}", w[2])]
            return min(quadrants, key=lambda w: (abs(self.pip_at[w][1] - y), abs(self.pip_at[w][0] - x))) \
                if quadrants else None
        return None

    def walk(self, sink, database):
        """Early and late delay from the net's source wire to sink, and that source wire."""
        if sink not in self.source:
            raise CheckError(f"net {self.net}: sink wire {sink} is not routed")
        chain = []
        wire, seen = sink, set()
        while wire not in self.delay_to:
            if wire in seen:
                raise CheckError(f"net {self.net}: routing loop at {wire}")
            seen.add(wire)
            source = self.source.get(wire, "unbound")
            if source is None or source == "unbound":
                bridged = self.alias(wire)
                if bridged is None and source == "unbound":
                    raise CheckError(f"net {self.net}: wire {wire} has no driver in the routing")
                if bridged is None:
                    self.delay_to[wire] = (0.0, 0.0, wire)
                    break
                chain.append((wire, (0.0, 0.0)))
                wire = bridged
                continue
            chain.append((wire, database.pip(source, wire, self.fanout[source])))
            wire = source
        early, late, root = self.delay_to[wire]
        for step, (low, high) in reversed(chain):
            early, late = early + low, late + high
            self.delay_to[step] = (early, late, root)
        return self.delay_to[sink]


class ClockTrees:
    """Clock insertion delay of every clock pin, from the PLL output or the
    clock pin's pad."""

    def __init__(self, graph, database, iotypes):
        self.graph = graph
        self.database = database
        self.iotypes = iotypes
        self.cells = graph.routed.cells
        self.routes = {}
        for name, net in graph.routed.module["netnames"].items():
            text = net.get("attributes", {}).get("ROUTING", "")
            if text.strip() and not isinstance(net["bits"][0], str):
                self.routes[net["bits"][0]] = Route(name, text)
        self.memo = {}

    def sink_wires(self, cell_name, pin):
        cell = self.cells[cell_name]
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL.match(bel)
        if not match:
            raise CheckError(f"{cell_name} is not placed ('{bel}')")
        x, y, site = int(match.group(1)), int(match.group(2)), match.group(3)
        kind = cell["type"]
        if kind in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW") and site.startswith("SLICE"):
            index = "ABCD".index(site[-1])
            return [(x, y, f"{'CLK' if pin == 'CLK' else pin}{index}_SLICE")]
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return [(x, y, f"J{pin}{site[-1]}_{site[:-1]}")]
        if kind == "DP16KD":
            return [(x, y, f"J{pin}_EBR")]
        if kind == "MULT18X18D":
            return [(x, y, f"J{pin}_MULT18")]
        if kind == "DCCA":
            return [(0, 0, f"G_CLKI_{site}")]
        raise CheckError(f"{cell_name}: no clock wire known for a {kind} pin {pin}")

    def insertion(self, cell_name, pin):
        """(early, late, source) of the clock at one pin."""
        key = (cell_name, pin)
        if key in self.memo:
            return self.memo[key]
        bit = self.cells[cell_name]["connections"][pin][0]
        route = self.routes.get(bit)
        if route is None:
            raise CheckError(f"{cell_name}.{pin}: its clock net has no routing")
        candidates = [wire for wire in self.sink_wires(cell_name, pin) if wire in route.source]
        if not candidates:
            raise CheckError(f"{cell_name}.{pin}: none of {self.sink_wires(cell_name, pin)} is in net {route.net}")
        early, late, root = route.walk(candidates[0], self.database)
        driver = self.graph.routed.driver.get(bit)
        if driver is None or driver[0] == "port":
            raise CheckError(f"{cell_name}.{pin}: net {route.net} has no driving cell")
        driver_cell, driver_pin = driver
        kind = self.cells[driver_cell]["type"]
        if kind == "DCCA" and root[2].startswith("G_CLKO_"):
            # The database has no DCC figure, and nextpnr counts it as zero
            upstream_early, upstream_late, source = self.insertion(driver_cell, "CLKI")
            result = (early + upstream_early, late + upstream_late, source)
        elif kind == "EHXPLLL" and root[2] == f"J{driver_pin}_PLL":
            result = (early, late, f"{driver_cell}.{driver_pin}")
        elif kind == "TRELLIS_IO" and root[2].startswith("JPADDI") and root[2].endswith("_PIO"):
            port = self.graph.routed.port_of_bit.get(self.cells[driver_cell]["connections"]["B"][0], ("?",))[0]
            iotype = self.iotypes.get(port)
            if iotype is None:
                raise CheckError(f"clock pin {port} has no IO_TYPE")
            pad_early, pad_late = self.database.path(f"PIO:IOTYPE={iotype}", "PAD", "PADDI")
            result = (early + pad_early, late + pad_late, f"pin {port}")
        else:
            raise CheckError(f"{cell_name}.{pin}: net {route.net} starts at {root} of {driver_cell} ({kind}), "
                             "not at a PLL, clock pin or DCC")
        self.memo[key] = result
        return result


# CLOCK EDGES

def pll_clocks(graph, frequency):
    """Period and phase in ns of each PLL output net, and its PLL."""
    clocks = {}
    for name, cell in graph.routed.cells.items():
        if cell["type"] != "EHXPLLL":
            continue
        parameters = {key: int(value, 2) if re.fullmatch(r"[01]+", str(value)) else value
                      for key, value in cell.get("parameters", {}).items()}
        kind, reference, _ = graph.routed.trace_clock(cell["connections"]["CLKI"][0])
        if kind != "port" or reference not in frequency:
            raise CheckError(f"PLL {name}: its reference {reference} has no FREQUENCY")
        feedback = parameters.get("FEEDBK_PATH", "CLKOP")
        vco = frequency[reference] / parameters["CLKI_DIV"] * parameters["CLKFB_DIV"] * parameters[f"{feedback}_DIV"]
        for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            bits = cell["connections"].get(output, [])
            if not bits or isinstance(bits[0], str):
                continue
            divider = parameters[f"{output}_DIV"]
            # Steps of one eighth of a VCO cycle, counted from the divider's own
            # offset of DIV - 1 whole cycles
            step = 8 * (parameters[f"{output}_CPHASE"] - (divider - 1)) + parameters.get(f"{output}_FPHASE", 0)
            names = [alias for _, alias in graph.routed.names.get(bits[0], []) if alias in DOMAINS]
            net = names[0] if names else graph.routed.net_name(bits[0])
            clocks[net] = {"pll": name, "output": output, "vco": vco, "period": 8 * divider, "phase": step % (8 * divider)}
    return clocks


def edge_requirements(launch, capture):
    """Setup and hold relationships in ns between two clocks of one VCO."""
    if launch["vco"] != capture["vco"] or launch["pll"] != capture["pll"]:
        raise CheckError(f"{launch['output']} and {capture['output']} do not share a PLL")
    common = launch["period"] * capture["period"] // math.gcd(launch["period"], capture["period"])
    setup, hold = None, None
    for edge in range(launch["phase"], launch["phase"] + common, launch["period"]):
        later = capture["phase"] + ((edge - capture["phase"]) // capture["period"] + 1) * capture["period"]
        setup = later - edge if setup is None else min(setup, later - edge)
        hold = later - capture["period"] - edge if hold is None else max(hold, later - capture["period"] - edge)
    unit = 1000.0 / (8 * launch["vco"])
    return setup * unit, hold * unit


# REPORT

def io_register_figures(graph, database):
    """Replaces nextpnr's fixed I/O register figures by those of the database."""
    changed = 0
    for name, cell in graph.routed.cells.items():
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
            continue
        parameters = cell.get("parameters", {})
        arcs = graph.sdf.arcs.get(name, [])
        for index, (source, sink, _, _) in enumerate(arcs):
            if source == "CLK" and sink == "INFF" and parameters.get("FF.INREGMODE") == "FF":
                arcs[index] = (source, sink) + database.path("IOLOGIC:MODE=IREG", "CLK", "INFF")
                changed += 1
        checks = graph.sdf.checks.get(name, [])
        for index, (data, clock, requirement) in enumerate(checks):
            if data == "TXDATA0" and parameters.get("OUTREG.OUTREGMODE") == "FF":
                checks[index] = (data, clock, database.check("IOLOGIC:MODE=OREG", "TXDATA0"))
                changed += 1
            elif data == "TSDATA0" and parameters.get("TSREG.OUTREGMODE") == "FF":
                checks[index] = (data, clock, database.check("IOLOGIC:MODE=TSREG", "TSDATA0"))
                changed += 1
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed JSON written by nextpnr")
    parser.add_argument("sdf", help="SDF written by nextpnr")
    parser.add_argument("--lpf", default="fpga/vpu.lpf")
    parser.add_argument("--database", default=TIMING_DATABASE, help="Trellis timing folder of the speed grade")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        _, iotypes, frequency = read_lpf(args.lpf)
        database = Database(args.database)
        graph = TimingGraph(args.routed, args.sdf)
        if graph.unknown_clocks:
            raise CheckError("clock pins of no known domain: " + ", ".join(sorted(graph.unknown_clocks)[:5]))
        negative = sorted(cell for cell, edges in graph.sdf.clock_edges.items() if "negedge" in edges
                          and graph.routed.cells.get(cell, {}).get("type") != "IOLOGIC")
        if negative:
            raise CheckError(f"{len(negative)} registers take the falling clock edge, which this report does not "
                             f"time (first {negative[0]})")
        trees = ClockTrees(graph, database, iotypes)
        insertion = {}
        source_of = {}
        for key in graph.clock_of_pin:
            early, late, source = trees.insertion(*key)
            insertion[key] = (early, late)
            source_of[key] = source
        overrides = io_register_figures(graph, database)
        plain = graph.arrivals()
        skewed = graph.arrivals(insertion=insertion)
        endpoints = list(graph.clocked_endpoints())
        plls = pll_clocks(graph, frequency)
    except (CheckError, OSError, ValueError, KeyError) as error:
        fail(TOOL, error)

    errors = []

    # CLOCK PERIODS AND EDGES
    present = set(graph.clock_of_pin.values())
    clock_of_domain = collections.defaultdict(set)
    for net, domain in DOMAINS.items():
        if domain in present:
            clock_of_domain[domain].add(net)
    period = {}
    for domain, nets in clock_of_domain.items():
        figures = set()
        for net in nets:
            generated = plls[net]["period"] * 1000.0 / (8 * plls[net]["vco"]) if net in plls else None
            if net in frequency:
                figures.add(round(1000.0 / frequency[net], 4))
                if generated is not None and abs(1000.0 / frequency[net] - generated) > 0.01:
                    errors.append(f"{net}: FREQUENCY {frequency[net]} MHz, but its PLL gives {1000.0 / generated:.2f} MHz")
            elif generated is not None:
                figures.add(round(generated, 4))
        if len(figures) != 1:
            errors.append(f"domain {domain}: no single period ({sorted(figures)})")
            continue
        period[domain] = figures.pop()

    relation = {}
    for domain in period:
        relation[(domain, domain)] = (period[domain], 0.0)
    related_nets = []
    for first, second in RELATED:
        if first not in plls or second not in plls:
            errors.append(f"related clocks {first} and {second} are not both PLL outputs")
            continue
        for launch, capture in ((first, second), (second, first)):
            try:
                relation[(DOMAINS[launch], DOMAINS[capture])] = edge_requirements(plls[launch], plls[capture])
            except CheckError as error:
                errors.append(str(error))
        related_nets.append((first, second))

    # SLACK OF EVERY TIMED PATH
    worst = {}
    listed = collections.defaultdict(list)
    reached = collections.Counter()
    for cell, pin, clock, capture, requirement in endpoints:
        capture_early, capture_late = insertion[(cell, clock)]
        for launch, (early, late, sources) in sorted(skewed.get((cell, pin), {}).items()):
            if (launch, capture) not in relation:
                continue
            setup_edge, hold_edge = relation[(launch, capture)]
            plain_early, plain_late, _ = plain[(cell, pin)][launch]
            figures = {
                "setup": setup_edge + capture_early - late - requirement,
                "hold": early - capture_late - hold_edge - requirement,
                "setup_plain": setup_edge - plain_late - requirement,
                "hold_plain": plain_early - hold_edge - requirement,
            }
            pair = (launch, capture)
            reached[pair] += 1
            entry = worst.setdefault(pair, dict(figures))
            for name, value in figures.items():
                entry[name] = min(entry[name], value)
            start = sorted(sources)[0] if sources else "?"
            listed["hold"].append((figures["hold"], pair, start, f"{cell}.{pin}", capture_late))
            listed["setup"].append((figures["setup"], pair, start, f"{cell}.{pin}", capture_early))

    for pair, figures in sorted(worst.items()):
        for name in ("setup", "hold"):
            if figures[name] < 0:
                errors.append(f"{pair[0]} to {pair[1]}: {name} slack {figures[name]:.3f} ns with clock skew")
    for domain in period:
        if domain in ("memory pins", "output pins"):
            continue
        if reached[(domain, domain)] == 0:
            errors.append(f"domain {domain}: no register-to-register path found")

    # TABLES
    lines = ["# Clock skew", "",
             f"Routed design `{args.routed}`, LPF `{args.lpf}`, Trellis timing database `{args.database}`.", ""]
    lines += ["## Clock insertion", "",
              "| Clock net | Domain | Source | Sinks | Earliest (ns) | Latest (ns) | Skew (ns) |",
              "|---|---|---|---|---|---|---|"]
    by_net = collections.defaultdict(list)
    for key, (early, late) in insertion.items():
        bit = graph.routed.cells[key[0]]["connections"][key[1]][0]
        kind, net, _ = graph.routed.trace_clock(bit)
        by_net[(net, source_of[key])].append((early, late))
    for (net, source), figures in sorted(by_net.items()):
        earliest = min(early for early, _ in figures)
        latest = max(late for _, late in figures)
        lines.append(f"| {net} | {DOMAINS.get(net, '?')} | {source} | {len(figures)} | {earliest:.3f} | "
                     f"{latest:.3f} | {latest - earliest:.3f} |")

    lines += ["", "## Register-to-register paths", "",
              "Slack in ns without and with the clock insertion of both registers.", "",
              "| Launch | Capture | Setup edge | Hold edge | Endpoints | Setup, no skew | Setup | Hold, no skew | Hold |",
              "|---|---|---|---|---|---|---|---|---|"]
    for pair in sorted(relation):
        setup_edge, hold_edge = relation[pair]
        figures = worst.get(pair)
        if figures is None:
            lines.append(f"| {pair[0]} | {pair[1]} | {setup_edge:.3f} | {hold_edge:.3f} | 0 | - | - | - | - |")
            continue
        lines.append(f"| {pair[0]} | {pair[1]} | {setup_edge:.3f} | {hold_edge:.3f} | {reached[pair]} | "
                     f"{figures['setup_plain']:.3f} | {figures['setup']:.3f} | {figures['hold_plain']:.3f} | "
                     f"{figures['hold']:.3f} |")

    for name in ("hold", "setup"):
        lines += ["", f"### Worst {name} endpoints", "",
                  "| Slack (ns) | Launch, capture | Capture clock (ns) | Endpoint | One launching register |",
                  "|---|---|---|---|---|"]
        # Equal paths can differ in the last bits of their slack, so slacks are
        # rounded before endpoints of equal slack are ordered by name.
        ranked = sorted(listed[name], key=lambda entry: (round(entry[0], 6), entry[3], entry[1], entry[2]))
        for slack, pair, start, endpoint, clock in ranked[:WORST_LISTED]:
            lines.append(f"| {slack:.3f} | {pair[0]}, {pair[1]} | {clock:.3f} | `{endpoint}` | `{start}` |")

    lines += ["", "## Related clocks at the I/O cells", "",
              "| Clock net | PLL output | Period (ns) | Phase (ns) | I/O cells | Earliest (ns) | Latest (ns) |",
              "|---|---|---|---|---|---|---|"]
    io_insertion = collections.defaultdict(list)
    for (cell, pin), figures in insertion.items():
        if graph.routed.cells[cell]["type"] in ("IOLOGIC", "SIOLOGIC"):
            bit = graph.routed.cells[cell]["connections"][pin][0]
            io_insertion[graph.routed.trace_clock(bit)[1]].append(figures)
    for net in sorted({n for pair in related_nets for n in pair}):
        clock = plls[net]
        unit = 1000.0 / (8 * clock["vco"])
        figures = io_insertion.get(net, [])
        earliest = f"{min(f[0] for f in figures):.3f}" if figures else "-"
        latest = f"{max(f[1] for f in figures):.3f}" if figures else "-"
        lines.append(f"| {net} | {clock['pll']}.{clock['output']} | {clock['period'] * unit:.3f} | "
                     f"{clock['phase'] * unit:.3f} | {len(figures)} | {earliest} | {latest} |")

    lines += ["", "## I/O cells", "",
              "Clock insertion at the I/O registers and DDR cells of each port, and for inputs taken by a fabric "
              "register, the routed delay from the pad's input cell to that register (the input delay cell is "
              "not in it).", "",
              "| Port | Clock | I/O cells | Clock at I/O cells (ns) | Fabric captures | Data route (ns) | "
              "Clock at capture (ns) |",
              "|---|---|---|---|---|---|---|"]
    ports = collections.defaultdict(lambda: {"clocks": set(), "io": [], "route": [], "capture": []})
    site_port = {}
    for name, cell in graph.routed.cells.items():
        if cell["type"] == "TRELLIS_IO":
            bel = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
            port = graph.routed.port_of_bit.get(cell["connections"]["B"][0], ("?",))[0]
            if bel:
                site_port[(bel.group(1), bel.group(2), bel.group(3)[-1])] = re.sub(r"\[\d+\]$", "", port)
    registered_inputs = set()
    for (cell, pin), figures in insertion.items():
        if graph.routed.cells[cell]["type"] in ("IOLOGIC", "SIOLOGIC"):
            bel = BEL.match(graph.routed.cells[cell]["attributes"]["NEXTPNR_BEL"])
            group = site_port.get((bel.group(1), bel.group(2), bel.group(3)[-1]), "?")
            ports[group]["io"].append(figures)
            ports[group]["clocks"].add(graph.routed.trace_clock(graph.routed.cells[cell]["connections"][pin][0])[1])
            if graph.routed.cells[cell].get("parameters", {}).get("FF.INREGMODE") == "FF":
                registered_inputs.add(group)
    # The arrival graph passes a pad through its I/O cell, register or not, so
    # only inputs without an input register are listed with a fabric route.
    for cell, pin, clock, capture, _ in endpoints:
        if graph.routed.cells[cell]["type"] != "TRELLIS_FF":
            continue
        for launch, (early, late, _) in plain.get((cell, pin), {}).items():
            group = re.sub(r"\[\d+\]$", "", launch[5:])
            if launch.startswith("port ") and group not in registered_inputs:
                ports[group]["route"].append((early, late))
                ports[group]["capture"].append(insertion[(cell, clock)])
                ports[group]["clocks"].add(graph.routed.trace_clock(graph.routed.cells[cell]["connections"][clock][0])[1])
    for group, data in sorted(ports.items()):
        def span_of(values):
            return f"{min(v[0] for v in values):.3f} to {max(v[1] for v in values):.3f}" if values else "-"
        lines.append(f"| {group} | {', '.join(sorted(data['clocks']))} | {len(data['io'])} | {span_of(data['io'])} | "
                     f"{len(data['route'])} | {span_of(data['route'])} | {span_of(data['capture'])} |")

    pip_total = sum(database.classes_used.values())
    outputs = collections.defaultdict(list)
    for name, cell in graph.routed.cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        group = re.sub(r"\[\d+\]$", "", graph.routed.port_of_bit.get(cell["connections"]["B"][0], ("?",))[0])
        for pin in ("I", "T"):
            for launch, (early, late, _) in skewed.get((name, pin), {}).items():
                if launch in period:
                    outputs[(group, pin, launch)].append((early, late))
    lines += ["", "## Pads driven from fabric registers", "",
              "Arrival at the pad cell's data (I) or enable (T) input after the launching clock edge at its PLL "
              "output or clock pad, with the clock insertion.", "",
              "| Port | Input | Domain | Pads | Arrival (ns) |", "|---|---|---|---|---|"]
    for (group, pin, launch), figures in sorted(outputs.items()):
        lines.append(f"| {group} | {pin} | {launch} | {len(figures)} | {min(f[0] for f in figures):.3f} to "
                     f"{max(f[1] for f in figures):.3f} |")

    lines += ["", f"{pip_total} routed clock pips were given a delay, {database.classes_used['(none)']} of them "
              f"without a class in the database at {DEFAULT_PIP[1]:.3f} ns. {overrides} I/O register figures were taken from the "
              "database in place of the SDF."]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    same = [worst[(d, d)] for d in period if (d, d) in worst]
    if same:
        print(f"{TOOL}: {sum(reached.values())} timed endpoints, worst setup {min(f['setup'] for f in same):.3f} ns, "
              f"worst hold {min(f['hold'] for f in same):.3f} ns with clock skew")
    if errors:
        for error in errors:
            print(f"{TOOL}: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
