#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True  # keep the source folder free of caches

from netlist import CROSSING_MARK, CheckError, Netlist, fail, load_json, read_lpf, top_module
from timing import DOMAINS, MADE_UP_NAME, Identity, TimingGraph

TOOL = "check_crossings"

FIFO_KINDS = {"Gray pointer", "FIFO storage", "FIFO clear", "FIFO RAM"}
FIFO_RETURN = {"Gray pointer", "FIFO clear"}
REGISTER_KINDS = {"synchronizer", "register payload"}
TRACE_KINDS = {"Gray code", "trace payload", "trace ring"}

# The crossing table of the architecture, with the kinds each method may show
TABLE = {
    ("capture", "memory"): FIFO_KINDS,
    ("memory", "capture"): FIFO_RETURN,
    ("memory", "core"): FIFO_KINDS,
    ("core", "memory"): FIFO_KINDS,
    ("output", "memory"): FIFO_KINDS,
    ("memory", "output"): FIFO_KINDS,
    ("core", "output"): FIFO_KINDS | {"synchronizer"},
    ("output", "core"): FIFO_KINDS,
    ("capture", "core"): {"synchronizer"},
    ("core", "capture"): {"reset synchronizer"},
    ("host", "memory"): FIFO_KINDS | REGISTER_KINDS | {"reset synchronizer"},
    ("memory", "host"): FIFO_KINDS | REGISTER_KINDS,
}
for domain in ("capture", "core", "output"):
    TABLE[("host", domain)] = REGISTER_KINDS | {"reset synchronizer"}
    TABLE[(domain, "host")] = REGISTER_KINDS
# Each trace unit takes its settings from the host and sends its state code,
# held record and ring back
for domain in ("capture", "memory", "core", "output"):
    TABLE[("host", domain)] = TABLE[("host", domain)] | {"trace payload"}
    TABLE[(domain, "host")] = TABLE[(domain, "host")] | TRACE_KINDS

# Inputs sampled by the clock of their own interface
PORT_DOMAINS = [("vin_data", "capture"), ("usb_", "host"), ("sda_dq", "memory"), ("sdb_dq", "memory")]

# Crossing marks. A register that takes a crossing carries the mark of its
# kind, or else every register that launches it carries a payload mark. The
# registers that drive the read address of a dual-clock block RAM carry a RAM
# mark. Only a Gray mark allows several bits from one source domain into one
# synchronizer.
TAKING_KINDS = {"synchronizer", "reset synchronizer", "FIFO clear", "Gray pointer", "Gray code",
                "register payload", "trace payload"}
LAUNCHING_KINDS = {"FIFO storage", "register payload", "trace payload"}
RAM_KINDS = {"FIFO RAM", "trace ring"}
GRAY_KINDS = {"Gray pointer", "Gray code"}
SYNCHRONIZERS = {"synchronizer", "FIFO clear"} | GRAY_KINDS
BOUNDED = GRAY_KINDS | {"FIFO storage", "register payload", "trace payload"}


