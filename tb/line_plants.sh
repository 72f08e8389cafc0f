#!/bin/bash
# Planted copies of the line-length rule in the capture, of the output's
# STANDARD register and formatter, and of the reference capture. RTL copies
# are built on the FPGA set under build/line_plants and run on the 50 Hz
# cases, or run on the capture_rx unit bench, and reference copies run the
# reference tests. Exit 0 when every plant fails a case, 1 when one passes
# them all, 2 when a plant cannot be made, built or run.
set -u
cd "$(dirname "$0")/.."
out=build/line_plants
for tool in verilator perl make g++; do
  command -v $tool > /dev/null || { echo "$tool not found"; exit 2; }
done
rm -rf "$out"
mkdir -p "$out"

# Copy of a file with one perl edit, which must change it
plant() {
  name=$1 file=$2 edit=$3
  mkdir -p "$out/$name"
  copy="$out/$name/$(basename "$file")"
  perl -0pe "$edit" "$file" > "$copy"
  if cmp -s "$file" "$copy"; then
    echo "$name: the edit no longer matches $file"
    exit 2
  fi
}

status=0
verdict() {
  name=$1 failed=$2
  if [ -z "$failed" ]; then
    echo "$name: passed every case"
    status=1
  else
    echo "$name: failed $failed"
  fi
}

# Top-level cases on the FPGA set built from a file list naming the copy
top() {
  name=$1 file=$2; shift 2
  sed "s|^$file\$|$copy|" rtl/files_fpga.f > "$out/$name/files.f"
  grep -qx "$copy" "$out/$name/files.f" || { echo "$name: $file is not in rtl/files_fpga.f"; exit 2; }
  make -s -C tb "$PWD/$out/$name/fpga/Vvpu_top" BUILD="$PWD/$out/$name" FPGA_LIST="$PWD/$out/$name/files.f" \
    JOBS="${JOBS:-4}" > "$out/$name/build.log" 2>&1 || { echo "$name: build failed, see $out/$name/build.log"; exit 2; }
  failed=""
  for scenario in "$@"; do
    timeout 300 "$out/$name/fpga/Vvpu_top" "+scenario=$scenario" > "$out/$name/$scenario.log" 2>&1
    code=$?
    [ $code -le 1 ] && grep -q '^CASE ' "$out/$name/$scenario.log" || { echo "$name: $scenario did not run (exit $code)"; exit 2; }
    failed="$failed$(grep '^CASE .* FAIL' "$out/$name/$scenario.log" | cut -d' ' -f2 | tr '\n' ' ')"
  done
  verdict "$name" "$failed"
}

# The capture_rx unit bench on the copy
unit() {
  name=$1
  ONLY=capture_rx CAPTURE_RTL="$PWD/$copy" BUILD_DIR="$PWD/$out/$name/unit" bash tb/unit/capture/run.sh \
    > "$out/$name/unit.log" 2>&1
  grep -q 'passed, ' "$out/$name/unit.log" || { echo "$name: the unit bench did not run"; exit 2; }
  verdict "$name (unit)" "$(grep '^FAIL' "$out/$name/unit.log" | cut -d' ' -f2- | tr '\n' ',' | sed 's/,$//')"
}

