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

  // take the lowest request at or above start, else the lowest of all
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_request;

  assign upper = ~((WIDTH'(1) << start) - 1'b1);
  assign upper_request = request & upper;
  assign grant = (|upper_request) ? upper_request & (~upper_request + 1'b1) : request & (~request + 1'b1);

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
