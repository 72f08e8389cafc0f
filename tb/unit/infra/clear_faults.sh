#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${CLEAR_FAULT_BUILD:-$root/build/infra/clear_faults}
bench=${FIFO_TB:-$root/tb/unit/infra/tb_vpu_dcfifo.sv}
names=${CLEAR_FAULTS:-"open_from_next_state request_falls_with_clear open_and_request_early pointers_reset_at_once copy_zero_in_clear_only clear_without_ack"}
cdc=$root/rtl/cdc
wrap=$root/rtl/wrap/fpga

passed=0
failed=0

for tool in verilator timeout; do
  if ! command -v $tool >/dev/null; then
    echo "FAIL missing tool: $tool"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# PLANTED FAULTS
# Each edit works on a copy in the fault's folder and must change it.
edit() {
  local file=$1 expression=$2
  cp "$file" "$file.before"
  perl -0pi -e "$expression" "$file"
  if cmp -s "$file" "$file.before"; then
    echo "FAIL $name: edit not planted in $(basename "$file"): $expression"
    return 1
  fi
  rm "$file.before"
}

open_early='s/assign open      = settled && !far_req_seen;/assign open      = !clear_req_next && !wait_ack_low_next && !ack_cleared_next && !clear_ack_next && !far_req_seen;/'
request_early='s/if \(req_cleared\) begin/if (req_clear) begin/'

plant() {
  local dir=$1
  case $name in
    open_from_next_state)
      edit "$dir/vpu_fifo_clear.sv" "$open_early" ;;
    request_falls_with_clear)
      edit "$dir/vpu_fifo_clear.sv" "$request_early" ;;
    open_and_request_early)
      edit "$dir/vpu_fifo_clear.sv" "$open_early" && edit "$dir/vpu_fifo_clear.sv" "$request_early" ;;
    pointers_reset_at_once)
      edit "$dir/vpu_dcfifo.sv" 's/always_ff \@\(posedge wclk\)\n    if \(w_clear\) begin/always_ff \@(posedge wclk or negedge wrst_n)\n    if (!wrst_n || w_clear) begin/' &&
      edit "$dir/vpu_dcfifo.sv" 's/always_ff \@\(posedge rclk\)\n    if \(r_clear\) begin\n      rbin/always_ff \@(posedge rclk or negedge rrst_n)\n    if (!rrst_n || r_clear) begin\n      rbin/' ;;
    copy_zero_in_clear_only)
      edit "$dir/vpu_dcfifo.sv" "s/if \(!w_open\) rbin_seen <= '0;/if (w_clear) rbin_seen <= '0;/" ;;
    clear_without_ack)
      edit "$dir/vpu_fifo_clear.sv" 's/assign req_clear = clear_req && !req_cleared && far_ack_seen && !in_reset && !hold;/assign req_clear = clear_req \&\& !req_cleared \&\& !in_reset \&\& !hold;/' ;;
    *)
      echo "FAIL $name: unknown fault"
      return 1 ;;
  esac
}

# The replay case that each fault must fail. The design tolerates a request
# that falls with the clear, because the far side opens a registered clock
# after it sees the request low, so that fault must pass every case.
expected_case() {
  case $name in
    open_from_next_state)     echo "write reset, clear_req falls a read clock before the pointer" ;;
    request_falls_with_clear) echo "" ;;
    open_and_request_early)   echo "write clear just before a read edge, clear_req just after it" ;;
    pointers_reset_at_once)   echo "write reset with the write pointer at 5, pointer bit 1 ahead of clear_req" ;;
    copy_zero_in_clear_only)  echo "read reset, clear_req falls a write clock before the pointer" ;;
    clear_without_ack)        echo "write reset with the read clock stopped and the read side open" ;;
  esac
}

for name in $names; do
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$cdc/vpu_dcfifo.sv" "$cdc/vpu_fifo_clear.sv" "$dir/rtl/"
  if ! plant "$dir/rtl"; then
    failed=$((failed + 1))
    continue
  fi
  diff "$cdc/vpu_dcfifo.sv" "$dir/rtl/vpu_dcfifo.sv" > "$dir/fault.diff"
  diff "$cdc/vpu_fifo_clear.sv" "$dir/rtl/vpu_fifo_clear.sv" >> "$dir/fault.diff"

  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
      --x-assign unique --x-initial unique -DVPU_SIM -GDEPTH=8 -GUSE_RAM=1 -GWORDS=20000 \
      --top-module tb_vpu_dcfifo -Mdir "$dir/obj" "$bench" "$dir/rtl/vpu_dcfifo.sv" "$dir/rtl/vpu_fifo_clear.sv" \
      "$wrap/vpu_sync.sv" "$wrap/vpu_ram_dp.sv" "$wrap/vpu_reset_sync.sv" > "$dir/build.log" 2>&1; then
    echo "FAIL $name: build, see $dir/build.log"
    failed=$((failed + 1))
    continue
  fi
  timeout 600 "$dir/obj/Vtb_vpu_dcfifo" +replay +verilator+seed+17 > "$dir/run.log" 2>&1
  rc=$?
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/run.log" | tail -1)
  if [ -z "$summary" ] || { [ $rc -ne 0 ] && [ $rc -ne 1 ]; }; then
    echo "FAIL $name: simulation exit $rc, no summary, see $dir/run.log"
    failed=$((failed + 1))
    continue
  fi

  case_name=$(expected_case)
  caught=$(grep -E '^FAIL replay: ' "$dir/run.log" | sed -E 's/^FAIL replay: (.*) \([0-9]+ errors\)$/\1/')
  first=$(awk -v head="FAIL replay: $case_name (" '
    /^(PASS|FAIL) / { if (index($0, head) == 1) { print error; exit } error = ""; next }
    / ERROR / && error == "" { sub(/^ +/, ""); error = $0 }' "$dir/run.log")
  if [ -z "$case_name" ]; then
    if [ -z "$caught" ]; then
      echo "PASS $name: tolerated, every replay case passes ($summary)"
      passed=$((passed + 1))
    else
      echo "FAIL $name: expected to be tolerated, but failed: $(echo "$caught" | paste -sd ';')"
      failed=$((failed + 1))
    fi
  elif echo "$caught" | grep -qxF "$case_name"; then
    echo "PASS $name: caught by \"$case_name\" ($summary), first error: $first"
    passed=$((passed + 1))
  else
    echo "FAIL $name: passed \"$case_name\" ($summary)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
