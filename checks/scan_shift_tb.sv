// Scan shift bench for the partition and top netlists.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 78;
`else
  localparam int CHAINS = 8;
`endif
  localparam real HALF_PERIOD_NS = 5.0;   // shift clock of 10 ns on both clock ports
  localparam int  PREFIX         = 128;   // alternating, walking one and walking zero
  localparam int  MARGIN         = 256;   // shifts beyond the longest chain
  localparam int  MIN_CHECKED    = 64;
  localparam int  MAX_SHIFTS     = 1024;

  // DUT PORTS
  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  wire in_ready;
  wire out_valid;
  wire [255:0] out_data;
  wire reg_ack;
  wire [31:0] reg_rdata;

  fmu dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (1024'b0),
    .out_valid  (out_valid),
    .out_ready  (1'b0),
    .out_data   (out_data),
    .clk_reg    (clk),
    .rst_reg_n  (1'b1),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_write  (1'b0),
    .reg_addr   (8'b0),
    .reg_wdata  (32'b0),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  wire bist_done;
  wire bist_fail;
  wire busy;
  wire rs_valid;
  wire [31:0] rs_data;

  fmu_part dut (
    .clk_core        (clk),
    .rst_n           (1'b1),
    .ss_early_valid  (1'b0),
    .ss_valid        (1'b0),
    .ss_data         (128'b0),
    .rs_step         (1'b0),
    .rs_valid        (rs_valid),
    .rs_data         (rs_data),
    .cfg_clear_color (32'b0),
    .cfg_tol_bias    (16'b0),
    .cfg_tol_shift   (4'b0),
    .bist_start      (1'b0),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .busy            (busy),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  always #(HALF_PERIOD_NS) clk = ~clk;

  // CHAIN TABLE
  int length [CHAINS];
  bit invert [CHAINS];
  int shifts;

  task automatic read_table();
    string path;
    int    file;
    int    chain;
    int    flops;
    int    flip;
    int    seen;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    seen = 0;
    shifts = 0;
    while ($fscanf(file, "%d %d %d", chain, flops, flip) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1) begin
        $fatal(1, "bad line in %s: %0d %0d %0d", path, chain, flops, flip);
      end
      length[chain] = flops;
      invert[chain] = flip[0];
      seen++;
      if (flops + MARGIN > shifts) begin
        shifts = flops + MARGIN;
      end
    end
    $fclose(file);
    if (shifts > MAX_SHIFTS) begin
      $fatal(1, "a chain of %0d flops is longer than the bench takes", shifts - MARGIN);
    end
    if (seen != CHAINS) begin
      $fatal(1, "%s lists %0d chains, the netlist has %0d", path, seen, CHAINS);
    end
  endtask

  // PATTERN
  // Every chain gets the same prefix and then its own pseudo-random bits, so that two chains swapped
  // or shorted together differ after the prefix.
  localparam int PREFIX_ONES = 80;
  bit [MAX_SHIFTS-1:0] sent [CHAINS];
  bit [MAX_SHIFTS-1:0] seen_out [CHAINS];

  task automatic make_pattern();
    bit [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = '0;
      seen_out[chain] = '0;
      lfsr = 16'hACE1 ^ 16'(chain * 40503);
      if (lfsr == 0) begin
        lfsr = 16'h1;
      end
      for (int k = 0; k < MAX_SHIFTS; k++) begin
        if (k < 32) begin
          sent[chain][k] = (k % 2 == 1);
        end else if (k < 64) begin
          sent[chain][k] = (k == 48);
        end else if (k < PREFIX) begin
          sent[chain][k] = (k != 96);
        end else begin
          sent[chain][k] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
      if ($countones(sent[chain][PREFIX-1:0]) != PREFIX_ONES) begin
        $fatal(1, "chain %0d: the pattern prefix holds %0d ones", chain, $countones(sent[chain][PREFIX-1:0]));
      end
    end
  endtask

  // A value shifted in before edge k appears at scan_out after edge k + delay - 1.
  function automatic bit fits(int chain, int delay, bit flip, output int first_bad);
    first_bad = -1;
    for (int k = delay - 1; k < shifts; k++) begin
      if (seen_out[chain][k] !== (sent[chain][k - delay + 1] ^ flip)) begin
        first_bad = k;
        return 0;
      end
    end
    return 1;
  endfunction

  // SHIFT AND CHECK
  initial begin
    int failed;
    int first_bad;
    int other_bad;
    string found;

    read_table();
    make_pattern();

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = sent[chain][0];
    end
    for (int k = 0; k < shifts; k++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen_out[chain][k] = scan_out[chain];
        if (k + 1 < shifts) begin
          scan_in[chain] = sent[chain][k + 1];
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      // A pass also needs the neighbouring delays and the other polarity to fail, or the check is blind.
      if (fits(chain, length[chain], invert[chain], first_bad)) begin
        if (fits(chain, length[chain] - 1, invert[chain], other_bad) || fits(chain, length[chain] + 1, invert[chain], other_bad)
            || fits(chain, length[chain], !invert[chain], other_bad)) begin
          failed++;
          $display("CHAIN %0d length %0d invert %0d FAIL, the pattern also fits a neighbouring delay or polarity",
                   chain, length[chain], invert[chain]);
        end else begin
          $display("CHAIN %0d length %0d invert %0d PASS", chain, length[chain], invert[chain]);
        end
        continue;
      end
      failed++;
      found = "no delay";
      for (int delay = 1; delay + MIN_CHECKED <= shifts; delay++) begin
        if (fits(chain, delay, 1'b0, other_bad)) begin
          found = $sformatf("delay %0d without inversion", delay);
          break;
        end
        if (fits(chain, delay, 1'b1, other_bad)) begin
          found = $sformatf("delay %0d with inversion", delay);
          break;
        end
      end
      $display("CHAIN %0d length %0d invert %0d FAIL at shift %0d, the output fits %s",
               chain, length[chain], invert[chain], first_bad, found);
    end

    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
