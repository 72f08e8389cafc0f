#!/bin/sh
# Planted copies of the loss detector and of the output's LOSS_MATTE
# decision, each built on the FPGA set under build/loss_plants and run on the
# loss window cases. Exit 0 when every plant fails a case, 1 when one passes
# them all, 2 when a plant cannot be made, built or run.
set -u
cd "$(dirname "$0")/.."
out=build/loss_plants
cases="loss_matte_edges_i60 tally_loss_core_reset_hold_i60 tally_loss_core_reset_hold_matte_i60"
command -v verilator > /dev/null || { echo "verilator not found"; exit 2; }
mkdir -p "$out"

# PLANTS
plant() {
  name=$1 file=$2 edit=$3
  mkdir -p "$out/$name"
  copy="$out/$name/$(basename "$file")"
  sed "$edit" "$file" > "$copy"
  if cmp -s "$file" "$copy"; then
    echo "$name: the edit no longer matches $file"
    exit 2
  fi
  sed "s|^$file\$|$copy|" rtl/files_fpga.f > "$out/$name/files.f"
  grep -qx "$copy" "$out/$name/files.f" || { echo "$name: $file is not in rtl/files_fpga.f"; exit 2; }
}

plant late rtl/core/loss_detect.sv \
  's/QUIET_LOSS = QUIET_BITS.(LOSS_CYCLES);/QUIET_LOSS = QUIET_BITS'"'"'(LOSS_CYCLES + 3);/'
plant early rtl/core/loss_detect.sv \
  's/QUIET_LOSS = QUIET_BITS.(LOSS_CYCLES);/QUIET_LOSS = QUIET_BITS'"'"'(LOSS_CYCLES - 3);/'
plant matte_frame_late rtl/output/output_path.sv \
  's/^  assign matte_next = !shown_valid || (input_lost \&\& cfg_loss_matte) || stale;$/  logic lost_at_last_frame;\
  always_ff @(posedge clk) if (frame_decide) lost_at_last_frame <= input_lost;\
  assign matte_next = !shown_valid || (lost_at_last_frame \&\& cfg_loss_matte) || stale;/'

# BUILD AND RUN
status=0
for name in late early matte_frame_late; do
  make -s -C tb "$PWD/$out/$name/fpga/Vvpu_top" BUILD="$PWD/$out/$name" FPGA_LIST="$PWD/$out/$name/files.f" \
    JOBS="${JOBS:-4}" > "$out/$name/build.log" 2>&1 || { echo "$name: build failed, see $out/$name/build.log"; exit 2; }
  failed=""
  for scenario in $cases; do
    timeout 300 "$out/$name/fpga/Vvpu_top" "+scenario=$scenario" > "$out/$name/$scenario.log" 2>&1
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
done
exit $status
