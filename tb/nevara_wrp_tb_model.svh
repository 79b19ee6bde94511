// CASE FILES
localparam int CASE_COUNT = 7;
localparam int CASE_HEADER = 26;
localparam int MAX_LINES = 64;
localparam int MAX_LINE_WORDS = 256;
localparam int MAX_REGIONS = 32;
localparam int MAX_CAM_ROWS = 512;
localparam int CASE_WORDS = CASE_HEADER + MAX_REGIONS + MAX_LINES * MAX_LINE_WORDS;
localparam logic [31:0] CASE_MAGIC = 32'h4E57_5243;

localparam int CASE_SCALE = 0;
localparam int CASE_SMALL = 1;
localparam int CASE_ROLL = 2;
localparam int CASE_EDGES = 3;
localparam int CASE_POSE_A = 4;
localparam int CASE_POSE_B = 5;
localparam int CASE_NEAR_UNDER_FAR = 6;

string case_names [CASE_COUNT] = '{"warp_scale", "warp_small", "warp_roll", "warp_edges", "warp_pose_a", "warp_pose_b",
                                   "warp_near_under_far"};

bit          case_loaded [CASE_COUNT];
logic [31:0] case_active [CASE_COUNT];
logic [31:0] case_total [CASE_COUNT];
int          case_cam_rows [CASE_COUNT];
logic [23:0] case_fill [CASE_COUNT];
int          case_frame [CASE_COUNT];
logic [31:0] case_words [CASE_COUNT][MAX_LINES * MAX_LINE_WORDS];
logic [31:0] load_buffer [CASE_WORDS];

// POSES
// Poses 0 to 6 are the case files' own, the rest are built by the runs.
localparam int POSES = 16;

logic [31:0] pose_far [POSES][9];
logic [31:0] pose_near [POSES][9];
logic [31:0] pose_depth [POSES][MAX_REGIONS];

// CAMERA FRAME RECORDS
// A record is kept for each camera frame that the bench starts, indexed by its count modulo 64.
localparam int CAM_RECORDS = 64;

real    cam_tuser_time [CAM_RECORDS];
int     cam_pattern [CAM_RECORDS];
int     cam_abort_row [CAM_RECORDS];
bit     cam_bad [CAM_RECORDS][MAX_CAM_ROWS];
bit     cam_any_bad [CAM_RECORDS];
int     cam_rows_in [CAM_RECORDS];
int     cam_lead_rows [CAM_RECORDS];

// MODEL CONTEXT
int          m_cam_rows = 0;
int          m_spans = 0;
logic [23:0] m_fill = '0;
int          m_pattern = 0;
int          m_record = 0;

bit     project_ok = 0;
longint project_u = 0;
longint project_v = 0;

bit bound_fill = 0;
int bound_first = 0;
int bound_last = 0;

logic [31:0] model_words [32];
int          need_last [MAX_LINES];

// ARITHMETIC
function automatic longint signed32(logic [31:0] value);
  return longint'(signed'(value));
endfunction

function automatic longint wrap48(longint value);
  return (value <<< 16) >>> 16;
endfunction

function automatic int clamp_long(longint value, int low, int high);
  if (value < low) return low;
  if (value > high) return high;
  return int'(value);
endfunction

function automatic int clamp_int(int value, int low, int high);
  if (value < low) return low;
  if (value > high) return high;
  return value;
endfunction

longint blend_coefficient [9];