def source_domain_allowed(source, target, kind):
    if source.startswith("port ") or source == "pll lock":
        port = source[5:] if source.startswith("port ") else ""
        for prefix, domain in PORT_DOMAINS:
            if port.startswith(prefix) and domain == target:
                return None
        return kind in ("synchronizer", "reset synchronizer")
    return kind in TABLE.get((source, target), set())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", nargs="?", help="routed JSON written by nextpnr")
    parser.add_argument("sdf", nargs="?", help="SDF written by nextpnr")
    parser.add_argument("synthesized", nargs="?", help="synthesized JSON, for register names")
    parser.add_argument("--lpf", default="fpga/vpu.lpf")
    parser.add_argument("--report", required=True)
    parser.add_argument("--merges-only", metavar="SYNTHESIZED", help="check only the merged flops of a synthesis")
    args = parser.parse_args()

    if args.merges_only:
        merges_only(args.merges_only, args.report)
    if not args.synthesized:
        parser.error("the routed JSON, the SDF and the synthesized JSON are needed")

    try:
        _, _, frequency = read_lpf(args.lpf)
        graph = TimingGraph(args.routed, args.sdf)
        identity = Identity(args.synthesized)
        marked, errors = identity.netlist.crossing_marks(TAKING_KINDS | LAUNCHING_KINDS | RAM_KINDS)
        arrival = graph.arrivals()
        endpoints = list(graph.endpoints())
        merges, merge_errors = merged_flops(os.path.dirname(args.synthesized), identity.netlist)
    except (CheckError, OSError, ValueError, KeyError) as error:
        fail(TOOL, error)
    errors += merge_errors

    def mark_of(cell):
        return marked.get(identity.cell_of(cell))

    def block_of(cell):
        """File and line of the always block that made a register."""
        source = identity.cells.get(identity.cell_of(cell), {}).get("attributes", {}).get("src", "")
        for part in source.split("|"):
            location = re.match(r".*?:\d+", part)
            if location and "/share/yosys/" not in part:
                return location.group(0)
        return "no source line"

    if not marked:
        errors.append("no register carries a crossing mark")
    errors += [f"clock not in the domain table: {clock}" for clock in sorted(graph.unknown_clocks)]
    period = {}
    for net, domain in DOMAINS.items():
        if net in frequency:
            period[domain] = min(period.get(domain, 1e9), 1000.0 / frequency[net])
    if not endpoints:
        errors.append("no register inputs found in the SDF")

    # CROSSINGS AT EVERY REGISTER INPUT
    buses = collections.defaultdict(list)
    for cell, pin, target, _ in endpoints:
        for source, (_, late, launchers) in sorted(arrival.get((cell, pin), {}).items()):
            if source == target:
                continue
            _, instance, variable = identity.lookup(cell)
            origins = sorted({identity.lookup(name) if not name.startswith(("port ", "pll")) else
                              (name, "", "") for name in launchers})

            # KIND FROM THE MARKS
            mark = mark_of(cell)
            launching = {mark_of(name) if not name.startswith(("port ", "pll")) else None for name in launchers}
            if mark in TAKING_KINDS:
                kind = mark
            elif mark:
                kind = f"'{mark}' mark on a register that takes a crossing"
            elif len(launching) == 1 and launching <= LAUNCHING_KINDS:
                kind = launching.pop()
            else:
                kind = "unsynchronized"

            allowed = source_domain_allowed(source, target, kind)
            if allowed is None:
                continue
            if kind in SYNCHRONIZERS:
                loads = second_stage_loads(graph, cell)
                if not loads or any(mark_of(load) != mark or
                                    graph.clock_of_pin.get((load, "CLK")) != target for load in loads):
                    errors.append(f"{instance}: first stage {cell} does not feed a second stage of its own")
                driver = graph.driver_of.get((cell, pin), ("", ""))[0]
                if graph.routed.cells.get(driver, {}).get("type") not in ("TRELLIS_FF", "TRELLIS_IO", "IOLOGIC",
                                                                          "SIOLOGIC"):
                    errors.append(f"{instance}: synchronizer input {cell}.{pin} is not taken straight "
                                  f"from a register")

            # Names only label the report and group its bits. A synchronizer is
            # listed under its instance, which must be known because its bits
            # are counted. Synthesis keeps few names of payload registers, so a
            # payload is listed under the always blocks that hold it, and the
            # pair of domains tells the units apart.
            if kind in SYNCHRONIZERS | {"reset synchronizer"}:
                if not instance or MADE_UP_NAME.search(instance):
                    errors.append(f"{cell}: synthesis kept no instance name for a {kind} register")
                name = instance
            elif mark:
                name = block_of(cell)
            elif kind in LAUNCHING_KINDS:
                name = " ".join(sorted({block_of(launcher) for launcher in launchers}))
            else:
                name = f"{instance}.{variable}" if instance else cell
            buses[(kind, source, target, name)].append((cell, pin, late, allowed, origins))

    # DUAL-CLOCK BLOCK RAMS
    # The RAM itself carries the data across, so no net shows it. Each block
    # with its ports in two domains is listed under the marked registers that
    # drive its read address, which decide when a word may be read.
    for cell, kind, source, target, name in dual_clock_rams(graph, identity, mark_of, arrival, errors):
        buses[(kind, source, target, name)].append((cell, "", None, source_domain_allowed(source, target, kind), []))
    # BOUNDS AND REPORT
    lines = ["| Kind | From | To | Destination or source | Bits | Max delay (ns) | Skew (ns) | Bound (ns) | Result |",
             "|---|---|---|---|---|---|---|---|---|"]
    counts = collections.Counter()
    for (kind, source, target, name), bits in sorted(buses.items()):
        delays = [bit[2] for bit in bits if bit[2] is not None]
        late = max(delays) if delays else None
        skew = late - min(delays) if delays else None
        bound = None
        result = "pass"
        if not all(bit[3] for bit in bits):
            result = "not in the crossing table"
        elif kind in SYNCHRONIZERS - GRAY_KINDS and len(bits) > 1:
            result = "several bits without a Gray mark"
        elif kind in BOUNDED:
            if source not in period or target not in period:
                result = "no clock period"
            else:
                bound = min(period[source], period[target])
                if late > bound or skew > bound:
                    result = "over the bound"
        late_text = "" if late is None else f"{late:.2f}"
        skew_text = "" if skew is None else f"{skew:.2f}"
        if result != "pass":
            errors.append(f"{kind} {source} to {target} at {name}: {result} "
                          f"({len(bits)} bits, {late_text or '-'} ns, skew {skew_text or '-'} ns)")
        counts[result] += 1
        lines.append(f"| {kind} | {source} | {target} | {name} | {len(bits)} | {late_text} | {skew_text} | "
                     f"{'' if bound is None else f'{bound:.2f}'} | {result} |")

    lines += merge_table(merges)

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        if errors:
            handle.write("\nFailures:\n\n" + "\n".join(f"- {error}" for error in errors) + "\n")
    print(f"{TOOL}: {sum(counts.values())} crossings, " +
          ", ".join(f"{count} {result}" for result, count in sorted(counts.items())) +
          f", {len(merges)} merged marked flops" +
          (f" ({sum(1 for merge in merges if merge[2] != 'pass')} failing)" if merges else ""))
    if errors:
        for error in errors[:40]:
            print(f"{TOOL}: {error}", file=sys.stderr)
        fail(TOOL, f"{len(errors)} crossing errors, report in {args.report}")
    print(f"{TOOL}: PASS, report in {args.report}")


