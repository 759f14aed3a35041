// Queueing partition registers
module xbar_queue_config
  import xbar_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,

  input  logic                                  request_valid,
  input  logic                                  request_write,
  input  logic [CFG_ADDR_BITS-1:0]              request_address,
  input  logic [CFG_DATA_BITS-1:0]              request_data,
  output logic                                  reply_valid,
  output logic [CFG_DATA_BITS-1:0]              reply_data,

  input  logic [2*NUM_BANKS-1:0]                row_freed,
  input  logic [NUM_BANKS-1:0]                  row_taken,
  input  logic [NUM_QUEUES-1:0][DEPTH_BITS-1:0] queue_depth
);

  localparam logic [CFG_DATA_BITS-1:0] ID_VALUE = 32'h5842_0100;

  // Count the frees and takes of the cycle, then apply the counts a cycle
  // later, so the adder stays off the paths of the free maps
  logic [3:0]                 freed_now;
  logic [2:0]                 taken_now;
  logic [3:0]                 freed_rows;
  logic [2:0]                 taken_rows;
  logic [FREE_COUNT_BITS-1:0] free_count;

  always_comb begin
    freed_now = '0;
    for (int i = 0; i < 2*NUM_BANKS; i++)
      freed_now = freed_now + 4'(row_freed[i]);
    taken_now = '0;
    for (int b = 0; b < NUM_BANKS; b++)
      taken_now = taken_now + 3'(row_taken[b]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      freed_rows <= '0;
      taken_rows <= '0;
      free_count <= FREE_COUNT_BITS'(NUM_CELLS);
    end else begin
      freed_rows <= freed_now;
      taken_rows <= taken_now;
      free_count <= free_count + FREE_COUNT_BITS'(freed_rows) - FREE_COUNT_BITS'(taken_rows);
    end
  end

  // Scratch register
  logic [CFG_DATA_BITS-1:0] scratch;

  always_ff @(posedge clk) begin
    if (!reset_n)
      scratch <= '0;
    else if (request_valid && request_write && request_address == 8'h01)
      scratch <= request_data;
  end

  // Read the value after the request
  logic [CFG_DATA_BITS-1:0] read_value;

  always_comb begin
    read_value = '0;
    if (request_address == 8'h00)
      read_value = ID_VALUE;
    else if (request_address == 8'h01)
      read_value = request_write ? request_data : scratch;
    else if (request_address == 8'h02)
      read_value = CFG_DATA_BITS'(free_count);
    else if (request_address[7:4] == 4'h1)
      read_value = CFG_DATA_BITS'(queue_depth[request_address[3:0]]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      reply_valid <= 1'b0;
    else
      reply_valid <= request_valid;
  end

  always_ff @(posedge clk) begin
    reply_data <= read_value;
  end

endmodule
