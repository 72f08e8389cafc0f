#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
source flow/common.sh

netlist=${1:?usage: pnr.sh netlist.json seed}
seed=${2:?usage: pnr.sh netlist.json seed}
lpf=fpga/vpu.lpf
threads=${PNR_THREADS:-4}
regions=$(python3 fpga/regions.py select "${REGIONS:-kept}")
inputs=(flow/pnr.sh flow/common.sh "$netlist" "$lpf")
[ "$regions" = none ] || inputs+=(fpga/regions.py)
key=$(content_key "${inputs[@]}" -- "seed $seed" "threads $threads" "regions $regions" \
  "$(nextpnr-ecp5 --version 2>&1)")
out=build/pnr/$key

if [ ! -f "$out/status" ]; then
  tmp=$out.tmp.$$
  trap 'rm -rf "$tmp"' EXIT
  mkdir -p "$tmp"

  # REGIONS
  # The static placer spreads cells without regard to regions and only its
  # legaliser applies them, so a constrained run uses HeAP instead. HeAP
  # gives up on a cell after 10,000 tries on a design of this size, which a
  # few carry chains need beyond once regions exist, so the limit is lifted.
  placement=(--placer static)
  if [ "$regions" != none ]; then
    placement=(--placer heap --placer-heap-cell-placement-timeout 0
               --pre-place fpga/regions.py --pre-route fpga/regions.py)
  fi

  # PLACE AND ROUTE
  # With -q nextpnr prints nothing but what the region script prints.
  status=0
  start=$(date +%s)
  REGIONS="$regions" REGION_MAP="$tmp/regions.json" \
  timeout 3600 nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$netlist" --lpf "$lpf" \
    "${placement[@]}" --seed "$seed" --threads "$threads" \
    --write "$tmp/routed.json" --sdf "$tmp/vpu.sdf" \
    --report "$tmp/report.json" --textcfg "$tmp/vpu.config" \
    --log "$tmp/pnr.log" -q > "$tmp/regions.log" || status=$?
  echo $(( $(date +%s) - start )) > "$tmp/seconds"

  # A placer that lets a cell out of its region fails the run.
  if [ "$status" -le 1 ] && [ "$regions" != none ]; then
    python3 fpga/regions.py check "$tmp/routed.json" "$tmp/regions.json" >> "$tmp/regions.log" 2>&1 || status=3
  fi
  echo "$status" > "$tmp/status"
  echo "$seed" > "$tmp/seed"
  echo "$regions" > "$tmp/regions"

  # A crash or a kill is reported and run again next time. A routed run is
  # kept with its status, so a seed that misses a clock or a region can be
  # measured too.
  if [ "$status" -gt 1 ] && [ "$status" != 3 ]; then
    cp "$tmp/pnr.log" "$out.failed.log" 2>/dev/null || true
    echo "$out"
    exit "$status"
  fi

  # A parallel run of the same key may have finished first.
  mv -T "$tmp" "$out" 2>/dev/null || rm -rf "$tmp"
fi

echo "$out"
exit "$(cat "$out/status")"
