#!/usr/bin/env python3
import argparse
import json
import os
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

# IO standard of each bank
BANK_STANDARD = {0: "LVCMOS18", 1: "LVCMOS18", 2: "LVCMOS33", 3: "LVCMOS33",
                 6: "LVCMOS33", 7: "LVCMOS33", 8: "LVCMOS33"}

# Bank 8 carries the configuration flash. Only these user pins are free of
# the SPI master port (SN/CSN, D0 to D3) and of the flash hold pin.
BANK8_USER = ["D7/IO7", "D6/IO6", "D5/MISO2/IO5", "D4/MOSI2/IO4", "CS1N", "WRITEN"]

# Clocks: name, LPF object, frequency in MHz, source for the pinout
CLOCKS = [
    ("ref_clk", "PORT", "27", "board reference"),
    ("vin_clk", "PORT", "74.25", "receiver pixel clock"),
    ("core_clk", "NET", "54", "PLL_SYS CLKOS3"),
    ("mem_clk", "NET", "135", "PLL_SYS CLKOP"),
    ("sda_clk_shifted", "NET", "135", "PLL_SYS CLKOS"),
    ("sdb_clk_shifted", "NET", "135", "PLL_SYS CLKOS2"),
    ("vid_clk_aligned", "NET", "74.25", "PLL_VID CLKOS"),
    ("vid_clk_fast", "NET", "148.5", "PLL_VID CLKOP"),
    ("usb_clk", "PORT", "60", "USB bridge clock"),
]

# Pin groups in placement order: interface, port, width, direction, bank,
# fixed pin function or the pin row/column the group is kept close to.
GROUPS = [
    ("Video in", "vin_clk", 1, "in", 0, "PCLKT0_0"),
    ("Video in", "vin_data", 20, "in", 0, ("col", 65)),
    ("I2C", "i2c_scl", 1, "inout", 0, ("col", 4)),
    ("I2C", "i2c_sda", 1, "inout", 0, ("col", 4)),

    ("Reference and reset", "ref_clk", 1, "in", 1, "URC_GPLL1T_IN"),
    ("Video out", "vout_pixel_clk", 1, "out", 1, ("col", 100)),
    ("Video out", "vout_data", 20, "out", 1, ("col", 100)),
    ("Reference and reset", "reset_n", 1, "in", 1, ("col", 69)),

    ("USB FIFO bridge", "usb_clk", 1, "in", 6, "PCLKT6_0"),
    ("USB FIFO bridge", "usb_rxf_n", 1, "in", 6, ("row", 95)),
    ("USB FIFO bridge", "usb_txe_n", 1, "in", 6, ("row", 95)),
    ("USB FIFO bridge", "usb_oe_n", 1, "out", 6, ("row", 95)),
    ("USB FIFO bridge", "usb_d[4:0]", 5, "inout", 6, ("row", 95)),
    ("USB FIFO bridge", "usb_d[7:5]", 3, "inout", 8, ("col", 0)),
    ("USB FIFO bridge", "usb_rd_n", 1, "out", 8, ("col", 0)),
    ("USB FIFO bridge", "usb_wr_n", 1, "out", 8, ("col", 0)),
    # The WRITEN pin has neither an input delay nor I/O registers, so it takes
    # the SDRAM A clock enable, which is static after initialisation.
    ("SDRAM A", "sda_cke", 1, "out", 8, ("col", 0)),

    ("SDRAM A", "sda_dq", 32, "inout", 7, ("row", 47)),
    ("SDRAM A", "sda_clk", 1, "out", 6, ("row", 47)),
    ("SDRAM A", "sda_cs_n", 1, "out", 6, ("row", 47)),
    ("SDRAM A", "sda_ras_n", 1, "out", 6, ("row", 47)),
    ("SDRAM A", "sda_cas_n", 1, "out", 6, ("row", 47)),
    ("SDRAM A", "sda_we_n", 1, "out", 6, ("row", 47)),
    ("SDRAM A", "sda_ba", 2, "out", 6, ("row", 47)),
    ("SDRAM A", "sda_addr", 13, "out", 6, ("row", 47)),
    ("SDRAM A", "sda_dqm", 4, "out", 6, ("row", 47)),

    ("SDRAM B", "sdb_dq", 32, "inout", 2, ("row", 47)),
    ("SDRAM B", "sdb_clk", 1, "out", 3, ("row", 47)),
    ("SDRAM B", "sdb_cke", 1, "out", 3, ("row", 47)),
    ("SDRAM B", "sdb_cs_n", 1, "out", 3, ("row", 47)),
    ("SDRAM B", "sdb_ras_n", 1, "out", 3, ("row", 47)),
    ("SDRAM B", "sdb_cas_n", 1, "out", 3, ("row", 47)),
    ("SDRAM B", "sdb_we_n", 1, "out", 3, ("row", 47)),
    ("SDRAM B", "sdb_ba", 2, "out", 3, ("row", 47)),
    ("SDRAM B", "sdb_addr", 13, "out", 3, ("row", 47)),
    ("SDRAM B", "sdb_dqm", 4, "out", 3, ("row", 47)),
]


def load_pins(path):
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = []
    for name, location in database["packages"][PACKAGE].items():
        meta = metadata[(location["row"], location["col"], location["pio"])]
        pins.append({"pin": name, "bank": meta["bank"], "function": meta.get("function", ""),
                     "row": location["row"], "col": location["col"], "pio": location["pio"]})
    return pins


