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

  // Split the copy by queue, local queue 2j+class for output j
  logic [3:0] queue_mask;

  for (genvar q = 0; q < 4; q++) begin : split
    assign queue_mask[q] = in_residue[q/2] && in_multi == 1'(q % 2);
  end

  xbar_queue_fifo #(
    .WIDTH (CELL_BITS),
    .OUTS  (4)
  ) u_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (in_valid),
    .push_data (in_cell),
    .push_mask (queue_mask),
    .accept    (accept),
    .out_ready (queue_ready),
    .out_valid (push_valid),
    .out_data  (push_cell)
  );

endmodule
