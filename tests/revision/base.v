// A queueing partition netlist of the base revision, cut to a few cells
module xbar_queue (clk, d, q);
  input clk;
  input d;
  output q;
  DFFHQNx1_ASAP7_75t_L \u_count.value[0]$_DFF_P_  (.CLK(clk), .D(d), .QN(q));
endmodule
