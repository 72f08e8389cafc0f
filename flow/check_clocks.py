#!/usr/bin/env python3
import argparse
import collections
import sys

sys.dont_write_bytecode = True  # keep the source folder free of caches

from netlist import CheckError, Netlist, fail, package_pins, read_lpf

TOOL = "check_clocks"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized JSON")
    parser.add_argument("--lpf", default="fpga/vpu.lpf")
    parser.add_argument("--database", default=None)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        locate, _, _ = read_lpf(args.lpf)
        pins = package_pins(args.database) if args.database else package_pins()
    except (CheckError, OSError, ValueError, KeyError) as error:
        fail(TOOL, error)

    # CLOCK PINS OF EVERY CELL
    errors = []
    sources = collections.Counter()
    clocked = 0
    for name, cell in netlist.cells.items():
        pins_to_trace = netlist.clock_pins(name)
        if cell["type"] == "EHXPLLL":
            pins_to_trace = ["CLKI"]
        for pin in pins_to_trace:
            bit = cell["connections"][pin][0]
            kind, source, path = netlist.trace_clock(bit)
            clocked += 1
            if kind == "constant" or (kind == "undriven" and cell["type"] != "TRELLIS_FF"):
                continue
            if kind == "pll":
                if cell["type"] == "EHXPLLL":
                    errors.append(f"{name}.{pin}: PLL reference taken from another PLL ({source})")
                sources[f"PLL output {source}"] += 1
            elif kind == "port":
                site = locate.get(source)
                function = pins.get(site, {}).get("function", "")
                if "PCLK" not in function and "GPLL" not in function:
                    errors.append(f"{name}.{pin} ({cell['type']}): clock from port {source} on "
                                  f"{site or 'no site'}, which is not a clock input pin")
                sources[f"clock pin {source} ({site} {function})"] += 1
            else:
                errors.append(f"{name}.{pin} ({cell['type']}): clock driven by {kind} {source}")

    # CLOCK-GATE ENABLES
    # The FPGA gate wrapper hands its enable register straight to the clock
    # enables. A register loaded from that enable would open the gated flops
    # one clock after the silicon gate, so no flop may take it as its data.
    enables = set(netlist.registers_named(r"gate_en$"))
    if not enables:
        errors.append("no clock-gate enable register (a name with gate_en) in the netlist")
    # A synchronizer of another clock that takes the enable as a level is a
    # crossing, which the crossing check judges, not a copy.
    def clock_of(cell_name):
        bits = netlist.cells[cell_name]["connections"].get("CLK", [])
        return netlist.trace_clock(bits[0])[1] if bits else None

    for bit in sorted(enables):
        own_clock = clock_of(netlist.driver[bit][0])
        for cell_name, pin in netlist.sinks.get(bit, []):
            if netlist.cells[cell_name]["type"] == "TRELLIS_FF" and pin == "DI" \
                    and clock_of(cell_name) == own_clock:
                errors.append(f"{cell_name}: registered copy of the gate enable {netlist.net_name(bit)}")

    # REPORT
    if clocked == 0:
        errors.append("no clocked cell found in the netlist")
    for source, count in sorted(sources.items()):
        print(f"{count:8d}  {source}")
    if errors:
        for error in errors[:50]:
            print(f"{TOOL}: {error}", file=sys.stderr)
        fail(TOOL, f"{len(errors)} faults in clock pins or gate enables")
    print(f"{TOOL}: PASS, {clocked} clock pins traced, {len(enables)} gate enable registers")


if __name__ == "__main__":
    main()
