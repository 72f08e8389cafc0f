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

  # I/O REGISTERS
  # nextpnr packs every flop marked syn_useioff into its I/O cell, and stops
  # if it cannot. An I/O register drives nothing but its pad, so a flop that
  # also feeds logic or another pin is copied once for each of its pins first.
  python3 - "$tmp/vpu.json" "$tmp/ioregs.txt" <<'PYTHON'
import collections, json, sys

path, listing_path = sys.argv[1:]
design = json.load(open(path))
top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
cells, ports = top["cells"], top["ports"]
sdram = [f"{channel}_{name}" for channel in ("sda", "sdb")
         for name in ("cke", "cs_n", "ras_n", "cas_n", "we_n", "ba", "addr", "dqm", "dq")]
# sda_cke stays in the fabric, because its pin in bank 8 has an I/O cell
# without registers, which ecppack rejects. It is static after initialisation.
outputs = (set(sdram) - {"sda_cke"}) | {"usb_d", "usb_rd_n", "usb_wr_n", "usb_oe_n"}
inputs = {"sda_dq", "sdb_dq"}
marked = "00000000000000000000000000000001"

driver, loads = {}, collections.defaultdict(list)
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        for bit in bits:
            if cell["port_directions"][pin] == "output":
                driver[bit] = name
            else:
                loads[bit].append((name, pin))
for name, port in ports.items():
    for bit in port["bits"]:
        loads[bit].append((name, "port"))

buffer_of = {cell["connections"]["B"][0]: cell for cell in cells.values() if cell["type"] == "TRELLIS_IO"}
next_bit = 1 + max(b for c in cells.values() for bits in c["connections"].values() for b in bits if isinstance(b, int))
listing = []
copied = set()
errors = [f"{port} is not a port of the top" for port in sorted(outputs - set(ports))]

for port, info in sorted(ports.items()):
    for index, pad in enumerate(info["bits"]):
        label = f"{port}[{index}]"
        buffer = buffer_of.get(pad)

        if port in inputs:
            bit = buffer["connections"]["O"][0]
            if len(loads[bit]) == 1 and cells[loads[bit][0][0]]["type"] == "DELAYG":
                bit = cells[loads[bit][0][0]]["connections"]["Z"][0]
            flop, pin = loads[bit][0] if len(loads[bit]) == 1 else ("", "")
            if pin != "DI" or cells[flop]["type"] != "TRELLIS_FF":
                errors.append(f"{label} does not reach exactly one register")
                continue
            # nextpnr reads a constant LSR as a reset net, which would clash with
            # the reset of the output register in the same I/O cell
            if cells[flop]["connections"].get("LSR") == ["0"]:
                del cells[flop]["connections"]["LSR"], cells[flop]["port_directions"]["LSR"]
            cells[flop]["attributes"].update(syn_useioff=marked, ioff_dir="input")
            listing.append(f"{label} input {flop}")

        if port not in outputs:
            continue
        bit = buffer["connections"]["I"][0] if buffer else pad
        if bit in ("0", "1"):
            continue
        flop = driver.get(bit)
        if flop is None or cells[flop]["type"] != "TRELLIS_FF":
            errors.append(f"{label} is not driven by a register")
            continue
        if len(loads[bit]) > 1:
            copied.add(flop)
            copy = json.loads(json.dumps(cells[flop]))
            copy["connections"]["Q"] = [next_bit]
            flop = f"{flop}$ioreg_{port}_{index}"
            cells[flop] = copy
            if buffer:
                buffer["connections"]["I"] = [next_bit]
            else:
                info["bits"][index] = next_bit
                top["netnames"][port]["bits"][index] = next_bit
            next_bit += 1
        cells[flop]["attributes"].update(syn_useioff=marked, ioff_dir="output")
        listing.append(f"{label} output {flop}")

# An original left driving nothing is removed
used = {bit for cell in cells.values() for pin, bits in cell["connections"].items()
        if cell["port_directions"][pin] != "output" for bit in bits}
used |= {bit for port in ports.values() for bit in port["bits"]}
for flop in copied:
    if cells[flop]["connections"]["Q"][0] not in used:
        del cells[flop]

if errors:
    sys.exit("synth: " + "\n".join(errors))
json.dump(design, open(path, "w"))
open(listing_path, "w").write("\n".join(listing) + "\n")
PYTHON

  # A parallel run of the same key may have finished first.
  mv -T "$tmp" "$out" 2>/dev/null || rm -rf "$tmp"
fi

echo "$out"
