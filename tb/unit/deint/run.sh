#!/usr/bin/env bash
# Builds the deinterlacer unit testbench for each raster size and runs every seed.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${DEINT_UNIT_BUILD:-$root/build/deint/unit}
wrap=${WRAP_DIR:-$root/rtl/wrap/silicon}
rtl=${DEINT_RTL:-$root/rtl/core}
sizes=${DEINT_SIZES:-"32x8 48x8 64x16 640x6 1920x16"}
seeds=${DEINT_SEEDS:-"1 2 3"}

passed=0
failed=0

fail() {
  echo "ERROR: $*"
  failed=$((failed + 1))
}

for tool in verilator timeout make g++; do
  command -v "$tool" >/dev/null || { echo "ERROR: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done
[ -f "$wrap/vpu_ram_dp.sv" ] || { echo "ERROR: $wrap/vpu_ram_dp.sv missing"; echo "0 passed, 1 failed"; exit 1; }

for size in $sizes; do
  h=${size%x*}
  v=${size#*x}
  dir=$out/h${h}_v${v}
  rm -rf "$dir/obj"
  mkdir -p "$dir"

  # Loops over whole test pictures stay rolled. Unrolled at the small rasters
  # they made the 64 x 16 build take 18 minutes instead of 30 seconds.
  if ! verilator --binary --timing -j 0 --unroll-count 8 -Wno-fatal -Wno-lint -Wno-style \
      -GH_ACTIVE="$h" -GV_ACTIVE="$v" --top-module tb_deint -Mdir "$dir/obj" -o tb_deint \
      "$wrap/vpu_ram_dp.sv" \
      "$rtl"/deint_fifo.sv "$rtl"/deint_reader.sv \
      "$rtl"/deint_arith.sv "$rtl"/deint.sv "$rtl"/frame_writer.sv \
      "$root"/tb/unit/deint/tb_mem.sv "$root"/tb/unit/deint/tb_deint.sv > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    fail "build failed for ${h}x${v}"
    continue
  fi

  for seed in $seeds; do
    log=$dir/seed$seed.log
    timeout 600 "$dir/obj/tb_deint" +seed="$seed" +verilator+seed+"$seed" > "$log" 2>&1
    status=$?
    p=$(grep -c '^PASS ' "$log")
    f=$(grep -c '^FAIL ' "$log")
    passed=$((passed + p))
    failed=$((failed + f))
    grep -E '^(FAIL|ERROR|  )' "$log" | head -20
    echo "${h}x${v} seed $seed: $p passed, $f failed"
    grep '^RATE ' "$log"
    if [ $status -ne 0 ]; then fail "${h}x${v} seed $seed exited with status $status"; fi
    if ! grep -q '^SUMMARY ' "$log"; then fail "${h}x${v} seed $seed stopped before its summary"; fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
