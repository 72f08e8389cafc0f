#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

table=${TABLE:-tests/mutations/table.tsv}
seed=${SEED:-1}
work=build/faults
cache=$(readlink -f build)
rm -rf "$work"
mkdir -p "$work"

# Copies of the source tree share the content-keyed stage folders, so an
# unchanged stage is never run twice. Everything else they build is their own.
copy_tree() {
  mkdir -p "$1/build"
  git ls-files -co --exclude-standard | while read -r file; do
    if [ -f "$file" ]; then cp --parents "$file" "$1/"; fi
  done
  for stage in synth pnr pack; do
    mkdir -p "$cache/$stage"
    ln -s "$cache/$stage" "$1/build/$stage"
  done
}

# Runs one check in a tree. Exit 0 is a pass, 1 a failure, 2 a tree that
# does not build. Simulations run at the lowest priority, and a testbench
# copy with four jobs, so that synthesis and place and route, the longest
# path of the run, keep their cores.
run_check() {
  local tree=$1 check=$2 log=$3 synth pnr options=""
  # A planted copy needs only its first failed case, the unchanged tree every case.
  [ "$tree" = "$work/baseline" ] || options=--first-failure
  (
    cd "$tree"
    case $check in
      tb)
        timeout 1800 nice -n 19 make -C tb test JOBS=4 RUN_OPTIONS="$options" || exit 1 ;;
      check_clocks|check_constraints)
        synth=$(flow/synth.sh) || exit 2
        python3 "flow/$check.py" "$synth/vpu.json" || exit 1 ;;
      check_crossings)
        synth=$(flow/synth.sh) || exit 2
        # A missed clock still leaves a routed design to check.
        pnr=$(flow/pnr.sh "$synth/vpu.json" "$seed" || true)
        [ -f "$pnr/routed.json" ] || exit 2
        python3 flow/check_crossings.py "$pnr/routed.json" "$pnr/vpu.sdf" "$synth/vpu.json" \
          --report crossings.md || exit 1 ;;
      unit:*)
        # A unit suite that does not build reports failed cases, like any fault it catches.
        timeout 1200 nice -n 19 bash "tb/unit/${check#unit:}/run.sh" || exit 1 ;;
      *)
        echo "unknown check $check" ; exit 2 ;;
    esac
  ) > "$log" 2>&1
}

rows=$(python3 flow/plant_faults.py --table "$table" list)
[ -n "$rows" ] || { echo "faults: $table has no rows"; exit 1; }
checks=$(echo "$rows" | awk -F'\t' '$3 == "active" {print $2}' | sort -u)

# Failure lines without their figures, so that a fault is caught only by a
# failure that the unchanged tree does not show.
failures() {
  grep -E "FAIL|^check_[a-z]+: " "$1" | grep -v -E ": (PASS|FAIL: [0-9]+ )" | sed -E 's/\([^)]*\)//g' | sort -u || true
}

# BASELINE AND PLANTED FAULTS
# The unchanged tree and every planted copy run side by side. The baseline
# is judged before any row is reported.
copy_tree "$work/baseline"
for check in $checks; do
  run_check "$work/baseline" "$check" "$work/baseline-$check.log" &
  eval "baseline_${check//[^A-Za-z0-9_]/_}=$!"
done

# Routed rows start first, then the other flow checks, because their
# synthesis and place and route take longest.
launch_order=$(echo "$rows" | awk -F'\t' '{print ($2 == "check_crossings" ? 0 : $2 ~ /^check_/ ? 1 : 2) "\t" $0}' |
  sort -s -n -k1,1 | cut -f2-)
while IFS=$'\t' read -r row check state; do
  [ "$state" = active ] || continue
  copy_tree "$work/row-$row"
  python3 flow/plant_faults.py --table "$table" apply "$row" "$work/row-$row" > "$work/row-$row.fault"
  (
    result=0
    start=$SECONDS
    run_check "$work/row-$row" "$check" "$work/row-$row.log" || result=$?
    echo "$result $((SECONDS - start))" > "$work/row-$row.result"
  ) &
done <<< "$launch_order"

status=0
for check in $checks; do
  pid=baseline_${check//[^A-Za-z0-9_]/_}
  result=0
  wait "${!pid}" || result=$?
  if [ $result = 1 ]; then
    echo "faults: $check already fails on the unchanged tree, see $work/baseline-$check.log"
  elif [ $result != 0 ]; then
    echo "faults: $check cannot run on the unchanged tree, see $work/baseline-$check.log"
    status=1
  fi
  failures "$work/baseline-$check.log" > "$work/baseline-$check.failures"
done
wait
[ $status = 0 ] || exit 1

# REPORT
caught=0
missed=0
while IFS=$'\t' read -r row check state; do
  [ "$state" = active ] || { echo "row $row: $state, not run"; continue; }
  { read -r result seconds < "$work/row-$row.result"; } 2>/dev/null || result=none
  fault=$(cat "$work/row-$row.fault")
  failures "$work/row-$row.log" > "$work/row-$row.failures" || true
  if [ "$result" = 1 ] && [ -z "$(comm -23 "$work/row-$row.failures" "$work/baseline-$check.failures")" ]; then
    result=0
  fi
  case $result in
    1) echo "row $row: caught by $check in $seconds s: $fault"; caught=$((caught + 1)) ;;
    0) echo "row $row: MISSED by $check in $seconds s: $fault"; missed=$((missed + 1)) ;;
    *) echo "row $row: does not build or could not run ($result), see $work/row-$row.log"; missed=$((missed + 1)) ;;
  esac
done <<< "$rows"
echo "faults: $caught caught, $missed missed"
[ $missed = 0 ] && [ $caught -ge 3 ]
