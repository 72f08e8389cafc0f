// Small single-clock FIFO in flops for the deinterlacer outputs.
module deint_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] slots [DEPTH];
  logic [AW-1:0]    write_ptr, read_ptr;
  logic [AW:0]      count;

  // STORAGE
  always_ff @(posedge clk)
    if (push) slots[write_ptr] <= push_data;

  assign head  = slots[read_ptr];
  assign empty = (count == '0);

  // POINTERS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else if (clear) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) write_ptr <= write_ptr + 1'b1;
      if (pop && !empty) read_ptr <= read_ptr + 1'b1;
      count <= count + (AW+1)'(push) - (AW+1)'(pop && !empty);
    end

endmodule
