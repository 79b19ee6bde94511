diff -ruN a/tb/nevara_wrp_tb_runs.svh b/tb/nevara_wrp_tb_runs.svh
--- a/tb/nevara_wrp_tb_runs.svh
+++ b/tb/nevara_wrp_tb_runs.svh
@@ -438,6 +438,9 @@
   else pass_check($sformatf("display frame %0d, rows 258 to 288 of a 289-row camera frame: %0d spans exact, %0d fill while its rows came in",
                             tall, frame_log_exact[tall], frame_log_fill[tall]));
   expect_flag(FLAG_CLAMP, 1, "spans over 48 rows raised to their last 31");
+
+  scenario = "newer camera frame, raster stopped";
+  newer_frame_under_stop();
 endtask
 
 // RUN 5: CAMERA ERRORS
@@ -1405,3 +1408,121 @@
   expect_exact(stopped + 1, stopped + 2, "next frames bound to the newest camera frame");
   expect_flag(FLAG_CLAMP, 0, "no span clamped around the raster stop");
 endtask
+
+// RING FULL: A NEWER CAMERA FRAME UNDER A RASTER STOP
+// Display frame d is bound to camera frame A with the horizon pose, so lines 0 to 15 hold no row.
+// The raster stops at line 2 while the camera runs on at its full rate through 40 rows of A and
+// into frame B, until B is 40 rows in. When the raster moves again, the spans from line 16 claim
+// rows of A that B has overwritten. They hold the retirement pointer until the frame ends, but
+// rows of B, a frame newer than the bound one, need no retirement, so the camera must not wait.
+localparam int NEWER_A_ROWS = 40;
+localparam int NEWER_STOP_ROWS = 40;      // rows of B written while the raster stands
+localparam int NEWER_AFTER_ROWS = 12;     // rows of B written after the raster moves again
+
+bit newer_watch = 0;
+int newer_held = 0;
+int newer_held_longest = 0;
+int newer_held_run = 0;
+
+always @(posedge clk_cam) begin
+  if (newer_watch && cam_tvalid === 1'b1 && cam_tready !== 1'b1) begin
+    newer_held++;
+    newer_held_run++;
+    if (newer_held_run > newer_held_longest) newer_held_longest = newer_held_run;
+  end
+  else newer_held_run = 0;
+end
+
+task automatic newer_frame_start(output int record);
+  record = cam_started % CAM_RECORDS;
+  cam_pattern[record] = cam_started;
+  cam_abort_row[record] = -1;
+  cam_tuser_time[record] = 1.0e18;
+  cam_rows_in[record] = 0;
+  cam_lead_rows[record] = 0;
+  for (int r = 0; r < MAX_CAM_ROWS; r++) cam_bad[record][r] = 0;
+  cam_any_bad[record] = 0;
+endtask
+
+task automatic newer_frame_row(int record, int row);
+  bit restarted;
+  for (int b = 0; b < 384; b++)
+    cam_send_beat(pattern_beat(cam_pattern[record], row, b), row == 0 && b == 0, b == 383, record, restarted);
+  cam_rows_in[record] = row + 1;
+endtask
+
+task automatic newer_frame_under_stop();
+  int  d;
+  int  a_record;
+  int  b_record;
+  int  next;
+  int  stop_held;
+  int  stop_longest;
+  real restart;
+
+  watchdog_ns = $realtime + 500000.0;
+  stop_camera();
+  clear_flags(9'h1FF);
+  d = disp_frame + 2;
+  for (int m = disp_frame + 1; m < d; m++) frame_override[m] = MODE_STRUCT;
+  frame_override[d] = MODE_STRUCT;
+  build_horizon();
+  pose_sequence[d - enable_display_frame] = POSE_HORIZON;
+  pose_sequence[d + 1 - enable_display_frame] = CASE_SCALE;
+  stall_frame = d;
+  stall_lines = '{2};
+  stall_word = 40;
+  stall_ns = 250000.0;
+  stalls_done = 0;
+
+  // frame A, four rows before the binding
+  wait_pos(bind_pos(d) - steps_for(4.0 * 384.0 * cam_period + bind_guard_ns * 2.0));
+  @(negedge clk_cam);
+  newer_frame_start(a_record);
+  newer_watch = 1;
+  $display("camera: frame %0d (A) starts at display frame %0d line %0d", cam_pattern[a_record], disp_frame, ras_line);
+  for (int r = 0; r < NEWER_A_ROWS; r++) newer_frame_row(a_record, r);
+  if (stalls_done != 1) fail($sformatf("raster not stopped at line 2 of display frame %0d when frame A ended", d));
+  cam_abort_row[a_record] = NEWER_A_ROWS;
+
+  // frame B cuts A, and the raster moves again once B is 40 rows in
+  newer_frame_start(b_record);
+  for (int r = 0; r < NEWER_STOP_ROWS; r++) newer_frame_row(b_record, r);
+  stop_held = newer_held;
+  stop_longest = newer_held_longest;
+  newer_held = 0;
+  newer_held_longest = 0;
+  restart = $realtime;
+  if (disp_frame != d || ras_line != 2) fail($sformatf("raster moved before frame B was 40 rows in, now at frame %0d line %0d", disp_frame, ras_line));
+  stall_until = $realtime;
+  for (int r = NEWER_STOP_ROWS; r < NEWER_STOP_ROWS + NEWER_AFTER_ROWS; r++) newer_frame_row(b_record, r);
+  newer_watch = 0;
+  cam_idle();
+  $display("camera: %0d rows of frame B in %0.3f us after the raster moved again, display frame %0d line %0d",
+           NEWER_AFTER_ROWS, ($realtime - restart) / 1000.0, disp_frame, ras_line);
+
+  // Nothing claims the rows that A and the first rows of B replace, and later rows of B replace
+  // rows of B, so the camera must never wait.
+  if (stop_held != 0)
+    fail($sformatf("camera held %0d cycles at a stretch (%0d in all) while the raster stood and no span claimed a row",
+                   stop_longest, stop_held));
+  else pass_check($sformatf("camera never held through %0d rows of A and %0d of B with the raster stopped",
+                            NEWER_A_ROWS, NEWER_STOP_ROWS));
+  if (newer_held != 0)
+    fail($sformatf("camera held %0d cycles at a stretch (%0d in all) in frame B, newer than the bound frame A, while spans of A held the retirement pointer",
+                   newer_held_longest, newer_held));
+  else pass_check($sformatf("camera never held through %0d more rows of B while spans of A held the retirement pointer",
+                            NEWER_AFTER_ROWS));
+
+  start_camera();
+  while (cam_last_target < d + 1) @(line_tick);
+  next = cam_last_target;
+  log_until(d);
+  if (frame_log_fill[d] < 64) fail($sformatf("display frame %0d shows %0d fill spans, the 64 of lines 0 to 15 expected", d, frame_log_fill[d]));
+  expect_flag(FLAG_CLAMP, 1, "spans from line 16 needed rows of A that B had overwritten");
+  clear_flags(9'h1FF);
+  if (next != d + 1) fail($sformatf("the camera frame after B is meant for display frame %0d, not %0d", next, d + 1));
+  log_until(d + 1);
+  expect_exact(d + 1, d + 1, "first frame bound after the stop");
+  expect_flag(FLAG_CLAMP, 0, "no span clamped in the frame bound after the stop");
+endtask
