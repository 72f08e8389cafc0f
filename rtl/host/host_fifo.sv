// Small single-clock FIFO in flops.
module host_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head,
  output logic                   empty,
  output logic [$clog2(DEPTH):0] count
);

  localparam int AW = $clog2(DEPTH);

  (* ram_style = "logic" *) logic [WIDTH-1:0] slots [DEPTH];
  logic [AW-1:0] write_index;
  logic [AW-1:0] read_index;

  logic do_push;
  logic do_pop;

  assign empty   = count == '0;
  assign do_push = push && count != (AW + 1)'(DEPTH);
  assign do_pop  = pop && !empty;
  assign head    = slots[read_index];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (do_push) write_index <= write_index + 1'b1;
      if (do_pop)  read_index  <= read_index + 1'b1;
      count <= count + (AW + 1)'(do_push) - (AW + 1)'(do_pop);
    end

  always_ff @(posedge clk)
    if (do_push) slots[write_index] <= push_data;

endmodule
