#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/infra/unit}
rtl=$root/rtl
tb=$root/tb/unit/infra
mkdir -p "$build"

passed=0
failed=0

for tool in verilator iverilog vvp timeout; do
  if ! command -v $tool >/dev/null; then
    echo "missing tool: $tool"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# run NAME TOP WRAPPERS "SOURCES" "VERILATOR OPTIONS" "PLUSARGS"
run() {
  local name=$1 top=$2 wrap=$3 sources=$4 options=$5 plusargs=$6
  local dir=$build/$name
  local files=""
  for f in $sources; do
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
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
      --x-assign unique --x-initial unique -DVPU_SIM $options \
      --top-module "$top" -Mdir "$dir" $files > "$dir.build.log" 2>&1; then
    echo "FAIL $name: build, see $dir.build.log"
    failed=$((failed + 1))
    return
  fi
  timeout 600 "$dir/V$top" $plusargs > "$dir.log" 2>&1
  summarize $name $? "$dir.log"
}

# summarize NAME EXIT LOG
summarize() {
  local name=$1 rc=$2 log=$3
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ "$rc" -ne 0 ] || [ -z "$summary" ]; then
    echo "FAIL $name: simulation exit $rc, no summary, see $log"
    failed=$((failed + 1))
    return
  fi
  local p=${summary%% passed*}
  local m=${summary#*passed, }
  m=${m%% failed}
  grep -E '^(FAIL|.*ERROR)' "$log" | sed "s/^/$name: /" | head -20
  echo "$name: $summary"
  passed=$((passed + p))
  failed=$((failed + m))
}

fifo="tb/tb_vpu_dcfifo.sv cdc/vpu_dcfifo.sv cdc/vpu_fifo_clear.sv wrap/vpu_sync.sv wrap/vpu_ram_dp.sv wrap/vpu_reset_sync.sv"
short="tb/tb_fifo_short_reset.sv cdc/vpu_dcfifo.sv cdc/vpu_fifo_clear.sv wrap/vpu_sync.sv wrap/vpu_ram_dp.sv wrap/vpu_reset_sync.sv"

for wrap in silicon fpga; do
  run fifo_ram8_$wrap      tb_vpu_dcfifo $wrap "$fifo" "-GDEPTH=8 -GUSE_RAM=1 -GWORDS=20000" "+verilator+seed+11"
  run fifo_ram512_$wrap    tb_vpu_dcfifo $wrap "$fifo" "-GDEPTH=512 -GUSE_RAM=1 -GWORDS=20000 -GWHALF_PS=9260 -GRHALF_PS=3705" "+verilator+seed+12"
  run fifo_flop4_$wrap     tb_vpu_dcfifo $wrap "$fifo" "-GDEPTH=4 -GUSE_RAM=0 -GWORDS=20000" "+verilator+seed+13"
  run fifo_flop2_$wrap     tb_vpu_dcfifo $wrap "$fifo" "-GDEPTH=2 -GUSE_RAM=0 -GWORDS=10000 -GWHALF_PS=9260 -GRHALF_PS=3705" "+verilator+seed+14"
  run fifo_head8_$wrap     tb_vpu_dcfifo $wrap "$fifo" "-GDEPTH=8 -GUSE_RAM=1 -GHEAD_REG=1 -GWORDS=20000" "+verilator+seed+15"
  run fifo_head512_$wrap   tb_vpu_dcfifo $wrap "$fifo" "-GDEPTH=512 -GUSE_RAM=1 -GHEAD_REG=1 -GWORDS=20000 -GWHALF_PS=9260 -GRHALF_PS=3705" "+verilator+seed+16"
  run fifo_short_reset_$wrap tb_fifo_short_reset $wrap "$short" "" ""
done

# Replay cases of the clear handshake
for wrap in silicon fpga; do
  run fifo_replay_ram8_$wrap  tb_vpu_dcfifo $wrap "$fifo" "-GDEPTH=8 -GUSE_RAM=1 -GWORDS=20000" "+verilator+seed+17 +replay"
  run fifo_replay_head8_$wrap tb_vpu_dcfifo $wrap "$fifo" "-GDEPTH=8 -GUSE_RAM=1 -GHEAD_REG=1 -GWORDS=20000" "+verilator+seed+18 +replay"
  run fifo_replay_flop8_$wrap tb_vpu_dcfifo $wrap "$fifo" "-GDEPTH=8 -GUSE_RAM=0 -GWORDS=20000 -GWHALF_PS=9260 -GRHALF_PS=3705" "+verilator+seed+19 +replay"
  run fifo_model_ram8_$wrap   tb_vpu_dcfifo $wrap "$fifo" "-GDEPTH=8 -GUSE_RAM=1 -GWORDS=20000" "+verilator+seed+20 +replay_model"
done

# Four-state runs of the FIFO with the silicon models
run_icarus() {
  local name=$1 parameters=$2 plusargs=${3:-}
  local dir=$build/$name
  local files="$tb/tb_vpu_dcfifo.sv $rtl/cdc/vpu_dcfifo.sv $rtl/cdc/vpu_fifo_clear.sv"
  files="$files $rtl/wrap/silicon/vpu_sync.sv $rtl/wrap/silicon/vpu_ram_dp.sv $rtl/wrap/silicon/vpu_reset_sync.sv"
  if ! iverilog -g2012 -DVPU_SIM $parameters -s tb_vpu_dcfifo -o "$dir.vvp" $files > "$dir.build.log" 2>&1; then
    echo "FAIL $name: build, see $dir.build.log"
    failed=$((failed + 1))
    return
  fi
  timeout 600 vvp -n "$dir.vvp" $plusargs > "$dir.log" 2>&1
  summarize $name $? "$dir.log"
}

host="tb/tb_host_top.sv host/host_top.sv host/host_fifo.sv host/vpu_reg_slave.sv host/regs_capture.sv host/regs_memory.sv host/regs_core.sv host/regs_output.sv wrap/vpu_sync.sv wrap/vpu_ram_dp.sv wrap/vpu_reset_sync.sv"

run_icarus fifo_ram8_4state  "-P tb_vpu_dcfifo.DEPTH=8 -P tb_vpu_dcfifo.USE_RAM=1 -P tb_vpu_dcfifo.WORDS=5000"
run_icarus fifo_flop4_4state "-P tb_vpu_dcfifo.DEPTH=4 -P tb_vpu_dcfifo.USE_RAM=0 -P tb_vpu_dcfifo.WORDS=5000"
run_icarus fifo_head8_4state "-P tb_vpu_dcfifo.DEPTH=8 -P tb_vpu_dcfifo.USE_RAM=1 -P tb_vpu_dcfifo.HEAD_REG=1 -P tb_vpu_dcfifo.WORDS=5000"
run_icarus fifo_replay_ram8_4state "-P tb_vpu_dcfifo.DEPTH=8 -P tb_vpu_dcfifo.USE_RAM=1 -P tb_vpu_dcfifo.WORDS=5000" +replay
run_icarus fifo_model_ram8_4state "-P tb_vpu_dcfifo.DEPTH=8 -P tb_vpu_dcfifo.USE_RAM=1 -P tb_vpu_dcfifo.WORDS=5000" +replay_model

# Planted faults of the clear handshake against the replay cases
CLEAR_FAULT_BUILD=$build/clear_faults bash "$tb/clear_faults.sh" > "$build/clear_faults.log" 2>&1
summarize clear_faults $? "$build/clear_faults.log"

for wrap in silicon fpga; do
  run host_$wrap tb_host_top $wrap "$host" "" "+verilator+seed+21"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
