// Tangram-XBAR top-level testbench
module xbar_tb;

  import xbar_pkg::*;
  import xbar_model_pkg::*;

  localparam int IDLE_LATENCY = 20;
  localparam real RATE_LIMIT = 99.0;
  localparam int STALL_TIMEOUT = 1500;

  typedef struct {
    cell_t data;
    longint release_cycle;
  } source_cell_t;

  typedef enum int {
    READY_ALWAYS,
    READY_NEVER,
    READY_RANDOM,
    READY_COUNTED
  } ready_mode_t;

  typedef enum int {
    PATTERN_MIXED,
    PATTERN_FANOUT2,
    PATTERN_BROADCAST,
    PATTERN_UNICAST
  } pattern_t;

  // design under test
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [NUM_PORTS-1:0] ing_valid = '0;
  logic [NUM_PORTS-1:0] ing_ready;
  logic [NUM_PORTS*BEAT_BITS-1:0] ing_data = '0;
  logic [NUM_PORTS-1:0] egr_valid;
  logic [NUM_PORTS-1:0] egr_ready = '0;
  logic [NUM_PORTS*BEAT_BITS-1:0] egr_data;

  xbar_top dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data)
  );

  // clocks
  logic bench_clk;

  assign bench_clk = scan_mode ? scan_clk : clk;

  // The design's assertions take their reset from pin registers (core_rst_n
  // at the top, then each partition's own rst_n register), which hold
  // power-up values until the first clock edges sample rst_n. A gate-level
  // run starts every register at random, so an assertion would judge that
  // power-up state. rst_n is low from time 0 for ten cycles: keep the
  // assertions off for the first four edges, by which every reset register
  // (at most three stages deep) holds the reset.
  initial begin
    $assertoff;
    repeat (4) @(posedge bench_clk);
    $asserton;
  end

  // Run the scan test from scan_clk alone and leave clk stopped, so that no
  // core flop can be clocked through the functional leg of the root mux.
  initial begin
    real period_ns;
    real scan_period_ns;
    period_ns = 0.8888;
    scan_period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("scan_period_ns=%f", scan_period_ns));
    scan_mode = $test$plusargs("test=scan");
    if (scan_mode) begin
      forever begin
        #(scan_period_ns / 2.0) scan_clk = 1'b1;
        #(scan_period_ns / 2.0) scan_clk = 1'b0;
      end
    end else begin
      forever begin
        #(period_ns / 2.0) clk = 1'b1;
        #(period_ns / 2.0) clk = 1'b0;
      end
    end
  end

  // Draw from a private xorshift stream, so that a seed gives the same run on
  // RTL and on netlists. Keep the stream in a class, since Verilator inlines
  // module functions at every call and the bench then takes minutes to compile.
  class random_stream;
    int unsigned state = 32'h2545_f491;

    function int unsigned word();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(word() % limit);
    endfunction

    function cell_t fill();
      cell_t value;
      for (int i = 0; i < NUM_BEATS * BEAT_BITS / 32; i++)
        value[i*32 +: 32] = word();
      return value;
    endfunction
  endclass

  random_stream stream = new();

  function automatic int unsigned random_word();
    return stream.word();
  endfunction

  function automatic int random_below(int limit);
    return stream.below(limit);
  endfunction

  function automatic bit chance(int percent);
    return stream.below(100) < percent;
  endfunction

  xbar_model model = new();
  longint cycle = 0;
  longint cycle_limit = 120000;
  string test_name = "";
  bit finished = 0;

  // sources
  source_cell_t source_queue[NUM_PORTS][$];
  int source_beat[NUM_PORTS];
  bit source_holding[NUM_PORTS];
  int gap_percent[NUM_PORTS];
  int unsigned next_serial[NUM_PORTS];
  logic [7:0] next_tag = 8'h00;
  bit scramble_idle_data = 0;

  // egress side
  cell_t egress_cell[NUM_PORTS];
  int egress_beat[NUM_PORTS];
  bit hold_pending[NUM_PORTS];
  logic [BEAT_BITS-1:0] held_beat[NUM_PORTS];
  ready_mode_t ready_mode[NUM_PORTS];
  int ready_percent[NUM_PORTS];
  bit shake_stalls = 0;
  int long_stall_percent = 10;
  int shake_left[NUM_PORTS];
  int cells_allowed[NUM_PORTS];
  longint cell_end_cycle[NUM_PORTS];

  // departures from one egress port
  bit log_departures = 0;
  int departure_port = 0;
  longint departure_key[$];
  longint departure_cycle[$];

  // cycles in which ingress cells ended
  bit log_ends = 0;
  longint end_cycle[NUM_PORTS][$];

  // reset control
  int reset_request = 0;
  int reset_left = 10;
  bit offer_after_reset = 0;
  bit offer_due = 0;
  bit reset_seen = 0;
  logic rst_last = 1'b1;
  logic rst_before_last = 1'b1;
  int resets_applied = 0;
  longint last_activity = 0;
  longint reset_end_cycle = -1;
  bit report_first_transfer = 0;
  bit stale_watch = 0;

  // port state when rst_n was first sampled low, and just after
  longint reset_cycle = -1;
  int reset_ingress_beat[NUM_PORTS];
  int reset_egress_beat[NUM_PORTS];
  logic [NUM_PORTS-1:0] reset_ing_valid;
  logic [NUM_PORTS-1:0] reset_egr_valid;
  logic [NUM_PORTS-1:0] reset_egr_ready;
  logic [NUM_PORTS-1:0] after_ing_ready;
  logic [NUM_PORTS-1:0] after_ing_valid;
  logic [NUM_PORTS-1:0] after_egr_valid;

  // statistics
  int held_ingress = 0;
  int held_egress = 0;
  int egress0_cells = 0;
  int reply_position = -1;

  // latency
  bit measure_latency = 0;
  longint start_cycle[longint];
  int latency_max = 0;
  int latency_min = 1 << 30;
  int latency_count = 0;

  // classes in the order they leave each egress port
  bit log_classes = 0;
  int class_log[NUM_PORTS][$];

  // rate window
  longint window_start = -1;
  longint window_end = -1;
  longint offered_in[NUM_PORTS];
  longint carried_in[NUM_PORTS];
  longint offered_out[NUM_PORTS];
  longint carried_out[NUM_PORTS];

  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      source_beat[p] = 0;
      source_holding[p] = 0;
      gap_percent[p] = 0;
      next_serial[p] = 0;
      egress_cell[p] = '0;
      egress_beat[p] = 0;
      hold_pending[p] = 0;
      held_beat[p] = '0;
      ready_mode[p] = READY_ALWAYS;
      ready_percent[p] = 100;
      shake_left[p] = 0;
      cells_allowed[p] = 0;
      cell_end_cycle[p] = -1;
      offered_in[p] = 0;
      carried_in[p] = 0;
      offered_out[p] = 0;
      carried_out[p] = 0;
    end
  end

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic string beat_list(int beats[NUM_PORTS]);
    string text;
    text = "";
    for (int p = 0; p < NUM_PORTS; p++)
      text = {text, $sformatf("%0d", beats[p])};
    return text;
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", model.errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic bit in_window();
    return cycle >= window_start && cycle < window_end;
  endfunction

  // Queue cells at the sources
  function automatic void send_data(int port, logic [7:0] bitmap, longint release_cycle);
    source_cell_t entry;
    entry.data = data_cell(port, next_serial[port], bitmap, stream.fill());
    entry.release_cycle = release_cycle;
    next_serial[port]++;
    source_queue[port].push_back(entry);
    if (release_cycle >= window_start && release_cycle < window_end)
      for (int o = 0; o < NUM_PORTS; o++)
        if (bitmap[o])
          offered_out[o] += NUM_BEATS;
  endfunction

  function automatic void send_config(logic write, logic [7:0] address, logic [31:0] data, longint release_cycle);
    source_cell_t entry;
    entry.data = config_cell(write, address, next_tag, data, stream.fill());
    entry.release_cycle = release_cycle;
    next_tag++;
    source_queue[0].push_back(entry);
  endfunction

  function automatic int pending_configs();
    int count;
    count = model.replies.size();
    for (int i = (source_beat[0] > 0) ? 1 : 0; i < source_queue[0].size(); i++)
      if (bitmap_of(source_queue[0][i].data) == 0)
        count++;
    return count;
  endfunction

  // Offer a cell on every port in the first cycle after reset, port 0 a SCRATCH read.
  function automatic void offer_first_cells();
    report_first_transfer = 1;
    send_config(1'b0, REG_SCRATCH, 32'h0, cycle);
    send_config(1'b0, REG_FREE_COUNT, 32'h0, cycle);
    for (int p = 1; p < NUM_PORTS; p++)
      send_data(p, random_bitmap(), cycle);
  endfunction

  function automatic logic [7:0] random_bitmap();
    logic [7:0] bitmap;
    bitmap = 8'(random_word());
    if (bitmap == 0)
      bitmap = 8'h01 << random_below(NUM_PORTS);
    return bitmap;
  endfunction

  function automatic logic [7:0] pair_bitmap();
    int first;
    first = random_below(NUM_PORTS);
    return (8'h01 << first) | (8'h01 << ((first + 1 + random_below(NUM_PORTS - 1)) % NUM_PORTS));
  endfunction

  function automatic void shuffle(ref int order[NUM_PORTS]);
    int pick;
    int swap;
    for (int i = 0; i < NUM_PORTS; i++)
      order[i] = i;
    for (int i = NUM_PORTS - 1; i > 0; i--) begin
      pick = random_below(i + 1);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
  endfunction

  // Drop everything the port logic loses at reset
  function automatic void reset_bench();
    for (int p = 0; p < NUM_PORTS; p++) begin
      source_queue[p].delete();
      source_beat[p] = 0;
      source_holding[p] = 0;
      egress_beat[p] = 0;
      hold_pending[p] = 0;
    end
    model.reset();
    start_cycle.delete();
  endfunction

  // Sample both sides at the rising edge
  always @(posedge bench_clk) begin
    cycle++;
    model.now = cycle;

    // check held egress beats
    for (int o = 0; o < NUM_PORTS; o++)
      if (hold_pending[o] && (!egr_valid[o] || egr_data[o*BEAT_BITS +: BEAT_BITS] != held_beat[o]))
        model.error($sformatf("egress port %0d changed egr_valid/egr_data while egr_ready was 0", o));

    // check ports after reset
    if (reset_seen && !rst_last) begin
      if (cycle == reset_cycle + 1) begin
        after_ing_ready = ing_ready;
        after_ing_valid = ing_valid;
        after_egr_valid = egr_valid;
      end
      if (ing_ready != '0)
        model.error($sformatf("ing_ready %08b in the cycle after rst_n was low", ing_ready));
      if (egr_valid != '0)
        model.error($sformatf("egr_valid %08b in the cycle after rst_n was low", egr_valid));
    end else if (reset_seen && !rst_before_last && ing_ready != '0) begin
      model.error($sformatf("ing_ready %08b one cycle after reset ended, two at the earliest", ing_ready));
    end else if (stale_watch && egr_valid != '0) begin
      model.error($sformatf("egr_valid %08b after reset, before any cell entered the switch", egr_valid));
    end

    // Record the ports as the reset finds them, before the bench drops its own cells.
    if (!rst_n && rst_last && reset_seen) begin
      reset_cycle = cycle;
      reset_ing_valid = ing_valid;
      reset_egr_valid = egr_valid;
      reset_egr_ready = egr_ready;
      for (int p = 0; p < NUM_PORTS; p++) begin
        reset_ingress_beat[p] = source_beat[p];
        reset_egress_beat[p] = egress_beat[p];
      end
      note($sformatf("rst_n low: ingress beats %s, ing_valid %08b, egress beats %s, egr_valid %08b, egr_ready %08b",
                     beat_list(reset_ingress_beat), reset_ing_valid, beat_list(reset_egress_beat), reset_egr_valid,
                     reset_egr_ready));
    end

    if (!rst_n) begin
      reset_seen = 1;
      stale_watch = 1;
      reset_bench();
    end else if (reset_seen) begin
      if (!rst_last && report_first_transfer) begin
        reset_end_cycle = cycle;
        report_first_transfer = 0;
      end
      sample_ingress();
      sample_egress();
    end

    for (int o = 0; o < NUM_PORTS; o++) begin
      hold_pending[o] = reset_seen && rst_n && egr_valid[o] && !egr_ready[o];
      held_beat[o] = egr_data[o*BEAT_BITS +: BEAT_BITS];
    end
    rst_before_last = rst_last;
    rst_last = rst_n;

    if (cycle >= cycle_limit) begin
      model.error($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      finish_run();
    end
    if (model.errors >= model.error_limit) begin
      note("stopping at the error limit");
      finish_run();
    end
  end

  function automatic void sample_ingress();
    cell_t cell_data;
    for (int p = 0; p < NUM_PORTS; p++) begin
      // Only port 0 may drop ing_ready in mid-cell, while a reply waits.
      if (p != 0 && source_beat[p] != 0 && !ing_ready[p])
        model.error($sformatf("ing_ready[%0d] fell in mid-cell, before beat %0d", p, source_beat[p]));
      if (ing_valid[p] && in_window())
        offered_in[p]++;
      if (ing_valid[p] && !ing_ready[p])
        held_ingress++;
      if (ing_valid[p] && ing_ready[p]) begin
        last_activity = cycle;
        stale_watch = 0;
        if (reset_end_cycle >= 0) begin
          note($sformatf("first transfer after reset on ingress port %0d, %0d cycles after rst_n rose", p,
                         cycle - reset_end_cycle));
          reset_end_cycle = -1;
        end
        if (source_queue[p].size() == 0) begin
          model.error($sformatf("bench fault: transfer on ingress port %0d with no cell queued", p));
          continue;
        end
        cell_data = source_queue[p][0].data;
        if (in_window())
          carried_in[p]++;
        if (source_beat[p] == 0) begin
          model.ingress_start(p, cell_data);
          if (measure_latency && bitmap_of(cell_data) != 0)
            start_cycle[model.key_of(p, serial_of(cell_data))] = cycle;
        end
        source_beat[p]++;
        if (source_beat[p] == NUM_BEATS) begin
          if (log_ends)
            end_cycle[p].push_back(cycle);
          model.ingress_cell(p, cell_data);
          void'(source_queue[p].pop_front());
          source_beat[p] = 0;
        end
      end
      source_holding[p] = ing_valid[p] && !ing_ready[p];
    end
  endfunction

  function automatic void sample_egress();
    logic [BEAT_BITS-1:0] beat;
    longint key;
    int latency;
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (egr_valid[o] && !egr_ready[o])
        held_egress++;
      if (egr_valid[o] && egr_ready[o]) begin
        last_activity = cycle;
        beat = egr_data[o*BEAT_BITS +: BEAT_BITS];
        egress_cell[o][egress_beat[o]*BEAT_BITS +: BEAT_BITS] = beat;
        if (in_window())
          carried_out[o]++;
        if (egress_beat[o] == 0 && log_classes && beat[7:0] != 0)
          class_log[o].push_back(class_of(beat[7:0]));
        if (egress_beat[o] == 0 && measure_latency && beat[7:0] != 0) begin
          key = model.key_of(int'(beat[10:8]), int'(beat[39:16]));
          if (start_cycle.exists(key)) begin
            latency = int'(cycle - start_cycle[key]);
            latency_max = (latency > latency_max) ? latency : latency_max;
            latency_min = (latency < latency_min) ? latency : latency_min;
            latency_count++;
            if (latency != IDLE_LATENCY)
              model.error($sformatf("idle latency %0d cycles for %s cell %0d of port %0d on egress port %0d, %0d expected",
                                    latency, class_name(class_of(beat[7:0])), int'(beat[39:16]), int'(beat[10:8]), o,
                                    IDLE_LATENCY));
          end
        end
        egress_beat[o]++;
        if (egress_beat[o] == NUM_BEATS) begin
          cell_end_cycle[o] = cycle;
          if (cells_allowed[o] > 0)
            cells_allowed[o]--;
          if (log_departures && o == departure_port && bitmap_of(egress_cell[o]) != 0) begin
            departure_key.push_back(model.key_of(source_of(egress_cell[o]), serial_of(egress_cell[o])));
            departure_cycle.push_back(cycle);
          end
          if (o == 0 && bitmap_of(egress_cell[o]) == 0)
            reply_position = egress0_cells;
          if (o == 0)
            egress0_cells++;
          model.egress_cell(o, egress_cell[o]);
          egress_beat[o] = 0;
        end
      end
    end
  endfunction

  // Drive the inputs half a cycle away from the sampling edge
  always @(negedge bench_clk) begin
    if (reset_request > 0) begin
      reset_left = reset_request;
      reset_request = 0;
    end
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
      if (reset_left == 0)
        offer_due = offer_after_reset;
    end else begin
      rst_n = 1'b1;
      if (offer_due) begin
        offer_due = 0;
        offer_after_reset = 0;
        offer_first_cells();
      end
    end
    drive_ingress();
    drive_egress();
  end

  function automatic void drive_ingress();
    bit valid;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (source_holding[p])
        continue;
      valid = source_queue[p].size() > 0 && source_queue[p][0].release_cycle <= cycle && !chance(gap_percent[p]);
      ing_valid[p] = valid;
      if (valid)
        ing_data[p*BEAT_BITS +: BEAT_BITS] = source_queue[p][0].data[source_beat[p]*BEAT_BITS +: BEAT_BITS];
      else if (scramble_idle_data)
        ing_data[p*BEAT_BITS +: BEAT_BITS] = {random_word(), random_word()};
    end
  endfunction

  function automatic void drive_egress();
    int pick;
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (shake_stalls) begin
        if (shake_left[o] > 0) begin
          shake_left[o]--;
        end else begin
          pick = random_below(100);
          if (pick < long_stall_percent) begin
            ready_mode[o] = READY_NEVER;
            shake_left[o] = 32 + random_below(128);
          end else if (pick < 40) begin
            ready_mode[o] = READY_ALWAYS;
            shake_left[o] = 32 + random_below(224);
          end else begin
            ready_mode[o] = READY_RANDOM;
            case (random_below(4))
              0: ready_percent[o] = 20;
              1: ready_percent[o] = 50;
              2: ready_percent[o] = 80;
              default: ready_percent[o] = 95;
            endcase
            shake_left[o] = 64 + random_below(192);
          end
        end
      end
      case (ready_mode[o])
        READY_ALWAYS: egr_ready[o] = 1'b1;
        READY_NEVER: egr_ready[o] = 1'b0;
        READY_COUNTED: egr_ready[o] = cells_allowed[o] > 0;
        default: egr_ready[o] = chance(ready_percent[o]);
      endcase
    end
  endfunction

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge bench_clk);
  endtask

  function automatic bit sources_empty();
    for (int p = 0; p < NUM_PORTS; p++)
      if (source_queue[p].size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic bit switch_idle();
    for (int o = 0; o < NUM_PORTS; o++)
      if (egress_beat[o] != 0)
        return 0;
    return sources_empty() && model.idle();
  endfunction

  function automatic void report_stuck(string what);
    model.error($sformatf("time-out: %s, no transfer for %0d cycles", what, cycle - last_activity));
    for (int p = 0; p < NUM_PORTS; p++)
      if (source_queue[p].size() > 0)
        model.error($sformatf("ingress port %0d still holds %0d cells (ing_ready %b)", p, source_queue[p].size(), ing_ready[p]));
    model.report_missing();
    finish_run();
  endfunction

  task automatic wait_idle(string what);
    last_activity = cycle;
    while (!switch_idle()) begin
      @(posedge bench_clk);
      if (cycle - last_activity > STALL_TIMEOUT)
        report_stuck($sformatf("%s did not drain", what));
    end
  endtask

  task automatic wait_sources_empty(string what);
    last_activity = cycle;
    while (!sources_empty()) begin
      @(posedge bench_clk);
      if (cycle - last_activity > STALL_TIMEOUT)
        report_stuck($sformatf("%s was not accepted", what));
    end
  endtask

  // Wait until no port has transferred for a while, with cells still queued
  task automatic wait_blocked(string what);
    longint first;
    first = cycle;
    last_activity = cycle;
    while (cycle - last_activity < 128) begin
      @(posedge bench_clk);
      if (cycle - first > 20000) begin
        model.error($sformatf("time-out: %s never blocked the ingress ports", what));
        finish_run();
      end
    end
  endtask

  // Check that stalled outputs still offer their cells
  function automatic void check_offered(string what);
    for (int o = 0; o < NUM_PORTS; o++)
      if (model.copies_for(o) > 0 && !egr_ready[o] && !egr_valid[o])
        model.error($sformatf("%s: egress port %0d holds %0d cells but egr_valid is 0 while egr_ready is 0", what, o,
                              model.copies_for(o)));
  endfunction

  // Blocking register access, used while no other request is in flight
  task automatic config_access(logic write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    int target;
    target = model.replies_seen + pending_configs() + 1;
    send_config(write, address, data, cycle);
    last_activity = cycle;
    while (model.replies_seen < target) begin
      @(posedge bench_clk);
      if (cycle - last_activity > STALL_TIMEOUT)
        report_stuck($sformatf("reply to register %02h", address));
    end
    value = model.last_reply_value;
  endtask

  task automatic expect_register(logic write, logic [7:0] address, logic [31:0] data, logic [31:0] expected);
    logic [31:0] value;
    config_access(write, address, data, value);
    if (value != expected)
      model.error($sformatf("%s of register %02h returned %08h, expected %08h", write ? "write" : "read", address, value, expected));
  endtask

  // Traffic patterns
  function automatic void random_config(longint release_cycle);
    int pick;
    pick = random_below(8);
    case (pick)
      0: send_config(1'b0, REG_ID, random_word(), release_cycle);
      1: send_config(1'b1, REG_SCRATCH, random_word(), release_cycle);
      2: send_config(1'b0, REG_SCRATCH, random_word(), release_cycle);
      3: send_config(1'b0, REG_FREE_COUNT, random_word(), release_cycle);
      4: send_config(1'b0, 8'(REG_QUEUE_DEPTH + random_below(NUM_QUEUES)), 0, release_cycle);
      5: send_config(1'b0, 8'(REG_DISCARD_COUNT + random_below(NUM_PORTS)), 0, release_cycle);
      6: send_config(chance(50), 8'(REG_DROP_THRESHOLD + random_below(32)), random_word(), release_cycle);
      default: send_config(1'b1, 8'(random_word()), random_word(), release_cycle);
    endcase
  endfunction

  // Shares are in percent. Port 0 sends configuration cells in place of empty bitmaps and of the remainder.
  function automatic void random_traffic(longint first_release, int cells_per_port, int max_gap, int unicast, int multicast,
                                         int broadcast, int empty);
    longint release_cycle;
    int pick;
    logic [7:0] bitmap;
    for (int p = 0; p < NUM_PORTS; p++) begin
      release_cycle = first_release + random_below(max_gap + 1);
      for (int k = 0; k < cells_per_port; k++) begin
        pick = random_below(100);
        if (pick < unicast) begin
          send_data(p, 8'h01 << random_below(NUM_PORTS), release_cycle);
        end else if (pick < unicast + multicast) begin
          do
            bitmap = random_bitmap();
          while ($countones(bitmap) < 2 || bitmap == 8'hff);
          send_data(p, bitmap, release_cycle);
        end else if (pick < unicast + multicast + broadcast) begin
          send_data(p, 8'hff, release_cycle);
        end else if (pick < unicast + multicast + broadcast + empty && p != 0) begin
          send_data(p, 8'h00, release_cycle);
        end else if (p == 0) begin
          random_config(release_cycle);
        end else begin
          send_data(p, 8'h01 << random_below(NUM_PORTS), release_cycle);
        end
        release_cycle += NUM_BEATS + random_below(max_gap + 1);
      end
    end
  endfunction

  // One slot of 8 cycles in which no output gets more than one cell
  function automatic void schedule_slot(pattern_t pattern, longint release_cycle);
    int outputs[NUM_PORTS];
    int inputs[NUM_PORTS];
    int pick;
    logic [7:0] bitmap;
    shuffle(outputs);
    shuffle(inputs);
    case (pattern)
      PATTERN_FANOUT2: begin
        for (int j = 0; j < NUM_PORTS / 2; j++)
          send_data(inputs[j], (8'h01 << outputs[2*j]) | (8'h01 << outputs[2*j+1]), release_cycle);
      end
      PATTERN_BROADCAST: begin
        send_data(inputs[0], 8'hff, release_cycle);
      end
      PATTERN_UNICAST: begin
        for (int j = 0; j < NUM_PORTS; j++)
          send_data(inputs[j], 8'h01 << outputs[j], release_cycle);
      end
      default: begin
        // inputs[0] carries the extra copies of inputs[1..idle], which stay idle
        pick = random_below(10);
        for (int j = 0; j < NUM_PORTS; j++) begin
          if (pick >= 5 && j >= 1 && j <= ((pick >= 8) ? 3 : 1))
            continue;
          bitmap = 8'h01 << outputs[inputs[j]];
          if (j == 0 && pick >= 5)
            for (int k = 1; k <= ((pick >= 8) ? 3 : 1); k++)
              bitmap |= 8'h01 << outputs[inputs[k]];
          send_data(inputs[j], bitmap, release_cycle);
        end
      end
    endcase
  endfunction

  function automatic real lowest_rate(string label);
    real rate;
    real lowest;
    string line_in;
    string line_out;
    lowest = 100.0;
    line_in = "";
    line_out = "";
    for (int p = 0; p < NUM_PORTS; p++) begin
      rate = (offered_in[p] > 0) ? 100.0 * real'(carried_in[p]) / real'(offered_in[p]) : 100.0;
      line_in = {line_in, $sformatf(" %5.1f", rate)};
      lowest = (offered_in[p] > 0 && rate < lowest) ? rate : lowest;
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      rate = (offered_out[o] > 0) ? 100.0 * real'(carried_out[o]) / real'(offered_out[o]) : 100.0;
      line_out = {line_out, $sformatf(" %5.1f", rate)};
      lowest = (offered_out[o] > 0 && rate < lowest) ? rate : lowest;
    end
    note($sformatf("%s ingress rates %%:%s", label, line_in));
    note($sformatf("%s egress rates %%:%s", label, line_out));
    return lowest;
  endfunction

  // Measure carried against offered beats in a window after a warm-up
  task automatic rate_phase(pattern_t pattern, string label, int window_slots, output real rate);
    longint first;
    int warm_slots;
    int tail_slots;
    warm_slots = 32;
    tail_slots = 32;
    for (int p = 0; p < NUM_PORTS; p++) begin
      offered_in[p] = 0;
      carried_in[p] = 0;
      offered_out[p] = 0;
      carried_out[p] = 0;
    end
    first = cycle + 16;
    window_start = first + warm_slots * NUM_BEATS;
    window_end = window_start + window_slots * NUM_BEATS;
    for (int s = 0; s < warm_slots + window_slots + tail_slots; s++)
      schedule_slot(pattern, first + s * NUM_BEATS);
    note($sformatf("%s: %0d slots queued, window %0d to %0d", label, warm_slots + window_slots + tail_slots,
                   window_start, window_end));
    while (cycle < window_end + 64)
      @(posedge bench_clk);
    rate = lowest_rate(label);
    window_start = -1;
    window_end = -1;
    wait_idle(label);
  endtask

  // Tests
  task automatic test_workload();
    real rate;
    note("workload: permutation traffic with unicast, fanout 2 and fanout 4 cells, every output at one cell per 8 cycles");
    rate_phase(PATTERN_MIXED, "workload", 512, rate);
    $display("FIGURE port_rate_pct %.1f", rate);
    if (rate < RATE_LIMIT)
      model.error($sformatf("port rate %.1f %% is below %.1f %%", rate, RATE_LIMIT));
  endtask

  typedef struct {
    int source;
    logic [7:0] bitmap;
    int follower;
  } probe_t;

  probe_t probes[$];
  int probe_copies = 0;

  // Send each probe cell into an empty switch. A follower port sends a second
  // cell with the same bitmap as soon as the first cell has left.
  task automatic run_probes(string label);
    probe_t probe;
    while (probes.size() > 0) begin
      probe = probes.pop_front();
      wait_idle(label);
      wait_cycles(12);
      send_data(probe.source, probe.bitmap, cycle);
      probe_copies += $countones(probe.bitmap);
      wait_idle(label);
      if (probe.follower >= 0) begin
        send_data(probe.follower, probe.bitmap, cycle);
        probe_copies += $countones(probe.bitmap);
        wait_idle(label);
      end
    end
    note($sformatf("latency: %s done, %0d to %0d cycles so far", label, latency_min, latency_max));
  endtask

  task automatic test_latency();
    logic [7:0] bitmap;
    measure_latency = 1;

    // unicast, every pair
    note("latency: unicast from every ingress port to every egress port");
    for (int o = 0; o < NUM_PORTS; o++)
      for (int p = 0; p < NUM_PORTS; p++)
        probes.push_back('{p, 8'h01 << o, -1});
    run_probes("unicast");

    // multicast
    note("latency: multicast of fanout 2 to 6 on every egress port");
    for (int o = 0; o < NUM_PORTS; o++)
      probes.push_back('{(o + 5) % NUM_PORTS, (8'h01 << o) | (8'h01 << ((o + 3) % NUM_PORTS)), -1});
    for (int p = 0; p < NUM_PORTS; p++) begin
      do
        bitmap = random_bitmap();
      while ($countones(bitmap) < 3 || $countones(bitmap) > 6);
      probes.push_back('{p, bitmap, -1});
    end
    run_probes("multicast");

    // broadcast
    note("latency: broadcast from every ingress port");
    for (int p = 0; p < NUM_PORTS; p++)
      probes.push_back('{p, 8'hff, -1});
    run_probes("broadcast");

    // second cell into queues that have just emptied
    note("latency: a second cell to the same outputs as soon as the first has left");
    for (int o = 0; o < NUM_PORTS; o++) begin
      probes.push_back('{(o + 1) % NUM_PORTS, 8'h01 << o, (o + 2) % NUM_PORTS});
      probes.push_back('{(o + 6) % NUM_PORTS, (8'h01 << o) | (8'h01 << ((o + 1) % NUM_PORTS)), (o + 7) % NUM_PORTS});
    end
    probes.push_back('{3, 8'hff, 4});
    probes.push_back('{6, 8'hff, 6});
    run_probes("second cell");

    // egress ports 0 and 1 from every ingress port
    note("latency: cell pairs to egress ports 0 and 1 from every ingress port");
    for (int p = 0; p < NUM_PORTS; p++) begin
      probes.push_back('{p, 8'h01, (p + 1) % NUM_PORTS});
      probes.push_back('{p, 8'h02, (p + 3) % NUM_PORTS});
      probes.push_back('{p, 8'h03, p});
    end
    run_probes("ports 0 and 1");
    measure_latency = 0;

    note($sformatf("latency of %0d copies: %0d to %0d cycles", latency_count, latency_min, latency_max));
    $display("FIGURE idle_latency_cycles %0d", latency_max);
    if (latency_count != probe_copies)
      model.error($sformatf("latency measured on %0d copies, expected %0d", latency_count, probe_copies));
  endtask

  // Release every stalled output in one cycle, either for a number of cells
  // after which it stalls again, or until the switch is empty. All outputs
  // then ask one bank in the same cycle, and the bank grants them one a cycle
  // in turn, starting after the output that it served last.
  task automatic drain_together(string label, int cells_per_output, int first_served, bit stall_after);
    longint started;
    int limit;
    int cycles;
    int port;
    int previous;
    string line;
    check_offered(label);
    note($sformatf("%s: %0d cells held, releasing every output together for %0d cells, output %0d served first", label,
                   model.stored_cells(), cells_per_output, first_served));
    started = cycle;
    for (int o = 0; o < NUM_PORTS; o++) begin
      cells_allowed[o] = cells_per_output;
      ready_mode[o] = stall_after ? READY_COUNTED : READY_ALWAYS;
    end
    if (stall_after) begin
      while (cells_allowed.sum() > 0) begin
        @(posedge bench_clk);
        if (cycle - started > STALL_TIMEOUT)
          report_stuck($sformatf("%s release", label));
      end
    end else begin
      wait_idle($sformatf("%s drain", label));
    end
    line = "";
    for (int o = 0; o < NUM_PORTS; o++)
      line = {line, $sformatf(" %0d", cell_end_cycle[o] - started)};
    note($sformatf("%s: %0d cells sent in %0d cycles, last cell of outputs 0 to 7 after%s cycles", label,
                   cells_per_output * NUM_PORTS, cycle - started, line));

    // The first round of grants takes 8 cycles, and each output then gets
    // one read per cell time. Allow that round on top of one cell every 8
    // cycles.
    limit = (cells_per_output + 1) * NUM_BEATS;
    for (int o = 0; o < NUM_PORTS; o++) begin
      cycles = int'(cell_end_cycle[o] - started);
      if (cell_end_cycle[o] <= started || cycles > limit)
        model.error($sformatf("%s: egress port %0d took %0d cycles for %0d cells read against seven other ports, %0d allowed",
                              label, o, cycles, cells_per_output, limit));
    end

    // Outputs left in the same state differ only in their turn at the bank,
    // so one served later never finishes earlier.
    for (int k = 1; k < NUM_PORTS; k++) begin
      port = (first_served + k) % NUM_PORTS;
      previous = (first_served + k - 1) % NUM_PORTS;
      if (cell_end_cycle[port] < cell_end_cycle[previous])
        model.error($sformatf("%s: egress port %0d finished %0d cycles before port %0d, which the bank serves before it",
                              label, port, cell_end_cycle[previous] - cell_end_cycle[port], previous));
    end
  endtask

  // Fill the banks in turn behind stalled outputs. A write takes the lowest
  // bank with a free row, so once the first two cells of each output have
  // gone to its row buffers, cells 2 to 33 of every output are in bank 0,
  // 34 to 65 in bank 1, 66 to 97 in bank 2 and the rest in bank 3. Each
  // release then stops with the next cell to read 8 cells into the following
  // bank, and the next release makes all eight outputs ask that bank at once.
  task automatic every_bank();
    int cells;
    int first_cells;
    longint release_cycle;
    int sends[4];
    cells = 120 * NUM_PORTS;
    first_cells = 2 * NUM_PORTS;
    sends = '{40, 32, 32, 16};
    note($sformatf("one_bank: %0d cells into banks 0 to 3 in turn, every output fed by one ingress port", cells));
    for (int o = 0; o < NUM_PORTS; o++)
      ready_mode[o] = READY_NEVER;

    // Send the cells that go straight to the egress row buffers 40 cycles
    // apart, so that no write meets their reads and takes a higher bank.
    for (int k = 0; k < first_cells; k++) begin
      send_data((k + 3) % NUM_PORTS, 8'h01 << (k % NUM_PORTS), cycle);
      wait_sources_empty("one_bank row buffer cell");
      wait_cycles(32);
    end

    // write the rest one every 8 cycles
    release_cycle = cycle + 8;
    for (int k = first_cells; k < cells; k++) begin
      send_data((k + 3) % NUM_PORTS, 8'h01 << (k % NUM_PORTS), release_cycle);
      release_cycle += NUM_BEATS;
    end
    wait_sources_empty("one_bank bank fill");
    wait_cycles(64);

    // Contend for each bank in turn. Bank 0 read the first cells for outputs
    // 0 to 7 in turn, and the other banks were first read while all outputs
    // moved together in that order, so every release serves output 0 first.
    for (int b = 0; b < NUM_BANKS; b++) begin
      drain_together($sformatf("one_bank bank %0d of 4", b), sends[b], 0, b < NUM_BANKS - 1);
      wait_cycles(64);
    end
  endtask

  task automatic test_one_bank();
    int cells;
    cells = 96;
    note("one_bank: every output stalled, cells written one at a time 40 cycles apart");
    for (int o = 0; o < NUM_PORTS; o++)
      ready_mode[o] = READY_NEVER;
    for (int k = 0; k < cells; k++) begin
      send_data(k % NUM_PORTS, 8'h01 << ((k + k / NUM_PORTS) % NUM_PORTS), cycle);
      wait_sources_empty("one_bank cell");
      wait_cycles(32);
    end
    wait_cycles(64);

    // Cell 15, the last one read before the release, is for output 0.
    drain_together("one_bank", cells / NUM_PORTS, 1, 0);
    every_bank();
  endtask

  // Check the choice between the unicast and the multicast queue of one port
  task automatic alternation_round(int port);
    int unicast_source;
    int multicast_source;
    logic [7:0] multicast_bitmap;
    int cells;
    int left[NUM_CLASSES];
    int taken;
    unicast_source = (port + 1) % NUM_PORTS;
    multicast_source = (port + 2) % NUM_PORTS;
    multicast_bitmap = (8'h01 << port) | (8'h01 << ((port + 4) % NUM_PORTS));
    cells = 4;

    // load both queues behind a stalled port
    ready_mode[port] = READY_NEVER;
    class_log[port].delete();
    log_classes = 1;
    for (int k = 0; k < cells; k++) begin
      send_data(unicast_source, 8'h01 << port, cycle);
      send_data(multicast_source, multicast_bitmap, cycle);
    end
    wait_sources_empty("cells for a stalled egress port");
    wait_cycles(64);
    ready_mode[port] = READY_ALWAYS;
    wait_idle("cells for a stalled egress port");
    log_classes = 0;

    // The first two cells are chosen while the queues still fill, every later one with both loaded.
    left[0] = cells;
    left[1] = cells;
    foreach (class_log[port][i]) begin
      taken = class_log[port][i];
      if (i >= 2 && left[0] > 0 && left[1] > 0 && taken == class_log[port][i-1])
        model.error($sformatf("egress port %0d took the %s queue twice in a row while both queues held cells", port,
                              class_name(taken)));
      left[taken]--;
    end
  endtask

  // Every port ends a broadcast cell in the same cycle once every 64 cycles,
  // which brings the descriptors in bursts of eight
  task automatic descriptor_bursts();
    int rounds;
    longint first;
    longint earliest;
    longint latest;
    int aligned;
    int copies_before;
    int cells_before;
    logic [31:0] value;
    real rate;

    // broadcast rounds
    rounds = 48;
    note($sformatf("multicast: descriptor bursts, a broadcast cell from every port every 64 cycles, %0d rounds", rounds));
    copies_before = model.copies_out;
    cells_before = model.cells_in;
    for (int p = 0; p < NUM_PORTS; p++)
      end_cycle[p].delete();
    log_ends = 1;
    first = cycle + 16;
    for (int r = 0; r < rounds; r++)
      for (int p = 0; p < NUM_PORTS; p++)
        send_data(p, 8'hff, first + r * 64);
    wait_sources_empty("descriptor bursts");
    log_ends = 0;

    // check that the rounds stayed aligned
    aligned = 0;
    for (int r = 0; r < rounds; r++) begin
      earliest = end_cycle[0][r];
      latest = end_cycle[0][r];
      for (int p = 1; p < NUM_PORTS; p++) begin
        earliest = (end_cycle[p][r] < earliest) ? end_cycle[p][r] : earliest;
        latest = (end_cycle[p][r] > latest) ? end_cycle[p][r] : latest;
      end
      if (earliest == latest)
        aligned++;
      else
        model.error($sformatf("multicast: round %0d ended over cycles %0d to %0d, not in one cycle", r, earliest, latest));
    end
    note($sformatf("multicast: %0d of %0d rounds ended on all eight ports in one cycle", aligned, rounds));

    // full-rate unicast right behind
    note("multicast: unicast permutation, every port one cell per 8 cycles");
    rate_phase(PATTERN_UNICAST, "unicast", 128, rate);
    note($sformatf("unicast rate %.1f %%", rate));
    if (rate < RATE_LIMIT)
      model.error($sformatf("unicast rate %.1f %% is below %.1f %%", rate, RATE_LIMIT));

    // nothing lost
    wait_cycles(16);
    config_access(1'b0, REG_FREE_COUNT, 0, value);
    note($sformatf("multicast: bursts and unicast done, %0d cells in, %0d copies out, FREE_COUNT %0d",
                   model.cells_in - cells_before, model.copies_out - copies_before, value));
    if (value != NUM_CELLS)
      model.error($sformatf("multicast: FREE_COUNT %0d after the descriptor bursts, expected %0d", value, NUM_CELLS));
  endtask

  task automatic test_multicast();
    real rate;
    descriptor_bursts();

    note("multicast: fanout 2 from four ports per slot, every output loaded");
    rate_phase(PATTERN_FANOUT2, "fanout-2", 384, rate);
    note($sformatf("fanout-2 rate %.1f %%", rate));
    if (rate < RATE_LIMIT)
      model.error($sformatf("fanout-2 rate %.1f %% is below %.1f %%", rate, RATE_LIMIT));
    note("multicast: one broadcast cell per slot, every output loaded");
    rate_phase(PATTERN_BROADCAST, "broadcast", 384, rate);
    note($sformatf("broadcast rate %.1f %%", rate));
    if (rate < RATE_LIMIT)
      model.error($sformatf("broadcast rate %.1f %% is below %.1f %%", rate, RATE_LIMIT));

    // oversubscribed bursts from every port at once
    note("multicast: back-to-back broadcast from ports 0 to 3 and fanout-2 cells from ports 4 to 7");
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k < 32; k++)
        send_data(p, (p < NUM_PORTS / 2) ? 8'hff : pair_bitmap(), cycle + 8);
    wait_idle("multicast bursts");
    note($sformatf("multicast: bursts drained, %0d copies out", model.copies_out));

    // queue choice on every port
    note("multicast: unicast and multicast queues taken in turn on every egress port");
    for (int port = 0; port < NUM_PORTS; port++)
      alternation_round(port);
  endtask

  task automatic test_stalls();
    note("stalls: random traffic against random egr_ready stalls");
    scramble_idle_data = 1;
    for (int p = 0; p < NUM_PORTS; p++)
      gap_percent[p] = 10;
    shake_stalls = 1;
    random_traffic(cycle + 8, 120, 24, 50, 35, 15, 0);
    wait_sources_empty("stalls traffic");
    shake_stalls = 0;
    note($sformatf("stalls: %0d cells in, %0d copies out so far", model.cells_in, model.copies_out));
  endtask

  // Send cells one at a time until the copy for the witness port stops
  // arriving. The copies for the stalled port then fill the tree up to the
  // level where the two copies part.
  task automatic send_until_held(int port, logic [7:0] bitmap, int witness, output int sent, output int unsigned held);
    int unsigned serial;
    longint started;
    sent = 0;
    held = 0;
    while (sent < 48) begin
      serial = next_serial[port];
      send_data(port, bitmap, cycle);
      sent++;
      wait_sources_empty("cells for a held queue");
      started = cycle;
      while (model.owed(witness, port, bitmap, serial) && cycle - started < 48)
        @(posedge bench_clk);
      if (model.owed(witness, port, bitmap, serial)) begin
        held = serial;
        return;
      end
    end
    model.error($sformatf("full: %0d cells of port %0d with bitmap %08b all reached egress port %0d, none was held", sent,
                          port, bitmap, witness));
  endtask

  // Let a stalled egress port send a number of cells
  task automatic release_cells(int port, int cells);
    longint started;
    cells_allowed[port] = cells;
    started = cycle;
    while (cells_allowed[port] > 0) begin
      @(posedge bench_clk);
      if (cycle - started > STALL_TIMEOUT)
        report_stuck($sformatf("%0d cells on stalled egress port %0d", cells, port));
    end
    wait_cycles(32);
  endtask

  function automatic int departure_of(int source, int unsigned serial);
    foreach (departure_key[i])
      if (departure_key[i] == model.key_of(source, serial))
        return i;
    return -1;
  endfunction

  // Cells of ports 2, 4 and 6 part from their second copy at a leaf, a middle
  // node and the root while the multicast queue of egress port 0 is full.
  task automatic tree_order();
    int fill_cells;
    int sent;
    int taken;
    int unsigned held;
    int unsigned cell_a;
    int unsigned cell_b;
    int order_before;
    int position_a;
    int position_b;
    longint started;
    logic [7:0] bitmap;

    // fill the multicast queue of egress port 0
    fill_cells = QUEUE_CAPACITY - 8;
    note($sformatf("full: tree order, egress port 0 stalled, %0d multicast cells for it from every port", fill_cells));
    order_before = model.order_errors;
    departure_port = 0;
    departure_key.delete();
    departure_cycle.delete();
    log_departures = 1;
    ready_mode[0] = READY_COUNTED;
    cells_allowed[0] = 0;
    for (int k = 0; k < fill_cells; k++) begin
      bitmap = 8'h01 | (8'h02 << ((k / NUM_PORTS + k) % (NUM_PORTS - 1)));
      send_data(k % NUM_PORTS, bitmap, cycle);
    end
    wait_sources_empty("queue fill");
    started = cycle;
    while (model.outstanding_copies() > model.copies_for(0)) begin
      @(posedge bench_clk);
      if (cycle - started > STALL_TIMEOUT)
        report_stuck("copies of the queue fill for egress ports 1 to 7");
    end
    wait_cycles(32);
    note($sformatf("full: %0d copies wait for egress port 0", model.copies_for(0)));

    // leaf: port 2 sends to egress ports 0 and 1
    send_until_held(2, 8'h03, 1, sent, held);
    taken = sent - 1;
    cell_a = held - 2;
    cell_b = held - 1;
    note($sformatf("full: port 2 sent %0d cells to egress ports 0 and 1, port 1 took %0d, cell %0d held before it", sent,
                   taken, held));
    note($sformatf("full: cells %0d (A) and %0d (B) of port 2 wait for egress port 0, %0d copies in all", cell_a, cell_b,
                   model.copies_for(0)));
    if (taken < 2)
      model.error($sformatf("full: egress port 1 took %0d cells of port 2 before the tree held one, 2 needed", taken));

    // one cell leaves, so the queue is almost full
    release_cells(0, 1);
    note("full: egress port 0 sent one cell");

    // middle node: port 4 sends to egress ports 0 and 2
    send_until_held(4, 8'h05, 2, sent, held);
    note($sformatf("full: port 4 sent %0d cells to egress ports 0 and 2, port 2 took %0d, cell %0d held before it", sent,
                   sent - 1, held));

    // root: port 6 sends to egress ports 0 and 4
    send_until_held(6, 8'h11, 4, sent, held);
    note($sformatf("full: port 6 sent %0d cells to egress ports 0 and 4, port 4 took %0d, cell %0d held before it", sent,
                   sent - 1, held));

    // drain egress port 0
    note($sformatf("full: %0d copies wait for egress port 0, releasing it", model.copies_for(0)));
    ready_mode[0] = READY_ALWAYS;
    wait_idle("tree order drain");
    log_departures = 0;

    position_a = departure_of(2, cell_a);
    position_b = departure_of(2, cell_b);
    if (position_a < 0 || position_b < 0) begin
      model.error($sformatf("full: cell A or B of port 2 never left egress port 0 (%0d, %0d)", position_a, position_b));
    end else begin
      note($sformatf("full: egress port 0 sent cell A as number %0d at cycle %0d and cell B as number %0d at cycle %0d",
                     position_a, departure_cycle[position_a], position_b, departure_cycle[position_b]));
      if (position_a > position_b)
        model.error("full: egress port 0 sent cell B of port 2 before cell A");
    end
    note($sformatf("full: tree order done, %0d cells left egress port 0, %0d order errors", departure_key.size(),
                   model.order_errors - order_before));
  endtask

  task automatic test_full();
    logic [31:0] value;
    int waiting;
    logic [7:0] bitmap;

    tree_order();

    // fill one queue
    note("full: egress ports 1 to 7 stalled, ports 1 to 7 send 448 cells to egress port 1");
    for (int o = 1; o < NUM_PORTS; o++)
      ready_mode[o] = READY_NEVER;
    for (int p = 1; p < NUM_PORTS; p++)
      for (int k = 0; k < 64; k++)
        send_data(p, 8'h02, cycle);
    wait_blocked("a full queue");
    check_offered("full queue");
    waiting = model.copies_for(1);
    note($sformatf("full: %0d cells wait for egress port 1, ing_ready %08b", waiting, ing_ready));
    if (sources_empty())
      model.error("full: every cell was accepted, the switch never held the senders");
    if (waiting <= QUEUE_CAPACITY)
      model.error($sformatf("full: only %0d cells wait for egress port 1, more than %0d expected", waiting, QUEUE_CAPACITY));
    if (ing_ready[NUM_PORTS-1:1] != '0)
      model.error($sformatf("full: ing_ready %08b while the queue is full", ing_ready));
    expect_register(1'b0, REG_QUEUE_DEPTH + 8'd2, 0, QUEUE_CAPACITY);
    config_access(1'b0, REG_FREE_COUNT, 0, value);
    note($sformatf("full: QUEUE_DEPTH[2] checked, FREE_COUNT %0d", value));
    for (int o = 1; o < NUM_PORTS; o++)
      ready_mode[o] = READY_ALWAYS;
    wait_idle("full queue drain");
    note("full: queue drained");

    // fill the buffer
    note("full: egress ports 1 to 7 stalled, ports 1 to 7 send 1190 cells spread over them");
    for (int o = 1; o < NUM_PORTS; o++)
      ready_mode[o] = READY_NEVER;
    for (int p = 1; p < NUM_PORTS; p++)
      for (int k = 0; k < 170; k++) begin
        bitmap = 8'h01 << (1 + (p + k) % 7);
        if (k % 4 == 3)
          bitmap |= 8'h01 << (1 + (p + k + 3) % 7);
        send_data(p, bitmap, cycle);
      end
    wait_blocked("a full buffer");
    check_offered("full buffer");
    note($sformatf("full: %0d cells held, ing_ready %08b", model.stored_cells(), ing_ready));
    if (sources_empty())
      model.error("full: every cell was accepted, the switch never held the senders");
    if (model.stored_cells() < NUM_CELLS)
      model.error($sformatf("full: senders held with only %0d cells accepted", model.stored_cells()));
    expect_register(1'b0, REG_FREE_COUNT, 0, 0);
    for (int o = 1; o < NUM_PORTS; o++)
      ready_mode[o] = READY_ALWAYS;
    wait_idle("full buffer drain");
    note("full: buffer drained");
  endtask

  task automatic test_discard();
    note("discard: empty bitmaps on ports 1 to 7 among traffic");
    scramble_idle_data = 1;
    shake_stalls = 1;
    long_stall_percent = 5;
    random_traffic(cycle + 8, 60, 16, 40, 20, 5, 30);
    wait_sources_empty("discard traffic");
    shake_stalls = 0;
    for (int o = 0; o < NUM_PORTS; o++)
      ready_mode[o] = READY_ALWAYS;
    wait_idle("discard traffic");
    wait_cycles(16);
    for (int p = 0; p < NUM_PORTS; p++)
      expect_register(1'b0, REG_DISCARD_COUNT + 8'(p), 0, model.discard_count[p]);
    note($sformatf("discard: %0d cells discarded, counters checked", model.discards_total));
    if (model.discards_total == 0)
      model.error("discard: no cell was discarded");
  endtask

  task automatic test_config();
    logic [31:0] value;
    logic [31:0] pattern;
    int depth[4];
    int held;

    // registers of an idle switch
    note("config: register map on an idle switch");
    expect_register(1'b0, REG_ID, 0, ID_VALUE);
    expect_register(1'b0, REG_SCRATCH, 0, 0);
    pattern = random_word();
    expect_register(1'b1, REG_SCRATCH, pattern, pattern);
    expect_register(1'b0, REG_SCRATCH, 0, pattern);
    expect_register(1'b1, REG_SCRATCH, ~pattern, ~pattern);
    expect_register(1'b0, REG_FREE_COUNT, 0, NUM_CELLS);
    for (int q = 0; q < NUM_QUEUES; q++)
      expect_register(1'b0, REG_QUEUE_DEPTH + 8'(q), 0, 0);
    for (int p = 0; p < NUM_PORTS; p++)
      expect_register(1'b0, REG_DISCARD_COUNT + 8'(p), 0, 0);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      expect_register(1'b0, REG_DROP_THRESHOLD + 8'(q), 0, 0);
      expect_register(1'b0, REG_DROP_COUNT + 8'(q), 0, 0);
    end
    for (int a = 3; a < 8; a++)
      expect_register(1'b0, 8'(a), 0, 0);
    expect_register(1'b0, 8'h40, 0, 0);
    expect_register(1'b0, 8'h80, 0, 0);
    expect_register(1'b0, 8'hff, 0, 0);

    // writes to read-only and reserved addresses
    note("config: writes to read-only and reserved addresses");
    expect_register(1'b1, REG_ID, 32'hffff_ffff, ID_VALUE);
    expect_register(1'b1, REG_FREE_COUNT, 32'h0000_0005, NUM_CELLS);
    expect_register(1'b1, REG_QUEUE_DEPTH + 8'd3, 32'h0000_0077, 0);
    expect_register(1'b1, REG_DISCARD_COUNT + 8'd2, 32'h0000_1234, 0);
    expect_register(1'b1, REG_DROP_THRESHOLD, 32'h0000_0055, 0);
    expect_register(1'b0, REG_DROP_THRESHOLD, 0, 0);
    expect_register(1'b1, REG_DROP_COUNT + 8'd5, 32'h0000_0009, 0);
    expect_register(1'b1, 8'h04, 32'hdead_beef, 0);
    expect_register(1'b0, 8'h04, 0, 0);
    expect_register(1'b0, REG_ID, 0, ID_VALUE);
    expect_register(1'b0, REG_SCRATCH, 0, ~pattern);

    // queue depths with two outputs stalled
    note("config: QUEUE_DEPTH and FREE_COUNT with egress ports 3 and 4 stalled");
    ready_mode[3] = READY_NEVER;
    ready_mode[4] = READY_NEVER;
    for (int k = 0; k < 10; k++)
      send_data(1 + k % 5, 8'h08, cycle);
    for (int k = 0; k < 6; k++)
      send_data(6, 8'h18, cycle);
    for (int k = 0; k < 4; k++)
      send_data(7, 8'h10, cycle);
    wait_sources_empty("cells for the stalled outputs");
    wait_cycles(200);
    check_offered("stalled outputs");
    for (int q = 0; q < 4; q++) begin
      config_access(1'b0, REG_QUEUE_DEPTH + 8'(6 + q), 0, value);
      depth[q] = int'(value);
    end
    note($sformatf("config: QUEUE_DEPTH[6..9] %0d %0d %0d %0d", depth[0], depth[1], depth[2], depth[3]));
    if (depth[0] > 10 || depth[1] > 6 || depth[0] + depth[1] < 16 - 4)
      model.error($sformatf("QUEUE_DEPTH of egress port 3 reads %0d and %0d for 10 unicast and 6 multicast cells", depth[0], depth[1]));
    if (depth[2] > 4 || depth[3] > 6 || depth[2] + depth[3] < 10 - 4)
      model.error($sformatf("QUEUE_DEPTH of egress port 4 reads %0d and %0d for 4 unicast and 6 multicast cells", depth[2], depth[3]));
    held = model.stored_cells();
    config_access(1'b0, REG_FREE_COUNT, 0, value);
    note($sformatf("config: FREE_COUNT %0d with %0d cells held", value, held));
    if (int'(value) < NUM_CELLS - held || int'(value) > NUM_CELLS - held + 4)
      model.error($sformatf("FREE_COUNT %0d with %0d cells held", value, held));
    ready_mode[3] = READY_ALWAYS;
    ready_mode[4] = READY_ALWAYS;
    wait_idle("stalled outputs");

    // requests among data traffic
    note("config: requests among data traffic on port 0");
    scramble_idle_data = 1;
    shake_stalls = 1;
    long_stall_percent = 5;
    random_traffic(cycle + 8, 60, 12, 40, 20, 5, 10);
    wait_sources_empty("configuration traffic");
    shake_stalls = 0;
    for (int o = 0; o < NUM_PORTS; o++)
      ready_mode[o] = READY_ALWAYS;
    wait_idle("configuration traffic");
    note($sformatf("config: %0d replies checked", model.replies_seen));

    // reply against waiting data cells
    note("config: a reply against four data cells waiting on egress port 0");
    ready_mode[0] = READY_NEVER;
    for (int k = 0; k < 4; k++)
      send_data(1 + k, 8'h01, cycle);
    wait_sources_empty("cells for egress port 0");
    wait_cycles(100);
    send_config(1'b0, REG_ID, 0, cycle);
    wait_cycles(60);
    egress0_cells = 0;
    reply_position = -1;
    ready_mode[0] = READY_ALWAYS;
    wait_idle("reply against data cells");
    note($sformatf("config: the reply left egress port 0 after %0d of the waiting data cells", reply_position));
    if (reply_position < 0 || reply_position > 2)
      model.error($sformatf("reply left egress port 0 after %0d waiting data cells, at most 2 may go first", reply_position));

    // two requests ahead of a stalled egress port 0
    note("config: four requests with egress port 0 stalled");
    ready_mode[0] = READY_NEVER;
    wait_cycles(4);
    send_config(1'b0, REG_ID, 0, cycle);
    send_config(1'b1, REG_SCRATCH, 32'h0bad_cafe, cycle);
    send_config(1'b0, REG_SCRATCH, 0, cycle);
    send_config(1'b0, REG_FREE_COUNT, 0, cycle);
    wait_cycles(150);
    note($sformatf("config: %0d requests accepted, ing_ready[0] %b", 4 - source_queue[0].size(), ing_ready[0]));
    if (source_queue[0].size() != 2)
      model.error($sformatf("%0d requests accepted with egress port 0 stalled, two expected", 4 - source_queue[0].size()));
    if (ing_ready[0])
      model.error("ing_ready[0] high with two requests unanswered");
    ready_mode[0] = READY_ALWAYS;
    wait_idle("stalled replies");
    expect_register(1'b0, REG_SCRATCH, 0, 32'h0bad_cafe);
  endtask

  task automatic reset_round(int length);
    int pause;
    pause = 200 + random_below(300);
    random_traffic(cycle + 8, 80, 16, 40, 25, 10, 10);
    wait_cycles(pause);
    note($sformatf("reset: rst_n low for %0d cycles with %0d cells held and %0d copies owed", length, model.stored_cells(),
                   model.outstanding_copies()));
    offer_after_reset = 1;
    reset_request = length;
    while (reset_request > 0 || reset_left > 0 || offer_due || !rst_n)
      @(posedge bench_clk);
    resets_applied++;
    random_traffic(cycle + 8, 30, 16, 40, 25, 10, 10);
    wait_sources_empty("traffic after reset");
  endtask

  // Reset for one cycle while every ingress port is in mid-cell and every
  // egress port sends, with the sources offering beat 0 right after
  task automatic reset_in_flight();
    longint first;
    longint limit;
    bit found;
    bit mid_cell;
    logic [31:0] value;

    // full-rate unicast, all ports in step
    note("reset: one-cycle reset with every ingress port in mid-cell and every egress port sending");
    scramble_idle_data = 1;
    first = cycle + 8;
    for (int s = 0; s < 64; s++)
      schedule_slot(PATTERN_UNICAST, first + s * NUM_BEATS);
    wait_cycles(160);

    // Wait for a cycle with every port two beats or more away from a cell boundary,
    // so that the cycle with rst_n low still finds every port in mid-cell.
    limit = cycle + 256;
    found = 0;
    while (!found && cycle < limit) begin
      @(posedge bench_clk);
      found = egr_valid == '1 && egr_ready == '1 && ing_valid == '1 && ing_ready == '1;
      for (int p = 0; p < NUM_PORTS; p++)
        if (source_beat[p] < 1 || source_beat[p] > NUM_BEATS - 3 || egress_beat[p] < 1 || egress_beat[p] > NUM_BEATS - 3)
          found = 0;
    end
    if (!found)
      model.error("reset: no cycle found with every port in mid-cell");
    offer_after_reset = 1;
    reset_request = 1;
    while (reset_request > 0 || reset_left > 0 || offer_due || !rst_n)
      @(posedge bench_clk);
    resets_applied++;

    // check the ports around the reset
    mid_cell = reset_ing_valid == '1 && reset_egr_valid == '1 && reset_egr_ready == '1;
    for (int p = 0; p < NUM_PORTS; p++)
      if (reset_ingress_beat[p] == 0 || reset_egress_beat[p] == 0)
        mid_cell = 0;
    if (!mid_cell)
      model.error("reset: rst_n was low in a cycle with a port outside a cell");
    wait_cycles(1);
    note($sformatf("reset: cycle after rst_n low: ing_ready %08b, egr_valid %08b, ing_valid %08b with beat 0", after_ing_ready,
                   after_egr_valid, after_ing_valid));
    if (after_ing_valid != '1)
      model.error("reset: the sources did not offer beat 0 on every port in the first cycle after reset");

    // traffic after reset
    random_traffic(cycle + 8, 24, 16, 40, 25, 10, 10);
    wait_sources_empty("traffic after a one-cycle reset");
    wait_idle("traffic after a one-cycle reset");
    wait_cycles(16);
    config_access(1'b0, REG_FREE_COUNT, 0, value);
    note($sformatf("reset: one-cycle reset done, %0d cells in, %0d copies out, FREE_COUNT %0d", model.cells_in,
                   model.copies_out, value));
    if (value != NUM_CELLS)
      model.error($sformatf("reset: FREE_COUNT %0d after a one-cycle reset, expected %0d", value, NUM_CELLS));
  endtask

  task automatic test_reset();
    int lengths[3];
    lengths = '{1, 3, 9};
    reset_in_flight();
    scramble_idle_data = 1;
    for (int round = 0; round < 3; round++) begin
      note($sformatf("reset: round %0d", round));
      expect_register(1'b1, REG_SCRATCH, 32'h5c00_0000 + round + 1, 32'h5c00_0000 + round + 1);
      shake_stalls = 1;
      long_stall_percent = 5;
      reset_round(lengths[round]);
      shake_stalls = 0;
      for (int o = 0; o < NUM_PORTS; o++)
        ready_mode[o] = READY_ALWAYS;
      wait_idle("traffic after reset");
      wait_cycles(16);
      expect_register(1'b0, REG_SCRATCH, 0, model.scratch);
      for (int p = 1; p < NUM_PORTS; p++)
        expect_register(1'b0, REG_DISCARD_COUNT + 8'(p), 0, model.discard_count[p]);
    end
  endtask

  task automatic test_random(int seed);
    note($sformatf("random: seed %0d, everything mixed with valid gaps and stalls", seed));
    scramble_idle_data = 1;
    for (int p = 0; p < NUM_PORTS; p++)
      gap_percent[p] = random_below(30);
    shake_stalls = 1;
    long_stall_percent = 10;
    random_traffic(cycle + 8, 160, 20, 40, 25, 8, 12);
    wait_cycles(400 + random_below(1200));
    note($sformatf("random: reset with %0d cells held", model.stored_cells()));
    offer_after_reset = 1;
    reset_request = 1 + random_below(6);
    while (reset_request > 0 || reset_left > 0 || offer_due || !rst_n)
      @(posedge bench_clk);
    resets_applied++;
    random_traffic(cycle + 8, 100, 20, 40, 25, 8, 12);
    wait_sources_empty("random traffic");
    shake_stalls = 0;
    for (int o = 0; o < NUM_PORTS; o++)
      ready_mode[o] = READY_ALWAYS;
    wait_idle("random traffic");
    wait_cycles(16);
    for (int p = 1; p < NUM_PORTS; p++)
      expect_register(1'b0, REG_DISCARD_COUNT + 8'(p), 0, model.discard_count[p]);
  endtask

  task automatic test_scan();
    note("scan: core clocked from scan_clk with scan_mode 1 and scan_en 0, clk stopped");
    expect_register(1'b0, REG_ID, 0, ID_VALUE);
    expect_register(1'b0, REG_FREE_COUNT, 0, NUM_CELLS);
    random_traffic(cycle + 8, 16, 16, 50, 30, 10, 10);
    wait_sources_empty("scan traffic");
    wait_idle("scan traffic");
    note($sformatf("scan: %0d cells in, %0d copies out, %0d replies", model.cells_in, model.copies_out,
                   model.replies_seen));
  endtask

  // Queueing partition, directed phases. An output named in `stalled` has had
  // egr_ready at 0 since before its cells arrived, so it has taken exactly two
  // cells from its queues into its two egress row buffers, the first of them
  // held at its pins and store (the Tangram-XBAR interface, "Order" and
  // "Holding and flow control").

  // Wait until the sources are empty and every output outside `stalled` has
  // sent all its copies and replies
  task automatic wait_settled(string what, logic [7:0] stalled);
    bit busy;
    wait_sources_empty(what);
    last_activity = cycle;
    busy = 1;
    while (busy) begin
      busy = model.replies.size() > 0;
      for (int o = 0; o < NUM_PORTS; o++)
        if (!stalled[o] && model.copies_for(o) > 0)
          busy = 1;
      if (busy) begin
        @(posedge bench_clk);
        if (cycle - last_activity > STALL_TIMEOUT)
          report_stuck($sformatf("%s did not settle", what));
      end
    end
    wait_cycles(32);
  endtask

  // Value of a register of an idle switch, before any traffic
  function automatic logic [31:0] idle_register(logic [7:0] address, logic [31:0] scratch);
    if (address == REG_ID)
      return ID_VALUE;
    if (address == REG_SCRATCH)
      return scratch;
    if (address == REG_FREE_COUNT)
      return NUM_CELLS;
    return 0;
  endfunction

  // Read every QUEUE_DEPTH and FREE_COUNT of a settled switch
  task automatic check_queue_depths(string label, logic [7:0] stalled);
    logic [31:0] value;
    int depth[NUM_QUEUES];
    int ahead;
    int low;
    int held;
    string text;
    text = "";
    for (int q = 0; q < NUM_QUEUES; q++) begin
      config_access(1'b0, REG_QUEUE_DEPTH + 8'(q), 32'(random_word()), value);
      depth[q] = int'(value);
      text = {text, $sformatf(" %0d", depth[q])};
    end
    note($sformatf("queue: %s: QUEUE_DEPTH%s", label, text));
    for (int o = 0; o < NUM_PORTS; o++) begin
      ahead = 0;
      if (stalled[o])
        ahead = (model.copies_for(o) < 2) ? model.copies_for(o) : 2;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        low = model.queue_copies[2*o+c] - ahead;
        low = (low < 0) ? 0 : low;
        if (depth[2*o+c] < low || depth[2*o+c] > model.queue_copies[2*o+c])
          model.error($sformatf("queue: %s: QUEUE_DEPTH[%0d] reads %0d with %0d copies waiting for egress port %0d",
                                label, 2*o+c, depth[2*o+c], model.queue_copies[2*o+c], o));
      end
      if (depth[2*o] + depth[2*o+1] != model.copies_for(o) - ahead)
        model.error($sformatf("queue: %s: QUEUE_DEPTH[%0d] + [%0d] read %0d, %0d expected with %0d copies owed by egress port %0d%s",
                              label, 2*o, 2*o+1, depth[2*o] + depth[2*o+1], model.copies_for(o) - ahead,
                              model.copies_for(o), o, stalled[o] ? ", two of them in its row buffers" : ""));
    end
    held = model.stored_cells();
    config_access(1'b0, REG_FREE_COUNT, 32'(random_word()), value);
    note($sformatf("queue: %s: FREE_COUNT %0d with %0d cells held", label, value, held));
    if (int'(value) < NUM_CELLS - held || int'(value) > NUM_CELLS - held + 2 * $countones(stalled))
      model.error($sformatf("queue: %s: FREE_COUNT %0d with %0d cells held and %0d outputs stalled", label, value, held,
                            $countones(stalled)));
  endtask

  // Registers of the queueing partition: reset values, SCRATCH storage and
  // address decode
  task automatic queue_registers();
    logic [31:0] pattern;
    logic [7:0] others[$];
    note("queue: registers from reset, SCRATCH bit by bit, writes to other addresses");
    expect_register(1'b0, REG_SCRATCH, 32'hffff_ffff, 32'h0);
    expect_register(1'b0, REG_ID, 32'hffff_ffff, ID_VALUE);
    expect_register(1'b0, REG_FREE_COUNT, 32'hffff_ffff, NUM_CELLS);
    for (int q = 0; q < NUM_QUEUES; q++)
      expect_register(1'b0, REG_QUEUE_DEPTH + 8'(q), 32'hffff_ffff, 0);

    // A write answers with the value written; a read with write data must not write.
    for (int i = 0; i < 32; i++) begin
      pattern = 32'h1 << i;
      expect_register(1'b1, REG_SCRATCH, pattern, pattern);
      expect_register(1'b0, REG_SCRATCH, ~pattern, pattern);
    end
    expect_register(1'b1, REG_SCRATCH, 32'hffff_ffff, 32'hffff_ffff);
    expect_register(1'b0, REG_SCRATCH, 32'h0, 32'hffff_ffff);
    expect_register(1'b1, REG_SCRATCH, 32'h0, 32'h0);
    expect_register(1'b0, REG_SCRATCH, 32'hffff_ffff, 32'h0);

    // Writes to every other kind of address leave SCRATCH alone.
    pattern = 32'h5a3c_96e1;
    expect_register(1'b1, REG_SCRATCH, pattern, pattern);
    others = '{8'h00, 8'h02, 8'h03, 8'h09, 8'h11, 8'h1f, 8'h21, 8'h31, 8'h41, 8'h81, 8'hc1, 8'hff};
    foreach (others[i]) begin
      expect_register(1'b1, others[i], ~pattern, idle_register(others[i], pattern));
      expect_register(1'b0, REG_SCRATCH, 32'h0, pattern);
    end
  endtask

  // A flow of cells with one bitmap
  typedef struct {
    logic [7:0] bitmap;
    int count;
  } flow_t;

  // Queue the flows cell by cell in turn, spread over the ingress ports in `ports`
  function automatic void send_flows(flow_t flows[$], logic [7:0] ports);
    int left[$];
    int port_list[$];
    int next;
    bit any;
    for (int p = 0; p < NUM_PORTS; p++)
      if (ports[p])
        port_list.push_back(p);
    foreach (flows[i])
      left.push_back(flows[i].count);
    next = 0;
    any = 1;
    while (any) begin
      any = 0;
      foreach (flows[i])
        if (left[i] > 0) begin
          send_data(port_list[next], flows[i].bitmap, cycle);
          next = (next + 1) % port_list.size();
          left[i]--;
          any = 1;
        end
    end
  endfunction

  // Let stalled egress ports send the given numbers of cells at the same time
  task automatic release_together(int allowed[NUM_PORTS]);
    bit busy;
    for (int o = 0; o < NUM_PORTS; o++)
      if (allowed[o] > 0) begin
        ready_mode[o] = READY_COUNTED;
        cells_allowed[o] = allowed[o];
      end
    last_activity = cycle;
    busy = 1;
    while (busy) begin
      @(posedge bench_clk);
      busy = 0;
      for (int o = 0; o < NUM_PORTS; o++)
        if (cells_allowed[o] > 0)
          busy = 1;
      if (cycle - last_activity > STALL_TIMEOUT)
        report_stuck("cells let out of stalled egress ports");
    end
  endtask

  // Idle latency of every output, unicast, in pairs and broadcast
  task automatic queue_latency();
    int copies_before;
    int measured_before;
    note("queue: idle latency of every egress port");
    copies_before = probe_copies;
    measured_before = latency_count;
    measure_latency = 1;
    for (int o = 0; o < NUM_PORTS; o++)
      probes.push_back('{(o + 3) % NUM_PORTS, 8'h01 << o, -1});
    for (int b = 0; b < POINTER_BANKS; b++)
      probes.push_back('{(2 * b + 5) % NUM_PORTS, 8'h03 << (2 * b), -1});
    probes.push_back('{2, 8'hff, -1});
    run_probes("queue");
    measure_latency = 0;
    if (latency_count - measured_before != probe_copies - copies_before)
      model.error($sformatf("queue: latency measured on %0d copies, expected %0d", latency_count - measured_before,
                            probe_copies - copies_before));
  endtask

  // Every output stalled, then all sixteen queues grow well past their head,
  // staging and tail rows (20 to 300 pointers, a different depth for each
  // queue) and drain again: egress port 0 first, then four ports in part
  // while more cells arrive for them, then all together.
  task automatic queue_spill();
    flow_t flows[$];
    int allowed[NUM_PORTS];
    note("queue: every egress port stalled, 902 cells fill all sixteen queues to 20 to 300 pointers");
    for (int o = 0; o < NUM_PORTS; o++)
      ready_mode[o] = READY_NEVER;
    wait_cycles(4);
    flows = '{'{8'h01, 20}, '{8'h03, 30}, '{8'h02, 40}, '{8'h06, 24},
              '{8'h04, 300}, '{8'h0c, 50}, '{8'h08, 70}, '{8'h18, 40},
              '{8'h10, 36}, '{8'h30, 26}, '{8'h20, 56}, '{8'h60, 16},
              '{8'h40, 44}, '{8'hc0, 22}, '{8'h80, 100}, '{8'h81, 28}};
    send_flows(flows, 8'hff);
    wait_settled("cells for the stalled egress ports", 8'hff);
    check_offered("spilled queues");

    note("queue: egress port 0 drains its queues while the others stay stalled");
    ready_mode[0] = READY_ALWAYS;
    wait_settled("queues of egress port 0", 8'hfe);
    check_queue_depths("spilled queues", 8'hfe);

    note("queue: egress ports 1, 2, 5 and 6 send 30, 100, 20 and 30 cells while 60 more arrive for them");
    flows = '{'{8'h02, 10}, '{8'h04, 20}, '{8'h0c, 10}, '{8'h20, 10}, '{8'hc0, 10}};
    send_flows(flows, 8'hfe);
    allowed = '{0, 30, 100, 0, 0, 20, 30, 0};
    release_together(allowed);
    wait_settled("partly drained queues", 8'hfe);
    check_queue_depths("partly drained queues", 8'hfe);

    note("queue: every egress port drains its queues");
    for (int o = 0; o < NUM_PORTS; o++)
      ready_mode[o] = READY_ALWAYS;
    wait_idle("spilled queues");
    wait_cycles(16);
    check_queue_depths("spilled queues drained", 8'h00);
  endtask

  // The multicast queues of egress ports 1 to 7 filled to capacity at once
  task automatic queue_multicast_full();
    note($sformatf("queue: multicast queues of egress ports 1 to 7 filled with %0d pointers each", QUEUE_CAPACITY));
    for (int o = 1; o < NUM_PORTS; o++)
      ready_mode[o] = READY_NEVER;
    wait_cycles(4);
    for (int k = 0; k < QUEUE_CAPACITY + 2; k++)
      send_data(k % NUM_PORTS, 8'hfe, cycle);
    wait_settled("cells for seven stalled egress ports", 8'hfe);
    check_queue_depths("full multicast queues", 8'hfe);
    for (int o = 1; o < NUM_PORTS; o++)
      ready_mode[o] = READY_ALWAYS;
    wait_idle("full multicast queues");
    wait_cycles(16);
    check_queue_depths("full multicast queues drained", 8'h00);
  endtask

  // Wait until egress port `port` has sent a cell, or give up
  task automatic wait_delivered(int port, int source, logic [7:0] bitmap, int unsigned serial, int limit, output bit delivered);
    longint started;
    started = cycle;
    while (model.owed(port, source, bitmap, serial) && cycle - started < limit)
      @(posedge bench_clk);
    delivered = !model.owed(port, source, bitmap, serial);
  endtask

  // Fill the unicast queue of egress port 1 to capacity, then stack copies
  // for it in the leaf, the middle node and the root, and let them out one at
  // a time. Cells for other outputs pass while a copy slot or root slot is free.
  task automatic queue_tree_hold();
    int unsigned serial;
    bit delivered;
    logic [7:0] blocked;
    note($sformatf("queue: unicast queue of egress port 1 filled with %0d pointers, egress port 1 stalled", QUEUE_CAPACITY));
    ready_mode[1] = READY_NEVER;
    wait_cycles(4);
    for (int k = 0; k < QUEUE_CAPACITY + 2; k++)
      send_data(k % NUM_PORTS, 8'h02, cycle);
    wait_settled("queue fill", 8'h02);
    check_queue_depths("full queue", 8'h02);

    // leaf: two copies wait for the full queue, a copy for egress port 0 passes them
    send_data(3, 8'h02, cycle);
    wait_sources_empty("first held copy");
    wait_cycles(40);
    serial = next_serial[3];
    send_data(3, 8'h01, cycle);
    wait_delivered(0, 3, 8'h01, serial, 200, delivered);
    if (!delivered)
      model.error("queue: a cell for egress port 0 waited behind one copy held for the full queue of egress port 1");
    send_data(3, 8'h02, cycle);
    wait_sources_empty("second held copy");
    wait_cycles(40);

    // middle node and root: more copies for the full queue, then a cell for egress port 4 passes them
    send_data(4, 8'h02, cycle);
    send_data(5, 8'h01, cycle);
    send_data(6, 8'h04, cycle);
    wait_sources_empty("copies held in the tree");
    wait_cycles(40);
    serial = next_serial[7];
    send_data(7, 8'h10, cycle);
    wait_delivered(4, 7, 8'h10, serial, 200, delivered);
    if (!delivered)
      model.error("queue: a cell for egress port 4 waited while the root still had room");

    // the root fills and the senders are held; port 0 stays free for requests
    note("queue: copies for the full queue from ports 1 to 7 until the root is full");
    for (int p = 1; p < NUM_PORTS; p++)
      for (int k = 0; k < 3; k++)
        send_data(p, (k == 2) ? 8'h01 << p : 8'h02, cycle);
    wait_blocked("copies held in the tree");
    check_offered("tree held");
    blocked = '0;
    for (int p = 0; p < NUM_PORTS; p++)
      if (source_queue[p].size() > 0)
        blocked[p] = 1'b1;
    note($sformatf("queue: senders %08b still hold cells, ing_ready %08b, %0d copies owed to egress port 1", blocked, ing_ready,
                   model.copies_for(1)));
    if (blocked == '0)
      model.error("queue: every cell was accepted while the root held copies for a full queue");
    if ((ing_ready & blocked) != '0)
      model.error($sformatf("queue: ing_ready %08b on held senders %08b", ing_ready, blocked));

    // one cell at a time: the queue refills from the tree each time
    cells_allowed[1] = 0;
    ready_mode[1] = READY_COUNTED;
    for (int k = 0; k < 4; k++) begin
      release_cells(1, 1);
      expect_register(1'b0, REG_QUEUE_DEPTH + 8'd2, 0, QUEUE_CAPACITY);
    end
    note("queue: egress port 1 drains the full queue and the tree");
    ready_mode[1] = READY_ALWAYS;
    wait_idle("full queue and tree");
    wait_cycles(16);
    check_queue_depths("full queue drained", 8'h00);
  endtask

  // Broadcast cells read by egress ports 0 to 6 in turn, one cycle apart,
  // so that the releases of one cell reach its count macro in consecutive
  // cycles, while bursts of new multicast descriptors hold back the
  // decrements. Egress port 7 stays stalled until the others have drained and
  // the bursts have taken rows, so a cell freed before its last copy was read
  // shows as a wrong payload on egress port 7.
  task automatic merge_round(string label, bit one_at_a_time);
    note($sformatf("queue: %s", label));
    for (int o = 0; o < NUM_PORTS; o++)
      ready_mode[o] = READY_NEVER;
    wait_cycles(4);
    if (one_at_a_time) begin
      for (int k = 0; k < 12; k++) begin
        send_data(k % NUM_PORTS, 8'hff, cycle);
        wait_sources_empty("broadcast cells one at a time");
        wait_cycles(32);
      end
    end else begin
      for (int p = 0; p < NUM_PORTS; p++)
        for (int k = 0; k < 3; k++)
          send_data(p, 8'hff, cycle);
    end
    wait_settled("broadcast cells", 8'hff);
    for (int r = 0; r < 4; r++)
      for (int p = 0; p < NUM_PORTS; p++)
        send_data(p, (r % 2 == 0) ? 8'hff : 8'h03 << (2 * (p % 4)), cycle + 8 + r * 32);
    for (int o = 0; o < NUM_PORTS - 1; o++) begin
      ready_mode[o] = READY_ALWAYS;
      wait_cycles(one_at_a_time ? 1 + 4 * (o % 2) : 1);
    end
    wait_settled("broadcast cells for egress ports 0 to 6", 8'h80);
    ready_mode[NUM_PORTS-1] = READY_ALWAYS;
    wait_idle("broadcast cells");
    wait_cycles(16);
    check_queue_depths("broadcast cells drained", 8'h00);
  endtask

  task automatic queue_merge();
    merge_round("releases of broadcast cells from egress ports one cycle apart, against bursts of descriptors", 0);
    merge_round("the same with broadcast cells written one at a time", 1);
  endtask

  // Reset with deep queues in every pointer bank, a full queue and copies
  // held in the tree
  task automatic queue_reset();
    flow_t flows[$];
    int allowed[NUM_PORTS];
    note("queue: reset with deep queues in every pointer bank, a full queue, copies held in the tree and SCRATCH written");
    expect_register(1'b1, REG_SCRATCH, 32'hc0de_5a5a, 32'hc0de_5a5a);
    for (int o = 1; o < NUM_PORTS; o += 2)
      ready_mode[o] = READY_NEVER;
    wait_cycles(4);
    flows = '{'{8'h02, QUEUE_CAPACITY + 24}, '{8'h08, 40}, '{8'h20, 40}, '{8'h80, 40}, '{8'h0a, 30}, '{8'ha0, 30},
              '{8'haa, 20}};
    send_flows(flows, 8'hfe);
    wait_blocked("a full queue before reset");

    // a few pops leave the staging rows part full
    allowed = '{0, 3, 0, 3, 0, 3, 0, 3};
    release_together(allowed);
    wait_cycles(32);
    note($sformatf("queue: rst_n low for one cycle with %0d cells held", model.stored_cells()));
    offer_after_reset = 0;
    reset_request = 1;
    while (reset_request > 0 || reset_left > 0 || offer_due || !rst_n)
      @(posedge bench_clk);
    resets_applied++;
    for (int o = 0; o < NUM_PORTS; o++)
      ready_mode[o] = READY_ALWAYS;
    wait_cycles(8);
    expect_register(1'b0, REG_SCRATCH, 32'hffff_ffff, 32'h0);
    expect_register(1'b0, REG_FREE_COUNT, 0, NUM_CELLS);
    for (int q = 0; q < NUM_QUEUES; q++)
      expect_register(1'b0, REG_QUEUE_DEPTH + 8'(q), 0, 0);

    note("queue: the emptied queues take cells again");
    for (int o = 1; o < NUM_PORTS; o += 2)
      ready_mode[o] = READY_NEVER;
    flows = '{'{8'h02, 20}, '{8'h08, 20}, '{8'h20, 20}, '{8'h80, 20}, '{8'h0a, 12}, '{8'ha0, 12}, '{8'hff, 8}};
    send_flows(flows, 8'hfe);
    wait_settled("queues after reset", 8'haa);
    check_queue_depths("queues after reset", 8'haa);
    for (int o = 0; o < NUM_PORTS; o++)
      ready_mode[o] = READY_ALWAYS;
    wait_idle("queues after reset");
  endtask

  task automatic test_queue();
    scramble_idle_data = 1;
    queue_registers();
    queue_latency();
    queue_spill();
    queue_multicast_full();
    queue_tree_hold();
    queue_merge();
    queue_reset();
  endtask

  // Every run ends with an idle switch and a full buffer
  task automatic end_of_run();
    logic [31:0] value;
    shake_stalls = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      gap_percent[p] = 0;
      ready_mode[p] = READY_ALWAYS;
    end
    wait_idle(test_name);
    wait_cycles(16);
    config_access(1'b0, REG_FREE_COUNT, 0, value);
    if (value != NUM_CELLS)
      model.error($sformatf("FREE_COUNT %0d at the end, expected %0d", value, NUM_CELLS));
    wait_idle(test_name);
    note($sformatf("end: FREE_COUNT %0d, %0d cells in, %0d copies out, %0d replies, %0d discards, %0d resets", value,
                   model.cells_in, model.copies_out, model.replies_seen, model.discards_total, resets_applied));
    note($sformatf("end: beats held %0d cycles at ingress and %0d at egress", held_ingress, held_egress));
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stream.state = stream.state ^ (32'h9e37_79b9 * (seed + 1));
    if (stream.state == 0)
      stream.state = 1;

    // leave reset
    while (reset_left > 0 || !rst_n)
      @(posedge bench_clk);
    wait_cycles(8);
    note($sformatf("test %s", test_name));

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "one_bank": test_one_bank();
      "multicast": test_multicast();
      "stalls": test_stalls();
      "full": test_full();
      "discard": test_discard();
      "config": test_config();
      "reset": test_reset();
      "random": test_random(seed);
      "scan": test_scan();
      "queue": test_queue();
      default: model.error($sformatf("unknown test '%s'", test_name));
    endcase
    if (test_name != "")
      end_of_run();
    finish_run();
  end

endmodule
