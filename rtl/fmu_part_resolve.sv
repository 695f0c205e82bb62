// Resolve of one pixel a step: step counter, coverage-weighted colour sum and the output colour.
module fmu_part_resolve
  import fmu_pkg::*;
(
  input  logic                              clk,              // resolve gate
  input  logic                              rst_n,
  input  logic                              step,             // registered rs_step
  input  logic                              load_sum,         // the step's records are in P1
  input  logic                              load_color,
  input  logic [COLOR_W-1:0]                clear_color,      // pin
  input  logic [SURFACE_SLOTS*RECORD_W-1:0] records,          // empty slots with zero coverage
  input  logic [SURFACE_SLOTS*4-1:0]        counts,           // sample count of each record
  output logic [PIXEL_W-1:0]                step_pixel,
  output logic [COLOR_W-1:0]                color
);

  localparam int SLOTS = SURFACE_SLOTS;

  function automatic logic [3:0] popcount(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int b = 0; b < 8; b++) begin
      total = total + 4'(bits[b]);
    end
    return total;
  endfunction

  // STEP COUNTER AND CLEAR COLOUR
  logic [COLOR_W-1:0] clear_color_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_pixel <= '0;
    end else if (step) begin
      step_pixel <= step_pixel + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      clear_color_q <= clear_color;
    end
  end

  // WEIGHTED SUM
  // Empty slots hold colours that were never written, so their terms are left out rather than multiplied by zero.
  logic [7:0]  covered;
  logic [3:0]  uncovered_count;

  always_comb begin
    covered = '0;
    for (int i = 0; i < SLOTS; i++) begin
      covered = covered | records[i*RECORD_W + REC_COV_LSB +: 8];
    end
  end

  assign uncovered_count = 4'd8 - popcount(covered);

  logic [3:0]  record_count [SLOTS];
  logic [10:0] clear_part [4];

  for (genvar i = 0; i < SLOTS; i++) begin : g_count
    assign record_count[i] = counts[i*4 +: 4];
  end

  logic [10:0] record_part [SLOTS][4];

  for (genvar i = 0; i < SLOTS; i++) begin : g_part
    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      logic [7:0] record_color;

      assign record_color = record_count[i] != '0 ? records[i*RECORD_W + REC_COLOR_LSB + channel*8 +: 8] : '0;
      assign record_part[i][channel] = 11'(record_color) * 11'(record_count[i]);
    end
  end

  // The sum is split in two halves and finished in the output stage, which otherwise holds only a register.
  logic [10:0] near_sum [4];
  logic [10:0] far_sum [4];
  logic [10:0] near_sum_q [4];
  logic [10:0] far_sum_q [4];

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      clear_part[channel] = 11'(clear_color_q[channel*8 +: 8]) * 11'(uncovered_count);
      near_sum[channel] = clear_part[channel];
      far_sum[channel] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (i < SLOTS / 2) begin
          near_sum[channel] = near_sum[channel] + record_part[i][channel];
        end else begin
          far_sum[channel] = far_sum[channel] + record_part[i][channel];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_sum) begin
      near_sum_q <= near_sum;
      far_sum_q  <= far_sum;
    end
  end

  // OUTPUT COLOUR
  // Half a step (4 of 8) is added before the low bits go, so that each channel rounds to
  // nearest. The sum is at most 2,040, so the rounded value still fits 11 bits.
  logic [10:0] sum [4];
  logic [10:0] rounded [4];

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      sum[channel] = near_sum_q[channel] + far_sum_q[channel];
      rounded[channel] = sum[channel] + 11'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (load_color) begin
      for (int channel = 0; channel < 4; channel++) begin
        color[channel*8 +: 8] <= rounded[channel][10:3];
      end
    end
  end

endmodule
