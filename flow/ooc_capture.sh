#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/capture/ooc
mkdir -p "$out"

for tool in yosys nextpnr-ecp5; do
  command -v $tool >/dev/null || { echo "missing tool: $tool" >&2; exit 2; }
done

# SYNTHESIS
sources="rtl/capture/capture_rx.sv"
for file in $sources; do
  [ -f "$file" ] || { echo "missing $file" >&2; exit 2; }
done

yosys -q -l "$out/synth.log" -p "
  read_slang $sources --top capture_rx;
  synth_ecp5 -nowidelut -top capture_rx -json $out/capture_rx.json;
  tee -o $out/synth_stat.txt stat"

# PLACE AND ROUTE
nextpnr-ecp5 -q --85k --package CABGA381 --speed 8 --out-of-context --freq 99 --placer static \
  --json "$out/capture_rx.json" --report "$out/report.json" --log "$out/pnr.log"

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
sys.exit(1 if failed else 0)
PY
