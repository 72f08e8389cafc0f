#!/bin/bash
# Unit tests of the memory channel. Prints "N passed, M failed" and exits
# non-zero on any failure, or when a tool, file or result is missing.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/mem/unit}
rtl=${RTL:-$root/rtl}
tb=$root/tb/unit/mem
mkdir -p "$build"

passed=0
failed=0

for tool in verilator timeout; do
  if ! command -v $tool >/dev/null; then
    echo "missing tool: $tool"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# run NAME WRAPPERS "VERILATOR OPTIONS" "PLUSARGS"
run() {
  local name=$1 wrap=$2 options=$3 plusargs=$4
  local dir=$build/$name
  local files=""
  for f in tb/mem_tb_pkg.sv tb/sdram_model.sv tb/mem_client.sv tb/tb_mem_channel.sv \
           mem/mem_channel.sv mem/mem_port_bridge.sv cdc/vpu_dcfifo.sv cdc/vpu_fifo_clear.sv \
           wrap/vpu_sync.sv wrap/vpu_ram_dp.sv wrap/vpu_reset_sync.sv; do
    case $f in
      wrap/*) f=$rtl/wrap/$wrap/${f#wrap/} ;;
      tb/*)   f=$tb/${f#tb/} ;;
      *)      f=$rtl/$f ;;
    esac
    if [ ! -f "$f" ]; then
      echo "FAIL $name: missing $f"
      failed=$((failed + 1))
      return
    fi
    files="$files $f"
  done
  mkdir -p "$dir"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
      --x-assign unique --x-initial unique -DVPU_SIM $options \
      --top-module tb_mem_channel -Mdir "$dir" $files > "$dir.build.log" 2>&1; then
    echo "FAIL $name: build, see $dir.build.log"
    failed=$((failed + 1))
    return
  fi
  timeout 900 "$dir/Vtb_mem_channel" +verilator+error+limit+1000 $plusargs > "$dir.log" 2>&1
  local rc=$?
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir.log" | tail -1)
  if [ $rc -ne 0 ] || [ -z "$summary" ]; then
    echo "FAIL $name: simulation exit $rc, no summary, see $dir.log"
    failed=$((failed + 1))
    return
  fi
  local p=${summary%% passed*}
  local m=${summary#*passed, }
  m=${m%% failed}

  # Assertions inside the RTL report through $error and do not stop the run
  local asserts
  asserts=$(grep -c '%Error' "$dir.log")
  if [ "$asserts" -ne 0 ]; then
    echo "$name: $asserts RTL assertion failures"
    m=$((m + asserts))
  fi
  grep -E '^(FAIL|.*ERROR|.*%Error)' "$dir.log" | sed "s/^/$name: /" | head -20
  echo "$name: $p passed, $m failed"
  passed=$((passed + p))
  failed=$((failed + m))
}

for wrap in ${WRAPS:-fpga silicon}; do
  run channel_$wrap $wrap "" "+verilator+seed+21"
done
[ -n "${QUICK:-}" ] || run channel_refresh300 fpga "-GREFRESH_CYCLES=300 -GOPS=100" "+verilator+seed+22"
[ -n "${QUICK:-}" ] || run channel_read5 fpga "-GREAD_DELAY=5" "+verilator+seed+23"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
