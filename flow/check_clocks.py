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

    # REPORT
    if clocked == 0:
        errors.append("no clocked cell found in the netlist")
    for source, count in sorted(sources.items()):
        print(f"{count:8d}  {source}")
    if errors:
        for error in errors[:50]:
            print(f"{TOOL}: {error}", file=sys.stderr)
        fail(TOOL, f"{len(errors)} clock pins not driven from a PLL output or clock pin")
    print(f"{TOOL}: PASS, {clocked} clock pins traced")


if __name__ == "__main__":
    main()
