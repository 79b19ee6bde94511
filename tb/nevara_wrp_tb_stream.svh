// REGISTER ADDRESSES
localparam int REG_CONTROL = 0;
localparam int REG_CAM_ROWS = 1;
localparam int REG_ACTIVE = 2;
localparam int REG_TOTAL = 3;
localparam int REG_FILL = 4;
localparam int REG_IRQ_MASK = 5;
localparam int REG_FLAG_CLEAR = 6;
localparam int REG_PERF_WORDS = 7;

localparam logic [7:0] TYPE_HOMOGRAPHY = 8'h01;
localparam logic [7:0] TYPE_DEPTH = 8'h02;
localparam logic [7:0] TYPE_CONFIG = 8'h03;

// POSE PORT
bit  pose_busy = 0;
int  pose_gap_percent = 0;
real pose_accept_time = 0.0;
int  pose_hold_limit = 400000;
int  pose_body_waits = 0;        // cycles in which a body beat of the last packet waited

task automatic pose_acquire();
  while (pose_busy) @(negedge clk_core);
  pose_busy = 1;
endtask

task automatic pose_release();
  pose_busy = 0;
endtask

// Sends one packet and returns when its last beat is accepted. Beats are driven at the falling
// edge. pose_tready comes from a flop, so its value there is the one the next rising edge uses.
task automatic pose_send(input logic [63:0] beats [$], output bit sent);
  int index;
  int held;

  sent = 0;
  pose_acquire();
  index = 0;
  held = 0;
  pose_body_waits = 0;
  @(negedge clk_core);
  while (index < beats.size()) begin
    if (pose_gap_percent > 0 && random_below(100) < pose_gap_percent) begin
      pose_tvalid = 0;
      pose_tlast = 0;
      @(negedge clk_core);
      continue;
    end
    pose_tdata = beats[index];
    pose_tvalid = 1;
    pose_tlast = index == beats.size() - 1;
    if (pose_tready === 1'b1) begin
      index++;
      if (index == beats.size()) begin
        pose_accept_time = $realtime;
        sent = 1;
      end
      held = 0;
    end
    else begin
      if (index > 0) pose_body_waits++;
      if (++held > pose_hold_limit) begin
        fail($sformatf("pose_tready low for %0d cycles with packet type %02h waiting", held, beats[0][63:56]));
        break;
      end
    end
    @(negedge clk_core);
  end
  pose_tvalid = 0;
  pose_tlast = 0;
  pose_tdata = 64'h0;
  pose_release();
endtask

function automatic logic [63:0] packet_header(logic [7:0] kind, int field);
  return {kind, 56'(field)};
endfunction

function automatic logic [63:0] config_beat(int address, logic [31:0] value);
  return {16'h0, 16'(address), value};
endfunction

// Bench copy of what a CONFIG write does once accepted.
function automatic void note_config(int address, logic [31:0] value, real when);
  case (address)
    REG_CONTROL: begin
      if (value[0] != core_enable) begin
        enable_change_time = when;
        if (value[0]) enable_fresh = 1;
      end
      core_enable = value[0];
      pend_rate = 1;
      pend_rate_value = int'(value[1]);
      pend_rate_time = when;
    end
    REG_CAM_ROWS: if (!core_enable) core_cam_rows = int'(value[10:0]);
    REG_ACTIVE, REG_TOTAL: begin
      if (!core_enable) begin
        if (address == REG_ACTIVE) core_active = value;
        else core_total = value;
        pend_size = 1;
        pend_active = core_active;
        pend_total = core_total;
        pend_size_time = when;
      end
    end
    REG_FILL: begin
      core_fill = value[23:0];
      pend_fill = 1;
      pend_fill_value = value[23:0];
      pend_fill_time = when;
    end
    REG_IRQ_MASK: core_irq_mask = value[8:0];
    default: ;
  endcase
endfunction

task automatic config_writes(input int addresses [$], input logic [31:0] values [$]);
  logic [63:0] beats [$];
  bit          sent;
  beats.push_back(packet_header(TYPE_CONFIG, 0));
  foreach (addresses[i]) beats.push_back(config_beat(addresses[i], values[i]));
  pose_send(beats, sent);
  if (sent) foreach (addresses[i]) note_config(addresses[i], values[i], pose_accept_time);
endtask

task automatic config_write(int address, logic [31:0] value);
  int          addresses [$];
  logic [31:0] values [$];
  addresses.push_back(address);
  values.push_back(value);
  config_writes(addresses, values);
endtask

task automatic send_homography(int set, int pose);
  logic [63:0] beats [$];
  bit          sent;
  beats.push_back(packet_header(TYPE_HOMOGRAPHY, set));
  for (int k = 0; k < 9; k++) beats.push_back({pose_near[pose][k], pose_far[pose][k]});
  pose_send(beats, sent);
endtask

task automatic send_depth(int region_row, int pose);
  logic [63:0] beats [$];
  bit          sent;
  int          spans;
  spans = int'(core_active[15:0]) / 64;
  beats.push_back(packet_header(TYPE_DEPTH, region_row));
  for (int s = 0; s < spans; s++) beats.push_back({32'h0, pose_depth[pose][region_row * spans + s]});
  pose_send(beats, sent);
endtask

// FLAGS
// A flag is read by letting it alone drive pose_irq for a moment.
task automatic read_flag(int flag, output bit value);
  logic [8:0] saved;
  saved = core_irq_mask;
  config_write(REG_IRQ_MASK, 32'(1) << flag);
  repeat (12) @(negedge clk_core);
  value = pose_irq;
  config_write(REG_IRQ_MASK, 32'(saved));
endtask

task automatic expect_flag(int flag, bit expected, string what);
  bit value;
  read_flag(flag, value);
  if (value !== expected) fail($sformatf("flag %s is %0d, %0d expected: %s", flag_names[flag], value, expected, what));
  else pass_check($sformatf("flag %s is %0d: %s", flag_names[flag], value, what));
endtask

task automatic clear_flags(logic [8:0] flags);
  config_write(REG_FLAG_CLEAR, 32'(flags));
endtask

// POSE STREAM
// Packets for display frame k+1 go out during frame k, at lines where the port should take them,
// so that configuration writes in between are not held behind them.
int pose_generation = 0;
int pose_late_frame = -1;
int pose_late_line = 0;

function automatic int region_rows_now();
  return int'(core_active[31:16]) / 16;
endfunction

task automatic pose_stream(int generation);
  int k;
  int first;
  int region_rows;
  int homography_line;

  while (enable_display_frame < 0 || enable_fresh) begin
    @(line_tick);
    if (pose_generation != generation) return;
  end
  first = enable_display_frame;
  region_rows = region_rows_now();
  homography_line = region_rows > 1 ? 16 * (region_rows - 1) + 4 : int'(core_active[31:16]) / 2;
  k = 0;
  forever begin
    for (int r = 1; r < region_rows; r++) begin
      wait_line(first + k + pose_frame_shift, 16 * (r - 1) + 1);
      if (pose_generation != generation) return;
      send_depth(r, pose_for(k));
    end
    if (pose_late_frame == k + 1) wait_line(first + k + pose_frame_shift + 1, pose_late_line);
    else wait_line(first + k + pose_frame_shift, homography_line);
    if (pose_generation != generation) return;
    send_homography((k + 1) % 2, pose_for(k + 1));
    send_depth(0, pose_for(k + 1));
    k++;
  end
endtask

// Enable at the current raster line, with frame 0's homography and first depth row behind it.
task automatic enable_display(int rate_b);
  pose_generation++;
  pose_frame_shift = 0;
  config_write(REG_CONTROL, 32'(1 + 2 * rate_b));
  send_homography(0, pose_for(0));
  send_depth(0, pose_for(0));
  fork
    pose_stream(pose_generation);
  join_none
endtask

// Packets for the next frame may be held by the port until that frame is bound, so the display
// is disabled only early in a frame, between the stream's depth and homography packets.
task automatic disable_display(int rate_b);
  if (raster_state == 2 && core_enable) begin
    while (!(ras_line >= 4 && ras_line <= 12)) @(line_tick);
    while (pose_busy) @(negedge clk_core);
  end
  pose_generation++;
  if (raster_state == 2 && frame_mode[disp_frame & 15] == MODE_EXACT) frame_mode[disp_frame & 15] = MODE_LENIENT;
  config_write(REG_CONTROL, 32'(2 * rate_b));
  enable_display_frame = -1;
endtask

// CAMERA PORT
localparam int CAM_PACED = 0;     // rows a few ahead of what the display needs
localparam int CAM_FULL = 1;      // rows as fast as the ring takes them
localparam int CAM_LATENCY = 2;   // each line's last row ends just before its spans are due

int  cam_mode = CAM_PACED;
int  camera_rows = 40;            // rows the camera sends in a frame, whatever CAM_ROWS holds
int  cam_lead = 4;
int  cam_pre_cap = 24;
int  cam_gap_percent = 0;
int  cam_generation = 0;
bit  cam_restart = 0;

// One-shot events, taken by the next camera frame that starts.
int  event_short_row = -1;
int  event_short_beats = 200;
int  event_long_row = -1;
bit  event_long_open = 0;         // no tlast, the next start of frame ends the row
int  event_cut_row = -1;
int  event_cut_beat = 0;
int  event_reset_row = -1;
int  event_reset_beat = 0;
bit  event_reset_resume = 0;
bit  event_extra_row = 0;
int  event_stall_row = -1;
int  event_stall_beat = 0;
int  event_stall_until = -1;
int  event_pre_rows = -1;
int  event_lead_rows = 0;         // rows of one beat, sent at once, ahead of the frame's picture
int  event_rows = 0;              // rows of the frame, where not camera_rows
bit  event_skip = 0;
int  event_mode = -1;
int  event_need_fill = 0;
int  event_need_shown = 0;
int  event_next_mode = -1;
int  event_next_need_shown = 0;
bit  event_next_unbound = 0;
int  event_frames [$];
int  cam_processes = 0;
bit  trace_camera = 0;
int  cam_last_target = -1;

// Latency cases seen by the camera in CAM_LATENCY mode.
int  latency_cases = 0;
int  latency_measured = 0;
int  latency_worst_cycles = 0;
bit  latency_waiting = 0;
real latency_start = 0.0;

// In this display frame one line from the middle on gets its last row six words into the line
// instead of 80 words before it.
int  latency_late_frame = -1;
int  latency_late_line = -1;

longint row_start [MAX_CAM_ROWS];
bit     row_critical [MAX_CAM_ROWS];
int     row_line [MAX_CAM_ROWS];
longint plan_tuser = 0;

function automatic longint steps_for(real nanoseconds);
  return longint'(nanoseconds / pix_period()) + 1;
endfunction

// A row of one beat, which the block pads, takes about this long on the camera port.
localparam real LEAD_ROW_NS = 150.0;

// Start position of every row of a camera frame meant for display frame m.
function automatic void plan_frame(int m, int pose, int pre_forced, int lead_rows, int frame_rows);
  int     next_pose;
  int     next_pre;
  int     lines;
  int     rows;
  int     most;
  int     pre;
  int     target;
  int     y;
  longint per_row;
  longint guard;
  longint binding;
  longint planned;
  longint deadline;
  longint per_lead_row;
  longint next_lead;

  lines = pix_active_lines;
  rows = frame_rows;
  m_cam_rows = core_cam_rows;
  m_spans = pix_active_width / 64;
  if (m == latency_late_frame) latency_late_line = -1;

  // The next frame's rows before its binding bound this frame's end.
  next_pose = enable_display_frame >= 0 && m + 1 >= enable_display_frame ? pose_for(m + 1 - enable_display_frame) : pose_default;
  model_needs(next_pose, lines);
  next_pre = cam_mode == CAM_LATENCY ? need_last[0] : need_last[lines > 1 ? 1 : 0] + 1 + cam_lead - event_lead_rows;
  if (next_pre > cam_pre_cap) next_pre = cam_pre_cap;
  if (next_pre < 0) next_pre = 0;
  if (event_pre_rows >= 0) next_pre = event_pre_rows;

  model_needs(pose, lines);
  most = -1;
  for (int i = 0; i < lines; i++) if (need_last[i] > most) most = need_last[i];

  per_row = steps_for(384.0 * cam_period * 100.0 / (100.0 - cam_gap_percent)) + 12;
  per_lead_row = steps_for(LEAD_ROW_NS);
  next_lead = longint'(event_lead_rows) * per_lead_row;
  guard = steps_for(bind_guard_ns * 1.5);
  binding = bind_pos(m);

  pre = need_last[lines > 1 ? 1 : 0] + 1 + cam_lead - lead_rows;
  if (pre > cam_pre_cap) pre = cam_pre_cap;
  if (pre < 0) pre = 0;
  if (pre_forced >= 0) pre = pre_forced;
  if (cam_mode == CAM_LATENCY) pre = need_last[0];
  plan_tuser = binding - guard - longint'(pre) * per_row - longint'(lead_rows) * per_lead_row;

  // Rows of one beat can push the start of frame back past the binding before this frame's, so
  // fewer rows go before the binding then.
  while (lead_rows > 0 && pre > 0 && plan_tuser < bind_pos(m - 1) + guard) begin
    pre--;
    plan_tuser += per_row;
  end

  for (int r = 0; r < rows; r++) begin
    row_critical[r] = 0;
    row_line[r] = lines;
    for (int i = lines - 1; i >= 0; i--) if (need_last[i] >= r) row_line[r] = i;
    if (r < lead_rows + pre) planned = plan_tuser;
    else if (cam_mode == CAM_FULL) planned = plan_tuser;
    else if (cam_mode == CAM_LATENCY) begin
      planned = plan_tuser;
      y = row_line[r];
      if (y < lines && need_last[y] == r && (y == 0 || need_last[y - 1] < r)) begin
        row_critical[r] = 1;
        planned = line_pos(m, y - 1) + 80 - steps_for(384.0 * cam_period) - 3;
        if (m == latency_late_frame && latency_late_line < 0 && y >= lines / 2 && y + 1 < lines && need_last[y + 1] == r) begin
          latency_late_line = y;
          planned = line_pos(m, y) + 6 - steps_for(384.0 * cam_period) - 3;
        end
      end
    end
    else begin
      target = r - cam_lead;
      if (target > most) planned = plan_tuser;
      else begin
        y = 0;
        while (y < lines - 1 && need_last[y] < target) y++;
        planned = line_pos(m, y - 2);
      end
    end
    // Every row must still leave time for the rows after it before the next frame starts, and
    // rows past the cap wait for the binding, so that an unbound frame never fills the ring.
    deadline = bind_pos(m + 1) - guard - longint'(next_pre) * per_row - next_lead - longint'(rows - r) * per_row;
    if (planned > deadline) planned = deadline;
    if (r - lead_rows >= (lead_rows > 0 ? pre : pre_forced >= 0 ? pre_forced : cam_pre_cap) && planned < binding + guard) planned = binding + guard;
    if (planned < plan_tuser) planned = plan_tuser;
    row_start[r] = planned;
  end
endfunction

// Drives one beat and returns at the falling edge after it was accepted, or at once when a reset
// asks the camera to start over.
task automatic cam_send_beat(logic [63:0] data, bit first, bit last, int record, output bit restarted);
  restarted = 0;
  forever begin
    if (cam_restart) begin
      restarted = 1;
      return;
    end
    if (cam_gap_percent > 0 && random_below(100) < cam_gap_percent) begin
      cam_tvalid = 0;
      cam_tuser = 0;
      cam_tlast = 0;
      @(negedge clk_cam);
      continue;
    end
    cam_tdata = data;
    cam_tvalid = 1;
    cam_tuser = first;
    cam_tlast = last;
    if (cam_tready === 1'b1) begin
      if (first) begin
        cam_tuser_time[record] = $realtime;
        cam_started++;
      end
      @(negedge clk_cam);
      return;
    end
    @(negedge clk_cam);
  end
endtask

task automatic cam_idle();
  cam_tvalid = 0;
  cam_tuser = 0;
  cam_tlast = 0;
endtask

// Camera reset with a beat presented at the reset edge. Returns at the falling edge after release.
task automatic camera_reset_pulse(int cycles);
  int high_edges;
  rst_cam_n = 0;
  high_edges = 0;
  for (int i = 0; i < cycles; i++) begin
    if (cam_tready === 1'b1) begin
      high_edges++;
      if (i >= 3) fail($sformatf("cam_tready high %0d camera cycles into the camera reset", i));
    end
    @(negedge clk_cam);
  end
  rst_cam_n = 1;
  $display("camera reset: cam_tready was high at %0d of the first camera edges after the reset edge", high_edges);
endtask

// One camera frame. Sets start_now when the frame was cut and the next one must start at once.
task automatic camera_frame(int generation, inout bit start_now);
  int          record;
  int          pattern;
  int          m;
  int          pose;
  int          rows;
  int          beats;
  int          short_row;
  int          short_beats;
  int          long_row;
  bit          long_open;
  int          cut_row;
  int          cut_beat;
  int          reset_row;
  int          reset_beat;
  bit          reset_resume;
  bit          extra_row;
  int          stall_row;
  int          stall_beat;
  int          pre_rows;
  int          lead_rows;
  int          frame_rows;
  bit          skip;
  int          stall_until;
  int          mode;
  int          need_fill;
  int          need_shown;
  int          next_mode;
  int          next_need_shown;
  bit          next_unbound;
  bit          marked;
  bit          restarted;
  bit          first;
  bit          last;
  longint      critical_line_pos;

  short_row = event_short_row;
  short_beats = event_short_beats;
  long_row = event_long_row;
  long_open = event_long_open;
  cut_row = event_cut_row;
  cut_beat = event_cut_beat;
  reset_row = event_reset_row;
  reset_beat = event_reset_beat;
  reset_resume = event_reset_resume;
  extra_row = event_extra_row;
  stall_row = event_stall_row;
  stall_beat = event_stall_beat;
  pre_rows = event_pre_rows;
  lead_rows = event_lead_rows;
  frame_rows = event_rows > 0 ? event_rows : camera_rows;
  stall_until = event_stall_until;
  skip = event_skip;
  mode = event_mode;
  need_fill = event_need_fill;
  need_shown = event_need_shown;
  next_mode = event_next_mode;
  next_need_shown = event_next_need_shown;
  next_unbound = event_next_unbound;
  marked = short_row >= 0 || long_row >= 0 || cut_row >= 0 || reset_row >= 0 || extra_row || stall_row >= 0
           || pre_rows >= 0 || lead_rows > 0 || skip || mode >= 0 || next_mode >= 0 || next_unbound;
  event_short_row = -1;
  event_long_row = -1;
  event_long_open = 0;
  event_cut_row = -1;
  event_reset_row = -1;
  event_reset_resume = 0;
  event_extra_row = 0;
  event_stall_row = -1;
  event_pre_rows = -1;
  event_lead_rows = 0;
  event_rows = 0;
  event_stall_until = -1;
  event_skip = 0;
  event_mode = -1;
  event_need_fill = 0;
  event_need_shown = 0;
  event_next_mode = -1;
  event_next_need_shown = 0;
  event_next_unbound = 0;

  while (raster_state != 2) @(line_tick);
  m = disp_frame + 1;
  if (start_now && disp_pos > bind_pos(m) - steps_for(bind_guard_ns * 1.5)) m++;
  pose = enable_display_frame >= 0 && m >= enable_display_frame ? pose_for(m - enable_display_frame - pose_frame_shift) : pose_default;
  plan_frame(m, pose, pre_rows, lead_rows, frame_rows);
  if (!start_now && plan_tuser < disp_pos) begin
    m++;
    pose = enable_display_frame >= 0 && m >= enable_display_frame ? pose_for(m - enable_display_frame - pose_frame_shift) : pose_default;
    plan_frame(m, pose, pre_rows, lead_rows, frame_rows);
  end
  cam_last_target = m;
  if (marked) begin
    if (mode >= 0) frame_override[m] = mode;
    if (need_fill > 0) frame_need_fill[m] = need_fill;
    if (need_shown > 0) frame_need_shown[m] = need_shown;
    if (next_mode >= 0) frame_override[m + 1] = next_mode;
    if (next_need_shown > 0) frame_need_shown[m + 1] = next_need_shown;
    if (next_unbound) frame_unbound[m + 1] = 1;
    event_frames.push_back(m);
    $display("camera: events taken by the camera frame for display frame %0d", m);
  end
  if (skip) begin
    $display("camera: no frame for display frame %0d", m);
    camera_wait_pos(bind_pos(m) + steps_for(bind_guard_ns * 2.0), generation);
    start_now = 0;
    return;
  end

  record = cam_started % CAM_RECORDS;
  pattern = cam_started;
  $display("camera: frame %0d for display frame %0d, planned at display frame %0d line %0d", pattern, m,
           disp_frame, ras_line);
  cam_pattern[record] = pattern;
  cam_abort_row[record] = -1;
  cam_tuser_time[record] = 1.0e18;
  cam_rows_in[record] = 0;
  cam_lead_rows[record] = lead_rows;
  for (int r = 0; r < MAX_CAM_ROWS; r++) cam_bad[record][r] = r < lead_rows;
  cam_any_bad[record] = lead_rows > 0;
  rows = frame_rows;

  if (!start_now) begin
    cam_idle();
    camera_wait_pos(plan_tuser, generation);
    @(negedge clk_cam);
  end
  start_now = 0;

  for (int r = 0; r < rows + (extra_row ? 1 : 0); r++) begin
    if (r > 0 && r < rows && disp_pos < row_start[r]) begin
      cam_idle();
      camera_wait_pos(row_start[r], generation);
      @(negedge clk_cam);
    end
    if (cam_generation != generation) begin
      cam_idle();
      return;
    end
    beats = 384;
    if (r == short_row) begin
      beats = short_beats;
      cam_bad[record][r] = 1;
      cam_any_bad[record] = 1;
    end
    if (r == long_row) beats = 400;
    if (r < lead_rows) beats = 1;
    critical_line_pos = r < rows && row_critical[r] && row_line[r] >= 1 ? line_pos(m, row_line[r] - 1) : -1;
    if (trace_camera)
      $display("camera: frame %0d row %0d starts at display frame %0d line %0d word %0d (planned %0d steps from line 0 of frame %0d)%s",
               pattern, r, disp_frame, ras_line, ras_word, r < rows ? row_start[r] - line_pos(m, 0) : 0, m, critical_line_pos >= 0 ? ", last row of a line" : "");

    for (int b = 0; b < beats; b++) begin
      if (r == stall_row && b == stall_beat) begin
        cam_idle();
        $display("camera: frame %0d stops at row %0d beat %0d", pattern, r, b);
        if (stall_until >= 0) camera_wait_pos(line_pos(m, stall_until), generation);
        @(negedge clk_cam);
      end
      if ((r == cut_row && b == cut_beat) || (r == reset_row && b == reset_beat)) begin
        // The next frame must start after this one is bound, or the display would bind it instead.
        if (disp_pos < bind_pos(m) + steps_for(bind_guard_ns * 1.5)) begin
          cam_idle();
          camera_wait_pos(bind_pos(m) + steps_for(bind_guard_ns * 1.5), generation);
          @(negedge clk_cam);
        end
      end
      if (r == cut_row && b == cut_beat) begin
        cam_abort_row[record] = r;
        start_now = 1;
        $display("camera: frame %0d cut at row %0d beat %0d by the next start of frame", pattern, r, b);
        return;
      end
      first = r == 0 && b == 0;
      last = b == beats - 1 && !(r == long_row && long_open);
      if (r == reset_row && b == reset_beat) begin
        cam_tdata = pattern_beat(pattern, r, b);
        cam_tvalid = 1;
        cam_tuser = first;
        cam_tlast = last;
        cam_abort_row[record] = r;
        camera_reset_pulse(16);
        if (reset_resume) begin
          for (int rest = b + 1; rest < 384; rest++) begin
            cam_send_beat(pattern_beat(pattern, r, rest), 0, rest == 383, record, restarted);
            if (restarted) break;
          end
        end
        $display("camera: frame %0d reset at row %0d beat %0d", pattern, r, b);
        start_now = 1;
        return;
      end
      cam_send_beat(pattern_beat(pattern, r, b), first, last, record, restarted);
      if (restarted) begin
        cam_restart = 0;
        start_now = 1;
        $display("camera: frame %0d abandoned at row %0d for a core reset", pattern, r);
        return;
      end
    end
    if (r < rows) cam_rows_in[record] = r + 1;
    if (critical_line_pos >= 0 && raster_state == 2) note_latency_case(critical_line_pos);
  end
  cam_idle();
  if (trace_camera) $display("camera: frame %0d done at display frame %0d line %0d", pattern, disp_frame, ras_line);
endtask

// A line's last row has just been accepted: count the display FIFO fill the bench expects and
// time the first PERF event that follows, which is the waiting span's first word.
task automatic note_latency_case(longint previous_line);
  longint offset;
  int     words_left;
  offset = disp_pos - previous_line;
  words_left = offset >= 0 && offset < pix_active_width / 2 ? pix_active_width / 2 - int'(offset) : 0;
  if (words_left > 64) words_left = 64;
  if (trace_camera) $display("camera: last row of a line in, %0d words of the line before still to show", words_left);
  if (words_left >= 40 && words_left <= 60) begin
    latency_cases++;
    latency_waiting = 1;
    latency_start = $realtime;
  end
endtask

always @(posedge pose_irq) begin
  if (latency_waiting) begin
    int cycles;
    latency_waiting = 0;
    cycles = int'(($realtime - latency_start) / core_period + 0.5);
    latency_measured++;
    if (cycles > latency_worst_cycles) latency_worst_cycles = cycles;
  end
end

task automatic camera_wait_pos(longint target, int generation);
  while ((raster_state != 2 || disp_pos < target) && cam_generation == generation) begin
    if (raster_state == 2 && target - disp_pos <= line_steps()) @(negedge clk_cam);
    else @(line_tick);
  end
endtask

task automatic camera_process(int generation);
  bit start_now;
  cam_processes++;
  start_now = 0;
  while (cam_generation == generation) camera_frame(generation, start_now);
  cam_idle();
  cam_processes--;
endtask

task automatic start_camera();
  cam_generation++;
  fork
    camera_process(cam_generation);
  join_none
endtask

task automatic stop_camera();
  cam_generation++;
  while (cam_processes != 0) @(line_tick);
endtask
