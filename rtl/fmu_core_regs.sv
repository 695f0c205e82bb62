// Register file in the core domain and the core half of the register handshake.
module fmu_core_regs
  import fmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // FROM THE REGISTER SIDE
  input  logic                  req_q,
  input  logic                  write_q,
  input  logic [7:0]            addr_q,
  input  logic [31:0]           wdata_q,
  output logic                  done_q,
  output logic [31:0]           rdata_q,

  // SEQUENCER
  input  logic                  sequence_busy,   // flush or BIST in progress, writes wait
  input  logic [1:0]            intake_held,     // intake entries that hold lanes not yet granted
  input  logic                  flush_busy,
  input  logic                  bist_busy,
  input  logic [PARTITIONS-1:0] bist_done,
  input  logic [PARTITIONS-1:0] bist_fail,
  output logic                  start_flush,
  output logic                  start_bist,
  output logic                  settings_write,

  // SETTINGS
  output logic [COLOR_W-1:0]    clear_color,
  output logic [15:0]           tol_bias,
  output logic [3:0]            tol_shift
);

  logic        req_seen;
  logic        pending_q;
  logic        write_s;
  logic [7:0]  addr_s;
  logic [31:0] wdata_s;
  logic        perform;
  logic        tol_access;
  logic        tol_wait;
  logic        tol_seen_q;
  logic        tol_clear;
  logic [1:0]  older_q;
  logic        do_write;
  logic [31:0] read_value;

  // REQUEST CROSSING
  fmu_sync u_req_sync (
    .clk      (clk),
    .async_in (req_q),
    .sync_out (req_seen)
  );

  // HANDSHAKE
  // Address, data and write flag are held by the protocol, so they are copied once when the
  // request is first seen. A held write then never samples pins that a register-port reset
  // is clearing.
  assign perform  = pending_q & req_seen & (!write_s | !sequence_busy) & (!tol_access | tol_clear);
  assign do_write = perform & write_s;

  // TOLERANCE WRITE
  // A partition takes the tolerance into its P0 register with a sample set, two edges after the
  // set's grant. A set accepted before the write may still wait in the intake, or be on its way to
  // P0, when the write is seen here, so a DEPTH_TOL write waits for those sets alone and the stream
  // goes on. At the first edge of the wait, older_q marks each intake entry that holds lanes not yet
  // granted. A mark clears at the edge after its entry holds none, which is no later than the edge
  // that can write the entry again, so a beat accepted later is never waited for. The write is
  // performed in the first cycle with no mark left, never in the first cycle of the wait, so the new
  // value is registered no earlier than the P0 edge of the last marked lane or of any lane granted
  // before the wait, and P0 takes the old one. The marked lanes are granted within 16 cycles (two
  // beats, eight lanes a partition at most), so the write is performed at most 17 cycles after a
  // write to another register would be.
  assign tol_access = write_s & (addr_s == REG_DEPTH_TOL);
  assign tol_wait   = pending_q & req_seen & tol_access;
  assign tol_clear  = tol_seen_q & (older_q == '0);

  always_ff @(posedge clk) begin
    if (!rst_n || !tol_wait) begin
      tol_seen_q <= 1'b0;
      older_q    <= '0;
    end else begin
      tol_seen_q <= 1'b1;
      older_q    <= (tol_seen_q ? older_q : 2'b11) & intake_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      done_q    <= 1'b0;
    end else begin
      if (!pending_q && !done_q && req_seen) begin
        pending_q <= 1'b1;
      end else if (pending_q && !req_seen) begin
        pending_q <= 1'b0;
      end else if (perform) begin
        pending_q <= 1'b0;
        done_q    <= 1'b1;
      end else if (done_q && !req_seen) begin
        done_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pending_q && !done_q && req_seen) begin
      write_s <= write_q;
      addr_s  <= addr_q;
      wdata_s <= wdata_q;
    end
  end

  // REVISION
  logic [7:0] revision;

  fmu_revision u_revision (
    .revision (revision)
  );

  // READ DATA
  always_comb begin
    read_value = '0;
    case (addr_s)
      REG_ID:        read_value = {ID_PRODUCT, revision};
      REG_STATUS:    read_value = {8'h00, bist_fail, bist_done, 6'h00, bist_busy, flush_busy};
      REG_CLEAR:     read_value = clear_color;
      REG_DEPTH_TOL: read_value = {12'h000, tol_shift, tol_bias};
      default:       read_value = '0;
    endcase
  end

  // Held unreset while done is high, the register side samples it after done crosses.
  always_ff @(posedge clk) begin
    if (perform && !write_s) begin
      rdata_q <= read_value;
    end
  end

  // WRITES
  assign start_flush    = do_write & (addr_s == REG_CTRL) & wdata_s[0];
  assign start_bist     = do_write & (addr_s == REG_CTRL) & wdata_s[1] & !wdata_s[0];
  assign settings_write = do_write & ((addr_s == REG_CLEAR) | (addr_s == REG_DEPTH_TOL));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_color <= '0;
      tol_bias    <= '0;
      tol_shift   <= '0;
    end else if (do_write) begin
      if (addr_s == REG_CLEAR) begin
        clear_color <= wdata_s;
      end
      if (addr_s == REG_DEPTH_TOL) begin
        tol_bias  <= wdata_s[15:0];
        tol_shift <= wdata_s[19:16];
      end
    end
  end

  // CHECKS
  a_write_waits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(do_write && sequence_busy));
  a_one_access:  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(perform && done_q));

endmodule
