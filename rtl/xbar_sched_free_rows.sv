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

  localparam int INDEX_BITS = $clog2(ALLOC_DEPTH);
  localparam int COUNT_BITS = $clog2(ALLOC_DEPTH + 1);

  // Hold the rows in a ring and keep the non-empty flag in a flop of its own.
  // A take then only steps the read index, which keeps the write grant loop
  // short. The ring indices wrap, so ALLOC_DEPTH must be a power of two.
  logic [ALLOC_DEPTH-1:0][ROW_ADDR_BITS-1:0] rows;
  logic [INDEX_BITS-1:0]                     write_index;
  logic [INDEX_BITS-1:0]                     read_index;
  logic [COUNT_BITS-1:0]                     count;
  logic                                      several;

  assign several = (count > COUNT_BITS'(1));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      row_valid <= 1'b0;
    end else begin
      if (alloc_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (take) begin
        read_index <= read_index + 1'b1;
      end
      count <= take ? count + COUNT_BITS'(alloc_valid) - 1'b1 : count + COUNT_BITS'(alloc_valid);
      row_valid <= alloc_valid | several | (row_valid & ~take);
    end
  end

  // store arriving rows
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      rows[write_index] <= alloc_row;
    end
  end

  assign row = rows[read_index];

  // check the ring
  a_ring_size: assert property (@(posedge clk)
    ALLOC_DEPTH == (1 << INDEX_BITS));

  a_no_overflow: assert property (@(posedge clk) disable iff (!core_rst_n)
    alloc_valid |-> (count - COUNT_BITS'(take) < COUNT_BITS'(ALLOC_DEPTH)));

  a_take_held: assert property (@(posedge clk) disable iff (!core_rst_n)
    take |-> row_valid);

  a_flag_matches_count: assert property (@(posedge clk) disable iff (!core_rst_n)
    row_valid == (count != '0));

  a_indices_match_count: assert property (@(posedge clk) disable iff (!core_rst_n)
    INDEX_BITS'(write_index - read_index) == INDEX_BITS'(count));

endmodule
