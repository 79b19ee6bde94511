diff -ruN a/tb/nevara_wrp_tb_model.svh b/tb/nevara_wrp_tb_model.svh
--- a/tb/nevara_wrp_tb_model.svh
+++ b/tb/nevara_wrp_tb_model.svh
@@ -1,5 +1,5 @@
 // CASE FILES
-localparam int CASE_COUNT = 6;
+localparam int CASE_COUNT = 7;
 localparam int CASE_HEADER = 26;
 localparam int MAX_LINES = 64;
 localparam int MAX_LINE_WORDS = 256;
@@ -14,8 +14,10 @@
 localparam int CASE_EDGES = 3;
 localparam int CASE_POSE_A = 4;
 localparam int CASE_POSE_B = 5;
+localparam int CASE_NEAR_UNDER_FAR = 6;
 
-string case_names [CASE_COUNT] = '{"warp_scale", "warp_small", "warp_roll", "warp_edges", "warp_pose_a", "warp_pose_b"};
+string case_names [CASE_COUNT] = '{"warp_scale", "warp_small", "warp_roll", "warp_edges", "warp_pose_a", "warp_pose_b",
+                                   "warp_near_under_far"};
 
 bit          case_loaded [CASE_COUNT];
 logic [31:0] case_active [CASE_COUNT];
@@ -27,7 +29,7 @@
 logic [31:0] load_buffer [CASE_WORDS];
 
 // POSES
-// Poses 0 to 5 are the case files' own, the rest are built by the runs.
+// Poses 0 to 6 are the case files' own, the rest are built by the runs.
 localparam int POSES = 16;
 
 logic [31:0] pose_far [POSES][9];
diff -ruN a/tb/nevara_wrp_tb_runs.svh b/tb/nevara_wrp_tb_runs.svh
--- a/tb/nevara_wrp_tb_runs.svh
+++ b/tb/nevara_wrp_tb_runs.svh
@@ -314,17 +314,20 @@
   expect_exact(first + 5, first + 5, "warp_roll again after the DR-1 frames");
 endtask
 
-// RUN 3: EDGES AND POSE CHANGE
+// RUN 3: EDGES, POSE CHANGE AND A NEAR REGION UNDER A FAR ONE
 task automatic run_edges_pose();
-  int first;
+  int     first;
+  longint case_words_before;
   watchdog_ns = 600000.0;
   total_width = 640;
   boot(CASE_EDGES, 9'(1) << FLAG_PERF, 6);
   check_model_against_case(CASE_POSE_A);
   check_model_against_case(CASE_POSE_B);
+  check_model_against_case(CASE_NEAR_UNDER_FAR);
   scenario = "edges";
   pose_sequence[1] = CASE_POSE_A;
   pose_sequence[2] = CASE_POSE_B;
+  pose_sequence[3] = CASE_NEAR_UNDER_FAR;
   start_traffic(0);
   wait_bound(first);
   log_until(first);
@@ -333,9 +336,23 @@
   scenario = "pose change DR-7";
   log_until(first + 2);
   expect_exact(first + 1, first + 2, "warp_pose_a then warp_pose_b on consecutive frames");
+  case_words_before = case_words_compared;
 
   scenario = "PERF_WORDS 6";
   expect_perf_events(first, first + 1, 6);
+
+  // The camera keeps its usual lead of 4 rows, so the rows of region row 1 are in the ring long
+  // before span bounding reaches line 15. No queued span or line floor holds them until then.
+  scenario = "near under far";
+  wait_line(first + 3, 16);
+  expect_flag(FLAG_CLAMP, 0, "line 16 released on rows that no span or floor of region row 0 held");
+  log_until(first + 3);
+  expect_exact(first + 3, first + 3, "warp_near_under_far, a near region row under a far one");
+  if (case_words_compared - case_words_before != pix_active_lines * (pix_active_width / 2))
+    fail($sformatf("display frame %0d: %0d words compared with warp_near_under_far, %0d expected", first + 3,
+                   case_words_compared - case_words_before, pix_active_lines * (pix_active_width / 2)));
+  else pass_check($sformatf("display frame %0d: every word equal to warp_near_under_far", first + 3));
+  expect_flag(FLAG_CLAMP, 0, "no span clamped in the whole run");
 endtask
 
 // A span in flight must keep its rows however long the lanes wait inside it. Stalls of the
