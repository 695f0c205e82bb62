// Revision field of the ID register, each bit driven by one of a tie-high and tie-low pair.
module fmu_revision (
  output logic [7:0] revision
);

  localparam logic [7:0] VALUE = 8'h02;

  // Both cells of a pair are kept and placed together, so that a change in metal alone
  // moves a bit's wire from one to the other.
  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    assign revision[b] = VALUE[b] ? high : low;
  end

endmodule
