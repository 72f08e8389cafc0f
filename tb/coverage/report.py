#!/usr/bin/env python3
"""Line coverage of the RTL from a merged Verilator coverage file."""
import argparse
import collections
import os
import re
import sys

ENTRY = re.compile(r"^C '(.*)' (\d+)$")
PROCEDURAL = re.compile(r"\b(always|always_ff|always_comb|always_latch|initial|final)\b")


def fail(message):
    print(f"coverage: {message}", file=sys.stderr)
    sys.exit(2)


def spans(text):
    lines = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def read_points(path, root):
    points = []
    with open(path, errors="replace") as data:
        header = data.readline()
        if not header.startswith("# SystemC::Coverage"):
            fail(f"{path} is no Verilator coverage file")
        for number, text in enumerate(data, 2):
            match = ENTRY.match(text.rstrip("\n"))
            if not match:
                fail(f"{path} line {number} not understood: {text.strip()[:80]}")
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
            if not fields.get("page", "").startswith(("v_line/", "v_branch/")):
                continue
            name = fields.get("f", "")
            if os.path.isabs(name):
                name = os.path.relpath(name, root)
            if "S" in fields:
                listed = spans(fields["S"])
            elif fields.get("t") == "line":
                listed = {int(fields["l"])}
            else:
                listed = set()          # empty else, a branch without a statement line
            points.append((name, fields.get("h", ""), listed, int(match.group(2))))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("--under", default="rtl/")
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--uncovered", required=True)
    parser.add_argument("--root", default=os.getcwd())
    parser.add_argument("--filelist", action="append", default=[])
    args = parser.parse_args()

    if not os.path.isfile(args.data):
        fail(f"{args.data} not found")
    points = [p for p in read_points(args.data, args.root) if p[0].startswith(args.under)]
    if not points:
        fail(f"no line coverage points under {args.under} in {args.data}")

    # A line is hit in one instance when every point listing it there was hit,
    # and covered when it is hit in at least one instance.
    hit_in = collections.defaultdict(lambda: collections.defaultdict(lambda: True))
    point_total = collections.Counter()
    point_hit = collections.Counter()
    for name, hier, listed, count in points:
        point_total[name] += 1
        point_hit[name] += count > 0
        for line in listed:
            hit_in[(name, line)][hier] &= count > 0
    covered = {key: any(by_hier.values()) for key, by_hier in hit_in.items()}

    files = sorted({name for name, _ in covered} | set(point_total))
    rows = []
    for name in files:
        lines = [line for (f, line) in covered if f == name]
        hit = sum(covered[(name, line)] for line in lines)
        rows.append((name, len(lines), hit, point_total[name], point_hit[name]))

    def percent(hit, total):
        return 100.0 * hit / total if total else 100.0

    width = max(len(r[0]) for r in rows)
    print(f"{'file':<{width}}  {'lines':>6} {'hit':>6} {'line %':>7}  {'points %':>8}")
    for name, total, hit, ptotal, phit in rows:
        print(f"{name:<{width}}  {total:>6} {hit:>6} {percent(hit, total):>6.1f}%  {percent(phit, ptotal):>7.1f}%")
    lines_total = sum(r[1] for r in rows)
    lines_hit = sum(r[2] for r in rows)
    points_all = sum(r[3] for r in rows)
    points_hit = sum(r[4] for r in rows)
    figure = percent(lines_hit, lines_total)
    listed = set()
    for filelist in args.filelist:
        if not os.path.isfile(filelist):
            fail(f"file list {filelist} not found")
        for entry in open(filelist).read().split():
            if entry.startswith(args.under):
                listed.add(entry)
    # Verilator gives line points to procedural code only, so a listed file
    # with an always block and no points was never elaborated or never counted.
    lost = []
    for name in sorted(listed - set(files)):
        print(f"{name:<{width}}  {'-':>6} {'-':>6} {'-':>7}  {'-':>8}  no coverage points")
        path = os.path.join(args.root, name)
        if not os.path.isfile(path):
            fail(f"{name} from the file lists not found")
        if PROCEDURAL.search(re.sub(r"//.*", "", open(path, errors="replace").read())):
            lost.append(name)
    if lost:
        fail(f"procedural code without coverage points in {', '.join(lost)}")
    print(f"{'total':<{width}}  {lines_total:>6} {lines_hit:>6} {figure:>6.1f}%  {percent(points_hit, points_all):>7.1f}%")

    with open(args.uncovered, "w") as out:
        for name in files:
            missed = sorted(line for (f, line) in covered if f == name and not covered[(f, line)])
            if not missed:
                continue
            source = open(os.path.join(args.root, name), errors="replace").read().splitlines() \
                if os.path.isfile(os.path.join(args.root, name)) else []
            for line in missed:
                text = source[line - 1].strip() if line <= len(source) else ""
                out.write(f"{name}:{line}: {text}\n")

    verdict = "meets" if figure >= args.target else "misses"
    print(f"line coverage {figure:.1f}% ({lines_hit} of {lines_total} lines), {verdict} the {args.target:g}% target")
    sys.exit(0 if figure >= args.target else 1)


if __name__ == "__main__":
    main()
