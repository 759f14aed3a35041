// Replication tree root
module xbar_queue_root
  import xbar_pkg::*;
#(
  parameter int TAG_BITS = 4
) (
  input  logic                                     clk,
  input  logic                                     reset_n,
  input  logic                                     scan_en,

  input  logic [DESC_LANES-1:0]                    desc_valid,
  input  logic [DESC_LANES-1:0][CELL_BITS-1:0]     desc_cell,
  input  logic [DESC_LANES-1:0][FANOUT_BITS-1:0]   desc_fanout,
  output logic [DESC_LANES-1:0]                    desc_credit,

  output logic [DESC_LANES-1:0]                    init_valid,
  output logic [DESC_LANES-1:0][CELL_BITS-1:0]     init_cell,
  output logic [DESC_LANES-1:0][TAG_BITS-1:0]      init_tag,
  output logic [DESC_CREDITS-1:0][CELL_BITS-1:0]   slot_cell,
  output logic [DESC_CREDITS-1:0][FANOUT_BITS-1:0] slot_fanout,
  input  logic [COUNT_MACROS-1:0]                  init_idle,
  input  logic [COUNT_MACROS-1:0]                  written_valid,
  input  logic [COUNT_MACROS-1:0][TAG_BITS-1:0]    written_tag,

  input  logic [1:0]                               child_accept,
  output logic [1:0]                               copy_valid,
  output logic [1:0][CELL_BITS-1:0]                copy_cell,
  output logic [1:0][3:0]                          copy_residue,
  output logic [1:0]                               copy_multi
);

  localparam int SLOTS = DESC_CREDITS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(SLOTS + 1);
  localparam int ENTRY_BITS = CELL_BITS + FANOUT_BITS + 1;

  if (TAG_BITS < SLOT_BITS) begin : tag_size_check
    $error("a tag must hold a slot number");
  end

  // Step a ring pointer
  function automatic logic [SLOT_BITS-1:0] advance(logic [SLOT_BITS-1:0] pointer, logic [1:0] steps);
    logic [SLOT_BITS:0] sum;

    sum = (SLOT_BITS+1)'(pointer) + (SLOT_BITS+1)'(steps);
    if (sum >= (SLOT_BITS+1)'(SLOTS))
      sum = sum - (SLOT_BITS+1)'(SLOTS);
    return sum[SLOT_BITS-1:0];
  endfunction

  // Two or more bits set, without a carry chain
  function automatic logic more_than_one(logic [7:0] bits);
    logic [1:0] pair;

    for (int h = 0; h < 2; h++)
      pair[h] = (bits[4*h] & (bits[4*h+1] | bits[4*h+2] | bits[4*h+3]))
                | (bits[4*h+1] & (bits[4*h+2] | bits[4*h+3]))
                | (bits[4*h+2] & bits[4*h+3]);
    return pair != '0 || (bits[3:0] != '0 && bits[7:4] != '0);
  endfunction

  // Entry stage at the pins
  logic [DESC_LANES-1:0]                  entry_valid;
  logic [DESC_LANES-1:0][CELL_BITS-1:0]   entry_cell;
  logic [DESC_LANES-1:0][FANOUT_BITS-1:0] entry_fanout;

  always_ff @(posedge clk) begin
    if (!reset_n)
      entry_valid <= '0;
    else
      entry_valid <= desc_valid;
  end

  always_ff @(posedge clk) begin
    entry_cell   <= desc_cell;
    entry_fanout <= desc_fanout;
  end

  // Every descriptor takes the next slot of the store, in arrival order,
  // and keeps it until all its copies have left
  logic [SLOT_BITS-1:0]                    store_head;
  logic [SLOT_BITS-1:0]                    store_tail;
  logic [DESC_LANES-1:0][SLOT_BITS-1:0]    entry_slot;
  logic [DESC_LANES-1:0]                   entry_multi;
  logic [DESC_LANES-1:0]                   entry_macro;

  always_comb begin
    for (int l = 0; l < DESC_LANES; l++) begin
      entry_slot[l]  = advance(store_tail, 2'(l == 1 && entry_valid[0]));
      entry_multi[l] = more_than_one(entry_fanout[l]);
      entry_macro[l] = entry_cell[l][ROW_ADDR_BITS];
    end
  end

  // Request a count for every new multicast descriptor, tagged with its slot
  assign init_valid = entry_valid & entry_multi;
  assign init_cell  = entry_cell;

  for (genvar l = 0; l < DESC_LANES; l++) begin : tag_lane
    assign init_tag[l] = TAG_BITS'(entry_slot[l]);
  end

  // An idle engine writes the count in the next cycle, before a copy can
  // reach a queue, so the copies may leave at once. A second count for the
  // same engine, or one behind a busy engine, holds the descriptor until the
  // engine reports the write. Order within a child needs no check here,
  // since each child takes its copies strictly in turn.
  logic [DESC_LANES-1:0] entry_ready;

  always_comb begin
    entry_ready[0] = !entry_multi[0] || init_idle[entry_macro[0]];
    entry_ready[1] = !entry_multi[1]
                     || (init_idle[entry_macro[1]]
                         && !(init_valid[0] && entry_macro[0] == entry_macro[1]));
  end

  // Store of descriptors: {multi, fanout, cell}, with the children still
  // owed a copy and a hold flag that waits for the count. The count
  // engines read a slot's cell and fanout when they write the count.
  logic [SLOTS-1:0][ENTRY_BITS-1:0] store;
  logic [SLOTS-1:0][1:0]            owed;
  logic [SLOTS-1:0]                 held;

  // Child queues of slot numbers, one per child
  logic [1:0][SLOTS-1:0][SLOT_BITS-1:0] order;
  logic [1:0][SLOT_BITS-1:0]            order_head;
  logic [1:0][SLOT_BITS-1:0]            order_tail;
  logic [1:0][COUNT_BITS-1:0]           order_count;

  // Each child sees its queue followed by the entry lanes, and takes the
  // oldest copy unless that one still waits for its count
  logic [1:0]                  from_store;
  logic [1:0][SLOT_BITS-1:0]   store_slot;
  logic [1:0][1:0]             part;
  logic [1:0][1:0]             queued;
  logic [1:0][1:0]             order_write;
  logic [1:0][1:0]             order_lane;

  always_comb begin
    logic first_lane;
    logic sent;

    for (int c = 0; c < 2; c++) begin
      for (int l = 0; l < DESC_LANES; l++)
        part[c][l] = entry_valid[l] && entry_fanout[l][4*c +: 4] != '0;
      first_lane    = !part[c][0];
      from_store[c] = order_count[c] != '0;
      store_slot[c] = order[c][order_head[c]];

      // send the oldest copy
      if (from_store[c]) begin
        sent            = child_accept[c] && !held[store_slot[c]];
        copy_cell[c]    = store[store_slot[c]][CELL_BITS-1:0];
        copy_residue[c] = store[store_slot[c]][CELL_BITS + 4*c +: 4];
        copy_multi[c]   = store[store_slot[c]][ENTRY_BITS-1];
      end else begin
        sent            = child_accept[c] && part[c] != '0 && entry_ready[first_lane];
        copy_cell[c]    = entry_cell[first_lane];
        copy_residue[c] = entry_fanout[first_lane][4*c +: 4];
        copy_multi[c]   = entry_multi[first_lane];
      end
      copy_valid[c] = sent;

      // queue the parts that did not leave, in lane order
      queued[c] = part[c];
      if (sent && !from_store[c])
        queued[c][first_lane] = 1'b0;
      order_write[c] = '0;
      order_lane[c]  = '0;
      if (queued[c][0]) begin
        order_write[c][0] = 1'b1;
        order_write[c][1] = queued[c][1];
        order_lane[c][1]  = 1'b1;
      end else if (queued[c][1]) begin
        order_write[c][0] = 1'b1;
        order_lane[c][0]  = 1'b1;
      end
    end
  end

  // Update the child queues
  for (genvar c = 0; c < 2; c++) begin : child_order
    logic popped;

    assign popped = copy_valid[c] && from_store[c];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        order_head[c]  <= '0;
        order_tail[c]  <= '0;
        order_count[c] <= '0;
      end else begin
        order_head[c]  <= advance(order_head[c], {1'b0, popped});
        order_tail[c]  <= advance(order_tail[c], {1'b0, order_write[c][0]} + {1'b0, order_write[c][1]});
        order_count[c] <= order_count[c] - COUNT_BITS'(popped)
                          + COUNT_BITS'(order_write[c][0]) + COUNT_BITS'(order_write[c][1]);
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 2; k++)
        if (order_write[c][k])
          order[c][advance(order_tail[c], 2'(k))] <= entry_slot[order_lane[c][k]];
    end
  end

  // Fill the store slots, each behind its own clock gate
  for (genvar i = 0; i < SLOTS; i++) begin : slot
    logic [DESC_LANES-1:0] load;
    logic                  lane;
    logic                  gated_clk;
    logic [ENTRY_BITS-1:0] value;

    for (genvar l = 0; l < DESC_LANES; l++) begin : lane_load
      assign load[l] = entry_valid[l] && entry_slot[l] == SLOT_BITS'(i);
    end

    assign lane = !load[0];

    xbar_clock_gate u_gate (
      .clk         (clk),
      .enable      (load != '0),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= {entry_multi[lane], entry_fanout[lane], entry_cell[lane]};
    end

    assign store[i]       = value;
    assign slot_cell[i]   = value[CELL_BITS-1:0];
    assign slot_fanout[i] = value[CELL_BITS +: FANOUT_BITS];

    // Clear a child's claim when it takes the copy, and the hold when the
    // count of this slot is reported written. A descriptor that does not
    // wait has its count reported two cycles after it arrives, before its
    // credit can bring a new descriptor into the slot, so a report never
    // reaches a later occupant.
    logic [1:0] taken;
    logic       written;

    for (genvar c = 0; c < 2; c++) begin : claim
      assign taken[c] = copy_valid[c] && from_store[c] && store_slot[c] == SLOT_BITS'(i);
    end

    assign written = (written_valid[0] && written_tag[0] == TAG_BITS'(i))
                     || (written_valid[1] && written_tag[1] == TAG_BITS'(i));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        owed[i] <= '0;
        held[i] <= 1'b0;
      end else if (load != '0) begin
        owed[i] <= {queued[1][lane], queued[0][lane]};
        held[i] <= !entry_ready[lane];
      end else begin
        owed[i] <= owed[i] & ~taken;
        if (written)
          held[i] <= 1'b0;
      end
    end
  end

  // Free finished slots in arrival order, two a cycle at most, and return
  // one credit for each
  logic [COUNT_BITS-1:0] stored;
  logic [1:0]            done;
  logic [1:0]            freed;

  always_comb begin
    done[0] = stored != '0 && owed[store_head] == '0;
    done[1] = done[0] && stored > COUNT_BITS'(1) && owed[advance(store_head, 2'd1)] == '0;
    freed   = {1'b0, done[0]} + {1'b0, done[1]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_head  <= '0;
      store_tail  <= '0;
      stored      <= '0;
      desc_credit <= '0;
    end else begin
      store_head  <= advance(store_head, freed);
      store_tail  <= advance(store_tail, {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]});
      stored      <= stored - COUNT_BITS'(freed)
                     + COUNT_BITS'(entry_valid[0]) + COUNT_BITS'(entry_valid[1]);
      desc_credit <= done;
    end
  end

  // Checks
  for (genvar l = 0; l < DESC_LANES; l++) begin : entry_check
    assert property (@(posedge clk) disable iff (!reset_n) entry_valid[l] |-> entry_fanout[l] != '0)
      else $error("descriptor with an empty fanout");
  end

  assert property (@(posedge clk) disable iff (!reset_n)
                   (COUNT_BITS+1)'(stored) + (COUNT_BITS+1)'(entry_valid[0]) + (COUNT_BITS+1)'(entry_valid[1])
                   <= (COUNT_BITS+1)'(SLOTS))
    else $error("more descriptors than credits");

endmodule
