// Ingress row assembly
module xbar_slice_ingress
  import xbar_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     valid,
  input  logic [BEAT_INDEX_BITS-1:0]               beat,
  input  logic                                     buffer,
  input  logic [LANE_BITS-1:0]                     lane,
  output logic [1:0][NUM_BEATS-1:0][LANE_BITS-1:0] row
);

  // register the lane at the pins
  // The slot's clock gate enable must settle well ahead of the gate's early
  // clock, so it never comes straight from a pin.
  logic                       valid_q;
  logic [BEAT_INDEX_BITS-1:0] beat_q;
  logic                       buffer_q;
  logic [LANE_BITS-1:0]       lane_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_q <= beat;
    buffer_q <= buffer;
    lane_q <= lane;
  end

  // capture the lane in its slot
  // Every slot has its own clock gate, so the lane register reaches the flops without a data mux.
  for (genvar index = 0; index < 2; index++) begin : row_buffer
    for (genvar slot = 0; slot < NUM_BEATS; slot++) begin : beat_slot
      logic                 enable;
      logic                 slot_clk;
      logic [LANE_BITS-1:0] word;

      assign enable = valid_q & (beat_q == BEAT_INDEX_BITS'(slot)) & (buffer_q == 1'(index));

      xbar_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        word <= lane_q;
      end

      assign row[index][slot] = word;
    end
  end

endmodule
