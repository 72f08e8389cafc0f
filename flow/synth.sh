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
  trap '[ -z "${listing:-}" ] || kill "$listing" 2>/dev/null || true; cp "$tmp/synth.log" "$out.failed.log" 2>/dev/null || true; rm -rf "$tmp"' EXIT
  mkdir -p "$tmp"
  datdir=$(yosys-config --datdir)

  # FLOP LISTING
  # A second run repeats the synthesis up to LUT mapping and lists every flop
  # with the names of its output, which abc9 drops later. Every flop merge is
  # made by then, so the crossing check can see which registers share a flop.
  # Writing the listing inside the main run changes its netlist, so the two
  # runs go side by side.
  timeout 3600 yosys -q -l "$tmp/flops.log" -p "
    read_verilog -lib -specify +/ecp5/cells_sim.v
    read_slang --empty-blackboxes -v $datdir/ecp5/cells_bb.v -f $filelist --top vpu_fpga_top fpga/vpu_fpga_top.sv
    select t:\$*dff* t:\$mem*
    write_json -selected /dev/null
    select -clear
    synth_ecp5 -top vpu_fpga_top -nowidelut -run begin:map_luts
    select t:TRELLIS_FF w:*
    write_json -selected $tmp/flops.json
  " >&2 &
  listing=$!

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
  wait $listing
  listing=

  # I/O REGISTERS
  # nextpnr packs every flop marked syn_useioff into its I/O cell, and stops
  # if it cannot. An I/O register drives nothing but its pad, so a flop that
  # also feeds logic or another pin is copied once for each of its pins first.
  # The same goes for the DQ enables, whose inverter toward the pads' T inputs
  # moves ahead of the copies.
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
inputs = {"sda_dq", "sdb_dq", "usb_d", "usb_rxf_n", "usb_txe_n"}
tristates = {"sda_dq", "sdb_dq"}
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
errors = [f"{port} is not a port of the top" for port in sorted((outputs | inputs) - set(ports))]
pin_registers = collections.defaultdict(list)


def new_bit():
    global next_bit
    next_bit += 1
    return next_bit - 1


def lut_value(lut, net, level):
    index = 0
    for position, pin in enumerate("ABCD"):
        bit = lut["connections"].get(pin, ["0"])[0]
        value = level if bit == net else bit == "1"
        if bit not in (net, "0", "1"):
            return None
        index |= value << position
    return lut["parameters"]["INIT"][15 - index] == "1"


# A tristate register takes the enable itself, or its inverse through a
# flop copy with the inverted input and the opposite reset value.
inverted_input = {}
replaced_luts = set()


def tristate_copy(label, port, index, buffer):
    bit = buffer["connections"]["T"][0]
    source = driver.get(bit)
    invert = False
    if source is not None and cells[source]["type"] == "LUT4":
        lut = cells[source]
        inputs_used = [b for pin in "ABCD" for b in lut["connections"].get(pin, []) if b not in ("0", "1")]
        flop = driver.get(inputs_used[0]) if len(inputs_used) == 1 else None
        if flop and cells[flop]["type"] == "TRELLIS_FF" and \
                (lut_value(lut, inputs_used[0], 0), lut_value(lut, inputs_used[0], 1)) == (True, False):
            replaced_luts.add(source)
            source, invert = flop, True
    if source is None or cells[source]["type"] != "TRELLIS_FF":
        errors.append(f"{label} enable is not driven by a register or its inverse")
        return
    copy = json.loads(json.dumps(cells[source]))
    if invert:
        data = cells[source]["connections"]["DI"][0]
        if data not in inverted_input:
            inverted_input[data] = new_bit()
            cells[f"{source}$ioreg_not"] = {
                "hide_name": 1, "type": "LUT4", "attributes": {},
                "parameters": {"INIT": "0101010101010101"},
                "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
                "connections": {"A": [data], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [inverted_input[data]]}}
        copy["connections"]["DI"] = [inverted_input[data]]
        regset = copy["parameters"].get("REGSET", "RESET")
        copy["parameters"]["REGSET"] = "SET" if regset == "RESET" else "RESET"
    copy["connections"]["Q"] = [new_bit()]
    copy["attributes"].update(syn_useioff=marked, ioff_dir="output")
    copied.add(source)
    name = f"{source}$ioreg_{port}_{index}_t"
    cells[name] = copy
    buffer["connections"]["T"] = copy["connections"]["Q"]
    pin_registers[label].append((name, "output"))
    listing.append(f"{label} tristate {name}")

