#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
jobs=${JOBS:-4}
names=${RELEASE_PLANTS:-"release_early release_late"}
cases="loss_return_before_band,loss_return_in_band,loss_return_after_span,loss_midline_i60,loss_midfield_p30"
detect=rtl/core/loss_detect.sv

# The copies are named in the file lists relative to the tree, as the
# testbench Makefile expects, so they are kept under build/.
relative=build/release_plants
out=$root/$relative

errors=0

# PLANTED FAULTS
# Each fault moves the end of the return count in a copy of loss_detect.sv.
# A CI line of 96 capture clocks is 70 core clocks. An early release shows in
# the frames only when it comes more than a line and the band's width before
# the band, so that fault ends the count two lines early.
plant() {
  case $1 in
    release_early)
      sed -i "s/RUN_DONE   = RETURN_BITS'(RETURN_CYCLES);/RUN_DONE   = RETURN_BITS'(RETURN_CYCLES - 140);/" "$2" ;;
    release_late)
      sed -i "s/RUN_DONE   = RETURN_BITS'(RETURN_CYCLES);/RUN_DONE   = RETURN_BITS'(RETURN_CYCLES + 70);/" "$2" ;;
    *)
      return 1 ;;
  esac
}

# The case that each fault must fail on a frame or field check
required() {
  case $1 in
    release_early) echo loss_return_before_band ;;
    release_late)  echo loss_return_after_span ;;
  esac
}

for name in $names; do
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$root/$detect" "$dir/loss_detect.sv"
  if ! plant "$name" "$dir/loss_detect.sv" || cmp -s "$root/$detect" "$dir/loss_detect.sv"; then
    echo "ERROR: fault $name was not planted"
    errors=$((errors + 1))
    continue
  fi
  diff "$root/$detect" "$dir/loss_detect.sv" > "$dir/fault.diff"

  listed=yes
  for set in fpga silicon; do
    sed "s|^$detect\$|$relative/$name/loss_detect.sv|" "$root/rtl/files_$set.f" > "$dir/files_$set.f"
    cmp -s "$root/rtl/files_$set.f" "$dir/files_$set.f" && listed=no
  done
  if [ $listed = no ]; then
    echo "ERROR: $detect is not in a file list, fault $name not built"
    errors=$((errors + 1))
    continue
  fi

  make -s -C "$root/tb" build BUILD="$dir" JOBS="$jobs" \
    FPGA_LIST="$dir/files_fpga.f" SILICON_LIST="$dir/files_silicon.f" > "$dir/build.log" 2>&1
  if [ ! -x "$dir/fpga/Vvpu_top" ] || [ ! -x "$dir/silicon/Vvpu_top" ]; then
    echo "ERROR: fault $name did not build (log $dir/build.log)"
    errors=$((errors + 1))
    continue
  fi

  python3 "$root/tb/run_cases.py" --build "$dir" --jobs "$jobs" --only "$cases" --seeds 1,2 \
    --equivalence-seeds "" > "$dir/run.log" 2>&1
  failed=$(grep '^FAIL ' "$dir/run.log" | awk '{print $2}' | sort -u)
  echo "fault $name failed $(echo "$failed" | grep -c .) runs: $(echo $failed)"

  # Every run of the required case must fail on something other than the
  # check of cap_rst_n against the band
  want=$(required "$name")
  logs=$(ls "$dir"/runs/*_"$want"*.log 2>/dev/null)
  if [ -z "$logs" ]; then
    echo "ERROR: fault $name has no run of $want"
    errors=$((errors + 1))
    continue
  fi
  for log in $logs; do
    if ! grep -q "^CASE $want FAIL" "$log"; then
      echo "ERROR: fault $name passed $want ($log)"
      errors=$((errors + 1))
    elif ! grep '^FAIL ' "$log" | grep -qv 'loss hold'; then
      echo "ERROR: fault $name failed $want only on the release band check ($log)"
      errors=$((errors + 1))
    else
      echo "  $(basename "$log" .log): $(grep '^FAIL ' "$log" | grep -v 'loss hold' | head -1)"
    fi
  done
done

[ $errors -eq 0 ]
