// Write steering
module xbar_sched_write
  import xbar_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,

  input  logic [NUM_PORTS-1:0]   request_valid,
  input  logic [NUM_PORTS-1:0]   request_multi,
  input  logic [NUM_BANKS-1:0]   bank_open,
  input  logic                   prefer_odd,
  input  logic [1:0]             credit_limit,

  output logic                   first_valid,
  output logic [PORT_BITS-1:0]   first_port,
  output logic [NUM_BANKS-1:0]   first_bank,
  output logic                   second_valid,
  output logic [PORT_BITS-1:0]   second_port,
  output logic [NUM_BANKS-1:0]   second_bank
);

  // mark the less busy count macro's banks
  logic [NUM_BANKS-1:0] preferred;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_parity
    assign preferred[bank] = ((bank % 2) == 1) ? prefer_odd : ~prefer_odd;
  end

  function automatic logic [NUM_BANKS-1:0] lowest(input logic [NUM_BANKS-1:0] banks);
    lowest = banks & (~banks + 1'b1);
  endfunction

  function automatic logic [NUM_BANKS-1:0] choose(input logic [NUM_BANKS-1:0] banks, input logic [NUM_BANKS-1:0] favour,
                                                   input logic multi);
    if (multi && |(banks & favour)) begin
      choose = lowest(banks & favour);
    end else begin
      choose = lowest(banks);
    end
  endfunction

  // take two ports in round-robin order
  logic [PORT_BITS-1:0] start;
  logic [NUM_PORTS-1:0] first_grant;
  logic [NUM_PORTS-1:0] second_grant;

  xbar_sched_rr #(
    .WIDTH (NUM_PORTS)
  ) u_first (
    .request     (request_valid),
    .start       (start),
    .grant       (first_grant),
    .grant_index (first_port)
  );

  xbar_sched_rr #(
    .WIDTH (NUM_PORTS)
  ) u_second (
    .request     (request_valid & ~first_grant),
    .start       (start),
    .grant       (second_grant),
    .grant_index (second_port)
  );

  // choose a bank for each write
  assign first_bank = choose(bank_open, preferred, request_multi[first_port]);
  assign second_bank = choose(bank_open & ~first_bank, preferred, request_multi[second_port]);

  assign first_valid = (|first_grant) & (|bank_open) & (credit_limit != 2'd0);
  assign second_valid = first_valid & (|second_grant) & (|second_bank) & (credit_limit == 2'd2);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start <= '0;
    end else if (second_valid) begin
      start <= second_port + 1'b1;
    end else if (first_valid) begin
      start <= first_port + 1'b1;
    end
  end

  a_banks_apart: assert property (@(posedge clk) disable iff (!core_rst_n)
    second_valid |-> ((first_bank & second_bank) == '0) && (first_port != second_port));

  a_first_open: assert property (@(posedge clk) disable iff (!core_rst_n)
    first_valid |-> $onehot(first_bank & bank_open));

  a_second_open: assert property (@(posedge clk) disable iff (!core_rst_n)
    second_valid |-> $onehot(second_bank & bank_open));

endmodule
