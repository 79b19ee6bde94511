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

    // Frame 0 has only fill spans, and its DEPTH packets come after the next binding point while the
    // camera runs at its full rate into a newer camera frame. Frame 0's floor holds the pointer while
    // ingest overwrites the rows that the next bound frame needs, so that frame's spans must clamp.
    "lag": begin
      plane_t fill_far;
      plane_t fill_near;
      plane_t roll;
      int predicted;
      int base;
      int offset;
      int clamps_before;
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
      do @(negedge clk_core);
      while (!(dut.u_ring_ctrl.in_newer && distance(dut.u_ring_ctrl.arrived_abs, dut.u_ring_ctrl.wf_base) == 40));
      predicted = int'(dut.u_ring_ctrl.arrived_abs) - 30;
      base = int'(dut.u_ring_ctrl.wf_base);
      offset = predicted - base + 1;
      $display("ring_rows [%s] camera 40 rows into the frame at %0d, arrived %0d, pointer %0d, next frame reads from row %0d",
               scenario, base, dut.u_ring_ctrl.arrived_abs, dut.u_span_sched.retire_ptr, offset);
      roll = affine(1.0, 0.0, 100.0, 6.0 / 64.0, 0.0, real'(offset));
      fork
        begin
          for (int row = 0; row < 4; row++) send_depth(row, 16'h0);
          send_homography(1, roll, roll);
          for (int row = 0; row < 4; row++) send_depth(row, 16'h0);
        end
      join_none
      wait_bindings(2);
      clamps_before = clamps;
      figures("at the second binding");
      #(150000.0);
      require(clamps > clamps_before, "no clamp in the frame bound after frame 0");
      require(late_spans > 0, "no late span in frame 0");
    end

    // Frame 0 comes late as in lag, but its lines below line 2 hold rows of its own camera frame,
    // so its floor and its last span hold the pointer at row P of a newer camera frame. The camera
    // stops with rows up to P + 31 written and starts row P + 32 while frame 0's last line is
    // bounded, so frame 1 is bound in the row time in which the first words of row P + 32 are
    // written over row P. Span 0 of each line of frame 1 starts at row P. The pointer lies exactly
    // 32 rows below the arrived count at that binding, which release 1.1 does not raise.
    "bind_exact_32": begin
      plane_t ledge;
      plane_t roll;
      logic [15:0] pointer;
      logic [15:0] base;
      logic [15:0] arrived;
      bit started;
      realtime last_line_time;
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
      roll = affine(1.0, 0.0, 100.0, 4.0 / 64.0, 0.0, real'(distance(pointer, base)) + 0.5);
      fork
        begin
          for (int row = 0; row < 4; row++) send_depth(row, 16'h0);
          send_homography(1, roll, roll);
          for (int row = 0; row < 4; row++) send_depth(row, 16'h0);
        end
      join_none

      // pointer held at P by frame 0
      do @(negedge clk_core);
      while (!(dut.u_span_bounds.line_floor_valid && distance(dut.u_span_bounds.line_floor_abs, pointer) <= 0));
      repeat (20) @(negedge clk_core);
      require(dut.u_span_sched.retire_ptr == pointer,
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

      // row P + 32 starts while frame 0's last line is bounded
      do @(negedge clk_core);
      while (!(dut.u_span_bounds.line_y == 11'd63 && dut.u_span_bounds.span_s == 5'd2));
      last_line_time = $realtime;
      camera_run = 1;
      started = 0;
      while (bindings < 2) begin
        @(negedge clk_core);
        if (dut.u_ring_ctrl.accept_word && dut.u_ring_ctrl.arrived_abs == pointer + 16'd32) started = 1;
        if (dut.u_span_sched.frame_bind) begin
          arrived = dut.u_ring_ctrl.arrived_abs;
          $display("ring_rows [%s] binding %0.3f us after the camera went on, arrived %0d, pointer %0d, row %0d started %b, slot %0d holds row %0d with %0d words",
                   scenario, now_us() - last_line_time / 1000.0, arrived, dut.u_span_sched.retire_ptr,
                   pointer + 16'd32, started || dut.u_ring_ctrl.accept_word, pointer[4:0], slot_row[pointer[4:0]],
                   slot_words[pointer[4:0]]);
          require(arrived == pointer + 16'd32 && dut.u_span_sched.retire_ptr == pointer,
                  $sformatf("binding at arrived %0d with the pointer at %0d, missed the row time of row %0d",
                            arrived, dut.u_span_sched.retire_ptr, pointer + 16'd32));
          require(started || dut.u_ring_ctrl.accept_word,
                  $sformatf("binding before the first word of row %0d", pointer + 16'd32));
          $display("ring_rows [%s] pointer held in the binding cycle by head %b (span %h, rows %0d to %0d), queue %b, floor %b, flight %b",
                   scenario, dut.u_span_sched.head_block, dut.u_span_sched.h_tag, dut.u_span_sched.h_first_abs,
                   dut.u_span_sched.h_last_abs, |dut.u_span_sched.q_block, dut.u_span_sched.floor_block,
                   |dut.u_span_sched.fl_block);
        end
      end
      figures("at the second binding");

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
