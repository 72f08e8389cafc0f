#!/usr/bin/env bash
# Out-of-context use and Fmax of the graphics unit and of the keyer and blender, against the budget.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BUDGET_BUILD:-$root/build/budget}
seed=${SEED:-1}
baseline=${BASELINE:-$root/fpga/budget_baseline.tsv}
mkdir -p "$out"

# UNITS
# The module lists are those of the specification (Unit boundaries). The
# keyer and blender is the compositor with every graphics module cut out at
# its ports, and each graphics module is built alone.
graphics=${GRAPHICS_MODULES:-gfx_layer char_layer tally_regs tally_border}
wrappers="$root/rtl/wrap/fpga/vpu_ram_dp.sv $root/rtl/wrap/fpga/vpu_clk_gate.sv"
sources="$wrappers"
for module in $graphics keyer_blender compositor; do
  [ -f "$root/rtl/core/$module.sv" ] || { echo "missing rtl/core/$module.sv" >&2; exit 2; }
  sources="$sources $root/rtl/core/$module.sv"
done

cut="" evert=""
for module in $graphics; do
  cut="$cut --blackboxed-module $module"
  evert="$evert t:$module"
done

# SYNTHESIS
synth() {
  local name=$1 top=$2 options=$3 cut_out=$4
  yosys -q -l "$out/$name.synth.log" \
    -p "read_slang -G H_ACTIVE=1920 -G V_ACTIVE=1080 --top $top $options $sources" \
    -p "hierarchy -top $top" -p "$cut_out" \
    -p "synth_ecp5 -nowidelut -top $top -json $out/$name.json"
}

synth keyer_blender compositor "$cut" "expose -evert $evert" &
for module in $graphics; do
  synth "$module" "$module" "" "" &
done
wait_all() {
  local status=0
  for job in $(jobs -p); do wait "$job" || status=1; done
  return $status
}
wait_all || { echo "synthesis failed" >&2; exit 1; }

# PLACE AND ROUTE
# The static placer leaves block RAMs of the compositor on one site and never
# finishes, so every unit is placed with HeAP.
for name in keyer_blender $graphics; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --freq 72 --placer heap --seed "$seed" \
    --json "$out/$name.json" --report "$out/$name.report.json" --log "$out/$name.pnr.log" --quiet &
done
wait_all || { echo "place and route failed" >&2; exit 1; }

# TABLE
python3 - "$out" "$baseline" "$graphics" "${MEASURE_ONLY:-0}" <<'PY'
import json, os, sys

out, baseline, graphics, measure_only = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4] == "1"
units = {"graphics": graphics, "keyer_blender": ["keyer_blender"]}
cells = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")

figures = {}
for unit, parts in units.items():
    total = dict.fromkeys(cells, 0)
    fmax = None
    for part in parts:
        report = json.load(open(os.path.join(out, f"{part}.report.json")))
        for cell in cells:
            total[cell] += report["utilization"][cell]["used"]
        clocks = report["fmax"]
        if not clocks:
            sys.exit(f"error: {part} has no clock in its timing report")
        for name, clock in clocks.items():
            print(f"{unit} {part} {name}: {clock['achieved']:.1f} MHz")
            fmax = clock["achieved"] if fmax is None else min(fmax, clock["achieved"])
    total["fmax"] = fmax
    figures[unit] = total

with open(os.path.join(out, "budget.tsv"), "w") as table:
    table.write("unit\tLUT\tFF\tDP16KD\tMULT18X18D\tMHz\n")
    for unit, total in figures.items():
        table.write(f"{unit}\t{total['TRELLIS_COMB']}\t{total['TRELLIS_FF']}\t{total['DP16KD']}"
                    f"\t{total['MULT18X18D']}\t{total['fmax']:.1f}\n")
print(open(os.path.join(out, "budget.tsv")).read(), end="")

# BUDGET
if measure_only:
    sys.exit("measured only, budget not checked")

# A tenth more LUT4 and carry halves, no new block RAM, no new multiplier in
# the graphics unit and at most two in the keyer and blender.
if not os.path.exists(baseline):
    sys.exit(f"error: no baseline {baseline}")
base = {}
for line in open(baseline):
    if line.startswith("#") or line.startswith("unit"):
        continue
    unit, lut, ff, ram, mult, mhz = line.split()
    base[unit] = (int(lut), int(ram), int(mult))
failed = False
for unit, total in figures.items():
    if unit not in base:
        sys.exit(f"error: {unit} missing from {baseline}")
    lut, ram, mult = base[unit]
    limits = (("LUT", total["TRELLIS_COMB"], lut + lut // 10),
              ("DP16KD", total["DP16KD"], ram),
              ("MULT18X18D", total["MULT18X18D"], mult + (2 if unit == "keyer_blender" else 0)))
    for name, used, limit in limits:
        verdict = "within" if used <= limit else "OVER"
        print(f"{unit} {name}: {used} against {limit} ({verdict})")
        failed |= used > limit
    if total["fmax"] < 72.0:
        print(f"{unit}: {total['fmax']:.1f} MHz below 72 MHz")
        failed = True
if failed:
    sys.exit("budget not met")
PY
