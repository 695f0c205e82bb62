// One hardened partition: 128 pixels of surface records, merge pipeline, resolve and BIST.
module fmu_part
  import fmu_pkg::*;
(
  input  logic                   clk_core,          // gated at the top
  input  logic                   rst_n,             // synchronous, from the top's reset register
  input  logic                   ss_early_valid,    // ss_valid one cycle ahead, opens the P0 gate
  input  logic                   ss_valid,
  input  logic [SET_W-1:0]       ss_data,
  input  logic                   rs_step,
  output logic                   rs_valid,
  output logic [COLOR_W-1:0]     rs_data,
  input  logic [COLOR_W-1:0]     cfg_clear_color,
  input  logic [15:0]            cfg_tol_bias,
  input  logic [3:0]             cfg_tol_shift,
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic                   bist_fail,
  output logic                   busy,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  localparam int SLOTS   = SURFACE_SLOTS;
  localparam int SHAPE_W = REC_COLOR_LSB;              // record less its colour
  localparam int STORE_W = REC_COLOR_LSB + COLOR_W;    // used bits of a record

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // RESET AND CONTROL PINS
  logic rst_q;                                         // active low
  logic early_valid_q;
  logic rs_step_q;
  logic bist_start_q;

  always_ff @(posedge clk_core) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      early_valid_q <= 1'b0;
      rs_step_q     <= 1'b0;
      bist_start_q  <= 1'b0;
    end else begin
      early_valid_q <= ss_early_valid;
      rs_step_q     <= rs_step;
      bist_start_q  <= bist_start;
    end
  end

  // CLOCK GATES
  logic p0_clk;
  logic read_clk;
  logic p1_clk;
  logic p2_clk;
  logic p3_clk;
  logic copy_clk;
  logic resolve_clk;
  logic bist_clk;
  logic read_stage_enable;
  logic p1_enable;
  logic p2_enable;
  logic p3_enable;
  logic copy_enable;
  logic resolve_enable;
  logic bist_enable;

  fmu_clock_gate u_gate_p0 (
    .clk         (clk_core),
    .enable      (early_valid_q),
    .test_enable (scan_en),
    .gated_clk   (p0_clk)
  );

  fmu_clock_gate u_gate_read (
    .clk         (clk_core),
    .enable      (read_stage_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  fmu_clock_gate u_gate_p1 (
    .clk         (clk_core),
    .enable      (p1_enable),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  fmu_clock_gate u_gate_p2 (
    .clk         (clk_core),
    .enable      (p2_enable),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  fmu_clock_gate u_gate_p3 (
    .clk         (clk_core),
    .enable      (p3_enable),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  fmu_clock_gate u_gate_copy (
    .clk         (clk_core),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  fmu_clock_gate u_gate_resolve (
    .clk         (clk_core),
    .enable      (resolve_enable),
    .test_enable (scan_en),
    .gated_clk   (resolve_clk)
  );

  fmu_clock_gate u_gate_bist (
    .clk         (clk_core),
    .enable      (bist_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // P0 INPUT REGISTER
  logic                merge_read;
  logic                p0_valid;
  logic [SET_W-1:0]    p0_set;
  logic [15:0]         p0_tol_bias;
  logic [3:0]          p0_tol_shift;

  assign merge_read = ss_valid && ss_data[COV_LSB +: 8] != '0;

  always_ff @(posedge p0_clk) begin
    p0_set       <= ss_data;
    p0_tol_bias  <= cfg_tol_bias;
    p0_tol_shift <= cfg_tol_shift;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      p0_valid <= 1'b0;
    end else begin
      p0_valid <= merge_read;
    end
  end

  // MACRO READ PINS
  // Merge, resolve and BIST reads are selected ahead of these registers, which drive the macro pins directly.
  logic                bist_read_request;
  logic                bist_write_request;
  logic [PIXEL_W-1:0]  bist_address;
  logic                bist_write_data;
  logic [PIXEL_W-1:0]  resolve_pixel;
  logic                read_enable_q;
  logic [PIXEL_W-1:0]  read_address_q;

  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= merge_read || rs_step_q || bist_read_request;
    end
  end

  always_ff @(posedge clk_core) begin
    if (merge_read) begin
      read_address_q <= ss_data[ADDR_LSB + 3 +: PIXEL_W];
    end else if (rs_step_q) begin
      read_address_q <= resolve_pixel;
    end else if (bist_read_request) begin
      read_address_q <= bist_address;
    end
  end

  // TOLERANCE
  logic [15:0] dzdx;
  logic [15:0] dzdy;
  logic [16:0] gradient_x;
  logic [16:0] gradient_y;
  logic [16:0] gradient_sum;

  assign dzdx         = p0_set[DZDX_LSB +: 16];
  assign dzdy         = p0_set[DZDY_LSB +: 16];
  assign gradient_x   = dzdx[15] ? 17'(~{1'b1, dzdx}) + 17'd1 : {1'b0, dzdx};
  assign gradient_y   = dzdy[15] ? 17'(~{1'b1, dzdy}) + 17'd1 : {1'b0, dzdy};
  assign gradient_sum = gradient_x + gradient_y;

  // READ STAGE
  logic                rd_valid;
  logic                rd_resolve;
  logic                rd_last;
  logic [SET_W-1:0]    rd_set;
  logic [PIXEL_W-1:0]  rd_pixel;
  logic [16:0]         rd_gradient_sum;
  logic [15:0]         rd_tol_bias;
  logic [3:0]          rd_tol_shift;
  logic                rs_issue_q;
  logic                rs_last_q;
  logic                bist_read_issued;
  logic                bist_write_issued;
  logic                bist_read_in_flight;

  assign read_stage_enable = read_enable_q;

  always_ff @(posedge read_clk) begin
    rd_set          <= p0_set;
    rd_pixel        <= read_address_q;
    rd_gradient_sum <= gradient_sum;
    rd_tol_bias     <= p0_tol_bias;
    rd_tol_shift    <= p0_tol_shift;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      rs_issue_q <= 1'b0;
      rs_last_q  <= 1'b0;
      rd_valid   <= 1'b0;
      rd_resolve <= 1'b0;
      rd_last    <= 1'b0;
    end else begin
      rs_issue_q <= rs_step_q;
      rs_last_q  <= rs_step_q && resolve_pixel == '1;
      rd_valid   <= p0_valid;
      rd_resolve <= rs_issue_q;
      rd_last    <= rs_last_q;
    end
  end

  // MACROS
  logic [RECORD_W-1:0] read_data [SLOTS];
  logic [RECORD_W-1:0] p3_record [SLOTS];
  logic [PIXEL_W-1:0]  p3_pixel;
  logic                write_enable_q;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    for (genvar half = 0; half < 2; half++) begin : g_half
      fmu_sram u_sram (
        .clk           (clk_core),
        .read_enable   (read_enable_q),
        .read_address  (read_address_q),
        .read_data     (read_data[i][half*64 +: 64]),
        .write_enable  (write_enable_q),
        .write_address (p3_pixel),
        .write_data    (p3_record[i][half*64 +: 64])
      );
    end
  end

  // P1 BYPASS
  // A set in P0 at edge t is written at t+5, so a later set to its pixel reads stale records for four cycles.
  // Distance 1 is taken inside the merge loop; 2, 3 and 4 come from P2, P3 and the write copy, newest first.
  // A slot past the pixel's record count is read as zeros, so that stale records do not switch the pipeline.
  logic [COUNT_W-1:0]  occupancy;
  logic                p1_valid;
  logic [PIXEL_W-1:0]  p1_pixel;
  logic                p2_valid;
  logic [PIXEL_W-1:0]  p2_pixel;
  logic [SHAPE_W-1:0]  p2_record [SLOTS];
  logic                p3_valid;
  logic                copy_valid;
  logic [PIXEL_W-1:0]  copy_pixel;
  logic [STORE_W-1:0]  copy_record [SLOTS];
  logic                hit_p1;
  logic                hit_p2;
  logic                hit_p3;
  logic                hit_copy;
  logic [RECORD_W-1:0] bypass_record [SLOTS];

  assign hit_p1   = p1_valid && p1_pixel == rd_pixel;
  assign hit_p2   = p2_valid && p2_pixel == rd_pixel;
  assign hit_p3   = p3_valid && p3_pixel == rd_pixel;
  assign hit_copy = copy_valid && copy_pixel == rd_pixel;

  for (genvar i = 0; i < SLOTS; i++) begin : g_bypass
    logic live;

    assign live = bist_read_in_flight || occupancy > COUNT_W'(i);

    always_comb begin
      if (hit_p2) begin
        bypass_record[i] = RECORD_W'(p2_record[i]);
      end else if (hit_p3) begin
        bypass_record[i] = p3_record[i];
      end else if (hit_copy) begin
        bypass_record[i] = RECORD_W'(copy_record[i]);
      end else if (live) begin
        bypass_record[i] = read_data[i];
      end else begin
        bypass_record[i] = '0;
      end
    end
  end

  // P1 READ DATA, OCCUPANCY, BYPASS SELECT
  logic                p1_resolve;
  logic                p1_forward;
  logic [SLOTS:0]      p1_forward_copy;                // copies of p1_forward that keep the loop's fan-out low
  logic [SLOTS-1:0]    p1_forward_data;
  logic                p1_copy_color;
  logic [RECORD_W-1:0] p1_record [SLOTS];
  logic [SET_W-1:0]    p1_set;
  logic [23:0]         p1_z_low;
  logic [23:0]         p1_z_high;
  logic [3:0]          p1_weight;
  logic [16:0]         shifted_gradient;
  logic [24:0]         z_sum;
  logic [24:0]         z_difference;
  logic [3:0]          set_weight;
  logic [3:0]          bypass_count [SLOTS];
  logic [3:0]          p1_count [SLOTS];

  assign p1_enable = rd_valid || rd_resolve || bist_read_in_flight;

  // The tolerance is finished here rather than in P0, as one three-input sum beside the macro read.
  assign shifted_gradient = rd_gradient_sum >> rd_tol_shift;
  assign z_sum            = 25'(rd_set[Z_LSB +: 24]) + 25'(rd_tol_bias) + 25'(shifted_gradient);
  assign z_difference     = 25'(rd_set[Z_LSB +: 24]) - 25'(rd_tol_bias) - 25'(shifted_gradient);

  always_comb begin
    set_weight = '0;
    for (int b = 0; b < 8; b++) begin
      set_weight = set_weight + 4'(rd_set[COV_LSB + b]);
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_count
    always_comb begin
      bypass_count[i] = '0;
      for (int b = 0; b < 8; b++) begin
        bypass_count[i] = bypass_count[i] + 4'(bypass_record[i][REC_COV_LSB + b]);
      end
    end
  end

  always_ff @(posedge p1_clk) begin
    p1_record       <= bypass_record;
    p1_count        <= bypass_count;
    p1_set          <= rd_set;
    p1_pixel        <= rd_pixel;
    p1_z_low        <= z_difference[24] ? '0 : z_difference[23:0];
    p1_z_high       <= z_sum[24] ? '1 : z_sum[23:0];
    p1_weight       <= set_weight;
    p1_forward      <= hit_p1;
    p1_forward_copy <= {(SLOTS+1){hit_p1}};
    p1_forward_data <= {SLOTS{hit_p1}};
    p1_copy_color   <= hit_p2;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      p1_valid   <= 1'b0;
      p1_resolve <= 1'b0;
    end else begin
      p1_valid   <= rd_valid;
      p1_resolve <= rd_resolve;
    end
  end

  // P2 MERGE LOOP
  logic [SLOTS*SHAPE_W-1:0]     read_shapes;
  logic [SLOTS*SHAPE_W-1:0]     forward_shapes;
  logic [SLOTS*SHAPE_W-1:0]     merged_shapes;
  logic [SLOTS*4-1:0]           read_counts;
  logic [SLOTS*4-1:0]           forward_counts;
  logic [SLOTS*4-1:0]           merged_counts;
  logic [3:0]                   p2_count [SLOTS];
  logic [SLOTS*(SLOTS+1)-1:0]   slot_select;
  logic [SLOTS-1:0]             matched;
  logic [14:0]                  record_factor;
  logic [14:0]                  set_factor;

  for (genvar i = 0; i < SLOTS; i++) begin : g_merge_in
    assign read_shapes[i*SHAPE_W +: SHAPE_W]    = p1_record[i][SHAPE_W-1:0];
    assign forward_shapes[i*SHAPE_W +: SHAPE_W] = p2_record[i];
    assign read_counts[i*4 +: 4]                = p1_count[i];
    assign forward_counts[i*4 +: 4]             = p2_count[i];
  end

  fmu_part_merge u_merge (
    .forward         (p1_forward_copy),
    .forward_data    (p1_forward_data),
    .read_records    (read_shapes),
    .forward_records (forward_shapes),
    .read_counts     (read_counts),
    .forward_counts  (forward_counts),
    .set_z           (p1_set[Z_LSB +: 24]),
    .set_z_low       (p1_z_low),
    .set_z_high      (p1_z_high),
    .set_primitive   (p1_set[PRIM_LSB +: 22]),
    .set_coverage    (p1_set[COV_LSB +: 8]),
    .set_weight      (p1_weight),
    .set_gradients   (p1_set[DZDX_LSB +: 32]),
    .merged_records  (merged_shapes),
    .merged_counts   (merged_counts),
    .slot_select     (slot_select),
    .matched         (matched),
    .record_factor   (record_factor),
    .set_factor      (set_factor)
  );

  // P2 OUTPUT REGISTER
  logic [SLOTS*(SLOTS+1)-1:0]   p2_select;
  logic [SLOTS-1:0]             p2_matched;
  logic [SLOTS-1:0]             p2_forward_matched;
  logic [COLOR_W-1:0]           matched_color;
  logic [COLOR_W-1:0]           p2_matched_color;      // zero when P3 takes its own forward
  logic [SLOTS-1:0]             blend_slot;
  logic [SLOTS-1:0]             p2_blend_slot;         // slot k takes the blended colour
  logic [4*15-1:0]              p2_record_factor;      // one copy per colour channel
  logic [4*15-1:0]              p2_set_factor;
  logic [SLOTS*COLOR_W-1:0]     p2_carried_colors;
  logic [COLOR_W-1:0]           p2_set_color;
  logic [COLOR_W-1:0]           p2_blend_color;        // copy of p2_set_color for the blend products
  logic                         p2_forward;
  logic                         p2_copy_color;

  assign p2_enable = p1_valid;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      blend_slot[k] = |(slot_select[k*(SLOTS+1) +: SLOTS] & matched);
    end
  end

  // The write copy that P3 reads at distance 2 is P3's output register now, so the matched colour is
  // selected here for every source but P3's own forward.
  always_comb begin
    matched_color = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (matched[i] && p1_copy_color) begin
        matched_color = matched_color | p3_record[i][REC_COLOR_LSB +: COLOR_W];
      end else if (matched[i]) begin
        matched_color = matched_color | p1_record[i][REC_COLOR_LSB +: COLOR_W];
      end
    end
  end

  always_ff @(posedge p2_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      p2_record[i] <= merged_shapes[i*SHAPE_W +: SHAPE_W];
      p2_count[i]  <= merged_counts[i*4 +: 4];
      p2_carried_colors[i*COLOR_W +: COLOR_W] <= p1_record[i][REC_COLOR_LSB +: COLOR_W];
    end
    p2_select          <= slot_select;
    p2_matched         <= matched;
    p2_forward_matched <= p1_forward ? matched : '0;
    p2_matched_color   <= p1_forward ? '0 : matched_color;
    for (int channel = 0; channel < 4; channel++) begin
      p2_record_factor[channel*15 +: 15] <= record_factor;
      p2_set_factor[channel*15 +: 15]    <= set_factor;
    end
    p2_blend_slot      <= blend_slot;
    p2_set_color       <= p1_set[COLOR_LSB +: COLOR_W];
    p2_blend_color     <= p1_set[COLOR_LSB +: COLOR_W];
    p2_pixel           <= p1_pixel;
    p2_forward         <= p1_forward;
    p2_copy_color      <= p1_copy_color;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  // P3 COLOUR LOOP
  logic [SLOTS*COLOR_W-1:0] forward_colors;
  logic [SLOTS*COLOR_W-1:0] copy_colors;
  logic [SLOTS*COLOR_W-1:0] slot_colors;

  for (genvar i = 0; i < SLOTS; i++) begin : g_blend_in
    assign forward_colors[i*COLOR_W +: COLOR_W] = p3_record[i][REC_COLOR_LSB +: COLOR_W];
    assign copy_colors[i*COLOR_W +: COLOR_W]    = copy_record[i][REC_COLOR_LSB +: COLOR_W];
  end

  fmu_part_blend u_blend (
    .forward         (p2_forward),
    .from_copy       (p2_copy_color),
    .forward_matched (p2_forward_matched),
    .matched_color   (p2_matched_color),
    .carried_colors  (p2_carried_colors),
    .forward_colors  (forward_colors),
    .copy_colors     (copy_colors),
    .set_color       (p2_set_color),
    .blend_color     (p2_blend_color),
    .slot_select     (p2_select),
    .matched         (p2_matched),
    .blend_slot      (p2_blend_slot),
    .record_factor   (p2_record_factor),
    .set_factor      (p2_set_factor),
    .slot_colors     (slot_colors)
  );

  // P3 OUTPUT REGISTER AND MACRO WRITE PINS
  // BIST writes are selected ahead of these registers, which drive the macro pins directly.
  assign p3_enable = p2_valid || bist_write_request;

  always_ff @(posedge p3_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (p2_valid) begin
        p3_record[i] <= RECORD_W'({slot_colors[i*COLOR_W +: COLOR_W], p2_record[i]});
      end else begin
        p3_record[i] <= {RECORD_W{bist_write_data}};
      end
    end
    p3_pixel <= p2_valid ? p2_pixel : bist_address;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      p3_valid       <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      p3_valid       <= p2_valid;
      write_enable_q <= p2_valid || bist_write_request;
    end
  end

  // WRITE COPY
  // The record written at the last edge is kept one more cycle for the distance-4 bypass and P3's colours.
  // It is loaded only when one of its two readers follows: the merge now in P0 on the same pixel, or the
  // set in P1 that found this record in P2. Resolve and BIST reads find the pipeline empty.
  logic copy_wanted;

  assign copy_wanted = (p0_valid && read_address_q == p3_pixel) || (p1_valid && p1_copy_color);
  assign copy_enable = p3_valid && copy_wanted;

  always_ff @(posedge copy_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      copy_record[i] <= p3_record[i][STORE_W-1:0];
    end
    copy_pixel <= p3_pixel;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= copy_enable;
    end
  end

  // OCCUPANCY
  logic               bist_finish;
  logic               occupancy_clear;
  logic [COUNT_W-1:0] write_count;

  assign occupancy_clear = (rd_resolve && rd_last) || bist_finish;

  always_comb begin
    write_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      write_count = write_count + COUNT_W'(p3_record[i][REC_COV_LSB +: 8] != '0);
    end
  end

  fmu_part_occupancy u_occupancy (
    .clk         (clk_core),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .clear       (occupancy_clear),
    .write       (p3_valid),
    .write_pixel (p3_pixel),
    .write_count (write_count),
    .read_pixel  (rd_pixel),
    .read_count  (occupancy)
  );

  // RESOLVE
  logic [SLOTS*RECORD_W-1:0] p1_records;
  logic [SLOTS*4-1:0]        p1_counts;
  logic                      sum_valid;

  for (genvar i = 0; i < SLOTS; i++) begin : g_records
    assign p1_records[i*RECORD_W +: RECORD_W] = p1_record[i];
    assign p1_counts[i*4 +: 4]                = p1_count[i];
  end

  assign resolve_enable = rs_step_q || p1_resolve || sum_valid || !rst_q;

  fmu_part_resolve u_resolve (
    .clk         (resolve_clk),
    .rst_n       (rst_q),
    .step        (rs_step_q),
    .load_sum    (p1_resolve),
    .load_color  (sum_valid),
    .clear_color (cfg_clear_color),
    .records     (p1_records),
    .counts      (p1_counts),
    .step_pixel  (resolve_pixel),
    .color       (rs_data)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      sum_valid <= 1'b0;
      rs_valid  <= 1'b0;
    end else begin
      sum_valid <= p1_resolve;
      rs_valid  <= sum_valid;
    end
  end

  // BIST
  logic bist_running;

  assign bist_enable = bist_start_q || bist_running || !rst_q;

  fmu_part_bist u_bist (
    .clk            (bist_clk),
    .rst_n          (rst_q),
    .start          (bist_start_q),
    .read_records   (p1_records),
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

  // BUSY
  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      busy <= 1'b0;
    end else begin
      busy <= early_valid_q || p0_valid || rd_valid || p1_valid || p2_valid || p3_valid
           || rs_step_q || rs_issue_q || rd_resolve || p1_resolve || sum_valid
           || bist_start_q || bist_running;
    end
  end

  // GATE AND STATUS CHECKS
  // A stage gate opens only for its own valid data, a BIST write or scan shift.
  p2_gate_with_valid : assert property (@(posedge clk_core) disable iff (rst_q !== 1'b1)
    p2_enable |-> (p1_valid || scan_en));

  p3_gate_with_valid : assert property (@(posedge clk_core) disable iff (rst_q !== 1'b1)
    p3_enable |-> (p2_valid || bist_write_request || scan_en));

  bist_gate_test_in_scan : assert property (@(posedge clk_core) disable iff (rst_q !== 1'b1)
    u_gate_bist.test_enable == scan_en);

  // MACRO ENABLE CHECKS
  // Each enable must match the access flags of its own stage, which are registered apart from it.
  read_enable_with_access : assert property (@(posedge clk_core) disable iff (rst_q !== 1'b1)
    read_enable_q == (p0_valid || rs_issue_q || bist_read_issued));

  write_enable_with_access : assert property (@(posedge clk_core) disable iff (rst_q !== 1'b1)
    write_enable_q == (p3_valid || bist_write_issued));

  // The macro pins give merges priority, so a resolve step or BIST run must find the pipeline empty.
  logic merge_in_flight;

  assign merge_in_flight = merge_read || p0_valid || rd_valid || p1_valid || p2_valid || p3_valid;

  resolve_when_idle : assert property (@(posedge clk_core) disable iff (rst_q !== 1'b1)
    !(rs_step_q && (merge_in_flight || bist_running)));

  bist_when_idle : assert property (@(posedge clk_core) disable iff (rst_q !== 1'b1)
    !((bist_start_q || bist_running) && (merge_in_flight || rs_step_q)));

endmodule
