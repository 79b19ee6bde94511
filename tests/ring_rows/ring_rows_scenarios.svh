// Scenarios of the ring row testbench and what each must show.

// POSE STREAM
int late_frame = -1;                  // frame whose last DEPTH packet is held back
int late_line = 0;                    // display line at which it is sent
int region_rows = 2;

task automatic wait_line(int line);
  do @(negedge clk_core); while (!(dut.disp_pos_valid && dut.disp_pos_line == 11'(line)));
endtask

task automatic wait_bindings(int count);
  while (bindings < count) @(negedge clk_core);
endtask

task automatic pose_stream(plane_t far_plane, plane_t near_plane);
  for (int frame = 0; ; frame++) begin
    send_homography(frame % 2, far_plane, near_plane);
    for (int row = 0; row < region_rows; row++) begin
      if (frame == late_frame && row == region_rows - 1) begin
        wait_bindings(frame + 1);
        wait_line(late_line);
        $display("ring_rows [%s] DEPTH packet of region row %0d of frame %0d sent at display line %0d (at %0.3f us)",
                 scenario, row, frame, late_line, now_us());
      end
      send_depth(row, 16'h0);
    end
  end
endtask

// LAST REGION ROW
// Once its DEPTH packet is sent, span bounding takes a fixed number of core cycles for a region row,
// and binding points follow the raster, so the last DEPTH packet of a frame can be timed to end the
// frame's bounding a chosen number of cycles before a binding point. Region row 2 is timed in the
// run, from its packet to span bounding waiting for row 3. Row 3 takes two line floors less, because
// line 63 has no floor to compute and the frame ends at its last push instead of in a floor.
localparam int F_FLOOR = 3;
localparam int F_DEPTH = 4;
localparam int ROW_CYCLES = 1080;     // one camera row at the full rate

longint region_cycles = 0;
int floor_cycles = 0;

task automatic wait_depth_wait(int line);
  do @(negedge clk_core);
  while (!(dut.u_span_bounds.state == 3'(F_DEPTH) && dut.u_span_bounds.line_y == 11'(line)));
endtask

task automatic time_region_row(int row);
  longint sent;
  int floors = 0;
  int floor_total = 0;
  bit in_floor = 0;
  wait_depth_wait(16 * row);
  @(negedge clk_core);
  sent = core_cycle;
  fork send_depth(row, 16'h0); join_none
  do begin
    @(negedge clk_core);
    if (dut.u_span_bounds.state == 3'(F_FLOOR)) begin
      floor_total++;
      if (!in_floor) floors++;
      in_floor = 1;
    end else begin
      in_floor = 0;
    end
  end while (!(dut.u_span_bounds.state == 3'(F_DEPTH) && dut.u_span_bounds.line_y == 11'(16 * row + 16)));
  region_cycles = core_cycle - sent;
  floor_cycles = floors > 0 ? floor_total / floors : 0;
  $display("ring_rows [%s] region row %0d bounded in %0d cycles from its DEPTH packet, %0d line floors of %0d cycles",
           scenario, row, region_cycles, floors, floor_cycles);
  require(floors == 16 && floor_total == 16 * floor_cycles,
          $sformatf("region row %0d took %0d floor cycles in %0d floors, 16 equal floors expected", row, floor_total,
                    floors));
endtask

// The first binding point after the given cycle. A raster frame lasts 154,687.5 core cycles, so
// the binding points are stepped two frames at a time from the last two seen.
function automatic longint next_trigger(longint after);
  longint pair;
  longint before_last;
  longint last;
  pair = trigger_cycles[$] - trigger_cycles[$-2];
  before_last = trigger_cycles[$-1];
  last = trigger_cycles[$];
  forever begin
    before_last += pair;
    if (before_last > after) return before_last;
    last += pair;
    if (last > after) return last;
  end
endfunction

task automatic send_last_depth(int row, longint trigger, int lead);
  longint send;
  send = trigger - lead - (region_cycles - 2 * floor_cycles - 1);
  require(send > core_cycle, $sformatf("DEPTH packet of region row %0d due at cycle %0d, already at %0d", row, send,
                                       core_cycle));
  while (core_cycle < send) @(negedge clk_core);
  fork send_depth(row, 16'h0); join_none
  $display("ring_rows [%s] DEPTH packet of region row %0d sent to end the frame %0d cycles before the binding point at cycle %0d (at %0.3f us)",
           scenario, row, lead, trigger, now_us());
endtask

// One camera row a display line of 640 pixels, starting lead rows ahead of the display.
task automatic paced_start(int lead);
  camera_gap = 149;
  wait_line(63 - lead);
  camera_run = 1;
  wait_line(20);
  config_write(0, 32'h1);
endtask

// SCENARIOS
task automatic run_scenario();
  plane_t identity;
  identity = affine(1.0, 0.0, 100.0, 0.0, 1.0, 0.0);

  case (scenario)

    // Line y reads rows y and y + 1, and the camera leads by 10 rows, inside the lead window.
    "baseline": begin
      boot(64, 128, 32, 640, 64);
      paced_start(10);
      fork pose_stream(identity, identity); join_none
      wait_bindings(7);
      require(releases >= 6 * 64 && releases_filled == 0,
              $sformatf("%0d spans released (%0d fill), at least 384 with rows expected", releases, releases_filled));
      require(clamps == 0 && late_spans == 0, $sformatf("%0d clamps and %0d late spans, none expected", clamps,
                                                        late_spans));
      require(camera_held == 0, $sformatf("camera held %0d cycles inside the lead window", camera_held));
    end

    // As baseline, with region row 1's DEPTH packet of frame 3 sent at display line 45. Its 32 spans
    // are late, and the camera is held while span bounding waits for the packet with the floor of
    // the line it waits at published.
    "late_depth": begin
      boot(64, 128, 32, 640, 64);
      late_frame = 3;
      late_line = 45;
      paced_start(10);
      fork pose_stream(identity, identity); join_none
      wait_bindings(4);
      hold_allowed = 1;
      wait_bindings(5);
      hold_allowed = 0;
      wait_bindings(7);
      require(late_spans == 32, $sformatf("%0d late spans, the 32 of region row 1 of frame 3 expected", late_spans));
      require(clamps == 0, $sformatf("%0d clamps, none expected", clamps));
      require(releases >= 6 * 64 - 32, $sformatf("%0d spans released, at least 352 expected", releases));
      require(camera_held_allowed > 0, "camera never held while the DEPTH packet was late");
      require(camera_held == camera_held_allowed,
              $sformatf("camera held %0d cycles outside frame 3", camera_held - camera_held_allowed));
    end

    // Only fill spans, with the camera at its full rate. While span bounding works out line 0's floor
    // after a binding, row 0 of the bound frame stands as the floor and holds the pointer when the
    // frame is more than 31 rows in, so the camera may wait in the first microsecond after a binding.
    "free_run": begin
      boot(64, 128, 32, 640, 64);
      binding_window = 1000.0;
      camera_gap = 0;
      camera_run = 1;
      wait_line(20);
      config_write(0, 32'h1);
      fork pose_stream(behind(), behind()); join_none
      wait_bindings(1);
      camera_held = 0;
      camera_held_allowed = 0;
      camera_held_longest = 0;
      ingest_held = 0;
      ingest_held_longest = 0;
      begin
        int rows_before;
        rows_before = camera_rows_sent;
        wait_bindings(6);
        $display("ring_rows [%s] %0d rows at the full camera rate since the first binding", scenario,
                 camera_rows_sent - rows_before);
        require(camera_rows_sent - rows_before > 400, $sformatf("only %0d camera rows in five frames",
                                                                camera_rows_sent - rows_before));
      end
      require(releases > 0 && releases == releases_filled,
              $sformatf("%0d spans released, %0d fill, only fill spans expected", releases, releases_filled));
      require(clamps == 0, $sformatf("%0d clamps, none expected", clamps));
      require(camera_held == camera_held_allowed,
              $sformatf("camera held %0d cycles away from a binding", camera_held - camera_held_allowed));
    end

    // Lines of 1,920 pixels whose regions all take the far plane. In near_floor and near_floor_lead10
    // the near plane lies 20 rows above it and sets the line floor, which narrows the lead window by
    // 20 rows, so the camera may wait, and at 20 rows ahead it must. In wide_baseline the planes are
    // equal and the camera, 10 rows ahead, must not wait.
    "near_floor", "near_floor_lead10", "wide_baseline": begin
      plane_t near_plane;
      boot(64, 1920, 32, 1936, 64);
      near_plane = affine(1.0, 0.0, 100.0, 0.0, 1.0, scenario == "wide_baseline" ? 0.0 : -20.0);
      hold_allowed = scenario != "wide_baseline";
      camera_gap = 1229;
      wait_line(63 - (scenario == "near_floor" ? 20 : 10));
      camera_run = 1;
      wait_line(20);
      config_write(0, 32'h1);
      fork pose_stream(identity, near_plane); join_none
      wait_bindings(5);
      require(releases >= 4 * 960 && releases_filled == 0,
              $sformatf("%0d spans released (%0d fill), at least 3,840 with rows expected", releases, releases_filled));
      require(clamps == 0 && late_spans == 0, $sformatf("%0d clamps and %0d late spans, none expected", clamps,
                                                        late_spans));
      require(camera_held == camera_held_allowed, $sformatf("camera held %0d cycles inside the lead window",
                                                            camera_held - camera_held_allowed));
      if (scenario == "near_floor") require(camera_held > 0, "camera never held by the near plane's floor");
    end

    // Frame 0 has fill lines down to line 9. The raster stops at line 2 until the camera is 40 rows
    // into a newer camera frame, so the frame's later lines and the next frame's first lines need
    // rows that ingest has overwritten. Both frames must clamp.
    "stop_lag": begin
      plane_t sky;
      plane_t ground;
      int clamps_frame_0;
      boot(256, 1920, 2032, 1936, 2034);
      hold_allowed = 1;
      region_rows = 127;
      sky = horizon(10, 100.0, 1.5);
      ground = affine(0.75, 0.0, 10.0, 0.0, 1.0, 0.0);
      camera_gap = 0;
      camera_run = 1;
      config_write(0, 32'h1);
      fork
        begin
          send_homography(0, sky, sky);
          for (int row = 0; row < region_rows; row++) send_depth(row, 16'h0);
          for (int frame = 1; ; frame++) begin
            send_homography(frame % 2, ground, ground);
            for (int row = 0; row < region_rows; row++) send_depth(row, 16'h0);
          end
        end
      join_none
      wait_bindings(1);
      wait_line(2);
      disp_tready = 0;
      $display("ring_rows [%s] raster stopped at line 2, arrived %0d, pointer %0d (at %0.3f us)", scenario,
               dut.u_ring_ctrl.arrived_abs, dut.u_span_sched.retire_ptr, now_us());
      do @(negedge clk_core);
      while (!(dut.u_ring_ctrl.in_newer && distance(dut.u_ring_ctrl.arrived_abs, dut.u_ring_ctrl.wf_base) >= 40));
      disp_tready = 1;
      $display("ring_rows [%s] raster runs again, arrived %0d, pointer %0d, writing base %0d (at %0.3f us)", scenario,
               dut.u_ring_ctrl.arrived_abs, dut.u_span_sched.retire_ptr, dut.u_ring_ctrl.wf_base, now_us());
      wait_line(1000);
      figures("frame 0 at line 1000");
      wait_bindings(2);
      clamps_frame_0 = clamps;
      figures("at the second binding");
      wait_line(300);
      require(clamps_frame_0 > 0, "no clamp in the stopped frame");
      require(clamps > clamps_frame_0, "no clamp in the frame bound after the stop");
      require(releases > releases_filled, "no span with rows released");
    end

    // The camera at its full rate with frames of 128 rows, so every binding finds the newest camera
    // frame more than 31 rows in, and the first spans of each frame must clamp.
    "fast_bind": begin
      boot(128, 128, 32, 640, 64);
      hold_allowed = 1;
      camera_gap = 0;
      camera_run = 1;
      wait_line(20);
      config_write(0, 32'h1);
      fork pose_stream(identity, identity); join_none
      wait_bindings(5);
      require(clamps > 0, "no clamp, although the first spans of each frame need rows that the ring has lost");
      require(releases >= 4 * 64, $sformatf("%0d spans released, at least 256 expected", releases));
    end

    // The first binding comes 13 rows after the core reset, with the pointer still at 0, and must
    // move it back to the arrived count minus 31. Three clean frames follow.
    "reset_bind": begin
      boot(64, 128, 32, 640, 64);
      camera_gap = 149;
      wait_line(50);
      camera_run = 1;
      config_write(0, 32'h1);
      fork pose_stream(identity, identity); join_none
      wait_bindings(4);
      require(pointer_after_binding.size() > 0 && arrived_at_binding[0] < 31
              && pointer_after_binding[0] == 16'(arrived_at_binding[0] - 16'd31),
              $sformatf("pointer 0x%04h after the first binding at %0d rows, the arrived count minus 31 expected",
                        pointer_after_binding.size() > 0 ? pointer_after_binding[0] : 16'h0,
                        arrived_at_binding.size() > 0 ? arrived_at_binding[0] : 16'h0));
      require(releases >= 3 * 64 && releases_filled == 0,
              $sformatf("%0d spans released (%0d fill), at least 192 with rows expected", releases, releases_filled));
      require(clamps == 0 && late_spans == 0, $sformatf("%0d clamps and %0d late spans, none expected", clamps,
                                                        late_spans));
      require(camera_held == 0, $sformatf("camera held %0d cycles inside the lead window", camera_held));
    end

    // Frame 0 has only fill spans, and its DEPTH packets come after the next binding point. Its floor
    // holds the pointer while the camera runs its last 40 rows before a binding point into a newer
    // camera frame without retirement. The camera waits before that, so that the binding finds the
    // newest camera frame 81 rows in. Frame 0's last DEPTH packet is timed to end its bounding 3
    // cycles before that binding point. The floor is withdrawn at the frame end and the pointer then
    // gains one row a cycle, so the lag of 71 rows leaves the binding about 38 cycles of margin. The
    // next frame's spans need rows that the raise passes, and must clamp.
    "lag": begin
      plane_t fill_far;
      plane_t fill_near;
      plane_t roll;
      logic [15:0] pointer;
      logic [15:0] base;
      longint binding_point;
      int expected;
      int offset;
      int tag;
      boot(128, 320, 64, 1000, 66);
      hold_allowed = 1;
      region_rows = 4;
      fill_far = behind();
      fill_near = horizon(2, 100.0, 5.0);
      camera_gap = 0;
      camera_run = 1;
      wait_line(10);
      config_write(0, 32'h1);
      send_homography(0, fill_far, fill_near);
      wait_bindings(1);
      wait_line(2);
      wait_line(65);
      wait_line(2);
      $display("ring_rows [%s] next binding point passed with frame 0 still waiting for DEPTH row 0 (at %0.3f us)",
               scenario, now_us());

      // camera stopped 40 rows into a newer frame
      do @(negedge clk_core);
      while (!(dut.u_ring_ctrl.in_newer && distance(dut.u_ring_ctrl.arrived_abs, dut.u_ring_ctrl.wf_base) == 40));
      camera_run = 0;
      do @(negedge clk_core);
      while (cam_tvalid || dut.u_ring_ctrl.arrived_abs != 16'(camera_rows_sent)
             || distance(dut.u_ring_ctrl.arrived_abs, dut.u_span_sched.retire_ptr) != 31);
      pointer = dut.u_span_sched.retire_ptr;
      base = dut.u_ring_ctrl.wf_base;

      // frame 0's floor holds the pointer
      send_depth(0, 16'h0);
      send_depth(1, 16'h0);
      time_region_row(2);
      require(dut.u_span_sched.retire_ptr == pointer && dut.u_span_bounds.line_floor_valid,
              $sformatf("pointer %0d, not held at %0d by frame 0's floor", dut.u_span_sched.retire_ptr, pointer));

      // 40 more rows without retirement
      // The camera starts half a row early, so that the 40th row has arrived at the binding point.
      binding_point = next_trigger(core_cycle + 41 * ROW_CYCLES);
      while (core_cycle < binding_point - 40 * ROW_CYCLES - ROW_CYCLES / 2) @(negedge clk_core);
      camera_run = 1;
      expected = int'(pointer) + 31 + 40;
      offset = expected - 31 - 20 - int'(base);
      $display("ring_rows [%s] camera on at arrived %0d, pointer %0d, arrived %0d expected at the binding point, next frame reads from row %0d",
               scenario, dut.u_ring_ctrl.arrived_abs, dut.u_span_sched.retire_ptr, expected, int'(base) + offset);
      send_last_depth(3, binding_point, 3);
      roll = affine(1.0, 0.0, 100.0, 6.0 / 64.0, 0.0, real'(offset));
      fork
        begin
          while (bounds_end_cycle < 0) @(negedge clk_core);
          send_homography(1, roll, roll);
          for (int row = 0; row < 4; row++) send_depth(row, 16'h0);
        end
      join_none

      wait_bindings(2);
      @(negedge clk_core);
      figures("at the second binding");
      $display("ring_rows [%s] binding point at cycle %0d (%0d predicted), frame 0 bounded %0d cycles before it, binding %0d cycles after it, %0d rows behind, pointer raised to %0d",
               scenario, trigger_cycles[$], binding_point, trigger_cycles[$] - bounds_end_cycle,
               binding_cycles[1] - trigger_cycles[$], behind_at_binding[1],
               pointer_after_binding.size() > 1 ? pointer_after_binding[1] : 16'h0);
      require(pointer_at_bounds_end == pointer,
              $sformatf("pointer %0d at frame 0's last push, not held at %0d", pointer_at_bounds_end, pointer));
      require(behind_at_binding[1] > 32,
              $sformatf("pointer %0d rows behind at the second binding, more than 32 expected", behind_at_binding[1]));
      require(binding_cycles[1] == trigger_cycles[$] + 1 && trigger_cycles[$] - binding_point <= 1
              && binding_point - trigger_cycles[$] <= 1,
              $sformatf("second binding at cycle %0d, not at the binding point predicted at %0d", binding_cycles[1],
                        binding_point));
      require(pointer_after_binding.size() > 1 && pointer_after_binding[1] == arrived_at_binding[1] - 16'd31,
              "pointer not raised to the arrived count minus 31 at the second binding");
      tag = bound_tags[1];
      #(150000.0);
      $display("ring_rows [%s] frame bound second (tag %0d): %0d clamps", scenario, tag, clamps_of_frame[tag]);
      require(clamps_of_frame[tag] > 0, "no clamp in the frame bound after frame 0");
      require(late_spans > 0, "no late span in frame 0");
    end

    // Frame 0 comes late as in lag, but its lines below line 2 hold rows of its own camera frame, so
    // its floor and its last span hold the pointer at row P of a newer camera frame. The camera stops
    // with rows up to P + 31 written. Frame 0's last DEPTH packet is timed so that its last span is
    // pushed 3 cycles before a binding point, and row P + 32 starts 450 cycles before that point. The
    // span is clamped to P and dropped as late, and holds the pointer in a binding that comes 2 to 6
    // cycles after its push, which leads of 1 to 5 cycles give. The row takes 1,080 cycles, so frame 1
    // is bound with the pointer at P while the first words of row P + 32 are in P's slot. Span 0 of
    // each line of frame 1 starts at row P. Release 1.1 leaves a pointer exactly 32 rows behind where
    // it lies.
    "bind_exact_32": begin
      plane_t ledge;
      plane_t roll;
      logic [15:0] pointer;
      logic [15:0] base;
      logic [15:0] arrived;
      longint binding_point;
      bit started;
      bit bound_in_row;
      int tag;
      int new_words = 0;
      int old_words = 0;
      boot(128, 320, 64, 1000, 66);
      hold_allowed = 1;
      region_rows = 4;
      ledge = horizon(2, 100.0, 5.0);
      camera_gap = 0;
      camera_run = 1;
      wait_line(10);
      config_write(0, 32'h1);
      send_homography(0, ledge, ledge);
      wait_bindings(1);
      wait_line(2);
      wait_line(65);
      wait_line(2);
      do @(negedge clk_core);
      while (!(dut.u_ring_ctrl.in_newer && distance(dut.u_ring_ctrl.arrived_abs, dut.u_ring_ctrl.wf_base) == 40));

      // camera stopped, pointer settled
      camera_run = 0;
      do @(negedge clk_core);
      while (cam_tvalid || dut.u_ring_ctrl.arrived_abs != 16'(camera_rows_sent)
             || distance(dut.u_ring_ctrl.arrived_abs, dut.u_span_sched.retire_ptr) != 31);
      pointer = dut.u_span_sched.retire_ptr;
      base = dut.u_ring_ctrl.wf_base;
      $display("ring_rows [%s] camera stopped at arrived %0d, pointer %0d, writing base %0d, span 0 of frame 1 reads from row %0d",
               scenario, dut.u_ring_ctrl.arrived_abs, pointer, base, pointer);

      // pointer held at P by frame 0
      send_depth(0, 16'h0);
      send_depth(1, 16'h0);
      time_region_row(2);
      require(dut.u_span_sched.retire_ptr == pointer && dut.u_span_bounds.line_floor_valid,
              $sformatf("pointer %0d, not held at %0d by frame 0's floor", dut.u_span_sched.retire_ptr, pointer));

      // row P + 31
      camera_run = 1;
      @(posedge cam_tvalid);
      camera_run = 0;
      do @(negedge clk_core);
      while (cam_tvalid || dut.u_ring_ctrl.arrived_abs != 16'(camera_rows_sent));
      repeat (20) @(negedge clk_core);
      $display("ring_rows [%s] camera stopped at arrived %0d, pointer %0d, frame 0 bounding line %0d (at %0.3f us)",
               scenario, dut.u_ring_ctrl.arrived_abs, dut.u_span_sched.retire_ptr, dut.u_span_bounds.line_y, now_us());
      require(distance(dut.u_ring_ctrl.arrived_abs, pointer) == 32 && dut.u_span_sched.retire_ptr == pointer,
              $sformatf("arrived %0d and pointer %0d before row %0d, 32 rows apart at %0d expected",
                        dut.u_ring_ctrl.arrived_abs, dut.u_span_sched.retire_ptr, pointer + 16'd32, pointer));

      // frame 0's last region row, then row P + 32
      binding_point = next_trigger(core_cycle + region_cycles + 1000);
      send_last_depth(3, binding_point, 3);
      roll = affine(1.0, 0.0, 100.0, 4.0 / 64.0, 0.0, real'(distance(pointer, base)) + 0.5);
      fork
        begin
          while (bounds_end_cycle < 0) @(negedge clk_core);
          send_homography(1, roll, roll);
          for (int row = 0; row < 4; row++) send_depth(row, 16'h0);
        end
      join_none
      while (core_cycle < binding_point - 450) @(negedge clk_core);
      camera_run = 1;
      started = 0;
      bound_in_row = 0;
      while (bindings < 2) begin
        @(negedge clk_core);
        if (dut.u_ring_ctrl.accept_word && dut.u_ring_ctrl.arrived_abs == pointer + 16'd32) started = 1;
        if (dut.u_span_sched.frame_bind) begin
          arrived = dut.u_ring_ctrl.arrived_abs;
          $display("ring_rows [%s] binding point at cycle %0d (%0d predicted), binding %0d cycles after it and %0d after frame 0's last push, arrived %0d, pointer %0d, row %0d started %b, slot %0d holds row %0d with %0d words",
                   scenario, trigger_cycles[$], binding_point, core_cycle - trigger_cycles[$],
                   core_cycle - bounds_end_cycle, arrived,
                   dut.u_span_sched.retire_ptr, pointer + 16'd32, started, pointer[4:0], slot_row[pointer[4:0]],
                   slot_words[pointer[4:0]]);
          $display("ring_rows [%s] pointer held in the binding cycle by head %b (span %h, rows %0d to %0d), queue %b, floor %b, flight %b",
                   scenario, dut.u_span_sched.head_block, dut.u_span_sched.h_tag, dut.u_span_sched.h_first_abs,
                   dut.u_span_sched.h_last_abs, |dut.u_span_sched.q_block, dut.u_span_sched.floor_block,
                   |dut.u_span_sched.fl_block);
          require(arrived == pointer + 16'd32 && dut.u_span_sched.retire_ptr == pointer,
                  $sformatf("binding at arrived %0d with the pointer at %0d, missed the row time of row %0d",
                            arrived, dut.u_span_sched.retire_ptr, pointer + 16'd32));
          require(started, $sformatf("binding before the first word of row %0d", pointer + 16'd32));
          require(dut.u_span_sched.head_block || (|dut.u_span_sched.q_block) || (|dut.u_span_sched.fl_block),
                  "no span of frame 0 holds the pointer in the binding cycle");
          bound_in_row = arrived == pointer + 16'd32 && started;
        end
      end
      @(negedge clk_core);
      figures("at the second binding");
      require(pointer_after_binding.size() > 1 && pointer_after_binding[1] == arrived_at_binding[1] - 16'd31,
              $sformatf("pointer %0d after the second binding, not raised to the arrived count minus 31",
                        pointer_after_binding.size() > 1 ? pointer_after_binding[1] : 16'h0));
      tag = bound_tags[1];

      // words read from slot P
      fork
        forever begin
          @(negedge clk_core);
          for (int slice = 0; slice < 12; slice++) begin
            logic [7:0] address;
            int word;
            address = dut.sl_rd_addr[slice*8 +: 8];
            word = int'(address[3:0]) * 6 + slice % 6;
            if (dut.sl_rd_valid[slice] && {address[7:4], 1'(slice >= 6)} == pointer[4:0]
                && slot_row[pointer[4:0]] == pointer + 16'd32) begin
              if (word < slot_words[pointer[4:0]]) new_words++;
              else old_words++;
            end
          end
        end
      join_none
      #(150000.0);
      $display("ring_rows [%s] reads of slot %0d after the binding: %0d of words of row %0d, %0d of words still of row %0d",
               scenario, pointer[4:0], new_words, pointer + 16'd32, old_words, pointer);
      $display("ring_rows [%s] frame bound second (tag %0d): %0d clamps", scenario, tag, clamps_of_frame[tag]);
      require(bound_in_row, "frame 1 not bound in the row time of row P + 32");
      require(clamps_of_frame[tag] > 0, "no clamp in frame 1, whose spans need row P");
      require(releases > releases_filled, "no span with rows released after the binding");
    end

    default: begin
      fail($sformatf("unknown scenario %s", scenario));
    end
  endcase
endtask

// TRACE
// +trace_ring prints the display line and the ring's counters every 10 us.
initial begin
  if ($test$plusargs("trace_ring")) forever begin
    #(10000.0);
    $display("ring_rows [%s] trace: line %0d, arrived %0d, pointer %0d, %0d camera rows, bounding line %0d, floor %b %0d, %0d queued (at %0.3f us)",
             scenario, dut.disp_pos_line, dut.u_ring_ctrl.arrived_abs, dut.u_span_sched.retire_ptr, camera_rows_sent,
             dut.u_span_bounds.line_y, dut.u_span_bounds.line_floor_valid, dut.u_span_bounds.line_floor_abs,
             dut.u_span_sched.q_count, now_us());
  end
end
