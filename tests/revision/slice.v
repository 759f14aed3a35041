// A slice netlist: no queueing partition in it
module xbar_slice (clk, d, q);
  input clk;
  input d;
  output q;
  DFFHQNx1_ASAP7_75t_L \drop_count[0]$_SDFF_PN0_  (.CLK(clk), .D(d), .QN(q));
endmodule
