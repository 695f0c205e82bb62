// Crossbar from the intake lanes to the transport register of each partition.
module fmu_crossbar
  import fmu_pkg::*;
#(
  parameter int LANE_COPIES = 4                             // drivers of each lane's entry select
)
(
  input  logic [PARTITIONS-1:0]             part_clk,      // partition branches
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [1:0][LANES*SET_W-1:0]       entry_data,
  input  logic [LANES-1:0][LANE_COPIES-1:0] lane_entry,    // one copy for each quarter of a lane
  input  logic [PARTITIONS-1:0][LANES-1:0]  grant_lane,
  input  logic [PARTITIONS-1:0]             grant_valid,
  output logic [PARTITIONS-1:0]             ss_valid,
  output logic [PARTITIONS-1:0][SET_W-1:0]  ss_data
);

  // Lane and partition i both sit under column i mod 4. Columns 0 and 1 form the left half of
  // the die, so index bit 1 names the half.
  function automatic logic half(input int index);
    return index[1];
  endfunction

  localparam int COPY_W = SET_W / LANE_COPIES;

  logic [LANES-1:0][SET_W-1:0]      lane_data;
  logic [PARTITIONS-1:0][SET_W-1:0] crossing;   // pre-selected in the other half
  logic [PARTITIONS-1:0][SET_W-1:0] local_data;
  logic [PARTITIONS-1:0]            transport_clk;

  // LANE ENTRY SELECT
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar c = 0; c < LANE_COPIES; c++) begin : g_copy
      localparam int LSB = l * SET_W + c * COPY_W;
      assign lane_data[l][c*COPY_W +: COPY_W] = lane_entry[l][c] ? entry_data[1][LSB +: COPY_W] : entry_data[0][LSB +: COPY_W];
    end
  end

  // HALF PRE-SELECT
  // Each half picks, for every partition of the other half, the one of its own four lanes that
  // the partition takes, so that only four sets cross the middle in each direction.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_select
    always_comb begin
      crossing[p]   = '0;
      local_data[p] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (half(l) != half(p)) begin
          crossing[p] = crossing[p] | ({SET_W{grant_lane[p][l]}} & lane_data[l]);
        end else begin
          local_data[p] = local_data[p] | ({SET_W{grant_lane[p][l]}} & lane_data[l]);
        end
      end
    end
  end

  // TRANSPORT REGISTERS
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_transport
    always_ff @(posedge part_clk[p]) begin
      if (!rst_n) begin
        ss_valid[p] <= 1'b0;
      end else begin
        ss_valid[p] <= grant_valid[p];
      end
    end

    // The data is clocked only when granted, so the end of the crossbar path has no enable mux.
    fmu_clock_gate u_gate (
      .clk         (part_clk[p]),
      .enable      (grant_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (transport_clk[p])
    );

    always_ff @(posedge transport_clk[p]) begin
      ss_data[p] <= local_data[p] | crossing[p];
    end
  end

endmodule
