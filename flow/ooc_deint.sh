#!/usr/bin/env bash
# Out-of-context synthesis, placement and routing of the deinterlacer at full size.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OOC_BUILD:-$root/build/deint/ooc}
seeds=${SEEDS:-1 2 3}
mkdir -p "$out"

# SYNTHESIS
sources="$root/rtl/wrap/fpga/vpu_ram_dp.sv $root/rtl/wrap/fpga/vpu_clk_gate.sv
  $root/rtl/core/deint_fifo.sv $root/rtl/core/deint_reader.sv $root/rtl/core/deint_arith.sv $root/rtl/core/deint.sv"
yosys -q -l "$out/synth.log" -p "read_slang -G H_ACTIVE=1920 -G V_ACTIVE=1080 --top deint $(echo $sources)" \
  -p "synth_ecp5 -nowidelut -top deint -json $out/deint.json" \
  -p "tee -o $out/synth_stat.txt stat"

# GATE ENABLES AND BLOCK COUNTS
# Every gate instance must still have an enable flop of its own, and the
# block RAMs and multipliers must stay within the unit's budget.
python3 - "$out/deint.json" <<'PY'
import json, sys
module = json.load(open(sys.argv[1]))["modules"]["deint"]
cells = module["cells"]
driver = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "output":
            for bit in bits:
                driver[bit] = name

def enable_flops(bit, depth=0):
    name = driver.get(bit)
    if name is None or depth > 2:
        return set()
    if cells[name]["type"] == "TRELLIS_FF":
        return {name}
    found = set()
    for port, bits in cells[name]["connections"].items():
        if cells[name]["port_directions"].get(port) == "input":
            for source in bits:
                if isinstance(source, int):
                    found |= enable_flops(source, depth + 1)
    return found

failed = False
for group, copies in (("arith_gate", 4), ("motion_gate", 2)):
    flops = set()
    for copy in range(copies):
        net = module["netnames"].get(f"{group}[{copy}].gate.gen")
        if net is None:
            sys.exit(f"error: {group}[{copy}] gate enable missing from the netlist")
        own = enable_flops(net["bits"][0])
        if len(own) != 1:
            print(f"{group}[{copy}]: enable traced to {len(own)} flops")
            failed = True
        flops |= own
    print(f"{group}: {copies} gates, {len(flops)} enable flops")
    failed |= len(flops) != copies

used = {}
for cell in cells.values():
    used[cell["type"]] = used.get(cell["type"], 0) + 1
for kind, budget in (("DP16KD", 22), ("MULT18X18D", 24)):
    print(f"{kind}: {used.get(kind, 0)} (budget {budget})")
    failed |= used.get(kind, 0) > budget
if failed:
    sys.exit("error: gate enables or block counts wrong")
PY

# PLACE AND ROUTE
# nextpnr exits non-zero on a missed clock as well, so every seed is run and
# the summary below decides from the reports.
for seed in $seeds; do
  rm -f "$out/report_$seed.json"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --freq 72 --placer static --seed "$seed" \
    --json "$out/deint.json" --report "$out/report_$seed.json" \
    --log "$out/pnr_$seed.log" > /dev/null 2>&1 || true
done

# SUMMARY
python3 - "$out" $seeds <<'PY'
import json, sys
out, seeds = sys.argv[1], sys.argv[2:]
missed = []
for seed in seeds:
    try:
        report = json.load(open(f"{out}/report_{seed}.json"))
    except (OSError, ValueError) as error:
        sys.exit(f"seed {seed}: no timing report ({error}), see {out}/pnr_{seed}.log")
    clocks = report["fmax"]
    if not clocks:
        sys.exit(f"seed {seed}: no clock in the timing report")
    for name, figure in clocks.items():
        print(f"seed {seed} {name}: {figure['achieved']:.1f} MHz (target {figure['constraint']:.1f} MHz)")
        if figure["achieved"] < figure["constraint"]:
            missed.append(seed)
used = report["utilization"]
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
    print(f"{cell}: {used[cell]['used']} of {used[cell]['available']}")
if missed:
    sys.exit(f"timing not met on seed {', '.join(missed)}")
PY
