// fakeram_256x64 behavioural model
module fakeram_256x64 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [63:0]  wd_in,
  output reg [63:0]  rd_out
);

  reg [63:0] mem [0:255];

  // Read data is defined only in the cycle after a read, so a write or an
  // idle cycle leaves rd_out unknown.
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= 64'bx;
  end

endmodule
