// Colour blend by sample count and the colours of the merged slots.
module fmu_part_blend
  import fmu_pkg::*;
(
  input  logic                                       forward,        // colours from the P3 output register
  input  logic                                       from_copy,      // colours from the write copy
  input  logic [SURFACE_SLOTS-1:0]                   forward_matched,
  input  logic [COLOR_W-1:0]                         matched_color,  // from P2, zero on a forward
  input  logic [SURFACE_SLOTS*COLOR_W-1:0]           carried_colors,
  input  logic [SURFACE_SLOTS*COLOR_W-1:0]           forward_colors,
  input  logic [SURFACE_SLOTS*COLOR_W-1:0]           copy_colors,
  input  logic [COLOR_W-1:0]                         set_color,
  input  logic [COLOR_W-1:0]                         blend_color,    // copy of set_color for the products
  input  logic [SURFACE_SLOTS*(SURFACE_SLOTS+1)-1:0] slot_select,
  input  logic [SURFACE_SLOTS-1:0]                   matched,
  input  logic [SURFACE_SLOTS-1:0]                   blend_slot,     // one-hot, the slot that takes the blend
  input  logic [4*15-1:0]                            record_factor,  // one copy per channel
  input  logic [4*15-1:0]                            set_factor,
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

  // Only P3's own forward is selected here. Every other source of the matched colour was selected in P2.
  always_comb begin
    record_color = matched_color;
    for (int i = 0; i < SLOTS; i++) begin
      if (forward_matched[i]) begin
        record_color = record_color | forward_colors[i*COLOR_W +: COLOR_W];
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

    assign record_part = record_color[channel*8 +: 8] * record_factor[channel*15 +: 15];
    assign set_part    = blend_color[channel*8 +: 8] * set_factor[channel*15 +: 15];
    assign total       = record_part + set_part;
    assign blended[channel*8 +: 8] = total[22:15];
  end

  // SLOT COLOURS
  // Every colour but the blended one is selected first, so the blend meets only a two-way select.
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic [COLOR_W-1:0] kept_color;

    always_comb begin
      kept_color = '0;
      for (int c = 0; c < SLOTS; c++) begin
        if (slot_select[k*(SLOTS+1) + c] && !matched[c]) begin
          kept_color = kept_color | source[c];
        end
      end
      if (slot_select[k*(SLOTS+1) + SLOTS]) begin
        kept_color = kept_color | set_color;
      end
    end

    assign slot_colors[k*COLOR_W +: COLOR_W] = blend_slot[k] ? blended : kept_color;
  end

endmodule
