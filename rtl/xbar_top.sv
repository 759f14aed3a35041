// Tangram-XBAR top level
module xbar_top
  import xbar_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_clk,
  input  logic                           rst_n,
  input  logic                           scan_mode,
  input  logic                           scan_en,
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  output logic [SCAN_CHAINS-1:0]         scan_out,

  input  logic [NUM_PORTS-1:0]           ing_valid,
  output logic [NUM_PORTS-1:0]           ing_ready,
  input  logic [NUM_PORTS*BEAT_BITS-1:0] ing_data,

  output logic [NUM_PORTS-1:0]           egr_valid,
  input  logic [NUM_PORTS-1:0]           egr_ready,
  output logic [NUM_PORTS*BEAT_BITS-1:0] egr_data
);

  // reject unsupported bank counts
  if (NUM_BANKS < 4 || NUM_BANKS > 6) begin : g_bank_check
    $error("xbar_top supports NUM_BANKS of 4, 5 or 6, got %0d", NUM_BANKS);
  end

  // build the clock root and reset
  logic core_clk;
  logic west_rst_n;
  logic east_rst_n;
  logic partition_rst_n;
  logic west_live;
  logic east_live;

  xbar_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .core_clk  (core_clk)
  );

  xbar_reset_pipe u_reset_pipe (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .west_rst_n      (west_rst_n),
    .east_rst_n      (east_rst_n),
    .partition_rst_n (partition_rst_n),
    .west_live       (west_live),
    .east_live       (east_live)
  );

  // hold the top's own chains low until stitched
  logic [TOP_CHAINS-1:0] unused_top_scan_in;

  assign unused_top_scan_in = scan_in[SCAN_CHAINS-1 -: TOP_CHAINS];
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  // register the ingress ports
  logic [NUM_PORTS-1:0]                      lane_valid;
  logic [NUM_PORTS-1:0][BEAT_INDEX_BITS-1:0] lane_beat;
  logic [NUM_PORTS-1:0]                      lane_buf;
  logic [NUM_PORTS-1:0][BEAT_BITS-1:0]       lane_data;
  logic [NUM_PORTS-1:0]                      write_request;
  logic [NUM_PORTS-1:0]                      write_request_buf;
  logic [NUM_PORTS-1:0]                      write_request_multi;
  logic [NUM_PORTS-1:0][FANOUT_BITS-1:0]     write_request_fanout;
  logic [NUM_PORTS-1:0]                      write_grant;
  logic [NUM_PORTS-1:0]                      write_grant_buf;
  logic [NUM_PORTS-1:0]                      empty_done;
  logic                                      hold_full;
  logic                                      hold_last;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_ingress
    xbar_ingress_port u_ingress (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .core_rst_n      (west_rst_n),
      .scan_en         (scan_en),
      .ing_valid       (ing_valid[port]),
      .ing_ready       (ing_ready[port]),
      .ing_data        (ing_data[port*BEAT_BITS +: BEAT_BITS]),
      .lane_valid      (lane_valid[port]),
      .lane_beat       (lane_beat[port]),
      .lane_buf        (lane_buf[port]),
      .lane_data       (lane_data[port]),
      .request_valid   (write_request[port]),
      .request_buf     (write_request_buf[port]),
      .request_multi   (write_request_multi[port]),
      .request_fanout  (write_request_fanout[port]),
      .write_grant     (write_grant[port]),
      .write_grant_buf (write_grant_buf[port]),
      .empty_done      (empty_done[port]),
      .hold_full       ((port == 0) ? hold_full : 1'b0),
      .hold_last       ((port == 0) ? hold_last : 1'b0)
    );
  end

  // decode configuration cells
  logic                     cfg_valid;
  logic                     cfg_write;
  logic [CFG_ADDR_BITS-1:0] cfg_addr;
  logic [CFG_DATA_BITS-1:0] cfg_wdata;
  logic                     cfg_rvalid;
  logic [CFG_DATA_BITS-1:0] cfg_rdata;
  logic                     reply_valid;
  logic [BEAT_BITS-1:0]     config_reply_word;
  logic                     reply_take;
  logic                     reply_sent;

  xbar_config_decoder u_config_decoder (
    .clk           (core_clk),
    .core_rst_n    (west_rst_n),
    .lane_valid    (lane_valid[0]),
    .lane_beat     (lane_beat[0]),
    .lane_write    (lane_data[0][8]),
    .lane_addr     (lane_data[0][23:16]),
    .lane_tag      (lane_data[0][31:24]),
    .lane_wdata    (lane_data[0][63:32]),
    .empty_done    (empty_done),
    .hold_full     (hold_full),
    .hold_last     (hold_last),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid & west_live),
    .cfg_rdata     (cfg_rdata),
    .reply_valid   (reply_valid),
    .reply_word    (config_reply_word),
    .reply_take    (reply_take),
    .reply_sent    (reply_sent)
  );

  // schedule the data banks
  logic [NUM_PORTS-1:0]                    read_request;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0]     read_request_cell;
  logic [NUM_PORTS-1:0]                    read_request_multi;
  logic [NUM_PORTS-1:0]                    scheduler_grant;
  logic [NUM_BANKS-1:0]                    cmd_valid;
  logic [NUM_BANKS-1:0]                    cmd_write;
  logic [NUM_BANKS-1:0][ROW_ADDR_BITS-1:0] cmd_row;
  logic [NUM_BANKS-1:0][PORT_BITS-1:0]     cmd_port;
  logic [NUM_BANKS-1:0]                    cmd_buf;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]     cmd_mask;
  logic [NUM_PORTS-1:0]                    cmd_load_buf;
  logic [DESC_LANES-1:0]                   desc_valid;
  logic [DESC_LANES-1:0][CELL_BITS-1:0]    desc_cell;
  logic [DESC_LANES-1:0][FANOUT_BITS-1:0]  desc_fanout;
  logic [DESC_LANES-1:0]                   desc_credit;
  logic [NUM_BANKS-1:0]                    alloc_valid;
  logic [NUM_BANKS-1:0][ROW_ADDR_BITS-1:0] alloc_row;
  logic [NUM_BANKS-1:0]                    alloc_take;
  logic                                    alloc_prefer;
  logic [NUM_BANKS-1:0]                    rel_valid;
  logic [NUM_BANKS-1:0]                    rel_multi;
  logic [NUM_BANKS-1:0][COPY_BITS-1:0]     rel_copies;

  xbar_bank_scheduler u_scheduler (
    .clk                  (core_clk),
    .core_rst_n           (west_rst_n),
    .write_request        (write_request),
    .write_request_buf    (write_request_buf),
    .write_request_multi  (write_request_multi),
    .write_request_fanout (write_request_fanout),
    .write_grant          (write_grant),
    .write_grant_buf      (write_grant_buf),
    .read_request         (read_request),
    .read_request_cell    (read_request_cell),
    .read_request_multi   (read_request_multi),
    .read_grant           (scheduler_grant),
    .cmd_valid            (cmd_valid),
    .cmd_write            (cmd_write),
    .cmd_row              (cmd_row),
    .cmd_port             (cmd_port),
    .cmd_buf              (cmd_buf),
    .cmd_mask             (cmd_mask),
    .cmd_load_buf         (cmd_load_buf),
    .desc_valid           (desc_valid),
    .desc_cell            (desc_cell),
    .desc_fanout          (desc_fanout),
    .desc_credit          (desc_credit & {DESC_LANES{west_live}}),
    .alloc_valid          (alloc_valid & {NUM_BANKS{west_live}}),
    .alloc_row            (alloc_row),
    .alloc_take           (alloc_take),
    .alloc_prefer         (alloc_prefer),
    .rel_valid            (rel_valid),
    .rel_multi            (rel_multi),
    .rel_copies           (rel_copies)
  );

  // pick queue heads and drive the egress ports
  logic [NUM_QUEUES-1:0]                head_valid;
  logic [NUM_QUEUES-1:0][CELL_BITS-1:0] head_cell;
  logic [NUM_QUEUES-1:0]                pop_valid;
  logic [NUM_PORTS-1:0]                 row_done;
  logic [NUM_PORTS-1:0]                 cmd_shift;
  logic [NUM_PORTS-1:0]                 cmd_shift_buf;
  logic [NUM_PORTS-1:0][BEAT_INDEX_BITS-1:0] cmd_shift_beat;
  logic [NUM_PORTS-1:0][BEAT_BITS-1:0]  slice_data;
  logic [NUM_PORTS-1:0]                 port_reply_take;
  logic [NUM_PORTS-1:0]                 port_reply_sent;
  logic [NUM_PORTS-1:0]                 read_grant;

  // Arbitrate the reads again in this column, from the same requests as the
  // scheduler's copy, so that the grants start on this side. A grant reaches
  // the arbiters and ports in the cycle after the read is served, as the
  // scheduler's own grant would.
  xbar_sched_read u_read_grants (
    .clk           (core_clk),
    .core_rst_n    (east_rst_n),
    .request_valid (read_request),
    .request_cell  (read_request_cell),
    .request_multi (read_request_multi),
    .read_valid    (),
    .read_row      (),
    .read_multi    (),
    .read_mask     (),
    .read_copies   (),
    .read_served   (),
    .read_grant    (read_grant)
  );

  a_grants_agree: assert property (@(posedge core_clk) disable iff (!east_rst_n)
    read_grant == scheduler_grant);

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_egress
    xbar_egress_arbiter u_arbiter (
      .clk           (core_clk),
      .core_rst_n    (east_rst_n),
      .head_valid    (head_valid[2*port +: 2] & {2{east_live}}),
      .head_cell     (head_cell[2*port +: 2]),
      .pop_valid     (pop_valid[2*port +: 2]),
      .request_valid (read_request[port]),
      .request_cell  (read_request_cell[port]),
      .request_multi (read_request_multi[port]),
      .read_grant    (read_grant[port]),
      .row_done      (row_done[port])
    );

    xbar_egress_port #(
      .REPLY_PORT (port == 0)
    ) u_egress (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .core_rst_n  (east_rst_n),
      .scan_en     (scan_en),
      .read_grant  (read_grant[port]),
      .row_done    (row_done[port]),
      .shift       (cmd_shift[port]),
      .shift_buf   (cmd_shift_buf[port]),
      .shift_beat  (cmd_shift_beat[port]),
      .slice_data  (slice_data[port]),
      .reply_valid (reply_valid),
      .reply_word  (config_reply_word),
      .reply_take  (port_reply_take[port]),
      .reply_sent  (port_reply_sent[port]),
      .egr_valid   (egr_valid[port]),
      .egr_ready   (egr_ready[port]),
      .egr_data    (egr_data[port*BEAT_BITS +: BEAT_BITS])
    );
  end

  assign reply_take = |port_reply_take;
  assign reply_sent = |port_reply_sent;

  // give slice k lane k of every beat
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0][LANE_BITS-1:0] ing_lane;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0][LANE_BITS-1:0] egr_lane;

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_lane
    for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
      assign ing_lane[slice][port] = lane_data[port][slice*LANE_BITS +: LANE_BITS];
      assign slice_data[port][slice*LANE_BITS +: LANE_BITS] = egr_lane[slice][port];
    end
  end

  xbar_slice u_slice0 (
    .clk            (core_clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .ing_valid      (lane_valid),
    .ing_beat       (lane_beat),
    .ing_buf        (lane_buf),
    .ing_lane       (ing_lane[0]),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_row        (cmd_row),
    .cmd_port       (cmd_port),
    .cmd_buf        (cmd_buf),
    .cmd_mask       (cmd_mask),
    .cmd_load_buf   (cmd_load_buf),
    .cmd_shift      (cmd_shift),
    .cmd_shift_buf  (cmd_shift_buf),
    .cmd_shift_beat (cmd_shift_beat),
    .egr_lane       (egr_lane[0])
  );

  xbar_slice u_slice1 (
    .clk            (core_clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .ing_valid      (lane_valid),
    .ing_beat       (lane_beat),
    .ing_buf        (lane_buf),
    .ing_lane       (ing_lane[1]),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_row        (cmd_row),
    .cmd_port       (cmd_port),
    .cmd_buf        (cmd_buf),
    .cmd_mask       (cmd_mask),
    .cmd_load_buf   (cmd_load_buf),
    .cmd_shift      (cmd_shift),
    .cmd_shift_buf  (cmd_shift_buf),
    .cmd_shift_beat (cmd_shift_beat),
    .egr_lane       (egr_lane[1])
  );

  xbar_slice u_slice2 (
    .clk            (core_clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .ing_valid      (lane_valid),
    .ing_beat       (lane_beat),
    .ing_buf        (lane_buf),
    .ing_lane       (ing_lane[2]),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_row        (cmd_row),
    .cmd_port       (cmd_port),
    .cmd_buf        (cmd_buf),
    .cmd_mask       (cmd_mask),
    .cmd_load_buf   (cmd_load_buf),
    .cmd_shift      (cmd_shift),
    .cmd_shift_buf  (cmd_shift_buf),
    .cmd_shift_beat (cmd_shift_beat),
    .egr_lane       (egr_lane[2])
  );

  xbar_slice u_slice3 (
    .clk            (core_clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .ing_valid      (lane_valid),
    .ing_beat       (lane_beat),
    .ing_buf        (lane_buf),
    .ing_lane       (ing_lane[3]),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_row        (cmd_row),
    .cmd_port       (cmd_port),
    .cmd_buf        (cmd_buf),
    .cmd_mask       (cmd_mask),
    .cmd_load_buf   (cmd_load_buf),
    .cmd_shift      (cmd_shift),
    .cmd_shift_buf  (cmd_shift_buf),
    .cmd_shift_beat (cmd_shift_beat),
    .egr_lane       (egr_lane[3])
  );

  // connect the queueing partition
  xbar_queue u_queue (
    .clk          (core_clk),
    .rst_n        (partition_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[NUM_SLICES*SLICE_CHAINS +: QUEUE_CHAINS]),
    .scan_out     (scan_out[NUM_SLICES*SLICE_CHAINS +: QUEUE_CHAINS]),
    .desc_valid   (desc_valid),
    .desc_cell    (desc_cell),
    .desc_fanout  (desc_fanout),
    .desc_credit  (desc_credit),
    .alloc_valid  (alloc_valid),
    .alloc_row    (alloc_row),
    .alloc_take   (alloc_take),
    .alloc_prefer (alloc_prefer),
    .head_valid   (head_valid),
    .head_cell    (head_cell),
    .pop_valid    (pop_valid),
    .rel_valid    (rel_valid),
    .rel_row      (cmd_row),
    .rel_multi    (rel_multi),
    .rel_copies   (rel_copies),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata)
  );

endmodule
