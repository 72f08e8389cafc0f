#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${DEINT_MUTANT_BUILD:-$root/build/deint/mutants}
sizes=${DEINT_SIZES:-"32x8 64x16 640x6"}
seeds=${DEINT_SEEDS:-1}
names=${DEINT_MUTANTS:-"old_rule open_range chroma_margin_only range_of_lane_0 next_direction chroma_either_pixel"}
arith=$root/rtl/core/deint_arith.sv

errors=0

# PLANTED FAULTS
# Each fault is an edit of a copy of deint_arith.sv. An edit that no longer
# matches the RTL leaves the copy unchanged, and that is an error.
plant() {
  case $1 in
    old_rule)
      perl -0pi -e 's/ &&\s*inside_late\[10\]\[lane\]\[\{best_far\[10\]\[lane\], best_right\[10\]\[lane\]\}\]//' "$2" ;;
    open_range)
      perl -0pi -e 's/direction_average\[lane\]\[d\] >= range_low/direction_average[lane][d] > range_low/; s/direction_average\[lane\]\[d\] <= range_high/direction_average[lane][d] < range_high/' "$2" ;;
    chroma_margin_only)
      perl -0pi -e 's/(logic\s+take \[2\];)/$1\n  logic beats_only [2];/; s/(take\[lane\]\s*<=[^;]*;)/$1\n        beats_only[lane] <= 11\x27(best_cost[lane]) + 11\x27(edge_margin) < 11\x27(vertical_cost[10][lane]);/; s/\(take\[0\] && best_far\[11\]\[0\]\)/(beats_only[0] \&\& best_far[11][0])/' "$2" ;;
    range_of_lane_0)
      perl -0pi -e 's/range_low\[7\]\[2\*lane\]/range_low[7][0]/; s/range_high\[7\]\[2\*lane\]/range_high[7][0]/' "$2" ;;
    next_direction)
      perl -0pi -e 's/cost\[lane\]\[d\] <= (10\x27\(distance_ab\[lane\]\[d\]\)[^;]*);/cost[lane][d] <= (d != 2 \&\& !(direction_average[lane][(d == 1) ? 0 : (d == 3) ? 1 : (d == 0) ? 2 : 3] >= range_low[7][2*lane] \&\& direction_average[lane][(d == 1) ? 0 : (d == 3) ? 1 : (d == 0) ? 2 : 3] <= range_high[7][2*lane])) ? 10\x27d1023 : $1;/' "$2" ;;
    chroma_either_pixel)
      perl -0pi -e 's/chosen\[2\*c\+1\] <= \(take\[0\] && best_far\[11\]\[0\]\)\s*\?\s*\$signed\(\{3\x27b0, chroma_late\[11\]\[c\]\[best_right\[11\]\[0\]\]\}\)/chosen[2*c+1] <= (take[0] \&\& best_far[11][0]) ? \$signed({3\x27b0, chroma_late[11][c][best_right[11][0]]}) : (take[1] \&\& best_far[11][1]) ? \$signed({3\x27b0, chroma_late[11][c][best_right[11][1]]})/' "$2" ;;
    *)
      return 1 ;;
  esac
}

for name in $names; do
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$root"/rtl/core/deint*.sv "$root"/rtl/core/frame_writer.sv "$dir/rtl/"
  if ! plant "$name" "$dir/rtl/deint_arith.sv" || cmp -s "$arith" "$dir/rtl/deint_arith.sv"; then
    echo "ERROR: fault $name was not planted"
    errors=$((errors + 1))
    continue
  fi
  diff "$arith" "$dir/rtl/deint_arith.sv" > "$dir/fault.diff"

  DEINT_RTL=$dir/rtl DEINT_UNIT_BUILD=$dir/unit WRAP_DIR=$root/rtl/wrap/fpga DEINT_SIZES="$sizes" \
    DEINT_SEEDS="$seeds" bash "$root/tb/unit/deint/run.sh" > "$dir/run.log" 2>&1
  logs=$(ls "$dir"/unit/*/fpga/seed*.log 2>/dev/null)
  if grep -q 'build failed\|not found\|missing' "$dir/run.log" || [ -z "$logs" ] || \
     [ "$(grep -l '^SUMMARY ' $logs | wc -l)" -ne "$(echo "$logs" | wc -l)" ]; then
    echo "ERROR: fault $name did not build and run"
    errors=$((errors + 1))
    continue
  fi

  caught=$(grep -h '^FAIL ' $logs | awk '{print $2}' | sort -u)
  if [ -z "$caught" ]; then
    echo "ERROR: fault $name passed every case"
    errors=$((errors + 1))
  else
    echo "fault $name caught by $(echo "$caught" | wc -l) cases: $(echo $caught)"
  fi
done

[ $errors -eq 0 ]
