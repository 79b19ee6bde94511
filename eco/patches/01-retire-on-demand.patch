diff -ruN a/rtl/span_sched.sv b/rtl/span_sched.sv
--- a/rtl/span_sched.sv
+++ b/rtl/span_sched.sv
@@ -302,13 +302,19 @@
   // RETIREMENT
   // The pointer moves one row a cycle. A row is kept while any span in flight,
   // the head, a queued span or a published line floor starts at or below it,
-  // unless it lies 31 or more rows below the head's last row.
+  // unless it lies 31 or more rows below the head's last row. Even a row that
+  // nothing keeps is retired only when the next row needs its slot: the pointer
+  // never passes the oldest row held, the arrived count minus 31. The slot of
+  // the row 32 below is the next row's as soon as the count steps, because its
+  // first word can be written before the scheduler would see it.
+  logic [15:0] oldest_held;
   logic [DEPTH-1:0] q_block;
   logic [FLIGHT-1:0] fl_block;
   logic head_block;
   logic floor_block;
   logic escape;
   logic step;
+  assign oldest_held = arrived_abs - 16'd31;
   always_comb begin
     for (int i = 0; i < DEPTH; i++) begin
       q_block[i] = q_valid[i] && !q_fill[i] && !(head_loaded && q_rd == 5'(i))
@@ -322,21 +328,27 @@
   assign floor_block = line_floor_valid && !older(retire_ptr, line_floor_abs);
   assign escape = (h_state == H_CHECK || h_state == H_READY) && !h_fill
                && older(retire_ptr, h_esc);
-  assign step = older(retire_ptr, arrived_abs) && !(|fl_block)
+  assign step = older(retire_ptr, oldest_held) && !(|fl_block)
              && ((!(|q_block) && !head_block && !floor_block) || escape);
 
-  // A binding holds the new frame's rows by moving the pointer back to the
-  // oldest row still in the ring. It never moves the pointer forward, because
-  // spans of the previous frame can still be in flight. The row whose first
-  // word may already be written is left out, hence 31 rather than 32.
-  logic [15:0] bind_oldest;
-  assign bind_oldest = arrived_abs - 16'd31;
+  // BINDING
+  // A binding moves the pointer back to the oldest row held, which it lies
+  // above only in the first 31 rows after a core reset, or once it has fallen
+  // 2^15 rows behind, where the wrap-safe compare reads it as ahead. It also
+  // raises a pointer that lies more than 32 rows below the arrived count. Only
+  // rows of a camera frame newer than the bound one, written without
+  // retirement, leave it there: a row at or above the pointer that a span of
+  // the bound frame may read is never overwritten. Every row it passes is
+  // therefore overwritten, and the newly bound frame's spans are clamped
+  // instead of reading them.
+  logic [15:0] below_held;
+  assign below_held = oldest_held - 16'd1;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       retire_ptr <= '0;
-    end else if (frame_bind && older(bind_oldest, retire_ptr)) begin
-      retire_ptr <= bind_oldest;
+    end else if (frame_bind && (older(oldest_held, retire_ptr) || older(retire_ptr, below_held))) begin
+      retire_ptr <= oldest_held;
     end else if (step) begin
       retire_ptr <= retire_ptr + 16'd1;
     end
