#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OOC_BUILD:-$root/build/hosttiming/ooc}
seeds=${SEEDS:-1 2 3}
mkdir -p "$out"

# SYNTHESIS
sources="$root/rtl/wrap/fpga/vpu_sync.sv $root/rtl/wrap/fpga/vpu_ram_dp.sv"
sources="$sources $root/rtl/host/host_fifo.sv $root/rtl/host/host_top.sv"
yosys -q -l "$out/synth.log" -p "
  read_slang --top host_top $sources
  synth_ecp5 -nowidelut -top host_top -json $out/host.json
  tee -o $out/synth_stat.txt stat"

# PLACE AND ROUTE
# nextpnr exits non-zero on a missed clock as well, so every seed is run and
# the summary below decides from the reports.
for seed in $seeds; do
  rm -f "$out/report_$seed.json"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --freq 80 --placer static --seed "$seed" \
    --json "$out/host.json" --report "$out/report_$seed.json" \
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
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
    print(f"{cell}: {used[cell]['used']} of {used[cell]['available']}")
if missed:
    sys.exit(f"timing not met on seed {', '.join(missed)}")
PY
