// Core reset synchronizer and the registered reset shared by the top and the partitions.
module fmu_reset (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_mode,
  output logic core_sync_n,   // asserts at once, releases after two edges
  output logic core_rst_n     // one stage later, synchronous reset of the core logic
);

  fmu_reset_sync u_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_sync_n)
  );

  always_ff @(posedge clk_core) begin
    core_rst_n <= core_sync_n;
  end

endmodule
