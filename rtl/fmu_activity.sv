// Partition status registers and the enables of the partition clock branches.
module fmu_activity
  import fmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [PARTITIONS-1:0] grant_valid,      // grant register
  input  logic                  settings_write,
  input  logic                  sequence_on,      // resolve or BIST run
  input  logic [PARTITIONS-1:0] part_busy,
  input  logic [PARTITIONS-1:0] part_bist_done,
  input  logic [PARTITIONS-1:0] part_bist_fail,
  output logic [PARTITIONS-1:0] bist_done,
  output logic [PARTITIONS-1:0] bist_fail,
  output logic [PARTITIONS-1:0] branch_enable,
  output logic                  idle             // nothing in flight to or inside any partition
);

  // A grant at edge 1 reaches the partition pins at edges 2 and 3, and its busy is seen at the
  // top about three edges later. The hold keeps the branch running through edge 9, the whole
  // merge pipeline, so that busy only matters for longer work.
  localparam int HOLD_CYCLES = 7;

  logic                       settings_q;
  logic [PARTITIONS-1:0]      busy_q;
  logic [PARTITIONS-1:0]      hold_q;
  logic [PARTITIONS-1:0][2:0] count_q;

  // PARTITION OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q    <= '0;
      bist_done <= '0;
      bist_fail <= '0;
    end else begin
      busy_q    <= part_busy;
      bist_done <= part_bist_done;
      bist_fail <= part_bist_fail;
    end
  end

  // HOLD AFTER GRANTS, SETTINGS AND RESET
  // The count resets to its full value, so every branch also runs for the whole reset and
  // seven edges after it, which lets the partitions register the release. A settings write
  // is registered here first, since it comes from the register decode and reaches all eight
  // counts. The partitions then take the new settings an edge later, which is harmless.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_q <= 1'b0;
    end else begin
      settings_q <= settings_write;
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_hold
    logic [2:0] count_d;

    always_comb begin
      if (grant_valid[p] || settings_q) begin
        count_d = 3'(HOLD_CYCLES);
      end else if (count_q[p] != '0) begin
        count_d = count_q[p] - 3'd1;
      end else begin
        count_d = '0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[p] <= 3'(HOLD_CYCLES);
        hold_q[p]  <= 1'b1;
      end else begin
        count_q[p] <= count_d;
        hold_q[p]  <= count_d != '0;
      end
    end
  end

  // ENABLES
  assign branch_enable = grant_valid | hold_q | busy_q | {PARTITIONS{sequence_on}};
  assign idle          = ~|(grant_valid | hold_q | busy_q);

endmodule
