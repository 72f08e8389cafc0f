import json
import os
import re
import sys

# REGIONS
# Rectangles in tile coordinates (x0, y0, x1, y1), both corners included, with
# y = 0 at the top edge. Logic tiles run from 2 to 124 in x and 2 to 93 in y.
# Block RAM rows are y = 22, 46, 70 and 82, multiplier rows y = 10, 34 and 58,
# so every region that holds RAMs or multipliers spans one of those rows.
REGIONS = {
    "capture":   ((2, 2, 62, 33),    ["vpu.capture.", "vpu.capture_fifo.", "vpu.g_trace[0]."]),
    "output":    ((64, 2, 124, 33),  ["vpu.output_unit.", "vpu.g_trace[3]."]),
    "channel_a": ((2, 2, 41, 93),    ["vpu.channel_a.", "vpu.g_bridge_a[", "vpu.writer.", "vpu.g_trace[1]."]),
    "channel_b": ((85, 2, 124, 93),  ["vpu.channel_b.", "vpu.g_bridge_b["]),
    "core":      ((26, 12, 100, 93), ["vpu.deinterlacer.", "vpu.mixer.", "vpu.control.", "vpu.frame_out.",
                                      "vpu.sdi_setup.", "vpu.g_trace[2]."]),
    "host":      ((2, 62, 41, 93),   ["vpu.host."]),
}

KEPT = []                                       # committed set, used when REGIONS is "kept"

PLACEABLE = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}
CARRY_PORTS = ("FCI", "FCO")


def selected(setting):
    words = setting.replace(",", " ").split()
    if words == ["none"]:
        return []
    if words == ["kept"]:
        return list(KEPT)
    if words == ["all"]:
        return list(REGIONS)
    unknown = [word for word in words if word not in REGIONS]
    if unknown or not words:
        raise ValueError(f"unknown region set '{setting}'")
    return words


def region_of(name, names):
    for region in names:
        if any(name.startswith(prefix) for prefix in REGIONS[region][1]):
            return region
    return None


# CONSTRAIN, RUN BY NEXTPNR BEFORE PLACEMENT
def constrain(ctx, names, path):
    cells = {}
    for name, cell in ctx.cells:
        if cell.type in PLACEABLE and cell.bel is None:
            cells[name] = cell

    # A carry chain or a distributed RAM is placed as one cluster, so every
    # member takes one region even when synthesis named it after another
    # module's net.
    parent = {name: name for name in cells}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    def join(first, second):
        if first in parent and second in parent:
            parent[root(first)] = root(second)

    for name, cell in cells.items():
        base, mark, suffix = name.rpartition("$")
        if mark and re.fullmatch(r"CCU2_COMB[01]|RAMW_SLICE|DPRAM[01]|SLICE[01]", suffix) and base:
            join(name, base)
        for port_name, port in cell.ports:
            if port_name in CARRY_PORTS and port.net is not None:
                if port.net.driver.cell is not None:
                    join(name, port.net.driver.cell.name)
                for user in port.net.users:
                    join(name, user.cell.name)

    votes = {}
    for name in cells:
        region = region_of(name, names)
        if region:
            tally = votes.setdefault(root(name), {})
            tally[region] = tally.get(region, 0) + 1

    for region in names:
        x0, y0, x1, y1 = REGIONS[region][0]
        ctx.createRectangularRegion(region, x0, y0, x1, y1)

    assignment = {}
    for name in cells:
        tally = votes.get(root(name))
        if tally:
            region = max(sorted(tally), key=tally.get)
            ctx.constrainCellToRegion(name, region)
            assignment[name] = region

    counts = {region: 0 for region in names}
    for region in assignment.values():
        counts[region] += 1
    for region in names:
        print(f"Info: region {region} {REGIONS[region][0]} holds {counts[region]} cells")
    with open(path, "w") as handle:
        json.dump({"regions": {region: REGIONS[region][0] for region in names}, "cells": assignment}, handle)


def inside(box, x, y):
    x0, y0, x1, y1 = box
    return x0 <= x <= x1 and y0 <= y <= y1


