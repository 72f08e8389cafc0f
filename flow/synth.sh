#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
source flow/common.sh

filelist=${FILELIST:-rtl/files_fpga.f}
sources=$(list_sources "$filelist")
[ -n "$sources" ] || { echo "synth: $filelist lists no sources" >&2; exit 1; }
key=$(content_key flow/synth.sh flow/common.sh fpga/vpu_fpga_top.sv "$filelist" $sources -- "$(yosys -V)")
out=build/synth/$key

if [ ! -f "$out/vpu.json" ]; then
  tmp=$out.tmp.$$
  trap 'cp "$tmp/synth.log" "$out.failed.log" 2>/dev/null || true; rm -rf "$tmp"' EXIT
  mkdir -p "$tmp"
  datdir=$(yosys-config --datdir)

  # SYNTHESIS
  timeout 3600 yosys -q -l "$tmp/synth.log" -p "
    read_verilog -lib -specify +/ecp5/cells_sim.v
    read_slang --empty-blackboxes -v $datdir/ecp5/cells_bb.v -f $filelist --top vpu_fpga_top fpga/vpu_fpga_top.sv
    select t:\$*dff* t:\$mem*
    write_json -selected $tmp/registers.json
    select -clear
    synth_ecp5 -top vpu_fpga_top -nowidelut -json $tmp/vpu.json
    tee -q -o $tmp/stat.txt stat
  " >&2

  # A parallel run of the same key may have finished first.
  mv -T "$tmp" "$out" 2>/dev/null || rm -rf "$tmp"
fi

echo "$out"
