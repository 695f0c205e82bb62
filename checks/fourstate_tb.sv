// Four-state bench that looks for unknown outputs once both resets have been applied.
`timescale 1ns/1ps

module fourstate_tb;
  import fmu_pkg::*;

  localparam real CORE_PERIOD  = 0.909;
  localparam real REG_PERIOD   = 5.0;
  localparam real RESET_LENGTH = 20.0;          // the specification's minimum for each reset
  localparam int  IDLE_CYCLES  = 100;
  localparam int  TILE_BEATS   = PIXELS;
  localparam int  SHOWN        = 20;            // unknown values printed before the rest are only counted

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(REG_PERIOD / 2) clk_reg = !clk_reg;

  // PORTS
  logic                     in_valid = 1'b0;
  logic                     in_ready;
  logic [LANES*SET_W-1:0]   in_data = '0;
  logic                     out_valid;
  logic                     out_ready = 1'b1;
  logic [LANES*COLOR_W-1:0] out_data;
  logic                     reg_req = 1'b0;
  logic                     reg_ack;
  logic                     reg_write = 1'b0;
  logic [7:0]               reg_addr = '0;
  logic [31:0]              reg_wdata = '0;
  logic [31:0]              reg_rdata;
  logic                     scan_en = 1'b0;
  logic                     scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]   scan_in = '0;
  logic [SCAN_CHAINS-1:0]   scan_out;

  fmu dut (.*);

  // CHECKS
  // Outputs are read at the falling edge of their clock, half a period after they change. Data
  // outputs count only while qualified, except reg_rdata, which a reset clears. scan_out is left
  // out, since in functional mode it shows chain flops that have no reset.
  int  unknown = 0;
  int  core_checks = 0;
  int  reg_checks = 0;
  int  beats = 0;
  bit  core_out_of_reset = 1'b0;
  bit  reg_out_of_reset = 1'b0;

  task automatic note_unknown(string name, string value);
    unknown++;
    if (unknown <= SHOWN) begin
      $display("X %0.3f ns %s = %s", $realtime, name, value);
    end
  endtask

  // in_ready and out_valid fall at once when the core reset is asserted, so they are read in
  // reset too, from the first falling edge.
  always @(negedge clk_core) begin
    core_checks++;
    if ($isunknown(in_ready)) note_unknown("in_ready", $sformatf("%h", in_ready));
    if ($isunknown(out_valid)) note_unknown("out_valid", $sformatf("%h", out_valid));
    if (core_out_of_reset && out_valid === 1'b1) begin
      if ($isunknown(out_data)) note_unknown("out_data", $sformatf("%h", out_data));
    end
    if (out_valid === 1'b1 && out_ready) begin
      beats++;
    end
  end

  always @(negedge clk_reg) begin
    if (reg_out_of_reset) begin
      reg_checks++;
      if ($isunknown(reg_ack)) note_unknown("reg_ack", $sformatf("%h", reg_ack));
      if ($isunknown(reg_rdata)) note_unknown("reg_rdata", $sformatf("%h", reg_rdata));
    end
  end

  // REGISTER ACCESS
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge clk_reg);
    read_data = reg_rdata;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  // SEQUENCE
  logic [31:0] read_data;
  int          failures = 0;

  initial begin
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    core_out_of_reset = 1'b1;
    @(negedge clk_reg);
    reg_out_of_reset = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk_core);

    register_access(1'b0, REG_ID, '0, read_data);
    if (read_data !== ID_VALUE) begin
      $display("ID read %h, expected %h", read_data, ID_VALUE);
      failures++;
    end

    // An empty tile resolves to the clear colour in every beat.
    register_access(1'b1, REG_CTRL, 32'h1, read_data);
    fork
      wait (beats == TILE_BEATS);
      repeat (4 * TILE_BEATS) @(negedge clk_core);
    join_any
    disable fork;
    if (beats != TILE_BEATS) begin
      $display("flush returned %0d beats, expected %0d", beats, TILE_BEATS);
      failures++;
    end

    repeat (IDLE_CYCLES) @(negedge clk_core);

    $display("checked %0d core and %0d register cycles, %0d resolved beats, %0d unknown values",
             core_checks, reg_checks, beats, unknown);
    if (unknown > 0 || failures > 0) begin
      $error("FOURSTATE FAIL");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
