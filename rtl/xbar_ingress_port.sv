// Ingress port interface
module xbar_ingress_port
  import xbar_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       core_rst_n,
  input  logic                       scan_en,

  input  logic                       ing_valid,
  output logic                       ing_ready,
  input  logic [BEAT_BITS-1:0]       ing_data,

  output logic                       lane_valid,
  output logic [BEAT_INDEX_BITS-1:0] lane_beat,
  output logic                       lane_buf,
  output logic [BEAT_BITS-1:0]       lane_data,

  output logic                       request_valid,
  output logic                       request_buf,
  output logic                       request_multi,
  output logic [FANOUT_BITS-1:0]     request_fanout,
  input  logic                       write_grant,
  input  logic                       write_grant_buf,

  output logic                       empty_done,
  input  logic                       hold_full,
  input  logic                       hold_last
);

  localparam logic [BEAT_INDEX_BITS-1:0] LAST_BEAT = BEAT_INDEX_BITS'(NUM_BEATS - 1);

  // frame beats from reset
  logic                       transfer;
  logic                       last_beat;
  logic [BEAT_INDEX_BITS-1:0] beat_count;
  logic                       cell_buf;

  assign transfer = ing_valid & ing_ready;
  assign last_beat = transfer & (beat_count == LAST_BEAT);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_count <= '0;
      cell_buf <= 1'b0;
    end else if (transfer) begin
      beat_count <= beat_count + 1'b1;
      if (beat_count == LAST_BEAT) begin
        cell_buf <= ~cell_buf;
      end
    end
  end

  // register the beat at the pins
  logic data_clk;

  xbar_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    lane_data <= ing_data;
  end

  always_ff @(posedge clk) begin
    lane_valid <= transfer & rst_n;
    lane_beat <= beat_count;
    lane_buf <= cell_buf;
  end

  // take the fanout from beat 0
  logic [1:0][FANOUT_BITS-1:0] fanout;
  logic [1:0]                  multi;
  logic                        first_beat;

  assign first_beat = lane_valid & (lane_beat == '0);

  always_ff @(posedge clk) begin
    if (first_beat) begin
      fanout[lane_buf] <= lane_data[FANOUT_BITS-1:0];
      multi[lane_buf] <= |(lane_data[FANOUT_BITS-1:0] & (lane_data[FANOUT_BITS-1:0] - 1'b1));
    end
  end

  logic empty_cell;

  assign empty_cell = (fanout[cell_buf] == '0);

  // hold complete buffers until granted
  logic [1:0] pending;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending <= '0;
    end else begin
      if (write_grant) begin
        pending[write_grant_buf] <= 1'b0;
      end
      if (last_beat && !empty_cell) begin
        pending[cell_buf] <= 1'b1;
      end
    end
  end

  // Offer the older buffer first. With both buffers waiting it is the one the
  // next cell would use. Mask the request while last cycle's grant clears it.
  assign request_buf = (&pending) ? cell_buf : pending[1];
  assign request_valid = (|pending) & ~write_grant;
  assign request_fanout = fanout[request_buf];
  assign request_multi = multi[request_buf];

  // find the slot of the next transfer
  logic [BEAT_INDEX_BITS-1:0] next_beat;
  logic                       next_buf;
  logic                       next_buf_busy;

  assign next_beat = transfer ? beat_count + 1'b1 : beat_count;
  assign next_buf = last_beat ? ~cell_buf : cell_buf;
  assign next_buf_busy = pending[next_buf] & ~(write_grant & (write_grant_buf == next_buf));

  // Hand empty-bitmap cells to the decoder, which holds at most two. Its last
  // place is gone as soon as beat 7 of such a cell transfers.
  logic empty_last;
  logic hold_ok;

  assign empty_last = last_beat & empty_cell;
  assign hold_ok = ~hold_full & ~(hold_last & empty_last);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      empty_done <= 1'b0;
    end else begin
      empty_done <= empty_last;
    end
  end

  // drop ready at a cell boundary, clear it from the pin
  always_ff @(posedge clk) begin
    ing_ready <= rst_n & core_rst_n & hold_ok & ((next_beat != '0) | ~next_buf_busy);
  end

  // check grants and buffer use
  a_grant_pending: assert property (@(posedge clk) disable iff (!core_rst_n)
    write_grant |-> pending[write_grant_buf]);

  a_fill_free: assert property (@(posedge clk) disable iff (!core_rst_n)
    first_beat |-> !pending[lane_buf]);

endmodule
