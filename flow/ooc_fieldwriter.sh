#!/bin/bash
# Out-of-context place and route of the field writer with the capture FIFO,
# its port bridge and both ring message FIFOs, all at the full raster.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/memtiming/ooc}
seeds=${SEEDS:-1 2 3}
mkdir -p "$out"

for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

# WRAPPER
# The capture and core sides of the FIFOs stay on their own clocks, so only
# the memory clock paths of the writer are timed against the target.
cat > "$out/fw_ooc_top.sv" <<'SV'
module fw_ooc_top (
  input  logic        cap_clk,
  input  logic        cap_por_n,
  input  logic        cap_rst_n,
  input  logic        cap_wr_en,
  input  logic [33:0] cap_wr_data,
  output logic        cap_full,
  input  logic        core_clk,
  input  logic        core_por_n,
  input  logic        core_rst_n,
  input  logic        ring_dn_wr_en,
  input  logic [31:0] ring_dn_wr_data,
  output logic        ring_dn_full,
  input  logic        ring_up_rd_en,
  output logic [31:0] ring_up_rd_data,
  output logic        ring_up_empty,
  input  logic        mem_clk,
  input  logic        mem_por_n,
  input  logic        mem_rst_n,
  output logic        m_cmd_valid,
  output logic        m_cmd_write,
  output logic [23:0] m_cmd_addr,
  output logic [8:0]  m_cmd_len,
  input  logic        m_cmd_pop,
  output logic [10:0] m_wr_count,
  input  logic        m_wr_pop,
  output logic [31:0] m_wr_data,
  output logic        m_port_open,
  input  logic        m_burst_busy,
  input  logic        m_wr_done,
  output logic        ev_fw_fields,
  output logic        ev_fw_dropped
);

  logic        capq_rd_en, capq_empty, capq_r_open, capq_r_far_reset;
  logic [33:0] capq_rd_data;

  vpu_dcfifo #(.WIDTH(34), .DEPTH(512)) capture_fifo (
    .wclk(cap_clk), .w_por_n(cap_por_n), .wrst_n(cap_rst_n), .w_hold(1'b0),
    .wr_en(cap_wr_en), .wr_data(cap_wr_data), .wr_full(cap_full), .wr_count(),
    .w_open(), .w_far_reset(),
    .rclk(mem_clk), .r_por_n(mem_por_n), .rrst_n(mem_rst_n), .r_hold(1'b0),
    .rd_en(capq_rd_en), .rd_data(capq_rd_data), .rd_empty(capq_empty), .rd_count(),
    .r_open(capq_r_open), .r_far_reset(capq_r_far_reset));

  logic        up_wr_en, up_full, up_w_open, up_w_far_reset;
  logic [31:0] up_wr_data;
  logic        dn_rd_en, dn_empty, dn_r_open, dn_r_far_reset;
  logic [31:0] dn_rd_data;

  vpu_dcfifo #(.WIDTH(32), .DEPTH(4), .USE_RAM(1'b0)) ring_up_fifo (
    .wclk(mem_clk), .w_por_n(mem_por_n), .wrst_n(mem_rst_n), .w_hold(1'b0),
    .wr_en(up_wr_en), .wr_data(up_wr_data), .wr_full(up_full), .wr_count(),
    .w_open(up_w_open), .w_far_reset(up_w_far_reset),
    .rclk(core_clk), .r_por_n(core_por_n), .rrst_n(core_rst_n), .r_hold(1'b0),
    .rd_en(ring_up_rd_en), .rd_data(ring_up_rd_data), .rd_empty(ring_up_empty), .rd_count(),
    .r_open(), .r_far_reset());

  vpu_dcfifo #(.WIDTH(32), .DEPTH(4), .USE_RAM(1'b0)) ring_dn_fifo (
    .wclk(core_clk), .w_por_n(core_por_n), .wrst_n(core_rst_n), .w_hold(1'b0),
    .wr_en(ring_dn_wr_en), .wr_data(ring_dn_wr_data), .wr_full(ring_dn_full), .wr_count(),
    .w_open(), .w_far_reset(),
    .rclk(mem_clk), .r_por_n(mem_por_n), .rrst_n(mem_rst_n), .r_hold(1'b0),
    .rd_en(dn_rd_en), .rd_data(dn_rd_data), .rd_empty(dn_empty), .rd_count(),
    .r_open(dn_r_open), .r_far_reset(dn_r_far_reset));

  logic        cmd_valid, cmd_ready, cmd_write, wr_valid, wr_ready, port_open, far_reset, wr_ack;
  logic [23:0] cmd_addr;
  logic [8:0]  cmd_len;
  logic [31:0] wr_data;

  field_writer writer (
    .clk(mem_clk), .rst_n(mem_rst_n),
    .rd_en(capq_rd_en), .rd_data(capq_rd_data), .rd_empty(capq_empty),
    .r_open(capq_r_open), .r_far_reset(capq_r_far_reset),
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_len,
    .wr_valid, .wr_ready, .wr_data, .port_open, .far_reset, .wr_ack,
    .msg_out_wr_en(up_wr_en), .msg_out_wr_data(up_wr_data), .msg_out_wr_full(up_full),
    .msg_out_w_open(up_w_open), .msg_out_w_far_reset(up_w_far_reset),
    .msg_in_rd_en(dn_rd_en), .msg_in_rd_data(dn_rd_data), .msg_in_rd_empty(dn_empty),
    .msg_in_r_open(dn_r_open), .msg_in_r_far_reset(dn_r_far_reset),
    .ev_fw_fields, .ev_fw_dropped);

  mem_port_bridge #(.HAS_RD(1'b0)) bridge (
    .clk(mem_clk), .por_n(mem_por_n), .rst_n(mem_rst_n),
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_len,
    .wr_valid, .wr_ready, .wr_data,
    .rd_valid(), .rd_ready(1'b0), .rd_data(),
    .port_open, .far_reset, .wr_ack,
    .m_clk(mem_clk), .m_por_n(mem_por_n), .m_rst_n(mem_rst_n),
    .m_cmd_valid, .m_cmd_write, .m_cmd_addr, .m_cmd_len, .m_cmd_pop,
    .m_wr_count, .m_wr_pop, .m_wr_data,
    .m_rd_space(), .m_rd_push(1'b0), .m_rd_data(32'b0),
    .m_port_open, .m_burst_busy, .m_wr_done);

endmodule
SV

# SYNTHESIS
sources="$root/rtl/wrap/fpga/vpu_ram_dp.sv $root/rtl/wrap/fpga/vpu_sync.sv $root/rtl/cdc/vpu_fifo_clear.sv
  $root/rtl/cdc/vpu_dcfifo.sv $root/rtl/mem/mem_port_bridge.sv ${WRITER:-$root/rtl/mem/field_writer.sv} $out/fw_ooc_top.sv"
yosys -q -l "$out/synth.log" \
  -p "read_slang --top fw_ooc_top $(echo $sources)" \
  -p "synth_ecp5 -nowidelut -top fw_ooc_top -json $out/fw_ooc_top.json" \
  -p "tee -q -o $out/utilisation.txt stat"

# PLACE AND ROUTE
# The FIFO sides on the capture and core clocks get their own out-of-context
# targets, 99 MHz and 72 MHz. Only the memory clock is judged here.
cat > "$out/clocks.py" <<'PY'
ctx.addClock("cap_clk", 99)
ctx.addClock("core_clk", 72)
PY

# At most two runs go side by side. A missed target exits with 1 and still
# writes its report. Anything higher is a crash.
finish() {
  local status=0
  wait "$1" || status=$?
  [ $status -le 1 ] || { echo "nextpnr crashed on seed $2 with status $status"; exit 1; }
}

running=()
for seed in $seeds; do
  rm -f "$out/report_$seed.json"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --freq 180 --pre-pack "$out/clocks.py" --placer static --seed "$seed" \
    --json "$out/fw_ooc_top.json" --report "$out/report_$seed.json" \
    --log "$out/pnr_$seed.log" --quiet &
  running+=("$! $seed")
  if [ ${#running[@]} -eq 2 ]; then
    finish ${running[0]}
    running=("${running[@]:1}")
  fi
done
for run in "${running[@]}"; do
  finish $run
done

# SUMMARY
python3 - "$out" $seeds <<'PY'
import json, sys
out, seeds = sys.argv[1], sys.argv[2:]
missed = []
for seed in seeds:
    try:
        report = json.load(open(f"{out}/report_{seed}.json"))
    except (OSError, ValueError) as error:
        sys.exit(f"seed {seed}: no timing report ({error})")
    clock = next((name for name in report["fmax"] if "mem_clk" in name), None)
    if clock is None:
        sys.exit(f"seed {seed}: memory clock missing from the timing report")
    figure = report["fmax"][clock]
    print(f"seed {seed}: mem_clk {figure['achieved']:.1f} MHz (target {figure['constraint']:.1f} MHz)")
    if figure["achieved"] < figure["constraint"]:
        missed.append(seed)
if missed:
    sys.exit(f"timing not met on seed {' '.join(missed)}")
PY