for port, info in sorted(ports.items()):
    for index, pad in enumerate(info["bits"]):
        label = f"{port}[{index}]"
        buffer = buffer_of.get(pad)

        if port in inputs:
            bit = buffer["connections"]["O"][0] if buffer else pad
            readers = [load for load in loads[bit] if load[1] != "port"]
            if len(readers) == 1 and cells[readers[0][0]]["type"] == "DELAYG":
                readers = loads[cells[readers[0][0]]["connections"]["Z"][0]]
            flop, pin = readers[0] if len(readers) == 1 else ("", "")
            if pin != "DI" or cells[flop]["type"] != "TRELLIS_FF":
                errors.append(f"{label} does not reach exactly one register")
                continue
            # nextpnr reads a constant LSR as a reset net, which would clash with
            # the reset of the output register in the same I/O cell
            if cells[flop]["connections"].get("LSR") == ["0"]:
                del cells[flop]["connections"]["LSR"], cells[flop]["port_directions"]["LSR"]
            cells[flop]["attributes"].update(syn_useioff=marked, ioff_dir="input")
            pin_registers[label].append((flop, "input"))
            listing.append(f"{label} input {flop}")

        if port in tristates:
            tristate_copy(label, port, index, buffer)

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
            copy["connections"]["Q"] = [new_bit()]
            flop = f"{flop}$ioreg_{port}_{index}"
            cells[flop] = copy
            if buffer:
                buffer["connections"]["I"] = copy["connections"]["Q"]
            else:
                info["bits"][index] = copy["connections"]["Q"][0]
                top["netnames"][port]["bits"][index] = copy["connections"]["Q"][0]
        cells[flop]["attributes"].update(syn_useioff=marked, ioff_dir="output")
        pin_registers[label].append((flop, "output"))
        listing.append(f"{label} output {flop}")

# The registers of one I/O cell share its clock enable, and the output and
# tristate registers also share its enable select. nextpnr checks neither.
def enable(flop):
    if cells[flop]["parameters"].get("CEMUX", "").strip() != "CE":
        return None
    return tuple(cells[flop]["connections"]["CE"])

for label, flops in sorted(pin_registers.items()):
    used = {enable(flop) for flop, _ in flops} - {None}
    output_side = {enable(flop) for flop, side in flops if side == "output"}
    if len(used) > 1 or len(output_side) > 1:
        errors.append(f"{label} has I/O registers with different clock enables")

# An original left driving nothing is removed, an inverter ahead of its flop
# so that the flop is seen unused too.
def remove_unused(names):
    used = {bit for cell in cells.values() for pin, bits in cell["connections"].items()
            if cell["port_directions"][pin] != "output" for bit in bits}
    used |= {bit for port in ports.values() for bit in port["bits"]}
    for name in names:
        output = "Z" if cells[name]["type"] == "LUT4" else "Q"
        if cells[name]["connections"][output][0] not in used:
            del cells[name]

remove_unused(sorted(replaced_luts))
remove_unused(sorted(copied))

if errors:
    sys.exit("synth: " + "\n".join(errors))
json.dump(design, open(path, "w"))
open(listing_path, "w").write("\n".join(listing) + "\n")
PYTHON

  # A parallel run of the same key may have finished first.
  mv -T "$tmp" "$out" 2>/dev/null || rm -rf "$tmp"
fi

echo "$out"
