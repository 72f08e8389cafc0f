#!/usr/bin/env bash
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
WRAP_DIR=${WRAP_DIR:-$ROOT/rtl/wrap/silicon}
BUILD_DIR=${BUILD_DIR:-$ROOT/build/verif/ownership}
TIMEOUT=${TIMEOUT:-300}
CORE_RTL=${CORE_RTL:-$ROOT/rtl/core/core_ctrl.sv}
WRITER_RTL=${WRITER_RTL:-$ROOT/rtl/mem/field_writer.sv}

for tool in verilator timeout make g++; do
  command -v "$tool" >/dev/null || { echo "FAIL missing tool $tool"; echo "0 passed, 1 failed"; exit 2; }
done
SOURCES=("$ROOT/rtl/cdc/vpu_fifo_clear.sv" "$ROOT/rtl/cdc/vpu_dcfifo.sv" "$ROOT/rtl/core/loss_detect.sv"
         "$CORE_RTL" "$WRITER_RTL" "$ROOT/rtl/output/output_buffer_owner.sv" "$ROOT/tb/unit/ownership/tb_ownership.sv")
for file in "$WRAP_DIR/vpu_sync.sv" "$WRAP_DIR/vpu_reset_sync.sv" "$WRAP_DIR/vpu_ram_dp.sv" "${SOURCES[@]}"; do
  [ -f "$file" ] || { echo "FAIL missing $file"; echo "0 passed, 1 failed"; exit 2; }
done

mkdir -p "$BUILD_DIR"
if ! verilator --binary --timing -j 0 -Wall -Wno-fatal --top-module tb_ownership -Mdir "$BUILD_DIR/obj" \
     -o tb_ownership -y "$WRAP_DIR" "${SOURCES[@]}" >"$BUILD_DIR/build.log" 2>&1; then
  tail -20 "$BUILD_DIR/build.log"
  echo "FAIL tb_ownership does not build, see $BUILD_DIR/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

timeout "$TIMEOUT" "$BUILD_DIR/obj/tb_ownership" >"$BUILD_DIR/run.log" 2>&1
status=$?
grep -v -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD_DIR/run.log"

# A crash, a timeout or a missing summary counts as one more failure
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD_DIR/run.log" | tail -1)
if [ -z "$summary" ] || [ $status -ne 0 ]; then
  passed=${summary%% *}
  echo "FAIL tb_ownership exited with status $status"
  echo "${passed:-0} passed, $(( $(echo "${summary:-0 passed, 0 failed}" | awk '{print $3}') + 1 )) failed"
  exit 1
fi
echo "$summary"
set -- $summary
[ "$3" -eq 0 ]
