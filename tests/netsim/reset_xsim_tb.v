// Four-state reset testbench
`timescale 1ps / 100fs

module reset_xsim_tb;
  reg clk = 1'b0;
  reg scan_clk = 1'b0;
  reg rst_n = 1'b0;
  reg scan_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [53:0] scan_in = 54'd0;
  reg [7:0] ing_valid = 8'd0;
  reg [511:0] ing_data;
  reg [7:0] egr_ready = 8'hff;
  wire [53:0] scan_out;
  wire [7:0] ing_ready;
  wire [7:0] egr_valid;
  wire [511:0] egr_data;

  xbar_top dut (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .ing_valid (ing_valid),
    .ing_ready (ing_ready),
    .ing_data  (ing_data),
    .egr_valid (egr_valid),
    .egr_ready (egr_ready),
    .egr_data  (egr_data)
  );

  // Run clk at 888.8 ps
  always #444.4 clk = ~clk;

  integer reset_cycles;
  integer cycles;
  integer cycle;
  integer bit_index;
  integer unknown;
  integer seed;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("reset_xsim_tb: ERROR +reset_cycles and +cycles are required");
      $finish;
    end

    // Fill ing_data with a known pattern
    seed = 7;
    for (bit_index = 0; bit_index < 512; bit_index = bit_index + 32)
      ing_data[bit_index +: 32] = $random(seed);

    // Sample cycle m at the falling edge inside it, cycle m being the one that ends with rising edge m
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle == reset_cycles)
        rst_n = 1'b1;
      unknown = 0;
      for (bit_index = 0; bit_index < 512; bit_index = bit_index + 1)
        if (egr_data[bit_index] !== 1'b0 && egr_data[bit_index] !== 1'b1)
          unknown = unknown + 1;
      $display("reset_xsim_tb: cycle %0d rst_n %b ing_ready %b egr_valid %b egr_data_unknown %0d", cycle, rst_n, ing_ready, egr_valid, unknown);
    end

    $display("reset_xsim_tb: ran %0d cycles", cycles);
    $finish;
  end
endmodule
