#!/usr/bin/env python3
"""Write the map's tables into the documents and the testbench header, or check them."""
import argparse
import difflib
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vpuctl import regmap  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BEGIN = re.compile(r"^\.\. generated from host/vpuctl/map\.toml by host/gen_tables\.py: (.+)$")
END = ".. end of generated text"
HEADER = "tb/regmap.h"


# RST TABLES

def simple_table(headers, rows, wrap):
    """An RST simple table, the last column wrapped at wrap characters."""
    cells = []
    for row in rows:
        lines = textwrap.wrap(row[-1], wrap, break_long_words=False, break_on_hyphens=False) or [""]
        cells.append((row[:-1], lines))
    widths = [len(h) for h in headers]
    for head, lines in cells:
        for n, text in enumerate(head):
            widths[n] = max(widths[n], len(text))
        widths[-1] = max(widths[-1], *(len(line) for line in lines))
    rule = " ".join("=" * w for w in widths)

    def line(values):
        return " ".join(v.ljust(w) for v, w in zip(values, widths)).rstrip()

    out = [rule, line(headers), rule]
    for head, lines in cells:
        out.append(line(list(head) + [lines[0]]))
        for more in lines[1:]:
            out.append(line([""] * len(head) + [more]))
    out.append(rule)
    return out


def hex_text(value):
    return "" if value is None else f"{value:X}"


def register_rows(the_map, table, offsets):
    rows = []
    for entry in the_map.data["registers"]:
        if entry["table"] != table:
            continue
        repeat = entry.get("repeat")
        name, access = entry["name"], entry["access"]
        address = entry["address"] if not offsets else entry["address"] & 0xF
        text = f"0x{address:X}" if offsets else f"0x{address:03X}"
        if repeat and not offsets:
            last = address + (repeat["count"] - 1) * repeat["stride"]
            if repeat["count"] == 2:
                text = f"0x{address:03X}, 0x{last:03X}"
            else:
                text = f"0x{address:03X} to 0x{last:03X}"
                name = f"{name} 0 to {repeat['count'] - 1}"
        if access == "reserved":
            name, access = "reserved", ""
        reset = entry.get("reset")
        meaning = entry.get("meaning", "")
        for key, note in (("kept_through_loss", "kept through an input loss"),
                          ("power_on_only", "reset by power-on only")):
            if entry.get(key):
                meaning = f"{meaning}, {note}" if meaning else note
        rows.append([text, name, access, hex_text(reset), meaning])
    if not rows:
        raise regmap.MapError(f"no register in table {table!r}")
    return rows


def registers_block(the_map, table):
    offsets = table == "trace"
    headers = ["Offset" if offsets else "Address", "Name", "Type", "Reset", "Meaning"]
    return simple_table(headers, register_rows(the_map, table, offsets), 50)


def memory_regions_block(the_map):
    layout = the_map.layout()
    rows = []
    for region in the_map.data["memory"]["regions"]:
        rows.append([region["title"], region["channel"], f"``{region['row']}``",
                     f"``{region['row_words']}`` ({layout.row_words(region['name']):,})"])
    return simple_table(["Region", "Channel", "Row r starts at (word)", "Row length (words)"], rows, 40)


def memory_sizes_block(the_map):
    layout = the_map.layout()
    rows = [[f"``{name}``", f"``{formula}``", f"{layout.sizes[name]:,}"]
            for name, formula in the_map.data["memory"]["sizes"].items()]
    return simple_table(["Name", "Value", "Full size"], rows, 20)


def probe_block(the_map, unit):
    probe = the_map.probe(unit)
    rows, next_bit = [], 71
    for field in sorted(probe.fields, key=lambda f: -f.msb):
        if field.msb != next_bit:
            raise regmap.MapError(f"probe {probe.name}: bits {next_bit}:{field.msb + 1} have no field")
        rows.append([field.bits(), probe.texts[field.name]])
        next_bit = field.lsb - 1
    if next_bit >= 0:
        rows.append([f"{next_bit}:0" if next_bit else "0", "0"])
    return simple_table(["Bits", "Signal"], rows, 56)


