#!/usr/bin/env bash
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
WRAP_DIR=${WRAP_DIR:-$ROOT/rtl/wrap/silicon}
BUILD_DIR=${BUILD_DIR:-$ROOT/build/capture/unit}
TIMEOUT=${TIMEOUT:-300}

for tool in verilator timeout make g++; do
  command -v "$tool" >/dev/null || { echo "FAIL missing tool $tool"; exit 2; }
done
for file in "$WRAP_DIR/vpu_sync.sv" "$WRAP_DIR/vpu_reset_sync.sv" "$ROOT/rtl/cdc/vpu_dcfifo.sv"; do
  [ -f "$file" ] || { echo "FAIL missing $file"; exit 2; }
done

# ONLY, a space-separated list of bench names, runs those alone
ONLY=${ONLY:-}

run_bench() {
  local name=$1 top=$2; shift 2
  local dir=$BUILD_DIR/$name
  if [ -n "$ONLY" ] && ! [[ " $ONLY " == *" $name "* ]]; then
    return 0
  fi
  mkdir -p "$dir"
  if ! verilator --binary --timing -Wall -Wno-fatal --top-module "$top" -Mdir "$dir/obj" \
       -o "$top" "$@" "$ROOT/tb/unit/capture/$top.sv" >"$dir/build.log" 2>&1; then
    echo "FAIL $name does not build, see $dir/build.log"
    return 1
  fi
  timeout "$TIMEOUT" "$dir/obj/$top" >"$dir/run.log" 2>&1
  local status=$?
  cat "$dir/run.log"
  if [ $status -ne 0 ]; then
    echo "FAIL $name exited with $status"
    return 1
  fi
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/run.log" | tail -1)
  if [ -z "$summary" ]; then
    echo "FAIL $name printed no summary"
    return 1
  fi
  set -- $summary
  total_passed=$((total_passed + $1))
  total_failed=$((total_failed + $3))
  return 0
}

total_passed=0
total_failed=0
broken=0

CAPTURE_RTL=${CAPTURE_RTL:-$ROOT/rtl/capture/capture_rx.sv}
WRITER_RTL=${WRITER_RTL:-$ROOT/rtl/mem/field_writer.sv}
CORE_RTL=${CORE_RTL:-$ROOT/rtl/core/core_ctrl.sv}
OWNER_RTL=${OWNER_RTL:-$ROOT/rtl/output/output_buffer_owner.sv}

run_bench capture_rx tb_capture_rx "$CAPTURE_RTL" || broken=$((broken + 1))
run_bench field_writer tb_field_writer "$WRITER_RTL" || broken=$((broken + 1))
# Lines of 600 words, split into bursts of 256, 256 and 88
run_bench field_writer_wide tb_field_writer -GH_ACTIVE=1200 -GV_ACTIVE=4 "$WRITER_RTL" || broken=$((broken + 1))
# Lines of 257 words, so every line ends in a burst of one word
run_bench field_writer_odd tb_field_writer -GH_ACTIVE=514 -GV_ACTIVE=4 "$WRITER_RTL" || broken=$((broken + 1))
run_bench core_ctrl tb_core_ctrl "$WRAP_DIR/vpu_sync.sv" "$ROOT/rtl/core/loss_detect.sv" "$CORE_RTL" || broken=$((broken + 1))
run_bench output_buffer_owner tb_output_buffer_owner "$OWNER_RTL" || broken=$((broken + 1))
run_bench capture_path tb_capture_path -y "$WRAP_DIR" -y "$ROOT/rtl/cdc" "$CAPTURE_RTL" "$WRITER_RTL" \
  "$ROOT/rtl/core/loss_detect.sv" "$CORE_RTL" || broken=$((broken + 1))

echo "$total_passed passed, $((total_failed + broken)) failed"
[ $broken -eq 0 ] && [ $total_failed -eq 0 ]
