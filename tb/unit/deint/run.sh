#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${DEINT_UNIT_BUILD:-$root/build/deint/unit}
rtl=${DEINT_RTL:-$root/rtl/core}
sizes=${DEINT_SIZES:-"32x8 48x8 64x16 640x6 1920x16"}
seeds=${DEINT_SEEDS:-"1 2 3"}
wraps=${WRAP_DIR:-"$root/rtl/wrap/silicon $root/rtl/wrap/fpga"}
cases=${DEINT_CASES:-$root/tests/cases/deint_unit.txt}

passed=0
failed=0

fail() {
  echo "ERROR: $*"
  failed=$((failed + 1))
}

for tool in verilator timeout make g++ cmp; do
  command -v "$tool" >/dev/null || { echo "ERROR: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done
[ -f "$cases" ] || { echo "ERROR: $cases missing"; echo "0 passed, 1 failed"; exit 1; }
for wrap in $wraps; do
  for file in vpu_ram_dp.sv vpu_clk_gate.sv; do
    [ -f "$wrap/$file" ] || { echo "ERROR: $wrap/$file missing"; echo "0 passed, 1 failed"; exit 1; }
  done
done

# REFERENCE MODEL
# Loss jobs leave their fields and frames for vpu_ref_tool, which compares
# them with deinterlace_loss.
tool=$out/ref/vpu_ref_tool
mkdir -p "$out"
if ! make -s -C "$root/ref" BUILD="$out/ref" "$tool" > "$out/ref.log" 2>&1; then
  tail -20 "$out/ref.log"
  echo "ERROR: reference model tool does not build"
  echo "0 passed, 1 failed"
  exit 1
fi
loss_cases=$(awk '!/^#/ && NF == 17 && $15 == "loss"' "$cases" | wc -l)

for size in $sizes; do
  h=${size%x*}
  v=${size#*x}
  built=""

  for wrap in $wraps; do
    set_name=$(basename "$wrap")
    dir=$out/h${h}_v${v}/$set_name
    rm -rf "$dir"
    mkdir -p "$dir"

    # Every loop stays rolled. Unrolled picture loops made the 64 x 16 build
    # take 18 minutes, and the short loops of the model add a third to a build.
    if ! verilator --binary --timing -j 3 --unroll-count 1 -Wno-fatal -Wno-lint -Wno-style \
        -GH_ACTIVE="$h" -GV_ACTIVE="$v" --top-module tb_deint -Mdir "$dir/obj" -o tb_deint \
        "$wrap/vpu_ram_dp.sv" "$wrap/vpu_clk_gate.sv" \
        "$rtl"/deint_fifo.sv "$rtl"/deint_reader.sv \
        "$rtl"/deint_arith.sv "$rtl"/deint.sv "$rtl"/frame_writer.sv \
        "$root"/tb/unit/deint/tb_mem.sv "$root"/tb/unit/deint/tb_deint.sv > "$dir/build.log" 2>&1; then
      tail -20 "$dir/build.log"
      fail "build failed for ${h}x${v} on $set_name"
      continue
    fi
    built="$built $set_name"
  done

  for seed in $seeds; do
    for set_name in $built; do
      dir=$out/h${h}_v${v}/$set_name
      log=$dir/seed$seed.log
      rm -rf "$dir/loss$seed"
      mkdir -p "$dir/loss$seed"
      timeout 900 "$dir/obj/tb_deint" +seed="$seed" +verilator+seed+"$seed" +cases="$cases" \
        +dump="$dir/loss$seed" > "$log" 2>&1
      status=$?
      while read -r _ name prefix; do
        if "$tool" loss "$prefix" > "$prefix.log" 2>&1; then
          echo "PASS loss_model_$name" >> "$log"
        else
          echo "FAIL loss_model_$name" >> "$log"
          sed 's/^/  /' "$prefix.log" | head -5 >> "$log"
        fi
      done < <(grep '^LOSS ' "$log")
      dumped=$(grep -c '^LOSS ' "$log")
      if [ "$dumped" -ne "$loss_cases" ]; then
        fail "${h}x${v} $set_name seed $seed: $dumped of $loss_cases loss jobs reached the model"
      fi
      p=$(grep -c '^PASS ' "$log")
      f=$(grep -c '^FAIL ' "$log")
      passed=$((passed + p))
      failed=$((failed + f))
      grep -E '^(FAIL|ERROR|  )' "$log" | head -20
      echo "${h}x${v} $set_name seed $seed: $p passed, $f failed"
      grep '^RATE ' "$log"
      if [ $status -ne 0 ]; then fail "${h}x${v} $set_name seed $seed exited with status $status"; fi
      if ! grep -q '^SUMMARY ' "$log"; then fail "${h}x${v} $set_name seed $seed stopped before its summary"; fi
      errors=$(grep -c '^ERROR' "$log")
      if [ "$errors" -gt 0 ]; then fail "${h}x${v} $set_name seed $seed logged $errors errors"; fi
      grep -E '^(DIGEST|RATE|PASS|FAIL) ' "$log" > "$dir/seed$seed.digest"
    done

    # Both sets must give the same frames, history and clock counts.
    set -- $built
    if [ $# -eq 2 ]; then
      first=$out/h${h}_v${v}/$1/seed$seed.digest
      second=$out/h${h}_v${v}/$2/seed$seed.digest
      jobs=$(grep -c '^DIGEST ' "$first")
      if [ "$jobs" -gt 0 ] && cmp -s "$first" "$second"; then
        echo "PASS ${h}x${v} seed $seed: $1 and $2 agree on $jobs jobs"
        passed=$((passed + 1))
      else
        echo "FAIL ${h}x${v} seed $seed: $1 and $2 differ"
        diff "$first" "$second" | head -6
        failed=$((failed + 1))
      fi
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
