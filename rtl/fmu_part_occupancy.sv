// Record count of every pixel, written with the macros and cleared in one cycle.
module fmu_part_occupancy
  import fmu_pkg::*;
(
  input  logic               clk,                    // partition clock, gated here by pixel group
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               write,
  input  logic [PIXEL_W-1:0] write_pixel,
  input  logic [COUNT_W-1:0] write_count,
  input  logic [PIXEL_W-1:0] read_pixel,
  output logic [COUNT_W-1:0] read_count
);

  localparam int GROUP_PIXELS = 8;
  localparam int GROUPS       = PIXELS / GROUP_PIXELS;
  localparam int GROUP_W      = $clog2(GROUPS);

  logic [PIXELS*COUNT_W-1:0] counts;

  // PIXEL GROUPS
  // A write changes one pixel, so only the group of eight that holds it is clocked. A reset or a
  // clear clocks every group.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                             enable;
    logic                             group_clk;
    logic [GROUP_PIXELS*COUNT_W-1:0] count;

    assign enable = !rst_n || clear || (write && write_pixel[PIXEL_W-1 -: GROUP_W] == GROUP_W'(g));

    fmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int p = 0; p < GROUP_PIXELS; p++) begin
        if (!rst_n || clear) begin
          count[p*COUNT_W +: COUNT_W] <= '0;
        end else if (write && write_pixel == PIXEL_W'(g * GROUP_PIXELS + p)) begin
          count[p*COUNT_W +: COUNT_W] <= write_count;
        end
      end
    end

    assign counts[g*GROUP_PIXELS*COUNT_W +: GROUP_PIXELS*COUNT_W] = count;
  end

  assign read_count = counts[read_pixel*COUNT_W +: COUNT_W];

  // CLOCK CHECK
  // A group loads on the rising edge of the partition clock, so its counts never change while the clock is
  // low. The check watches the counts themselves, because a gate on the wrong edge still loads each write.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group_check
    always @(g_group[g].count) begin
      if (rst_n === 1'b1 || rst_n === 1'b0) begin
        group_loads_on_rising_edge : assert (clk === 1'b1);
      end
    end
  end

endmodule
