module fmu_part (a, b, y);
  input a;
  input b;
  output y;

  wire n1;
  wire n2;

  TAPCELL_ASAP7_75t_R tap_1 ();
  NAND2xp33_ASAP7_75t_SL gate_1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL gate_2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R gate_3 (.A(n2), .Y(y));
endmodule
