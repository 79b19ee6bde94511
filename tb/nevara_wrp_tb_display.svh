// EXPECTATION MODES
localparam int MODE_FILL = 0;     // every word is the fill colour
localparam int MODE_EXACT = 1;    // every span as the arithmetic gives it
localparam int MODE_LENIENT = 2;  // every span exact or all fill
localparam int MODE_STRUCT = 3;   // raster and flags only

string mode_names [4] = '{"fill", "exact", "exact or fill", "raster only"};

// CORE REGISTERS
// The values the bench has written, with the time each write took effect.
bit          core_enable = 0;
int          core_cam_rows = 1536;
logic [31:0] core_active = 32'h0780_0780;
logic [31:0] core_total = 32'h07D0_07D0;
logic [23:0] core_fill = 24'h80_80_10;
logic [8:0]  core_irq_mask = '0;
real         enable_change_time = -1.0e9;
bit          enable_fresh = 0;
int          enable_frames = 0;
int          enable_display_frame = -1;
real         core_reset_end_time = -1.0e9;

localparam int FLAG_PKT_ERR = 0;
localparam int FLAG_CAM_SHORT = 1;
localparam int FLAG_CAM_LONG = 2;
localparam int FLAG_CAM_ABORT = 3;
localparam int FLAG_CLAMP = 4;
localparam int FLAG_LATE = 5;
localparam int FLAG_ALL_LATE = 6;
localparam int FLAG_BOUND = 7;
localparam int FLAG_PERF = 8;

string flag_names [9] = '{"PKT_ERR", "CAM_SHORT", "CAM_LONG", "CAM_ABORT", "CLAMP", "LATE", "ALL_LATE", "BOUND", "PERF"};

// POSE SEQUENCE
// Display frame k after enable uses pose_sequence[k], or pose_default where none is given.
int pose_default = 0;
int pose_sequence [int];

function automatic int pose_for(int k);
  if (pose_sequence.exists(k)) return pose_sequence[k];
  return pose_default;
endfunction

// DISPLAY RASTER
int          raster_state = 0;        // 0 idle, 1 waiting for line 0, 2 following
bit          hunt_strict = 0;
int          ras_line = 0;
int          ras_word = 0;
longint      disp_pos = 0;
int          disp_frame = -1;
longint      frame_start_pos = 0;
bit          holding = 0;
logic [31:0] held_data = '0;
logic [31:0] span_buffer [32];
real         last_transfer_time = 0.0;

int          pix_active_width = 1920;
int          pix_active_lines = 1920;
int          pix_total_width = 2000;
int          pix_total_lines = 2000;
logic [23:0] pix_fill = 24'h80_80_10;
int          pix_rate_b = 0;
int          ready_percent = 100;

bit          pend_size = 0;
bit          pend_fill = 0;
bit          pend_rate = 0;
real         pend_size_time = 0.0;
real         pend_fill_time = 0.0;
real         pend_rate_time = 0.0;
logic [31:0] pend_active = '0;
logic [31:0] pend_total = '0;
logic [23:0] pend_fill_value = '0;
int          pend_rate_value = 0;

// Binding, vertical blank and camera starts closer than this are not judged.
real         bind_guard_ns = 1000.0;

// PER DISPLAY FRAME
int          frame_mode [16];
int          frame_pose [16];
int          frame_record [16];
int          frame_camera [16];
int          frame_pattern [16];
int          frame_cam_rows [16];
logic [23:0] frame_fill [16];
int          frame_exact [16];
int          frame_fills [16];
int          frame_other [16];
string       frame_note [16];
int          frame_override [int];
int          frame_need_fill [int];
int          frame_need_shown [int];
int          frame_max_fill [int];
int          frame_unbound [int];         // display frames whose binding point binds nothing
int          pose_frame_shift = 0;        // such frames since the last enable
int          last_bound_camera = -1;

// Rises of pose_irq, and their count at each binding.
int          irq_rises = 0;
int          binding_rises [int];

always @(posedge pose_irq) irq_rises++;

