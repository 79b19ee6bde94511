// RUN STATE
int  d_packets = 0;
real last_rise_seen = 0.0;
int  rate_change_line = -1;
int  rate_change_frame = -1;
int  rate_changes = 0;
real previous_period = 0.0;

task automatic wait_frame_end(int d);
  while (!(disp_frame > d || (disp_frame == d && ras_line >= pix_active_lines) || raster_state != 2)) @(line_tick);
endtask

// Every span of display frames first to last must have matched the arithmetic.
task automatic expect_exact(int first, int last, string what);
  int spans;
  int good;
  spans = pix_active_lines * (pix_active_width / 64);
  good = 0;
  for (int d = first; d <= last; d++) begin
    if (!frame_log_mode.exists(d)) fail($sformatf("%s: display frame %0d was not followed", what, d));
    else if (frame_log_mode[d] != MODE_EXACT) fail($sformatf("%s: display frame %0d was not judged exactly (%s)", what, d, mode_names[frame_log_mode[d]]));
    else if (frame_log_exact[d] != spans) fail($sformatf("%s: display frame %0d has %0d of %0d spans exact", what, d, frame_log_exact[d], spans));
    else good++;
  end
  if (good == last - first + 1) pass_check($sformatf("%s: display frames %0d to %0d exact", what, first, last));
endtask

// With PERF alone unmasked, pose_irq rises once for every PERF_WORDS words that enter the display
// FIFO, and every word of an exact frame enters it between its binding and the next.
task automatic expect_perf_events(int first, int last, int period);
  int words;
  int events;
  words = pix_active_lines * (pix_active_width / 2);
  for (int d = first; d <= last; d++) begin
    if (!binding_rises.exists(d) || !binding_rises.exists(d + 1)) begin
      fail($sformatf("display frame %0d: PERF events not counted between its binding and the next", d));
      continue;
    end
    events = binding_rises[d + 1] - binding_rises[d];
    if (events < words / period || events > (words + period - 1) / period)
      fail($sformatf("display frame %0d: %0d PERF events for %0d words with PERF_WORDS %0d", d, events, words, period));
    else pass_check($sformatf("display frame %0d: %0d PERF events for %0d words with PERF_WORDS %0d", d, events, words, period));
  end
endtask

// Each set of camera events is taken by one camera frame, which names its display frame here.
int events_consumed = 0;

task automatic take_events(output int m);
  while (event_frames.size() <= events_consumed) @(line_tick);
  m = event_frames[events_consumed];
  events_consumed++;
endtask

// After a stalled or cut camera frame the next camera frame can start after the following binding,
// so that display frame shows the old camera frame again. The first frame bound to a new camera
// frame must then be exact, and it must come within two frames.
task automatic expect_recovery(int from, string what);
  int spans;
  spans = pix_active_lines * (pix_active_width / 64);
  for (int d = from; d <= from + 1; d++) begin
    log_until(d);
    if (frame_log_mode[d] == MODE_EXACT) begin
      if (frame_log_exact[d] != spans) fail($sformatf("%s: display frame %0d has %0d of %0d spans exact", what, d, frame_log_exact[d], spans));
      else pass_check($sformatf("%s: display frame %0d exact", what, d));
      return;
    end
    if (!frame_log_again[d]) begin
      fail($sformatf("%s: display frame %0d was not judged exactly (%s)", what, d, mode_names[frame_log_mode[d]]));
      return;
    end
    $display("display frame %0d shows the previous camera frame again", d);
  end
  fail($sformatf("%s: no new camera frame bound within two frames", what));
endtask

task automatic mark_frame(int d, int mode);
  frame_override[d] = mode;
endtask

// BOOT
// Resets, the raster and camera registers of a case, and the first small frame on the display.
// Expected words do not depend on TOTAL, so runs that need no blank of the case's length use
// lines of 640 pixels, which the camera still leads at 0.75 rows a line.
int          total_width = 0;
int          boot_cam_rows = 0;
logic [31:0] boot_total = '0;

task automatic boot(int case_index, logic [8:0] irq_mask, int perf_words);
  int          addresses [$];
  logic [31:0] values [$];

  scenario = "boot";
  if (!case_loaded[case_index]) begin
    fail($sformatf("case %s is needed and not loaded", case_names[case_index]));
    finish_run();
  end
  check_model_against_case(case_index);
  pose_default = case_index;
  camera_rows = case_cam_rows[case_index];

  repeat (12) @(negedge clk_pix_b);
  @(negedge clk_pix_a) rst_pix_n = 1;
  @(negedge clk_cam) rst_cam_n = 1;
  @(negedge clk_core) rst_core_n = 1;
  repeat (24) @(negedge clk_core);

  addresses = '{REG_CAM_ROWS, REG_ACTIVE, REG_TOTAL, REG_FILL, REG_IRQ_MASK, REG_PERF_WORDS};
  boot_total = total_width > 0 ? {case_total[case_index][31:16], 16'(total_width)} : case_total[case_index];
  values = '{32'(boot_cam_rows > 0 ? boot_cam_rows : case_cam_rows[case_index]), case_active[case_index], boot_total, 32'(case_fill[case_index]),
             32'(irq_mask), 32'(perf_words)};
  config_writes(addresses, values);
  follow_new_raster();
endtask

// A raster size written while the raster is in blank is taken at once, so the first frame after
// the boot or a pixel reset already has the new size, and the raster is followed from its line 0.
task automatic follow_new_raster();
  raster_state = 0;
  pulse_check = 0;
  pix_active_width = int'(core_active[15:0]);
  pix_active_lines = int'(core_active[31:16]);
  pix_total_width = int'(core_total[15:0]);
  pix_total_lines = int'(core_total[31:16]);
  pix_fill = core_fill;
  pend_size = 0;
  pend_fill = 0;
  pend_rate = 0;
  raster_state = 1;
  fork
    begin
      int edges;
      int valid;
      edges = 0;
      valid = 0;
      repeat (200) begin
        #1000.0;
        if (raster_state == 2) break;
      end
      if (raster_state != 2) begin
        fork
          begin
            forever begin
              @(posedge clk_pix_out);
              edges++;
              if (disp_tvalid === 1'b1) valid++;
            end
          end
        join_none
        #2000.0;
        fail($sformatf("no first display line within 200 us of the raster write: %0d clk_pix_out edges and %0d valid words in 2 us",
                       edges, valid));
        finish_run();
      end
    end
  join_none
  while (raster_state != 2) @(line_tick);
  repeat (3) @(posedge clk_pix_out);
  last_fall = -1.0;
  last_rise = -1.0;
  pulse_check = 1;
  $display("display follows the %0d x %0d raster from %0.3f us", pix_active_width, pix_active_lines, $realtime / 1000.0);
endtask

// Enable away from any binding point, then the camera, whose first frame is the one bound first.
task automatic start_traffic(int rate_b);
  wait_quiet_line();
  enable_display(rate_b);
  start_camera();
endtask

// Camera first, enable at a given line of the frame in which the first camera frame started.
// Line TOTAL_LINES - 3 puts the enable between a camera start of frame and the display's binding.
task automatic start_traffic_camera_first(int rate_b, int line);
  int d;
  start_camera();
  while (cam_started == 0) @(line_tick);
  d = ras_line < line ? disp_frame : disp_frame + 1;
  while (!(disp_frame == d && ras_line == line) && !(disp_frame > d)) @(line_tick);
  if (disp_frame > d) fail($sformatf("enable line %0d missed", line));
  $display("enable at display line %0d, %0.3f us after the camera start of frame", ras_line, ($realtime - cam_tuser_time[0]) / 1000.0);
  enable_display(rate_b);
endtask

task automatic wait_quiet_line();
  while (!(raster_state == 2 && ras_line >= 2 && ras_line <= pix_active_lines - 8)) @(line_tick);
endtask

// First display frame bound after the last enable.
task automatic wait_bound(output int d);
  while (!(enable_display_frame >= 0 && !enable_fresh)) @(line_tick);
  d = enable_display_frame;
endtask

task automatic log_until(int d);
  wait_frame_end(d);
endtask

// SYNTHETIC POSES
localparam int POSE_ROLL_STEEP = 8;
localparam int POSE_NEAR_BESIDE_FAR = 9;
localparam int POSE_DEPTH_STEP = 10;
localparam int POSE_RECIPROCAL = 11;
localparam int POSE_TALL_ROWS = 12;

// One display line over 34 camera rows (1.27 degrees of roll at a horizontal scale of 6).
task automatic build_steep_roll();
  real angle;
  angle = 1.27 * 3.14159265358979 / 180.0;
  set_affine(POSE_ROLL_STEEP, 0, 6.0 * $cos(angle), 0.0, 2.0, 6.0 * $sin(angle), 0.15, 1.0);
  set_affine(POSE_ROLL_STEEP, 1, 6.0 * $cos(angle), 0.0, 2.0, 6.0 * $sin(angle), 0.15, 1.0);
  for (int r = 0; r < MAX_REGIONS; r++) pose_depth[POSE_ROLL_STEEP][r] = 32'h0;
  forget_geometry(POSE_ROLL_STEEP);
endtask

// Near regions 32 rows below the far ones, alternating span by span.
task automatic build_near_beside_far();
  set_affine(POSE_NEAR_BESIDE_FAR, 0, 1.0, 0.0, 600.0, 0.0, 0.25, 1.0);
  set_affine(POSE_NEAR_BESIDE_FAR, 1, 1.0, 0.0, 600.0, 0.0, 0.25, 33.0);
  for (int r = 0; r < MAX_REGIONS; r++) pose_depth[POSE_NEAR_BESIDE_FAR][r] = r[0] ? 32'hFFFF_FFFF : 32'h0;
  forget_geometry(POSE_NEAR_BESIDE_FAR);
endtask

// Region row 0 on the far plane and region row 1 on a near plane ten rows higher, so the second
// region row reads rows that the first one has already passed.
task automatic build_depth_step(int source);
  copy_pose(POSE_DEPTH_STEP, source);
  for (int k = 0; k < 9; k++) pose_near[POSE_DEPTH_STEP][k] = pose_far[source][k];
  pose_near[POSE_DEPTH_STEP][5] = pose_far[source][5] - 32'(10 * 4096);
  for (int r = 0; r < MAX_REGIONS; r++) pose_depth[POSE_DEPTH_STEP][r] = r >= 4 ? 32'hFFFF_FFFF : 32'h0;
  forget_geometry(POSE_DEPTH_STEP);
endtask

// A constant denominator, c_d = 0x4D48_6E80 (about 1.21), which normalises to m = 10,129,629.
// Rows advance 0.8 a line, and c_y puts line 16 one 256th of a row under row 19 (n_v = 46,988),
// so the first row of its spans, 18, moves with the smallest error in the reciprocal. Far and
// near planes are the same.
task automatic build_reciprocal_pose();
  logic [31:0] value [9];
  value = '{32'h00F7_5000, 32'h0, 32'h0007_8C13, 32'h0, 32'h00F7_5000, 32'h0000_77C9, 32'h0, 32'h0, 32'h4D48_6E80};
  for (int k = 0; k < 9; k++) begin
    pose_far[POSE_RECIPROCAL][k] = value[k];
    pose_near[POSE_RECIPROCAL][k] = value[k];
  end
  for (int r = 0; r < MAX_REGIONS; r++) pose_depth[POSE_RECIPROCAL][r] = 32'h0;
  forget_geometry(POSE_RECIPROCAL);
