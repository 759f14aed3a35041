// Write steering
module xbar_sched_write
  import xbar_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    core_rst_n,

  input  logic [NUM_PORTS-1:0]                    request_valid,
  input  logic [NUM_PORTS-1:0]                    request_multi,
  input  logic [NUM_BANKS-1:0]                    bank_open,
  input  logic [NUM_BANKS-1:0][ROW_ADDR_BITS-1:0] free_row,
  input  logic                                    prefer_odd,
  input  logic [1:0]                              credit_limit,

  output logic                                    first_valid,
  output logic [NUM_PORTS-1:0]                    first_grant,
  output logic [PORT_BITS-1:0]                    first_port,
  output logic [NUM_BANKS-1:0]                    first_bank,
  output logic [CELL_BITS-1:0]                    first_cell,
  output logic                                    second_valid,
  output logic [NUM_PORTS-1:0]                    second_grant,
  output logic [PORT_BITS-1:0]                    second_port,
  output logic [CELL_BITS-1:0]                    second_cell,
  output logic [NUM_BANKS-1:0]                    write_bank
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

  function automatic logic [CELL_BITS-1:0] cell_of(input logic [NUM_BANKS-1:0] onehot,
                                                   input logic [NUM_BANKS-1:0][ROW_ADDR_BITS-1:0] rows);
    cell_of = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      cell_of |= {CELL_BITS{onehot[bank]}} & {BANK_BITS'(bank), rows[bank]};
    end
  endfunction

  // Pick the first requester at or after the pointer and, independently, the
  // last one before it. Both walk the same circular order from opposite ends,
  // so they differ whenever two ports ask. The second picker scans the
  // reversed vector from start_down, which always equals -start.
  logic [PORT_BITS-1:0] start;
  logic [PORT_BITS-1:0] start_down;
  logic [NUM_PORTS-1:0] request_down;
  logic [NUM_PORTS-1:0] grant_down;
  logic [PORT_BITS-1:0] port_down;

  xbar_sched_rr #(
    .WIDTH (NUM_PORTS)
  ) u_first (
    .request     (request_valid),
    .start       (start),
    .grant       (first_grant),
    .grant_index (first_port)
  );

  assign request_down = {<<{request_valid}};

  xbar_sched_rr #(
    .WIDTH (NUM_PORTS)
  ) u_second (
    .request     (request_down),
    .start       (start_down),
    .grant       (grant_down),
    .grant_index (port_down)
  );

  assign second_grant = {<<{grant_down}};
  assign second_port = ~port_down;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start <= '0;
      start_down <= '0;
    end else if (first_valid) begin
      start <= first_port + 1'b1;
      start_down <= ~first_port;
    end
  end

  // count the requesters up to two
  logic any_request;
  logic two_requests;

  always_comb begin
    any_request = 1'b0;
    two_requests = 1'b0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      two_requests |= any_request & request_valid[port];
      any_request |= request_valid[port];
    end
  end

  // Prepare every bank choice from bank_open alone. The multicast flags of the
  // two picks arrive last and only select among them.
  logic                                 first_multi;
  logic                                 second_multi;
  logic [NUM_BANKS-1:0]                 second_bank;
  logic [1:0][NUM_BANKS-1:0]            first_choice;
  logic [1:0][1:0][NUM_BANKS-1:0]       second_choice;
  logic [1:0][CELL_BITS-1:0]            first_cells;
  logic [1:0][1:0][CELL_BITS-1:0]       second_cells;

  assign first_multi = |(first_grant & request_multi);
  assign second_multi = |(second_grant & request_multi);

  for (genvar multi = 0; multi < 2; multi++) begin : g_first_choice
    assign first_choice[multi] = choose(bank_open, preferred, multi == 1);
    assign first_cells[multi] = cell_of(first_choice[multi], free_row);

    for (genvar next = 0; next < 2; next++) begin : g_second_choice
      assign second_choice[multi][next] = choose(bank_open & ~first_choice[multi], preferred, next == 1);
      assign second_cells[multi][next] = cell_of(second_choice[multi][next], free_row);
    end
  end

  assign first_bank = first_choice[first_multi];
  assign second_bank = second_choice[first_multi][second_multi];
  assign first_cell = first_cells[first_multi];
  assign second_cell = second_cells[first_multi][second_multi];

  // grant as many writes as ports, open banks and credits allow
  logic two_open;

  assign two_open = |(bank_open & ~lowest(bank_open));
  assign first_valid = any_request & (|bank_open) & (credit_limit != 2'd0);
  assign second_valid = first_valid & two_requests & two_open & (credit_limit == 2'd2);
  assign write_bank = ({NUM_BANKS{first_valid}} & first_bank) | ({NUM_BANKS{second_valid}} & second_bank);

  // check picks and banks
  a_pointers_mirror: assert property (@(posedge clk) disable iff (!core_rst_n)
    start_down == PORT_BITS'(-start));

  a_first_grant: assert property (@(posedge clk) disable iff (!core_rst_n)
    first_valid |-> $onehot(first_grant) && ((first_grant & ~request_valid) == '0));

  a_second_grant: assert property (@(posedge clk) disable iff (!core_rst_n)
    second_valid |-> $onehot(second_grant) && ((second_grant & ~request_valid) == '0));

  a_banks_apart: assert property (@(posedge clk) disable iff (!core_rst_n)
    second_valid |-> ((first_bank & second_bank) == '0) && (first_port != second_port));

  a_first_open: assert property (@(posedge clk) disable iff (!core_rst_n)
    first_valid |-> $onehot(first_bank & bank_open));

  a_second_open: assert property (@(posedge clk) disable iff (!core_rst_n)
    second_valid |-> $onehot(second_bank & bank_open));

  a_lowest_plain_bank: assert property (@(posedge clk) disable iff (!core_rst_n)
    first_valid && !first_multi |-> first_bank == lowest(bank_open));

endmodule
