#!/bin/bash
# Out-of-context synthesis, placement and routing of one memory channel.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/mem/ooc}
seed=${SEED:-1}
mkdir -p "$out"

for tool in yosys nextpnr-ecp5; do
  command -v $tool >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

yosys -q -l "$out/synth.log" -p "
  read_slang -G NPORTS=6 --top mem_channel $root/rtl/mem/mem_channel.sv
  synth_ecp5 -nowidelut -top mem_channel -json $out/mem_channel.json
  tee -o $out/utilisation.txt stat
"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --freq 180 --placer static --seed "$seed" \
  --json "$out/mem_channel.json" --report "$out/report.json" \
  -l "$out/pnr.log"

python3 - "$out/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
fmax = report["fmax"]
if not fmax:
    sys.exit("no clock in the timing report")
for clock, figures in fmax.items():
    print(f"{clock}: {figures['achieved']:.1f} MHz achieved, {figures['constraint']:.1f} MHz target")
    if figures["achieved"] < figures["constraint"]:
        sys.exit(1)
PY
