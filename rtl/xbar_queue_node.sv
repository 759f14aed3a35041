// Replication tree middle node
module xbar_queue_node
  import xbar_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  input  logic                      in_valid,
  input  logic [CELL_BITS-1:0]      in_cell,
  input  logic [3:0]                in_residue,
  input  logic                      in_multi,
  output logic                      accept,

  input  logic [1:0]                leaf_accept,
  output logic [1:0]                copy_valid,
  output logic [1:0][CELL_BITS-1:0] copy_cell,
  output logic [1:0][1:0]           copy_residue,
  output logic [1:0]                copy_multi
);

  localparam int WIDTH = CELL_BITS + 5;

  // Hold {multi, residue, cell}, one output per leaf
  logic [1:0]            leaf_mask;
  logic [1:0][WIDTH-1:0] copy;

  assign leaf_mask = {in_residue[3:2] != '0, in_residue[1:0] != '0};

  xbar_queue_fifo #(
    .WIDTH (WIDTH),
    .OUTS  (2)
  ) u_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (in_valid),
    .push_data ({in_multi, in_residue, in_cell}),
    .push_mask (leaf_mask),
    .accept    (accept),
    .out_ready (leaf_accept),
    .out_valid (copy_valid),
    .out_data  (copy)
  );

  // Pass each leaf its half of the residue
  for (genvar l = 0; l < 2; l++) begin : leaf_copy
    assign copy_cell[l]    = copy[l][CELL_BITS-1:0];
    assign copy_residue[l] = copy[l][CELL_BITS + 2*l +: 2];
    assign copy_multi[l]   = copy[l][CELL_BITS+4];
  end

endmodule
