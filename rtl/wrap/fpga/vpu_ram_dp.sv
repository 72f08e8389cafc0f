// Dual-clock block RAM for the ECP5 build.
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

  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge wclk)
    if (we) mem[waddr] <= wdata;

  // In simulation a read of the word being written gives unknown data, by
  // the silicon model's rule, so a design that used such data fails in both
  // builds.
`ifdef VPU_SIM
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge rclk)
    if (re) rdata <= (wclk && we && waddr == raddr) ? 'x : mem[raddr];
  /* verilator lint_on SYNCASYNCNET */
`else
  always_ff @(posedge rclk)
    if (re) rdata <= mem[raddr];
`endif

endmodule