# The reference tests on a copy of ref/ with the planted model
reference() {
  name=$1
  mkdir -p "$out/$name/ref"
  cp -r ref/Makefile ref/*.h ref/*.cpp ref/tests "$out/$name/ref/"
  cp "$copy" "$out/$name/ref/vpu_ref.cpp"
  make -s -C "$out/$name/ref" BUILD="$PWD/$out/$name/build" test > "$out/$name/ref.log" 2>&1
  grep -q ' passed, ' "$out/$name/ref.log" || { echo "$name: the reference tests did not run"; exit 2; }
  verdict "$name (ref)" "$(grep '^FAIL' "$out/$name/ref.log" | cut -d' ' -f2 | tr '\n' ' ')"
}

# CAPTURE
rx=rtl/capture/capture_rx.sv
plant no_length_rule $rx 's/assign length_bad     = h_bit/assign length_bad     = 1'"'"'b0 \&\& h_bit/'
top no_length_rule $rx input_change_in_field_i input_change_in_field_p trs
unit no_length_rule
plant length_kept_across_fields $rx 's/( +lines        <= .0;\n) +field_length_set <= 1.b0;\n/$1/'
top length_kept_across_fields $rx input_change_vblank_i
unit length_kept_across_fields
plant families_swapped $rx 's/\? 2.d1 : measured == 12.\(LINE_50\) \? 2.d2/? 2'"'"'d2 : measured == 12'"'"'(LINE_50) ? 2'"'"'d1/'
top families_swapped $rx i50 p30
unit families_swapped
plant first_eav_measured $rx 's/if \(eav_seen\) begin\n        line_length <= measured;/if (1'"'"'b1) begin\n        line_length <= measured;/'
unit first_eav_measured
plant no_saturation $rx 's/assign measured = since_eav \+ 12.\(since_eav != 12.hFFF\);/assign measured = since_eav + 12'"'"'d1;/; s/end else if \(since_eav != 12.hFFF\) begin/end else begin/'
unit no_saturation
plant length_kept_through_reset $rx 's/      line_length <= .0;\n      line_family <= 2.d0;\n//'
unit length_kept_through_reset
plant bad_trs_measured $rx 's/    end else if \(trs_now && !xyz_ok\) begin\n      eav_seen  <= 1.b0;\n/    end else if (1'"'"'b0) begin\n      eav_seen  <= 1'"'"'b0;\n/'
unit bad_trs_measured
plant bad_trs_leaves_line_open $rx 's/        if \(line_active\) begin\n          line_active    <= 1.b0;/        if (line_active \&\& xyz_ok) begin\n          line_active    <= 1'"'"'b0;/'
top bad_trs_leaves_line_open $rx trs_bad_eav

# OUTPUT STANDARD
plant standard_soft_reset rtl/host/regs_output.sv \
  's/always_ff \@\(posedge clk or negedge por_n\)\n    if \(!por_n\)\n      cfg_standard/always_ff @(posedge clk or negedge rst_n)\n    if (!rst_n)\n      cfg_standard/'
top standard_soft_reset rtl/host/regs_output.sv reset_output_50
plant standard_never_taken rtl/output/output_formatter.sv 's/end else if \(frame_start\) begin\n      standard   <= standard_select;/end else if (frame_start \&\& 1'"'"'b0) begin\n      standard   <= standard_select;/'
top standard_never_taken rtl/output/output_formatter.sv out50_from_p30

# REFERENCE CAPTURE
plant ref_no_length_rule ref/vpu_ref.cpp 's/else length_bad = length != field_length_;/else length_bad = false;/'
reference ref_no_length_rule
plant ref_length_kept_across_fields ref/vpu_ref.cpp 's/    field_length_ = -1;\n    lines_ = 0;\n/    lines_ = 0;\n/'
reference ref_length_kept_across_fields
plant ref_no_saturation ref/vpu_ref.cpp 's/int\(std::min<long>\(clock_ - last_eav_clock_, 4095\)\)/int(clock_ - last_eav_clock_)/'
reference ref_no_saturation
plant ref_bad_trs_measured ref/vpu_ref.cpp 's/        last_eav_clock_ = -1;\n        return;/        return;/'
reference ref_bad_trs_measured
plant ref_length_kept_through_reset ref/vpu_ref.cpp 's/    line_length_ = 0;\n    field_length_ = -1;\n    pending_count_ = 0;/    field_length_ = -1;\n    pending_count_ = 0;/'
reference ref_length_kept_through_reset
plant ref_bad_trs_leaves_line_open ref/vpu_ref.cpp 's/        if \(in_line_\) close_line\(-1, false\);\n//'
reference ref_bad_trs_leaves_line_open
exit $status
