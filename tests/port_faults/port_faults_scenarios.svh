// Scenarios of the port-level testbench and what each must show.

// POSE SOURCE
// The source sends at each binding point the bound frame's DEPTH packets and the next frame's
// HOMOGRAPHY. pose_at_frame holds, for each display frame, the pose frame it was sent for.
int pose_at_frame [FRAMES];
int region_rows = 1;

task automatic send_frame_depths();
  for (int row = 0; row < region_rows; row++) send_depth(row);
endtask

task automatic clear_poses();
  foreach (pose_at_frame[i]) pose_at_frame[i] = -1;
endtask

task automatic wait_frame_start(int index);
  while (frame < index) @(negedge clk_pix_out);
endtask

// A frame shows the image of its own pose frame in every word: exactly one column offset, and no
// fill or other word.
function automatic bit frame_shows(int index, int pose_frame);
  return frame_words[index] > 0 && frame_image[index] == frame_words[index] && frame_mixed[index] == 0
         && frame_pose(index) == pose_frame;
endfunction

task automatic require_image(int index, int pose_frame, string label);
  require(frame_shows(index, pose_frame),
          $sformatf("%s: pose frame %0d expected in every word of %s", label, pose_frame, frame_text(index)));
endtask

task automatic pixel_reset();
  rst_pix_n = 0;
  repeat (12) @(negedge clk_pix_b);
  rst_pix_n = 1;
endtask

