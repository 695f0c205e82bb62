// Record count of every pixel, written with the macros and cleared in one cycle.
module fmu_part_occupancy
  import fmu_pkg::*;
(
  input  logic               clk,                    // occupancy gate
  input  logic               rst_n,
  input  logic               clear,
  input  logic               write,
  input  logic [PIXEL_W-1:0] write_pixel,
  input  logic [COUNT_W-1:0] write_count,
  input  logic [PIXEL_W-1:0] read_pixel,
  output logic [COUNT_W-1:0] read_count
);

  logic [COUNT_W-1:0] count [PIXELS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIXELS; p++) begin
      if (!rst_n || clear) begin
        count[p] <= '0;
      end else if (write && write_pixel == PIXEL_W'(p)) begin
        count[p] <= write_count;
      end
    end
  end

  assign read_count = count[read_pixel];

endmodule