// Camera frames started since the bench began, and since the last core reset.
int          cam_started = 0;
int          cam_first_valid = 0;

function automatic logic [31:0] fill_word(logic [23:0] color);
  return {color[23:16], color[7:0], color[15:8], color[7:0]};
endfunction

function automatic int line_steps();
  return pix_total_width / 2;
endfunction

function automatic longint frame_steps();
  return longint'(pix_total_lines) * (pix_total_width / 2);
endfunction

// Raster position of line y (negative counts back into the frame before) of display frame m.
function automatic longint line_pos(int m, int y);
  return frame_start_pos + longint'(m - disp_frame) * frame_steps() + longint'(y) * line_steps();
endfunction

function automatic longint bind_pos(int m);
  return line_pos(m, -1);
endfunction

function automatic real pix_period();
  return pix_rate_b ? pix_b_period : pix_a_period;
endfunction

// Waiting processes poll on line_tick, which the raster fires at every line and a timer every
// 2 us. Conditions written as wait() would each be evaluated by the simulator at every edge.
event line_tick;

initial forever begin
  #2000.0;
  -> line_tick;
end

task automatic wait_pos(longint target);
  while (raster_state != 2 || disp_pos < target) begin
    if (raster_state == 2 && target - disp_pos <= line_steps()) @(negedge clk_cam);
    else @(line_tick);
  end
endtask

task automatic wait_line(int m, int y);
  wait_pos(line_pos(m, y));
endtask

// FRAME BINDING
function automatic void decide_binding(int d);
  int  slot;
  real now;
  int  newest;
  bit  unsure;
  int  k;

  slot = d & 15;
  now = $realtime;
  binding_rises[d] = irq_rises;
  frame_exact[slot] = 0;
  frame_fills[slot] = 0;
  frame_other[slot] = 0;
  frame_note[slot] = "";
  frame_pose[slot] = -1;
  frame_record[slot] = -1;
  frame_camera[slot] = -1;
  frame_pattern[slot] = 0;
  frame_fill[slot] = core_fill;
  frame_cam_rows[slot] = core_cam_rows;

  if (now - enable_change_time < bind_guard_ns) begin
    frame_mode[slot] = MODE_STRUCT;
    frame_note[slot] = "control written near the binding";
  end
  else if (!core_enable) begin
    frame_mode[slot] = MODE_FILL;
  end
  else if (frame_unbound.exists(d)) begin
    frame_mode[slot] = MODE_FILL;
    frame_note[slot] = "not bound, span bounding still at the previous frame";
    pose_frame_shift++;
  end
  else begin
    k = enable_fresh ? 0 : enable_frames + 1;
    if (enable_fresh) enable_display_frame = d;
    enable_fresh = 0;
    enable_frames = k;

    newest = -1;
    unsure = 0;
    for (int c = (cam_started > 8 ? cam_started - 8 : 0); c < cam_started; c++) begin
      if (c < cam_first_valid) continue;
      if (cam_tuser_time[c % CAM_RECORDS] <= now - bind_guard_ns) newest = c;
      else if (cam_tuser_time[c % CAM_RECORDS] <= now) unsure = 1;
    end
    frame_pose[slot] = pose_for(k);
    if (unsure) begin
      frame_mode[slot] = MODE_STRUCT;
      frame_note[slot] = "camera start near the binding";
    end
    else if (newest < 0) begin
      frame_mode[slot] = MODE_FILL;
      frame_note[slot] = "no camera frame";
    end
    else begin
      frame_mode[slot] = MODE_EXACT;
      frame_camera[slot] = newest;
      frame_record[slot] = newest % CAM_RECORDS;
      frame_pattern[slot] = cam_pattern[newest % CAM_RECORDS];
      if (newest == last_bound_camera) begin
        frame_mode[slot] = MODE_STRUCT;
        frame_note[slot] = "camera frame bound again, its first rows are overwritten";
      end
      else if (cam_rows_in[newest % CAM_RECORDS] - cam_lead_rows[newest % CAM_RECORDS] > 31) begin
        frame_mode[slot] = MODE_STRUCT;
        frame_note[slot] = "camera frame had more rows in than the ring holds before its binding";
      end
    end
    last_bound_camera = newest;
  end

  if (frame_override.exists(d)) begin
    if (frame_override[d] == MODE_STRUCT || frame_mode[slot] == MODE_EXACT) frame_mode[slot] = frame_override[d];
  end
  perf_arm();
