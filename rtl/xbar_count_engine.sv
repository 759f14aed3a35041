// Reference count engine
module xbar_count_engine
  import xbar_pkg::*;
#(
  parameter int LANES = 2,
  parameter int TAG_BITS = 4
) (
  input  logic                                 clk,
  input  logic                                 reset_n,

  input  logic [1:0]                           init_valid,
  input  logic [1:0][CELL_BITS-2:0]            init_index,
  input  logic [1:0][FANOUT_BITS-1:0]          init_fanout,
  input  logic [1:0][TAG_BITS-1:0]             init_tag,
  output logic                                 init_idle,
  output logic                                 written_valid,
  output logic [TAG_BITS-1:0]                  written_tag,
  output logic [CELL_BITS-2:0]                 written_index,

  input  logic [LANES-1:0]                     release_valid,
  input  logic [LANES-1:0][ROW_ADDR_BITS-1:0]  release_row,
  input  logic [LANES-1:0][COPY_BITS-1:0]      release_copies,

  output logic [LANES-1:0]                     free_valid,
  output logic [ROW_ADDR_BITS-1:0]             free_row,
  output logic [4:0]                           pending
);

  // A count index is {bank >> 1, row}, and lane i of this macro serves
  // bank 2i + macro, so the upper index bits are the lane number.
  localparam int INDEX_BITS = CELL_BITS - 1;
  localparam int LANE_INDEX_BITS = INDEX_BITS - ROW_ADDR_BITS;
  localparam int SLOTS = 8;
  localparam int INIT_SLOTS = 8;

  if (DESC_CREDITS + 1 > INIT_SLOTS) begin : init_size_check
    $error("the initialisation ring must hold a count for every descriptor credit");
  end

  // Count the fanout bits with a balanced adder tree
  function automatic logic [COPY_BITS-1:0] ones(logic [FANOUT_BITS-1:0] bits);
    logic [3:0][1:0] pair;
    logic [1:0][2:0] half;

    for (int i = 0; i < 4; i++)
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    for (int i = 0; i < 2; i++)
      half[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    return {1'b0, half[0]} + {1'b0, half[1]};
  endfunction

  // Queue the initialisations in a ring. It holds one for every descriptor
  // credit and the one being written.
  logic [INIT_SLOTS-1:0][INDEX_BITS-1:0] init_ring_index;
  logic [INIT_SLOTS-1:0][COPY_BITS-1:0]  init_ring_count;
  logic [INIT_SLOTS-1:0][TAG_BITS-1:0]   init_ring_tag;
  logic [2:0]                            init_head;
  logic [2:0]                            init_tail;
  logic [3:0]                            init_count;
  logic                                  init_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_head  <= '0;
      init_tail  <= '0;
      init_count <= '0;
    end else begin
      init_head  <= init_head + 3'(init_write);
      init_tail  <= init_tail + 3'(init_valid[0]) + 3'(init_valid[1]);
      init_count <= init_count + 4'(init_valid[0]) + 4'(init_valid[1]) - 4'(init_write);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (init_valid[l]) begin
        init_ring_index[init_tail + 3'(l == 1 && init_valid[0])] <= init_index[l];
        init_ring_count[init_tail + 3'(l == 1 && init_valid[0])] <= ones(init_fanout[l]);
        init_ring_tag[init_tail + 3'(l == 1 && init_valid[0])]   <= init_tag[l];
      end
    end
  end

  logic [INDEX_BITS-1:0] init_head_index;
  logic [COPY_BITS-1:0]  init_head_count;
  logic [TAG_BITS-1:0]   init_head_tag;

  assign init_head_index = init_ring_index[init_head];
  assign init_head_count = init_ring_count[init_head];
  assign init_head_tag   = init_ring_tag[init_head];

  // Merge buffer: one ring per lane in release order, since releases of
  // different lanes never name one cell
  logic [LANES-1:0][SLOTS-1:0]                    entry_valid;
  logic [LANES-1:0][SLOTS-1:0][ROW_ADDR_BITS-1:0] entry_row;
  logic [LANES-1:0][SLOTS-1:0][COPY_BITS-1:0]     entry_copies;
  logic [LANES-1:0][2:0]                          head;
  logic [LANES-1:0][2:0]                          tail;
  logic [LANES-1:0][3:0]                          occupancy;

  // Decrement stage
  logic                  op_valid;
  logic [INDEX_BITS-1:0] op_index;
  logic [COPY_BITS-1:0]  op_copies;

  // Take the lanes in turn. Start no decrement while an initialisation
  // waits, so that the write port is free for it in the next cycle. An
  // initialisation that arrives with a read is written a cycle later, and
  // the root is told so through init_idle.
  logic [LANE_INDEX_BITS-1:0] turn;
  logic                       init_waiting;
  logic                       issue;
  logic [LANES-1:0]           issue_lane;
  logic [INDEX_BITS-1:0]      issue_index;
  logic [COPY_BITS-1:0]       issue_copies;

  assign init_waiting = init_count > 4'd1 || (init_count == 4'd1 && op_valid);

  always_comb begin
    logic found;

    issue_lane   = '0;
    issue_index  = '0;
    issue_copies = '0;
    found        = 1'b0;
    for (int k = 0; k < 2 * LANES; k++) begin
      if (!found && k >= int'(turn) && k < int'(turn) + LANES && occupancy[k % LANES] != '0) begin
        found                  = 1'b1;
        issue_lane[k % LANES]  = 1'b1;
        issue_index            = {LANE_INDEX_BITS'(k % LANES), entry_row[k % LANES][head[k % LANES]]};
        issue_copies           = entry_copies[k % LANES][head[k % LANES]];
      end
    end
    issue = found && !init_waiting;
    if (!issue)
      issue_lane = '0;
  end

  assign init_idle = init_count == '0 && !issue;

  always_ff @(posedge clk) begin
    if (!reset_n)
      turn <= '0;
    else if (issue)
      turn <= (issue_index[INDEX_BITS-1:ROW_ADDR_BITS] == LANE_INDEX_BITS'(LANES - 1))
              ? '0 : issue_index[INDEX_BITS-1:ROW_ADDR_BITS] + LANE_INDEX_BITS'(1);
  end

  // Merge each release into a waiting entry of its cell, or append it. The
  // head entry takes no merge, since it may leave in this cycle.
  for (genvar l = 0; l < LANES; l++) begin : merge_lane
    logic [SLOTS-1:0]                    next_valid;
    logic [SLOTS-1:0][COPY_BITS-1:0]     next_copies;
    logic [SLOTS-1:0]                    match;
    logic                                allocate;

    always_comb begin
      for (int e = 0; e < SLOTS; e++)
        match[e] = entry_valid[l][e] && head[l] != 3'(e) && entry_row[l][e] == release_row[l];
      allocate = release_valid[l] && match == '0;

      next_valid  = entry_valid[l];
      next_copies = entry_copies[l];
      if (issue_lane[l])
        next_valid[head[l]] = 1'b0;
      for (int e = 0; e < SLOTS; e++)
        if (release_valid[l] && match[e])
          next_copies[e] = entry_copies[l][e] + release_copies[l];
      if (allocate) begin
        next_valid[tail[l]]  = 1'b1;
        next_copies[tail[l]] = release_copies[l];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_valid[l] <= '0;
        head[l]        <= '0;
        tail[l]        <= '0;
        occupancy[l]   <= '0;
      end else begin
        entry_valid[l] <= next_valid;
        head[l]        <= head[l] + 3'(issue_lane[l]);
        tail[l]        <= tail[l] + 3'(allocate);
        occupancy[l]   <= occupancy[l] + 4'(allocate) - 4'(issue_lane[l]);
      end
    end

    always_ff @(posedge clk) begin
      entry_copies[l] <= next_copies;
      if (allocate)
        entry_row[l][tail[l]] <= release_row[l];
    end

    assert property (@(posedge clk) disable iff (!reset_n)
                     occupancy[l] + 4'(allocate) - 4'(issue_lane[l]) <= 4'(SLOTS))
      else $error("merge buffer overflow");
    assert property (@(posedge clk) disable iff (!reset_n) $countones(match) <= 1)
      else $error("one cell waits twice for a merge");
  end

  // Write port: the decrement write-back, else the oldest initialisation
  logic                  bypass_hit;
  logic [COPY_BITS-1:0]  bypass_count;
  logic [15:0]           op_nibble;
  logic [COPY_BITS-1:0]  read_count;
  logic [63:0]           read_data;
  logic [COPY_BITS-1:0]  count_old;
  logic [COPY_BITS-1:0]  count_new;
  logic                  write_enable;
  logic [INDEX_BITS-1:0] write_index;
  logic [COPY_BITS-1:0]  write_count;

  assign init_write   = init_count != '0 && !op_valid;
  // Pick the nibble with a one-hot select decoded at the read
  always_comb begin
    read_count = '0;
    for (int n = 0; n < 16; n++)
      read_count = read_count | (read_data[n*COPY_BITS +: COPY_BITS] & {COPY_BITS{op_nibble[n]}});
  end

  assign count_old    = bypass_hit ? bypass_count : read_count;
  assign count_new    = count_old - op_copies;
  assign write_enable = op_valid || init_write;
  assign write_index  = op_valid ? op_index : init_head_index;
  assign write_count  = op_valid ? count_new : init_head_count;

  // Take the count from the write at the read edge, since the macro does not
  // define it
  always_ff @(posedge clk) begin
    if (!reset_n)
      op_valid <= 1'b0;
    else
      op_valid <= issue;
  end

  always_ff @(posedge clk) begin
    op_index     <= issue_index;
    op_copies    <= issue_copies;
    op_nibble    <= 16'(1) << issue_index[3:0];
    bypass_hit   <= write_enable && write_index == issue_index;
    bypass_count <= write_count;
  end

  // Count register file
  xbar_regfile_64x64 u_regfile (
    .clk           (clk),
    .read_enable   (issue),
    .read_address  (6'(issue_index >> 4)),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (6'(write_index >> 4)),
    .write_data    ({16{write_count}}),
    .write_mask    (64'hF << (write_index[3:0] * COPY_BITS))
  );

  // Report each initialisation written, and free a cell at zero
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written_valid <= 1'b0;
      free_valid    <= '0;
    end else begin
      written_valid <= init_write;
      for (int l = 0; l < LANES; l++)
        free_valid[l] <= op_valid && count_old == op_copies
                         && op_index[INDEX_BITS-1:ROW_ADDR_BITS] == LANE_INDEX_BITS'(l);
    end
  end

  always_ff @(posedge clk) begin
    written_tag   <= init_head_tag;
    written_index <= init_head_index;
    free_row      <= op_index[ROW_ADDR_BITS-1:0];
  end

  // Count the waiting operations
  always_comb begin
    pending = 5'(init_count);
    for (int l = 0; l < LANES; l++)
      pending = pending + 5'(occupancy[l]);
  end

  // Checks, against a shadow copy of every count
  logic [COPY_BITS-1:0] shadow_count [2**INDEX_BITS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < 2**INDEX_BITS; i++)
        shadow_count[i] <= '0;
    end else if (write_enable) begin
      shadow_count[write_index] <= write_count;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n) op_valid |-> shadow_count[op_index] != '0)
    else $error("count decremented before it was initialised");
  assert property (@(posedge clk) disable iff (!reset_n) op_valid |-> count_old >= op_copies)
    else $error("count decremented below zero");
  assert property (@(posedge clk) disable iff (!reset_n) op_valid |-> count_old == shadow_count[op_index])
    else $error("count read back wrong");
  assert property (@(posedge clk) disable iff (!reset_n)
                   init_write |-> shadow_count[init_head_index] == '0)
    else $error("count initialised while the cell is still counted");
  assert property (@(posedge clk) disable iff (!reset_n)
                   init_count + 4'(init_valid[0]) + 4'(init_valid[1]) <= 4'(INIT_SLOTS))
    else $error("initialisation ring overflow");

endmodule
