#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
out=$root/build/vflow/coverage
jobs=${JOBS:-$(nproc)}
start=$SECONDS

for tool in verilator verilator_coverage python3 make g++; do
  command -v $tool > /dev/null || { echo "coverage: $tool not found" >&2; exit 2; }
done

# SHORT-FRAME PARAMETERS
# Taken from the testbench makefile so both builds see the same design.
names=($(sed -n 's/^NAMES *:= *//p' tb/Makefile))
values=($(sed -n 's/^CI_VALUES *:= *//p' tb/Makefile))
if [ ${#names[@]} -eq 0 ] || [ ${#names[@]} -ne ${#values[@]} ]; then
  echo "coverage: cannot read NAMES and CI_VALUES from tb/Makefile" >&2
  exit 2
fi
params=()
defines=""
for i in "${!names[@]}"; do
  params+=("-G${names[$i]}=${values[$i]}")
  defines+=" -DTB_${names[$i]}=${values[$i]}"
done

# BUILD
rm -rf "$out"
mkdir -p "$out"
for variant in silicon fpga; do
  dir=$out/$variant
  mkdir -p "$dir"
  if ! timeout 1800 verilator --cc --exe -O2 --x-initial unique --x-initial-edge --x-assign unique --assert -DVPU_SIM \
        -Wno-fatal --top-module vpu_top --coverage-line "${params[@]}" -Mdir "$dir/obj" \
        -CFLAGS "-O2 -std=c++17 -I$root/ref -I$root/tb$defines" \
        tb/probes.vlt -f rtl/files_$variant.f tb/coverage/coverage_flush.sv \
        tb/vpu_tb.cpp ref/vpu_ref.cpp tb/coverage/coverage_flush.cpp > "$dir/verilator.log" 2>&1; then
    tail -20 "$dir/verilator.log" >&2
    echo "coverage: verilator failed on the $variant set" >&2
    exit 2
  fi
  python3 tb/probes.py "$dir/obj/Vvpu_top___024root.h" "$dir/obj/probes.h" > /dev/null
  if ! timeout 1800 make -s -C "$dir/obj" -f Vvpu_top.mk -j"$jobs" OPT_FAST=-O2 > "$dir/compile.log" 2>&1; then
    tail -20 "$dir/compile.log" >&2
    echo "coverage: C++ build failed on the $variant set" >&2
    exit 2
  fi
  cp "$dir/obj/Vvpu_top" "$dir/Vvpu_top"
done
echo "coverage: built in $((SECONDS - start)) s"

# CI CASE SET
# Each run writes its counts into the runs folder, which is its working directory.
set +e
python3 tb/run_cases.py --build "$out" --jobs "$jobs" > "$out/cases.txt" 2>&1
cases_status=$?
set -e
tail -1 "$out/cases.txt"
grep '^FAIL' "$out/cases.txt" || true
runs=$(ls "$out"/runs/*.log 2> /dev/null | wc -l)
data=($(ls "$out"/runs/coverage_*.dat 2> /dev/null || true))
if [ "$runs" -eq 0 ] || [ ${#data[@]} -ne "$runs" ]; then
  echo "coverage: $runs runs but ${#data[@]} coverage files, a run crashed or timed out" >&2
  exit 2
fi
echo "coverage: $runs runs in $((SECONDS - start)) s"

# 50 HZ CASES
# The 50 Hz scenarios must have run on both sets, so that the line lengths
# and the output standard count in the figure.
for scenario in i50_p50_smoke; do
  for variant in fpga silicon; do
    if ! grep -q "^CASE $scenario " "$out/runs/${variant}_$scenario.log" 2> /dev/null; then
      echo "coverage: $scenario gave no case on the $variant set" >&2
      exit 2
    fi
  done
done

# MERGE AND REPORT
verilator_coverage --write "$out/merged.dat" "${data[@]}" > "$out/merge.log"
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" > "$out/annotate.log"
set +e
python3 tb/coverage/report.py "$out/merged.dat" --under rtl/ --target 90 --uncovered "$out/uncovered.txt" \
  --filelist rtl/files_silicon.f --filelist rtl/files_fpga.f
status=$?
set -e
echo "coverage: uncovered lines in $out/uncovered.txt, took $((SECONDS - start)) s"
if [ $cases_status -ne 0 ]; then
  echo "coverage: note that the case set itself did not pass, see $out/cases.txt"
fi
exit $status