endfunction

// The frame on which the bench starts following the raster was bound before it looked.
function automatic void first_followed_frame(int d);
  int slot;
  slot = d & 15;
  frame_mode[slot] = core_enable ? MODE_STRUCT : MODE_FILL;
  frame_exact[slot] = 0;
  frame_fills[slot] = 0;
  frame_other[slot] = 0;
  frame_pose[slot] = -1;
  frame_camera[slot] = -1;
  frame_note[slot] = "first frame followed";
endfunction

// VERTICAL BLANK
function automatic void vertical_blank();
  real now;
  now = $realtime;
  if (pend_fill && pend_fill_time < now - 100.0) begin
    pix_fill = pend_fill_value;
    pend_fill = 0;
  end
  if (pend_rate && pend_rate_time < now - 100.0) begin
    pix_rate_b = pend_rate_value;
    pend_rate = 0;
  end
  if (pend_size && pend_size_time < now - 100.0) begin
    pix_active_width = int'(pend_active[15:0]);
    pix_active_lines = int'(pend_active[31:16]);
    pix_total_width = int'(pend_total[15:0]);
    pix_total_lines = int'(pend_total[31:16]);
    pend_size = 0;
  end
endfunction

// SPAN CHECK
int cut_span_frame = -1;

function automatic bit cut_prefix(logic [31:0] fill_value, int from);
  if (from <= 0) return 0;
  for (int k = from; k < 32; k++) if (span_buffer[k] !== fill_value) return 0;
  return 1;
endfunction

