"""Sum LUT4, carry halves and flops under each block that vpu_top instantiates."""
import argparse
import collections
import json
import re
import sys


def base_name(module):
    # capture_rx$vpu_fpga_top.vpu.capture, one module for each instance
    return module.split("$")[0] if not module.startswith("$") else module


def own_and_children(design):
    own, children = {}, {}
    for name, module in design["modules"].items():
        counts = collections.Counter()
        kids = []
        for cell in module["cells"].values():
            kind = cell["type"]
            if kind == "LUT4":
                counts["lut"] += 1
            elif kind == "CCU2C":
                counts["lut"] += 2
            elif kind == "TRELLIS_FF":
                counts["ff"] += 1
            elif kind in design["modules"]:
                kids.append(kind)
        own[name], children[name] = counts, kids
    return own, children


def totals(name, own, children, memo):
    if name not in memo:
        counts = collections.Counter(own[name])
        for kid in children[name]:
            counts.update(totals(kid, own, children, memo))
        memo[name] = counts
    return memo[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--tsv", help="write the table here")
    parser.add_argument("--baseline", help="table of an earlier run to compare with")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    own, children = own_and_children(design)
    tops = [name for name in design["modules"] if base_name(name) == "vpu_top"]
    if len(tops) != 1:
        sys.exit(f"unit_use: {len(tops)} vpu_top modules in {args.netlist}")
    top = tops[0]
    memo = {}
    blocks = collections.defaultdict(lambda: collections.Counter())
    instances = collections.Counter()
    for kid in children[top]:
        label = base_name(kid)
        blocks[label].update(totals(kid, own, children, memo))
        instances[label] += 1
    blocks["vpu_top glue"].update(own[top])
    instances["vpu_top glue"] = 1
    whole = totals(top, own, children, memo)
    if sum(b["lut"] for b in blocks.values()) != whole["lut"]:
        sys.exit("unit_use: the blocks do not add up to vpu_top")

    baseline = {}
    if args.baseline:
        for line in open(args.baseline):
            if line.startswith("#") or not line.strip():
                continue
            label, _, lut, ff = line.rstrip("\n").split("\t")
            baseline[label] = (int(lut), int(ff))

    rows = sorted(blocks, key=lambda label: -blocks[label]["lut"]) + ["total"]
    blocks["total"], instances["total"] = whole, 0
    if args.tsv:
        with open(args.tsv, "w") as tsv:
            tsv.write("# block\tinstances\tLUT4 and carry halves\tflops\n")
            for label in rows:
                tsv.write(f"{label}\t{instances[label]}\t{blocks[label]['lut']}\t{blocks[label]['ff']}\n")
    header = "| Block | Instances | LUT4 and carry halves | Flops |"
    if baseline:
        header += " LUT growth | Flop growth |"
    print(header)
    print("|---" * (header.count("|") - 1) + "|")
    for label in rows:
        line = f"| {label} | {instances[label] or ''} | {blocks[label]['lut']:,} | {blocks[label]['ff']:,} |"
        if baseline:
            lut, ff = baseline.get(label, (0, 0))
            line += f" {blocks[label]['lut'] - lut:+,} | {blocks[label]['ff'] - ff:+,} |"
        print(line)
    missing = sorted(set(baseline) - set(blocks))
    if missing:
        print("blocks of the baseline not in this design: " + ", ".join(missing))


if __name__ == "__main__":
    main()
