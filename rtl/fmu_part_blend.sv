// Colour blend by sample count and the colours of the merged slots.
module fmu_part_blend
  import fmu_pkg::*;
(
  input  logic                                       forward,        // colours from the P3 output register
  input  logic                                       from_copy,      // colours from the write copy
  input  logic [SURFACE_SLOTS-1:0]                   forward_matched,
  input  logic [SURFACE_SLOTS-1:0]                   copy_matched,
  input  logic [SURFACE_SLOTS-1:0]                   carried_matched,
  input  logic [SURFACE_SLOTS*COLOR_W-1:0]           carried_colors,
  input  logic [SURFACE_SLOTS*COLOR_W-1:0]           forward_colors,
  input  logic [SURFACE_SLOTS*COLOR_W-1:0]           copy_colors,
  input  logic [COLOR_W-1:0]                         set_color,
  input  logic [SURFACE_SLOTS*(SURFACE_SLOTS+1)-1:0] slot_select,
  input  logic [SURFACE_SLOTS-1:0]                   matched,
  input  logic [14:0]                                record_factor,
  input  logic [14:0]                                set_factor,
  output logic [SURFACE_SLOTS*COLOR_W-1:0]           slot_colors
);

  localparam int SLOTS = SURFACE_SLOTS;

  // SOURCE COLOURS
  logic [COLOR_W-1:0] source [SLOTS];
  logic [COLOR_W-1:0] record_color;

  for (genvar i = 0; i < SLOTS; i++) begin : g_source
    always_comb begin
      if (forward) begin
        source[i] = forward_colors[i*COLOR_W +: COLOR_W];
      end else if (from_copy) begin
        source[i] = copy_colors[i*COLOR_W +: COLOR_W];
      end else begin
        source[i] = carried_colors[i*COLOR_W +: COLOR_W];
      end
    end
  end

  // The matched record's colour is selected by one-hot flags prepared in P2, which keeps the wide forward
  // select out of the loop.
  always_comb begin
    record_color = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (forward_matched[i]) begin
        record_color = record_color | forward_colors[i*COLOR_W +: COLOR_W];
      end
      if (copy_matched[i]) begin
        record_color = record_color | copy_colors[i*COLOR_W +: COLOR_W];
      end
      if (carried_matched[i]) begin
        record_color = record_color | carried_colors[i*COLOR_W +: COLOR_W];
      end
    end
  end

  // BLEND
  // floor(x * ceil(2^15 / t) / 2^15) equals floor(x / t) for x up to 255 * t and t from 2 to 16, and the
  // factors already hold the two weights, so no divider is needed.
  logic [COLOR_W-1:0] blended;

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [23:0] record_part;
    logic [23:0] set_part;
    logic [23:0] total;

    assign record_part = record_color[channel*8 +: 8] * record_factor;
    assign set_part    = set_color[channel*8 +: 8] * set_factor;
    assign total       = record_part + set_part;
    assign blended[channel*8 +: 8] = total[22:15];
  end

  // SLOT COLOURS
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    always_comb begin
      slot_colors[k*COLOR_W +: COLOR_W] = '0;
      for (int c = 0; c < SLOTS; c++) begin
        if (slot_select[k*(SLOTS+1) + c] && matched[c]) begin
          slot_colors[k*COLOR_W +: COLOR_W] = slot_colors[k*COLOR_W +: COLOR_W] | blended;
        end else if (slot_select[k*(SLOTS+1) + c]) begin
          slot_colors[k*COLOR_W +: COLOR_W] = slot_colors[k*COLOR_W +: COLOR_W] | source[c];
        end
      end
      if (slot_select[k*(SLOTS+1) + SLOTS]) begin
        slot_colors[k*COLOR_W +: COLOR_W] = slot_colors[k*COLOR_W +: COLOR_W] | set_color;
      end
    end
  end

endmodule