task automatic check_span(int line, int span);
  int          slot;
  int          mode;
  bit          all_fill;
  bit          exact;
  int          differ;
  int          first_differ;
  logic [31:0] fill_value;
  int          geometry;
  int          line_words;

  slot = disp_frame & 15;
  mode = frame_mode[slot];
  fill_value = fill_word(pix_fill);
  all_fill = 1;
  for (int k = 0; k < 32; k++) if (span_buffer[k] !== fill_value) all_fill = 0;

  if (mode == MODE_STRUCT) begin
    if (all_fill) frame_fills[slot]++;
    else frame_other[slot]++;
    return;
  end
  if (mode == MODE_FILL) begin
    if (all_fill) begin
      frame_fills[slot]++;
      words_compared += 32;
    end
    else begin
      frame_other[slot]++;
      differ = -1;
      if (frame_pose[slot] >= 0 && frame_record[slot] >= 0) begin
        m_cam_rows = frame_cam_rows[slot];
        m_spans = pix_active_width / 64;
        m_fill = frame_fill[slot];
        m_pattern = frame_pattern[slot];
        m_record = frame_record[slot];
        model_span(geometry_slot(frame_pose[slot], pix_active_lines), span, line);
        differ = 0;
        for (int k = 0; k < 32; k++) if (span_buffer[k] !== model_words[k]) differ++;
      end
      fail($sformatf("display frame %0d line %0d span %0d: fill expected (%s), word 0 is %08h%s",
                     disp_frame, line, span, frame_note[slot], span_buffer[0],
                     differ < 0 ? "" : $sformatf(", %0d of 32 words differ from camera frame %0d", differ, frame_camera[slot])));
    end
    return;
  end

  m_cam_rows = frame_cam_rows[slot];
  m_spans = pix_active_width / 64;
  m_fill = frame_fill[slot];
  m_pattern = frame_pattern[slot];
  m_record = frame_record[slot];
  geometry = geometry_slot(frame_pose[slot], pix_active_lines);
  model_span(geometry, span, line);
  differ = 0;
  first_differ = -1;
  for (int k = 0; k < 32; k++) begin
    if (span_buffer[k] !== model_words[k]) begin
      differ++;
      if (first_differ < 0) first_differ = k;
    end
  end
  exact = differ == 0;
  if (exact) begin
    frame_exact[slot]++;
    words_compared += 32;
    line_words = pix_active_width / 2;
    if (frame_pose[slot] < CASE_COUNT && case_loaded[frame_pose[slot]] && frame_pattern[slot] == case_frame[frame_pose[slot]]
        && !cam_any_bad[frame_record[slot]] && cam_abort_row[frame_record[slot]] < 0 && frame_cam_rows[slot] == case_cam_rows[frame_pose[slot]]
        && frame_fill[slot] == case_fill[frame_pose[slot]] && {pix_active_lines[15:0], pix_active_width[15:0]} == case_active[frame_pose[slot]]) begin
      for (int k = 0; k < 32; k++) begin
        if (span_buffer[k] !== case_words[frame_pose[slot]][line * line_words + 32 * span + k])
          fail($sformatf("display frame %0d line %0d word %0d differs from %s", disp_frame, line, 32 * span + k, case_names[frame_pose[slot]]));
      end
      case_words_compared += 32;
    end
  end
  else if (all_fill && mode == MODE_LENIENT) begin
    frame_fills[slot]++;
    words_compared += 32;
  end
  else if (mode == MODE_LENIENT && disp_frame == cut_span_frame && cut_prefix(fill_value, first_differ)) begin
    // A core reset empties the display FIFO, so the span being shown at that moment ends in fill.
    cut_span_frame = -1;
    frame_fills[slot]++;
    words_compared += 32;
    $display("display frame %0d line %0d span %0d: %0d words shown, then fill after the core reset", disp_frame, line, span, first_differ);
  end
  else begin
    frame_other[slot]++;
    fail($sformatf("display frame %0d line %0d span %0d: %0d of 32 words differ, first word %0d is %08h, expected %08h (camera frame %0d, pattern %0d, pose %0d, %s)",
                   disp_frame, line, span, differ, first_differ, span_buffer[first_differ], model_words[first_differ],
                   frame_camera[slot], frame_pattern[slot], frame_pose[slot], mode_names[mode]));
  end
endtask

// FRAME LOG
// What each followed display frame showed, kept for the runs' checks.
int frame_log_mode [int];
int frame_log_exact [int];
int frame_log_fill [int];
bit frame_log_again [int];

function automatic void log_frame(int d);
  frame_log_again[d] = frame_note[d & 15] == "camera frame bound again, its first rows are overwritten";
  frame_log_mode[d] = frame_mode[d & 15];
  frame_log_exact[d] = frame_exact[d & 15];
  frame_log_fill[d] = frame_fills[d & 15];
endfunction

task automatic end_of_frame();
  int  slot;
  int  spans;
  slot = disp_frame & 15;
  spans = frame_exact[slot] + frame_fills[slot] + frame_other[slot];
  $display("display frame %0d: %s, camera frame %0d, pose %0d: %0d spans exact, %0d fill, %0d other%s%s",
           disp_frame, mode_names[frame_mode[slot]], frame_camera[slot], frame_pose[slot],
           frame_exact[slot], frame_fills[slot], frame_other[slot],
           frame_note[slot] == "" ? "" : ", ", frame_note[slot]);
  if (frame_need_fill.exists(disp_frame) && frame_fills[slot] < frame_need_fill[disp_frame])
    fail($sformatf("display frame %0d shows %0d fill spans, at least %0d expected", disp_frame, frame_fills[slot], frame_need_fill[disp_frame]));
  if (frame_max_fill.exists(disp_frame) && frame_fills[slot] > frame_max_fill[disp_frame])
    fail($sformatf("display frame %0d shows %0d fill spans, at most %0d expected", disp_frame, frame_fills[slot], frame_max_fill[disp_frame]));
  if (frame_need_shown.exists(disp_frame) && frame_exact[slot] + frame_other[slot] < frame_need_shown[disp_frame])
    fail($sformatf("display frame %0d shows %0d spans that are not fill, at least %0d expected", disp_frame,
                   frame_exact[slot] + frame_other[slot], frame_need_shown[disp_frame]));
  log_frame(disp_frame);
