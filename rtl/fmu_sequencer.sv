// Flush and BIST sequencing for all partitions in lockstep.
module fmu_sequencer
  import fmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start_flush,
  input  logic                  start_bist,
  input  logic                  drained,         // intake, grants and partitions empty
  input  logic                  credit,          // room in the collection for one more result
  input  logic                  collect_empty,   // every result of the resolve has left
  input  logic [PARTITIONS-1:0] bist_done,       // registered at the top
  input  logic [PARTITIONS-1:0] bist_fail,

  output logic                  accept,          // the intake may take beats
  output logic                  accept_next,     // accept after the next edge
  output logic                  sequence_on,     // resolve or BIST run, all partitions clocked
  output logic                  resolving,
  output logic                  flush_busy,
  output logic                  bist_busy,
  output logic                  step_issue,      // rs_step at the next edge
  output logic                  rs_step,
  output logic                  bist_start,
  output logic [PARTITIONS-1:0] status_done,
  output logic [PARTITIONS-1:0] status_fail
);

  logic                  idle_q;
  logic                  idle_d;
  logic                  flush_drain_q;
  logic                  resolve_q;
  logic                  bist_drain_q;
  logic                  bist_run_q;
  logic [7:0]            steps_q;          // resolve steps issued, 0 to 128
  logic                  issue;
  logic                  resolve_end;
  logic [PARTITIONS-1:0] cleared_q;        // BIST_DONE seen low since the start
  logic [PARTITIONS-1:0] finished;
  logic [4:0]            state_flags;

  // STATE
  assign issue       = resolve_q & !steps_q[7] & credit;
  assign resolve_end = resolve_q & steps_q[7] & !rs_step & collect_empty;
  assign finished    = cleared_q & bist_done;

  always_comb begin
    idle_d = idle_q;
    if (idle_q && (start_flush || start_bist)) begin
      idle_d = 1'b0;
    end
    if (resolve_end || (bist_run_q && (&finished))) begin
      idle_d = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q        <= 1'b1;
      flush_drain_q <= 1'b0;
      resolve_q     <= 1'b0;
      bist_drain_q  <= 1'b0;
      bist_run_q    <= 1'b0;
    end else begin
      idle_q <= idle_d;
      if (idle_q && start_flush) begin
        flush_drain_q <= 1'b1;
      end
      if (idle_q && start_bist) begin
        bist_drain_q <= 1'b1;
      end
      if (flush_drain_q && drained) begin
        flush_drain_q <= 1'b0;
        resolve_q     <= 1'b1;
      end
      if (resolve_end) begin
        resolve_q <= 1'b0;
      end
      if (bist_drain_q && drained) begin
        bist_drain_q <= 1'b0;
        bist_run_q   <= 1'b1;
      end
      if (bist_run_q && (&finished)) begin
        bist_run_q <= 1'b0;
      end
    end
  end

  // RESOLVE STEPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps_q <= '0;
      rs_step <= 1'b0;
    end else begin
      rs_step <= issue;
      if (flush_drain_q) begin
        steps_q <= '0;
      end else if (issue) begin
        steps_q <= steps_q + 8'd1;
      end
    end
  end

  // BIST START AND STATUS
  // A partition still shows the done level of its previous run for a few cycles after the
  // start, so a partition counts as finished only once its done has been seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start  <= 1'b0;
      cleared_q   <= '0;
      status_done <= '0;
      status_fail <= '0;
    end else begin
      bist_start <= bist_drain_q & drained;
      if (start_bist) begin
        cleared_q   <= '0;
        status_done <= '0;
        status_fail <= '0;
      end else if (bist_run_q) begin
        cleared_q   <= cleared_q | ~bist_done;
        status_done <= finished;
        status_fail <= finished & bist_fail;
      end
    end
  end

  // OUTPUTS
  assign step_issue  = issue;
  assign accept      = idle_q;
  assign accept_next = idle_d;
  assign sequence_on = resolve_q | bist_run_q;
  assign resolving   = resolve_q;
  assign flush_busy  = flush_drain_q | resolve_q;
  assign bist_busy   = bist_drain_q | bist_run_q;

  // CHECKS
  assign state_flags = {idle_q, flush_drain_q, resolve_q, bist_drain_q, bist_run_q};

  a_start_when_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(start_flush | start_bist) || idle_q);
  a_one_state:       assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                      (state_flags != '0) && ((state_flags & (state_flags - 1'b1)) == '0));

  // A partition may show the done level of its last run, so it is cleared only after a low done.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_cleared_check
    a_cleared_after_low: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                          $rose(cleared_q[p]) |-> $past(bist_run_q && !bist_done[p]));
  end

endmodule
