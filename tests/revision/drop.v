// A queueing partition netlist of the drop revision, cut to a few cells
module xbar_queue (clk, d, q);
  input clk;
  input d;
  output [1:0] q;
  SDFHx1_ASAP7_75t_L \drop_count[0]$_SDFF_PN0_  (.CLK(clk), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L \g_leaf[1].drop_count[15]$_SDFF_PN0_  (.CLK(clk), .D(d), .QN(q[1]));
endmodule
