#!/usr/bin/env bash
# Out-of-context synthesis, placement and routing of the compositor at full size.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OOC_BUILD:-$root/build/compositor/ooc}
seed=${SEED:-1}
mkdir -p "$out"

# SYNTHESIS
sources="$root/rtl/wrap/fpga/vpu_ram_dp.sv $root/rtl/wrap/fpga/vpu_clk_gate.sv $root/rtl/core/gfx_layer.sv
  $root/rtl/core/char_layer.sv $root/rtl/core/tally_regs.sv $root/rtl/core/tally_border.sv
  $root/rtl/core/keyer_blender.sv $root/rtl/core/compositor.sv"
for file in $sources; do
  [ -f "$file" ] || { echo "missing $file" >&2; exit 2; }
done
yosys -q -l "$out/synth.log" -p "read_slang -G H_ACTIVE=1920 -G V_ACTIVE=1080 --top compositor $(echo $sources)" \
  -p "synth_ecp5 -nowidelut -top compositor -json $out/compositor.json" \
  -p "tee -o $out/synth_stat.txt stat"

# PLACE AND ROUTE
# The static placer leaves two block RAMs of this unit on one site on seeds 2
# and 4 and never finishes, so the unit is placed with HeAP.
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --freq 72 --placer heap --seed "$seed" \
  --json "$out/compositor.json" --report "$out/report.json" --log "$out/pnr.log" --quiet

# SUMMARY
python3 - "$out/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
clocks = report["fmax"]
if not clocks:
    sys.exit("no clock in the timing report")
used = report["utilization"]
for name, figure in clocks.items():
    print(f"{name}: {figure['achieved']:.1f} MHz (target {figure['constraint']:.1f} MHz)")
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
    print(f"{cell}: {used[cell]['used']} of {used[cell]['available']}")
if any(f["achieved"] < f["constraint"] for f in clocks.values()):
    sys.exit("timing not met")
PY
