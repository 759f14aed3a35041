// Egress arbiter
module xbar_egress_arbiter
  import xbar_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_rst_n,

  input  logic [1:0]                 head_valid,
  input  logic [1:0][CELL_BITS-1:0]  head_cell,
  output logic [1:0]                 pop_valid,

  output logic                       request_valid,
  output logic [CELL_BITS-1:0]       request_cell,
  output logic                       request_multi,
  input  logic                       read_grant,
  input  logic                       row_done
);

  // count rows until their beat 7 shifts
  logic [1:0] committed;
  logic       waiting;
  logic       last_multi;

  // alternate between the two queue heads
  logic pick;
  logic take_multi;

  assign take_multi = head_valid[1] & (~head_valid[0] | ~last_multi);
  assign pick = (|head_valid) & ~waiting & (committed < 2'd2);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pop_valid <= '0;
      request_valid <= 1'b0;
      waiting <= 1'b0;
      committed <= '0;
      last_multi <= 1'b0;
    end else begin
      pop_valid <= {pick & take_multi, pick & ~take_multi};
      request_valid <= pick;
      if (pick) begin
        waiting <= 1'b1;
        last_multi <= take_multi;
      end else if (read_grant) begin
        waiting <= 1'b0;
      end
      committed <= committed + 2'(pick) - 2'(row_done);
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      request_cell <= take_multi ? head_cell[1] : head_cell[0];
      request_multi <= take_multi;
    end
  end

  // Rely on the wait for the grant to keep picks four cycles apart. It also
  // covers the two cycles before head_ shows a pop.
  a_pop_spacing: assert property (@(posedge clk) disable iff (!core_rst_n)
    |pop_valid |-> $past(pop_valid, 1) == '0 && $past(pop_valid, 2) == '0);

  a_grant_expected: assert property (@(posedge clk) disable iff (!core_rst_n)
    read_grant |-> waiting);

  a_row_done_committed: assert property (@(posedge clk) disable iff (!core_rst_n)
    row_done |-> committed != '0);

endmodule
