// Shared sizes and field positions of the fragment merger.
`ifndef FMU_SURFACE_SLOTS
`define FMU_SURFACE_SLOTS 4
`endif

package fmu_pkg;

  // SIZES
  localparam int SURFACE_SLOTS = `FMU_SURFACE_SLOTS;      // records per pixel, 2 to 4
  localparam int COUNT_W       = $clog2(SURFACE_SLOTS + 1);
  localparam int PARTITIONS    = 8;
  localparam int LANES         = 8;
  localparam int PIXELS        = 128;                     // per partition
  localparam int PIXEL_W       = 7;
  localparam int SET_W         = 128;
  localparam int RECORD_W      = 128;
  localparam int COLOR_W       = 32;
  localparam int PART_CHAINS   = 8;                       // scan chains per partition
  localparam int TOP_CHAINS    = 14;                      // scan chains of the top's own flops
  localparam int SCAN_CHAINS   = PARTITIONS * PART_CHAINS + TOP_CHAINS;
  localparam int RS_LATENCY    = 5;                       // rs_step at the pin to rs_valid out

  // SAMPLE SET FIELDS
  localparam int ADDR_LSB  = 0;    // 10 bits, quad ordered
  localparam int Z_LSB     = 10;   // 24 bits
  localparam int DZDX_LSB  = 34;   // 16 bits, signed
  localparam int DZDY_LSB  = 50;   // 16 bits, signed
  localparam int PRIM_LSB  = 66;   // 22 bits
  localparam int COV_LSB   = 88;   // 8 bits
  localparam int COLOR_LSB = 96;   // 32 bits, R in the low byte

  // RECORD FIELDS (sample set less its address)
  localparam int REC_Z_LSB     = 0;
  localparam int REC_DZDX_LSB  = 24;
  localparam int REC_DZDY_LSB  = 40;
  localparam int REC_PRIM_LSB  = 56;
  localparam int REC_COV_LSB   = 78;
  localparam int REC_COLOR_LSB = 86;

  // REGISTER MAP (word addresses)
  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_CTRL      = 8'h01;
  localparam logic [7:0] REG_STATUS    = 8'h02;
  localparam logic [7:0] REG_CLEAR     = 8'h03;
  localparam logic [7:0] REG_DEPTH_TOL = 8'h04;
  localparam logic [31:0] ID_VALUE     = 32'h464D_5501;
  localparam logic [23:0] ID_PRODUCT   = ID_VALUE[31:8];   // the revision byte comes from fmu_revision

endpackage
