"""Clock-gate enables on the routed design: fanout and worst path of every enable register."""
import argparse
import collections
import sys

from netlist import CheckError, fail, read_lpf
from timing import DOMAINS, Identity, TimingGraph

TOOL = "report_gates"
ENABLE = r"gate_en(\[\d+\])?$"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed JSON written by nextpnr")
    parser.add_argument("sdf", help="SDF written by nextpnr")
    parser.add_argument("synthesized", help="synthesized JSON, for register names")
    parser.add_argument("--lpf", default="fpga/vpu.lpf")
    parser.add_argument("--report", required=True)
    parser.add_argument("--pattern", default=ENABLE, help="register names of the enables")
    args = parser.parse_args()

    try:
        _, _, frequency = read_lpf(args.lpf)
        graph = TimingGraph(args.routed, args.sdf)
        identity = Identity(args.synthesized)
    except (CheckError, OSError, ValueError, KeyError) as error:
        fail(TOOL, error)

    periods = {}
    for net, domain in DOMAINS.items():
        if net in frequency:
            periods[domain] = min(periods.get(domain, 1e9), 1000.0 / frequency[net])

    # ENABLE REGISTERS AND THEIR FANOUT
    # Registers are found by the names of their outputs in the synthesized
    # netlist, whose cell names the routed design keeps.
    enables = {cell: name for cell, name in identity.netlist.registers_named(args.pattern).values()
               if graph.routed.cells.get(cell, {}).get("type") == "TRELLIS_FF"}
    if not enables:
        fail(TOOL, "no clock-gate enable register (a name with gate_en) in the routed design")
    fanout = {}
    for name in enables:
        bits = graph.routed.cells[name]["connections"].get("Q", [])
        fanout[name] = sum(len(graph.routed.sinks.get(bit, [])) for bit in bits if not isinstance(bit, str))

    # WORST PATH FROM EACH ENABLE, IN ITS OWN DOMAIN
    domain_of = {name: graph.clock_of_pin.get((name, "CLK")) for name in enables}
    try:
        arrival = graph.arrivals(launch_only=set(enables))
        endpoints = list(graph.endpoints())
    except CheckError as error:
        fail(TOOL, error)
    worst = {}
    reached = collections.Counter()
    for cell, pin, domain, setup in endpoints:
        entry = arrival.get((cell, pin), {}).get("selected")
        if entry is None or domain not in periods:
            continue
        _, late, sources = entry
        for source in sources:
            if domain_of[source] != domain:
                continue
            slack = periods[domain] - late - setup
            reached[source] += 1
            if source not in worst or slack < worst[source][0]:
                worst[source] = (slack, late + setup, f"{cell}.{pin}")

    lines = ["| Enable register | Domain | Fanout | Endpoints | Worst path (ns) | Slack (ns) | Endpoint |",
             "|---|---|---|---|---|---|---|"]
    errors = []
    for name in sorted(enables, key=lambda n: enables[n]):
        if name not in worst:
            errors.append(f"{enables[name]} reaches no register of its domain {domain_of[name]}")
            lines.append(f"| {enables[name]} | {domain_of[name]} | {fanout[name]} | 0 | - | - | - |")
            continue
        slack, delay, endpoint = worst[name]
        if slack < 0:
            errors.append(f"{enables[name]} misses by {-slack:.3f} ns at {endpoint}")
        lines.append(f"| {enables[name]} | {domain_of[name]} | {fanout[name]} | {reached[name]} | {delay:.3f} | "
                     f"{slack:.3f} | "
                     f"{endpoint} |")
    total = sum(fanout.values())
    slacks = [worst[n][0] for n in worst]
    lines += ["", f"{len(enables)} enable registers, {total} loads in all, worst slack "
              f"{min(slacks):.3f} ns" if slacks else f"{len(enables)} enable registers, no path"]
    lines += ["", "Delays are routed SDF figures without clock skew."]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{TOOL}: {len(enables)} enable registers, {total} loads, worst slack "
          f"{min(slacks) if slacks else float('nan'):.3f} ns")
    if errors:
        for error in errors:
            print(f"{TOOL}: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