endtask

// Every span covers 48 rows from row 240: a roll of 0.75 rows a pixel, taken back by 48 rows a
// span through the depth weights of a near plane 192 rows higher. The 30-row limit raises the
// first row of every span to 258, so the left pixels of each span read row 258.
task automatic build_tall_rows();
  set_affine(POSE_TALL_ROWS, 0, 1.0, 0.0, 600.0, 0.75, 0.0, 240.0);
  set_affine(POSE_TALL_ROWS, 1, 1.0, 0.0, 600.0, 0.75, 0.0, 48.0);
  for (int r = 0; r < MAX_REGIONS; r++) pose_depth[POSE_TALL_ROWS][r] = {2{16'(16384 * (r % 4))}};
  forget_geometry(POSE_TALL_ROWS);
endtask

// RUN 1: WORKLOAD
task automatic run_workload();
  int  first;
  watchdog_ns = 600000.0;
  total_width = 640;
  boot(CASE_SCALE, 9'(1) << FLAG_PERF, 16);
  scenario = "workload";
  perf_enabled = 1;
  $display("FIGURE workload_start_ns %0d", int'($realtime));
  start_traffic(0);
  wait_bound(first);
  log_until(first + 2);
  expect_exact(first, first + 2, "warp_scale at 120 Hz");
  $display("FIGURE workload_end_ns %0d", int'($realtime));
  if (perf_frames < 3 || perf_first_worst == 0) fail($sformatf("PERF events timed in %0d frames only", perf_frames));
  else begin
    $display("FIGURE pixels_per_kcycle %0d", 2 * 16 * 1000 / perf_first_worst);
    $display("FIGURE pixels_per_kcycle_across_spans %0d", 2 * 32 * 1000 / perf_pair_worst);
    pass_check($sformatf("PERF timed in %0d frames: 16 words in at most %0d core cycles, 32 words across a span boundary in at most %0d",
                         perf_frames, perf_first_worst, perf_pair_worst));
  end
endtask

// RUN 2: ROLL
// Lines of the case's 1,000 pixels leave the camera time to start a fresh frame for each DR-1
// pose, whose rows must still flow while its display frame is shown. With 800 pixels the second
// DR-1 frame was seen to show the first one's camera frame again.
task automatic run_roll();
  int first;
  watchdog_ns = 800000.0;
  boot(CASE_ROLL, 9'h0, 0);
  scenario = "roll";
  build_steep_roll();
  build_near_beside_far();
  pose_sequence[2] = POSE_ROLL_STEEP;
  pose_sequence[3] = POSE_NEAR_BESIDE_FAR;
  start_traffic_camera_first(0, pix_total_lines - 3);
  wait_bound(first);
  for (int d = first + 2; d <= first + 3; d++) begin
    mark_frame(d, MODE_STRUCT);
    frame_need_shown[d] = 16;
  end
  log_until(first + 1);
  expect_exact(first, first + 1, "warp_roll, enabled between a camera start of frame and the binding");
  expect_flag(FLAG_CLAMP, 0, "warp_roll needs no clamp");

  // The first warp_roll frame after them may show late spans: the DR-1 frame holds the ring until
  // its end, so the next camera frame's rows only start to flow at the binding.
  scenario = "roll DR-1";
  mark_frame(first + 4, MODE_LENIENT);
  frame_need_shown[first + 4] = 100;
  log_until(first + 5);
  for (int d = first + 2; d <= first + 3; d++)
    if (frame_log_again[d]) fail($sformatf("DR-1 display frame %0d shows a camera frame bound before, so its rows did not flow", d));
  expect_flag(FLAG_CLAMP, 1, "one line over 34 rows, and near regions beside far ones");
  expect_exact(first + 5, first + 5, "warp_roll again after the DR-1 frames");
endtask

// RUN 3: EDGES, POSE CHANGE AND A NEAR REGION UNDER A FAR ONE
task automatic run_edges_pose();
  int     first;
  longint case_words_before;
  watchdog_ns = 600000.0;
  total_width = 640;
  boot(CASE_EDGES, 9'(1) << FLAG_PERF, 6);
  check_model_against_case(CASE_POSE_A);
  check_model_against_case(CASE_POSE_B);
  check_model_against_case(CASE_NEAR_UNDER_FAR);
  scenario = "edges";
  pose_sequence[1] = CASE_POSE_A;
  pose_sequence[2] = CASE_POSE_B;
  pose_sequence[3] = CASE_NEAR_UNDER_FAR;
  start_traffic(0);
  wait_bound(first);
  log_until(first);
  expect_exact(first, first, "warp_edges, right and bottom edges and a fill span");

  scenario = "pose change DR-7";
  log_until(first + 2);
  expect_exact(first + 1, first + 2, "warp_pose_a then warp_pose_b on consecutive frames");
  case_words_before = case_words_compared;

  scenario = "PERF_WORDS 6";
  expect_perf_events(first, first + 1, 6);

  // The camera keeps its usual lead of 4 rows, so the rows of region row 1 are in the ring long
  // before span bounding reaches line 15. No queued span or line floor holds them until then.
  scenario = "near under far";
  wait_line(first + 3, 16);
  expect_flag(FLAG_CLAMP, 0, "line 16 released on rows that no span or floor of region row 0 held");
  log_until(first + 3);
  expect_exact(first + 3, first + 3, "warp_near_under_far, a near region row under a far one");
  if (case_words_compared - case_words_before != pix_active_lines * (pix_active_width / 2))
    fail($sformatf("display frame %0d: %0d words compared with warp_near_under_far, %0d expected", first + 3,
                   case_words_compared - case_words_before, pix_active_lines * (pix_active_width / 2)));
  else pass_check($sformatf("display frame %0d: every word equal to warp_near_under_far", first + 3));
  expect_flag(FLAG_CLAMP, 0, "no span clamped in the whole run");
endtask

// A span in flight must keep its rows however long the lanes wait inside it. Stalls of the
// display are placed at word 66 of a line, where the display FIFO holds spans 2 and 3 and the
// lanes wait in span 0 of the next line, and only at lines where that span starts lower than
// every other span of the next three lines, so that no queued span holds its first row.
task automatic plan_flight_stalls(int d, int pose, int from_line, int count);
  int  lowest;
  bit  alone;
  stall_frame = d;
  stall_word = 66;
  stall_ns = 3000.0;
  stall_lines.delete();
  stalls_done = 0;
  m_cam_rows = core_cam_rows;
  m_spans = pix_active_width / 64;
  for (int line = from_line; line < pix_active_lines - 3 && stall_lines.size() < count; line++) begin
    span_bounds(pose, 0, line + 1);
    lowest = bound_first;
    alone = 1;
    for (int y = line + 1; y <= line + 3; y++) begin
      for (int span = 0; span < m_spans; span++) begin
        if (y == line + 1 && span == 0) continue;
        span_bounds(pose, span, y);
        if (bound_first <= lowest) alone = 0;
      end
    end
    if (alone) stall_lines.push_back(line);
  end
  stall_done_lines = stall_lines;
endtask

// RUN 4: RING FULL
// The camera runs as fast as the ring takes its rows, so it stays about 31 rows ahead. The first
// camera frame has exactly 15 rows in the ring at its binding.
task automatic run_ring_full();
  int first;
  int second;
  int tall;
  watchdog_ns = 600000.0;
  total_width = 640;
  boot_cam_rows = 289;
  boot(CASE_SCALE, 9'h0, 0);
  scenario = "ring full, 15 rows at binding";
  cam_mode = CAM_FULL;
  cam_pre_cap = 28;
  build_depth_step(CASE_ROLL);
  pose_sequence[1] = POSE_DEPTH_STEP;
  event_pre_rows = 15;
  start_traffic(0);
  take_events(first);

  // The next camera frame sends 18 rows before its binding, so the ring is full early in the
  // second frame, where the display stalls four times with span 0 of a line in flight.
  event_pre_rows = 18;
  plan_flight_stalls(first + 1, POSE_DEPTH_STEP, 12, 4);
  take_events(second);

  // CAM_ROWS is 289 from the boot, so each 40-row camera frame ends at the next start of frame.
  // The third one sends rows 0 to 257 as rows of one beat and then rows 258 to 288 in full.
  build_tall_rows();
  for (int k = 2; k <= 4; k++) pose_sequence[k] = POSE_TALL_ROWS;
  event_lead_rows = 258;
  event_rows = 289;
  event_pre_rows = 20;
  event_mode = MODE_LENIENT;
  event_need_shown = 16;
  log_until(first);
  expect_exact(first, first, "15 rows held at binding, then full rate with the ring full");

  scenario = "ring full DR-2, depth step";
  log_until(first + 1);
  expect_exact(first + 1, first + 1, "ring full, region row 1 on a near plane ten rows above region row 0");
  if (stalls_done != 4) fail($sformatf("%0d of 4 display stalls made", stalls_done));
  else pass_check($sformatf("rows of the span in flight kept through display stalls at lines %0d, %0d, %0d and %0d",
                            stall_done_lines[0], stall_done_lines[1], stall_done_lines[2], stall_done_lines[3]));
  expect_flag(FLAG_CLAMP, 0, "no span clamped with the ring full");

  scenario = "rows above 255";
  take_events(tall);
  log_until(tall);
  if (frame_log_mode[tall] != MODE_LENIENT) fail($sformatf("display frame %0d of the 289-row camera frame was not judged (%s)", tall, mode_names[frame_log_mode[tall]]));
  else pass_check($sformatf("display frame %0d, rows 258 to 288 of a 289-row camera frame: %0d spans exact, %0d fill while its rows came in",
                            tall, frame_log_exact[tall], frame_log_fill[tall]));
  expect_flag(FLAG_CLAMP, 1, "spans over 48 rows raised to their last 31");

  scenario = "newer camera frame, raster stopped";
  newer_frame_under_stop();
endtask

// RUN 5: CAMERA ERRORS
// Every camera error lands in a camera frame that is bound to a display frame of its own. Rows that
// the error makes bad must show fill and every other pixel must be exact. Each set of events is
// given before the camera frame that must take it starts.
task automatic run_camera_errors();
  int first;
  int second;
  int third;
  int fourth;
  int fifth;
  int started;
  watchdog_ns = 800000.0;
  total_width = 640;
  boot(CASE_SCALE, 9'h0, 0);

  // a short row, a long row and a camera reset in mid-row, with the rest of the row after release
  scenario = "short row, long row, camera reset DR-4";
  event_short_row = 12;
  event_long_row = 15;
  event_reset_row = 20;
  event_reset_beat = 100;
  event_reset_resume = 1;
  start_traffic(0);
  take_events(first);

  // the frame that starts at the release sends one row too many
  event_extra_row = 1;
  take_events(second);

  // the next frame is cut after row 9 at line 3 of its display frame, and the frame that starts
  // there is cut in mid-row
  event_stall_row = 10;
  event_stall_beat = 0;
  event_stall_until = 3;
  event_cut_row = 10;
  event_cut_beat = 0;

  log_until(first);
  expect_exact(first, first, "row 12 short, row 15 long, rows from 20 cut by a camera reset");
  expect_flag(FLAG_CAM_SHORT, 1, "row 12 ended at beat 200");
  expect_flag(FLAG_CAM_LONG, 1, "row 15 had 400 beats");
  expect_flag(FLAG_CAM_ABORT, 1, "frame cut by a camera reset");
  clear_flags(9'h1FF);

  scenario = "one row too many";
  log_until(second);
  expect_exact(second, second, "frame started by the first beat after the camera reset, extra row dropped");
  expect_flag(FLAG_CAM_ABORT, 1, "41 rows in a 40-row frame");
  expect_flag(FLAG_CAM_SHORT, 0, "cleared");
  clear_flags(9'h1FF);

  scenario = "early start of frame";
  take_events(third);
  event_cut_row = 15;
  event_cut_beat = 150;
  log_until(third);
  expect_exact(third, third, "rows 10 to 39 of the cut frame show fill, never the next frame's rows");
  expect_flag(FLAG_CAM_ABORT, 1, "frame cut after row 9");
  clear_flags(9'h1FF);

  scenario = "start of frame mid-row";
  take_events(fourth);

  // the frame that starts there ends on a long last row without tlast, which the next start of
  // frame closes
  event_long_row = camera_rows - 1;
  event_long_open = 1;
  take_events(fifth);
  log_until(fourth);
  expect_flag(FLAG_CAM_ABORT, 1, "frame cut in mid-row");
  expect_flag(FLAG_CAM_LONG, 0, "no long row since the clear");
  clear_flags(9'h1FF);
  started = cam_started;

  scenario = "long last row";
  log_until(fifth);
  expect_exact(fourth, fifth, "frame cut at row 15 beat 150, and the next frame with a long last row");
  while (cam_started == started) @(line_tick);
  #1000.0;
  expect_flag(FLAG_CAM_LONG, 1, "last row of the frame had 400 beats");
  expect_flag(FLAG_CAM_ABORT, 0, "a complete frame whose long last row is closed by the next start of frame");
endtask

// RUN 6: CORE RESET
// The pose port is in mid-packet and the camera in mid-row at the reset edge. The first beat after
// release is the header of a configuration packet and the first beat of a new camera frame.
task automatic run_core_reset();
  int          first;
  int          again;
  int          reset_frame;
  int          accepted_after;
  int          edges;
  int          cam_high;
  logic [63:0] beats [$];
  int          index;
  real         released;
  int          addresses [$];
  logic [31:0] values [$];

  watchdog_ns = 800000.0;
  total_width = 640;
  boot(CASE_SCALE, 9'h0, 0);
  scenario = "core reset at 90 Hz";
  start_traffic(1);
  wait_bound(first);
  log_until(first);
  expect_pix_rate(1, "90 Hz before the core reset");
  expect_exact(first, first, "frame at 90 Hz");
  expect_flag(FLAG_BOUND, 1, "frames bound before the reset");

  // reset with both ports busy
  while (!(raster_state == 2 && ras_line == 10)) @(line_tick);
  while (cam_tvalid !== 1'b1) @(negedge clk_cam);
  pose_generation++;
  pose_acquire();
  reset_frame = disp_frame;
  if (frame_mode[reset_frame & 15] == MODE_EXACT) frame_mode[reset_frame & 15] = MODE_LENIENT;
  cut_span_frame = reset_frame;
  beats.push_back(packet_header(TYPE_CONFIG, 0));
  for (int i = 0; i < 40; i++) beats.push_back(config_beat(REG_IRQ_MASK, 32'h0));
  @(negedge clk_core);
  index = 0;
  accepted_after = 0;
  edges = 0;
  cam_high = 0;
  fork
    begin
      if (rst_core_n !== 1'b0) @(negedge rst_core_n);
      @(negedge clk_cam);
      for (int i = 0; i < 50; i++) begin
        #0.001;
        if (cam_tready === 1'b1) begin
          cam_high++;
          if (i >= 4) fail($sformatf("cam_tready high %0d camera cycles into the core reset", i));
        end
        @(negedge clk_cam);
      end
    end
  join_none
  for (int cycle = 0; cycle < 160; cycle++) begin
    pose_tdata = beats[index];
    pose_tvalid = 1;
    pose_tlast = index == beats.size() - 1;
    if (cycle == 6) begin
      rst_core_n = 0;
      core_enable = 0;
      enable_change_time = $realtime;
      $display("core reset asserted at display frame %0d line %0d with pose and camera beats presented", disp_frame, ras_line);
    end
    #0.001;
    if (!rst_core_n) begin
      if (pose_tready === 1'b1) begin
        accepted_after++;
        if (edges >= 3) fail($sformatf("pose_tready high %0d core cycles into the core reset", edges));
      end
      edges++;
    end
    if (pose_tready === 1'b1 && index < beats.size() - 1) index++;
    @(negedge clk_core);
  end
  $display("core reset: %0d pose beats and %0d camera beats accepted after the reset edge", accepted_after, cam_high);
  expect_pix_rate(1, "90 Hz during the core reset");

  // registers back to reset values in the bench's copy
  core_cam_rows = 1536;
  core_active = 32'h0780_0780;
  core_total = 32'h07D0_07D0;
  core_fill = 24'h80_80_10;
  core_irq_mask = 0;
  enable_display_frame = -1;
  enable_fresh = 0;
  pend_rate = 0;

  // release with a configuration header and a start of frame presented
  pose_tdata = packet_header(TYPE_CONFIG, 0);
  pose_tvalid = 1;
  pose_tlast = 0;
  rst_core_n = 1;
  released = $realtime;
  core_reset_end_time = released;
  cam_first_valid = cam_started;
  cam_restart = 1;
  edges = 0;
  while (1) begin
    #0.001;
    if (pose_tready === 1'b1) break;
    if (++edges > 200) begin
      fail("pose_tready still low 200 core cycles after the core reset");
      break;
    end
    @(negedge clk_core);
  end
  $display("core reset: pose_tready back %0d core cycles after release", edges);
  @(negedge clk_core);
  pose_tdata = config_beat(REG_CAM_ROWS, 32'(case_cam_rows[CASE_SCALE]));
  pose_tlast = 1;
  #0.001;
  while (pose_tready !== 1'b1) begin
    @(negedge clk_core);
    #0.001;
  end
  @(negedge clk_core);
  pose_tvalid = 0;
  pose_tlast = 0;
  note_config(REG_CAM_ROWS, 32'(case_cam_rows[CASE_SCALE]), $realtime);
  pose_release();

  addresses = '{REG_ACTIVE, REG_TOTAL, REG_FILL};
  values = '{case_active[CASE_SCALE], boot_total, 32'(case_fill[CASE_SCALE])};
  config_writes(addresses, values);
  expect_flag(FLAG_BOUND, 0, "flags cleared by the core reset");

  // The enable comes early in the frame after the reset, which stays fill because it was bound
  // while disabled. The camera frame that started at release is not bound by then.
  while (!(disp_frame == reset_frame + 1 && ras_line >= 2)) @(line_tick);
  scenario = "after core reset";
  enable_display(1);
  log_until(reset_frame + 1);
  expect_pix_rate(1, "90 Hz kept after the core reset");
  if (frame_log_mode[reset_frame + 1] != MODE_FILL || frame_log_fill[reset_frame + 1] != pix_active_lines * (pix_active_width / 64))
    fail($sformatf("display frame %0d after the reset did not show fill only", reset_frame + 1));
  else pass_check("raster, rate and fill colour kept through the core reset");
  wait_bound(again);
  log_until(again);
  expect_exact(again, again, "reconfigured after the core reset, camera frame from the first beat after release");

  scenario = "test clock";
  test_clock_check();
endtask

// CAPTURE MODE
// With test_mode at 1 and scan_en at 0 every domain runs on test_clk, here at 100 MHz, so the
// pose port and the core and camera resets must act through it alone. The display is no longer
// followed, because its raster then runs on test_clk too.
bit test_clock_on = 0;

// Waits up to a limit of test_clk cycles for a ready, sampled at the falling edge.
task automatic wait_ready_test_clock(int domain, int limit, output int cycles);
  cycles = 0;
  while ((domain == 0 ? pose_tready : cam_tready) !== 1'b1 && cycles < limit) begin
    @(negedge test_clk);
    cycles++;
  end
endtask

// The header presented, then one IRQ_MASK beat once the header is taken.
task automatic pose_packet_test_clock(output bit taken);
  int cycles;
  pose_tdata = packet_header(TYPE_CONFIG, 0);
  pose_tvalid = 1;
  pose_tlast = 0;
  wait_ready_test_clock(0, 40, cycles);
  taken = cycles < 40;
  if (taken) begin
    @(negedge test_clk);
    pose_tdata = config_beat(REG_IRQ_MASK, 32'h0);
    pose_tlast = 1;
    wait_ready_test_clock(0, 40, cycles);
    taken = cycles < 40;
    @(negedge test_clk);
  end
  pose_tvalid = 0;
  pose_tlast = 0;
endtask

task automatic test_clock_check();
  bit taken;
  bit high_in_reset;
  int cycles;

  raster_state = 0;
  pulse_check = 0;
  stop_camera();
  pose_generation++;
  while (pose_busy) @(negedge clk_core);
  pose_acquire();

  // both clocks low, so no domain clock sees an edge at the switch
  @(negedge clk_core);
  test_mode = 1;
  test_clock_on = 1;
  fork
    while (test_clock_on) begin
      #5.0 test_clk = 1'b1;
      #5.0 test_clk = 1'b0;
    end
  join_none
  repeat (8) @(negedge test_clk);

  // a packet, then a core reset with a header presented from its second cycle
  pose_packet_test_clock(taken);
  if (!taken) fail("CONFIG packet not taken within 40 test_clk cycles with test_mode at 1");
  else pass_check("CONFIG packet taken on test_clk with test_mode at 1");
  rst_core_n = 0;
  high_in_reset = 0;
  for (int i = 0; i < 8; i++) begin
    @(negedge test_clk);
    if (i == 1) begin
      pose_tdata = packet_header(TYPE_CONFIG, 0);
      pose_tvalid = 1;
    end
    if (i >= 3 && pose_tready !== 1'b0) high_in_reset = 1;
  end
  rst_core_n = 1;
  pose_tvalid = 0;
  pose_packet_test_clock(taken);
  if (high_in_reset) fail("pose_tready high four test_clk cycles into a core reset with test_mode at 1");
  else if (!taken) fail("CONFIG packet not taken within 40 test_clk cycles of a core reset with test_mode at 1");
  else pass_check("pose_tready low in a core reset and a packet taken after it, on test_clk");

  // camera reset
  rst_cam_n = 0;
  high_in_reset = 0;
  for (int i = 0; i < 8; i++) begin
    @(negedge test_clk);
    if (i >= 3 && cam_tready !== 1'b0) high_in_reset = 1;
  end
  rst_cam_n = 1;
  wait_ready_test_clock(1, 60, cycles);
  if (high_in_reset) fail("cam_tready high four test_clk cycles into a camera reset with test_mode at 1");
  else if (cycles >= 60) fail("cam_tready still low 60 test_clk cycles after a camera reset with test_mode at 1");
  else pass_check($sformatf("cam_tready low in a camera reset and back %0d test_clk cycles after it, on test_clk", cycles));

  test_clock_on = 0;
  @(negedge test_clk);
  @(negedge clk_core);
  test_mode = 0;
  pose_release();
endtask

// RUN 7: PIXEL AND CAMERA RESETS
task automatic run_pix_reset();
  int  first;
  int  again;
  int  m;
  real period;
  real reset_half;
  real released;
  int  rises_in_reset;
  int  off_period;
  real first_off;

  watchdog_ns = 800000.0;
  total_width = 640;
  boot(CASE_SCALE, 9'h0, 0);
  scenario = "pixel reset at 90 Hz";
  start_traffic(1);
  wait_bound(first);
  log_until(first);
  expect_pix_rate(1, "90 Hz before the pixel reset");
  expect_exact(first, first, "frame at 90 Hz");

  // reset in the middle of span 1 of line 10
  while (!(raster_state == 2 && ras_line == 10)) @(line_tick);
  while (ras_word < 40) @(negedge clk_pix_out);
  @(negedge clk_pix_out);
  pix_out_rises.delete();
  record_pix_out = 1;
  rst_pix_n = 0;
  raster_state = 0;
  reset_half = 0.0;
  for (int i = 0; i < 24; i++) begin
    @(negedge clk_pix_b);
    if (i == 11) reset_half = $realtime;
    if (disp_tvalid === 1'b1 && i >= 3) begin
      fail($sformatf("disp_tvalid high %0d pixel cycles into the pixel reset", i));
      break;
    end
  end
  @(negedge clk_pix_a);
  rst_pix_n = 1;
  released = $realtime;
  $display("pixel reset released at %0.3f us", $realtime / 1000.0);

  // The pixel domain is reset on its own clock, which must come from clk_pix_a, the reset rate,
  // from the second half of the reset on.
  repeat (40) @(negedge clk_pix_a);
  record_pix_out = 0;
  rises_in_reset = 0;
  off_period = 0;
  first_off = pix_a_period;
  for (int i = 1; i < pix_out_rises.size(); i++) begin
    if (pix_out_rises[i - 1] < reset_half) continue;
    if (pix_out_rises[i] <= released) rises_in_reset++;
    period = pix_out_rises[i] - pix_out_rises[i - 1];
    if (period < pix_a_period * 0.99 || period > pix_a_period * 1.01) begin
      off_period++;
      if (off_period == 1) first_off = period;
    end
  end
  if (rises_in_reset < 8)
    fail($sformatf("clk_pix_out rose %0d times in the second half of the pixel reset, it must run there", rises_in_reset));
  else if (off_period > 0)
    fail($sformatf("%0d clk_pix_out periods off the 120 Hz period around the pixel reset release, the first %0.4f ns", off_period, first_off));
  else pass_check($sformatf("clk_pix_out at the 120 Hz period from the second half of the pixel reset on, %0d rises in reset", rises_in_reset));

  // The core still holds RATE_B at 1. The raster is in blank, where a copy would be taken at
  // once, so a rate that follows the core's value instead of a new write shows here.
  repeat (360) @(negedge clk_pix_a);
  expect_pix_rate(0, "120 Hz after the pixel reset, with RATE_B still 1 in the core and no new write");
  repeat (400) @(negedge clk_pix_a);
  if (disp_tvalid !== 1'b0) fail("display words within 800 cycles of the pixel reset, the raster should be in blank");
  expect_pix_rate(0, "120 Hz kept");

  // small raster again, taken at once in the blank
  pix_active_width = 1920;
  pix_active_lines = 1920;
  pix_total_width = 2000;
  pix_total_lines = 2000;
  pix_fill = 24'h80_80_10;
  pix_rate_b = 0;
  disable_display(0);
  config_write(REG_ACTIVE, case_active[CASE_SCALE]);
  config_write(REG_TOTAL, boot_total);
  config_write(REG_FILL, 32'(case_fill[CASE_SCALE]));
  hunt_strict = 1;
  follow_new_raster();
  hunt_strict = 0;
  frame_mode[disp_frame & 15] = MODE_FILL;
  frame_note[disp_frame & 15] = "first frame after the pixel reset";

  // The camera frame bound first after the enable is cut by a camera reset alone in mid-row, with
  // a start of frame presented in the first cycle after release.
  scenario = "after pixel reset";
  wait_quiet_line();
  event_reset_row = 18;
  event_reset_beat = 50;
  event_reset_resume = 0;
  enable_display(0);
  wait_bound(again);
  take_events(m);
  log_until(m + 1);
  for (int d = first + 1; d < again; d++) begin
    if (frame_log_mode.exists(d) && frame_log_mode[d] == MODE_FILL && frame_log_exact[d] != 0)
      fail($sformatf("display frame %0d after the pixel reset shows spans", d));
  end
  expect_exact(again, again, "output resumes at the first frame bound after the pixel reset");
  expect_pix_rate(0, "120 Hz");
  scenario = "camera reset";
  expect_exact(m, m + 1, "rows from 18 show fill after a camera reset, new frame from the first beat after release exact");
  expect_flag(FLAG_CAM_ABORT, 1, "camera reset in mid-row");
endtask

// RUN 8: RATE SWITCH
// A change of clk_pix_out's period is logged with the raster line at which it is seen.
always @(posedge clk_pix_out) begin
  real period;
  period = $realtime - last_rise_seen;
  if (pulse_check && raster_state == 2 && previous_period > 0.0 && (period > previous_period * 1.15 || period < previous_period * 0.85)) begin
    rate_changes++;
    if (ras_line < rate_change_line || rate_change_line < 0) rate_change_line = ras_line;
    rate_change_frame = disp_frame;
  end
  previous_period = pulse_check ? period : 0.0;
  last_rise_seen = $realtime;
end

task automatic run_rate_switch();
  int first;
  int switch_frame;
  int back_frame;
  watchdog_ns = 800000.0;
  boot(CASE_SMALL, 9'h0, 0);
  scenario = "rate switch";
  start_traffic(0);
  wait_bound(first);
  log_until(first);
  expect_exact(first, first, "warp_small at 120 Hz");
  expect_pix_rate(0, "120 Hz");

  // 120 Hz to 90 Hz
  while (!(raster_state == 2 && ras_line == 3)) @(line_tick);
  switch_frame = disp_frame;
  rate_changes = 0;
  rate_change_line = -1;
  config_write(REG_CONTROL, 32'h3);
  log_until(switch_frame + 1);
  expect_pix_rate(1, "90 Hz after RATE_B");
  if (rate_changes == 0 || rate_change_frame != switch_frame || rate_change_line < pix_active_lines)
    fail($sformatf("clock changed %0d times, last in display frame %0d line %0d, expected in the blank of frame %0d",
                   rate_changes, rate_change_frame, rate_change_line, switch_frame));
  else pass_check($sformatf("clock changed in the vertical blank of display frame %0d (line %0d)", switch_frame, rate_change_line));
  expect_exact(switch_frame, switch_frame + 1, "frames before and after the switch to 90 Hz");

  // 90 Hz back to 120 Hz
  while (!(raster_state == 2 && ras_line == 3)) @(line_tick);
  back_frame = disp_frame;
  rate_changes = 0;
  rate_change_line = -1;
  config_write(REG_CONTROL, 32'h1);
  log_until(back_frame + 1);
  expect_pix_rate(0, "120 Hz again");
  if (rate_changes == 0 || rate_change_frame != back_frame || rate_change_line < pix_active_lines)
    fail($sformatf("clock changed %0d times, last in display frame %0d line %0d, expected in the blank of frame %0d",
                   rate_changes, rate_change_frame, rate_change_line, back_frame));
  else pass_check($sformatf("clock changed in the vertical blank of display frame %0d (line %0d)", back_frame, rate_change_line));
  expect_exact(back_frame, back_frame + 1, "frames before and after the switch back");
  if (short_pulses == 0 && pulses_measured > 0)
    pass_check($sformatf("%0d clk_pix_out phases measured, shortest high %0.4f ns, shortest low %0.4f ns", pulses_measured, shortest_high, shortest_low));
endtask

// RUN 9: LATE SPANS, ENABLE PHASES AND A DROPPED FRAME
task automatic wait_camera_target(int m);
  while (cam_last_target < m) @(line_tick);
endtask

// The cases follow each other as closely as the camera allows: each one's events are set as soon
// as the camera frame meant for the previous case's recovery frame has been planned.
task automatic run_late();
  int first;
  int late;
  int stalled;
  int starved;
  int dropped;
  watchdog_ns = 1000000.0;
  total_width = 640;
  boot(CASE_SCALE, 9'h0, 0);

  // the homography of the second frame arrives at its line 6
  scenario = "late homography";
  pose_late_frame = 1;
  pose_late_line = 6;
  start_traffic(0);
  wait_bound(first);
  late = first + 1;
  mark_frame(late, MODE_LENIENT);
  frame_need_fill[late] = 4;
  frame_need_shown[late] = 40;

  // camera stopped before row 18 until line 16 of its display frame
  wait_camera_target(late + 1);
  event_stall_row = 18;
  event_stall_beat = 0;
  event_stall_until = 16;
  event_mode = MODE_LENIENT;
  event_need_fill = 4;
  event_need_shown = 40;

  log_until(late);
  expect_exact(first, first, "frame before the late homography");
  expect_flag(FLAG_LATE, 1, "spans of the starved frame dropped");
  expect_flag(FLAG_ALL_LATE, 0, "some spans were in time");
  clear_flags(9'h1FF);
  expect_recovery(late + 1, "frame after the late homography");

  scenario = "late camera";
  take_events(stalled);

  // a camera frame that starts and sends nothing more until its display frame is over
  wait_camera_target(stalled + 1);
  event_stall_row = 0;
  event_stall_beat = 1;
  event_stall_until = pix_active_lines;
  event_cut_row = 0;
  event_cut_beat = 1;
  event_mode = MODE_FILL;
  // The next frame is not bound: its binding point comes while span bounding is still at the
  // stalled frame's spans.
  event_next_unbound = 1;

  log_until(stalled);
  expect_flag(FLAG_LATE, 1, "spans dropped behind a stalled camera");
  clear_flags(9'h1FF);
  expect_recovery(stalled + 1, "frame after the late camera");

  scenario = "all late";
  take_events(starved);

  // a dropped camera frame: the display binds the previous one again, then recovers
  wait_camera_target(starved + 2);
  event_skip = 1;

  log_until(starved + 1);
  expect_flag(FLAG_ALL_LATE, 1, "no span of a frame in time");
  clear_flags(9'h1FF);
  // The frame after the all-late one is not bound, and the camera frame planned for it is bound
  // one frame later with more rows in than the ring holds.
  expect_recovery(starved + 3, "frames after the all-late frame");

  scenario = "dropped camera frame";
  take_events(dropped);
  log_until(dropped);
  if (!frame_log_again[dropped]) fail($sformatf("display frame %0d after the dropped camera frame was not bound to the previous camera frame", dropped));
  expect_recovery(dropped + 1, "frame after the dropped camera frame");
endtask

// RUN 10: PACKETS AND FLAGS
task automatic send_raw(input logic [63:0] beats [$]);
  bit sent;
  pose_send(beats, sent);
  if (!sent) fail("malformed packet was not taken by the port");
endtask

task automatic expect_packet_error(input logic [63:0] beats [$], string what);
  bit value;
  clear_flags(9'h1FF);
  read_flag(FLAG_PKT_ERR, value);
  if (value) fail($sformatf("PKT_ERR set before %s", what));
  send_raw(beats);
  expect_flag(FLAG_PKT_ERR, 1, what);
endtask

task automatic run_packets();
  int          first;
  logic [63:0] beats [$];
  bit          value;
  int          k;
  int          addresses [$];
  logic [31:0] values [$];
  int          rises;

  watchdog_ns = 800000.0;
  total_width = 640;
  boot(CASE_SCALE, 9'h0, 0);
  scenario = "packets";
  start_traffic_camera_first(0, 4);
  wait_bound(first);
  log_until(first);
  expect_exact(first, first, "enabled after a binding without it");
  expect_flag(FLAG_PKT_ERR, 0, "well-formed stream");

  // unknown type
  wait_quiet_line();
  beats = '{packet_header(8'h7F, 0), 64'h1234, 64'h5678};
  expect_packet_error(beats, "unknown packet type 0x7F");

  // CONFIG acts beat by beat: a bad beat is dropped alone
  beats = '{packet_header(TYPE_CONFIG, 0), config_beat(16'h0009, 32'h1)};
  expect_packet_error(beats, "write to unknown address 0x0009");
  // the bad beat sets PKT_ERR and the good beat behind it unmasks it
  clear_flags(9'h1FF);
  beats = '{packet_header(TYPE_CONFIG, 0), config_beat(16'h0040, 32'h0), config_beat(REG_IRQ_MASK, 32'(1 << FLAG_PKT_ERR))};
  send_raw(beats);
  repeat (12) @(negedge clk_core);
  if (pose_irq !== 1'b1) fail("write to unknown address 0x0040 ahead of an IRQ_MASK write: PKT_ERR not seen through the new mask");
  else pass_check("a bad CONFIG beat is dropped alone and the beat behind it acts");
  config_write(REG_IRQ_MASK, 32'h0);

  // raster registers while enabled
  beats = '{packet_header(TYPE_CONFIG, 0), config_beat(REG_ACTIVE, 32'h0010_0080)};
  expect_packet_error(beats, "ACTIVE written while enabled");
  beats = '{packet_header(TYPE_CONFIG, 0), config_beat(REG_TOTAL, 32'h0014_0100)};
  expect_packet_error(beats, "TOTAL written while enabled");
  beats = '{packet_header(TYPE_CONFIG, 0), config_beat(REG_CAM_ROWS, 32'd20)};
  expect_packet_error(beats, "CAM_ROWS written while enabled");

  // HOMOGRAPHY too long and truncated, for the set of the frame after next, which the port holds
  // until the frame now shown has been warped. Then the set already loaded for the next frame, a
  // DEPTH packet for the wrong region row, and a truncated one for the right row, which the port
  // holds until the next frame is bound.
  while (!(raster_state == 2 && ras_line == 24)) @(line_tick);
  d_packets = disp_frame;
  k = d_packets - enable_display_frame;
  beats = '{packet_header(TYPE_HOMOGRAPHY, k % 2)};
  for (int i = 0; i < 10; i++) beats.push_back({32'h0100_0000, 32'h0200_0000});
  expect_packet_error(beats, "HOMOGRAPHY with ten coefficient beats");
  beats = '{packet_header(TYPE_HOMOGRAPHY, k % 2)};
  for (int i = 0; i < 5; i++) beats.push_back({32'h0100_0000, 32'h0200_0000});
  expect_packet_error(beats, "HOMOGRAPHY with five coefficient beats");
  beats = '{packet_header(TYPE_HOMOGRAPHY, (k + 1) % 2)};
  for (int i = 0; i < 9; i++) beats.push_back({32'h0100_0000, 32'h0200_0000});
  expect_packet_error(beats, "HOMOGRAPHY naming the set already loaded for the next frame");
  beats = '{packet_header(TYPE_DEPTH, 0)};
  for (int i = 0; i < 4; i++) beats.push_back(64'h0000_0000_FFFF_FFFF);
  expect_packet_error(beats, "DEPTH for region row 0 when row 1 is due");
  beats = '{packet_header(TYPE_DEPTH, 1), 64'h0000_0000_FFFF_FFFF, 64'h0000_0000_FFFF_FFFF};
  expect_packet_error(beats, "DEPTH for region row 1 with two of four beats");
  log_until(d_packets + 1);
  expect_exact(first + 1, d_packets + 1, "frames around the dropped packets");

  // IRQ_MASK and FLAG_CLEAR
  scenario = "interrupt";
  config_write(REG_IRQ_MASK, 32'(9'h1FF) & ~32'(1 << FLAG_PERF));
  repeat (12) @(negedge clk_core);
  if (pose_irq !== 1'b1) fail("pose_irq low with PKT_ERR and BOUND set and unmasked");
  config_write(REG_IRQ_MASK, 32'h0);
  repeat (12) @(negedge clk_core);
  if (pose_irq !== 1'b0) fail("pose_irq high with every flag masked");
  config_write(REG_IRQ_MASK, 32'(1 << FLAG_PKT_ERR));
  repeat (12) @(negedge clk_core);
  if (pose_irq !== 1'b1) fail("sticky PKT_ERR lost while masked");
  clear_flags(9'(1 << FLAG_BOUND));
  repeat (12) @(negedge clk_core);
  if (pose_irq !== 1'b1) fail("clearing BOUND cleared PKT_ERR");
  clear_flags(9'(1 << FLAG_PKT_ERR));
  repeat (12) @(negedge clk_core);
  if (pose_irq !== 1'b0) fail("pose_irq high after PKT_ERR was cleared");
  else pass_check("IRQ_MASK gates pose_irq, flags stay set while masked and clear one by one");
  config_write(REG_IRQ_MASK, 32'h0);

  // PKT_ERR unmasked by one beat and cleared by the next: it drives pose_irq between the two
  beats = '{packet_header(TYPE_CONFIG, 0), config_beat(16'h0009, 32'h1)};
  send_raw(beats);
  repeat (12) @(negedge clk_core);
  if (pose_irq !== 1'b0) fail("pose_irq high with every flag masked");
  rises = irq_rises;
  beats = '{packet_header(TYPE_CONFIG, 0), config_beat(REG_IRQ_MASK, 32'(1 << FLAG_PKT_ERR)),
            config_beat(REG_FLAG_CLEAR, 32'(1 << FLAG_PKT_ERR))};
  send_raw(beats);
  note_config(REG_IRQ_MASK, 32'(1 << FLAG_PKT_ERR), pose_accept_time);
  repeat (12) @(negedge clk_core);
  if (pose_body_waits != 0) fail($sformatf("body beats of a CONFIG packet waited %0d cycles", pose_body_waits));
  else if (irq_rises - rises != 1 || pose_irq !== 1'b0)
    fail($sformatf("PKT_ERR unmasked and cleared by consecutive beats: pose_irq rose %0d times and ends at %b, one pulse expected",
                   irq_rises - rises, pose_irq));
  else pass_check("a flag unmasked by one beat and cleared by the next drives pose_irq once");
  config_write(REG_IRQ_MASK, 32'h0);

  // set and clear of one flag in the same cycle
  scenario = "set and clear together";
  same_cycle_sweep();
endtask

// CAM_LONG is set a fixed number of core cycles after the long row's extra beat, because each
// row starts on the 40 ns grid where the camera and core clocks repeat their phase. FLAG_CLEAR is
// accepted at every offset across that cycle. Whatever the offset, the flag must be seen set at
// least once: a clear that wins over a set in the same cycle shows as a trial with no rise.
task automatic same_cycle_sweep();
  int  stayed;
  int  fell;
  int  missed;
  int  trials;
  int  rises;
  int  held;
  real row_start;
  bit  restarted;

  stop_camera();
  disable_display(0);
  log_until(disp_frame + 1);
  config_write(REG_CAM_ROWS, 32'd64);
  config_write(REG_IRQ_MASK, 32'(1 << FLAG_CAM_LONG));

  // one row to start a frame, then one long row a trial
  @(negedge clk_cam);
  for (int b = 0; b < 384; b++) cam_send_beat(pattern_beat(0, 0, b), b == 0, b == 383, cam_started % CAM_RECORDS, restarted);
  cam_idle();
  stayed = 0;
  fell = 0;
  missed = 0;
  trials = 0;
  for (int offset = 1068; offset <= 1094; offset++) begin
    clear_flags(9'(1 << FLAG_CAM_LONG));
    repeat (20) @(negedge clk_core);
    if (pose_irq !== 1'b0) fail("CAM_LONG still set after FLAG_CLEAR");
    row_start = ($floor($realtime / 40.0) + 2.0) * 40.0 + 2.8;
    #(row_start - 0.1 - $realtime);
    @(negedge clk_cam);
    rises = irq_rises;
    fork
      begin
        for (int b = 0; b < 385; b++) cam_send_beat(pattern_beat(0, 1 + trials, b), 0, b == 384, 0, restarted);
        cam_idle();
      end
      begin
        @(negedge clk_core);
        repeat (offset - 1) @(negedge clk_core);
        pose_acquire();
        pose_tdata = packet_header(TYPE_CONFIG, 0);
        pose_tvalid = 1;
        pose_tlast = 0;
        held = 0;
        #0.001;
        while (pose_tready !== 1'b1 && held < 100) begin
          @(negedge clk_core);
          held++;
          #0.001;
        end
        @(negedge clk_core);
        pose_tdata = config_beat(REG_FLAG_CLEAR, 32'(1 << FLAG_CAM_LONG));
        pose_tlast = 1;
        #0.001;
        while (pose_tready !== 1'b1 && held < 100) begin
          @(negedge clk_core);
          held++;
          #0.001;
        end
        if (held > 4) fail($sformatf("FLAG_CLEAR packet held %0d cycles", held));
        @(negedge clk_core);
        pose_tvalid = 0;
        pose_tlast = 0;
        pose_release();
      end
    join
    repeat (60) @(negedge clk_core);
    trials++;
    if (irq_rises == rises) missed++;
    else if (pose_irq === 1'b1) stayed++;
    else fell++;
  end
  $display("same-cycle sweep: %0d trials, flag kept %0d, flag seen then cleared %0d, never seen %0d", trials, stayed, fell, missed);
  if (missed == trials) begin
    config_write(REG_IRQ_MASK, 32'h1FF);
    repeat (12) @(negedge clk_core);
    $display("same-cycle sweep: pose_irq with every flag unmasked is %b", pose_irq);
    expect_flag(FLAG_CAM_ABORT, 1, "camera frame stopped for the sweep");
    expect_flag(FLAG_CAM_LONG, 0, "no long row seen");
  end
  if (missed > 0) fail($sformatf("CAM_LONG never seen in %0d trials: a clear in the cycle of the set won", missed));
  else if (stayed == 0 || fell == 0) fail("sweep did not cross the cycle in which CAM_LONG is set");
  else pass_check("a flag set and cleared in the same cycle stays set");
endtask

// RUN 11: BACKPRESSURE
task automatic run_backpressure();
  int first;
  watchdog_ns = 800000.0;
  total_width = 800;
  boot(CASE_SCALE, 9'h0, 0);
  scenario = "backpressure";
  build_reciprocal_pose();
  pose_sequence[1] = POSE_RECIPROCAL;
  cam_gap_percent = 30;
  pose_gap_percent = 30;
  ready_percent = 75;
  start_traffic(0);
  wait_bound(first);
  log_until(first + 1);
  expect_exact(first, first + 1, "gaps on camera and pose, display not ready a quarter of the time, the second frame on a denominator of 10,129,629");
endtask

// RUN 12: RELEASE LATENCY
task automatic run_latency();
  int first;
  watchdog_ns = 600000.0;
  boot(CASE_SCALE, 9'(1) << FLAG_PERF, 1);
  scenario = "latency DR-5";
  cam_mode = CAM_LATENCY;
  start_traffic(0);
  wait_bound(first);

  // In the second frame one line's last row ends six words into that line. Its span 0 is late
  // and discarded, and the spans behind it, whose rows are in, must still be shown. The line
  // chosen needs no new row for the line after it, so the lanes run on into that line.
  latency_late_frame = first + 1;
  mark_frame(first + 1, MODE_LENIENT);
  frame_need_fill[first + 1] = 1;
  frame_max_fill[first + 1] = 1;
  log_until(first + 1);
  expect_exact(first, first, "each line's last row arrives with 40 to 60 words in the display FIFO");
  if (latency_late_line < 0) fail("no line of the second frame was given a late last row");
  else pass_check($sformatf("display frame %0d: span 0 of line %0d late and shown as fill, the other %0d spans exact", first + 1,
                            latency_late_line, frame_log_exact[first + 1]));
  if (latency_cases < 20) fail($sformatf("only %0d spans waited with 40 to 60 words in the display FIFO", latency_cases));
  else pass_check($sformatf("%0d spans waited for their last row with 40 to 60 words in the display FIFO", latency_cases));
  $display("FIGURE release_latency_cycles %0d", latency_worst_cycles);
  if (latency_measured == 0) fail("no release latency measured");
  else if (latency_worst_cycles > 30)
    fail($sformatf("%0d core cycles from a row's last camera beat to the span's first FIFO word", latency_worst_cycles));
endtask

// RUN 13: RASTER STOP
// Lines 0 to 15 lie behind the camera (D <= 0 at every point of both planes), so all their spans
// are fill spans and they have no line floor. From line 16 on, every span reads rows 1 and 2
// (v = 1.5), at columns u = 100 + 2 x / (y - 15.5).
localparam int POSE_HORIZON = 13;

task automatic build_horizon();
  real         slope;
  logic [31:0] value [9];
  slope = 1.0 / 64.0;
  value[0] = fixed_point(2.0 * slope, 24);
  value[1] = fixed_point(100.0 * slope, 24);
  value[2] = fixed_point(-100.0 * slope * 15.5, 12);
  value[3] = 32'h0;
  value[4] = fixed_point(1.5 * slope, 24);
  value[5] = fixed_point(-1.5 * slope * 15.5, 12);
  value[6] = 32'h0;
  value[7] = fixed_point(slope, 36);
  value[8] = fixed_point(-slope * 15.5, 30);
  for (int k = 0; k < 9; k++) begin
    pose_far[POSE_HORIZON][k] = value[k];
    pose_near[POSE_HORIZON][k] = value[k];
  end
  for (int r = 0; r < MAX_REGIONS; r++) pose_depth[POSE_HORIZON][r] = 32'h0;
  forget_geometry(POSE_HORIZON);
endtask

// The row counters are preset by the raster_stop_tb wrapper, which alone reaches inside the block.
// The bench gives it the rows of the first span that needs rows and waits for its answer.
localparam int HORIZON_LINE = 16;
localparam int STOP_LINE = 2;
localparam real STOP_NS = 66000.0;
localparam real PRESET_AFTER_NS = 62000.0;

bit          preset_request = 0;
bit          preset_done = 0;
bit          preset_ok = 0;
int          preset_first_row = 0;
int          preset_last_row = 0;
logic [15:0] preset_delta = '0;

task automatic run_raster_stop();
  int  first;
  int  stopped;
  int  spans;
  real stop_start;

  watchdog_ns = 800000.0;
  total_width = 640;
  boot_cam_rows = 8;
  boot(CASE_SCALE, 9'h0, 0);
  scenario = "raster stop";
  build_horizon();
  pose_default = POSE_HORIZON;

  // Nothing holds a row while the fill lines are bounded, so rows 1 and 2 must not arrive before
  // line 16 is bounded, or its spans would be clamped. Only row 0, which carries the start of
  // frame, goes before the binding, and eight rows a frame leave the camera time until line 14.
  cam_pre_cap = 0;
  cam_lead = 0;
  camera_rows = 8;

  // pose check
  m_cam_rows = core_cam_rows;
  m_spans = pix_active_width / 64;
  for (int y = 0; y < pix_active_lines; y++) begin
    for (int s = 0; s < m_spans; s++) begin
      span_bounds(POSE_HORIZON, s, y);
      if (bound_fill != (y < HORIZON_LINE)) fail($sformatf("horizon pose: line %0d span %0d is %sa fill span", y, s, bound_fill ? "" : "not "));
    end
  end
  span_bounds(POSE_HORIZON, 0, HORIZON_LINE);
  preset_first_row = bound_first;
  preset_last_row = bound_last;
  $display("horizon pose: lines 0 to %0d fill, line %0d needs rows %0d to %0d", HORIZON_LINE - 1, HORIZON_LINE,
           preset_first_row, preset_last_row);

  start_traffic(0);
  wait_bound(first);
  stopped = first + 1;
  stall_frame = stopped;
  stall_lines = '{STOP_LINE};
  stall_word = 40;
  stall_ns = STOP_NS;
  stalls_done = 0;
  log_until(first);
  expect_exact(first, first, "horizon pose, fill spans down to line 15");

  // stop
  if (PRESET_AFTER_NS < 65536.0 * core_period + 2000.0)
    fail($sformatf("the preset at %0.1f us would come before the 2^16-cycle threshold at this clk_core period", PRESET_AFTER_NS / 1000.0));
  while (stalls_done == 0) @(negedge clk_pix_out);
  stop_start = $realtime;
  $display("raster stopped at display frame %0d line %0d word %0d for %0.1f us", disp_frame, ras_line, ras_word, STOP_NS / 1000.0);
  #(PRESET_AFTER_NS);
  preset_request = 1;
  while (!preset_done && $realtime < stop_start + STOP_NS - 1000.0) @(negedge clk_core);
  if (!preset_done) fail("row counters were not preset: this run needs the raster_stop_tb wrapper");
  else if (!preset_ok) fail("row counter preset refused or not taken, see the wrapper's lines above");
  else pass_check($sformatf("row counters preset by 0x%04h while the raster stood still", preset_delta));
  if (ras_line != STOP_LINE || disp_frame != stopped) fail($sformatf("raster moved during the stop, now at frame %0d line %0d", disp_frame, ras_line));
  frame_mode[stopped & 15] = MODE_FILL;
  frame_note[stopped & 15] = "rest of the frame after the raster stop";

  // restart
  while ($realtime < stop_start + STOP_NS) @(negedge clk_pix_out);
  $display("raster runs again at %0.3f us", $realtime / 1000.0);
  log_until(stopped);
  spans = pix_active_lines * m_spans;
  if (frame_log_exact[stopped] + frame_log_fill[stopped] != spans)
    fail($sformatf("display frame %0d shows %0d exact and %0d fill spans of %0d", stopped, frame_log_exact[stopped], frame_log_fill[stopped], spans));
  else pass_check($sformatf("display frame %0d keeps its %0d lines: %0d spans before the stop, %0d fill after it", stopped,
                            pix_active_lines, frame_log_exact[stopped], frame_log_fill[stopped]));
  log_until(stopped + 2);
  expect_exact(stopped + 1, stopped + 2, "next frames bound to the newest camera frame");
  expect_flag(FLAG_CLAMP, 0, "no span clamped around the raster stop");
endtask

// RING FULL: A NEWER CAMERA FRAME UNDER A RASTER STOP
// Display frame d is bound to camera frame A with the horizon pose, so lines 0 to 15 hold no row.
// The raster stops at line 2 while the camera runs on at its full rate through 40 rows of A and
// into frame B, until B is 40 rows in. When the raster moves again, the spans from line 16 claim
// rows of A that B has overwritten. They hold the retirement pointer until the frame ends, but
// rows of B, a frame newer than the bound one, need no retirement, so the camera must not wait.
localparam int NEWER_A_ROWS = 40;
localparam int NEWER_STOP_ROWS = 40;      // rows of B written while the raster stands
localparam int NEWER_AFTER_ROWS = 12;     // rows of B written after the raster moves again

bit newer_watch = 0;
int newer_held = 0;
int newer_held_longest = 0;
int newer_held_run = 0;

always @(posedge clk_cam) begin
  if (newer_watch && cam_tvalid === 1'b1 && cam_tready !== 1'b1) begin
    newer_held++;
    newer_held_run++;
    if (newer_held_run > newer_held_longest) newer_held_longest = newer_held_run;
  end
  else newer_held_run = 0;
end

task automatic newer_frame_start(output int record);
  record = cam_started % CAM_RECORDS;
  cam_pattern[record] = cam_started;
  cam_abort_row[record] = -1;
  cam_tuser_time[record] = 1.0e18;
  cam_rows_in[record] = 0;
  cam_lead_rows[record] = 0;
  for (int r = 0; r < MAX_CAM_ROWS; r++) cam_bad[record][r] = 0;
  cam_any_bad[record] = 0;
endtask

task automatic newer_frame_row(int record, int row);
  bit restarted;
  for (int b = 0; b < 384; b++)
    cam_send_beat(pattern_beat(cam_pattern[record], row, b), row == 0 && b == 0, b == 383, record, restarted);
  cam_rows_in[record] = row + 1;
endtask

task automatic newer_frame_under_stop();
  int  d;
  int  a_record;
  int  b_record;
  int  next;
  int  stop_held;
  int  stop_longest;
  real restart;

  watchdog_ns = $realtime + 500000.0;
  stop_camera();
  clear_flags(9'h1FF);
  d = disp_frame + 2;
  for (int m = disp_frame + 1; m < d; m++) frame_override[m] = MODE_STRUCT;
  frame_override[d] = MODE_STRUCT;
  build_horizon();
  pose_sequence[d - enable_display_frame] = POSE_HORIZON;
  pose_sequence[d + 1 - enable_display_frame] = CASE_SCALE;
  stall_frame = d;
  stall_lines = '{2};
  stall_word = 40;
  stall_ns = 250000.0;
  stalls_done = 0;

  // frame A, four rows before the binding
  wait_pos(bind_pos(d) - steps_for(4.0 * 384.0 * cam_period + bind_guard_ns * 2.0));
  @(negedge clk_cam);
  newer_frame_start(a_record);
  newer_watch = 1;
  $display("camera: frame %0d (A) starts at display frame %0d line %0d", cam_pattern[a_record], disp_frame, ras_line);
  for (int r = 0; r < NEWER_A_ROWS; r++) newer_frame_row(a_record, r);
  if (stalls_done != 1) fail($sformatf("raster not stopped at line 2 of display frame %0d when frame A ended", d));
  cam_abort_row[a_record] = NEWER_A_ROWS;

  // frame B cuts A, and the raster moves again once B is 40 rows in
  newer_frame_start(b_record);
  for (int r = 0; r < NEWER_STOP_ROWS; r++) newer_frame_row(b_record, r);
  stop_held = newer_held;
  stop_longest = newer_held_longest;
  newer_held = 0;
  newer_held_longest = 0;
  restart = $realtime;
  if (disp_frame != d || ras_line != 2) fail($sformatf("raster moved before frame B was 40 rows in, now at frame %0d line %0d", disp_frame, ras_line));
  stall_until = $realtime;
  for (int r = NEWER_STOP_ROWS; r < NEWER_STOP_ROWS + NEWER_AFTER_ROWS; r++) newer_frame_row(b_record, r);
  newer_watch = 0;
  cam_idle();
  $display("camera: %0d rows of frame B in %0.3f us after the raster moved again, display frame %0d line %0d",
           NEWER_AFTER_ROWS, ($realtime - restart) / 1000.0, disp_frame, ras_line);

  // Nothing claims the rows that A and the first rows of B replace, and later rows of B replace
  // rows of B, so the camera must never wait.
  if (stop_held != 0)
    fail($sformatf("camera held %0d cycles at a stretch (%0d in all) while the raster stood and no span claimed a row",
                   stop_longest, stop_held));
  else pass_check($sformatf("camera never held through %0d rows of A and %0d of B with the raster stopped",
                            NEWER_A_ROWS, NEWER_STOP_ROWS));
  if (newer_held != 0)
    fail($sformatf("camera held %0d cycles at a stretch (%0d in all) in frame B, newer than the bound frame A, while spans of A held the retirement pointer",
                   newer_held_longest, newer_held));
  else pass_check($sformatf("camera never held through %0d more rows of B while spans of A held the retirement pointer",
                            NEWER_AFTER_ROWS));

  start_camera();
  while (cam_last_target < d + 1) @(line_tick);
  next = cam_last_target;
  log_until(d);
  if (frame_log_fill[d] < 64) fail($sformatf("display frame %0d shows %0d fill spans, the 64 of lines 0 to 15 expected", d, frame_log_fill[d]));
  expect_flag(FLAG_CLAMP, 1, "spans from line 16 needed rows of A that B had overwritten");
  clear_flags(9'h1FF);
  if (next != d + 1) fail($sformatf("the camera frame after B is meant for display frame %0d, not %0d", next, d + 1));
  log_until(d + 1);
  expect_exact(d + 1, d + 1, "first frame bound after the stop");
  expect_flag(FLAG_CLAMP, 0, "no span clamped in the frame bound after the stop");
endtask
