// fakeregfile_64x64 behavioural model
module fakeregfile_64x64 (
  input              rclk,
  input              ren_in,
  input      [5:0]   raddr_in,
  output reg [63:0]  rdata_out,
  input              wclk,
  input              wen_in,
  input      [5:0]   waddr_in,
  input      [63:0]  wdata_in,
  input      [63:0]  wmask_in
);

  reg [63:0] mem [0:63];

  // write only the bits whose mask is 1
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Bits written at the same edge as they are read come out unknown, and so
  // does the whole word after a cycle without a read.
  always @(posedge rclk) begin
    if (!ren_in)
      rdata_out <= 64'bx;
    else if (wen_in && waddr_in == raddr_in)
      rdata_out <= (mem[raddr_in] & ~wmask_in) | (64'bx & wmask_in);
    else
      rdata_out <= mem[raddr_in];
  end

endmodule