def dual_clock_rams(graph, identity, mark_of, arrival, errors):
    """Yields (cell, kind, write domain, read domain, name) for each block RAM clocked from two domains."""
    routed = graph.routed
    for cell, info in sorted(routed.cells.items()):
        if info["type"] != "DP16KD":
            continue
        clocks = {side: graph.clock_of_pin.get((cell, f"CLK{side}")) for side in "AB"}
        if None in clocks.values() or clocks["A"] == clocks["B"]:
            continue
        # The write port is the one whose clock launches the data pins. Wide
        # modes spread one port's data over both sets of pins.
        writers = {domain for pin in info["connections"] if pin.startswith("DI")
                   for domain in arrival.get((cell, pin), {})}
        if len(writers) != 1 or not writers <= set(clocks.values()):
            errors.append(f"{cell}: cannot tell the write port of a block RAM across {clocks['A']} and "
                          f"{clocks['B']} (data from {', '.join(sorted(writers)) or 'nowhere'})")
            continue
        source = writers.pop()
        read = "A" if clocks["A"] != source else "B"
        target = clocks[read]
        drivers = set()
        for pin in info["connections"]:
            if pin.startswith(f"AD{read}"):
                drivers |= arrival.get((cell, pin), {}).get(target, [0, 0, set()])[2]
        kinds = {mark_of(name) for name in drivers}
        if not drivers or len(kinds) != 1 or not kinds <= RAM_KINDS:
            yield cell, "unsynchronized", source, target, cell
            continue
        names = {identity.lookup(name)[1] for name in drivers}
        if not all(names) or any(MADE_UP_NAME.search(name) for name in names):
            names = {"unnamed read address"}
        yield cell, kinds.pop(), source, target, " ".join(sorted(names))


def merge_table(merges):
    lines = ["", f"{len(merges)} marked flops were merged with a flop of another block.", ""]
    if merges:
        lines += ["| Registers sharing the flop | Mark of the flop | Result |", "|---|---|---|"]
        for registers, kept, result in merges:
            lines.append(f"| {registers} | {kept or 'none'} | {result} |")
    return lines


