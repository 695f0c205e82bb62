// Register port flops in the clk_reg domain, beside the west pins.
module fmu_reg_side (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,
  input  logic        scan_mode,

  // PINS
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // TO AND FROM THE CORE
  output logic        req_q,
  output logic        write_q,
  output logic [7:0]  addr_q,
  output logic [31:0] wdata_q,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  logic reg_rst_n;
  logic reg_rst_q;                  // registered reset of the clk_reg flops
  logic core_up_n;
  logic done_seen;
  logic ack_q;
  logic acked_q;                    // the request on the pins has seen its acknowledge
  logic ack_cut;                    // that acknowledge is being forced low by a core reset
  logic [31:0] rdata_q;

  // RESETS
  fmu_reset_sync u_reg_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_rst_n)
  );

  // The flops take their reset from one more register, as the core's logic does, so that the
  // synchronizer's asynchronous assertion reaches no data pin.
  always_ff @(posedge clk_reg) begin
    reg_rst_q <= reg_rst_n;
  end

  // The core reset pin is sampled by a plain two-flop synchronizer, so that the acknowledge
  // only ever changes at a clk_reg edge, even while a core reset is being asserted.
  fmu_sync u_core_sync (
    .clk      (clk_reg),
    .async_in (rst_core_n),
    .sync_out (core_up_n)
  );

  // INPUT REGISTERS
  // A core reset forces the acknowledge low while the requester may still hold reg_req. The
  // request passed to the core is then held low until reg_req falls, so that an access that was
  // already acknowledged is not served again once the core leaves reset.
  assign ack_cut = (acked_q | ack_q) & !(done_seen & core_up_n);

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_q) begin
      req_q   <= 1'b0;
      acked_q <= 1'b0;
      write_q <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else begin
      req_q   <= reg_req & !ack_cut;
      acked_q <= reg_req & (acked_q | ack_q);
      write_q <= reg_write;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // DONE FROM THE CORE
  fmu_sync u_done_sync (
    .clk      (clk_reg),
    .async_in (core_done),
    .sync_out (done_seen)
  );

  // ACKNOWLEDGE AND READ DATA
  // The core's read data has been held since done rose, two or more edges ago.
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_q) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= done_seen & core_up_n;
      if (done_seen && core_up_n && !ack_q) begin
        rdata_q <= core_rdata;
      end
    end
  end

  assign reg_ack   = ack_q & reg_rst_n;
  assign reg_rdata = rdata_q & {32{reg_rst_n}};

endmodule
