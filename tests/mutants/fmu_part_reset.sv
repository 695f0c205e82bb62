// Partition behind a reset that always lasts at least 16 clock edges, as the specification's reset length gives it.
module fmu_part_reset
  import fmu_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   ss_early_valid,
  input  logic                   ss_valid,
  input  logic [SET_W-1:0]       ss_data,
  input  logic                   rs_step,
  output logic                   rs_valid,
  output logic [COLOR_W-1:0]     rs_data,
  input  logic [COLOR_W-1:0]     cfg_clear_color,
  input  logic [15:0]            cfg_tol_bias,
  input  logic [3:0]             cfg_tol_shift,
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic                   bist_fail,
  output logic                   busy,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  // RESET STRETCH
  logic [3:0] hold_q;
  logic       held_n;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      hold_q <= 4'd15;
    end else if (hold_q != '0) begin
      hold_q <= hold_q - 4'd1;
    end
  end

  assign held_n = rst_n && hold_q == '0;

  fmu_part u_part (
    .clk_core        (clk_core),
    .rst_n           (held_n),
    .ss_early_valid  (ss_early_valid),
    .ss_valid        (ss_valid),
    .ss_data         (ss_data),
    .rs_step         (rs_step),
    .rs_valid        (rs_valid),
    .rs_data         (rs_data),
    .cfg_clear_color (cfg_clear_color),
    .cfg_tol_bias    (cfg_tol_bias),
    .cfg_tol_shift   (cfg_tol_shift),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .busy            (busy),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
