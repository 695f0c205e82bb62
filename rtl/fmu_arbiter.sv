// Grant register: each partition takes one lane a cycle, oldest beat first, lowest lane first.
module fmu_arbiter
  import fmu_pkg::*;
#(
  parameter int LANE_COPIES = 4
)
(
  input  logic                                  clk,           // intake branch
  input  logic                                  rst_n,
  input  logic [1:0][LANES-1:0][PARTITIONS-1:0] request,
  input  logic                                  head,
  output logic [1:0][LANES-1:0]                 granted,       // this cycle, to the intake
  output logic [PARTITIONS-1:0][LANES-1:0]      grant_lane,    // one-hot lane of each partition
  output logic [PARTITIONS-1:0]                 grant_valid,
  output logic [PARTITIONS-1:0]                 early_valid,   // copy of grant_valid for the partition pins
  output logic [LANES-1:0][LANE_COPIES-1:0]     lane_entry     // intake entry that each lane carries
);

  logic [LANES-1:0][PARTITIONS-1:0] older;
  logic [LANES-1:0][PARTITIONS-1:0] newer;
  logic [PARTITIONS-1:0][LANES-1:0] older_want;
  logic [PARTITIONS-1:0][LANES-1:0] newer_want;
  logic [PARTITIONS-1:0][LANES-1:0] older_pick;
  logic [PARTITIONS-1:0][LANES-1:0] newer_first;
  logic [PARTITIONS-1:0][LANES-1:0] newer_pick;
  logic [PARTITIONS-1:0]            older_any;
  logic [LANES-1:0]                 older_used;
  logic [LANES-1:0]                 newer_used;
  logic [PARTITIONS-1:0][LANES-1:0] grant_d;

  assign older = request[head];
  assign newer = request[~head];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_part
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign older_want[p][l] = older[l][p];
      assign newer_want[p][l] = newer[l][p];
    end
  end

  // OLDER BEAT
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_older
    assign older_any[p] = |older_want[p];
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign older_pick[p][l] = older_want[p][l] & ~|(older_want[p] & LANES'((1 << l) - 1));
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_older_used
    logic [PARTITIONS-1:0] users;
    for (genvar p = 0; p < PARTITIONS; p++) begin : g_part
      assign users[p] = older_pick[p][l];
    end
    assign older_used[l] = |users;
  end

  // NEWER BEAT
  // A partition with nothing left in the older beat takes the first lane that the newer beat
  // holds for it. If the older beat uses that lane this cycle, the partition waits: taking a
  // later lane would break lane order.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_newer
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign newer_first[p][l] = newer_want[p][l] & ~|(newer_want[p] & LANES'((1 << l) - 1));
      assign newer_pick[p][l]  = newer_first[p][l] & !older_any[p] & !older_used[l];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_newer_used
    logic [PARTITIONS-1:0] users;
    for (genvar p = 0; p < PARTITIONS; p++) begin : g_part
      assign users[p] = newer_pick[p][l];
    end
    assign newer_used[l] = |users;
  end

  // GRANTS
  assign granted[0] = head ? newer_used : older_used;
  assign granted[1] = head ? older_used : newer_used;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_grant
    assign grant_d[p] = older_pick[p] | newer_pick[p];
  end

  // The early valid has a flop of its own, so that the wire to the partition pin does not
  // share a driver with the 128 transport enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_lane  <= '0;
      grant_valid <= '0;
      early_valid <= '0;
      lane_entry  <= '0;
    end else begin
      grant_lane <= grant_d;
      for (int p = 0; p < PARTITIONS; p++) begin
        grant_valid[p] <= |grant_d[p];
        early_valid[p] <= |grant_d[p];
      end
      // A lane that the older beat leaves unused is taken from the newer entry, granted or
      // not, so the select waits only for the older beat's picks. Each copy drives a quarter
      // of the lane.
      for (int l = 0; l < LANES; l++) begin
        lane_entry[l] <= {LANE_COPIES{older_used[l] ? head : ~head}};
      end
    end
  end

  // CHECKS
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_check_part
    a_one_lane: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (grant_d[p] & (grant_d[p] - 1'b1)) == '0);
  end
  a_lane_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (older_used & newer_used) == '0);

endmodule
