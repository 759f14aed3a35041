// ASAP7 clock gate latch
module asap7_icg_latch (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;

  reg IQ;

  // Transparent while CLK is low. An unknown CLK keeps IQ only where the
  // latch input already equals it.
  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      IQ = ENA | SE;
    else if (CLK !== 1'b1 && IQ !== (ENA | SE))
      IQ = 1'bx;

  assign GCLK = CLK & IQ;
endmodule
