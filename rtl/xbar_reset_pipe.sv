// Reset pipeline
module xbar_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic west_rst_n,
  output logic east_rst_n,
  output logic partition_rst_n,
  output logic west_live,
  output logic east_live
);

  // Sample the pin once for each logic column and once for the partitions.
  // Synthesis would merge registers with the same input, and the merged one
  // would pull the port flags' reset gate between the columns.
  logic core_rst_n;

  (* keep *) always_ff @(posedge clk) west_rst_n <= rst_n;
  (* keep *) always_ff @(posedge clk) east_rst_n <= rst_n;
  (* keep *) always_ff @(posedge clk) core_rst_n <= rst_n;

  // carry it on to the partitions
  always_ff @(posedge clk) begin
    partition_rst_n <= core_rst_n;
  end

  // Trust partition outputs only while neither the partition pin nor the
  // partition's own pin register is low. After a short reset the partitions
  // still drive their old outputs for two cycles. Each column keeps its own
  // copy of the flag.
  (* keep *) always_ff @(posedge clk) west_live <= core_rst_n & partition_rst_n;
  (* keep *) always_ff @(posedge clk) east_live <= core_rst_n & partition_rst_n;

  a_copies_agree: assert property (@(posedge clk)
    1'b1 |=> west_rst_n == east_rst_n && west_live == east_live);

endmodule
