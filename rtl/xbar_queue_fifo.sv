// Two-in two-out copy FIFO
module xbar_queue_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                         clk,
  input  logic                         reset_n,

  input  logic [1:0]                   push,
  input  logic [1:0][WIDTH-1:0]        push_data,
  input  logic [1:0]                   pop_count,

  output logic [DEPTH-1:0][WIDTH-1:0]  entry,
  output logic [COUNT_BITS-1:0]        count
);

  // Line up the pushes, lane 0 first
  logic [1:0]             arrivals;
  logic [WIDTH-1:0]       first_data;
  logic [COUNT_BITS-1:0]  kept;

  assign arrivals   = {1'b0, push[0]} + {1'b0, push[1]};
  assign first_data = push[0] ? push_data[0] : push_data[1];
  assign kept       = count - COUNT_BITS'(pop_count);

  // Shift out the pops and append the pushes behind the kept entries
  logic [DEPTH-1:0][WIDTH-1:0] next_entry;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop_count == 2'd2 && i + 2 < DEPTH)
        next_entry[i] = entry[i+2];
      else if (pop_count == 2'd1 && i + 1 < DEPTH)
        next_entry[i] = entry[i+1];
      else
        next_entry[i] = entry[i];
      if (COUNT_BITS'(i) == kept)
        next_entry[i] = first_data;
      else if (COUNT_BITS'(i) == kept + COUNT_BITS'(1) && push == 2'b11)
        next_entry[i] = push_data[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      count <= '0;
    else
      count <= kept + COUNT_BITS'(arrivals);
  end

  always_ff @(posedge clk) begin
    entry <= next_entry;
  end

  // Checks
  assert property (@(posedge clk) disable iff (!reset_n) COUNT_BITS'(pop_count) <= count)
    else $error("FIFO popped beyond its entries");
  assert property (@(posedge clk) disable iff (!reset_n)
                   (COUNT_BITS+1)'(kept) + (COUNT_BITS+1)'(arrivals) <= (COUNT_BITS+1)'(DEPTH))
    else $error("FIFO overflow");

endmodule
