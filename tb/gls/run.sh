#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
out=$root/build/vflow/gls
filelist=${FILELIST:-rtl/files_fpga.f}
jobs=${JOBS:-$(nproc)}
start=$SECONDS

for tool in yosys yosys-config verilator python3 make g++; do
  command -v $tool > /dev/null || { echo "gls: $tool not found" >&2; exit 2; }
done
datdir=$(yosys-config --datdir)
[ -f "$datdir/ecp5/cells_sim.v" ] || { echo "gls: no ECP5 cell models under $datdir" >&2; exit 2; }
[ -f "$filelist" ] || { echo "gls: file list $filelist not found" >&2; exit 2; }

# SHORT-FRAME PARAMETERS
names=($(sed -n 's/^NAMES *:= *//p' tb/Makefile))
values=($(sed -n 's/^CI_VALUES *:= *//p' tb/Makefile))
if [ ${#names[@]} -eq 0 ] || [ ${#names[@]} -ne ${#values[@]} ]; then
  echo "gls: cannot read NAMES and CI_VALUES from tb/Makefile" >&2
  exit 2
fi
overrides=""
defines=""
for i in "${!names[@]}"; do
  overrides+=" -G ${names[$i]}=${values[$i]}"
  defines+=" -DTB_${names[$i]}=${values[$i]}"
done

# PROBES
# The testbench reads these signals directly. The netlist keeps them and the
# harness in tb/gls/vpu_top.sv brings them back under their RTL scopes.
wanted=$(python3 -B -c "import sys; sys.path.insert(0, 'tb'); import probes; print(*probes.NAMES, *getattr(probes, 'RESETS', []))")
for name in $wanted; do
  if ! grep -q "\b$name\b" tb/gls/vpu_top.sv; then
    echo "gls: the testbench reads $name, which the netlist harness does not provide" >&2
    exit 2
  fi
done

rm -rf "$out"
mkdir -p "$out"

# SYNTHESIS
# The job registers the testbench reads are kept and brought out as ports.
# DP16KD has only a black box among the Yosys ECP5 models, so vpu_ram_dp is
# kept as a black box here and simulated from its FPGA wrapper source.
if ! timeout 3600 yosys -q -l "$out/synth.log" -p "
    read_verilog -lib -specify +/ecp5/cells_sim.v
    read_verilog -sv -lib rtl/wrap/fpga/vpu_ram_dp.sv
    read_slang --empty-blackboxes -v $datdir/ecp5/cells_bb.v --blackboxed-module vpu_ram_dp \
      $overrides -f $filelist --top vpu_top
    setattr -set keep 1 w:control.job_start w:control.job_mode w:control.job_parity w:control.job_hist_valid
    setattr -set keep 1 w:control.job_f0_seq w:control.job_f1_seq w:control.job_f2_seq w:control.job_buf_base
    setattr -set keep 1 w:core_rst_n w:out_rst_n
    synth_ecp5 -top vpu_top -nowidelut
    tee -q -o $out/stat.txt stat
    cd vpu_top
    rename control.job_start gls_job_start
    rename control.job_mode gls_job_mode
    rename control.job_parity gls_job_parity
    rename control.job_hist_valid gls_job_hist_valid
    rename control.job_f0_seq gls_job_f0_seq
    rename control.job_f1_seq gls_job_f1_seq
    rename control.job_f2_seq gls_job_f2_seq
    rename control.job_buf_base gls_job_buf_base
    cd ..
    expose w:gls_job_* w:core_rst_n w:out_rst_n
    select -assert-count 10 vpu_top/o:gls_job_* vpu_top/o:core_rst_n vpu_top/o:out_rst_n
    rename vpu_top vpu_top_netlist
    write_verilog -noattr $out/netlist.v
  " > "$out/synth.out" 2>&1; then
  grep -i error "$out/synth.out" "$out/synth.log" | tail -5 >&2
  echo "gls: synthesis failed" >&2
  exit 2
fi
grep -A12 'cells$' "$out/stat.txt" | sed -n '1,10p'
echo "gls: synthesized in $((SECONDS - start)) s"

# NETLIST BUILD
if ! timeout 3600 verilator --cc --exe -O2 --x-initial unique --x-initial-edge --x-assign unique -DVPU_SIM \
      -Wno-fatal -Wno-lint -Wno-style --top-module vpu_top --output-split 20000 -Mdir "$out/obj" \
      +incdir+"$datdir/ecp5" "$datdir/ecp5/cells_sim.v" tb/gls/MULT18X18D.sv \
      rtl/wrap/fpga/vpu_ram_dp.sv "$out/netlist.v" tb/gls/gls_probes.sv tb/gls/vpu_top.sv \
      -CFLAGS "-O1 -std=c++17 -I$root/ref -I$root/tb$defines" \
      tb/vpu_tb.cpp ref/vpu_ref.cpp > "$out/verilator.log" 2>&1; then
  grep '%Error' "$out/verilator.log" | head -10 >&2
  echo "gls: verilator failed on the netlist" >&2
  exit 2
fi
python3 tb/probes.py "$out/obj/Vvpu_top___024root.h" "$out/obj/probes.h"
if ! timeout 3600 make -s -C "$out/obj" -f Vvpu_top.mk -j"$jobs" OPT_FAST=-O1 > "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log" >&2
  echo "gls: C++ build of the netlist failed" >&2
  exit 2
fi
echo "gls: built in $((SECONDS - start)) s"

# SMOKE CASES
# With every layer off, i60 leaves the signed multipliers of the keyer and
# blender at zero operands, so keys and layers run as well to put negative
# differences and chroma distances through them. The border is lit by
# tally_short, because tally_i60 times its latency from the core write and
# frame start probes, which the netlist does not carry.
# The netlist keeps none of the register and trace handshake probes, so the
# payload window check is switched off here. i50_p50_smoke runs 1080i50 into
# 1080p50, so both 50 Hz line lengths reach the netlist.
scenarios="i60 keys layers tally_short i50_p50_smoke"
for scenario in $scenarios; do
  (code=0
   cd "$out" && timeout 3600 obj/Vvpu_top +scenario=$scenario +div_phase=0 +payload_check=off > $scenario.log 2>&1 || code=$?
   echo $code > "$out/$scenario.status") &
done
wait

total=0
verdict=0
for scenario in $scenarios; do
  log=$out/$scenario.log
  code=$(cat "$out/$scenario.status" 2> /dev/null || echo none)
  grep -E '^(CASE|FAIL|simulated)' "$log" | head -30
  cases=$(grep -c '^CASE ' "$log" || true)
  failed=$(grep -c '^CASE .* FAIL' "$log" || true)
  total=$((total + cases))
  if [ "$code" != 0 ] && [ "$code" != 1 ]; then
    echo "gls: $scenario crashed or timed out, exit code $code (log $log)" >&2
    exit 2
  fi
  if [ "$code" != 0 ] || [ "$cases" -eq 0 ] || [ "$failed" -ne 0 ]; then
    echo "gls: $scenario FAIL, exit code $code, $cases cases, $failed failed (log $log)"
    verdict=1
  fi
done
for needed in i60:i60_normal i50_p50_smoke:i50_p50_smoke; do
  if ! grep -q "^CASE ${needed#*:} PASS" "$out/${needed%%:*}.log"; then
    echo "gls: ${needed#*:} did not pass"
    verdict=1
  fi
done
echo "gls: smoke runs took $((SECONDS - start)) s in all"
if [ $verdict -ne 0 ]; then
  echo "gls: FAIL"
  exit 1
fi
echo "gls: PASS, $total cases on the netlist"
