#!/bin/bash
# Use of each block of vpu_top in the full-size design, synthesized without flattening.
set -euo pipefail
cd "$(dirname "$0")/.."
source flow/common.sh

for tool in yosys yosys-config python3; do
  command -v $tool > /dev/null || { echo "unit_use: missing tool $tool" >&2; exit 2; }
done

filelist=${FILELIST:-rtl/files_fpga.f}
sources=$(list_sources "$filelist")
[ -n "$sources" ] || { echo "unit_use: $filelist lists no sources" >&2; exit 2; }
key=$(content_key flow/unit_use.sh flow/unit_use.py fpga/vpu_fpga_top.sv "$filelist" $sources -- "$(yosys -V)")
out=build/unit_use/$key
mkdir -p "$out"

# SYNTHESIS
# Each module is mapped alone, so its LUTs and flops stay its own. Use across
# a boundary is not shared, which makes the sums a little above the
# flattened design's.
if [ ! -f "$out/vpu.json" ]; then
  datdir=$(yosys-config --datdir)
  timeout 3600 yosys -q -l "$out/synth.log" -p "
    read_verilog -lib -specify +/ecp5/cells_sim.v
    read_slang --keep-hierarchy --empty-blackboxes -v $datdir/ecp5/cells_bb.v -f $filelist --top vpu_fpga_top fpga/vpu_fpga_top.sv
    synth_ecp5 -top vpu_fpga_top -nowidelut -noflatten -json $out/vpu.tmp.json
  "
  mv "$out/vpu.tmp.json" "$out/vpu.json"
fi

# TABLE
python3 flow/unit_use.py "$out/vpu.json" "$@"
