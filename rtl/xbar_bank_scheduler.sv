// Data bank scheduler
module xbar_bank_scheduler
  import xbar_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    core_rst_n,

  input  logic [NUM_PORTS-1:0]                    write_request,
  input  logic [NUM_PORTS-1:0]                    write_request_buf,
  input  logic [NUM_PORTS-1:0]                    write_request_multi,
  input  logic [NUM_PORTS-1:0][FANOUT_BITS-1:0]   write_request_fanout,
  output logic [NUM_PORTS-1:0]                    write_grant,
  output logic [NUM_PORTS-1:0]                    write_grant_buf,

  input  logic [NUM_PORTS-1:0]                    read_request,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0]     read_request_cell,
  input  logic [NUM_PORTS-1:0]                    read_request_multi,
  output logic [NUM_PORTS-1:0]                    read_grant,

  output logic [NUM_BANKS-1:0]                    cmd_valid,
  output logic [NUM_BANKS-1:0]                    cmd_write,
  output logic [NUM_BANKS-1:0][ROW_ADDR_BITS-1:0] cmd_row,
  output logic [NUM_BANKS-1:0][PORT_BITS-1:0]     cmd_port,
  output logic [NUM_BANKS-1:0]                    cmd_buf,
  output logic [NUM_BANKS-1:0][NUM_PORTS-1:0]     cmd_mask,
  output logic [NUM_PORTS-1:0]                    cmd_load_buf,

  output logic [DESC_LANES-1:0]                   desc_valid,
  output logic [DESC_LANES-1:0][CELL_BITS-1:0]    desc_cell,
  output logic [DESC_LANES-1:0][FANOUT_BITS-1:0]  desc_fanout,
  input  logic [DESC_LANES-1:0]                   desc_credit,

  input  logic [NUM_BANKS-1:0]                    alloc_valid,
  input  logic [NUM_BANKS-1:0][ROW_ADDR_BITS-1:0] alloc_row,
  output logic [NUM_BANKS-1:0]                    alloc_take,
  input  logic                                    alloc_prefer,

  output logic [NUM_BANKS-1:0]                    rel_valid,
  output logic [NUM_BANKS-1:0]                    rel_multi,
  output logic [NUM_BANKS-1:0][COPY_BITS-1:0]     rel_copies
);

  // Arbitrate reads per bank. The east column runs its own copy on the same
  // requests for the grants, so read_grant here only feeds the check that
  // both copies agree.
  logic [NUM_PORTS-1:0]                    read_served;
  logic [NUM_BANKS-1:0]                    read_valid;
  logic [NUM_BANKS-1:0][ROW_ADDR_BITS-1:0] read_row;
  logic [NUM_BANKS-1:0]                    read_multi;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]     read_mask;
  logic [NUM_BANKS-1:0][COPY_BITS-1:0]     read_copies;

  xbar_sched_read u_read (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .request_valid (read_request),
    .request_cell  (read_request_cell),
    .request_multi (read_request_multi),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .read_multi    (read_multi),
    .read_mask     (read_mask),
    .read_copies   (read_copies),
    .read_served   (read_served),
    .read_grant    (read_grant)
  );

  // keep free rows per bank
  logic [NUM_BANKS-1:0]                    row_valid;
  logic [NUM_BANKS-1:0][ROW_ADDR_BITS-1:0] free_row;
  logic [NUM_BANKS-1:0]                    write_bank;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_free
    xbar_sched_free_rows u_free_rows (
      .clk         (clk),
      .core_rst_n  (core_rst_n),
      .alloc_valid (alloc_valid[bank]),
      .alloc_row   (alloc_row[bank]),
      .take        (write_bank[bank]),
      .row_valid   (row_valid[bank]),
      .row         (free_row[bank])
    );
  end

  // count descriptor credits
  localparam int CREDIT_BITS = $clog2(DESC_CREDITS + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic [1:0]             credit_limit;
  logic                   first_valid;
  logic                   second_valid;

  assign credit_limit = (credits >= CREDIT_BITS'(2)) ? 2'd2 : 2'(credits);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credits <= CREDIT_BITS'(DESC_CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(first_valid) - CREDIT_BITS'(second_valid)
                 + CREDIT_BITS'(desc_credit[0]) + CREDIT_BITS'(desc_credit[1]);
    end
  end

  // steer writes to idle banks
  logic [PORT_BITS-1:0] first_port;
  logic [PORT_BITS-1:0] second_port;
  logic [NUM_PORTS-1:0] first_grant;
  logic [NUM_PORTS-1:0] second_grant;
  logic [NUM_BANKS-1:0] first_bank;
  logic [CELL_BITS-1:0] first_cell;
  logic [CELL_BITS-1:0] second_cell;

  xbar_sched_write u_write (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .request_valid (write_request),
    .request_multi (write_request_multi),
    .bank_open     (~read_valid & row_valid),
    .free_row      (free_row),
    .prefer_odd    (alloc_prefer),
    .credit_limit  (credit_limit),
    .first_valid   (first_valid),
    .first_grant   (first_grant),
    .first_port    (first_port),
    .first_bank    (first_bank),
    .first_cell    (first_cell),
    .second_valid  (second_valid),
    .second_grant  (second_grant),
    .second_port   (second_port),
    .second_cell   (second_cell),
    .write_bank    (write_bank)
  );

  // select the granted ports' fields
  logic                   first_buf;
  logic                   second_buf;
  logic [FANOUT_BITS-1:0] first_fanout;
  logic [FANOUT_BITS-1:0] second_fanout;

  always_comb begin
    first_buf = 1'b0;
    second_buf = 1'b0;
    first_fanout = '0;
    second_fanout = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      first_buf |= first_grant[port] & write_request_buf[port];
      second_buf |= second_grant[port] & write_request_buf[port];
      first_fanout |= {FANOUT_BITS{first_grant[port]}} & write_request_fanout[port];
      second_fanout |= {FANOUT_BITS{second_grant[port]}} & write_request_fanout[port];
    end
  end

  // register the commands
  logic [NUM_PORTS-1:0] load_buf;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_valid <= '0;
      rel_valid <= '0;
      alloc_take <= '0;
      desc_valid <= '0;
      write_grant <= '0;
      load_buf <= '0;
    end else begin
      cmd_valid <= read_valid | write_bank;
      rel_valid <= read_valid;
      alloc_take <= write_bank;
      desc_valid <= {second_valid, first_valid};
      write_grant <= ({NUM_PORTS{first_valid}} & first_grant) | ({NUM_PORTS{second_valid}} & second_grant);
      load_buf <= load_buf ^ read_served;
    end
  end

  // Steer the port and buffer fields by the first pick's bank alone. They
  // only matter in a bank that writes, and there the two picks never share
  // a bank.
  always_ff @(posedge clk) begin
    cmd_write <= write_bank;
    cmd_load_buf <= load_buf;
    write_grant_buf <= write_request_buf;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      cmd_row[bank] <= read_valid[bank] ? read_row[bank] : free_row[bank];
      cmd_port[bank] <= first_bank[bank] ? first_port : second_port;
      cmd_buf[bank] <= first_bank[bank] ? first_buf : second_buf;
      cmd_mask[bank] <= read_mask[bank];
    end
    rel_multi <= read_multi;
    rel_copies <= read_copies;
    desc_cell[0] <= first_cell;
    desc_cell[1] <= second_cell;
    desc_fanout[0] <= first_fanout;
    desc_fanout[1] <= second_fanout;
  end

  // check bank use and credits
  a_read_or_write: assert property (@(posedge clk) disable iff (!core_rst_n)
    (read_valid & write_bank) == '0);

  a_write_row_held: assert property (@(posedge clk) disable iff (!core_rst_n)
    (write_bank & ~row_valid) == '0);

  a_credits: assert property (@(posedge clk) disable iff (!core_rst_n)
    credits <= CREDIT_BITS'(DESC_CREDITS)
    && CREDIT_BITS'(first_valid) + CREDIT_BITS'(second_valid) <= credits);

  // Keep a copy count per cell for the checks only. A read must follow the
  // write command and never serve more copies than the fanout holds.
  logic [NUM_CELLS-1:0][COPY_BITS-1:0] shadow_copies;

  function automatic logic [COPY_BITS-1:0] fanout_copies(input logic [FANOUT_BITS-1:0] fanout);
    fanout_copies = '0;
    for (int port = 0; port < FANOUT_BITS; port++) begin
      fanout_copies += COPY_BITS'(fanout[port]);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      shadow_copies <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (read_valid[bank]) begin
          shadow_copies[bank * BANK_ROWS + int'(read_row[bank])] <=
            shadow_copies[bank * BANK_ROWS + int'(read_row[bank])] - read_copies[bank];
        end
      end
      if (first_valid) begin
        shadow_copies[first_cell] <= fanout_copies(first_fanout);
      end
      if (second_valid) begin
        shadow_copies[second_cell] <= fanout_copies(second_fanout);
      end
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_shadow_check
    a_read_after_write: assert property (@(posedge clk) disable iff (!core_rst_n)
      read_valid[bank] |-> shadow_copies[bank * BANK_ROWS + int'(read_row[bank])] >= read_copies[bank]);

    a_write_free_cell: assert property (@(posedge clk) disable iff (!core_rst_n)
      write_bank[bank] |-> shadow_copies[bank * BANK_ROWS + int'(free_row[bank])] == '0);
  end

endmodule
