#!/usr/bin/env python3
import argparse
import sys

sys.dont_write_bytecode = True  # keep the source folder free of caches

from netlist import PLL_OUTPUTS, PLL_TYPES, CheckError, Netlist, fail, package_pins, port_bits, read_lpf

TOOL = "check_constraints"

# Clock frequencies in MHz, from the clock table of the architecture
CLOCKS = {
    "ref_clk": 27.0,
    "vin_clk": 74.25,
    "core_clk": 54.0,
    "mem_clk": 135.0,
    "sda_clk_shifted": 135.0,
    "sdb_clk_shifted": 135.0,
    "vid_clk_aligned": 74.25,
    "vid_clk_fast": 148.5,
    "usb_clk": 60.0,
}

BANK_STANDARD = {0: "LVCMOS18", 1: "LVCMOS18", 2: "LVCMOS33", 3: "LVCMOS33",
                 6: "LVCMOS33", 7: "LVCMOS33", 8: "LVCMOS33"}

# Banks of each interface, by port prefix
# The first matching prefix decides
INTERFACE_BANKS = [
    ("sda_cke", {8}),
    ("vin_", {0}), ("i2c_", {0}),
    ("vout_", {1}), ("ref_clk", {1}), ("reset_n", {1}),
    ("sda_", {6, 7}), ("sdb_", {2, 3}), ("usb_", {6, 8}),
]

# Pins with a fixed function
CLOCK_SITES = {"vin_clk": ("PCLK", 0), "usb_clk": ("PCLK", 6), "ref_clk": ("URC_GPLL1T_IN", 1)}

# Bank 8 pins that the SPI flash needs for configuration
CONFIG_PINS = ("SN/", "D0/", "D1/", "D2/", "D3/")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized JSON of the FPGA top")
    parser.add_argument("--lpf", default="fpga/vpu.lpf")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        locate, iotype, frequency = read_lpf(args.lpf)
        pins = package_pins()
    except (CheckError, OSError, ValueError, KeyError) as error:
        fail(TOOL, error)

    errors = []
    ports = port_bits(netlist)
    if not ports:
        errors.append("the netlist has no top ports")

    # EVERY PORT PLACED AND TYPED
    for port in sorted(ports):
        if port not in locate:
            errors.append(f"{port}: no LOCATE")
        if port not in iotype:
            errors.append(f"{port}: no IO_TYPE")
    for port in sorted(set(locate) | set(iotype)):
        if port not in ports:
            errors.append(f"{port}: constrained but not a top port")

    # SITES AND BANKS
    used = {}
    for port, site in sorted(locate.items()):
        if site not in pins:
            errors.append(f"{port}: site {site} is not a user pin of the package")
            continue
        if site in used:
            errors.append(f"{port}: site {site} already taken by {used[site]}")
        used[site] = port
        bank = pins[site]["bank"]
        function = pins[site]["function"]
        standard = iotype.get(port)
        if standard and standard != BANK_STANDARD.get(bank):
            errors.append(f"{port}: {standard} on bank {bank}, which is {BANK_STANDARD.get(bank)}")
        if bank == 8 and function.startswith(CONFIG_PINS):
            errors.append(f"{port}: {site} is configuration pin {function}")
        for prefix, banks in INTERFACE_BANKS:
            if port.startswith(prefix):
                if bank not in banks:
                    errors.append(f"{port}: bank {bank}, expected {sorted(banks)}")
                break
        if port in CLOCK_SITES:
            wanted, wanted_bank = CLOCK_SITES[port]
            if wanted not in function or bank != wanted_bank:
                errors.append(f"{port}: {site} ({function or 'plain'}, bank {bank}) "
                              f"is not a {wanted} pin of bank {wanted_bank}")

    # CLOCK FREQUENCIES
    # Every PLL output and every source of a clock pin, the PLL inputs included
    names = {name for name in netlist.module["netnames"]} | set(netlist.ports)
    found = set()
    for name, cell in netlist.cells.items():
        clock_inputs = netlist.clock_pins(name)
        if cell["type"] in PLL_TYPES:
            for pin, bits in cell["connections"].items():
                if pin in PLL_OUTPUTS and bits and not isinstance(bits[0], str):
                    found.add(netlist.net_name(bits[0]))
            clock_inputs = ["CLKI"]
        for pin in clock_inputs:
            kind, source, _ = netlist.trace_clock(cell["connections"][pin][0])
            if kind in ("pll", "port"):
                found.add(source)
    if not found:
        errors.append("no clock found in the netlist")
    for clock in sorted(found - set(CLOCKS)):
        errors.append(f"clock {clock}: not in the clock table of this check")
    for clock, mhz in CLOCKS.items():
        if clock not in frequency:
            errors.append(f"clock {clock}: no FREQUENCY")
        elif abs(frequency[clock] - mhz) > 1e-6:
            errors.append(f"clock {clock}: FREQUENCY {frequency[clock]} MHz, expected {mhz} MHz")
        if clock not in names:
            errors.append(f"clock {clock}: no such net in the netlist")
    for clock in frequency:
        if clock not in CLOCKS:
            errors.append(f"FREQUENCY on {clock}, which is not a clock of the design")

    # REPORT
    for bank in sorted(BANK_STANDARD):
        count = sum(1 for site in used if pins[site]["bank"] == bank)
        total = sum(1 for pin in pins.values() if pin["bank"] == bank)
        print(f"bank {bank}: {count:3d} of {total:3d} pins, {BANK_STANDARD[bank]}")
    if errors:
        for error in errors[:60]:
            print(f"{TOOL}: {error}", file=sys.stderr)
        fail(TOOL, f"{len(errors)} constraint errors")
    print(f"{TOOL}: PASS, {len(ports)} port bits, {len(frequency)} clocks, {len(found)} found in the netlist")


if __name__ == "__main__":
    main()
