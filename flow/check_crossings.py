#!/usr/bin/env python3
import argparse
import collections
import sys

sys.dont_write_bytecode = True  # keep the source folder free of caches

from netlist import CheckError, fail, read_lpf
from timing import DOMAINS, Identity, TimingGraph

TOOL = "check_crossings"

FIFO_KINDS = {"Gray pointer", "FIFO storage", "FIFO clear", "FIFO RAM"}
FIFO_RETURN = {"Gray pointer", "FIFO clear"}
REGISTER_KINDS = {"synchronizer", "handshake payload"}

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
# Each trace unit sends its held record and its ring back to the host
for domain in ("capture", "memory", "core", "output"):
    TABLE[(domain, "host")] = TABLE[(domain, "host")] | {"held payload", "trace ring"}

# Inputs sampled by the clock of their own interface
PORT_DOMAINS = [("vin_data", "capture"), ("usb_", "host"), ("sda_dq", "memory"), ("sdb_dq", "memory")]

# Request payloads are captured inside the slave, acknowledge payloads leave
# it. A trace unit's ARM and STOP settings leave its request module.
PAYLOAD_MODULES = {"vpu_reg_slave", "trace_request"}
BOUNDED = {"Gray pointer", "FIFO storage", "handshake payload", "held payload"}

# A trace recorder's record is captured in the host's record module, which
# takes it only while the recorder cannot change it.
HELD_ORIGIN, HELD_MODULE = "trace_recorder", "trace_record"

# Dual-clock block RAMs, named by the module that drives their read address
RAM_KINDS = {"vpu_dcfifo": "FIFO RAM", "trace_host": "trace ring"}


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
    parser.add_argument("routed", help="routed JSON written by nextpnr")
    parser.add_argument("sdf", help="SDF written by nextpnr")
    parser.add_argument("synthesized", help="synthesized JSON, for register names")
    parser.add_argument("--lpf", default="fpga/vpu.lpf")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        _, _, frequency = read_lpf(args.lpf)
        graph = TimingGraph(args.routed, args.sdf)
        identity = Identity(args.synthesized)
        arrival = graph.arrivals()
        endpoints = list(graph.endpoints())
    except (CheckError, OSError, ValueError, KeyError) as error:
        fail(TOOL, error)

    errors = [f"clock not in the domain table: {clock}" for clock in sorted(graph.unknown_clocks)]
    period = {}
    for net, domain in DOMAINS.items():
        if net in frequency:
            period[domain] = min(period.get(domain, 1e9), 1000.0 / frequency[net])
    if not endpoints:
        errors.append("no register inputs found in the SDF")

    # CROSSINGS AT EVERY REGISTER INPUT
    buses = collections.defaultdict(list)
    for cell, pin, target, _ in endpoints:
        for source, (_, late, launchers) in arrival.get((cell, pin), {}).items():
            if source == target:
                continue
            module, instance, variable = identity.lookup(cell)
            origins = sorted({identity.lookup(name) if not name.startswith(("port ", "pll")) else
                              (name, "", "") for name in launchers})
            parent = identity.module_of(instance.rpartition(".")[0])

            if module == "vpu_reset_sync":
                kind = "reset synchronizer"
            elif module == "vpu_sync" and parent == "vpu_dcfifo":
                kind = "Gray pointer"
            elif module == "vpu_sync" and parent == "vpu_fifo_clear":
                kind = "FIFO clear"
            elif module == "vpu_sync":
                kind = "synchronizer"
            elif all(m == "vpu_dcfifo" and v.startswith("slots") for m, _, v in origins):
                kind = "FIFO storage"
            elif module in PAYLOAD_MODULES or all(m in PAYLOAD_MODULES for m, _, _ in origins):
                kind = "handshake payload"
            elif module == HELD_MODULE and all(m == HELD_ORIGIN for m, _, _ in origins):
                kind = "held payload"
            else:
                kind = "unsynchronized"

            allowed = source_domain_allowed(source, target, kind)
            if allowed is None:
                continue
            if kind in ("synchronizer", "Gray pointer", "FIFO clear"):
                loads = second_stage_loads(graph, cell)
                if not loads or any(identity.lookup(load)[0] != module or
                                    graph.clock_of_pin.get((load, "CLK")) != target for load in loads):
                    errors.append(f"{instance}: first stage {cell} does not feed a second stage of its own")
            if kind in ("synchronizer", "Gray pointer", "FIFO clear"):
                driver = graph.driver_of.get((cell, pin), ("", ""))[0]
                if graph.routed.cells.get(driver, {}).get("type") not in ("TRELLIS_FF", "TRELLIS_IO", "IOLOGIC",
                                                                          "SIOLOGIC"):
                    errors.append(f"{instance}: synchronizer input {cell}.{pin} is not taken straight "
                                  f"from a register")

            # One trace unit sits in each domain, and synthesis keeps few names
            # of its registers, so its payloads are grouped by domain.
            if kind in ("Gray pointer",):
                bus = (kind, source, target, instance)
            elif kind == "held payload":
                bus = (kind, source, target, "trace record")
            elif kind == "handshake payload" and all(m == "trace_request" for m, _, _ in origins):
                bus = (kind, source, target, "trace request")
            elif kind in BOUNDED:
                bus = (kind, source, target, " ".join(sorted({f"{i}.{v}" for _, i, v in origins})))
            elif kind == "unsynchronized":
                bus = (kind, source, target, f"{instance}.{variable}" if instance else cell)
            else:
                bus = (kind, source, target, instance)
            buses[bus].append((cell, pin, late, allowed, origins))

    # DUAL-CLOCK BLOCK RAMS
    # The RAM itself carries the data across, so no net shows it. Each block
    # with its ports in two domains is listed under the module that drives
    # its read address, which decides when a word may be read.
    for cell, kind, source, target, name in dual_clock_rams(graph, identity, arrival, errors):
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

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        if errors:
            handle.write("\nFailures:\n\n" + "\n".join(f"- {error}" for error in errors) + "\n")
    print(f"{TOOL}: {sum(counts.values())} crossings, " +
          ", ".join(f"{count} {result}" for result, count in sorted(counts.items())))
    if errors:
        for error in errors[:40]:
            print(f"{TOOL}: {error}", file=sys.stderr)
        fail(TOOL, f"{len(errors)} crossing errors, report in {args.report}")
    print(f"{TOOL}: PASS, report in {args.report}")


def dual_clock_rams(graph, identity, arrival, errors):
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
        modules = {identity.lookup(name)[0] for name in drivers}
        kinds = {RAM_KINDS.get(module, "unsynchronized") for module in modules}
        kind = kinds.pop() if len(kinds) == 1 else "unsynchronized"
        # A trace ring is eight wrappers in the unit's generate loop
        wrapper = cell.rsplit(".mem.", 1)[0]
        yield cell, kind, source, target, wrapper.rsplit(".", 2)[0] if kind == "trace ring" else wrapper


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
