module case_part (clk, d, q);
  input clk;
  input d;
  output q;

  wire c1;
  wire c2;
  wire c3;
  wire c4;
  wire c5;
  wire c6;
  wire n1;
  wire n2;

  BUFx2_ASAP7_75t_R clock_1 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_R clock_2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_R clock_3 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_R clock_4 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_R clock_5 (.A(c4), .Y(c5));
  BUFx2_ASAP7_75t_R clock_6 (.A(c5), .Y(c6));
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_R invert (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R second (.CLK(c6), .D(n2), .QN(q));
endmodule
