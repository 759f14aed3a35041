// Two-entry copy buffer
module xbar_queue_fifo #(
  parameter int WIDTH = 8,
  parameter int OUTS = 2
) (
  input  logic                        clk,
  input  logic                        reset_n,

  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  input  logic [OUTS-1:0]             push_mask,
  output logic                        accept,

  input  logic [OUTS-1:0]             out_ready,
  output logic [OUTS-1:0]             out_valid,
  output logic [OUTS-1:0][WIDTH-1:0]  out_data
);

  // Entry 0 is the older one. An entry stays until every output in its
  // mask has taken it, and each output takes the oldest entry that names it.
  logic [1:0][WIDTH-1:0] data;
  logic [1:0][OUTS-1:0]  mask;
  logic [1:0][OUTS-1:0]  kept;

  always_comb begin
    for (int o = 0; o < OUTS; o++) begin
      out_valid[o] = out_ready[o] && (mask[0][o] || mask[1][o]);
      out_data[o]  = mask[0][o] ? data[0] : data[1];
    end
    kept[0] = mask[0] & ~out_valid;
    kept[1] = mask[1] & ~(out_valid & ~mask[0]);
  end

  // Close the gaps left by finished entries, then append the push
  logic [1:0][WIDTH-1:0] next_data;
  logic [1:0][OUTS-1:0]  next_mask;

  always_comb begin
    next_data = data;
    next_mask = '0;
    if (kept[0] != '0) begin
      next_mask[0] = kept[0];
      if (kept[1] != '0) begin
        next_mask[1] = kept[1];
      end else if (push) begin
        next_data[1] = push_data;
        next_mask[1] = push_mask;
      end
    end else if (kept[1] != '0) begin
      next_data[0] = data[1];
      next_mask[0] = kept[1];
      if (push) begin
        next_data[1] = push_data;
        next_mask[1] = push_mask;
      end
    end else if (push) begin
      next_data[0] = push_data;
      next_mask[0] = push_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mask   <= '0;
      accept <= 1'b1;
    end else begin
      mask   <= next_mask;
      accept <= next_mask[1] == '0;
    end
  end

  always_ff @(posedge clk) begin
    data <= next_data;
  end

  // Checks
  assert property (@(posedge clk) disable iff (!reset_n) push |-> accept)
    else $error("copy pushed without room");
  assert property (@(posedge clk) disable iff (!reset_n) push |-> push_mask != '0)
    else $error("copy pushed with no output");
  assert property (@(posedge clk) disable iff (!reset_n) mask[1] != '0 |-> mask[0] != '0)
    else $error("copy buffer holds a gap");

endmodule
