// Top behind core and register resets that always last at least 16 edges of their own clocks.
module fmu_top_reset
  import fmu_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [LANES*SET_W-1:0]   in_data,
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [LANES*COLOR_W-1:0] out_data,
  input  logic                     clk_reg,
  input  logic                     rst_reg_n,
  input  logic                     reg_req,
  output logic                     reg_ack,
  input  logic                     reg_write,
  input  logic [7:0]               reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic [31:0]              reg_rdata,
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // RESET STRETCH
  logic [3:0] core_hold_q;
  logic [3:0] reg_hold_q;
  logic       core_held_n;
  logic       reg_held_n;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_hold_q <= 4'd15;
    end else if (core_hold_q != '0) begin
      core_hold_q <= core_hold_q - 4'd1;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_hold_q <= 4'd15;
    end else if (reg_hold_q != '0) begin
      reg_hold_q <= reg_hold_q - 4'd1;
    end
  end

  assign core_held_n = rst_core_n && core_hold_q == '0;
  assign reg_held_n  = rst_reg_n && reg_hold_q == '0;

  fmu u_fmu (
    .clk_core   (clk_core),
    .rst_core_n (core_held_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .clk_reg    (clk_reg),
    .rst_reg_n  (reg_held_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
