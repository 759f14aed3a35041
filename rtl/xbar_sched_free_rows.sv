// Free rows held for one bank
module xbar_sched_free_rows
  import xbar_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst_n,

  input  logic                     alloc_valid,
  input  logic [ROW_ADDR_BITS-1:0] alloc_row,
  input  logic                     take,

  output logic                     row_valid,
  output logic [ROW_ADDR_BITS-1:0] row
);

  localparam int COUNT_BITS = $clog2(ALLOC_DEPTH + 1);

  // Keep the head in entry 0 to give the scheduler its row straight from a
  // flop.
  logic [ALLOC_DEPTH-1:0][ROW_ADDR_BITS-1:0] rows;
  logic [COUNT_BITS-1:0]                     count;
  logic [COUNT_BITS-1:0]                     fill;

  assign fill = take ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count <= '0;
    end else begin
      count <= fill + COUNT_BITS'(alloc_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ALLOC_DEPTH; entry++) begin
      if (alloc_valid && COUNT_BITS'(entry) == fill) begin
        rows[entry] <= alloc_row;
      end else if (take && entry < ALLOC_DEPTH - 1) begin
        rows[entry] <= rows[entry+1];
      end
    end
  end

  assign row_valid = (count != '0);
  assign row = rows[0];

  a_no_overflow: assert property (@(posedge clk) disable iff (!core_rst_n)
    alloc_valid |-> (fill < COUNT_BITS'(ALLOC_DEPTH)));

  a_take_held: assert property (@(posedge clk) disable iff (!core_rst_n)
    take |-> row_valid);

endmodule
