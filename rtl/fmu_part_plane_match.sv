// Plane match and depth order of one stored record against a sample set.
module fmu_part_plane_match (
  input  logic [23:0] record_z,
  input  logic [21:0] record_primitive,
  input  logic [23:0] set_z,
  input  logic [23:0] set_z_low,
  input  logic [23:0] set_z_high,
  input  logic [21:0] set_primitive,
  output logic        match,
  output logic        nearer
);

  assign match  = (record_primitive == set_primitive) || (record_z >= set_z_low && record_z <= set_z_high);
  assign nearer = record_z <= set_z;

endmodule
