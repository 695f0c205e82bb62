// BIST engine behind a reset of at least 16 clock edges, with its outputs held at 0 while the reset lasts.
module fmu_part_bist_reset
  import fmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              start,
  input  logic [SURFACE_SLOTS*RECORD_W-1:0] read_records,
  output logic                              read_request,
  output logic                              write_request,
  output logic [PIXEL_W-1:0]                address,
  output logic                              write_data,
  output logic                              read_issued,
  output logic                              write_issued,
  output logic                              read_in_flight,
  output logic                              running,
  output logic                              finish,
  output logic                              done,
  output logic                              fail
);

  // RESET STRETCH
  logic [3:0] hold_q;
  logic       held_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 4'd15;
    end else if (hold_q != '0) begin
      hold_q <= hold_q - 4'd1;
    end
  end

  assign held_n = rst_n && hold_q == '0;

  // ENGINE
  logic               bist_read_request;
  logic               bist_write_request;
  logic [PIXEL_W-1:0] bist_address;
  logic               bist_write_data;
  logic               bist_read_issued;
  logic               bist_write_issued;
  logic               bist_read_in_flight;
  logic               bist_running;
  logic               bist_finish;
  logic               bist_done;
  logic               bist_fail;

  fmu_part_bist u_bist (
    .clk            (clk),
    .rst_n          (held_n),
    .start          (start),
    .read_records   (read_records),
    .read_request   (bist_read_request),
    .write_request  (bist_write_request),
    .address        (bist_address),
    .write_data     (bist_write_data),
    .read_issued    (bist_read_issued),
    .write_issued   (bist_write_issued),
    .read_in_flight (bist_read_in_flight),
    .running        (bist_running),
    .finish         (bist_finish),
    .done           (bist_done),
    .fail           (bist_fail)
  );

  // OUTPUTS OUTSIDE A RESET
  assign read_request   = held_n && bist_read_request;
  assign write_request  = held_n && bist_write_request;
  assign address        = held_n ? bist_address : '0;
  assign write_data     = held_n && bist_write_data;
  assign read_issued    = held_n && bist_read_issued;
  assign write_issued   = held_n && bist_write_issued;
  assign read_in_flight = held_n && bist_read_in_flight;
  assign running        = held_n && bist_running;
  assign finish         = held_n && bist_finish;
  assign done           = held_n && bist_done;
  assign fail           = held_n && bist_fail;

endmodule