def block(the_map, name):
    kind, _, what = name.partition(" ")
    if kind == "registers":
        return registers_block(the_map, what)
    if kind == "memory" and what == "regions":
        return memory_regions_block(the_map)
    if kind == "memory" and what == "sizes":
        return memory_sizes_block(the_map)
    if kind == "probe":
        return probe_block(the_map, what)
    raise regmap.MapError(f"unknown generated block {name!r}")


def fill(text, the_map, path):
    """The document with every generated block written anew."""
    lines = text.split("\n")
    out, n, seen = [], 0, []
    while n < len(lines):
        out.append(lines[n])
        match = BEGIN.match(lines[n])
        n += 1
        if not match:
            continue
        try:
            end = lines.index(END, n)
        except ValueError:
            raise regmap.MapError(f"{path}: block {match.group(1)!r} has no end line") from None
        out += [""] + block(the_map, match.group(1)) + ["", END]
        seen.append(match.group(1))
        n = end + 1
    return "\n".join(out), seen


# TESTBENCH HEADER

def header_text(the_map):
    out = ["// Generated by host/gen_tables.py from host/vpuctl/map.toml. Do not edit.",
           "#pragma once", "", "namespace reg {"]
    done = set()
    for register in the_map.registers:
        entry = register.entry
        symbol = f"{register.domain}_{register.base_name}".upper()
        if symbol in done:
            continue
        done.add(symbol)
        out.append(f"constexpr int {symbol} = 0x{register.address:04X};")
        if entry.get("repeat"):
            out.append(f"constexpr int {symbol}_STRIDE = 0x{entry['repeat']['stride']:X};")
            out.append(f"constexpr int {symbol}_COUNT = {entry['repeat']['count']};")
    out += ["}  // namespace reg", ""]
    return "\n".join(out)


# MAIN

DOCUMENTS = {
    "doc/interface.rst": {f"registers {t}" for t in
                          ("host", "trace", "capture", "memory", "core", "blender", "character", "tally", "i2c",
                           "output")},
    "doc/specification.rst": {"memory regions", "memory sizes", "probe capture", "probe memory", "probe core",
                              "probe output"},
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="report differences and write nothing")
    parser.add_argument("--root", default=ROOT, help="tree holding doc/ and tb/")
    parser.add_argument("--map", default=regmap.MAP_FILE)
    args = parser.parse_args()

    try:
        the_map = regmap.load(args.map)
        wanted = {}
        for relative, blocks in DOCUMENTS.items():
            path = os.path.join(args.root, relative)
            with open(path) as source:
                old = source.read()
            new, seen = fill(old, the_map, relative)
            missing = blocks - set(seen)
            if missing:
                raise regmap.MapError(f"{relative}: no generated block for {', '.join(sorted(missing))}")
            wanted[path] = (old, new)
        path = os.path.join(args.root, HEADER)
        old = open(path).read() if os.path.exists(path) else ""
        wanted[path] = (old, header_text(the_map))
    except (OSError, regmap.MapError) as error:
        print(f"gen_tables: {error}", file=sys.stderr)
        return 2

    differ = False
    for path, (old, new) in wanted.items():
        if old == new:
            continue
        differ = True
        relative = os.path.relpath(path, args.root)
        if args.check:
            sys.stdout.writelines(difflib.unified_diff(old.splitlines(True), new.splitlines(True),
                                                       f"{relative} (committed)", f"{relative} (from the map)"))
        else:
            with open(path, "w") as out:
                out.write(new)
            print(f"wrote {relative}")
    if args.check and differ:
        print("gen_tables: the documents or the testbench header differ from host/vpuctl/map.toml", file=sys.stderr)
        return 1
    if args.check:
        print(f"gen_tables: {len(wanted)} files agree with the map ({len(the_map.registers)} registers)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
