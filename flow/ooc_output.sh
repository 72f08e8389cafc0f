#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/output/ooc
mkdir -p "$out"

# SYNTHESIS
sources="rtl/wrap/fpga/vpu_sync.sv rtl/output/output_buffer_owner.sv rtl/output/output_frame_reader.sv
         rtl/output/output_formatter.sv rtl/output/output_path.sv"
for file in $sources; do
  [ -f "$file" ] || { echo "missing $file" >&2; exit 2; }
done

yosys -q -l "$out/synth.log" -p "
  read_slang $(echo $sources) --top output_path;
  synth_ecp5 -nowidelut -top output_path -json $out/output_path.json;
  tee -o $out/synth_stat.txt stat"

# PLACE AND ROUTE
nextpnr-ecp5 -q --85k --package CABGA381 --speed 8 --out-of-context --freq 99 --placer static \
  --json "$out/output_path.json" --report "$out/report.json" --log "$out/pnr.log"

# RESULT
python3 - "$out/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
clocks = report.get("fmax", {})
if not clocks:
    sys.exit("no clock in the timing report")
failed = False
for name, figures in clocks.items():
    print(f"{name}: {figures['achieved']:.1f} MHz achieved, {figures['constraint']:.1f} MHz required")
    failed |= figures["achieved"] < figures["constraint"]
for name, use in sorted(report.get("utilization", {}).items()):
    if use["used"]:
        print(f"{name}: {use['used']} of {use['available']}")
sys.exit(1 if failed else 0)
PY
