#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

name=${RUN_NAME:-fullsize}
seeds=${SEEDS:-"1 2 3 4"}

# RUN FOLDER
# A folder that the tree already tracks holds a committed record, so a second
# run on the same day takes the next free suffix unless RUN_OVERWRITE=1.
run=${RUNS:-runs}/$(date +%Y-%m-%d)-$name
if [ "${RUN_OVERWRITE:-0}" != 1 ]; then
  base=$run
  suffix=1
  while [ -n "$(git ls-files -- "$run")" ]; do
    suffix=$((suffix + 1))
    run=$base-$suffix
  done
fi
echo "run record in $run" >&2
work=build/flow/run-$(basename "$run")
mkdir -p "$run" "$work"

# PROVENANCE
# Read before the run writes its records, which the tree may already hold.
# Records under runs/ are not inputs, and a release writes some of them
# beside this run.
git rev-parse --short HEAD > "$work/commit.txt"
git status --porcelain --untracked-files=no -- . ':!runs' > "$work/changes.txt"

# SYNTHESIS
synth=$(flow/synth.sh)
python3 flow/check_clocks.py "$synth/vpu.json" > "$work/clocks.txt" 2>&1 || echo "clock check failed" >&2
python3 flow/check_constraints.py "$synth/vpu.json" > "$work/constraints.txt" 2>&1 || echo "constraint check failed" >&2

# PLACE AND ROUTE, ONE PROCESS A SEED
# REGIONS picks the region set of fpga/regions.py, the committed one unless set.
for seed in $seeds; do
  flow/pnr.sh "$synth/vpu.json" "$seed" > "$work/pnr-$seed.folder" 2> "$work/pnr-$seed.err" &
done
wait || true

# PACK, CROSSINGS AND FIGURES FOR EACH SEED
for seed in $seeds; do
  pnr=$(tail -1 "$work/pnr-$seed.folder")
  : > "$work/seed-$seed.failed"
  : > "$work/seed-$seed.log"
  # nextpnr writes its results even when a clock misses, so those seeds are
  # measured and checked too. Only a seed that meets timing is packed.
  status=$(cat "$pnr/status" 2>/dev/null || echo none)
  if [ "$status" = 0 ]; then
    flow/pack.sh "$pnr" > "$work/pack-$seed.folder" 2>> "$work/seed-$seed.log" || echo pack >> "$work/seed-$seed.failed"
  elif [ "$status" = 1 ]; then
    echo "timing" >> "$work/seed-$seed.failed"
  elif [ "$status" = 3 ]; then
    echo "regions" >> "$work/seed-$seed.failed"
  fi
  if [ -f "$pnr/routed.json" ]; then
    python3 flow/check_crossings.py "$pnr/routed.json" "$pnr/vpu.sdf" "$synth/vpu.json" \
      --report "$run/crossings-seed$seed.md" >> "$work/seed-$seed.log" 2>&1 || echo crossings >> "$work/seed-$seed.failed"
    python3 flow/report_gates.py "$pnr/routed.json" "$pnr/vpu.sdf" "$synth/vpu.json" \
      --report "$run/gates-seed$seed.md" >> "$work/seed-$seed.log" 2>&1 || echo gates >> "$work/seed-$seed.failed"
    python3 flow/report_skew.py "$pnr/routed.json" "$pnr/vpu.sdf" \
      --report "$run/skew-seed$seed.md" >> "$work/seed-$seed.log" 2>&1 || echo skew >> "$work/seed-$seed.failed"
    python3 flow/collect.py "$pnr" --png "$run/placement-seed$seed.png" \
      --summary "$work/summary-$seed.json" >> "$work/seed-$seed.log" 2>&1 || true
  else
    echo "place and route" >> "$work/seed-$seed.failed"
  fi
done

# RUN RECORD
python3 flow/record.py --work "$work" --synth "$synth" --run "$run" --seeds $seeds > "$run/README.md"
echo "$run"
