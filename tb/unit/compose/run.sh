#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${COMPOSE_UNIT_BUILD:-$root/build/compose/unit}
core=${CORE_DIR:-$root/rtl/core}
wraps=${WRAP_ROOT:-$root/rtl/wrap}
sizes=${COMPOSE_SIZES:-"64x16 160x272 1280x8"}
seeds=${COMPOSE_SEEDS:-1}
sets=${COMPOSE_SETS:-"silicon fpga"}
jobs=${JOBS:-3}

passed=0
failed=0

fail() {
  echo "FAIL $*"
  failed=$((failed + 1))
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

for tool in verilator make g++ timeout; do
  command -v "$tool" >/dev/null || { fail "missing tool: $tool"; finish; }
done
[ -f "$core/compositor.sv" ] || { fail "missing file: $core/compositor.sv"; finish; }
mkdir -p "$out"

# REFERENCE MODEL
# The library is built in the suite's own folder, so a parallel make of the
# model's tests never writes the same objects.
ref_build=$out/ref
if ! make -s -C "$root/ref" BUILD="$ref_build" "$ref_build/libvpu_ref.a" > "$out/ref.log" 2>&1; then
  tail -20 "$out/ref.log"
  fail "reference model does not build"
  finish
fi

# BUILDS
# Every RTL file of the core directory is given, so the compositor's
# submodules are found whatever their names. Three builds run side by side,
# each on one core.
build_one() {
  local set=$1 size=$2
  local h=${size%x*} v=${size#*x}
  local dir=$out/$set/$size
  rm -rf "$dir"
  mkdir -p "$dir"
  verilator --cc --exe --build -j 1 --x-assign unique --x-initial unique -DVPU_SIM \
    -Wno-fatal -Wno-lint -Wno-style --top-module compositor -GH_ACTIVE="$h" -GV_ACTIVE="$v" \
    --Mdir "$dir/obj" -o tb_compose \
    -CFLAGS "-O1 -std=c++17 -I$root/ref -DH_ACTIVE=$h -DV_ACTIVE=$v" \
    "$wraps"/"$set"/*.sv "$core"/*.sv \
    "$root/tb/unit/compose/tb_compose.cpp" "$ref_build/libvpu_ref.a" > "$dir/build.log" 2>&1
  echo $? > "$dir/build.status"
}
running=0
for set in $sets; do
  for size in $sizes; do
    build_one "$set" "$size" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait
for set in $sets; do
  for size in $sizes; do
    dir=$out/$set/$size
    if [ "$(cat "$dir/build.status" 2>/dev/null)" != 0 ] || [ ! -x "$dir/obj/tb_compose" ]; then
      grep -E "%Error|error:" "$dir/build.log" | head -10
      fail "$set $size: build failed, see $dir/build.log"
    fi
  done
done

# RUNS
# Three simulations at a time. Unknown values of the silicon models come up
# random, so a read of an unloaded or colliding RAM word shows in the output.
run_one() {
  local bin=$1 log=$2 seed=$3
  timeout 300 "$bin" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
  echo $? > "$log.status"
}
running=0
for set in $sets; do
  for size in $sizes; do
    for seed in $seeds; do
      bin=$out/$set/$size/obj/tb_compose
      [ "$(cat "$out/$set/$size/build.status")" = 0 ] && [ -x "$bin" ] || continue
      run_one "$bin" "$out/$set/$size/seed$seed.log" "$seed" &
      running=$((running + 1))
      if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
      fi
    done
  done
done
wait

# RESULTS
for size in $sizes; do
  for seed in $seeds; do
    for set in $sets; do
      log=$out/$set/$size/seed$seed.log
      [ "$(cat "$out/$set/$size/build.status")" = 0 ] && [ -x "$out/$set/$size/obj/tb_compose" ] || continue
      status=$(cat "$log.status" 2>/dev/null || echo missing)
      grep -E '^(PASS|FAIL|  )' "$log" | sed "s/^/$set $size seed $seed: /"
      p=$(grep -c '^PASS ' "$log")
      f=$(grep -c '^FAIL ' "$log")
      passed=$((passed + p))
      failed=$((failed + f))
      grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$log" || fail "$set $size seed $seed: stopped before its summary"
      if [ "$status" != 0 ] && [ "$f" -eq 0 ]; then fail "$set $size seed $seed: exit status $status"; fi
    done

    # both wrapper sets must give the same frames, and on the same clocks
    first=${sets%% *}
    for set in $sets; do
      [ "$set" = "$first" ] && continue
      a=$out/$first/$size/seed$seed.log
      b=$out/$set/$size/seed$seed.log
      if [ ! -f "$a" ] || [ ! -f "$b" ] || ! grep -q '^HASH ' "$a" || ! grep -q '^HASH ' "$b"; then
        fail "wrapper_equivalence $size seed $seed: no hashes from both wrapper sets"
        continue
      fi
      data=$(join <(awk '/^HASH /{print $2, $3}' "$a" | sort) <(awk '/^HASH /{print $2, $3}' "$b" | sort) \
             | awk '$2 != $3 {print $1}' | tr '\n' ' ')
      timing=$(join <(awk '/^HASH /{print $2, $4}' "$a" | sort) <(awk '/^HASH /{print $2, $4}' "$b" | sort) \
               | awk '$2 != $3 {print $1}' | tr '\n' ' ')
      if [ "$(grep -c '^HASH ' "$a")" != "$(grep -c '^HASH ' "$b")" ]; then
        fail "wrapper_equivalence $size seed $seed: the two runs hashed different cases"
      elif [ -n "$data" ]; then
        fail "wrapper_equivalence $size seed $seed: $first and $set frames differ in $data"
      else
        echo "PASS wrapper_equivalence $size seed $seed"
        passed=$((passed + 1))
      fi
      if [ -n "$timing" ]; then
        fail "wrapper_timing $size seed $seed: $first and $set handshakes differ in $timing"
      else
        echo "PASS wrapper_timing $size seed $seed"
        passed=$((passed + 1))
      fi
    done
  done
done

# Cases that apply only at some rasters must still have run at one of them
for name in char_cell_wrap output_fifo_credit; do
  grep -qE "^(PASS|FAIL) $name\$" "$out"/*/*/seed*.log 2>/dev/null || fail "$name: not run at any raster of $sizes"
done

finish
