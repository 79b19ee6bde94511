diff -ruN a/tests/raster_stop/raster_stop_tb.sv b/tests/raster_stop/raster_stop_tb.sv
--- a/tests/raster_stop/raster_stop_tb.sv
+++ b/tests/raster_stop/raster_stop_tb.sv
@@ -6,10 +6,11 @@
 
   // COUNTER PRESET
   // Sets the row counters to what 2^15 more camera rows, plus an offset, would leave in them. The
-  // offset puts the sign change of the wrap-safe compares inside the first span that needs rows:
-  // its first row then lies more than 2^15 rows behind the retirement pointer, and its last row
-  // less than 2^15 rows behind the arrived count. Bases, the bound frame's end and every queued
-  // index are left as they are.
+  // offset puts the sign change of the wrap-safe compares with the arrived count inside the first
+  // span that needs rows: its first row then lies more than 2^15 rows behind the arrived count, and
+  // its last row less than 2^15 rows behind it. At rest the retirement pointer stands 31 rows below
+  // the arrived count, since rows are retired only when ingest needs their slot. Bases, the bound
+  // frame's end and every queued index are left as they are.
   initial begin
     logic [15:0] arrived;
     logic [15:0] old;
@@ -35,7 +36,7 @@
              arrived, retire, bound, writing, rows_in);
 
     // quiescence
-    if (bench.dut.u_ring_ctrl.sl_wr_valid != '0 || bench.cam_tvalid !== 1'b0 || retire != arrived
+    if (bench.dut.u_ring_ctrl.sl_wr_valid != '0 || bench.cam_tvalid !== 1'b0 || retire != 16'(arrived - 16'd31)
         || bench.dut.u_ring_ctrl.pend_starts != '0 || writing != bound) begin
       $display("preset: block not quiescent (write register 0x%03h, camera valid %b, pointer %0d rows behind, %0d starts pending)",
                bench.dut.u_ring_ctrl.sl_wr_valid, bench.cam_tvalid, int'(16'(arrived - retire)), bench.dut.u_ring_ctrl.pend_starts);
