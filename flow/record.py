#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time

PACKAGE_PINS = 205                  # user I/O bonded in CABGA381

CLOCK_NAMES = {"vin_clk": "capture", "core_clk": "core", "mem_clk": "memory",
               "vid_clk_aligned": "output", "usb_clk": "host"}


def read(path):
    if os.path.exists(path):
        with open(path) as handle:
            return handle.read()
    return ""


def shorten(name, limit=60):
    return name if len(name) <= limit else name[:limit - 3] + "..."


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--seeds", nargs="+", required=True)
    args = parser.parse_args()

    summaries, failures, logs = {}, {}, {}
    for seed in args.seeds:
        text = read(f"{args.work}/summary-{seed}.json")
        if text:
            summaries[seed] = json.loads(text)
        failures[seed] = read(f"{args.work}/seed-{seed}.failed").strip()
        folder = read(f"{args.work}/pnr-{seed}.folder").strip().splitlines()
        logs[seed] = read(f"{folder[-1]}/pnr.log") if folder else ""

    # Taken by fullsize.sh before the run wrote anything
    if not os.path.exists(f"{args.work}/commit.txt") or not os.path.exists(f"{args.work}/changes.txt"):
        sys.exit("error: no provenance in the work folder")
    commit = read(f"{args.work}/commit.txt").strip()
    dirty = read(f"{args.work}/changes.txt").strip()
    out = [f"# Full-size run of {time.strftime('%Y-%m-%d')}", "",
           f"`make fullsize` on commit {commit or 'unknown'}{' with local changes' if dirty else ''}, "
           f"seeds {', '.join(args.seeds)} placed and routed side by side. The first seed is the committed one.", ""]

    # RESULT PER SEED
    out += ["## Seeds", "",
            "Run time is the wall time of nextpnr. Placed wirelength is the placer's last estimate in its log, and "
            "routed pips count the programmable connections of every net but the global clocks.", "",
            "| Seed | Place and route | Problems | Regions | Run time (min) | Placed wirelength | Routed pips |",
            "|---|---|---|---|---|---|---|"]
    for seed in args.seeds:
        summary = summaries.get(seed, {})
        status = summary.get("status")
        result = {0: "routed, timing met", 1: "routed, timing missed",
                  3: "routed, cells outside their regions"}.get(status, "failed")
        problems = ", ".join(line for line in failures[seed].splitlines()
                             if re.fullmatch(r"[a-z ]+", line)) or "none"
        regions = ", ".join(summary.get("regions", {})) or "none"
        if summary:
            out.append(f"| {seed} | {result} | {problems} | {regions} | {summary['seconds'] / 60:.1f} | "
                       f"{summary['placed_wirelength']:,} | {summary['routed_pips']:,} |")
        else:
            out.append(f"| {seed} | {result} | {problems} | | | | |")
    out.append("")

    # REGIONS
    boxes = next((summaries[s]["regions"] for s in args.seeds if summaries.get(s, {}).get("regions")), {})
    if boxes:
        out += ["## Regions", "", "Tile rectangles (x0, y0, x1, y1), both corners included, y = 0 at the top edge.", "",
                "| Region | Rectangle |", "|---|---|"]
        out += [f"| {name} | {tuple(box)} |" for name, box in boxes.items()]
        out.append("")

    # UTILISATION
    first = next((summaries[s] for s in args.seeds if s in summaries), None)
    if first:
        out += ["## Utilisation", "", "| Resource | Used | Available | Use |", "|---|---|---|---|"]
        for name, figures in first["utilisation"].items():
            # nextpnr counts every I/O site of the die, the package bonds fewer
            if name == "I/O":
                figures = dict(figures, available=PACKAGE_PINS)
            share = 100.0 * figures["used"] / figures["available"] if figures["available"] else 0
            out.append(f"| {name} | {figures['used']:,} | {figures['available']:,} | {share:.0f}% |")
        out.append("")

    # FMAX AND HOLD
    out += ["## Clocks", "", "Achieved Fmax in MHz and worst hold slack in ns for each seed.", "",
            "| Clock | Domain | Target | " + " | ".join(f"Seed {s}" for s in args.seeds) + " |",
            "|---|---|---|" + "---|" * len(args.seeds)]
    for clock, domain in CLOCK_NAMES.items():
        target = ""
        cells = []
        for seed in args.seeds:
            summary = summaries.get(seed)
            if summary and clock in summary["clocks"]:
                figures = summary["clocks"][clock]
                target = f"{figures['constraint']:.2f}"
                hold = summary["hold"].get(domain, {}).get("slack")
                verdict = "" if figures["achieved"] >= figures["constraint"] else " FAIL"
                cells.append(f"{figures['achieved']:.1f}{verdict}, hold {hold:.3f}" if hold is not None
                             else f"{figures['achieved']:.1f}{verdict}")
            else:
                match = re.findall(rf"Max frequency for clock\s+'[^']*{clock}[^']*': ([0-9.]+) MHz \((\w+)",
                                   logs[seed])
                cells.append(f"{match[-1][0]} {match[-1][1]}" if match else "not reported")
        out.append(f"| {clock} | {domain} | {target} | " + " | ".join(cells) + " |")
    out.append("")

    # WORST PATHS
    if first:
        out += ["## Worst paths of the committed seed", "", "| From | To | Delay (ns) | Start | End |",
                "|---|---|---|---|---|"]
        for path in first["paths"]:
            clocks = [re.sub(r"posedge |\$glbnet\$|\$TRELLIS_IO_IN", "", path[end]) for end in ("from", "to")]
            out.append(f"| {clocks[0]} | {clocks[1]} | {path['delay']:.2f} | `{shorten(path['start'])}` | "
                       f"`{shorten(path['end'])}` |")
        out.append("")

    # CROSSINGS
    out += ["## Crossings", "", "| Seed | Crossings | Failures | Merged marked flops |", "|---|---|---|---|"]
    for seed in args.seeds:
        report = read(f"{args.run}/crossings-seed{seed}.md")
        table = report.partition("\n\n")[0]
        rows = [line for line in table.splitlines() if line.startswith("| ") and not line.startswith("| Kind")]
        failed = [line.split("|")[9].strip() for line in rows if not line.rstrip().endswith("| pass |")]
        merged = re.search(r"^(\d+) marked flops were merged", report, re.M)
        out.append(f"| {seed} | {len(rows) if report else 'not run'} | "
                   f"{', '.join(sorted(set(failed))) or 'none'} | {merged.group(1) if merged else 'not reported'} |")
    out.append("")

    # LOG LINES
    out += ["## Report lines", ""]
    for seed in args.seeds:
        final = logs[seed].rpartition("Routing complete")[2]
        lines = [line for line in final.splitlines()
                 if "Max frequency" in line or "ERROR" in line or "Hold/min" in line]
        out += [f"Seed {seed}:", "", "```"] + (lines[-8:] or ["no log"]) + ["```", ""]

    stat = read(f"{args.synth}/stat.txt")
    cells = re.findall(r"^\s+(\d+)\s+(LUT4|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C|TRELLIS_DPR16X4)\s*$", stat, re.M)
    if cells:
        out += ["Synthesis:", "", "```"] + [f"{count:>8} {kind}" for count, kind in cells[-6:]] + ["```", ""]
    print("\n".join(out))


if __name__ == "__main__":
    main()
