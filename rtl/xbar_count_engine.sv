// Reference count engine
module xbar_count_engine
  import xbar_pkg::*;
#(
  parameter int LANES = 2,
  parameter int TAG_BITS = 4
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  input  logic [1:0]                           init_valid,
  input  logic [1:0][TAG_BITS-1:0]             init_tag,
  input  logic [DESC_CREDITS-1:0][CELL_BITS-1:0]   slot_cell,
  input  logic [DESC_CREDITS-1:0][FANOUT_BITS-1:0] slot_fanout,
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
  // The switch keeps at most three releases waiting at one macro, but
  // back-to-back releases from both of its banks reach seven, so the ring
  // holds eight
  localparam int ENTRIES = 8;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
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

  // Queue the initialisations in a ring, by the root slot that holds the
  // descriptor. The slot keeps its cell and fanout until the count is
  // written, so the ring stores only the slot number. It holds one entry
  // for every descriptor credit and the one being written.
  logic [INIT_SLOTS-1:0][TAG_BITS-1:0] init_ring;
  logic [2:0]                          init_head;
  logic [2:0]                          init_tail;
  logic [3:0]                          init_count;
  logic                                init_write;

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
    for (int l = 0; l < 2; l++)
      if (init_valid[l])
        init_ring[init_tail + 3'(l == 1 && init_valid[0])] <= init_tag[l];
  end

  // Read the oldest initialisation from its slot
  logic [TAG_BITS-1:0]   init_head_tag;
  logic [INDEX_BITS-1:0] init_head_index;
  logic [COPY_BITS-1:0]  init_head_count;

  // The bank's low bit names the macro and is not part of the index
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CELL_BITS-1:0]  init_head_cell;
  /* verilator lint_on UNUSEDSIGNAL */

  assign init_head_tag   = init_ring[init_head];
  assign init_head_cell  = slot_cell[init_head_tag];
  assign init_head_index = {init_head_cell[CELL_BITS-1:ROW_ADDR_BITS+1], init_head_cell[ROW_ADDR_BITS-1:0]};
  assign init_head_count = ones(slot_fanout[init_head_tag]);

  // Merge ring shared by the lanes, in release order. Releases of
  // different lanes never name one cell.
  logic [ENTRIES-1:0]                  entry_valid;
  logic [ENTRIES-1:0][INDEX_BITS-1:0]  entry_index;
  logic [ENTRIES-1:0][COPY_BITS-1:0]   entry_copies;
  logic [ENTRY_BITS-1:0]               head;
  logic [ENTRY_BITS-1:0]               tail;
  logic [ENTRY_BITS:0]                 occupancy;

  // Decrement stage
  logic                  op_valid;
  logic [INDEX_BITS-1:0] op_index;
  logic [COPY_BITS-1:0]  op_copies;

  // Issue the oldest entry. Start no decrement while an initialisation
  // waits, so that the write port is free for it in the next cycle. An
  // initialisation that arrives with a read is written a cycle later, and
  // the root is told so through init_idle.
  logic                  init_waiting;
  logic                  issue;
  logic [INDEX_BITS-1:0] issue_index;
  logic [COPY_BITS-1:0]  issue_copies;

  assign init_waiting = init_count > 4'd1 || (init_count == 4'd1 && op_valid);
  assign issue        = occupancy != '0 && !init_waiting;
  assign issue_index  = entry_index[head];
  assign issue_copies = entry_copies[head];
  assign init_idle    = init_count == '0 && !issue;

  // Merge each release into a waiting entry of its cell, or append it. The
  // head entry takes no merge, since it may leave in this cycle.
  logic [LANES-1:0][INDEX_BITS-1:0]   release_index;
  logic [LANES-1:0][ENTRIES-1:0]      match;
  logic [LANES-1:0]                   allocate;
  logic [LANES-1:0][ENTRY_BITS-1:0]   slot;
  logic [ENTRY_BITS:0]                allocations;
  logic [ENTRIES-1:0]                 next_valid;
  logic [ENTRIES-1:0][COPY_BITS-1:0]  next_copies;

  always_comb begin
    logic [COPY_BITS-1:0] merged;

    allocations = '0;
    for (int l = 0; l < LANES; l++) begin
      release_index[l] = {LANE_INDEX_BITS'(l), release_row[l]};
      for (int e = 0; e < ENTRIES; e++)
        match[l][e] = entry_valid[e] && head != ENTRY_BITS'(e) && entry_index[e] == release_index[l];
      allocate[l]  = release_valid[l] && match[l] == '0;
      slot[l]      = tail + ENTRY_BITS'(allocations);
      allocations  = allocations + (ENTRY_BITS+1)'(allocate[l]);
    end

    // add the copies of the one lane that can match each entry
    next_valid = entry_valid;
    if (issue)
      next_valid[head] = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      merged = '0;
      for (int l = 0; l < LANES; l++)
        if (release_valid[l] && match[l][e])
          merged = merged | release_copies[l];
      next_copies[e] = entry_copies[e] + merged;
    end
    for (int l = 0; l < LANES; l++) begin
      if (allocate[l]) begin
        next_valid[slot[l]]  = 1'b1;
        next_copies[slot[l]] = release_copies[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      head        <= '0;
      tail        <= '0;
      occupancy   <= '0;
    end else begin
      entry_valid <= next_valid;
      head        <= head + ENTRY_BITS'(issue);
      tail        <= tail + ENTRY_BITS'(allocations);
      occupancy   <= occupancy + allocations - (ENTRY_BITS+1)'(issue);
    end
  end

  always_ff @(posedge clk) begin
    entry_copies <= next_copies;
  end

  // Entry indices behind clock gates, written by the lane that appends
  for (genvar e = 0; e < ENTRIES; e++) begin : index_entry
    logic [LANES-1:0]      load;
    logic                  gated_clk;
    logic [INDEX_BITS-1:0] source;
    logic [INDEX_BITS-1:0] value;

    always_comb begin
      source = '0;
      for (int l = 0; l < LANES; l++) begin
        load[l] = allocate[l] && slot[l] == ENTRY_BITS'(e);
        if (load[l])
          source = release_index[l];
      end
    end

    xbar_clock_gate u_gate (
      .clk         (clk),
      .enable      (load != '0),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= source;
    end

    assign entry_index[e] = value;
  end

  assert property (@(posedge clk) disable iff (!reset_n)
                   (ENTRY_BITS+2)'(occupancy) + (ENTRY_BITS+2)'(allocations) - (ENTRY_BITS+2)'(issue)
                   <= (ENTRY_BITS+2)'(ENTRIES))
    else $error("merge ring overflow");

  for (genvar l = 0; l < LANES; l++) begin : merge_check
    assert property (@(posedge clk) disable iff (!reset_n) $countones(match[l]) <= 1)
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
  assign pending = 5'(init_count) + 5'(occupancy);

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
