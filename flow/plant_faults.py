#!/usr/bin/env python3
import argparse
import difflib
import glob
import os
import random
import re
import sys

TABLE = "tests/mutations/table.tsv"
HEADER = ["file", "anchor", "operator", "replacement", "check", "status"]


# OPERATORS
# Each takes the text of a line and returns the faulty line, or None.

def invert_condition(line):
    match = re.search(r"\bif\s*\(", line)
    if not match:
        return None
    depth, start = 0, match.end() - 1
    for index in range(start, len(line)):
        depth += {"(": 1, ")": -1}.get(line[index], 0)
        if depth == 0:
            condition = line[start + 1:index]
            return line[:start + 1] + f"!({condition})" + line[index:]
    return None


def off_by_one(line):
    code = line.split("//")[0]
    if re.match(r"\s*(parameter|localparam)\b", code):
        return None
    for match in re.finditer(r"(?<![\w'.$])(\d+)(?![\w'.])", code):
        before = code[:match.start()]
        if before.count("[") > before.count("]") or before.rstrip().endswith(("-", "+")):
            continue
        value = int(match.group(1))
        return line[:match.start()] + str(value + 1) + line[match.end():]
    return None


def swap_operands(line):
    code = line.split("//")[0]
    match = re.search(r"(?<![\w.*/+\-\]])([A-Za-z_][\w.]*(?:\[[^\]]*\])?)\s+(-|<|>)\s+"
                      r"([A-Za-z_][\w.]*(?:\[[^\]]*\])?)(?![\w.*/\[(])", code)
    if not match:
        return None
    left, operator, right = match.groups()
    return line[:match.start()] + f"{right} {operator} {left}" + line[match.end():]


def delete_reset_term(line):
    match = re.search(r"(@\(\s*posedge\s+\w+)\s+or\s+negedge\s+\w+\s*\)", line)
    if not match:
        return None
    return line[:match.start()] + match.group(1) + ")" + line[match.end():]


def drop_sync_stage(line):
    match = re.search(r"(parameter\s+int\s+STAGES\s*=\s*)(\d+)", line)
    if not match or int(match.group(2)) < 2:
        return None
    return line[:match.start(2)] + str(int(match.group(2)) - 1) + line[match.end(2):]


def gate_clock(line):
    match = re.search(r"assign\s+gclk\s*=\s*clk\s*;", line)
    if not match:
        return None
    return line[:match.start()] + "assign gclk = clk & en;" + line[match.end():]


def clock_through_logic(line):
    match = re.search(r"assign\s+clk_out\s*=\s*clk_aligned\s*;", line)
    if not match:
        return None
    return line[:match.start()] + "assign clk_out = clk_aligned ^ clk_fast;" + line[match.end():]


def drop_keep(line):
    match = re.search(r"\(\*\s*keep\s*,\s*", line)
    if not match:
        return None
    return line[:match.start()] + "(* " + line[match.end():]


def change_frequency(line):
    match = re.search(r'^(FREQUENCY\s+(?:NET|PORT)\s+"[^"]+"\s+)([0-9.]+)(\s*MHz;)', line)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return f"{match.group(1)}{value:g}{match.group(3)}"


def change_iotype(line):
    if "IO_TYPE=LVCMOS18" in line:
        return line.replace("IO_TYPE=LVCMOS18", "IO_TYPE=LVCMOS33")
    if "IO_TYPE=LVCMOS33" in line:
        return line.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS18")
    return None


OPERATORS = {
    "invert_condition": invert_condition,
    "off_by_one": off_by_one,
    "swap_operands": swap_operands,
    "delete_reset_term": delete_reset_term,
    "drop_sync_stage": drop_sync_stage,
    "gate_clock": gate_clock,
    "clock_through_logic": clock_through_logic,
    "change_frequency": change_frequency,
    "change_iotype": change_iotype,
    "drop_keep": drop_keep,
}

