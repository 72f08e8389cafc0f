// Dual-port SRAM model for the silicon build.
module vpu_ram_dp #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 512
) (
  input  logic                     wclk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic                     rclk,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  // Contents start unknown, as in a compiled SRAM
  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge wclk)
    if (we) mem[waddr] <= wdata;

  // A read collides with a write of its address whose edge came less than
  // half a write period before it, which is exact for a common clock. A
  // stopped or gated write clock rests low and writes nothing, so it never
  // collides.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge rclk)
    if (re) rdata <= (wclk && we && waddr == raddr) ? 'x : mem[raddr];
  /* verilator lint_on SYNCASYNCNET */

endmodule