def clustered(cell):
    if re.search(r"\$(CCU2_COMB[01]|RAMW_SLICE|DPRAM[01]|SLICE[01])$", cell.name):
        return True
    for port_name, port in cell.ports:
        if port_name in CARRY_PORTS and port.net is not None:
            return True
    return False


# REPAIR, RUN BY NEXTPNR BEFORE ROUTING
# The refinement after HeAP leaves a few dozen constrained cells just outside
# their regions, so each one is moved back to the nearest free legal bel of
# its region before routing. Clustered cells cannot move alone and are left
# for the check to report.
def repair(ctx, path):
    with open(path) as handle:
        saved = json.load(handle)
    boxes = saved["regions"]
    leaked = []
    for name, region in saved["cells"].items():
        loc = ctx.getBelLocation(ctx.cells[name].bel)
        if not inside(boxes[region], loc.x, loc.y):
            leaked.append((name, region))
    print(f"Info: {len(leaked)} constrained cells outside their regions after placement")
    if not leaked:
        return

    tiles = {}
    for bel in ctx.getBels():
        loc = ctx.getBelLocation(bel)
        tiles.setdefault((loc.x, loc.y), []).append(bel)

    moved, stuck = 0, 0
    for name, region in leaked:
        cell = ctx.cells[name]
        old, strength = cell.bel, cell.belStrength
        here = ctx.getBelLocation(old)
        x0, y0, x1, y1 = boxes[region]
        order = sorted((abs(x - here.x) + abs(y - here.y), x, y)
                       for x in range(x0, x1 + 1) for y in range(y0, y1 + 1) if (x, y) in tiles)
        target = None
        if not clustered(cell):
            for _, x, y in order:
                for bel in tiles[(x, y)]:
                    if ctx.getBelType(bel) != cell.type or not ctx.checkBelAvail(bel):
                        continue
                    ctx.unbindBel(old)
                    ctx.bindBel(bel, cell, strength)
                    if ctx.isBelLocationValid(bel, False):
                        target = bel
                        break
                    ctx.unbindBel(bel)
                    ctx.bindBel(old, cell, strength)
                if target:
                    break
        if target:
            moved += 1
        else:
            stuck += 1
    print(f"Info: moved {moved} cells back into their regions, {stuck} could not be moved")


# CHECK A PLACED NETLIST AGAINST THE ASSIGNMENT
def check(routed_path, assignment_path):
    with open(assignment_path) as handle:
        saved = json.load(handle)
    with open(routed_path) as handle:
        design = json.load(handle)
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    outside, missing = {}, 0
    for name, region in saved["cells"].items():
        cell = top["cells"].get(name)
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", "")) if cell else None
        if not match:
            missing += 1
        elif not inside(saved["regions"][region], int(match.group(1)), int(match.group(2))):
            outside[region] = outside.get(region, 0) + 1
    for region, count in sorted(outside.items()):
        print(f"regions: {count} cells of {region} placed outside {tuple(saved['regions'][region])}")
    if missing:
        print(f"regions: {missing} constrained cells not found placed in {routed_path}")
    if outside or missing:
        return 1
    print(f"regions: {len(saved['cells'])} cells inside {len(saved['regions'])} regions")
    return 0


# nextpnr runs this file before placement and again before routing
if "ctx" in globals():
    placed = True
    for _, cell in ctx.cells:
        placed = placed and cell.bel is not None
    if placed:
        repair(ctx, os.environ["REGION_MAP"])
    else:
        constrain(ctx, selected(os.environ["REGIONS"]), os.environ["REGION_MAP"])
elif __name__ == "__main__":
    arguments = sys.argv[1:]
    if arguments[:1] == ["select"] and len(arguments) == 2:
        try:
            print(" ".join(selected(arguments[1])) or "none")
        except ValueError as error:
            sys.exit(f"regions: {error}")
    elif arguments[:1] == ["boxes"] and len(arguments) == 2:
        try:
            print(json.dumps({"regions": {name: REGIONS[name][0] for name in selected(arguments[1])}}))
        except ValueError as error:
            sys.exit(f"regions: {error}")
    elif arguments[:1] == ["check"] and len(arguments) == 3:
        sys.exit(check(arguments[1], arguments[2]))
    else:
        sys.exit("usage: regions.py select SET | regions.py boxes SET | regions.py check routed.json regions.json")
