#!/bin/sh
# Planted copies of the output standard's register and formatter, each built
# on the FPGA set under build/standard_plants and run on the standard cases,
# formatter copies run by the output unit bench, and the bench's
# frame-counted windows restated in time at 1080p60 on the unchanged build. Exit 0 when every plant fails a case, 1 when one passes
# them all, 2 when a plant cannot be made, built or run.
set -u
cd "$(dirname "$0")/.."
out=build/standard_plants
cases="standard_switch standard_output_reset standard_loss_matte standard_tally standard_memory_reset"
command -v verilator > /dev/null || { echo "verilator not found"; exit 2; }
mkdir -p "$out"

# PLANTS
plant() {
  name=$1 file=$2
  shift 2
  mkdir -p "$out/$name"
  copy="$out/$name/$(basename "$file")"
  cp "$file" "$copy"
  for edit in "$@"; do
    sed -i "$edit" "$copy"
  done
  if cmp -s "$file" "$copy"; then
    echo "$name: the edit no longer matches $file"
    exit 2
  fi
  sed "s|^$file\$|$copy|" rtl/files_fpga.f > "$out/$name/files.f"
  grep -qx "$copy" "$out/$name/files.f" || { echo "$name: $file is not in rtl/files_fpga.f"; exit 2; }
}

# The formatter takes the register at every line start. The edits are given
# to the command and arguments before them, a top-level or a unit plant.
line_start_edits() {
  "$@" \
    's/^  logic \[H_BITS-1:0\] sav_clock, last_clock;$/  logic [H_BITS-1:0] sav_clock, last_clock, h_count;/' \
    '/^  logic \[H_BITS-1:0\] h_count;$/d' \
    "0,/end else if (frame_start) begin/s//end else if (h_count == '0) begin/"
}
line_start_edits plant line_start rtl/output/output_formatter.sv
# The formatter returns to 1080p60 on its own reset and takes the register
# on the last clock of a frame, so not at the release of a reset
reset_60_edits() {
  "$@" \
    's/^  logic \[H_BITS-1:0\] sav_clock, last_clock;$/  logic [H_BITS-1:0] sav_clock, last_clock, h_count;\n  logic [10:0] line_count;/' \
    '/^  logic \[H_BITS-1:0\] h_count;$/d' \
    '/^  logic \[10:0\]       line_count;$/d' \
    '0,/or negedge por_n)/s//or negedge rst_n)/' \
    '0,/if (!por_n) begin/s//if (!rst_n) begin/' \
    "0,/end else if (frame_start) begin/s//end else if (h_count == last_clock \&\& line_count == 11'(V_TOTAL)) begin/"
}
reset_60_edits plant reset_60 rtl/output/output_formatter.sv
# The register is cleared by the output soft reset
plant register_soft_reset rtl/host/regs_output.sv \
  's/always_ff @(posedge clk or negedge por_n)/always_ff @(posedge clk or negedge rst_n)/' \
  's/^    if (!por_n)$/    if (!rst_n)/'
# Codes 2 and 3 stored as their bit 0
plant unused_codes rtl/host/regs_output.sv \
  's/ \&\& !reg_wdata\[1\])$/)/'
# STATUS bit 5 shows the register instead of the standard in use
plant status_register rtl/host/regs_output.sv \
  "s/{26'b0, status_standard,/{26'b0, cfg_standard,/"

# BUILD AND RUN
run_cases() {
  name=$1 binary=$2 list=$3 plusargs=$4
  failed=""
  for scenario in $list; do
    timeout 300 "$binary" "+scenario=$scenario" $plusargs > "$out/$name/$scenario.log" 2>&1
    code=$?
    [ $code -le 1 ] && grep -q '^CASE ' "$out/$name/$scenario.log" || { echo "$name: $scenario did not run (exit $code)"; exit 2; }
    failed="$failed$(grep '^CASE .* FAIL' "$out/$name/$scenario.log" | cut -d' ' -f2 | tr '\n' ' ')"
  done
  if [ -z "$failed" ]; then
    echo "$name: passed every case"
    status=1
  else
    echo "$name: failed $failed"
    grep -h -m1 '^FAIL' "$out/$name"/*.log | head -3 | sed 's/^/    /'
  fi
}

status=0
for name in line_start reset_60 register_soft_reset unused_codes status_register; do
  make -s -C tb "$PWD/$out/$name/fpga/Vvpu_top" BUILD="$PWD/$out/$name" FPGA_LIST="$PWD/$out/$name/files.f" \
    JOBS="${JOBS:-4}" > "$out/$name/build.log" 2>&1 || { echo "$name: build failed, see $out/$name/build.log"; exit 2; }
  run_cases "$name" "$out/$name/fpga/Vvpu_top" "$cases" ""
done

# UNIT BENCH PLANTS
# Copies of rtl/output with a formatter edit, run by the output unit bench
unit_plant() {
  name=$1
  shift
  mkdir -p "$out/$name"
  rm -rf "$out/$name/rtl"
  cp -r rtl/output "$out/$name/rtl"
  for edit in "$@"; do
    sed -i "$edit" "$out/$name/rtl/output_formatter.sv"
  done
  if cmp -s rtl/output/output_formatter.sv "$out/$name/rtl/output_formatter.sv"; then
    echo "$name: the edit no longer matches rtl/output/output_formatter.sv"
    exit 2
  fi
  RTL_DIR="$PWD/$out/$name/rtl" OUT_DIR="$PWD/$out/$name/unit" bash tb/unit/output/run.sh > "$out/$name/unit.log" 2>&1
  code=$?
  summary=$(tail -1 "$out/$name/unit.log")
  case "$code:$summary" in
    1:*" passed, 0 failed") echo "$name: exit 1 with no failed phase"; exit 2 ;;
    1:*" failed") echo "$name: $summary"
       grep -m3 '^FAIL' "$out/$name/unit.log" | sed 's/^/    /' ;;
    0:*) echo "$name: passed every phase"; status=1 ;;
    *) echo "$name: the unit bench did not run (exit $code), see $out/$name/unit.log"; exit 2 ;;
  esac
}

line_start_edits unit_plant unit_line_start
reset_60_edits unit_plant unit_reset_60
# The restart lead of 1080p60 at either standard
unit_plant unit_lead_60 \
  "s/lead_lines <= standard_select ? LEAD_BITS'(LEAD_50) : LEAD_BITS'(LEAD_60);/lead_lines <= LEAD_BITS'(LEAD_60);/"
# Power-on keeps the standard in use
unit_plant unit_power_on_kept \
  "s/^      standard   <= 1'b0;$/      standard   <= standard;/"
# The 50 Hz line two clocks long
unit_plant unit_line_50_long \
  "s/sav_clock  <= standard_select ? H_BITS'(HALF_50 - 2)/sav_clock  <= standard_select ? H_BITS'(HALF_50)/" \
  "s/last_clock <= standard_select ? H_BITS'(HALF_50 - 1)/last_clock <= standard_select ? H_BITS'(HALF_50 + 1)/"

# The bench's windows restated in time, on the unchanged design
name=time_windows
mkdir -p "$out/$name"
make -s -C tb "$PWD/build/tb/fpga/Vvpu_top" JOBS="${JOBS:-4}" > "$out/$name/build.log" 2>&1 \
  || { echo "$name: build failed, see $out/$name/build.log"; exit 2; }
run_cases "$name" build/tb/fpga/Vvpu_top "standard_loss_matte standard_tally" "+plant_time_windows"
exit $status