# What is drawn from where, and which check must catch it
POOLS = {
    "rtl": (["rtl/capture/*.sv", "rtl/cdc/*.sv", "rtl/core/*.sv", "rtl/mem/*.sv", "rtl/output/*.sv",
             "rtl/host/*.sv"], ["invert_condition", "off_by_one", "swap_operands"], "tb"),
    "frequency": (["fpga/vpu.lpf"], ["change_frequency"], "check_constraints"),
    "iotype": (["fpga/vpu.lpf"], ["change_iotype"], "check_constraints"),
    "clocks": (["rtl/wrap/fpga/vpu_clk_gate.sv", "rtl/wrap/fpga/vpu_clk_div2.sv"],
               ["gate_clock", "clock_through_logic"], "check_clocks"),
    "crossings": (["rtl/wrap/fpga/vpu_sync.sv"], ["drop_sync_stage"], "check_crossings"),
    "merges": (["rtl/wrap/fpga/vpu_reset_sync.sv"], ["drop_keep"], "check_crossings"),
    "blender": (["rtl/core/keyer_blender.sv"], ["invert_condition", "off_by_one", "swap_operands"],
                "unit:compose"),
    "trace": (["rtl/trace/trace_recorder.sv"], ["invert_condition", "off_by_one", "swap_operands"], "unit:trace"),
    "i2c": (["rtl/core/i2c_master.sv"], ["invert_condition", "off_by_one", "swap_operands"], "unit:i2c"),
    "tally": (["rtl/core/tally_regs.sv", "rtl/core/tally_border.sv"], ["invert_condition", "off_by_one",
              "swap_operands"], "unit:compose"),
}


def is_code(path, text):
    stripped = text.strip()
    if not stripped or stripped.startswith(("//", "#", "/*", "*")):
        return False
    if path.endswith(".sv") and re.match(r"(module|endmodule|import|`)", stripped):
        return False
    return True


def read_table(path):
    rows = []
    if os.path.exists(path):
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or lines[0].split("\t") != HEADER:
            sys.exit(f"plant_faults: {path} has no valid header")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != len(HEADER):
                sys.exit(f"plant_faults: {path}:{number}: expected {len(HEADER)} fields")
            rows.append(dict(zip(HEADER, fields)))
    return rows


def draw(args):
    rows = read_table(args.table)
    taken = {(row["file"], row["anchor"], row["operator"]) for row in rows}
    generator = random.Random(args.seed)
    added = []
    for pool in POOLS:
        count = getattr(args, pool)
        patterns, operators, check = POOLS[pool]
        candidates = []
        for pattern in patterns:
            for path in sorted(glob.glob(pattern)):
                with open(path) as handle:
                    lines = handle.read().splitlines()
                stripped = [text.strip() for text in lines]
                for text in lines:
                    if not is_code(path, text) or stripped.count(text.strip()) != 1:
                        continue
                    for operator in operators:
                        faulty = OPERATORS[operator](text)
                        key = (path, text.strip(), operator)
                        if faulty and faulty != text and key not in taken and "\t" not in text:
                            candidates.append((path, text, operator, faulty))
        generator.shuffle(candidates)
        for path, text, operator, faulty in candidates[:count]:
            taken.add((path, text.strip(), operator))
            added.append({"file": path, "anchor": text.strip(), "operator": operator,
                          "replacement": faulty.strip(), "check": check, "status": "active"})
    if not added:
        sys.exit("plant_faults: nothing to draw")
    new = not os.path.exists(args.table)
    with open(args.table, "a") as handle:
        if new:
            handle.write("\t".join(HEADER) + "\n")
        for row in added:
            handle.write("\t".join(row[field] for field in HEADER) + "\n")
    print(f"plant_faults: added {len(added)} rows to {args.table}")


def locate(lines, anchor):
    for index, text in enumerate(lines):
        if text.strip() == anchor:
            return index
    scored = [(difflib.SequenceMatcher(None, text.strip(), anchor).ratio(), index)
              for index, text in enumerate(lines) if text.strip()]
    best = max(scored, default=(0, None))
    return best[1] if best[0] >= 0.75 else None


def apply(args):
    rows = read_table(args.table)
    if not 1 <= args.row <= len(rows):
        sys.exit(f"plant_faults: no row {args.row}")
    row = rows[args.row - 1]
    path = os.path.join(args.tree, row["file"])
    if not os.path.exists(path):
        sys.exit(f"plant_faults: row {args.row}: {row['file']} is gone")
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = locate(lines, row["anchor"])
    if index is None:
        sys.exit(f"plant_faults: row {args.row}: anchor '{row['anchor']}' not found in {row['file']}")
    faulty = OPERATORS[row["operator"]](lines[index])
    if faulty is None or faulty == lines[index]:
        sys.exit(f"plant_faults: row {args.row}: {row['operator']} does not apply to '{lines[index].strip()}'")
    lines[index] = faulty
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{row['file']}:{index + 1}: {faulty.strip()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=TABLE)
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    for pool in POOLS:
        drawing.add_argument(f"--{pool}", type=int, default=0)
    applying = commands.add_parser("apply")
    applying.add_argument("row", type=int)
    applying.add_argument("tree")
    commands.add_parser("list")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    elif args.command == "apply":
        apply(args)
    else:
        for number, row in enumerate(read_table(args.table), 1):
            print(f"{number}\t{row['check']}\t{row['status']}")


if __name__ == "__main__":
    main()
