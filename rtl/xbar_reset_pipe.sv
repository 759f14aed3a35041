// Reset pipeline
module xbar_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n,
  output logic partition_rst_n,
  output logic partition_live
);

  // sample the pin and carry it on
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    partition_rst_n <= core_rst_n;
  end

  // Trust partition outputs only while neither the partition pin nor the
  // partition's own pin register is low. After a short reset the partitions
  // still drive their old outputs for two cycles.
  always_ff @(posedge clk) begin
    partition_live <= core_rst_n & partition_rst_n;
  end

endmodule
