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
  input  logic                  drained,         // intake, grants and partitions empty
  input  logic                  flush_busy,
  input  logic                  bist_busy,
  input  logic [PARTITIONS-1:0] bist_done,
  input  logic [PARTITIONS-1:0] bist_fail,
  output logic                  start_flush,
  output logic                  start_bist,
  output logic                  settings_write,
  output logic                  intake_hold,     // the intake takes no beat after the next edge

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
  assign perform  = pending_q & req_seen & (!write_s | !sequence_busy) & (!tol_access | drained);
  assign do_write = perform & write_s;

  // TOLERANCE WRITE
  // The partitions take the tolerance when a set enters their pipeline, so a set accepted before
  // the write that still waits in the intake or the transport would take the new value. A
  // DEPTH_TOL write therefore stops the intake and is performed once every set accepted before it
  // has entered its partition. A beat taken at the edge of the write was accepted while the write
  // was in progress, where either value is allowed.
  assign tol_access  = write_s & (addr_s == REG_DEPTH_TOL);
  assign intake_hold = pending_q & req_seen & tol_access & !perform;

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
