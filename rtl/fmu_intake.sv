// Two-entry intake buffer with the partition decode of every lane.
module fmu_intake
  import fmu_pkg::*;
(
  input  logic                                  clk,          // intake branch
  input  logic                                  rst_n,
  input  logic                                  accept,       // no flush or BIST in progress
  input  logic                                  in_valid,
  input  logic [LANES*SET_W-1:0]                in_data,
  output logic                                  ready,
  input  logic [1:0][LANES-1:0]                 granted,      // lanes granted this cycle, per entry
  output logic [1:0][LANES-1:0][PARTITIONS-1:0] request,      // pending lanes, one-hot partition
  output logic                                  head,         // entry of the older beat
  output logic [1:0][LANES*SET_W-1:0]           entry_data,
  output logic                                  empty
);

  logic [1:0]                            free;
  logic                                  target;
  logic                                  write;
  logic [LANES-1:0][PARTITIONS-1:0]      decoded;
  logic [1:0][LANES-1:0][PARTITIONS-1:0] request_d;
  logic                                  older_left;
  logic                                  newer_left;
  logic                                  ready_q;        // an entry is free
  logic [1:0]                            crowded;        // a partition holds two lanes
  logic [1:0]                            leading;
  logic [1:0]                            empties;
  logic [1:0][LANES-1:0]                 pending;

  // FREE ENTRIES
  // An entry is free once every lane that carries a pixel has been granted. Its data is read
  // by the crossbar at the edge after the last grant, which is the first edge that can
  // overwrite it.
  assign free[0] = ~|request[0];
  assign free[1] = ~|request[1];
  assign empty   = free[0] & free[1];
  assign ready   = accept & ready_q;
  assign target  = free[head] ? head : ~head;
  assign write   = in_valid & ready;

  // LANE DECODE
  for (genvar l = 0; l < LANES; l++) begin : g_decode
    logic       pixel;
    logic [2:0] part;

    assign pixel = |in_data[l*SET_W+COV_LSB +: 8];
    assign part  = in_data[l*SET_W+ADDR_LSB +: 3];

    always_comb begin
      decoded[l] = '0;
      decoded[l][part] = pixel;
    end
  end

  // REQUESTS
  for (genvar e = 0; e < 2; e++) begin : g_pending
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign pending[e][l] = |request[e][l];
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int l = 0; l < LANES; l++) begin
        request_d[e][l] = granted[e][l] ? '0 : request[e][l];
      end
    end
    if (write) begin
      request_d[target] = decoded;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
      head    <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      request <= request_d;
      ready_q <= (empties[0] & !(write & !target)) | (empties[1] & !(write & target));
      if (!older_left && newer_left) begin
        head <= ~head;
      end
    end
  end

  // DATA
  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write && target == e[0]) begin
        entry_data[e] <= in_data;
      end
    end
  end

  // CHECKS
  a_write_free: assert property (@(posedge clk) disable iff (!rst_n) !write || free[target]);
  a_empties_known: assert property (@(posedge clk) disable iff (!rst_n)
                                    !(empties[0] & !(write & !target)) || (request_d[0] == '0));
  a_empties_known1: assert property (@(posedge clk) disable iff (!rst_n)
                                     !(empties[1] & !(write & target)) || (request_d[1] == '0));
  a_grant_pending: assert property (@(posedge clk) disable iff (!rst_n) (granted & ~pending) == '0);

endmodule
