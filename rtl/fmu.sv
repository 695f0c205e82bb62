// The fragment merger: intake, crossbar, eight partitions, output collection and register port.
module fmu
  import fmu_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic                   clk_core,
  input  logic                   rst_core_n,

  // SAMPLE-SET STREAM
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [LANES*SET_W-1:0] in_data,

  // RESOLVE STREAM
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [LANES*COLOR_W-1:0] out_data,

  // REGISTER PORT
  input  logic                   clk_reg,
  input  logic                   rst_reg_n,
  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,

  // TEST
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int LANE_COPIES = 4;   // drivers of each lane's intake entry select

  // CLOCKS AND RESETS
  logic core_sync_n;
  logic core_rst_n;
  logic intake_clk;
  logic collect_clk;
  logic [PARTITIONS-1:0] part_clk;

  // REGISTER PORT
  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        start_flush;
  logic        start_bist;
  logic        settings_write;
  logic [COLOR_W-1:0] clear_color;
  logic [15:0] tol_bias;
  logic [3:0]  tol_shift;

  // SEQUENCER
  logic accept;
  logic accept_next;
  logic sequence_on;
  logic resolving;
  logic flush_busy;
  logic bist_busy;
  logic step_issue;
  logic rs_step;
  logic bist_start;
  logic [PARTITIONS-1:0] status_done;
  logic [PARTITIONS-1:0] status_fail;

  // DATA PATH
  logic                                  intake_ready;
  logic                                  intake_empty;
  logic [1:0]                            intake_held;
  logic [1:0][LANES-1:0][PARTITIONS-1:0] request;
  logic                                  head;
  logic [1:0][LANES*SET_W-1:0]           entry_data;
  logic [1:0][LANES-1:0]                 granted;
  logic [PARTITIONS-1:0][LANES-1:0]      grant_lane;
  logic [PARTITIONS-1:0]                 grant_valid;
  logic [PARTITIONS-1:0]                 early_valid;
  logic [LANES-1:0][LANE_COPIES-1:0]     lane_entry;
  logic [PARTITIONS-1:0]                 ss_valid;
  logic [PARTITIONS-1:0][SET_W-1:0]      ss_data;
  logic                                  out_valid_q;
  logic                                  credit;
  logic                                  collect_empty;

  // PARTITION STATUS
  logic [PARTITIONS-1:0]                 part_busy;
  logic [PARTITIONS-1:0]                 part_bist_done;
  logic [PARTITIONS-1:0]                 part_bist_fail;
  logic [PARTITIONS-1:0]                 part_rs_valid;
  logic [PARTITIONS-1:0][COLOR_W-1:0]    part_rs_data;
  logic [PARTITIONS-1:0]                 bist_done;
  logic [PARTITIONS-1:0]                 bist_fail;
  logic [PARTITIONS-1:0]                 branch_enable;
  logic                                  partitions_idle;

  // RESET
  fmu_reset u_reset (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .core_sync_n (core_sync_n),
    .core_rst_n  (core_rst_n)
  );

  // REGISTER PORT
  fmu_reg_side u_reg_side (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .rst_core_n (rst_core_n),
    .scan_mode  (scan_mode),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .req_q      (req_q),
    .write_q    (write_q),
    .addr_q     (addr_q),
    .wdata_q    (wdata_q),
    .core_done  (core_done),
    .core_rdata (core_rdata)
  );

  fmu_core_regs u_core_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .req_q          (req_q),
    .write_q        (write_q),
    .addr_q         (addr_q),
    .wdata_q        (wdata_q),
    .done_q         (core_done),
    .rdata_q        (core_rdata),
    .sequence_busy  (!accept),
    .intake_held    (intake_held),
    .flush_busy     (flush_busy),
    .bist_busy      (bist_busy),
    .bist_done      (status_done),
    .bist_fail      (status_fail),
    .start_flush    (start_flush),
    .start_bist     (start_bist),
    .settings_write (settings_write),
    .clear_color    (clear_color),
    .tol_bias       (tol_bias),
    .tol_shift      (tol_shift)
  );

  // SEQUENCER
  fmu_sequencer u_sequencer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .start_flush   (start_flush),
    .start_bist    (start_bist),
    .drained       (intake_empty & partitions_idle),
    .credit        (credit),
    .collect_empty (collect_empty),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .accept        (accept),
    .accept_next   (accept_next),
    .sequence_on   (sequence_on),
    .resolving     (resolving),
    .flush_busy    (flush_busy),
    .bist_busy     (bist_busy),
    .step_issue    (step_issue),
    .rs_step       (rs_step),
    .bist_start    (bist_start),
    .status_done   (status_done),
    .status_fail   (status_fail)
  );

  // CLOCK GATES
  // The intake and grant stages stop only while a resolve or BIST run holds the intake empty.
  // The collection runs for the resolve and for a reset, which clears its output register.
  fmu_clock_gate u_gate_intake (
    .clk         (clk_core),
    .enable      (!sequence_on),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  fmu_clock_gate u_gate_collect (
    .clk         (clk_core),
    .enable      (resolving | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  // INTAKE AND ARBITER
  fmu_intake u_intake (
    .clk         (intake_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .accept_next (accept_next),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .ready       (intake_ready),
    .granted     (granted),
    .request     (request),
    .head        (head),
    .entry_data  (entry_data),
    .held        (intake_held),
    .empty       (intake_empty)
  );

  // The core synchronizer holds in_ready low from the first moment of a reset. The ready flop
  // itself is reset by the registered reset, so it rises only once the intake is running.
  assign in_ready = intake_ready & core_sync_n;

  fmu_arbiter #(
    .LANE_COPIES (LANE_COPIES)
  ) u_arbiter (
    .clk         (intake_clk),
    .rst_n       (core_rst_n),
    .request     (request),
    .head        (head),
    .granted     (granted),
    .grant_lane  (grant_lane),
    .grant_valid (grant_valid),
    .early_valid (early_valid),
    .lane_entry  (lane_entry)
  );

  // CROSSBAR AND TRANSPORT
  fmu_crossbar #(
    .LANE_COPIES (LANE_COPIES)
  ) u_crossbar (
    .part_clk    (part_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .entry_data  (entry_data),
    .lane_entry  (lane_entry),
    .grant_lane  (grant_lane),
    .grant_valid (grant_valid),
    .ss_valid    (ss_valid),
    .ss_data     (ss_data)
  );

  // PARTITION ACTIVITY
  fmu_activity u_activity (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .grant_valid    (grant_valid),
    .settings_write (settings_write),
    .sequence_on    (sequence_on),
    .part_busy      (part_busy),
    .part_bist_done (part_bist_done),
    .part_bist_fail (part_bist_fail),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .branch_enable  (branch_enable),
    .idle           (partitions_idle)
  );

  // PARTITIONS
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_part
    fmu_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (branch_enable[p]),
      .test_enable (scan_en),
      .gated_clk   (part_clk[p])
    );

    fmu_part u_part (
      .clk_core        (part_clk[p]),
      .rst_n           (core_rst_n),
      .ss_early_valid  (early_valid[p]),
      .ss_valid        (ss_valid[p]),
      .ss_data         (ss_data[p]),
      .rs_step         (rs_step),
      .rs_valid        (part_rs_valid[p]),
      .rs_data         (part_rs_data[p]),
      .cfg_clear_color (clear_color),
      .cfg_tol_bias    (tol_bias),
      .cfg_tol_shift   (tol_shift),
      .bist_start      (bist_start),
      .bist_done       (part_bist_done[p]),
      .bist_fail       (part_bist_fail[p]),
      .busy            (part_busy[p]),
      .scan_en         (scan_en),
      .scan_mode       (scan_mode),
      .scan_in         (scan_in[p*PART_CHAINS +: PART_CHAINS]),
      .scan_out        (scan_out[p*PART_CHAINS +: PART_CHAINS])
    );
  end

  // OUTPUT COLLECTION
  fmu_collect u_collect (
    .clk         (collect_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .rs_valid    (part_rs_valid),
    .rs_data     (part_rs_data),
    .step_issue  (step_issue),
    .out_ready   (out_ready),
    .out_valid_q (out_valid_q),
    .out_data_q  (out_data),
    .credit      (credit),
    .empty       (collect_empty)
  );

  assign out_valid = out_valid_q & core_sync_n;

  // TOP SCAN CHAINS
  // The top's own chains are stitched in the layout, so their outputs are tied off here.
  assign scan_out[SCAN_CHAINS-1:PARTITIONS*PART_CHAINS] = '0;

endmodule
