#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD
out=$(readlink -m build)/payload_plant
jobs=${JOBS:-4}

for tool in verilator python3 make g++ sed diff; do
  command -v $tool > /dev/null || { echo "payload_plant: $tool not found" >&2; exit 2; }
done

# PLANTED COPIES
# Each row edits one file of a copy of the tree with one sed expression,
# whose diff must have exactly the given number of lines. The row is caught when
# its scenario's payload case fails with the given text. A row without a file
# runs the unchanged copy with the plusargs given.
#   name ~ file ~ sed expression ~ diff lines ~ scenario ~ plusargs ~ text
rows=$(cat << 'EOF'
acknowledge_early~rtl/host/vpu_reg_slave.sv~s/^          state <= DATA_STAGES > 1 ? SETTLE : SAMPLE;$/          begin state <= DATA_STAGES > 1 ? SETTLE : SAMPLE; ack <= 1'b1; end/~2~i60~~acknowledge (vpu_reg_slave ack_payload) changed
request_rewritten~rtl/host/host_top.sv~/P_REG_WAIT: begin/,/timer <= timer/s/^          timer <= timer + 1'b1;$/          timer <= timer + 1'b1; if (timer == 1) payload[request_crossing][0] <= !payload[request_crossing][0];/~2~i60~~request (host_top payload) changed
trace_settings_reloaded~rtl/trace/trace_host.sv~s/^    \.load            (start),$/    .load            (start || in_flight),/~2~trace~~trace request (trace_request payload) changed
trace_record_counting~rtl/trace/trace_recorder.sv~s/^      if (write && !sample_count\[11\])$/      if ((write || stopped) \&\& !sample_count[11])/~2~trace~~trace record (recorder record) changed
write_reply_long~rtl/host/host_top.sv~s/^              reply_left <= opcode == 8'h02 ? 3'd6 : 3'd2;$/              reply_left <= 3'd6;/~2~i60~~pins: reply
probes_dropped~tb/probes.vlt~/trace_host" -var "\(withdraw\|take_stopped\|take_clock\|arm_shown\)"/d~4~i60~~build lacks the payload probes
silent_monitor~~~~i60~+payload_check=silent~exercised but never checked
EOF
)

verdict=0
while IFS='~' read -r name file expression diff_lines scenario plus text; do
  tree=$out/$name
  rm -rf "$tree"
  mkdir -p "$tree/fpga"
  cp -r rtl tb ref "$tree/"
  cp fpga/vpu_fpga_top.sv "$tree/fpga/"
  if [ -n "$file" ]; then
    sed -i "$expression" "$tree/$file"
    changed=$(diff "$file" "$tree/$file" | grep -c '^[<>]')
    if [ "$changed" -ne "$diff_lines" ]; then
      echo "payload_plant: $name gave $changed diff lines in $file, expected $diff_lines" >&2
      exit 2
    fi
  fi

  if ! make -s -C "$tree/tb" JOBS="$jobs" "$tree/build/tb/fpga/Vvpu_top" > "$tree/build.log" 2>&1; then
    tail -20 "$tree/build.log" >&2
    echo "payload_plant: $name does not build" >&2
    exit 2
  fi
  log=$tree/run.log
  (cd "$tree/build/tb/fpga" && timeout 900 ./Vvpu_top +scenario="$scenario" $plus > "$log" 2>&1)
  code=$?
  if [ $code -gt 1 ]; then
    echo "payload_plant: $name crashed or timed out, exit code $code (log $log)" >&2
    exit 2
  fi
  # The same run with the check off tells whether the other checks see it
  others="the check set by the row"
  if [ -z "$plus" ]; then
    (cd "$tree/build/tb/fpga" && timeout 900 ./Vvpu_top +scenario="$scenario" +payload_check=off \
       > "$tree/run_off.log" 2>&1)
    others="$(grep -c '^CASE .* FAIL' "$tree/run_off.log") cases of $scenario fail with the check off"
  fi
  if grep -q "^CASE ${scenario}_payload_windows FAIL" "$log" && grep -qF -- "$text" "$log"; then
    echo "$name: caught; $others"
    grep -m1 -F -- "$text" "$log" | cut -c1-400
  else
    echo "$name: MISSED; $others (log $log)"
    verdict=1
  fi
done <<< "$rows"
exit $verdict
