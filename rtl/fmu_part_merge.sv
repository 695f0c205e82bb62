// Plane match, depth-ordered insert and eviction of one sample set against its pixel's records.
module fmu_part_merge
  import fmu_pkg::*;
(
  input  logic [SURFACE_SLOTS:0]                   forward,          // take P2's own records, a copy per slot and one for the set
  input  logic [SURFACE_SLOTS-1:0]                 forward_data,     // further copies for the wide data multiplexers
  input  logic [SURFACE_SLOTS*REC_COLOR_LSB-1:0]   read_records,     // from P1, empty slots with zero coverage
  input  logic [SURFACE_SLOTS*REC_COLOR_LSB-1:0]   forward_records,
  input  logic [SURFACE_SLOTS*4-1:0]               read_counts,      // sample count of each record
  input  logic [SURFACE_SLOTS*4-1:0]               forward_counts,
  input  logic [23:0]                              set_z,
  input  logic [23:0]                              set_z_low,        // z - T, clamped at 0
  input  logic [23:0]                              set_z_high,       // z + T, clamped at the top
  input  logic [21:0]                              set_primitive,
  input  logic [7:0]                               set_coverage,
  input  logic [3:0]                               set_weight,       // popcount of set_coverage
  input  logic [31:0]                              set_gradients,
  output logic [SURFACE_SLOTS*REC_COLOR_LSB-1:0]   merged_records,
  output logic [SURFACE_SLOTS*4-1:0]               merged_counts,
  output logic [SURFACE_SLOTS*(SURFACE_SLOTS+1)-1:0] slot_select,    // slot k takes candidate c, the set last
  output logic [SURFACE_SLOTS-1:0]                 matched,
  output logic [14:0]                              record_factor,
  output logic [14:0]                              set_factor
);

  localparam int SLOTS      = SURFACE_SLOTS;
  localparam int SHAPE_W    = REC_COLOR_LSB;
  localparam int POSITION_W = $clog2(SLOTS + 1);

  function automatic logic [3:0] popcount(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int b = 0; b < 8; b++) begin
      total = total + 4'(bits[b]);
    end
    return total;
  endfunction

  // Blend weights as fixed-point products: own * ceil(2^15 / (own + other)).
  function automatic logic [14:0] weight_factor(input logic [3:0] own, input logic [3:0] other);
    logic [14:0] product;
    product = '0;
    for (int a = 1; a <= 8; a++) begin
      for (int b = 1; b <= 8; b++) begin
        if (own == 4'(a) && other == 4'(b)) begin
          product = 15'(a * ((32768 + a + b - 1) / (a + b)));
        end
      end
    end
    return product;
  endfunction

  // COMPARES AGAINST BOTH SOURCES
  // Both record sources are compared in parallel and the flags are selected afterwards, which keeps the
  // forward multiplexer out of the 24-bit compares.
  logic [SHAPE_W-1:0] record [SLOTS];
  logic [SLOTS-1:0]   match;
  logic [SLOTS-1:0]   nearer;                          // record depth <= set depth

  for (genvar i = 0; i < SLOTS; i++) begin : g_compare
    logic [SHAPE_W-1:0] read_record;
    logic [SHAPE_W-1:0] forward_record;
    logic               read_match;
    logic               forward_match;
    logic               read_nearer;
    logic               forward_nearer;

    assign read_record    = read_records[i*SHAPE_W +: SHAPE_W];
    assign forward_record = forward_records[i*SHAPE_W +: SHAPE_W];

    fmu_part_plane_match u_read_match (
      .record_z         (read_record[REC_Z_LSB +: 24]),
      .record_primitive (read_record[REC_PRIM_LSB +: 22]),
      .set_z            (set_z),
      .set_z_low        (set_z_low),
      .set_z_high       (set_z_high),
      .set_primitive    (set_primitive),
      .match            (read_match),
      .nearer           (read_nearer)
    );

    fmu_part_plane_match u_forward_match (
      .record_z         (forward_record[REC_Z_LSB +: 24]),
      .record_primitive (forward_record[REC_PRIM_LSB +: 22]),
      .set_z            (set_z),
      .set_z_low        (set_z_low),
      .set_z_high       (set_z_high),
      .set_primitive    (set_primitive),
      .match            (forward_match),
      .nearer           (forward_nearer)
    );

    assign record[i]  = forward_data[i] ? forward_record : read_record;
    assign match[i]   = forward[i] ? forward_match && |forward_record[REC_COV_LSB +: 8]
                                   : read_match && |read_record[REC_COV_LSB +: 8];
    assign nearer[i]  = forward[i] ? forward_nearer && |forward_record[REC_COV_LSB +: 8]
                                   : read_nearer && |read_record[REC_COV_LSB +: 8];
  end

  // COVERAGE CASES
  // Every coverage and count that a record can end with is prepared from the coverage alone, once for each
  // source and in parallel with the compares. The forward select then comes after the popcounts.
  logic [7:0] source_coverage [2][SLOTS];              // [read, forward][record]
  logic [3:0] source_count [2][SLOTS];
  logic [7:0] source_ahead [2][SLOTS+1];               // samples of records 0 to k-1
  logic [7:0] source_gain [2][SLOTS+1];                // set samples that no record ahead of k holds
  logic [3:0] source_gain_count [2][SLOTS+1];
  logic [3:0] source_merged_count [2][SLOTS];
  logic [7:0] source_behind [2][SLOTS];
  logic [3:0] source_behind_count [2][SLOTS];

  for (genvar i = 0; i < SLOTS; i++) begin : g_source
    assign source_coverage[0][i] = read_records[i*SHAPE_W + REC_COV_LSB +: 8];
    assign source_coverage[1][i] = forward_records[i*SHAPE_W + REC_COV_LSB +: 8];
    assign source_count[0][i]    = read_counts[i*4 +: 4];
    assign source_count[1][i]    = forward_counts[i*4 +: 4];
  end

  for (genvar src = 0; src < 2; src++) begin : g_cases
    assign source_ahead[src][0] = '0;

    for (genvar i = 0; i < SLOTS; i++) begin : g_ahead
      assign source_ahead[src][i+1] = source_ahead[src][i] | source_coverage[src][i];
    end

    for (genvar k = 0; k <= SLOTS; k++) begin : g_gain
      assign source_gain[src][k]       = set_coverage & ~source_ahead[src][k];
      assign source_gain_count[src][k] = popcount(source_gain[src][k]);
    end

    // The merged record gains exactly the set samples that no record up to and including it holds.
    for (genvar i = 0; i < SLOTS; i++) begin : g_record
      assign source_merged_count[src][i] = source_count[src][i] + source_gain_count[src][i+1];
      assign source_behind[src][i]       = source_coverage[src][i] & ~set_coverage;
      assign source_behind_count[src][i] = popcount(source_behind[src][i]);
    end
  end

  logic [7:0] coverage [SLOTS];
  logic [SLOTS-1:0] present;
  logic [3:0] own_count [SLOTS];
  logic [7:0] gain [SLOTS+1];
  logic [3:0] gain_count [SLOTS+1];
  logic [7:0] merged_coverage [SLOTS];
  logic [7:0] behind_coverage [SLOTS];
  logic [3:0] merged_count [SLOTS];
  logic [3:0] behind_count [SLOTS];

  for (genvar k = 0; k <= SLOTS; k++) begin : g_gain_select
    assign gain[k]       = forward[SLOTS] ? source_gain[1][k] : source_gain[0][k];
    assign gain_count[k] = forward[SLOTS] ? source_gain_count[1][k] : source_gain_count[0][k];
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_case_select
    assign coverage[i]        = forward[i] ? source_coverage[1][i] : source_coverage[0][i];
    assign present[i]         = |coverage[i];
    assign own_count[i]       = forward[i] ? source_count[1][i] : source_count[0][i];
    assign merged_coverage[i] = coverage[i] | gain[i];
    assign behind_coverage[i] = forward[i] ? source_behind[1][i] : source_behind[0][i];
    assign merged_count[i]    = forward[i] ? source_merged_count[1][i] : source_merged_count[0][i];
    assign behind_count[i]    = forward[i] ? source_behind_count[1][i] : source_behind_count[0][i];
  end

  // MATCH OR INSERT POSITION
  logic [SLOTS:0] matched_before;                      // a match among records 0 to i-1
  logic [SLOTS:0] insert_at;                           // the set goes in ahead of record k
  logic           any_match;

  assign matched_before[0] = 1'b0;

  for (genvar i = 0; i < SLOTS; i++) begin : g_first
    assign matched_before[i+1] = matched_before[i] | match[i];
    assign matched[i]          = match[i] & ~matched_before[i];
  end

  assign any_match = matched_before[SLOTS];

  for (genvar k = 0; k <= SLOTS; k++) begin : g_insert
    if (k == 0) begin : g_head
      assign insert_at[k] = ~nearer[0];
    end else if (k == SLOTS) begin : g_tail
      assign insert_at[k] = nearer[SLOTS-1];
    end else begin : g_inner
      assign insert_at[k] = nearer[k-1] & ~nearer[k];
    end
  end

  // VISIBLE COVERAGE AFTER THE UPDATE
  logic [7:0]     new_coverage [SLOTS+1];
  logic [3:0]     new_count [SLOTS+1];
  logic [SLOTS:0] kept;
  logic [SLOTS-1:0] behind;

  for (genvar i = 0; i < SLOTS; i++) begin : g_update
    assign behind[i] = any_match ? matched_before[i] : ~nearer[i];

    always_comb begin
      if (matched[i]) begin
        new_coverage[i] = merged_coverage[i];
        new_count[i]    = merged_count[i];
        kept[i]         = present[i];
      end else if (behind[i]) begin
        new_coverage[i] = behind_coverage[i];
        new_count[i]    = behind_count[i];
        kept[i]         = |behind_coverage[i];
      end else begin
        new_coverage[i] = coverage[i];
        new_count[i]    = own_count[i];
        kept[i]         = present[i];
      end
    end
  end

  always_comb begin
    new_coverage[SLOTS] = '0;
    new_count[SLOTS]    = '0;
    kept[SLOTS]         = 1'b0;
    for (int k = 0; k <= SLOTS; k++) begin
      if (insert_at[k]) begin
        new_coverage[SLOTS] = new_coverage[SLOTS] | gain[k];
        new_count[SLOTS]    = new_count[SLOTS] | gain_count[k];
        kept[SLOTS]         = kept[SLOTS] | (|gain[k]);
      end
    end
    if (any_match) begin
      kept[SLOTS] = 1'b0;
    end
  end

  // EVICTION
  // For each insert position the least-count candidate is chosen ahead of time, with the farther one losing a
  // tie, and the position then selects one of these choices.
  logic [3:0]     candidate_count [SLOTS+1][SLOTS+1];  // [insert position][candidate]
  logic [SLOTS:0] lowest [SLOTS+1];
  logic           overflow;

  function automatic int depth_order(input int candidate, input int position);
    if (candidate == SLOTS) begin
      return position;
    end
    if (candidate < position) begin
      return candidate;
    end
    return candidate + 1;
  endfunction

  for (genvar p = 0; p <= SLOTS; p++) begin : g_position
    for (genvar c = 0; c < SLOTS; c++) begin : g_record
      if (c < p) begin : g_ahead_of_set
        assign candidate_count[p][c] = own_count[c];
      end else begin : g_behind_set
        assign candidate_count[p][c] = behind_count[c];
      end
    end
    assign candidate_count[p][SLOTS] = gain_count[p];

    always_comb begin
      for (int c = 0; c <= SLOTS; c++) begin
        lowest[p][c] = 1'b1;
        for (int o = 0; o <= SLOTS; o++) begin
          if (o != c && depth_order(c, p) > depth_order(o, p)) begin
            lowest[p][c] = lowest[p][c] & (candidate_count[p][c] <= candidate_count[p][o]);
          end else if (o != c) begin
            lowest[p][c] = lowest[p][c] & (candidate_count[p][c] < candidate_count[p][o]);
          end
        end
      end
    end
  end

  assign overflow = &kept;

  // SLOT PERMUTATION
  // Without overflow the kept candidates close up in depth order. With overflow every candidate was kept, so
  // the permutation for each insert position follows from its eviction choice alone and is prepared in parallel.
  logic [POSITION_W-1:0]          position [SLOTS+1];
  logic [SLOTS:0]                 compact_select [SLOTS];
  logic [SLOTS:0]                 evict_select [SLOTS+1][SLOTS];   // [insert position][slot]
  logic [SLOTS:0]                 overflow_select [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      position[i] = POSITION_W'(kept[SLOTS] && !nearer[i]);
      for (int j = 0; j < i; j++) begin
        position[i] = position[i] + POSITION_W'(kept[j]);
      end
    end
    position[SLOTS] = '0;
    for (int j = 0; j < SLOTS; j++) begin
      position[SLOTS] = position[SLOTS] + POSITION_W'(kept[j] && nearer[j]);
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      for (int c = 0; c <= SLOTS; c++) begin
        compact_select[k][c] = kept[c] && position[c] == POSITION_W'(k);
      end
    end
  end

  for (genvar p = 0; p <= SLOTS; p++) begin : g_evict_select
    always_comb begin
      for (int k = 0; k < SLOTS; k++) begin
        for (int c = 0; c <= SLOTS; c++) begin
          logic evicted_ahead;
          evicted_ahead = 1'b0;
          for (int o = 0; o <= SLOTS; o++) begin
            if (depth_order(o, p) < depth_order(c, p)) begin
              evicted_ahead = evicted_ahead | lowest[p][o];
            end
          end
          if (depth_order(c, p) == k) begin
            evict_select[p][k][c] = !lowest[p][c] && !evicted_ahead;
          end else if (depth_order(c, p) == k + 1) begin
            evict_select[p][k][c] = !lowest[p][c] && evicted_ahead;
          end else begin
            evict_select[p][k][c] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      overflow_select[k] = '0;
      for (int p = 0; p <= SLOTS; p++) begin
        if (insert_at[p]) begin
          overflow_select[k] = overflow_select[k] | evict_select[p][k];
        end
      end
    end
  end

  // OUTPUT RECORDS
  logic [SHAPE_W-1:0] candidate [SLOTS+1];

  for (genvar i = 0; i < SLOTS; i++) begin : g_candidate
    always_comb begin
      candidate[i] = record[i];
      candidate[i][REC_COV_LSB +: 8] = new_coverage[i];
    end
  end

  always_comb begin
    candidate[SLOTS] = '0;
    candidate[SLOTS][REC_Z_LSB +: 24]    = set_z;
    candidate[SLOTS][REC_DZDX_LSB +: 32] = set_gradients;
    candidate[SLOTS][REC_PRIM_LSB +: 22] = set_primitive;
    candidate[SLOTS][REC_COV_LSB +: 8]   = new_coverage[SLOTS];
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    always_comb begin
      merged_records[k*SHAPE_W +: SHAPE_W] = '0;
      merged_counts[k*4 +: 4] = '0;
      for (int c = 0; c <= SLOTS; c++) begin
        slot_select[k*(SLOTS+1) + c] = overflow ? overflow_select[k][c] : compact_select[k][c];
        if (slot_select[k*(SLOTS+1) + c]) begin
          merged_records[k*SHAPE_W +: SHAPE_W] = merged_records[k*SHAPE_W +: SHAPE_W] | candidate[c];
          merged_counts[k*4 +: 4] = merged_counts[k*4 +: 4] | new_count[c];
        end
      end
    end
  end

  // BLEND WEIGHTS
  // The factor pair for every possible record count is looked up from the set's own count outside the loop, and
  // the matched record's count then selects its pair.
  logic [14:0] record_table [16];
  logic [14:0] set_table [16];

  for (genvar w = 0; w < 16; w++) begin : g_weight
    assign record_table[w] = weight_factor(4'(w), set_weight);
    assign set_table[w]    = weight_factor(set_weight, 4'(w));
  end

  always_comb begin
    record_factor = '0;
    set_factor    = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (matched[i]) begin
        record_factor = record_factor | record_table[own_count[i]];
        set_factor    = set_factor | set_table[own_count[i]];
      end
    end
  end

endmodule
