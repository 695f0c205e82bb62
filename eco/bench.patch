diff -ru a/model/fmu_model_pkg.sv b/model/fmu_model_pkg.sv
--- a/model/fmu_model_pkg.sv
+++ b/model/fmu_model_pkg.sv
@@ -5,6 +5,7 @@
 
   localparam int TILE_PIXELS = PARTITIONS * PIXELS;
   localparam int SAMPLES     = 8;
+  localparam bit [31:0] REVISION_ID = 32'h464D5502;   // the RTL package keeps the base value
 
   typedef struct {
     bit [23:0] z;
@@ -244,7 +245,7 @@
         for (int i = 0; i < used[a]; i++) begin
           sum += int'(slot[a][i].color[8*ch +: 8]) * $countones(slot[a][i].cov);
         end
-        result[8*ch +: 8] = 8'(sum / SAMPLES);
+        result[8*ch +: 8] = 8'((sum + SAMPLES / 2) / SAMPLES);
       end
       return result;
     endfunction
@@ -261,7 +262,7 @@
 
     function bit [31:0] read_reg(bit [7:0] addr);
       case (addr)
-        REG_ID:        return ID_VALUE;
+        REG_ID:        return REVISION_ID;
         REG_STATUS:    return {8'h00, bist_fail, bist_done, 8'h00};
         REG_CLEAR:     return clear_color;
         REG_DEPTH_TOL: return {12'h000, tol_shift, tol_bias};
diff -ru a/tb/fmu_model_cases_pkg.sv b/tb/fmu_model_cases_pkg.sv
--- a/tb/fmu_model_cases_pkg.sv
+++ b/tb/fmu_model_cases_pkg.sv
@@ -150,9 +150,28 @@
     end
     expect_pixel(model, "evict full", a, expected);
 
+    // RESOLVE ROUNDS TO NEAREST: remainders 3, 4 and 5 of the weighted sum
+    model.write_reg(REG_CLEAR, 32'h00000000);
+    merge(model, 72, 10, 1, 8'h01, 32'hE39B530B);
+    merge(model, 73, 10, 1, 8'h10, 32'hE49C540C);
+    merge(model, 74, 10, 1, 8'h80, 32'hE59D550D);
+    merge(model, 75, 10, 1, 8'hFF, 32'hFFFFFFFF);
+    expect_color(model, "remainder 3", 72, 32'h1C130A01);
+    expect_color(model, "remainder 4", 73, 32'h1D140B02);
+    expect_color(model, "remainder 5", 74, 32'h1D140B02);
+    expect_color(model, "full at 255", 75, 32'hFFFFFFFF);
+
+    // CLEAR COLOUR: exact on an empty pixel, rounded with records
+    model.write_reg(REG_CLEAR, 32'hFF01807F);
+    merge(model, 77, 10, 1, 8'h0F, 32'h00FF7F80);
+    merge(model, 78, 10, 1, 8'h01, 32'hFB0684C2);
+    expect_color(model, "empty, rounded", 76, 32'hFF01807F);
+    expect_color(model, "clear over half", 77, 32'h80808080);
+    expect_color(model, "clear over seven", 78, 32'hFF028187);   // alpha (251 + 7 * 255 + 4) / 8 = 255
+
     // REGISTER RESET VALUES
     model.reset();
-    if (model.read_reg(REG_ID) != 32'h464D5501 || model.read_reg(REG_CLEAR) != 0 || model.read_reg(REG_DEPTH_TOL) != 0
+    if (model.read_reg(REG_ID) != 32'h464D5502 || model.read_reg(REG_CLEAR) != 0 || model.read_reg(REG_DEPTH_TOL) != 0
         || model.read_reg(REG_STATUS) != 0 || model.read_reg(REG_CTRL) != 0 || model.read_reg(8'hFF) != 0) begin
       $display("ERROR model case registers: reset values differ");
       failures++;
diff -ru a/tb/fmu_tb.sv b/tb/fmu_tb.sv
--- a/tb/fmu_tb.sv
+++ b/tb/fmu_tb.sv
@@ -1315,6 +1315,51 @@
     end
   endtask
 
+  // ROUNDING CASES
+  // A case puts the same record into all eight lanes of its beat, so that every partition resolves it.
+  task automatic resolve_record(int k, string text, int z, bit [7:0] cov, bit [31:0] color);
+    beat_t beat;
+    beat = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      mark(8 * k + lane, text);
+      beat = put_lane(beat, lane, make_set(8 * k + lane, z, z, cov, color));
+    end
+    offer(beat);
+  endtask
+
+  task automatic rounding_cases();
+    // CLEAR_COLOR at 0, so the records alone set the remainder
+    reg_write_checked(REG_CLEAR, 32'h0);
+    resolve_record(0, "remainder 3", 10, 8'h01, 32'hE39B530B);
+    resolve_record(1, "remainder 4", 10, 8'h10, 32'hE49C540C);
+    resolve_record(2, "remainder 5", 10, 8'h80, 32'hE59D550D);
+    resolve_record(3, "remainders 4, 5, 3 and 4", 10, 8'h01, 32'h040BFD7C);
+    resolve_record(4, "remainder 4 over four records", 10, 8'h01, 32'h0E20323F);
+    resolve_record(4, "remainder 4 over four records", 20, 8'h06, 32'h21436587);
+    resolve_record(4, "remainder 4 over four records", 30, 8'h18, 32'h0A0B0C0D);
+    resolve_record(4, "remainder 4 over four records", 40, 8'hE0, 32'h5060708F);
+    resolve_record(5, "255 at full coverage", 10, 8'hFF, 32'hFFFFFFFF);
+    for (int i = 0; i < 4; i++) begin
+      resolve_record(6, "255 over four records", 10 * (i + 1), 8'h03 << (2 * i), 32'hFFFFFFFF);
+    end
+    pause(1);
+    flush_tile();
+
+    // CLEAR_COLOR WITH RECORDS
+    // Beat 0 and every pixel past beat 4 have no record, and must resolve to CLEAR_COLOR itself.
+    reg_write_checked(REG_CLEAR, 32'hFF01807F);
+    resolve_record(1, "clear over half", 10, 8'h0F, 32'h00FF7F80);
+    resolve_record(2, "clear over seven", 10, 8'h01, 32'hFB0684C2);
+    resolve_record(3, "clear and two records", 10, 8'h01, 32'h0F233542);
+    resolve_record(3, "clear and two records", 20, 8'h30, 32'h55667788);
+    resolve_record(4, "clear and four records", 10, 8'h01, 32'h01020803);
+    resolve_record(4, "clear and four records", 20, 8'h02, 32'h10203040);
+    resolve_record(4, "clear and four records", 30, 8'h04, 32'h80706050);
+    resolve_record(4, "clear and four records", 40, 8'h08, 32'hFFEEDDCC);
+    pause(1);
+    flush_tile();
+  endtask
+
   task automatic test_resolve();
     int target;
     fill_tile();
@@ -1342,6 +1387,7 @@
     fill_tile();
     pause(1);
     flush_tile();
+    rounding_cases();
   endtask
 
   // SUSTAINED LOADS
