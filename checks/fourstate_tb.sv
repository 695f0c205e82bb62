// Four-state benches that look for unknown outputs once the resets have been applied.
`timescale 1ns/1ps

module fourstate_tb;
  import fmu_pkg::*;

  localparam real CORE_PERIOD  = 0.909;
  localparam real REG_PERIOD   = 5.0;
  localparam real RESET_LENGTH = 20.0;          // the specification's minimum for each reset
  localparam int  IDLE_CYCLES  = 100;
  localparam int  TILE_BEATS   = PIXELS;
  localparam int  EVENT_BEATS  = 40;            // beats of a flush taken before the reset event
  localparam int  SHOWN        = 20;            // unknown values printed before the rest are only counted
  localparam real TIME_LIMIT   = 40000.0;
  localparam logic [31:0] ID_READ = {ID_PRODUCT, 8'h02};   // the base carries revision 2 in its tie cells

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
  // reset too, from the first falling edge. The register port's outputs are read from the end
  // of the power-up reset on, through later resets of either domain.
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

  int failures = 0;

  task automatic read_id();
    logic [31:0] read_data;
    register_access(1'b0, REG_ID, '0, read_data);
    if (read_data !== ID_READ) begin
      $display("ID read %h, expected %h", read_data, ID_READ);
      failures++;
    end
  endtask

  // SAMPLE SETS
  function automatic logic [SET_W-1:0] sample_set(int partition, int pixel, int depth, logic [31:0] color);
    logic [SET_W-1:0] set;
    set = '0;
    set[9:0] = 10'(pixel * PARTITIONS + partition);
    set[33:10] = 24'(depth);
    set[87:66] = 22'(partition + 1);
    set[95:88] = 8'hFF;
    set[127:96] = color;
    return set;
  endfunction

  // One set to each partition at pixel 5, so that the first flush resolves records.
  task automatic offer_beat();
    @(negedge clk_core);
    in_valid = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      in_data[lane*SET_W +: SET_W] = sample_set(lane, 5, 1000 + lane, 32'h8040_2010 + lane);
    end
    do begin
      @(posedge clk_core);
    end while (in_ready !== 1'b1);
    @(negedge clk_core);
    in_valid = 1'b0;
    in_data = '0;
  endtask

  // FLUSH
  task automatic start_flush();
    logic [31:0] read_data;
    register_access(1'b1, REG_CTRL, 32'h1, read_data);
  endtask

  task automatic wait_beats(int first, int count, string name);
    fork
      wait (beats - first >= count);
      repeat (4 * TILE_BEATS) @(negedge clk_core);
    join_any
    disable fork;
    if (beats - first < count) begin
      $display("%s returned %0d beats, expected %0d", name, beats - first, count);
      failures++;
    end
  endtask

  task automatic flush(string name);
    int first;
    first = beats;
    start_flush();
    wait_beats(first, TILE_BEATS, name);
    repeat (4) @(negedge clk_core);
    if (beats - first > TILE_BEATS) begin
      $display("%s returned %0d beats, expected %0d", name, beats - first, TILE_BEATS);
      failures++;
    end
  endtask

  // RESET EVENTS
  // Each comes in the middle of a flush. A core reset meets a register read that is held through
  // it, and a register port reset meets a read before its acknowledge, which is then dropped.
  task automatic core_event();
    logic [31:0] read_data;
    @(negedge clk_reg);
    reg_write = 1'b0;
    reg_addr = REG_ID;
    reg_req = 1'b1;
    #1.0;
    rst_core_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge clk_reg);
    read_data = reg_rdata;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    if (read_data !== ID_READ) begin
      $display("ID read held through the core reset returned %h", read_data);
      failures++;
    end
  endtask

  task automatic reg_event(int flush_first);
    @(negedge clk_reg);
    reg_write = 1'b0;
    reg_addr = REG_STATUS;
    reg_req = 1'b1;
    @(negedge clk_reg);
    #1.0;
    if (reg_ack !== 1'b0) begin
      $display("STATUS read acknowledged before the register port reset");
      failures++;
    end
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    #(RESET_LENGTH);
    rst_reg_n = 1'b1;
    read_id();
    wait_beats(flush_first, TILE_BEATS, "flush through the register port reset");
  endtask

  task automatic both_event();
    @(negedge clk_reg);
    #1.0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    read_id();
  endtask

  // SEQUENCE
  string reset_event;
  int    flush_first;

  initial begin
    if (!$value$plusargs("reset=%s", reset_event)) begin
      reset_event = "both";
    end
    if (reset_event != "both" && reset_event != "core" && reset_event != "reg") begin
      $error("unknown reset event %s", reset_event);
      $finish;
    end

    // POWER-UP
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    core_out_of_reset = 1'b1;
    @(negedge clk_reg);
    reg_out_of_reset = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk_core);
    read_id();
    offer_beat();
    flush("first flush");

    // RESET EVENT
    flush_first = beats;
    start_flush();
    wait_beats(flush_first, EVENT_BEATS, "flush before the reset event");
    case (reset_event)
      "core": core_event();
      "reg":  reg_event(flush_first);
      "both": both_event();
    endcase
    repeat (IDLE_CYCLES) @(negedge clk_core);
    flush("flush after the reset event");

    repeat (IDLE_CYCLES) @(negedge clk_core);

    $display("checked %0d core and %0d register cycles, %0d resolved beats, %0d unknown values (reset event %s)",
             core_checks, reg_checks, beats, unknown, reset_event);
    if (unknown > 0 || failures > 0) begin
      $error("FOURSTATE FAIL");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

  // A handshake that waits on an unknown acknowledge would otherwise never end.
  initial begin
    #(TIME_LIMIT);
    $display("time limit of %0.0f ns reached, %0d unknown values", TIME_LIMIT, unknown);
    $error("FOURSTATE FAIL");
    $finish;
  end

endmodule

module fourstate_part_tb;
  import fmu_pkg::*;

  localparam real CORE_PERIOD  = 0.909;
  localparam int  RESET_CYCLES = 22;            // the top holds the partition's reset this long at least
  localparam int  IDLE_CYCLES  = 100;
  localparam int  SETS         = 16;
  localparam int  BIST_LIMIT   = 2000;
  localparam int  SHOWN        = 20;
  localparam real TIME_LIMIT   = 20000.0;

  // PORTS
  logic                   clk_core = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   ss_early_valid = 1'b0;
  logic                   ss_valid = 1'b0;
  logic [SET_W-1:0]       ss_data = '0;
  logic                   rs_step = 1'b0;
  logic                   rs_valid;
  logic [COLOR_W-1:0]     rs_data;
  logic [COLOR_W-1:0]     cfg_clear_color = 32'h2040_6080;
  logic [15:0]            cfg_tol_bias = 16'd4;
  logic [3:0]             cfg_tol_shift = 4'd2;
  logic                   bist_start = 1'b0;
  logic                   bist_done;
  logic                   bist_fail;
  logic                   busy;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [PART_CHAINS-1:0] scan_in = '0;
  logic [PART_CHAINS-1:0] scan_out;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  fmu_part dut (.*);

  // CHECKS
  // The partition takes its reset through one more register, so its outputs are read from the
  // release of rst_n on.
  int unknown = 0;
  int core_checks = 0;
  int beats = 0;
  int failures = 0;
  bit out_of_reset = 1'b0;

  task automatic note_unknown(string name, string value);
    unknown++;
    if (unknown <= SHOWN) begin
      $display("X %0.3f ns %s = %s", $realtime, name, value);
    end
  endtask

  always @(negedge clk_core) begin
    if (out_of_reset) begin
      core_checks++;
      if ($isunknown(rs_valid)) note_unknown("rs_valid", $sformatf("%h", rs_valid));
      if ($isunknown(bist_done)) note_unknown("bist_done", $sformatf("%h", bist_done));
      if ($isunknown(bist_fail)) note_unknown("bist_fail", $sformatf("%h", bist_fail));
      if ($isunknown(busy)) note_unknown("busy", $sformatf("%h", busy));
      if (rs_valid === 1'b1) begin
        beats++;
        if ($isunknown(rs_data)) note_unknown("rs_data", $sformatf("%h", rs_data));
      end
    end
  end

  // MERGES
  // ss_early_valid leads each set by one cycle, as the top's arbiter drives it.
  task automatic merge(int pixel, int depth, logic [7:0] coverage, logic [31:0] color);
    @(negedge clk_core);
    ss_early_valid = 1'b1;
    @(negedge clk_core);
    ss_early_valid = 1'b0;
    ss_valid = 1'b1;
    ss_data = '0;
    ss_data[9:0] = 10'(pixel * PARTITIONS);
    ss_data[33:10] = 24'(depth);
    ss_data[87:66] = 22'(pixel + 1);
    ss_data[95:88] = coverage;
    ss_data[127:96] = color;
    @(negedge clk_core);
    ss_valid = 1'b0;
    ss_data = '0;
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk_core);
      cycles++;
    end while (busy !== 1'b0 && cycles < IDLE_CYCLES);
    repeat (4) @(negedge clk_core);
  endtask

  // RESOLVE
  // One step a cycle, as the top's sequencer issues them with credit to spare.
  task automatic resolve(string name);
    int first;
    first = beats;
    for (int step = 0; step < PIXELS; step++) begin
      @(negedge clk_core);
      rs_step = 1'b1;
    end
    @(negedge clk_core);
    rs_step = 1'b0;
    repeat (2 * RS_LATENCY + 4) @(negedge clk_core);
    if (beats - first != PIXELS) begin
      $display("%s returned %0d results, expected %0d", name, beats - first, PIXELS);
      failures++;
    end
  endtask

  // BIST
  task automatic bist();
    int cycles;
    @(negedge clk_core);
    bist_start = 1'b1;
    @(negedge clk_core);
    bist_start = 1'b0;
    cycles = 0;
    repeat (8) @(negedge clk_core);
    while (bist_done !== 1'b1 && cycles < BIST_LIMIT) begin
      @(negedge clk_core);
      cycles++;
    end
    if (bist_done !== 1'b1 || bist_fail !== 1'b0) begin
      $display("BIST ended with done %b and fail %b", bist_done, bist_fail);
      failures++;
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_n = 1'b1;
    out_of_reset = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk_core);

    // Merges into register files that were never written
    for (int k = 0; k < SETS; k++) begin
      merge(k % 8, 2000 + 100 * k, 8'h0F << (k / 8 * 4), 32'h1020_3040 + k);
    end
    wait_idle();
    resolve("first resolve");
    wait_idle();

    bist();
    wait_idle();
    resolve("resolve after BIST");
    wait_idle();

    $display("checked %0d core cycles, %0d resolved beats, %0d unknown values", core_checks, beats, unknown);
    if (unknown > 0 || failures > 0) begin
      $error("FOURSTATE FAIL");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $display("time limit of %0.0f ns reached, %0d unknown values", TIME_LIMIT, unknown);
    $error("FOURSTATE FAIL");
    $finish;
  end

endmodule
