// Round-robin pick
module xbar_sched_rr #(
  parameter int WIDTH = 8,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  input  logic [INDEX_BITS-1:0] start,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] grant_index
);

  // Build each grant bit from a wide OR of the requests below it rather than
  // from x & -x, so that synthesis gets a balanced tree instead of a carry chain.
  function automatic logic [WIDTH-1:0] lowest(input logic [WIDTH-1:0] bits);
    for (int index = 0; index < WIDTH; index++) begin
      lowest[index] = bits[index] & ~|(bits & ((WIDTH'(1) << index) - 1'b1));
    end
  endfunction

  // take the lowest request at or above start, else the lowest of all
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_request;

  assign upper = ~((WIDTH'(1) << start) - 1'b1);
  assign upper_request = request & upper;
  assign grant = (|upper_request) ? lowest(upper_request) : lowest(request);

  // encode the grant
  always_comb begin
    grant_index = '0;
    for (int index = 0; index < WIDTH; index++) begin
      if (grant[index]) begin
        grant_index |= INDEX_BITS'(index);
      end
    end
  end

endmodule
