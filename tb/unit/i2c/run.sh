#!/usr/bin/env bash
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/unit/i2c}
TIMEOUT=${TIMEOUT:-300}
UNIT_RTL=${UNIT_RTL:-$ROOT/rtl/core/i2c_master.sv}
TB=$ROOT/tb/unit/i2c/tb_i2c_master.sv
TARGET=$ROOT/tb/unit/i2c/i2c_target.sv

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
  for file in "$UNIT_RTL" "$TB" "$TARGET" "$ROOT"/rtl/wrap/$wrap/{vpu_sync,vpu_clk_gate}.sv; do
    if [ ! -f "$file" ]; then
      echo "FAIL $wrap: missing $file"
      return 1
    fi
  done
  # -O1 builds in three quarters of the time of the default and runs as fast
  if ! verilator --binary --timing -j 3 -Wall -Wno-fatal --x-assign unique --x-initial unique -MAKEFLAGS OPT_FAST=-O1 \
       --top-module tb_i2c_master -Mdir "$dir" -o tb_i2c_master \
       -y "$ROOT/rtl/wrap/$wrap" -y "$(dirname "$UNIT_RTL")" \
       "$UNIT_RTL" "$TARGET" "$TB" > "$dir.build.log" 2>&1; then
    echo "FAIL $wrap: build, see $dir.build.log"
    return 1
  fi
}

# run NAME WRAPPERS PLUSARGS
run() {
  local name=$1 wrap=$2 plusargs=$3
  local log=$BUILD_DIR/$name.log
  timeout "$TIMEOUT" "$BUILD_DIR/$wrap/tb_i2c_master" $plusargs > "$log" 2>&1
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

# Both wrapper sets at the FPGA core clock, and the silicon set at 74.25 MHz
# with its own dividers
for wrap in ${WRAPPERS:-silicon fpga}; do
  if ! build $wrap; then
    failed=$((failed + 1))
    continue
  fi
  run ${wrap}_54mhz $wrap "+core_half_ps=9259 +standard=71 +fast=19"
  if [ $wrap = silicon ]; then
    run ${wrap}_74mhz $wrap "+core_half_ps=6734 +standard=98 +fast=27"
  fi
done

finish
