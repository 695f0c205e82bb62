module case_top (clk, d, q);
  input clk;
  input d;
  output [1:0] q;

  wire launch;
  wire [1:0] back;

  DFFHQNx1_ASAP7_75t_R source (.CLK(clk), .D(d), .QN(launch));
  case_part \g_part[0].u_part  (.clk(clk), .d(launch), .q(back[0]));
  case_part \g_part[1].u_part  (.clk(clk), .d(launch), .q(back[1]));
  DFFHQNx1_ASAP7_75t_R \sink[0]  (.CLK(clk), .D(back[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \sink[1]  (.CLK(clk), .D(back[1]), .QN(q[1]));
endmodule
