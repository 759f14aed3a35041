// Replication tree leaf
module xbar_queue_leaf
  import xbar_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  input  logic                      in_valid,
  input  logic [CELL_BITS-1:0]      in_cell,
  input  logic [1:0]                in_residue,
  input  logic                      in_multi,
  output logic                      accept,

  input  logic [3:0]                queue_ready,
  output logic [3:0]                push_valid,
  output logic [3:0][CELL_BITS-1:0] push_cell
);

  localparam int DEPTH = 2;

  // One FIFO per queue of the pair, local queue 2j+class for output j
  logic [3:0][1:0] count;
  logic [3:0][1:0] next_count;

  for (genvar q = 0; q < 4; q++) begin : queue_fifo
    logic                            push;

    // Only the head of the FIFO is read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [DEPTH-1:0][CELL_BITS-1:0] entry;
    /* verilator lint_on UNUSEDSIGNAL */

    // Split the copy by queue, and push the oldest pointer while the queue has room
    assign push          = in_valid && in_residue[q/2] && in_multi == 1'(q % 2);
    assign push_valid[q] = queue_ready[q] && count[q] != '0;
    assign push_cell[q]  = entry[0];
    assign next_count[q] = count[q] - 2'(push_valid[q]) + 2'(push);

    xbar_queue_fifo #(
      .WIDTH (CELL_BITS),
      .DEPTH (DEPTH)
    ) u_fifo (
      .clk       (clk),
      .reset_n   (reset_n),
      .push      ({1'b0, push}),
      .push_data ({{CELL_BITS{1'b0}}, in_cell}),
      .pop_count ({1'b0, push_valid[q]}),
      .entry     (entry),
      .count     (count[q])
    );
  end

  // Take a copy only while every FIFO can hold it
  always_ff @(posedge clk) begin
    if (!reset_n)
      accept <= 1'b1;
    else
      accept <= next_count[0] < 2'(DEPTH) && next_count[1] < 2'(DEPTH)
                && next_count[2] < 2'(DEPTH) && next_count[3] < 2'(DEPTH);
  end

endmodule