def merges_only(synthesized, report):
    try:
        merges, errors = merged_flops(os.path.dirname(synthesized), Netlist(synthesized))
    except (CheckError, OSError, ValueError, KeyError) as error:
        fail(TOOL, error)
    with open(report, "w") as handle:
        handle.write("\n".join(merge_table(merges)[1:]) + "\n")
        if errors:
            handle.write("\nFailures:\n\n" + "\n".join(f"- {error}" for error in errors) + "\n")
    failing = sum(1 for merge in merges if merge[2] != "pass")
    print(f"{TOOL}: {len(merges)} merged marked flops ({failing} failing)")
    for error in errors:
        print(f"{TOOL}: {error}", file=sys.stderr)
    if errors:
        fail(TOOL, f"{len(errors)} merge errors, report in {report}")
    print(f"{TOOL}: PASS, report in {report}")
    sys.exit(0)


def merged_flops(folder, final):
    """Marked flops that hold registers of more than one block. Returns
    ([(registers, mark of the flop, result)], errors)."""
    errors = []

    # MARKS OF THE ELABORATED REGISTERS
    # Elements of an unpacked array are listed one by one, and share the name
    # of their variable later.
    marks = collections.defaultdict(set)
    for name, cell in top_module(load_json(os.path.join(folder, "registers.json")))["cells"].items():
        if not cell["type"].startswith("$mem"):
            variable = re.sub(r"(\[\d+\])+$", "", name.replace("$driver$", "", 1).lstrip("\\"))
            marks[variable].add(cell.get("attributes", {}).get(CROSSING_MARK))
    marked = {variable for variable, kinds in marks.items() if kinds != {None}}
    if not marked:
        errors.append("registers.json lists no marked register")

    # REGISTERS ON EACH FLOP
    # Synthesis joins the output of a merged flop to the one it keeps, so the
    # kept flop's output carries the names of both, and the attributes of the
    # dropped flop are lost.
    listing = top_module(load_json(os.path.join(folder, "flops.json")))
    on_bit = collections.defaultdict(set)
    named = set()
    for name, net in listing["netnames"].items():
        if name in marks and not net.get("hide_name"):
            named.add(name)
            for bit in net["bits"]:
                on_bit[bit].add(name)
    flops = {name: cell for name, cell in listing["cells"].items() if cell["type"] == "TRELLIS_FF"}
    if not flops:
        errors.append("flops.json lists no flop")
    errors += [f"{variable}: marked register not named in flops.json, so a merge cannot be ruled out"
               for variable in sorted(marked - named)]

    # The listing comes from a run of its own, so its marked flops must be the
    # final netlist's, kind by kind and source line by source line.
    def census(cells):
        return collections.Counter((cell["attributes"][CROSSING_MARK], cell["attributes"].get("src", "").split("|")[0])
                                   for cell in cells if cell["type"] == "TRELLIS_FF"
                                   and CROSSING_MARK in cell.get("attributes", {}))
    if census(flops.values()) != census(cell for name, cell in final.cells.items() if "$ioreg" not in name):
        errors.append("the marked flops of flops.json differ from those of the synthesized netlist")

    merges = []
    for name, cell in sorted(flops.items()):
        kept = cell.get("attributes", {}).get(CROSSING_MARK)
        registers = on_bit.get(cell["connections"]["Q"][0], set())
        if kept and not registers:
            errors.append(f"{name}: marked flop in flops.json without a register name")
        blocks = {register.rpartition(".")[0] for register in registers}
        if len(blocks) < 2 or (not kept and not registers & marked):
            continue
        kinds = set().union(*(marks[register] for register in registers))
        result = "pass" if kinds == {kept} and kept else "marks differ"
        text = ", ".join(f"`{register}` ({' or '.join(sorted(str(kind or 'no mark') for kind in marks[register]))})"
                         for register in sorted(registers))
        merges.append((text, kept or "", result))
        if result != "pass":
            errors.append(f"merged flop with {len(registers)} registers of {len(blocks)} blocks and marks "
                          f"{', '.join(sorted(str(kind or 'none') for kind in kinds))}: {', '.join(sorted(registers))}")
    return sorted(merges), errors


def second_stage_loads(graph, cell):
    routed = graph.routed
    bits = routed.cells[cell]["connections"].get("Q", [])
    loads = []
    for bit in bits:
        for name, pin in routed.sinks.get(bit, []):
            if routed.cells[name]["type"] != "TRELLIS_FF" or pin not in ("DI", "M"):
                return []
            loads.append(name)
    return loads


if __name__ == "__main__":
    main()