def port_bits(port, width):
    if "[" in port:
        base, span = port.rstrip("]").split("[")
        high, low = (int(x) for x in span.split(":"))
        return [f"{base}[{i}]" for i in range(low, high + 1)]
    if width == 1:
        return [port]
    return [f"{port}[{i}]" for i in range(width)]


def assign(pins):
    free = {}
    for pin in pins:
        if pin["bank"] == 8 and pin["function"] not in BANK8_USER:
            continue
        free.setdefault(pin["bank"], []).append(pin)

    placed = []
    for interface, port, width, direction, bank, where in GROUPS:
        bits = port_bits(port, width)
        candidates = free.get(bank, [])
        if isinstance(where, str):
            chosen = [p for p in candidates if p["function"] == where]
            if len(chosen) != 1 or width != 1:
                sys.exit(f"pinplan: no single {where} pin in bank {bank} for {port}")
        else:
            axis, target = where
            # Pins with a clock or PLL function are used last.
            ranked = sorted(candidates, key=lambda p: (p["function"] != "" and bank != 8,
                                                      abs(p[axis] - target), p["row"], p["col"], p["pio"]))
            chosen = ranked[:len(bits)]
            if len(chosen) < len(bits):
                sys.exit(f"pinplan: bank {bank} is out of pins at {port}")
            chosen.sort(key=lambda p: (p["row"], p["col"], p["pio"]))
        for bit, pin in zip(bits, chosen):
            candidates.remove(pin)
            placed.append({"port": bit, "interface": interface, "direction": direction,
                           "standard": BANK_STANDARD[bank], **pin})
    return placed


def write_lpf(placed, path):
    lines = ["# Generated by flow/pinplan.py from the Trellis I/O database. Do not edit.", "",
             "# CLOCKS"]
    for name, kind, mhz, _ in CLOCKS:
        lines.append(f'FREQUENCY {kind} "{name}" {mhz} MHz;')
    interface = None
    for entry in placed:
        if entry["interface"] != interface:
            interface = entry["interface"]
            lines += ["", f"# {interface.upper()}"]
        lines.append(f'LOCATE COMP "{entry["port"]}" SITE "{entry["pin"]}";')
        lines.append(f'IOBUF PORT "{entry["port"]}" IO_TYPE={entry["standard"]};')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_rst(placed, pins, path):
    def table(header, rows):
        widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
        rule = " ".join("=" * w for w in widths)
        out = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
        out += [" ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
        return out + [rule]

    bonded = {}
    for pin in pins:
        bonded[pin["bank"]] = bonded.get(pin["bank"], 0) + 1
    used = {}
    for entry in placed:
        used[entry["bank"]] = used.get(entry["bank"], 0) + 1

    usb = {}
    for entry in placed:
        if entry["port"].startswith("usb_"):
            usb[entry["bank"]] = usb.get(entry["bank"], 0) + 1
    writen = [e["port"] for e in placed if e["function"] == "WRITEN"]
    if sorted(usb) != [6, 8] or len(writen) != 1:
        sys.exit("pinplan: the USB bridge must span banks 6 and 8 and one port must take WRITEN")
    pin_of = {e["port"]: e for e in placed}

    lines = [".. Generated by flow/pinplan.py from the Trellis I/O database. Do not edit.", "",
             "Pinout", "======", "",
             f"The LFE5U-85F in the CABGA381 package has {len(pins)} user pins, and the design",
             f"uses {len(placed)}. The 1.8 V video ports are placed on banks 0 and 1 and the",
             "3.3 V memories on banks 7, 6, 2 and 3, so the two standards never share a",
             f"bank. The USB bridge takes {usb[6]} pins of bank 6 and {usb[8]} of bank 8, where only",
             "the pins that the SPI flash does not use for configuration are free. The",
             "WRITEN pin of bank 8 has neither an input delay nor I/O registers. Every",
             "data and flag input of the video and USB ports goes through a fixed input",
             f"delay, so WRITEN takes ``{writen[0]}``, which is static after initialisation.", "",
             "Clocks", "------", "",
             "Every clock input and every PLL output has a FREQUENCY constraint in",
             "``fpga/vpu.lpf``. The SDRAM clock pins are driven by ODDRX1F cells from",
             "``sda_clk_shifted`` and ``sdb_clk_shifted``.", ""]
    lines += table(["Clock", "Object", "Pin", "MHz", "Source"],
                   [[name, kind, pin_of[name]["pin"] if kind == "PORT" else "", mhz, source]
                    for name, kind, mhz, source in CLOCKS])
    lines += ["", "Banks", "-----", ""]
    lines += table(["Bank", "VCCIO", "Used", "Bonded"],
                   [[b, "1.8 V" if BANK_STANDARD[b] == "LVCMOS18" else "3.3 V", used.get(b, 0), bonded[b]]
                    for b in sorted(bonded)] + [["all", "", len(placed), len(pins)]])
    lines += ["", "Pins", "----", ""]
    lines += table(["Port", "Pin", "Bank", "IO standard", "Direction"],
                   [[e["port"], e["pin"], e["bank"], e["standard"], e["direction"]] for e in placed])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--lpf", default="fpga/vpu.lpf")
    parser.add_argument("--rst", default="doc/pinout.rst")
    args = parser.parse_args()
    if not os.path.exists(args.database):
        sys.exit(f"pinplan: {args.database} not found")
    pins = load_pins(args.database)
    placed = assign(pins)
    write_lpf(placed, args.lpf)
    write_rst(placed, pins, args.rst)


if __name__ == "__main__":
    main()
