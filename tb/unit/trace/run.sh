#!/usr/bin/env bash
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/unit/trace}
TIMEOUT=${TIMEOUT:-300}
UNIT_RTL=${UNIT_RTL:-$ROOT/rtl/trace/trace_unit.sv}
TB=$ROOT/tb/unit/trace/tb_trace_unit.sv

passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

for tool in verilator timeout make g++; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL missing tool $tool"
    failed=$((failed + 1))
    finish
  fi
done

# build WRAPPERS
build() {
  local wrap=$1
  local dir=$BUILD_DIR/$wrap
  mkdir -p "$dir"
  for file in "$UNIT_RTL" "$TB" "$ROOT"/rtl/wrap/$wrap/{vpu_sync,vpu_reset_sync,vpu_ram_dp,vpu_clk_gate}.sv; do
    if [ ! -f "$file" ]; then
      echo "FAIL $wrap: missing $file"
      return 1
    fi
  done
  # -O1 builds in three quarters of the time of the default and runs as fast
  if ! verilator --binary --timing -j 3 -Wall -Wno-fatal --x-assign unique --x-initial unique --assert -DVPU_SIM \
       -MAKEFLAGS OPT_FAST=-O1 \
       --top-module tb_trace_unit -Mdir "$dir" -o tb_trace_unit \
       -y "$ROOT/rtl/wrap/$wrap" -y "$ROOT/rtl/cdc" -y "$(dirname "$UNIT_RTL")" \
       "$UNIT_RTL" "$TB" > "$dir.build.log" 2>&1; then
    echo "FAIL $wrap: build, see $dir.build.log"
    return 1
  fi
}

# run NAME WRAPPERS PLUSARGS
run() {
  local name=$1 wrap=$2 plusargs=$3
  local log=$BUILD_DIR/$name.log
  timeout "$TIMEOUT" "$BUILD_DIR/$wrap/tb_trace_unit" $plusargs > "$log" 2>&1
  local status=$?
  grep -v -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | grep -E '^(PASS|FAIL|  )' | sed "s/^/$name: /"
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
    echo "FAIL $name: simulation exit $status, no summary, see $log"
    failed=$((failed + 1))
    return
  fi
  set -- $summary
  passed=$((passed + $1))
  failed=$((failed + $3))
}

# The probed clock runs at 135 MHz and at 54 MHz against the 60 MHz host clock
seed=1
for wrap in ${WRAPPERS:-silicon fpga}; do
  if ! build $wrap; then
    failed=$((failed + 1))
    continue
  fi
  for clock in 135:3704 54:9259; do
    seed=$((seed + 1))
    run ${wrap}_${clock%%:*}mhz $wrap "+probed_half_ps=${clock##*:} +verilator+seed+$seed +verilator+rand+reset+2"
  done
done

finish
