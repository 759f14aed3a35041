// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;
  reg clk = 1'b0;
  reg scan_clk = 1'b0;
  reg rst_n = 1'b1;
  reg scan_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [53:0] scan_in = 54'd0;
  reg [7:0] ing_valid = 8'd0;
  reg [511:0] ing_data = 512'd0;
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

  // Run scan_clk at 100 MHz with clk stopped
  always #5 scan_clk = ~scan_clk;

  integer cycles;
  integer seed;
  integer cycle;
  integer trace;
  reg [1023:0] trace_name;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
      $display("scan_shift_tb: ERROR +cycles and +trace are required");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("scan_shift_tb: ERROR cannot open the trace");
      $finish;
    end

    // Sample scan_out and change scan_in at every falling edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge scan_clk);
      scan_in = {$random(seed), $random(seed)};
      $fdisplay(trace, "%b %b", scan_in, scan_out);
      if (cycle % 100 == 0)
        $display("scan_shift_tb: cycle %0d of %0d at %0t", cycle, cycles, $time);
    end

    $fclose(trace);
    $display("scan_shift_tb: shifted %0d cycles", cycles);
    $finish;
  end
endmodule
