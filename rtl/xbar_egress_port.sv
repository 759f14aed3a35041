// Egress port interface
module xbar_egress_port
  import xbar_pkg::*;
#(
  parameter bit REPLY_PORT = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       core_rst_n,
  input  logic                       scan_en,

  input  logic                       read_grant,
  output logic                       row_done,

  output logic                       shift,
  output logic                       shift_buf,
  output logic [BEAT_INDEX_BITS-1:0] shift_beat,
  input  logic [BEAT_BITS-1:0]       slice_data,

  input  logic                       reply_valid,
  input  logic [BEAT_BITS-1:0]       reply_word,
  output logic                       reply_take,
  output logic                       reply_sent,

  output logic                       egr_valid,
  input  logic                       egr_ready,
  output logic [BEAT_BITS-1:0]       egr_data
);

  localparam int CAPACITY = EGRESS_FIFO_DEPTH + 1;
  localparam int USE_BITS = $clog2(CAPACITY + 1);
  localparam int SLOT_BITS = $clog2(EGRESS_FIFO_DEPTH);
  localparam logic [BEAT_INDEX_BITS-1:0] LAST_BEAT = BEAT_INDEX_BITS'(NUM_BEATS - 1);

  // count beats until they leave the pins
  logic [USE_BITS-1:0] in_use;
  logic                departed;
  logic                room;

  assign room = (in_use < USE_BITS'(CAPACITY));

  // flag a reply waiting, port 0 only
  logic reply_ready;

  // issue one beat a cycle
  logic [BEAT_INDEX_BITS-1:0] issue_beat;
  logic                       in_reply;
  logic [1:0]                 rows_granted;
  logic                       row_buf;
  logic                       boundary;
  logic                       issue;
  logic                       issue_reply;
  logic                       issue_row;

  assign boundary = (issue_beat == '0);
  assign issue = room & (~boundary | reply_ready | (rows_granted != '0) | read_grant);
  assign issue_reply = issue & (boundary ? reply_ready : in_reply);
  assign issue_row = issue & ~issue_reply;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      issue_beat <= '0;
      in_reply <= 1'b0;
      rows_granted <= '0;
      row_buf <= 1'b0;
      in_use <= '0;
      departed <= 1'b0;
    end else begin
      if (issue) begin
        issue_beat <= issue_beat + 1'b1;
      end
      if (issue && boundary) begin
        in_reply <= issue_reply;
      end
      rows_granted <= rows_granted + 2'(read_grant) - 2'(issue_row & boundary);
      if (issue_row && issue_beat == LAST_BEAT) begin
        row_buf <= ~row_buf;
      end
      in_use <= in_use + USE_BITS'(issue) - USE_BITS'(departed);
      departed <= egr_valid & egr_ready;
    end
  end

  // register the shift and track its beat
  logic       reply_issued;
  logic [1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      shift <= 1'b0;
      reply_issued <= 1'b0;
      stage_valid <= '0;
    end else begin
      shift <= issue_row;
      reply_issued <= issue_reply;
      stage_valid <= {stage_valid[0], shift | reply_issued};
    end
  end

  always_ff @(posedge clk) begin
    shift_buf <= row_buf;
    shift_beat <= issue_beat;
  end

  assign row_done = shift & (shift_beat == LAST_BEAT);

  // gather the arriving beat
  logic [BEAT_BITS-1:0] arriving;

  if (REPLY_PORT) begin : g_reply
    logic                 reply_first;
    logic [1:0]           stage_reply;
    logic [1:0]           stage_first;
    logic [USE_BITS-1:0]  reply_left;
    logic                 reply_last;
    logic [BEAT_BITS-1:0] reply_held;

    // Register the decoder's flag on this side of the die. The decoder keeps
    // a taken entry until the whole reply has left the pins.
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        reply_ready <= 1'b0;
        reply_take <= 1'b0;
      end else begin
        reply_ready <= reply_valid;
        reply_take <= issue_reply & boundary;
      end
    end

    // Send reply beats down the same stages as shifted beats to keep them in
    // order with the data. Only beat 0 carries the word.
    always_ff @(posedge clk) begin
      reply_first <= boundary;
      stage_reply <= {stage_reply[0], reply_issued};
      stage_first <= {stage_first[0], reply_first};
    end

    // Register the word again in this column, so that no path runs from the
    // decoder to the slots. A reply issued in cycle i is taken in i+1, and
    // the decoder moves its offer on only after registering the take in i+2.
    // Its word register samples the taken entry at the end of i+1, this
    // register at the end of i+2, and beat 0 reaches the mux in i+3. The
    // entry was answered before reply_ready rose, so its word is final by
    // then.
    always_ff @(posedge clk) begin
      reply_held <= reply_word;
    end

    assign arriving = !stage_reply[1] ? slice_data : (stage_first[1] ? reply_held : '0);

    // Count down the beats that leave up to the reply's beat 7. The decoder
    // keeps the reply until then.
    assign reply_last = issue_reply & (issue_beat == LAST_BEAT);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        reply_left <= '0;
        reply_sent <= 1'b0;
      end else begin
        if (reply_last) begin
          reply_left <= in_use + 1'b1 - USE_BITS'(departed);
        end else if (departed && reply_left != '0) begin
          reply_left <= reply_left - 1'b1;
        end
        reply_sent <= departed & (reply_left == USE_BITS'(1));
      end
    end

    a_one_reply_counted: assert property (@(posedge clk) disable iff (!core_rst_n)
      reply_last |-> reply_left == '0);

    // Beat 0 carries the decoder's word of the cycle after the take, which
    // a_word_taken in the decoder ties to the taken entry.
    a_reply_on_time: assert property (@(posedge clk) disable iff (!core_rst_n)
      (stage_reply[1] && stage_first[1]) == $past(reply_take, 2));

    a_reply_word_used: assert property (@(posedge clk) disable iff (!core_rst_n)
      stage_reply[1] && stage_first[1] |-> arriving == $past(reply_word));
  end else begin : g_data
    logic unused_reply;

    assign unused_reply = reply_valid | (|reply_word);
    assign reply_ready = 1'b0;
    assign reply_take = 1'b0;
    assign reply_sent = 1'b0;
    assign arriving = slice_data;
  end

  // store beats behind the pin register
  logic                                        pin_free;
  logic                                        fifo_empty;
  logic                                        push;
  logic                                        pop;
  logic [EGRESS_FIFO_DEPTH-1:0]                write_slot;
  logic [EGRESS_FIFO_DEPTH-1:0]                read_slot;
  logic [SLOT_BITS:0]                          fifo_count;
  logic [EGRESS_FIFO_DEPTH-1:0][BEAT_BITS-1:0] fifo;
  logic [BEAT_BITS-1:0]                        fifo_head;

  assign pin_free = ~egr_valid | egr_ready;
  assign fifo_empty = (fifo_count == '0);
  assign pop = pin_free & ~fifo_empty;
  assign push = stage_valid[1] & ~(pin_free & fifo_empty);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_slot <= EGRESS_FIFO_DEPTH'(1);
      read_slot <= EGRESS_FIFO_DEPTH'(1);
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[EGRESS_FIFO_DEPTH-2:0], write_slot[EGRESS_FIFO_DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[EGRESS_FIFO_DEPTH-2:0], read_slot[EGRESS_FIFO_DEPTH-1]};
      end
      fifo_count <= fifo_count + (SLOT_BITS+1)'(push) - (SLOT_BITS+1)'(pop);
    end
  end

  for (genvar slot = 0; slot < EGRESS_FIFO_DEPTH; slot++) begin : g_slot
    logic                 slot_clk;
    logic [BEAT_BITS-1:0] word;

    xbar_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push & write_slot[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= arriving;
    end

    assign fifo[slot] = word;
  end

  always_comb begin
    fifo_head = '0;
    for (int slot = 0; slot < EGRESS_FIFO_DEPTH; slot++) begin
      fifo_head |= {BEAT_BITS{read_slot[slot]}} & fifo[slot];
    end
  end

  // load the pin register, clear valid from the pin
  logic pin_load;
  logic pin_clk;

  assign pin_load = pin_free & (~fifo_empty | stage_valid[1]);

  xbar_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pin_load),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    egr_data <= fifo_empty ? arriving : fifo_head;
  end

  always_ff @(posedge clk) begin
    egr_valid <= rst_n & core_rst_n & (~pin_free | ~fifo_empty | stage_valid[1]);
  end

  // check the store and the pins
  a_store_room: assert property (@(posedge clk) disable iff (!core_rst_n)
    push |-> fifo_count < (SLOT_BITS+1)'(EGRESS_FIFO_DEPTH));

  a_slots_onehot: assert property (@(posedge clk) disable iff (!core_rst_n)
    $onehot(write_slot) && $onehot(read_slot));

  a_pin_hold: assert property (@(posedge clk) disable iff (!rst_n)
    egr_valid && !egr_ready |=> egr_valid && $stable(egr_data));

  a_grant_space: assert property (@(posedge clk) disable iff (!core_rst_n)
    !(read_grant && rows_granted == 2'd2));

endmodule
