"""LUT4, carry halves and flops of each unit synthesized out of context, from the ooc runs' statistics."""
import argparse
import glob
import os
import re
import sys


def unit_use(path):
    text = open(path).read()
    modules = re.findall(r"^=== (\S+) ===$", text, re.M)
    if len(modules) != 1:
        sys.exit(f"ooc_use: {path} holds {len(modules)} modules, expected one flattened top")
    count = {}
    for kind in ("LUT4", "CCU2C", "TRELLIS_FF"):
        found = re.search(rf"^\s+(\d+)\s+{kind}$", text, re.M)
        count[kind] = int(found.group(1)) if found else 0
    if not count["LUT4"]:
        sys.exit(f"ooc_use: no LUT4 count in {path}")
    return modules[0], count["LUT4"] + 2 * count["CCU2C"], count["TRELLIS_FF"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--baseline")
    parser.add_argument("--tsv")
    args = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(args.build, "*", "ooc", "synth_stat.txt")))
    if not paths:
        sys.exit(f"ooc_use: no synth_stat.txt under {args.build}/*/ooc; run make ooc first")
    rows = [unit_use(path) for path in paths]
    baseline = {}
    if args.baseline:
        for line in open(args.baseline):
            if line.strip() and not line.startswith("#"):
                name, lut, ff = line.rstrip("\n").split("\t")
                baseline[name] = (int(lut), int(ff))
    if args.tsv:
        with open(args.tsv, "w") as tsv:
            tsv.write("# unit\tLUT4 and carry halves\tflops\n")
            for name, lut, ff in rows:
                tsv.write(f"{name}\t{lut}\t{ff}\n")
    header = "| Unit out of context | LUT4 and carry halves | Flops |" + (" LUT growth | Flop growth |" if baseline else "")
    print(header)
    print("|---" * (header.count("|") - 1) + "|")
    for name, lut, ff in rows:
        line = f"| {name} | {lut:,} | {ff:,} |"
        if baseline:
            if name not in baseline:
                sys.exit(f"ooc_use: {name} has no baseline figure")
            line += f" {lut - baseline[name][0]:+,} | {ff - baseline[name][1]:+,} |"
        print(line)


if __name__ == "__main__":
    main()