// After a pixel reset and then a core reset in the blank that follows, the display must keep the
// reset raster: a blank of about 80 lines of 1,000 word times, then lines of 960 fill words.
task automatic check_reset_raster(string label);
  realtime pixel_time;
  realtime core_time;
  int first_line;
  int good;
  logic [31:0] reset_fill;
  reset_fill = fill_word(24'h808010);
  pixel_reset();
  pixel_time = $realtime;
  #(5000.0);
  @(negedge clk_core) rst_core_n = 0;
  repeat (10) @(negedge clk_core);
  rst_core_n = 1;
  core_time = $realtime;
  first_line = lines.size();
  while (lines.size() < first_line + 5 && $realtime - pixel_time < 420.0e3) @(negedge clk_core);
  require(lines.size() >= first_line + 5, $sformatf("%s: %0d lines within 420 us of the pixel reset, 5 expected", label,
                                                lines.size() - first_line));
  if (lines.size() < first_line + 1) return;
  note($sformatf("%s: first line after the core reset at %0.3f us, %0d words, first word %08h", label,
                 lines[first_line].start_time / 1000.0, lines[first_line].words, lines[first_line].first));
  require(lines[first_line].start_time - pixel_time > 300.0e3,
          $sformatf("%s: first active word %0.1f us after the pixel reset, the blank of the reset raster (333 us) expected",
                    label, (lines[first_line].start_time - pixel_time) / 1000.0));
  good = 0;
  for (int i = first_line; i < lines.size() && i < first_line + 5; i++) begin
    bit period_ok;
    period_ok = i == first_line || lines[i].end_cycle - lines[i - 1].end_cycle == 1000;
    if (lines[i].words == 960 && lines[i].uniform && lines[i].first === reset_fill && period_ok) good++;
    else if (i - first_line < 3)
      note($sformatf("%s: line %0d has %0d words, first %08h, uniform %0b, %0d word times after the line first_line", label,
                     i - first_line, lines[i].words, lines[i].first, lines[i].uniform,
                     i == first_line ? 0 : lines[i].end_cycle - lines[i - 1].end_cycle));
  end
  require(good == 5,
          $sformatf("%s: %0d of the first %0d lines after the core reset have 960 words of fill %08h, 1,000 word times apart",
                    label, good, lines.size() - first_line < 5 ? lines.size() - first_line : 5, reset_fill));
  figure($sformatf("%s: %0d lines of 960 words, first at %0.0f us", label, good,
                   (lines[first_line].start_time - pixel_time) / 1000.0));
endtask

// SCENARIOS
task automatic run_scenario();
  clear_poses();
  case (scenario)

    // Three display frames are bound with no camera frame. Each must raise BOUND, show fill and let
    // the pose stream and the CONFIG writes behind it move on. The first frame bound to the camera
    // frame that follows takes the next pose frame.
    "bind_no_camera": begin
      int first;
      int camera_frame;
      int shown;
      int bound_seen;
      int bound_cleared;
      int clears_taken;
      real clear_longest;
      int homographies_at_camera;
      bit seen;
      bit taken;
      real took;
      release_resets();
      config_packet('{ACTIVE, TOTAL, CAM_ROWS, FILL}, '{32'h0010_0080, 32'h0013_0224, 32'd20, 32'h0012_3456});
      config_write(IRQ_MASK, 32'(1) << BOUND);
      fill_colours = '{fill_word(24'h123456)};
      spans = 2;
      total_words = 274;
      total_lines = 19;
      frame_ns = total_words * total_lines * 4.166667;
      wait_frames(3);
      first = frame + 1;
      fork
        begin
          send_homography(0, pose_plane(0));
          send_depth(0);
          config_packet('{CONTROL}, '{32'h1}, 0);
          for (int k = 1; ; k++) begin
            send_homography(k, pose_plane(k));
            send_depth(0);
          end
        end
      join_none

      bound_seen = 0;
      bound_cleared = 0;
      clears_taken = 0;
      clear_longest = 0;
      for (int i = 0; i < 3; i++) begin
        wait_irq(1, 1.5 * frame_ns, seen);
        if (seen) bound_seen++;
        if (seen) note("BOUND seen");
        else note("BOUND not seen within 1.5 frames");
        config_write_within(FLAG_CLEAR, 32'(1) << BOUND, 1.5 * frame_ns, taken, took);
        if (took > clear_longest) clear_longest = took;
        if (taken) note($sformatf("FLAG_CLEAR taken after %0.2f us", took / 1000.0));
        else note($sformatf("FLAG_CLEAR still waiting after %0.2f us", took / 1000.0));
        if (taken) begin
          clears_taken++;
          repeat (8) @(negedge clk_core);
          if (seen && pose_irq === 1'b0) bound_cleared++;
        end
      end
      require(bound_seen == 3 && bound_cleared == 3,
              $sformatf("BOUND seen in %0d of 3 frames without a camera frame and cleared %0d times", bound_seen,
                        bound_cleared));
      require(clears_taken == 3 && clear_longest < 1.5 * frame_ns,
              $sformatf("%0d of 3 FLAG_CLEAR writes taken behind the pose stream, longest wait %0.2f us",
                        clears_taken, clear_longest / 1000.0));

      // The camera starts after the binding point of the fourth frame after enable.
      camera_frame = frame + 1 > first + 3 ? frame + 1 : first + 3;
      wait_frame_start(camera_frame);
      homographies_at_camera = homographies_taken;
      require(homographies_taken >= 5,
              $sformatf("%0d HOMOGRAPHY packets taken in the 3 frames without a camera frame, 5 (H(0) to H(4)) expected",
                        homographies_taken));
      fork send_camera_frame(20); join_none
      wait_frame_start(camera_frame + 3);

      for (int f = first; f < first + 3; f++)
        require(frame_words[f] == 1024 && frame_fill[f][0] == 1024,
                $sformatf("fill expected in every word of frame %0d (pose frame %0d), %s", f, f - first,
                          frame_text(f)));
      shown = -1;
      for (int f = camera_frame; f < frame; f++) if (shown < 0 && frame_image[f] > 0) shown = f;
      require(shown >= 0, $sformatf("no image shown in the 2 frames after the camera frame"));
      if (shown >= 0) begin
        note(frame_text(shown));
        require(frame_pose(shown) == shown - first && shown - first >= 3,
                $sformatf("first frame with the camera image is frame %0d after enable and shows pose frame %0d",
                          shown - first, frame_pose(shown)));
        require(frame_mixed[shown] == 0 && frame_other[shown] == 0,
                $sformatf("frame with the camera image has %0d words of another pose and %0d other words",
                          frame_mixed[shown], frame_other[shown]));
      end
      figure($sformatf("BOUND seen %0d of 3", bound_seen));
      figure($sformatf("longest FLAG_CLEAR wait %0.2f us", clear_longest / 1000.0));
      figure($sformatf("%0d HOMOGRAPHY packets taken before the camera", homographies_at_camera));
      figure($sformatf("camera image first in frame %0d after enable with pose frame %0d", shown - first,
                       shown >= 0 ? frame_pose(shown) : -1));
    end

    // Pose frame 3's DEPTH packet comes 67 us after its binding point. The binding points that pass
    // meanwhile bind nothing, and the frames after it show their own pose frames again.
    "late_pose_recovery": begin
      int bound;
      int late_frame;
      int pose_next;
      realtime late_time;
      int recovered;
      int first_recovered;
      int expected;
      string miss;
      boot(128, 16, 640, 18, 20, 24'h2A6B9C);
      send_camera_frame(20);
      send_homography(0, pose_plane(0));
      wait_frames(1);
      config_write(CONTROL, 32'h1);
      port_stall_limit_ns = 4 * frame_ns;

      pose_next = 0;
      late_frame = -1;
      late_time = 0;
      for (int point = 0; point < 10; point++) begin
        wait_binding_point(bound);
        if (pose_next == 3 && late_frame < 0) begin
          late_frame = bound;
          #(67000.0);
          late_time = $realtime;
          note($sformatf("DEPTH of pose frame 3 (frame %0d) sent 67 us after its binding point", bound));
        end else begin
          pose_at_frame[bound] = pose_next;
        end
        send_depth(0);
        send_homography(pose_next + 1, pose_plane(pose_next + 1));
        pose_next++;
      end
      wait_frames(2);

      for (int f = 0; f < frame; f++) if (f >= late_frame - 4) note(frame_text(f));
      for (int f = 0; f < late_frame; f++)
        if (pose_at_frame[f] >= 0) require_image(f, pose_at_frame[f], "before the late packet");
      require(frame_image[late_frame] == 0,
              $sformatf("the frame of the late packet shows %0d image words", frame_image[late_frame]));
      recovered = 0;
      first_recovered = -1;
      expected = 0;
      miss = "";
      for (int f = late_frame + 1; f < frame; f++) begin
        if (pose_at_frame[f] < 0) continue;
        expected++;
        if (first_recovered < 0) first_recovered = f;
        if (frame_shows(f, pose_at_frame[f])) recovered++;
        else if (miss == "") miss = $sformatf(", first miss %s for pose frame %0d", frame_text(f), pose_at_frame[f]);
      end
      require(first_recovered >= 0 && first_recovered - late_frame <= 3,
              $sformatf("first frame bound after the late packet is frame %0d, the late frame is %0d", first_recovered,
                        late_frame));
      require(expected >= 5 && recovered == expected,
              $sformatf("%0d of %0d frames after the late packet show their own pose frame%s", recovered, expected,
                        miss));
      figure($sformatf("%0d of %0d frames after the late packet show their own pose frame, the first %0d frames after the late frame",
                       recovered, expected, first_recovered - late_frame));
    end

    // Pose frame 2's DEPTH packet comes only after its display frame has ended, so no span is shown
    // in that frame or in the next, which is not bound, and each must set ALL_LATE. A frame that
    // shows spans must not set it.
    "all_late_waiting": begin
      int bound;
      int waiting;
      int good;
      bit bound_flag;
      bit late_flag;
      bit all_late_flag;
      boot(128, 16, 640, 18, 20, 24'h2A6B9C);
      send_camera_frame(20);
      send_homography(0, pose_plane(0));
      wait_frames(1);
      config_write(CONTROL, 32'h1);
      port_stall_limit_ns = 4 * frame_ns;
      for (int n = 0; n < 2; n++) begin
        wait_binding_point(bound);
        pose_at_frame[bound] = n;
        send_depth(0);
        send_homography(n + 1, pose_plane(n + 1));
      end

      // Flags are cleared after the report of the frame before, ahead of the waiting frame's binding.
      wait_frame_start(bound);
      wait_line(1);
      config_write(FLAG_CLEAR, 32'hFF);
      wait_binding_point(waiting);
      send_homography(3, pose_plane(3));
      wait_frame_start(waiting + 1);
      wait_line(1);
      read_flag(BOUND, bound_flag);
      read_flag(LATE, late_flag);
      read_flag(ALL_LATE, all_late_flag);
      note($sformatf("after frame %0d without spans: BOUND %0b, LATE %0b, ALL_LATE %0b", waiting, bound_flag, late_flag,
                     all_late_flag));
      note(frame_text(waiting));
      require(frame_image[waiting] == 0 && frame_words[waiting] > 0,
              $sformatf("the frame waiting for its DEPTH packet shows %0d image words", frame_image[waiting]));
      require(all_late_flag == 1, "ALL_LATE not set by the frame in which no span was shown");
      figure($sformatf("frame without spans: BOUND %0b LATE %0b ALL_LATE %0b", bound_flag, late_flag, all_late_flag));

      // The next frame's binding point passed while span bounding waited, so that frame is not bound
      // and shows no span either.
      config_write(FLAG_CLEAR, 32'hFF);
      send_depth(0);
      wait_binding_point(good);
      pose_at_frame[good] = 3;
      send_depth(0);
      send_homography(4, pose_plane(4));
      wait_frame_start(good);
      wait_line(1);
      read_flag(ALL_LATE, all_late_flag);
      note($sformatf("after frame %0d, not bound: ALL_LATE %0b", waiting + 1, all_late_flag));
      require(frame_image[waiting + 1] == 0 && good == waiting + 2,
              $sformatf("frame %0d shows %0d image words and frame %0d is the next bound, frame %0d expected",
                        waiting + 1, frame_image[waiting + 1], good, waiting + 2));
      require(all_late_flag == 1, "ALL_LATE not set by the frame that its binding point did not bind");
      figure($sformatf("frame not bound: ALL_LATE %0b", all_late_flag));
      config_write(FLAG_CLEAR, 32'hFF);
      wait_frame_start(good + 1);
      wait_line(1);
      read_flag(BOUND, bound_flag);
      read_flag(LATE, late_flag);
      read_flag(ALL_LATE, all_late_flag);
      note($sformatf("after frame %0d: BOUND %0b, LATE %0b, ALL_LATE %0b", good, bound_flag, late_flag, all_late_flag));
      note(frame_text(good));
      require_image(good, 3, "frame after the late packet");
      require(all_late_flag == 0, $sformatf("ALL_LATE set after frame %0d, which showed %0d image words", good,
                                            frame_image[good]));
      figure($sformatf("frame with spans: ALL_LATE %0b, %0d image words", all_late_flag, frame_image[good]));
    end

    // Word 0 of every line is fill made by the lanes, and in the written frame whole lines from
    // line 16 on are fill made by the display. A FILL write in line 16 must show from the next frame
    // on, and never in the frame in which it was written.
    "fill_mid_frame": begin
      plane_t plane;
      int bound;
      int target;
      int written_line;
      logic [31:0] old_fill;
      logic [31:0] new_fill;
      int old_lines [3];
      int new_lines [3];
      int display_lines [2];
      boot(128, 32, 640, 34, 20, 24'h81E948);
      region_rows = 2;
      old_fill = fill_word(24'h81E948);
      new_fill = fill_word(24'h6D478E);
      fill_colours = '{old_fill, new_fill};
      plane = affine(1.0, 0.0, -24.0, 0.0, 0.0, 5.0);
      send_camera_frame(20);
      send_homography(0, plane);
      wait_frames(1);
      config_write(CONTROL, 32'h1);
      port_stall_limit_ns = 2 * frame_ns;
      // Region row 1's DEPTH packet of the written frame comes in line 20, so that the display
      // fills the lines from 16 on whose spans are late.
      target = frame + 4;
      fork
        for (int n = 0; ; n++) begin
          wait_binding_point(bound);
          if (bound == target) begin
            send_depth(0);
            send_homography(n + 1, plane);
            wait_frame_start(target);
            wait_line(20);
            send_depth(1);
          end else begin
            send_frame_depths();
            send_homography(n + 1, plane);
          end
        end
      join_none

      wait_frame_start(target);
      wait_line(16);
      repeat (40) @(negedge clk_pix_out);
      config_write(FILL, 32'h6D478E);
      written_line = raster_line();
      note($sformatf("FILL written in line %0d of frame %0d", written_line, target));
      wait_frame_start(target + 2);

      require(written_line == 16, $sformatf("FILL written in line %0d, line 16 intended", written_line));
      for (int k = 0; k < 3; k++) begin
        int f;
        f = target - 1 + k;
        old_lines[k] = 0;
        new_lines[k] = 0;
        for (int y = 0; y < 32; y++) begin
          if (line_first[f][y] === old_fill) old_lines[k]++;
          if (line_first[f][y] === new_fill) new_lines[k]++;
        end
        note($sformatf("%s, word 0 old in %0d and new in %0d lines", frame_text(f), old_lines[k], new_lines[k]));
        require(frame_image[f] > 0 && frame_mixed[f] == 0 && frame_other[f] == 0 && frame_offset[f] == 232,
                $sformatf("image shifted by 24 columns expected, %s", frame_text(f)));
      end
      display_lines = '{0, 0};
      foreach (lines[i])
        if (lines[i].frame == target && lines[i].uniform && lines[i].words == 64)
          display_lines[lines[i].first === new_fill]++;
      note($sformatf("frame %0d: %0d lines of display fill in the old and %0d in the new colour", target,
                     display_lines[0], display_lines[1]));
      require(display_lines[0] > 0 && display_lines[1] == 0,
              $sformatf("frame of the write: %0d lines of display fill in the old and %0d in the new colour, only old expected",
                        display_lines[0], display_lines[1]));
      require(old_lines[0] == 32 && frame_fill[target - 1][1] == 0,
              $sformatf("frame before the write: word 0 old in %0d of 32 lines, %0d words new", old_lines[0],
                        frame_fill[target - 1][1]));
      require(old_lines[1] == 32 && frame_fill[target][1] == 0,
              $sformatf("frame of the write: word 0 old in %0d of 32 lines, %0d words new", old_lines[1],
                        frame_fill[target][1]));
      require(new_lines[2] == 32 && frame_fill[target + 1][0] == 0,
              $sformatf("frame after the write: word 0 new in %0d of 32 lines, %0d words old", new_lines[2],
                        frame_fill[target + 1][0]));
      figure($sformatf("word 0 old/new: frame of the write %0d/%0d, next frame %0d/%0d", old_lines[1], new_lines[1],
                       old_lines[2], new_lines[2]));
    end

    // A core reset after a pixel reset must leave the reset raster alone. The first round has one
    // copy to the display since the core reset, the second round two.
    "core_reset_copy": begin
      logic [31:0] small_fill;
      int last;
      release_resets();
      config_packet('{ACTIVE, TOTAL, FILL}, '{32'h0010_0040, 32'h0012_01F8, 32'h00F3_4530});
      small_fill = fill_word(24'hF34530);
      fill_colours = '{small_fill, fill_word(24'h808010)};
      total_words = 252;
      total_lines = 18;
      wait_frames(3);
      last = lines.size() - 1;
      require(lines[last].words == 32 && lines[last].first === small_fill,
              $sformatf("64 x 16 raster not taken: line of %0d words, first %08h", lines[last].words,
                        lines[last].first));
      check_reset_raster("one copy");

      pixel_reset();
      #(2000.0);
      config_packet('{ACTIVE, TOTAL, FILL}, '{32'h0010_0040, 32'h0012_01F8, 32'h00F3_4530});
      wait_frames(2);
      config_write(FILL, 32'h2A6B9C);
      wait_frames(2);
      last = lines.size() - 1;
      require(lines[last].words == 32 && lines[last].first === fill_word(24'h2A6B9C),
              $sformatf("second copy not taken: line of %0d words, first %08h", lines[last].words, lines[last].first));
      check_reset_raster("two copies");
    end

    default: fail($sformatf("unknown scenario %s", scenario));
  endcase
endtask