function automatic void blend(int pose, int weight);
  longint far_value;
  longint near_value;
  for (int k = 0; k < 9; k++) begin
    far_value = signed32(pose_far[pose][k]);
    near_value = signed32(pose_near[pose][k]);
    blend_coefficient[k] = far_value + (((near_value - far_value) * longint'(weight)) >>> 16);
  end
endfunction

// Numerator normalised by the denominator's leading one and clamped to -1 .. 2^24.
function automatic longint normalise(longint numerator, int lead);
  logic signed [127:0] wide;
  if (lead >= 23) wide = numerator >>> (lead - 23);
  else wide = 128'(signed'(numerator)) <<< (23 - lead);
  if (wide < -1) return -1;
  if (wide > (128'sd1 <<< 24)) return longint'(1) <<< 24;
  return longint'(wide);
endfunction

function automatic void project_point(int x, int y);
  longint numerator_u;
  longint numerator_v;
  longint denominator;
  longint mantissa;
  longint reciprocal;
  int     lead;

  numerator_u = wrap48(blend_coefficient[0] * x + blend_coefficient[1] * y + blend_coefficient[2] * 4096);
  numerator_v = wrap48(blend_coefficient[3] * x + blend_coefficient[4] * y + blend_coefficient[5] * 4096);
  denominator = wrap48(blend_coefficient[6] * x + blend_coefficient[7] * y + blend_coefficient[8] * 64);

  project_ok = denominator > 0;
  project_u = 0;
  project_v = 0;
  if (!project_ok) return;

  lead = $clog2(denominator + 1) - 1;
  if (lead >= 23) mantissa = denominator >>> (lead - 23);
  else mantissa = denominator <<< (23 - lead);
  reciprocal = (longint'(1) <<< 47) / mantissa;
  project_u = (normalise(numerator_u, lead) * reciprocal) >>> 27;
  project_v = (normalise(numerator_v, lead) * reciprocal) >>> 27;
endfunction

// CAMERA PATTERN
// Unsigned arithmetic keeps the simulator on native operations in these inner loops.
function automatic int unsigned pattern_luma(int unsigned frame, int unsigned row, int unsigned column);
  return (3 * column + 7 * row + 11 * frame + ((column >> 4) ^ (row << 2))) & 255;
endfunction

function automatic int unsigned pattern_chroma(int unsigned frame, int unsigned row, int unsigned column);
  if (column[0]) return (2 * column + 9 * row + 17 * frame + 64) & 255;
  return (4 * column + row + 5 * frame) & 255;
endfunction

function automatic logic [63:0] pattern_beat(int frame, int row, int beat);
  logic [63:0] data;
  int          column;
  for (int i = 0; i < 4; i++) begin
    column = 4 * beat + i;
    data[16 * i +: 8] = 8'(pattern_luma(frame, row, column));
    data[16 * i + 8 +: 8] = 8'(pattern_chroma(frame, row, column));
  end
  return data;
endfunction

function automatic bit row_bad(int row);
  if (m_record < 0) return 0;
  if (cam_abort_row[m_record] >= 0 && row >= cam_abort_row[m_record]) return 1;
  return cam_bad[m_record][row];
endfunction

// SPAN BOUNDS
function automatic void span_bounds(int pose, int span, int line);
  logic [31:0]         depth;
  int                  weight [2];
  longint              lowest;
  longint              highest;
  bit                  first_point;

  depth = pose_depth[pose][(line >> 4) * m_spans + span];
  weight[0] = int'(depth[15:0]);
  weight[1] = int'(depth[31:16]);
  bound_fill = 0;
  first_point = 1;
  lowest = 0;
  highest = 0;
  for (int w = 0; w < 2; w++) begin
    blend(pose, weight[w]);
    for (int e = 0; e < 2; e++) begin
      project_point(64 * span + 63 * e, line);
      if (!project_ok) bound_fill = 1;
      else begin
        if (first_point || project_v < lowest) lowest = project_v;
        if (first_point || project_v > highest) highest = project_v;
        first_point = 0;
      end
    end
  end
  bound_first = 0;
  bound_last = 0;
  if (bound_fill) return;

  bound_first = clamp_long(lowest >>> 8, 0, m_cam_rows - 1);
  bound_last = clamp_long((highest >>> 8) + 1, 0, m_cam_rows - 1);
  if (bound_last - bound_first > 30) bound_first = bound_last - 30;
endfunction

// PIXEL GEOMETRY
// Where each display pixel reads in the camera frame does not depend on the frame's content, so it
// is computed once for each pose and kept in one of a few slots. Only the filter runs per frame.
localparam int GEOMETRY_SLOTS = 4;
localparam int MAX_PIXELS = MAX_LINES * MAX_LINE_WORDS * 2;

int          slot_pose [GEOMETRY_SLOTS];
int          slot_cam_rows [GEOMETRY_SLOTS];
int          slot_spans [GEOMETRY_SLOTS];
int          slot_lines [GEOMETRY_SLOTS];
int          slot_age [GEOMETRY_SLOTS];
int          slot_clock = 0;
bit          geo_inside [GEOMETRY_SLOTS][MAX_PIXELS];
bit [10:0]   geo_row_top [GEOMETRY_SLOTS][MAX_PIXELS];
bit [10:0]   geo_row_bottom [GEOMETRY_SLOTS][MAX_PIXELS];
bit [10:0]   geo_luma_left [GEOMETRY_SLOTS][MAX_PIXELS];
bit [10:0]   geo_luma_right [GEOMETRY_SLOTS][MAX_PIXELS];
bit [10:0]   geo_chroma_left [GEOMETRY_SLOTS][MAX_PIXELS];
bit [10:0]   geo_chroma_right [GEOMETRY_SLOTS][MAX_PIXELS];
bit [7:0]    geo_fraction_u [GEOMETRY_SLOTS][MAX_PIXELS];
bit [7:0]    geo_fraction_v [GEOMETRY_SLOTS][MAX_PIXELS];
bit [7:0]    geo_fraction_c [GEOMETRY_SLOTS][MAX_PIXELS];

initial for (int i = 0; i < GEOMETRY_SLOTS; i++) slot_pose[i] = -1;

// Poses changed by a run must drop their slot.
function automatic void forget_geometry(int pose);
  for (int i = 0; i < GEOMETRY_SLOTS; i++) if (slot_pose[i] == pose) slot_pose[i] = -1;
endfunction

function automatic void pixel_geometry(int slot, int index, int x, int line);
  int     component;
  longint whole_u;
  longint whole_v;
  longint shifted_u;
  longint pair;
  int     column_u;
  int     row;

  geo_inside[slot][index] = 0;
  if (bound_fill) return;
  project_point(x, line);
  if (!project_ok) return;
  whole_u = project_u >>> 8;
  whole_v = project_v >>> 8;
  if (whole_u < 0 || whole_u > 1535 || whole_v < 0 || whole_v > longint'(m_cam_rows - 1)) return;

  component = x & 1;
  column_u = int'(whole_u);
  row = int'(whole_v);
  geo_inside[slot][index] = 1;
  geo_fraction_u[slot][index] = 8'(project_u);
  geo_fraction_v[slot][index] = 8'(project_v);
  geo_row_top[slot][index] = 11'(clamp_int(row, bound_first, bound_last));
  geo_row_bottom[slot][index] = 11'(clamp_int(row + 1 > m_cam_rows - 1 ? m_cam_rows - 1 : row + 1, bound_first, bound_last));
  geo_luma_left[slot][index] = 11'(column_u);
  geo_luma_right[slot][index] = 11'(column_u + 1 > 1535 ? 1535 : column_u + 1);

  shifted_u = project_u - 256 * component;
  pair = shifted_u >>> 9;
  geo_fraction_c[slot][index] = 8'((shifted_u & 511) >> 1);
  geo_chroma_left[slot][index] = 11'(clamp_int(int'(2 * pair) + component, component, 1534 + component));
  geo_chroma_right[slot][index] = 11'(clamp_int(int'(2 * pair) + 2 + component, component, 1534 + component));
endfunction

function automatic int geometry_slot(int pose, int lines);
  int          slot;
  logic [31:0] depth;
  int          line_pixels;

  slot_clock++;
  for (int i = 0; i < GEOMETRY_SLOTS; i++) begin
    if (slot_pose[i] == pose && slot_cam_rows[i] == m_cam_rows && slot_spans[i] == m_spans && slot_lines[i] == lines) begin
      slot_age[i] = slot_clock;
      return i;
    end
  end
  slot = 0;
  for (int i = 1; i < GEOMETRY_SLOTS; i++) if (slot_age[i] < slot_age[slot]) slot = i;
  slot_pose[slot] = pose;
  slot_cam_rows[slot] = m_cam_rows;
  slot_spans[slot] = m_spans;
  slot_lines[slot] = lines;
  slot_age[slot] = slot_clock;
  line_pixels = 64 * m_spans;
  for (int y = 0; y < lines; y++) begin
    for (int s = 0; s < m_spans; s++) begin
      span_bounds(pose, s, y);
      depth = pose_depth[pose][(y >> 4) * m_spans + s];
      blend(pose, (int'(depth[15:0]) + int'(depth[31:16])) >> 1);
      for (int k = 0; k < 64; k++) pixel_geometry(slot, y * line_pixels + 64 * s + k, 64 * s + k, y);
    end
  end
  return slot;
endfunction

// PIXELS
// Unsigned arithmetic keeps the simulator on native operations in this inner loop.
function automatic logic [15:0] model_pixel(int slot, int index, int unsigned component);
  logic [15:0] fill_pixel;
  int unsigned row_top;
  int unsigned row_bottom;
  int unsigned fraction_u;
  int unsigned fraction_v;
  int unsigned fraction_c;
  int unsigned top;
  int unsigned bottom;
  int unsigned luma;
  int unsigned chroma;

  fill_pixel = {component != 0 ? m_fill[23:16] : m_fill[15:8], m_fill[7:0]};
  if (!geo_inside[slot][index]) return fill_pixel;
  row_top = geo_row_top[slot][index];
  row_bottom = geo_row_bottom[slot][index];
  if (row_bad(int'(row_top)) || row_bad(int'(row_bottom))) return fill_pixel;

  fraction_u = geo_fraction_u[slot][index];
  fraction_v = geo_fraction_v[slot][index];
  top = pattern_luma(m_pattern, row_top, geo_luma_left[slot][index]) * (256 - fraction_u)
        + pattern_luma(m_pattern, row_top, geo_luma_right[slot][index]) * fraction_u;
  bottom = pattern_luma(m_pattern, row_bottom, geo_luma_left[slot][index]) * (256 - fraction_u)
           + pattern_luma(m_pattern, row_bottom, geo_luma_right[slot][index]) * fraction_u;
  luma = (top * (256 - fraction_v) + bottom * fraction_v + 32768) >> 16;

  fraction_c = geo_fraction_c[slot][index];
  top = pattern_chroma(m_pattern, row_top, geo_chroma_left[slot][index]) * (256 - fraction_c)
        + pattern_chroma(m_pattern, row_top, geo_chroma_right[slot][index]) * fraction_c;
  bottom = pattern_chroma(m_pattern, row_bottom, geo_chroma_left[slot][index]) * (256 - fraction_c)
           + pattern_chroma(m_pattern, row_bottom, geo_chroma_right[slot][index]) * fraction_c;
  chroma = (top * (256 - fraction_v) + bottom * fraction_v + 32768) >> 16;

  return {chroma[7:0], luma[7:0]};
endfunction

// The geometry slot must be current: see geometry_slot.
function automatic void model_span(int slot, int span, int line);
  int base;
  base = line * 64 * m_spans + 64 * span;
  for (int k = 0; k < 32; k++) model_words[k] = {model_pixel(slot, base + 2 * k + 1, 1), model_pixel(slot, base + 2 * k, 0)};
endfunction

// Most rows needed by each line, for camera pacing.
function automatic void model_needs(int pose, int lines);
  for (int y = 0; y < lines; y++) begin
    need_last[y] = -1;
    for (int s = 0; s < m_spans; s++) begin
      span_bounds(pose, s, y);
      if (!bound_fill && bound_last > need_last[y]) need_last[y] = bound_last;
    end
  end
endfunction

// SYNTHETIC POSES
// Coefficients from real numbers in the scales of the specification.
function automatic logic [31:0] fixed_point(real value, int fraction_bits);
  real scaled;
  scaled = value * (2.0 ** fraction_bits);
  return 32'($rtoi(scaled < 0 ? scaled - 0.5 : scaled + 0.5));
endfunction

function automatic void set_affine(int pose, bit near, real ax, real bx, real cx, real ay, real by, real cy);
  logic [31:0] value [9];
  value[0] = fixed_point(ax, 24);
  value[1] = fixed_point(bx, 24);
  value[2] = fixed_point(cx, 12);
  value[3] = fixed_point(ay, 24);
  value[4] = fixed_point(by, 24);
  value[5] = fixed_point(cy, 12);
  value[6] = 0;
  value[7] = 0;
  value[8] = 32'h4000_0000;
  for (int k = 0; k < 9; k++) begin
    if (near) pose_near[pose][k] = value[k];
    else pose_far[pose][k] = value[k];
  end
endfunction

function automatic void copy_pose(int target, int source);
  for (int k = 0; k < 9; k++) begin
    pose_far[target][k] = pose_far[source][k];
    pose_near[target][k] = pose_near[source][k];
  end
  for (int r = 0; r < MAX_REGIONS; r++) pose_depth[target][r] = pose_depth[source][r];
endfunction

// CASE LOADING
task automatic load_case(int index);
  string       path;
  string       text;
  int          handle;
  int          lines;
  int          region_rows;
  int          spans;
  int          line_words;
  int          expected;
  int          code;

  case_loaded[index] = 0;
  path = {"tests/cases/", case_names[index], ".hex"};
  handle = $fopen(path, "r");
  if (handle == 0) begin
    fail($sformatf("case file %s cannot be read", path));
    return;
  end
  lines = 0;
  while (!$feof(handle)) begin
    text = "";
    code = $fgets(text, handle);
    if (code > 0 && text.len() > 1 && text.substr(0, 1) != "//") lines++;
  end
  $fclose(handle);
  $readmemh(path, load_buffer);

  if (load_buffer[0] != CASE_MAGIC) begin
    fail($sformatf("case file %s has no magic word", path));
    return;
  end
  case_active[index] = load_buffer[1];
  case_total[index] = load_buffer[2];
  case_cam_rows[index] = int'(load_buffer[3]);
  case_fill[index] = load_buffer[4][23:0];
  for (int k = 0; k < 9; k++) begin
    pose_far[index][k] = load_buffer[5 + k];
    pose_near[index][k] = load_buffer[14 + k];
  end
  case_frame[index] = int'(load_buffer[23]);
  region_rows = int'(load_buffer[24]);
  spans = int'(load_buffer[25]);
  line_words = int'(load_buffer[1][15:0]) / 2;
  expected = CASE_HEADER + region_rows * spans + int'(load_buffer[1][31:16]) * line_words;
  if (region_rows != int'(load_buffer[1][31:16]) / 16 || spans != int'(load_buffer[1][15:0]) / 64
      || region_rows * spans > MAX_REGIONS || int'(load_buffer[1][31:16]) > MAX_LINES || line_words > MAX_LINE_WORDS) begin
    fail($sformatf("case file %s has a size the bench does not take", path));
    return;
  end
  if (lines != expected) begin
    fail($sformatf("case file %s holds %0d words, %0d expected", path, lines, expected));
    return;
  end
  for (int r = 0; r < MAX_REGIONS; r++) pose_depth[index][r] = r < region_rows * spans ? load_buffer[CASE_HEADER + r] : 32'h0;
  for (int w = 0; w < expected - CASE_HEADER - region_rows * spans; w++)
    case_words[index][w] = load_buffer[CASE_HEADER + region_rows * spans + w];
  case_loaded[index] = 1;
endtask

// The bench's own arithmetic must give every word of the case file before it is used for
// camera frames that no case file covers.
task automatic check_model_against_case(int index);
  int slot;
  int lines;
  int line_words;
  int mismatches;

  if (!case_loaded[index]) return;
  lines = int'(case_active[index][31:16]);
  line_words = int'(case_active[index][15:0]) / 2;
  m_cam_rows = case_cam_rows[index];
  m_spans = line_words / 32;
  m_fill = case_fill[index];
  m_pattern = case_frame[index];
  m_record = -1;
  mismatches = 0;
  slot = geometry_slot(index, lines);
  for (int y = 0; y < lines; y++) begin
    for (int s = 0; s < m_spans; s++) begin
      model_span(slot, s, y);
      for (int k = 0; k < 32; k++) begin
        if (model_words[k] !== case_words[index][y * line_words + 32 * s + k]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("bench arithmetic disagrees with %s at line %0d word %0d: %08h, file %08h",
                           case_names[index], y, 32 * s + k, model_words[k], case_words[index][y * line_words + 32 * s + k]));
        end
      end
    end
  end
  if (mismatches == 0)
    $display("case %s: %0d words, bench arithmetic agrees with every word", case_names[index], lines * line_words);
endtask
