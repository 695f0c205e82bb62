// Crossbar from the intake lanes to the transport register of each partition.
module fmu_crossbar
  import fmu_pkg::*;
(
  input  logic [PARTITIONS-1:0]             part_clk,      // partition branches
  input  logic                              rst_n,
  input  logic [1:0][LANES*SET_W-1:0]       entry_data,
  input  logic [LANES-1:0]                  lane_entry,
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

  logic [LANES-1:0][SET_W-1:0]      lane_data;
  logic [PARTITIONS-1:0][SET_W-1:0] crossing;   // pre-selected in the other half
  logic [PARTITIONS-1:0][SET_W-1:0] local_data;

  // LANE ENTRY SELECT
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_data[l] = lane_entry[l] ? entry_data[1][l*SET_W +: SET_W] : entry_data[0][l*SET_W +: SET_W];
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

    always_ff @(posedge part_clk[p]) begin
      if (grant_valid[p]) begin
        ss_data[p] <= local_data[p] | crossing[p];
      end
    end
  end

endmodule
