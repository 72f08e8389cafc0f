#!/usr/bin/env python3
import argparse
import json
import os
import re
import struct
import sys
import zlib

sys.dont_write_bytecode = True  # keep the source folder free of caches

from netlist import CheckError, fail, load_json
from timing import TimingGraph

TOOL = "collect"

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO"]
LABELS = {"TRELLIS_COMB": "LUT4 and carry halves (TRELLIS_COMB)", "TRELLIS_IO": "I/O"}

# Placement colours
DOMAIN_COLOURS = {"capture": (230, 120, 30), "core": (40, 150, 60), "memory": (40, 90, 220),
                  "output": (200, 40, 160), "host": (150, 110, 40)}
TYPE_COLOURS = {"TRELLIS_COMB": (170, 170, 170), "DP16KD": (0, 190, 200), "MULT18X18D": (220, 30, 30),
                "TRELLIS_IO": (0, 0, 0), "EHXPLLL": (250, 200, 0)}
REGION_COLOURS = {"capture": DOMAIN_COLOURS["capture"], "core": DOMAIN_COLOURS["core"],
                  "channel_a": DOMAIN_COLOURS["memory"], "channel_b": DOMAIN_COLOURS["memory"],
                  "output": DOMAIN_COLOURS["output"], "host": DOMAIN_COLOURS["host"]}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_placement(graph, path, regions, scale=4):
    cells = graph.routed.cells
    locations = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            locations[name] = (int(match.group(1)), int(match.group(2)))
    if not locations:
        raise CheckError("the routed netlist has no placed cells")
    columns = max(x for x, _ in locations.values()) + 1
    rows = max(y for _, y in locations.values()) + 1
    width, height = columns * scale, rows * scale
    pixels = bytearray([255]) * (width * height * 3)

    # Logic first, so that registers, memories and multipliers stay visible
    def order(name):
        kind = cells[name]["type"]
        return {"TRELLIS_COMB": 0, "TRELLIS_FF": 1}.get(kind, 2)

    for name in sorted(locations, key=order):
        kind = cells[name]["type"]
        colour = TYPE_COLOURS.get(kind)
        if kind == "TRELLIS_FF":
            colour = DOMAIN_COLOURS.get(graph.clock_of_pin.get((name, "CLK")), (90, 90, 90))
        if colour is None:
            continue
        x, y = locations[name]
        for dy in range(scale - 1):
            offset = ((y * scale + dy) * width + x * scale) * 3
            pixels[offset:offset + (scale - 1) * 3] = bytes(colour) * (scale - 1)

    # Region outlines
    def dot(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    for name, (x0, y0, x1, y1) in regions.items():
        colour = REGION_COLOURS.get(name, (0, 0, 0))
        left, top, right, bottom = x0 * scale, y0 * scale, (x1 + 1) * scale - 1, (y1 + 1) * scale - 1
        for x in range(left, right + 1):
            dot(x, top, colour)
            dot(x, bottom, colour)
        for y in range(top, bottom + 1):
            dot(left, y, colour)
            dot(right, y, colour)
    write_png(path, width, height, pixels)


def routed_pips(graph):
    """Programmable connections used by every net but the global clocks."""
    count = 0
    for name, net in graph.routed.module["netnames"].items():
        routing = net.get("attributes", {}).get("ROUTING", "")
        if routing and not name.startswith("$glbnet$"):
            count += sum(1 for pip in routing.split(";")[1::3] if pip)
    return count


def hold_slack(graph):
    arrival = graph.arrivals()
    worst = {}
    for cell, pin, domain, hold in graph.endpoints():
        entry = arrival.get((cell, pin), {}).get(domain)
        if entry is None:
            continue
        slack = entry[0] - hold
        if domain not in worst or slack < worst[domain][0]:
            worst[domain] = (slack, f"{cell}.{pin}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pnr", help="place-and-route folder")
    parser.add_argument("--png", required=True)
    parser.add_argument("--summary", required=True, help="JSON written for the run record")
    parser.add_argument("--regions", help="region outlines to draw instead of those of the run")
    args = parser.parse_args()

    try:
        report = load_json(f"{args.pnr}/report.json")
        graph = TimingGraph(f"{args.pnr}/routed.json", f"{args.pnr}/vpu.sdf")
        with open(f"{args.pnr}/pnr.log") as handle:
            log = handle.read()
        with open(f"{args.pnr}/seed") as handle:
            seed = handle.read().strip()
        with open(f"{args.pnr}/status") as handle:
            status = int(handle.read().strip())
        with open(f"{args.pnr}/seconds") as handle:
            seconds = int(handle.read().strip())
        regions = {}
        if os.path.exists(f"{args.pnr}/regions.json"):
            regions = load_json(f"{args.pnr}/regions.json")["regions"]
        outlines = load_json(args.regions)["regions"] if args.regions else regions
        placed = re.findall(r"wirelen = (\d+)", log)
        if not placed:
            raise CheckError(f"no placer wirelength in {args.pnr}/pnr.log")
        holds = hold_slack(graph)
        draw_placement(graph, args.png, outlines)
    except (CheckError, OSError, ValueError, KeyError) as error:
        fail(TOOL, error)

    utilisation = {LABELS.get(kind, kind): report["utilization"][kind] for kind in RESOURCES}
    clocks = {}
    for net, figures in report["fmax"].items():
        name = re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", net)
        clocks[name] = {"achieved": figures["achieved"], "constraint": figures["constraint"]}
    paths = []
    for path in report.get("critical_paths", []):
        delay = sum(step["delay"] for step in path["path"])
        start = path["path"][0]["from"]["cell"] if path["path"] else ""
        end = path["path"][-1]["to"]["cell"] if path["path"] else ""
        paths.append({"from": path["from"], "to": path["to"], "delay": delay, "start": start, "end": end})
    paths.sort(key=lambda p: -p["delay"])
    violations = re.findall(r"Hold/min time violation.*", log)
    summary = {
        "seed": seed, "status": status, "utilisation": utilisation, "clocks": clocks,
        "hold": {domain: {"slack": slack, "endpoint": where} for domain, (slack, where) in holds.items()},
        "hold_violations_reported": len(violations), "paths": paths[:5],
        "regions": regions, "seconds": seconds, "placed_wirelength": int(placed[-1]),
        "routed_pips": routed_pips(graph),
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"{TOOL}: seed {seed}, status {status}, " +
          ", ".join(f"{name} {figures['achieved']:.1f} MHz" for name, figures in sorted(clocks.items())))
    if status != 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
