diff -ru a/rtl/fmu_part_resolve.sv b/rtl/fmu_part_resolve.sv
--- a/rtl/fmu_part_resolve.sv
+++ b/rtl/fmu_part_resolve.sv
@@ -103,18 +103,22 @@
   end
 
   // OUTPUT COLOUR
+  // Half a step (4 of 8) is added before the low bits go, so that each channel rounds to
+  // nearest. The sum is at most 2,040, so the rounded value still fits 11 bits.
   logic [10:0] sum [4];
+  logic [10:0] rounded [4];
 
   always_comb begin
     for (int channel = 0; channel < 4; channel++) begin
       sum[channel] = near_sum_q[channel] + far_sum_q[channel];
+      rounded[channel] = sum[channel] + 11'd4;
     end
   end
 
   always_ff @(posedge clk) begin
     if (load_color) begin
       for (int channel = 0; channel < 4; channel++) begin
-        color[channel*8 +: 8] <= sum[channel][10:3];
+        color[channel*8 +: 8] <= rounded[channel][10:3];
       end
     end
   end
diff -ru a/rtl/fmu_revision.sv b/rtl/fmu_revision.sv
--- a/rtl/fmu_revision.sv
+++ b/rtl/fmu_revision.sv
@@ -3,7 +3,7 @@
   output logic [7:0] revision
 );
 
-  localparam logic [7:0] VALUE = 8'h01;
+  localparam logic [7:0] VALUE = 8'h02;
 
   // Both cells of a pair are kept and placed together, so that a change in metal alone
   // moves a bit's wire from one to the other.
