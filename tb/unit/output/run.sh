#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl/output}
wrap=${WRAP_DIR:-$root/rtl/wrap/silicon}
out=${OUT_DIR:-$root/build/output/unit}

for tool in verilator g++ timeout; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 2; }
done
sources=("$wrap/vpu_sync.sv" "$rtl/output_buffer_owner.sv" "$rtl/output_frame_reader.sv"
         "$rtl/output_formatter.sv" "$rtl/output_path.sv")
for file in "${sources[@]}" "$root/tb/unit/output/tb_output_path.cpp"; do
  [ -f "$file" ] || { echo "missing file: $file"; exit 2; }
done

# The narrow raster has one burst a row and a read FIFO smaller than a
# frame, so the reader's credit limit is reached. The wide one splits each
# row into 256-word blocks. Each 50 Hz line is the 60 Hz line longer by a
# fifth.
configs=(
  "narrow H_ACTIVE=64 V_ACTIVE=16 H_TOTAL=96 H_TOTAL_50=116 V_TOTAL=24 V_START=5 FIFO_WORDS=128"
  "wide H_ACTIVE=1200 V_ACTIVE=8 H_TOTAL=1300 H_TOTAL_50=1560 V_TOTAL=12 V_START=3 FIFO_WORDS=1024"
)

passed=0
failed=0
for config in "${configs[@]}"; do
  read -r name settings <<< "$config"
  params=()
  defines=""
  for p in $settings; do
    params+=("-G$p")
    defines+=" -D$p"
  done
  obj=$out/$name
  rm -rf "$obj"
  mkdir -p "$obj"

  verilator --cc --exe --build -j 4 -Wall -Wno-fatal --top-module output_path \
    --Mdir "$obj" -o tb_output_path "${params[@]}" -CFLAGS "-O2 -std=c++17$defines" \
    "${sources[@]}" "$root/tb/unit/output/tb_output_path.cpp" > "$obj/build.log" 2>&1 \
    || { tail -30 "$obj/build.log"; echo "$name: build failed"; exit 2; }

  echo "== $name: $settings"
  status=0
  timeout 600 "$obj/tb_output_path" > "$obj/run.log" 2>&1 || status=$?
  cat "$obj/run.log"

  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$obj/run.log" | tail -1 || true)
  if [ -z "$summary" ]; then
    echo "$name: no summary line, exit status $status"
    exit 2
  fi
  read -r p _ f _ <<< "$summary"
  passed=$((passed + p))
  failed=$((failed + f))
  [ "$status" -eq 0 ] || [ "$f" -gt 0 ] || { echo "$name: exit status $status"; failed=$((failed + 1)); }
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
