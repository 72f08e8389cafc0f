#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
out=$PWD/build/vflow/xcheck
filelist=${FILELIST:-rtl/files_silicon.f}
start=$SECONDS

for tool in iverilog vvp g++; do
  command -v $tool > /dev/null || { echo "xcheck: $tool not found" >&2; exit 2; }
done
[ -f "$filelist" ] || { echo "xcheck: file list $filelist not found" >&2; exit 2; }

# SHORT-FRAME PARAMETERS
names=($(sed -n 's/^NAMES *:= *//p' tb/Makefile))
values=($(sed -n 's/^CI_VALUES *:= *//p' tb/Makefile))
if [ ${#names[@]} -eq 0 ] || [ ${#names[@]} -ne ${#values[@]} ]; then
  echo "xcheck: cannot read NAMES and CI_VALUES from tb/Makefile" >&2
  exit 2
fi
params=()
for i in "${!names[@]}"; do
  params+=("-Ptb_xcheck.${names[$i]}=${values[$i]}")
  [ "${names[$i]}" = H_ACTIVE ] && h_active=${values[$i]}
  [ "${names[$i]}" = V_ACTIVE ] && v_active=${values[$i]}
done

rm -rf "$out"
mkdir -p "$out/compat"

# SOURCE
if ! g++ -O1 -std=c++17 -Iref -o "$out/source" tb/xcheck/source.cpp ref/vpu_ref.cpp > "$out/source.log" 2>&1; then
  tail -5 "$out/source.log" >&2
  echo "xcheck: cannot build the source generator" >&2
  exit 2
fi
source_samples=$("$out/source" "$h_active" "$v_active" 4 "$out/source.hex") || { echo "xcheck: no source samples" >&2; exit 2; }
params+=("-Ptb_xcheck.SOURCE_SAMPLES=$source_samples")

# ICARUS COMPATIBILITY
# Icarus 13 rejects three constructs that Verilator and Yosys accept: a whole
# unpacked array assigned in one statement, a select inside an element of a
# packed two-dimensional array picked by a variable, and a conditional between
# two enum values assigned to an enum. It also evaluates a continuous
# assignment that calls a function only when an argument changes, never when
# a module variable read inside the function does. Files that hold these are
# rewritten into build copies with the same meaning.
: > "$out/files.f"
for source in $(sed -e 's://.*$::' "$filelist"); do
  copy=$out/compat/$(basename "$source")
  rewrites=$(python3 tb/xcheck/icarus_compat.py "$source" "$copy") || { echo "xcheck: cannot read $source" >&2; exit 2; }
  if [ "$rewrites" -gt 0 ]; then
    echo "xcheck: $source rewritten in $rewrites places for Icarus"
    source=$copy
  fi
  echo "$source" >> "$out/files.f"
done

# BUILD
if ! iverilog -g2012 -DVPU_SIM "${params[@]}" -s tb_xcheck -o "$out/tb_xcheck.vvp" \
      -c "$out/files.f" tb/xcheck/tb_xcheck.sv > "$out/iverilog.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/iverilog.log" | head -20 >&2
  echo "xcheck: iverilog failed" >&2
  exit 2
fi

# RUNS
# The silicon divider has no reset, so both power-up phases are run, side by
# side. The border is first never enabled and then lit, in two rounds.
status=0
for border in off lit; do
  plus=()
  [ $border = lit ] && plus=(+tally)
  for phase in 0 1; do
    (code=0
     timeout 1800 vvp -n "$out/tb_xcheck.vvp" +div_phase=$phase +source="$out/source.hex" "${plus[@]}" \
       > "$out/$border$phase.log" 2>&1 || code=$?
     echo $code > "$out/$border$phase.status") &
  done
  wait

  for phase in 0 1; do
    log=$out/$border$phase.log
    code=$(cat "$out/$border$phase.status" 2> /dev/null || echo none)
    grep '^xcheck:' "$log" | head -30 | sed "s/^xcheck:/xcheck border $border phase $phase:/"
    if [ "$code" != 0 ] || ! grep -q '^xcheck: \(PASS\|FAIL\)' "$log"; then
      echo "xcheck border $border phase $phase: no verdict, vvp exit code $code (log $log)" >&2
      exit 2
    fi
    grep -q '^xcheck: PASS$' "$log" || status=1
  done
done

echo "xcheck: took $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
  echo "xcheck: FAIL"
  exit 1
fi
echo "xcheck: PASS"
