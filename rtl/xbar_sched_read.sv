// Read arbitration per bank
module xbar_sched_read
  import xbar_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     core_rst_n,

  input  logic [NUM_PORTS-1:0]                     request_valid,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0]      request_cell,
  input  logic [NUM_PORTS-1:0]                     request_multi,

  output logic [NUM_BANKS-1:0]                     read_valid,
  output logic [NUM_BANKS-1:0][ROW_ADDR_BITS-1:0]  read_row,
  output logic [NUM_BANKS-1:0]                     read_multi,
  output logic [NUM_BANKS-1:0][NUM_PORTS-1:0]      read_mask,
  output logic [NUM_BANKS-1:0][COPY_BITS-1:0]      read_copies,
  output logic [NUM_PORTS-1:0]                     read_served,
  output logic [NUM_PORTS-1:0]                     read_grant
);

  // Register the egress arbiters' requests at this column's edge. Each logic
  // column keeps a copy of this module on the same requests, so the copies'
  // registers are kept apart, or synthesis would merge the two copies into
  // one that feeds both columns.
  logic [NUM_PORTS-1:0]                request_new;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0] held_cell;
  logic [NUM_PORTS-1:0]                held_multi;

  (* keep *) always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_new <= '0;
    end else begin
      request_new <= request_valid;
    end
  end

  (* keep *) always_ff @(posedge clk) held_cell <= request_cell;

  always_ff @(posedge clk) begin
    held_multi <= request_multi;
  end

  // Hold requests until served. An arbiter keeps its cell until the grant
  // returns, so held_cell stays valid while the request is open.
  logic [NUM_PORTS-1:0] pending;
  logic [NUM_PORTS-1:0] open;

  assign open = pending | request_new;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending <= '0;
    end else begin
      pending <= open & ~read_served;
    end
  end

  // Compare the cells of every pair of requests beside the round-robin and
  // count the copies that each request would collect as the winner. Combining
  // then costs only an AND-OR after the pick. Synthesis merges the mirrored
  // comparators.
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] same_cell;
  logic [NUM_PORTS-1:0][COPY_BITS-1:0] copies;

  for (genvar first = 0; first < NUM_PORTS; first++) begin : g_compare
    for (genvar second = 0; second < NUM_PORTS; second++) begin : g_pair
      assign same_cell[first][second] = open[second] && (held_cell[first] == held_cell[second]);
    end

    always_comb begin
      copies[first] = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        copies[first] += COPY_BITS'(same_cell[first][port]);
      end
    end

    a_cell_held: assert property (@(posedge clk) disable iff (!core_rst_n)
      pending[first] |-> $stable(held_cell[first]));
  end

  // pick one read per bank
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [NUM_PORTS-1:0] hit;
    logic [NUM_PORTS-1:0] winner;
    logic [PORT_BITS-1:0] winner_index;
    logic [PORT_BITS-1:0] start;

    for (genvar port = 0; port < NUM_PORTS; port++) begin : g_hit
      assign hit[port] = open[port] & (held_cell[port][CELL_BITS-1:ROW_ADDR_BITS] == BANK_BITS'(bank));
    end

    xbar_sched_rr #(
      .WIDTH (NUM_PORTS)
    ) u_rr (
      .request     (hit),
      .start       (start),
      .grant       (winner),
      .grant_index (winner_index)
    );

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        start <= '0;
      end else if (read_valid[bank]) begin
        start <= winner_index + 1'b1;
      end
    end

    // serve every port asking for the winner's cell
    always_comb begin
      read_mask[bank] = '0;
      read_copies[bank] = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        read_mask[bank] |= {NUM_PORTS{winner[port]}} & same_cell[port];
        read_copies[bank] |= {COPY_BITS{winner[port]}} & copies[port];
      end
    end

    always_comb begin
      read_row[bank] = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        read_row[bank] |= {ROW_ADDR_BITS{winner[port]}} & held_cell[port][ROW_ADDR_BITS-1:0];
      end
    end

    assign read_valid[bank] = |hit;
    assign read_multi[bank] = |(winner & held_multi);

    a_one_winner: assert property (@(posedge clk) disable iff (!core_rst_n)
      $onehot0(winner) && (read_valid[bank] == |winner));

    a_copies_counted: assert property (@(posedge clk) disable iff (!core_rst_n)
      read_valid[bank] |-> read_copies[bank] == COPY_BITS'($countones(read_mask[bank])));

    a_same_class: assert property (@(posedge clk) disable iff (!core_rst_n)
      read_valid[bank] && $countones(read_mask[bank]) > 1 |-> read_multi[bank]);
  end

  // collect the ports served and register their grants
  always_comb begin
    read_served = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      read_served |= read_mask[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_grant <= '0;
    end else begin
      read_grant <= read_served;
    end
  end

  a_one_read_per_port: assert property (@(posedge clk) disable iff (!core_rst_n)
    ($countones(read_mask) == $countones(read_served)));

  a_serve_requests: assert property (@(posedge clk) disable iff (!core_rst_n)
    ((read_served & ~open) == '0));

  a_one_request: assert property (@(posedge clk) disable iff (!core_rst_n)
    ((request_new & pending) == '0));

endmodule
