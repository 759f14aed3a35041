// Replication tree root
module xbar_queue_root
  import xbar_pkg::*;
#(
  parameter int TAG_BITS = 4
) (
  input  logic                                     clk,
  input  logic                                     reset_n,

  input  logic [DESC_LANES-1:0]                    desc_valid,
  input  logic [DESC_LANES-1:0][CELL_BITS-1:0]     desc_cell,
  input  logic [DESC_LANES-1:0][FANOUT_BITS-1:0]   desc_fanout,
  output logic [DESC_LANES-1:0]                    desc_credit,

  output logic [DESC_LANES-1:0]                    init_valid,
  output logic [DESC_LANES-1:0][CELL_BITS-1:0]     init_cell,
  output logic [DESC_LANES-1:0][FANOUT_BITS-1:0]   init_fanout,
  output logic [DESC_LANES-1:0][TAG_BITS-1:0]      init_tag,
  input  logic [COUNT_MACROS-1:0]                  init_idle,
  input  logic [COUNT_MACROS-1:0]                  written_valid,
  input  logic [COUNT_MACROS-1:0][TAG_BITS-1:0]    written_tag,

  input  logic [1:0]                               child_accept,
  output logic [1:0]                               copy_valid,
  output logic [1:0][CELL_BITS-1:0]                copy_cell,
  output logic [1:0][3:0]                          copy_residue,
  output logic [1:0]                               copy_multi
);

  localparam int DEPTH = DESC_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Step a ring pointer
  function automatic logic [POINTER_BITS-1:0] advance(logic [POINTER_BITS-1:0] pointer, logic [1:0] steps);
    logic [POINTER_BITS:0] sum;

    sum = (POINTER_BITS+1)'(pointer) + (POINTER_BITS+1)'(steps);
    if (sum >= (POINTER_BITS+1)'(DEPTH))
      sum = sum - (POINTER_BITS+1)'(DEPTH);
    return sum[POINTER_BITS-1:0];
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

  // Tag descriptors in arrival order
  logic [TAG_BITS-1:0]                 next_tag;
  logic [DESC_LANES-1:0][TAG_BITS-1:0] entry_tag;
  logic [DESC_LANES-1:0]               entry_multi;
  logic [DESC_LANES-1:0]               entry_macro;

  always_comb begin
    for (int l = 0; l < DESC_LANES; l++) begin
      entry_tag[l]   = next_tag + TAG_BITS'(l == 1 && entry_valid[0]);
      entry_multi[l] = more_than_one(entry_fanout[l]);
      entry_macro[l] = entry_cell[l][ROW_ADDR_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      next_tag <= '0;
    else
      next_tag <= next_tag + TAG_BITS'(entry_valid[0]) + TAG_BITS'(entry_valid[1]);
  end

  // Request a count for every new multicast descriptor
  assign init_valid  = entry_valid & entry_multi;
  assign init_cell   = entry_cell;
  assign init_fanout = entry_fanout;
  assign init_tag    = entry_tag;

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

  // Child FIFOs, one ring per child
  logic [1:0][DEPTH-1:0][CELL_BITS-1:0] ring_cell;
  logic [1:0][DEPTH-1:0][3:0]           ring_residue;
  logic [1:0][DEPTH-1:0]                ring_multi;
  logic [1:0][DEPTH-1:0]                ring_held;
  logic [1:0][DEPTH-1:0][TAG_BITS-1:0]  ring_tag;
  logic [1:0][POINTER_BITS-1:0]         head;
  logic [1:0][POINTER_BITS-1:0]         tail;
  logic [1:0][COUNT_BITS-1:0]           fifo_count;
  logic [1:0][TAG_BITS-1:0]             head_tag;

  logic [1:0]                           popped;
  logic [1:0][1:0]                      write;
  logic [1:0][1:0]                      write_lane;

  // Each child sees its FIFO followed by the entry lanes, and takes the
  // oldest copy unless that one still waits for its count
  always_comb begin
    logic [1:0] part;
    logic       first_lane;
    logic       sent;

    for (int c = 0; c < 2; c++) begin
      // Find the parts of the entry lanes for this child
      for (int l = 0; l < DESC_LANES; l++)
        part[l] = entry_valid[l] && entry_fanout[l][4*c +: 4] != '0;
      first_lane  = !part[0];
      head_tag[c] = ring_tag[c][head[c]];

      // Send the oldest copy
      if (fifo_count[c] != '0) begin
        sent            = child_accept[c] && !ring_held[c][head[c]];
        copy_cell[c]    = ring_cell[c][head[c]];
        copy_residue[c] = ring_residue[c][head[c]];
        copy_multi[c]   = ring_multi[c][head[c]];
      end else begin
        sent            = child_accept[c] && part != '0 && entry_ready[first_lane];
        copy_cell[c]    = entry_cell[first_lane];
        copy_residue[c] = entry_fanout[first_lane][4*c +: 4];
        copy_multi[c]   = entry_multi[first_lane];
      end
      copy_valid[c] = sent;
      popped[c]     = sent && fifo_count[c] != '0;

      // Keep the parts that did not leave, in lane order
      write[c]      = '0;
      write_lane[c] = '0;
      if (sent && !popped[c]) begin
        write[c][0]      = part == 2'b11;
        write_lane[c][0] = 1'b1;
      end else begin
        write[c][0]      = part != '0;
        write_lane[c][0] = first_lane;
        write[c][1]      = part == 2'b11;
        write_lane[c][1] = 1'b1;
      end
    end
  end

  // Update the rings. Entries whose count has been written stop waiting.
  for (genvar c = 0; c < 2; c++) begin : child_ring
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head[c]       <= '0;
        tail[c]       <= '0;
        fifo_count[c] <= '0;
      end else begin
        head[c]       <= advance(head[c], {1'b0, popped[c]});
        tail[c]       <= advance(tail[c], {1'b0, write[c][0]} + {1'b0, write[c][1]});
        fifo_count[c] <= fifo_count[c] - COUNT_BITS'(popped[c])
                         + COUNT_BITS'(write[c][0]) + COUNT_BITS'(write[c][1]);
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : slot
      logic [1:0] load;
      logic       lane;

      assign load[0] = write[c][0] && tail[c] == POINTER_BITS'(i);
      assign load[1] = write[c][1] && advance(tail[c], 2'd1) == POINTER_BITS'(i);
      assign lane    = load[0] ? write_lane[c][0] : write_lane[c][1];

      always_ff @(posedge clk) begin
        if (load != '0) begin
          ring_cell[c][i]    <= entry_cell[lane];
          ring_residue[c][i] <= entry_fanout[lane][4*c +: 4];
          ring_multi[c][i]   <= entry_multi[lane];
          ring_tag[c][i]     <= entry_tag[lane];
        end
      end

      always_ff @(posedge clk) begin
        if (load != '0)
          ring_held[c][i] <= !entry_ready[lane];
        else if ((written_valid[0] && written_tag[0] == ring_tag[c][i])
                 || (written_valid[1] && written_tag[1] == ring_tag[c][i]))
          ring_held[c][i] <= 1'b0;
      end
    end
  end

  // Return credits in tag order. A descriptor is done once no FIFO holds a
  // part of it or of an older descriptor.
  logic [TAG_BITS-1:0] returned;
  logic [TAG_BITS-1:0] done;

  always_comb begin
    logic [TAG_BITS-1:0] distance;

    done = next_tag - returned;
    for (int c = 0; c < 2; c++) begin
      distance = head_tag[c] - returned;
      if (fifo_count[c] != '0 && distance < done)
        done = distance;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      returned    <= '0;
      desc_credit <= '0;
    end else begin
      for (int l = 0; l < DESC_LANES; l++)
        desc_credit[l] <= done > TAG_BITS'(l);
      if (done > TAG_BITS'(DESC_LANES))
        returned <= returned + TAG_BITS'(DESC_LANES);
      else
        returned <= returned + done;
    end
  end

  // Checks
  for (genvar l = 0; l < DESC_LANES; l++) begin : entry_check
    assert property (@(posedge clk) disable iff (!reset_n) entry_valid[l] |-> entry_fanout[l] != '0)
      else $error("descriptor with an empty fanout");
  end

  assert property (@(posedge clk) disable iff (!reset_n)
                   next_tag + TAG_BITS'(entry_valid[0]) + TAG_BITS'(entry_valid[1]) - returned
                   <= TAG_BITS'(DESC_CREDITS))
    else $error("more descriptors than credits");

endmodule
