// Configuration decoder
module xbar_config_decoder
  import xbar_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_rst_n,

  input  logic                       lane_valid,
  input  logic [BEAT_INDEX_BITS-1:0] lane_beat,
  input  logic                       lane_write,
  input  logic [CFG_ADDR_BITS-1:0]   lane_addr,
  input  logic [7:0]                 lane_tag,
  input  logic [CFG_DATA_BITS-1:0]   lane_wdata,
  input  logic [NUM_PORTS-1:0]       empty_done,
  output logic                       hold_full,
  output logic                       hold_last,

  output logic                       cfg_valid,
  output logic                       cfg_write,
  output logic [CFG_ADDR_BITS-1:0]   cfg_addr,
  output logic [CFG_DATA_BITS-1:0]   cfg_wdata,
  input  logic                       cfg_rvalid,
  input  logic [CFG_DATA_BITS-1:0]   cfg_rdata,

  output logic                       reply_valid,
  output logic [BEAT_BITS-1:0]       reply_word,
  input  logic                       reply_take,
  input  logic                       reply_sent
);

  // Keep two requests, answered and sent in order. An entry stays taken until
  // its reply has left the egress pins. The value field holds the write data
  // until the answer replaces it.
  logic [1:0]                    entry_valid;
  logic [1:0]                    entry_answered;
  logic [1:0]                    entry_taken;
  logic [1:0]                    entry_write;
  logic [1:0][CFG_ADDR_BITS-1:0] entry_addr;
  logic [1:0][7:0]               entry_tag;
  logic [1:0][CFG_DATA_BITS-1:0] entry_value;

  logic tail;
  logic current;
  logic offer;
  logic head;
  logic busy;

  // Register egress port 0's take and sent flags on this side of the die.
  // Each acts one cycle after the port raised it.
  logic take_seen;
  logic sent_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      take_seen <= 1'b0;
      sent_seen <= 1'b0;
    end else begin
      take_seen <= reply_take;
      sent_seen <= reply_sent;
    end
  end

  // Write beat 0 of every port 0 cell into the free tail entry. Only an empty
  // bitmap at beat 7 makes the entry valid, and port 0 stops before a cell
  // could start with both entries taken.
  logic first_beat;

  assign first_beat = lane_valid & (lane_beat == '0);

  // count discards on ports 1 to 7
  logic [NUM_PORTS-1:0][15:0] discard_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      discard_count <= '0;
    end else begin
      for (int port = 1; port < NUM_PORTS; port++) begin
        if (empty_done[port]) begin
          discard_count[port] <= discard_count[port] + 1'b1;
        end
      end
    end
  end

  // answer 0x08 to 0x0F locally
  logic                     local_addr;
  logic [CFG_DATA_BITS-1:0] local_value;
  logic                     start;
  logic                     answer_local;
  logic                     answer_queue;

  assign local_addr = (entry_addr[current][CFG_ADDR_BITS-1:3] == 5'b00001);
  assign local_value = CFG_DATA_BITS'(discard_count[entry_addr[current][2:0]]);
  assign start = entry_valid[current] & ~entry_answered[current] & ~busy;
  assign answer_local = start & local_addr;
  assign answer_queue = busy & cfg_rvalid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_valid <= '0;
      entry_answered <= '0;
      entry_taken <= '0;
      tail <= 1'b0;
      current <= 1'b0;
      offer <= 1'b0;
      head <= 1'b0;
      busy <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      if (empty_done[0]) begin
        entry_valid[tail] <= 1'b1;
        entry_answered[tail] <= 1'b0;
        entry_taken[tail] <= 1'b0;
        tail <= ~tail;
      end
      if (answer_local || answer_queue) begin
        entry_answered[current] <= 1'b1;
        current <= ~current;
      end
      if (take_seen) begin
        entry_taken[offer] <= 1'b1;
        offer <= ~offer;
      end
      if (sent_seen) begin
        entry_valid[head] <= 1'b0;
        head <= ~head;
      end
      cfg_valid <= start & ~local_addr;
      if (start && !local_addr) begin
        busy <= 1'b1;
      end else if (cfg_rvalid) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      entry_write[tail] <= lane_write;
      entry_addr[tail] <= lane_addr;
      entry_tag[tail] <= lane_tag;
    end
    for (int entry = 0; entry < 2; entry++) begin
      if (first_beat && tail == 1'(entry)) begin
        entry_value[entry] <= lane_wdata;
      end else if (answer_local && current == 1'(entry)) begin
        entry_value[entry] <= local_value;
      end else if (answer_queue && current == 1'(entry)) begin
        entry_value[entry] <= cfg_rdata;
      end
    end
  end

  // send other requests to the queueing partition
  assign cfg_write = entry_write[current];
  assign cfg_addr = entry_addr[current];
  assign cfg_wdata = entry_value[current];

  // report room, counting a request on its way in
  logic [1:0] held;

  assign held = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(empty_done[0]);
  assign hold_full = (held >= 2'd2);
  assign hold_last = (held == 2'd1);

  // Offer the next answered reply from a register. Egress port 0's copy of
  // the offer still shows a taken entry for three cycles after the port's
  // take, but the port starts its next reply no sooner than eight cycles
  // after the last, so it never takes an entry twice.
  logic offered;

  assign offered = entry_valid[offer] & entry_answered[offer] & ~entry_taken[offer];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= offered;
    end
  end

  // Register the offered entry's word rather than the taken one's, so that
  // this register and egress port 0's copy across the die add no latency.
  // The register samples the entry in the cycle of reply_take, while offer
  // still points at it, and the port sends that sample as beat 0 two cycles
  // later.
  logic [BEAT_BITS-1:0] offered_word;

  assign offered_word = {entry_value[offer], entry_tag[offer], entry_addr[offer], 1'b1, 6'b0, entry_write[offer], 8'b0};

  always_ff @(posedge clk) begin
    reply_word <= offered_word;
  end

  // check the order of requests and answers
  a_tail_free: assert property (@(posedge clk) disable iff (!core_rst_n)
    first_beat || empty_done[0] |-> !entry_valid[tail]);

  a_value_kept: assert property (@(posedge clk) disable iff (!core_rst_n)
    first_beat |-> !(answer_local || answer_queue) || current != tail);

  a_answer_expected: assert property (@(posedge clk) disable iff (!core_rst_n)
    cfg_rvalid |-> busy);

  // time the answer, for the checks only
  logic [2:0] answer_age;

  always_ff @(posedge clk) begin
    if (!core_rst_n || cfg_valid) begin
      answer_age <= '0;
    end else if (busy && answer_age != 3'd7) begin
      answer_age <= answer_age + 1'b1;
    end
  end

  a_answer_in_time: assert property (@(posedge clk) disable iff (!core_rst_n)
    busy && !cfg_valid && answer_age >= 3'd3 |-> cfg_rvalid);

  a_take_answered: assert property (@(posedge clk) disable iff (!core_rst_n)
    take_seen |-> offered);

  a_take_spacing: assert property (@(posedge clk) disable iff (!core_rst_n)
    take_seen |-> $past(take_seen, 1) == 1'b0 && $past(take_seen, 2) == 1'b0
                  && $past(take_seen, 3) == 1'b0 && $past(take_seen, 4) == 1'b0);

  a_sent_taken: assert property (@(posedge clk) disable iff (!core_rst_n)
    sent_seen |-> entry_valid[head] && entry_taken[head]);

  // Egress port 0 sends the word of the cycle after its take, which must
  // still be the taken entry's.
  a_word_taken: assert property (@(posedge clk) disable iff (!core_rst_n)
    take_seen |-> reply_word == offered_word);

endmodule
