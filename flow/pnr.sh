#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
source flow/common.sh

netlist=${1:?usage: pnr.sh netlist.json seed}
seed=${2:?usage: pnr.sh netlist.json seed}
lpf=fpga/vpu.lpf
threads=${PNR_THREADS:-4}
key=$(content_key flow/pnr.sh flow/common.sh "$netlist" "$lpf" -- "seed $seed" "threads $threads" \
  "$(nextpnr-ecp5 --version 2>&1)")
out=build/pnr/$key

if [ ! -f "$out/status" ]; then
  tmp=$out.tmp.$$
  trap 'rm -rf "$tmp"' EXIT
  mkdir -p "$tmp"

  # PLACE AND ROUTE
  status=0
  timeout 3600 nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$netlist" --lpf "$lpf" \
    --placer static --seed "$seed" --threads "$threads" \
    --write "$tmp/routed.json" --sdf "$tmp/vpu.sdf" \
    --report "$tmp/report.json" --textcfg "$tmp/vpu.config" \
    --log "$tmp/pnr.log" -q || status=$?
  echo "$status" > "$tmp/status"
  echo "$seed" > "$tmp/seed"

  # Only a finished run is kept. A crash or a kill is reported and run again next time.
  if [ "$status" -gt 1 ]; then
    cp "$tmp/pnr.log" "$out.failed.log" 2>/dev/null || true
    echo "$out"
    exit "$status"
  fi

  # A parallel run of the same key may have finished first.
  mv -T "$tmp" "$out" 2>/dev/null || rm -rf "$tmp"
fi

echo "$out"
exit "$(cat "$out/status")"
