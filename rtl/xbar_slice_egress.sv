// Egress row buffers and shifter
module xbar_slice_egress
  import xbar_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                load,
  input  logic                                load_buf,
  input  logic [NUM_BEATS-1:0][LANE_BITS-1:0] load_row,
  input  logic                                shift,
  input  logic                                shift_buf,
  input  logic [BEAT_INDEX_BITS-1:0]          shift_beat,
  output logic [LANE_BITS-1:0]                lane
);

  logic [1:0][NUM_BEATS-1:0][LANE_BITS-1:0] row;

  // load the row buffers
  for (genvar index = 0; index < 2; index++) begin : row_buffer
    logic                                enable;
    logic                                row_clk;
    logic [NUM_BEATS-1:0][LANE_BITS-1:0] data;

    assign enable = load & (load_buf == 1'(index));

    xbar_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      data <= load_row;
    end

    assign row[index] = data;
  end

  // pick the slot
  // A buffer that loads in this cycle still shows its old row, so its slot is taken from the read data.
  // The select is kept as AND-OR terms, which map to AO222 cells rather than a mux tree.
  logic                 take_read;
  logic                 take_first;
  logic                 take_second;
  logic [LANE_BITS-1:0] next_lane;

  assign take_read = load & (load_buf == shift_buf);
  assign take_first = !take_read & !shift_buf;
  assign take_second = !take_read & shift_buf;

  always_comb begin
    next_lane = '0;
    for (int beat = 0; beat < NUM_BEATS; beat++) begin
      if (shift_beat == BEAT_INDEX_BITS'(beat)) begin
        next_lane = next_lane | ({LANE_BITS{take_read}} & load_row[beat]);
        next_lane = next_lane | ({LANE_BITS{take_first}} & row[0][beat]);
        next_lane = next_lane | ({LANE_BITS{take_second}} & row[1][beat]);
      end
    end
  end

  // register the lane
  logic lane_clk;

  xbar_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane <= next_lane;
  end

endmodule
