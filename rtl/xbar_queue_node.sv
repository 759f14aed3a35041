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

  localparam int DEPTH = 2;
  localparam int WIDTH = CELL_BITS + 3;

  // One FIFO per leaf holding {multi, residue, cell}
  logic [1:0][1:0] count;
  logic [1:0][1:0] next_count;

  for (genvar l = 0; l < 2; l++) begin : leaf_fifo
    logic                         push;

    // Only the head of the FIFO is read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [DEPTH-1:0][WIDTH-1:0]  entry;
    /* verilator lint_on UNUSEDSIGNAL */

    // Split the copy by leaf, and send the oldest one while the leaf has room
    assign push            = in_valid && in_residue[2*l +: 2] != '0;
    assign copy_valid[l]   = leaf_accept[l] && count[l] != '0;
    assign copy_cell[l]    = entry[0][CELL_BITS-1:0];
    assign copy_residue[l] = entry[0][CELL_BITS +: 2];
    assign copy_multi[l]   = entry[0][CELL_BITS+2];
    assign next_count[l]   = count[l] - 2'(copy_valid[l]) + 2'(push);

    xbar_queue_fifo #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH)
    ) u_fifo (
      .clk       (clk),
      .reset_n   (reset_n),
      .push      ({1'b0, push}),
      .push_data ({{WIDTH{1'b0}}, {in_multi, in_residue[2*l +: 2], in_cell}}),
      .pop_count ({1'b0, copy_valid[l]}),
      .entry     (entry),
      .count     (count[l])
    );
  end

  // Take a copy only while both FIFOs can hold it
  always_ff @(posedge clk) begin
    if (!reset_n)
      accept <= 1'b1;
    else
      accept <= next_count[0] < 2'(DEPTH) && next_count[1] < 2'(DEPTH);
  end

endmodule
