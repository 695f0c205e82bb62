// Two-entry intake buffer with the partition of every lane.
module fmu_intake
  import fmu_pkg::*;
(
  input  logic                                  clk,          // intake branch
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  accept_next,  // no flush or BIST after the next edge
  input  logic                                  in_valid,
  input  logic [LANES*SET_W-1:0]                in_data,
  output logic                                  ready,        // a flop, reset low
  input  logic [1:0][LANES-1:0]                 granted,      // lanes granted this cycle, per entry
  output logic [1:0][LANES-1:0][PARTITIONS-1:0] request,      // pending lanes, one-hot partition
  output logic                                  head,         // entry of the older beat
  output logic [1:0][LANES*SET_W-1:0]           entry_data,
  output logic [1:0]                            held,         // entry holds lanes not yet granted
  output logic                                  empty
);

  logic [1:0]                 free;
  logic                       target;
  logic                       write;
  logic [LANES-1:0]           pixel;
  logic [1:0][LANES-1:0]      pending;       // lane carried a pixel not granted before the last edge
  logic [1:0][LANES-1:0]      granted_q;     // lanes granted at the last edge
  logic [1:0][LANES-1:0]      live;          // lane carries a pixel not yet granted
  logic [1:0][LANES-1:0]      pending_d;
  logic [1:0][LANES-1:0][2:0] part_q;        // partition of each lane
  logic [1:0]                 entry_clk;
  logic                       older_left;
  logic                       newer_left;
  logic                       ready_q;
  logic [1:0]                 crowded;       // a partition holds two lanes
  logic [1:0]                 leading;
  logic [1:0]                 empties;

  // FREE ENTRIES
  // An entry is free once every lane that carries a pixel has been granted. Its data is read
  // by the crossbar at the edge after the last grant, which is the first edge that can
  // overwrite it.
  assign free[0] = ~|live[0];
  assign free[1] = ~|live[1];
  assign held    = ~free;
  assign empty   = free[0] & free[1];
  assign ready   = ready_q;
  assign target  = free[head] ? head : ~head;
  assign write   = in_valid & ready_q;

  // PIXELS OF THE OFFERED BEAT
  for (genvar l = 0; l < LANES; l++) begin : g_pixel
    assign pixel[l] = |in_data[l*SET_W+COV_LSB +: 8];
  end

  // REQUESTS
  // The grants of a cycle are registered and taken off the pending flags one cycle later, so
  // that the arbiter's result ends at a flop and not in the pending update.
  assign live = pending & ~granted_q;

  for (genvar e = 0; e < 2; e++) begin : g_request
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      for (genvar p = 0; p < PARTITIONS; p++) begin : g_part
        assign request[e][l][p] = live[e][l] & (part_q[e][l] == 3'(p));
      end
    end
  end

  always_comb begin
    pending_d = live;
    if (write) begin
      pending_d[target] = pixel;
    end
  end

  // ENTRIES THAT EMPTY THIS CYCLE
  // An entry that leads (the older beat, or the only one) has the lowest lane of every
  // partition granted, so it empties exactly when no partition holds two of its lanes. This
  // is known from the requests alone, which keeps the arbiter off the paths to the head and
  // to ready_q. A trailing entry is taken to stay, which at worst holds in_ready low for one
  // cycle.
  for (genvar e = 0; e < 2; e++) begin : g_crowded
    logic [PARTITIONS-1:0] doubled;
    for (genvar p = 0; p < PARTITIONS; p++) begin : g_part
      logic [LANES-1:0] lanes;
      logic [LANES-1:0] second;
      for (genvar l = 0; l < LANES; l++) begin : g_lane
        assign lanes[l]  = request[e][l][p];
        assign second[l] = lanes[l] & |(lanes & LANES'((1 << l) - 1));
      end
      assign doubled[p] = |second;
    end
    assign crowded[e] = |doubled;
  end

  assign leading[0]  = !head | free[head];
  assign leading[1]  = head | free[head];
  assign empties[0]  = free[0] | (leading[0] & !crowded[0]);
  assign empties[1]  = free[1] | (leading[1] & !crowded[1]);
  assign older_left  = !free[head] & crowded[head];
  assign newer_left  = !free[~head];

  // The ready flop resets low and takes the sequencer's next state, so that in_ready needs
  // only the synchronizer output beside it and no logic between this flop and the pin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending   <= '0;
      granted_q <= '0;
      head      <= 1'b0;
      ready_q   <= 1'b0;
    end else begin
      pending   <= pending_d;
      granted_q <= granted;
      ready_q <= accept_next & ((empties[0] & !(write & !target)) | (empties[1] & !(write & target)));
      if (!older_left && newer_left) begin
        head <= ~head;
      end
    end
  end

  // DATA
  // Each entry has its own clock gate, opened by a write. in_valid then drives two gate
  // enables and the pending flags, and in_data goes into plain flops with no enable.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    fmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (target == e[0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_data[e] <= in_data;
    end

    // A copy of the address bits, placed beside the arbiter rather than at the pins
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      always_ff @(posedge entry_clk[e]) begin
        part_q[e][l] <= in_data[l*SET_W+ADDR_LSB +: 3];
      end
    end
  end

  // CHECKS
  a_write_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !write || free[target]);
  a_empties_known: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                    !(empties[0] & !(write & !target)) || ((pending_d[0] & ~granted[0]) == '0));
  a_empties_known1: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                     !(empties[1] & !(write & target)) || ((pending_d[1] & ~granted[1]) == '0));
  a_grant_pending: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (granted & ~live) == '0);

endmodule