endtask

// RASTER STEP
function automatic void advance();
  ras_word++;
  disp_pos++;
  if (ras_word == pix_total_width / 2) begin
    ras_word = 0;
    ras_line++;
    new_line = 1;
    if (ras_line == pix_total_lines) begin
      ras_line = 0;
      disp_frame++;
      frame_start_pos = disp_pos;
    end
  end
  if (ras_word == 0 && ras_line == pix_total_lines - 1) decide_binding(disp_frame + 1);
  if (ras_word == 0 && ras_line == pix_active_lines) vertical_blank();
endfunction

bit new_line = 0;

// Planned holds of disp_tready, each at a word time of a display frame.
int  stall_frame = -1;
int  stall_lines [$];
int  stall_word = 0;
real stall_ns = 0.0;
real stall_until = 0.0;
int  stalls_done = 0;
int  stall_done_lines [$];

task automatic display_step();
  bit active;
  bit ready;

  active = ras_line < pix_active_lines && ras_word < pix_active_width / 2;
  ready = ready_percent >= 100 || random_below(100) < ready_percent;
  if ($realtime < stall_until) ready = 0;
  else if (active && disp_frame == stall_frame && ras_word == stall_word) begin
    foreach (stall_lines[i]) begin
      if (stall_lines[i] == ras_line) begin
        stall_lines.delete(i);
        stall_until = $realtime + stall_ns;
        stalls_done++;
        ready = 0;
        break;
      end
    end
  end
  disp_tready = ready;
  if (active) begin
    if (disp_tvalid !== 1'b1) fail($sformatf("disp_tvalid low in active time, line %0d word %0d of display frame %0d", ras_line, ras_word, disp_frame));
    if (disp_tuser !== (ras_line == 0 && ras_word == 0)) fail($sformatf("disp_tuser is %b at line %0d word %0d", disp_tuser, ras_line, ras_word));
    if (disp_tlast !== (ras_word == pix_active_width / 2 - 1)) fail($sformatf("disp_tlast is %b at line %0d word %0d", disp_tlast, ras_line, ras_word));
    if (holding && disp_tdata !== held_data) fail($sformatf("disp_tdata changed while held, line %0d word %0d", ras_line, ras_word));
    if (ready) begin
      span_buffer[ras_word & 31] = disp_tdata;
      last_transfer_time = $realtime;
      holding = 0;
      if ((ras_word & 31) == 31) check_span(ras_line, ras_word >> 5);
      if (ras_line == pix_active_lines - 1 && ras_word == pix_active_width / 2 - 1) end_of_frame();
      advance();
    end
    else begin
      holding = 1;
      held_data = disp_tdata;
    end
  end
  else begin
    if (disp_tvalid !== 1'b0) fail($sformatf("disp_tvalid high in blank, line %0d word %0d of display frame %0d", ras_line, ras_word, disp_frame));
    holding = 0;
    advance();
  end
endtask

initial begin
  forever begin
    wait (raster_state != 0);
    @(negedge clk_pix_out);
    if (raster_state == 1) begin
      if (disp_tvalid === 1'b1 && disp_tuser === 1'b1) begin
        raster_state = 2;
        ras_line = 0;
        ras_word = 0;
        holding = 0;
        disp_frame++;
        frame_start_pos = disp_pos;
        last_transfer_time = $realtime;
        first_followed_frame(disp_frame);
        display_step();
      end
      else if (disp_tvalid === 1'b1 && hunt_strict) begin
        fail("first display word after the pixel reset is not line 0");
        hunt_strict = 0;
      end
    end
    else if (raster_state == 2) display_step();
    if (new_line) begin
      new_line = 0;
      -> line_tick;
    end
  end
end

// Display words must keep coming once the raster is followed.
initial begin
  forever begin
    #5000.0;
    if (raster_state == 2 && $realtime - last_transfer_time > 300000.0) begin
      fail("no display word accepted for 300 us");
      last_transfer_time = $realtime;
    end
  end
end

// PIXEL CLOCK PULSES
bit  pulse_check = 0;
real last_rise = -1.0;
real last_fall = -1.0;
real shortest_high = 1.0e9;
real shortest_low = 1.0e9;
real pix_out_period = 0.0;
int  short_pulses = 0;
longint pulses_measured = 0;

always @(posedge clk_pix_out) begin
  if (pulse_check && last_fall >= 0.0) begin
    if ($realtime - last_fall < shortest_low) shortest_low = $realtime - last_fall;
    if ($realtime - last_fall < 2.08 - 1.0e-6) begin
      short_pulses++;
      fail($sformatf("clk_pix_out low for %0.4f ns", $realtime - last_fall));
    end
    pulses_measured++;
  end
  if (last_rise >= 0.0) pix_out_period = $realtime - last_rise;
  last_rise = $realtime;
end

always @(negedge clk_pix_out) begin
  if (pulse_check && last_rise >= 0.0) begin
    if ($realtime - last_rise < shortest_high) shortest_high = $realtime - last_rise;
    if ($realtime - last_rise < 2.08 - 1.0e-6) begin
      short_pulses++;
      fail($sformatf("clk_pix_out high for %0.4f ns", $realtime - last_rise));
    end
    pulses_measured++;
  end
  last_fall = $realtime;
end

// Rises of clk_pix_out, kept while record_pix_out is set.
bit  record_pix_out = 0;
real pix_out_rises [$];

always @(posedge clk_pix_out) if (record_pix_out) pix_out_rises.push_back($realtime);

// Mean period of clk_pix_out over eight cycles.
task automatic measure_pix_out(output real period);
  real start;
  @(posedge clk_pix_out);
  start = $realtime;
  repeat (8) @(posedge clk_pix_out);
  period = ($realtime - start) / 8.0;
endtask

task automatic expect_pix_rate(int rate_b, string what);
  real period;
  real expected;
  measure_pix_out(period);
  expected = rate_b ? pix_b_period : pix_a_period;
  if (period < expected * 0.99 || period > expected * 1.01)
    fail($sformatf("%s: clk_pix_out period %0.4f ns, %0.4f ns expected", what, period, expected));
  else pass_check($sformatf("%s: clk_pix_out period %0.4f ns", what, period));
endtask

// PERF EVENTS
// The first three events after a binding come from the first 48 words of the frame, written while
// the display FIFO (64 words) still has room. Events 0 and 1 lie inside span 0, events 1 and 2
// take in the change from span 0 to span 1.
bit     perf_enabled = 0;
bit     perf_armed = 0;
int     perf_count = 0;
real    perf_times [4];
int     perf_first_worst = 0;
int     perf_pair_worst = 0;
int     perf_frames = 0;

function automatic void perf_arm();
  if (!perf_enabled) return;
  perf_armed = 1;
  perf_count = 0;
endfunction

always @(posedge pose_irq) begin
  if (perf_armed) begin
    perf_times[perf_count] = $realtime;
    perf_count++;
    if (perf_count == 3) begin
      int first_cycles;
      int pair_cycles;
      perf_armed = 0;
      first_cycles = int'((perf_times[1] - perf_times[0]) / core_period + 0.5);
      pair_cycles = int'((perf_times[2] - perf_times[0]) / core_period + 0.5);
      if (first_cycles > perf_first_worst) perf_first_worst = first_cycles;
      if (pair_cycles > perf_pair_worst) perf_pair_worst = pair_cycles;
      $display("PERF events of display frame %0d: 16 words in %0d core cycles, 32 words across a span boundary in %0d",
               disp_frame + 1, first_cycles, pair_cycles);
      perf_frames++;
    end
  end
end
