#!/usr/bin/env bash
# Out-of-context place and route of one trace unit at the target of each probed domain.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OOC_BUILD:-$root/build/trace/ooc}
seed=${SEED:-1}
mkdir -p "$out"

for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

# SYNTHESIS
sources="$root/rtl/wrap/fpga/vpu_ram_dp.sv $root/rtl/wrap/fpga/vpu_sync.sv $root/rtl/wrap/fpga/vpu_reset_sync.sv
  $root/rtl/wrap/fpga/vpu_clk_gate.sv $root/rtl/trace/trace_recorder.sv $root/rtl/trace/trace_request.sv
  $root/rtl/trace/trace_record.sv $root/rtl/trace/trace_host.sv
  $root/rtl/trace/trace_unit.sv"
yosys -q -l "$out/synth.log" -p "read_slang --top trace_unit $(echo $sources)" \
  -p "synth_ecp5 -nowidelut -top trace_unit -json $out/trace.json" \
  -p "tee -q -o $out/synth_stat.txt stat"

# PLACE AND ROUTE
# The host side stays at its own target of 80 MHz in every run. Two runs go
# side by side, and a missed clock exits with 1 and still writes its report.
cat > "$out/host_clock.py" <<'PY'
ctx.addClock("host_clk", 80)
PY

pnr() {
  rm -f "$out/report_$1.json"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --freq "$2" --pre-pack "$out/host_clock.py" --placer static --seed "$seed" \
    --json "$out/trace.json" --report "$out/report_$1.json" \
    --log "$out/pnr_$1.log" --quiet
}

finish() {
  local status=0
  wait "$1" || status=$?
  [ $status -le 1 ] || { echo "nextpnr crashed on $2 with status $status"; exit 1; }
}

pnr capture 99 & first=$!
pnr memory 180 & second=$!
finish $first capture
finish $second memory

pnr core 72 & first=$!
pnr output 99 & second=$!
finish $first core
finish $second output

# SUMMARY
python3 - "$out" capture memory core output <<'PY'
import json, sys
out, domains = sys.argv[1], sys.argv[2:]
missed = []
for domain in domains:
    try:
        report = json.load(open(f"{out}/report_{domain}.json"))
    except (OSError, ValueError) as error:
        sys.exit(f"{domain}: no timing report ({error}), see {out}/pnr_{domain}.log")
    clocks = report["fmax"]
    if set(clocks) != {"clk", "host_clk"}:
        sys.exit(f"{domain}: expected clk and host_clk in the timing report, found {sorted(clocks)}")
    for name, figure in sorted(clocks.items()):
        label = domain if name == "clk" else f"{domain} run, host"
        print(f"{label}: {figure['achieved']:.1f} MHz (target {figure['constraint']:.1f} MHz)")
        if figure["achieved"] < figure["constraint"]:
            missed.append(f"{label}")
used = report["utilization"]
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
    print(f"{cell}: {used[cell]['used']} of {used[cell]['available']}")
if used["DP16KD"]["used"] != 8:
    sys.exit(f"expected 8 DP16KD, found {used['DP16KD']['used']}")
if missed:
    sys.exit(f"timing not met: {', '.join(missed)}")
PY
