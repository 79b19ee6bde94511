// Frame binding, line floors and camera row bounds of each display span.
module span_bounds (
  input  logic               clk,
  input  logic               rst,
  input  logic               core_flush,
  input  logic               cfg_enable,
  input  logic [10:0]        cfg_cam_rows,
  input  logic [10:0]        cfg_active_width,
  input  logic [10:0]        cfg_active_lines,
  input  logic [10:0]        cfg_total_lines,

  // POSE
  input  logic [2*2*9*32-1:0] hom_coef,
  input  logic [1:0]         hom_valid,
  output logic [1:0]         hom_free,
  input  logic [2*32*16-1:0] depth_wa,
  input  logic [2*32*16-1:0] depth_wb,
  input  logic [1:0][6:0]    depth_row,
  input  logic [1:0]         depth_valid,
  output logic [1:0]         depth_free,

  // DISPLAY POSITION
  input  logic [10:0]        disp_pos_line,
  input  logic [3:0]         disp_pos_frame,
  input  logic               disp_pos_valid,
  input  logic               disp_pos_new,

  // RING
  input  logic               cam_frame_valid,
  input  logic               bound_ready,
  input  logic [15:0]        bound_base,
  input  logic [15:0]        arrived_abs,
  output logic               frame_bind,
  output logic               bind_point,
  output logic               flag_bound,

  // SCHEDULER
  output logic               bq_push,
  output logic [19:0]        bq_tag,
  output logic [15:0]        bq_base,
  output logic [10:0]        bq_first,
  output logic [10:0]        bq_last,
  output logic [15:0]        bq_wc,
  output logic               bq_set,
  output logic               bq_fill,
  input  logic               bq_full,
  output logic [15:0]        line_floor_abs,
  output logic               line_floor_valid,
  input  logic [1:0]         set_busy
);

  // FRAME SEQUENCE
  typedef enum logic [2:0] {
    F_IDLE,
    F_BIND,
    F_WAIT,
    F_FLOOR,
    F_DEPTH,
    F_SPAN,
    F_PUSH,
    F_DRAIN
  } frame_state_t;

  frame_state_t state;
  logic [3:0]  frame_tag;
  logic        set_sel;
  logic        set_next;          // set of the next bound frame
  logic [15:0] base_q;
  logic [10:0] line_y;
  logic [4:0]  span_s;
  logic        floor_zero;        // the floor being computed is line 0's
  logic [6:0]  drain_row;         // next region row of an abandoned frame
  logic        drain_rows_done;
  logic        fa_valid;
  logic [10:0] fa_row;
  logic        fb_valid;
  logic [10:0] fb_row;
  logic [1:0]  consumed;
  logic [1:0]  depth_valid_q;
  logic        slot_newest;       // slot filled last
  logic        slot_used;         // slot of the region being bounded
  logic [1:0]  hom_in_use;
  logic [1:0]  hom_done;

  // JOB INTERFACE
  logic        job_start;
  logic [10:0] job_x0;
  logic [10:0] job_dx;
  logic [10:0] job_y;
  logic [15:0] job_wa;
  logic [15:0] job_wb;
  logic        job_done;
  logic signed [12:0] res_min;
  logic signed [12:0] res_max;
  logic        res_any_pos;
  logic        res_any_neg;

  // CONTROL TERMS
  logic        trigger;
  logic        can_bind;
  logic        abandon;
  logic        drain_entry;
  logic        drain_exit;
  logic [1:0]  drain_hit;
  logic [1:0]  drain_match;
  logic        bind_now;
  logic [4:0]  last_span;
  logic [10:0] last_line;
  logic [6:0]  region_row;
  logic [1:0]  slot_hit;
  logic        slot_older;
  logic [1:0]  slot_match;
  logic        push_done;
  logic        line_end;
  logic        frame_end;
  logic        region_end;
  assign trigger = disp_pos_new && disp_pos_valid && (disp_pos_line == cfg_total_lines - 11'd1);
  assign can_bind = cfg_enable && !core_flush;
  // A pixel reset abandons the frame, but the pose source goes on with that frame's DEPTH packets,
  // so the frame's remaining region rows are still taken in order and dropped. A disable restarts
  // the packet order instead, and drops the slots at once.
  assign abandon = ((state != F_IDLE) && (state != F_DRAIN) && (!cfg_enable || core_flush))
                || ((state == F_DRAIN) && !cfg_enable);
  assign drain_entry = (state != F_IDLE) && (state != F_DRAIN) && cfg_enable && core_flush;
  assign drain_hit[0] = !drain_rows_done && depth_valid[0] && !consumed[0] && (depth_row[0] == drain_row);
  assign drain_hit[1] = !drain_rows_done && depth_valid[1] && !consumed[1] && (depth_row[1] == drain_row);
  assign drain_match[0] = (state == F_DRAIN) && drain_hit[0] && !(drain_hit[1] && slot_older);
  assign drain_match[1] = (state == F_DRAIN) && drain_hit[1] && !(drain_hit[0] && !slot_older);
  assign drain_exit = (state == F_DRAIN) && cfg_enable && drain_rows_done
                    && hom_valid[set_sel] && !hom_done[set_sel];
  // A binding point that finds span bounding still at work binds nothing, so the frame shown
  // next is fill and the pose stream keeps its own order.
  assign bind_now = (state == F_IDLE) && can_bind && trigger;
  assign last_span = cfg_active_width[10:6] - 5'd1;
  assign last_line = cfg_active_lines - 11'd1;
  assign region_row = line_y[10:4];
  assign slot_hit[0] = depth_valid[0] && !consumed[0] && (depth_row[0] == region_row);
  assign slot_hit[1] = depth_valid[1] && !consumed[1] && (depth_row[1] == region_row);
  assign slot_match[0] = slot_hit[0] && !(slot_hit[1] && slot_older);
  assign slot_match[1] = slot_hit[1] && !(slot_hit[0] && !slot_older);
  assign push_done = (state == F_PUSH) && !bq_full;
  assign line_end = push_done && (span_s == last_span);
  assign frame_end = line_end && (line_y == last_line);
  assign region_end = line_end && (line_y[3:0] == 4'hF);
  assign bq_push = push_done;

  // CLAMP TO THE FRAME
  logic signed [12:0] rows_top;
  logic signed [12:0] max_plus;
  logic [10:0] clamp_first;
  logic [10:0] clamp_last;
  assign rows_top = $signed({2'b00, cfg_cam_rows}) - 13'sd1;
  assign max_plus = res_max + 13'sd1;
  always_comb begin
    if (res_min < 13'sd0) begin
      clamp_first = '0;
    end else if (res_min > rows_top) begin
      clamp_first = rows_top[10:0];
    end else begin
      clamp_first = res_min[10:0];
    end
    if (max_plus < 13'sd0) begin
      clamp_last = '0;
    end else if (max_plus > rows_top) begin
      clamp_last = rows_top[10:0];
    end else begin
      clamp_last = max_plus[10:0];
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= F_IDLE;
      drain_row <= '0;
      drain_rows_done <= 1'b0;
      frame_tag <= '0;
      set_sel <= 1'b0;
      set_next <= 1'b0;
      line_y <= '0;
      span_s <= '0;
      floor_zero <= 1'b0;
      fa_valid <= 1'b0;
      fb_valid <= 1'b0;
      fa_row <= '0;
      fb_row <= '0;
      frame_bind <= 1'b0;
    end else begin
      frame_bind <= 1'b0;
      if (!cfg_enable) begin
        set_next <= 1'b0;
      end
      if (abandon) begin
        state <= drain_entry ? F_DRAIN : F_IDLE;
        drain_row <= region_row;
        drain_rows_done <= 1'b0;
        fa_valid <= 1'b0;
        fb_valid <= 1'b0;
      end else begin
        case (state)
          F_IDLE: begin
            if (bind_now) begin
              frame_bind <= 1'b1;
              frame_tag <= disp_pos_frame + 4'd1;
              set_sel <= set_next;
              set_next <= !set_next;
              line_y <= '0;
              span_s <= '0;
              fa_valid <= 1'b1;
              fa_row <= '0;
              fb_valid <= 1'b1;
              fb_row <= '0;
              state <= F_BIND;
            end
          end
          F_BIND: begin
            state <= F_WAIT;
          end
          F_WAIT: begin
            if (hom_valid[set_sel] && !hom_done[set_sel] && bound_ready) begin
              floor_zero <= 1'b1;
              state <= F_FLOOR;
            end
          end
          F_FLOOR: begin
            if (job_done) begin
              fa_valid <= fb_valid;
              fa_row <= fb_row;
              fb_valid <= res_any_pos;
              fb_row <= clamp_first;
              floor_zero <= 1'b0;
              if (!floor_zero) begin
                state <= F_DEPTH;
              end
            end
          end
          F_DEPTH: begin
            if (|slot_match) begin
              state <= F_SPAN;
            end
          end
          F_SPAN: begin
            if (job_done) begin
              state <= F_PUSH;
            end
          end
          F_DRAIN: begin
            if (|drain_match) begin
              if (drain_row == last_line[10:4]) begin
                drain_rows_done <= 1'b1;
              end else begin
                drain_row <= drain_row + 7'd1;
              end
            end
            if (drain_exit) begin
              state <= F_IDLE;
            end
          end
          default: begin
            if (push_done) begin
              if (frame_end) begin
                state <= F_IDLE;
                fa_valid <= 1'b0;
                fb_valid <= 1'b0;
              end else if (line_end) begin
                line_y <= line_y + 11'd1;
                span_s <= '0;
                if (line_y + 11'd1 == last_line) begin
                  state <= F_DEPTH;
                end else begin
                  state <= F_FLOOR;
                end
              end else begin
                span_s <= span_s + 5'd1;
                state <= F_DEPTH;
              end
            end
          end
        endcase
      end
    end
  end

  // JOB START
  // A floor job starts on entry to F_FLOOR and again for line 1 after line 0's
  // floor. A span job starts when the depth slot of the region is found.
  logic floor_entry;
  logic floor_again;
  logic span_entry;
  assign floor_entry = !abandon
                    && (((state == F_WAIT) && hom_valid[set_sel] && !hom_done[set_sel] && bound_ready)
                        || (push_done && line_end && !frame_end && (line_y + 11'd1 != last_line)));
  assign floor_again = !abandon && (state == F_FLOOR) && job_done && floor_zero;
  assign span_entry = !abandon && (state == F_DEPTH) && (|slot_match);
  assign job_start = floor_entry || floor_again || span_entry;

  always_ff @(posedge clk) begin
    if (state == F_WAIT) begin
      base_q <= bound_base;
    end
    if (floor_entry || floor_again) begin
      job_x0 <= '0;
      job_dx <= cfg_active_width - 11'd1;
      job_wa <= 16'h0000;
      job_wb <= 16'hFFFF;
      if (state == F_WAIT) begin
        job_y <= '0;
      end else if (floor_again) begin
        job_y <= 11'd1;
      end else begin
        job_y <= line_y + 11'd2;
      end
    end else if (span_entry) begin
      job_x0 <= {span_s, 6'd0};
      job_dx <= 11'd63;
      job_y <= line_y;
      job_wa <= depth_wa[{slot_match[1], span_s, 4'd0} +: 16];
      job_wb <= depth_wb[{slot_match[1], span_s, 4'd0} +: 16];
      slot_used <= slot_match[1];
    end
  end

  // STALE FRAME
  // Once the camera has run 2^14 rows past the bound frame's first row, the frame's rows are long
  // overwritten, and its remaining spans go out as fill with no floor, so that none of its row
  // indices is compared after the 2^15 wrap. The flag holds until the next binding, because the
  // distance itself wraps after 2^16 rows.
  logic frame_stale;
  always_ff @(posedge clk) begin
    if (rst || state == F_IDLE || state == F_BIND || state == F_WAIT) begin
      frame_stale <= 1'b0;
    end else begin
      frame_stale <= frame_stale || (16'(arrived_abs - base_q) >= 16'h4000);
    end
  end

  // NO CAMERA FRAME
  // A frame bound before any camera frame has started goes out as fill spans with no floor.
  logic frame_no_camera;
  logic frame_fill;
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_no_camera <= 1'b0;
    end else if (bind_now) begin
      frame_no_camera <= !cam_frame_valid;
    end
  end
  assign frame_fill = frame_stale || frame_no_camera;

  // QUEUE ENTRY
  logic [15:0] weight_mid;
  assign weight_mid = 16'(({1'b0, job_wa} + {1'b0, job_wb}) >> 1);
  always_ff @(posedge clk) begin
    if ((state == F_SPAN) && job_done) begin
      bq_tag <= {frame_tag, line_y, span_s};
      bq_base <= base_q;
      bq_first <= (res_any_neg || frame_fill) ? 11'd0 : clamp_first;
      bq_last <= (res_any_neg || frame_fill) ? 11'd0 : clamp_last;
      bq_wc <= weight_mid;
      bq_set <= set_sel;
      bq_fill <= res_any_neg || frame_fill;
    end
  end

  // LINE FLOOR
  logic [10:0] floor_row;
  always_comb begin
    if (fa_valid && fb_valid) begin
      floor_row = (fa_row < fb_row) ? fa_row : fb_row;
    end else if (fa_valid) begin
      floor_row = fa_row;
    end else begin
      floor_row = fb_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_floor_valid <= 1'b0;
      line_floor_abs <= '0;
    end else begin
      line_floor_valid <= (fa_valid || fb_valid) && bound_ready && !frame_fill;
      line_floor_abs <= bound_base + {5'd0, floor_row};
    end
  end

  // HOMOGRAPHY SETS
  // A set is free when it holds nothing, or when the frame that used it has
  // been bounded and none of its spans is queued or in flight.
  logic [1:0] frame_uses;
  assign frame_uses[0] = (state != F_IDLE) && !set_sel;
  assign frame_uses[1] = (state != F_IDLE) && set_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      hom_in_use <= '0;
      hom_done <= '0;
      flag_bound <= 1'b0;
      bind_point <= 1'b0;
    end else begin
      flag_bound <= bind_now;
      bind_point <= trigger;
      for (int s = 0; s < 2; s++) begin
        if (!hom_valid[s]) begin
          hom_done[s] <= 1'b0;
        end
        if (bind_now && (set_next == 1'(s))) begin
          hom_in_use[s] <= 1'b1;
        end else if (hom_in_use[s] && !frame_uses[s] && !set_busy[s]) begin
          hom_in_use[s] <= 1'b0;
          hom_done[s] <= hom_valid[s];
        end
      end
    end
  end
  assign hom_free = ~hom_valid | hom_done;

  // DEPTH SLOTS
  // With a single region row both slots can hold row 0, of two frames. The
  // older one is used, which is the slot not filled last, and the region end
  // consumes only the slot that was used.
  logic [1:0] depth_rise;
  assign depth_rise = depth_valid & ~depth_valid_q;
  assign slot_older = depth_rise[1] ? 1'b0 : (depth_rise[0] ? 1'b1 : !slot_newest);

  always_ff @(posedge clk) begin
    if (rst) begin
      depth_valid_q <= '0;
      slot_newest <= 1'b1;
    end else begin
      depth_valid_q <= depth_valid;
      slot_newest <= !slot_older;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      consumed <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (!depth_valid[k]) begin
          consumed[k] <= 1'b0;
        end else if ((abandon && !drain_entry) || (region_end && !abandon && slot_used == 1'(k))
                     || drain_match[k]) begin
          consumed[k] <= 1'b1;
        end
      end
    end
  end
  assign depth_free = ~depth_valid | consumed;

  // ==========================================================================
  // ARITHMETIC ENGINE
  // One 34x9 multiplier and one accumulator run a fixed program of 64 steps:
  // for each weight the blended D and N_v coefficients, D and N_v at both
  // ends, then the normalised n_v times the reciprocal for each of the four
  // points. The reciprocals come from a radix-4 divider that runs beside the
  // program.
  // ==========================================================================

  // PROGRAM COUNTER
  logic       eng_run;
  logic       issue_done;
  logic       in_final;
  logic [1:0] group;
  logic [3:0] sub;
  logic [1:0] point;
  logic [1:0] digit;
  logic       issue;
  logic [3:0] r_valid;

  assign issue = eng_run && !issue_done && !(in_final && digit == 2'd0 && !r_valid[point]);

  always_ff @(posedge clk) begin
    if (rst || abandon || job_start) begin
      issue_done <= 1'b0;
      in_final <= 1'b0;
      group <= '0;
      sub <= '0;
      point <= '0;
      digit <= '0;
    end else if (issue) begin
      if (!in_final) begin
        if (sub == 4'd11) begin
          sub <= '0;
          group <= group + 2'd1;
          if (group == 2'd3) begin
            in_final <= 1'b1;
          end
        end else begin
          sub <= sub + 4'd1;
        end
      end else begin
        digit <= digit + 2'd1;
        if (digit == 2'd3) begin
          point <= point + 2'd1;
          if (point == 2'd3) begin
            issue_done <= 1'b1;
          end
        end
      end
    end
  end

  // STEP DECODE
  typedef enum logic [2:0] {
    SV_NONE,
    SV_C,
    SV_A,
    SV_B,
    SV_POINT,
    SV_VI
  } save_t;

  localparam logic [2:0] A_DIFF = 3'd0;
  localparam logic [2:0] A_RA = 3'd1;
  localparam logic [2:0] A_RB = 3'd2;
  localparam logic [2:0] A_N = 3'd3;

  logic        sel_weight;
  logic        kind_v;
  logic [3:0]  coef_k;
  logic [2:0]  a_src;
  logic [7:0]  b_digit;
  logic        op_load;
  logic        op_shift_acc;
  logic        op_shift_prod;
  logic [1:0]  init_src;           // 0 far << 8, 1 c << 6, 2 c << 12, 3 zero
  save_t       save_kind;
  logic [1:0]  save_point;
  logic [15:0] weight;

  assign sel_weight = group[0];
  assign kind_v = group[1];
  assign weight = sel_weight ? job_wb : job_wa;

  logic [24:0] r_word [4];
  logic signed [25:0] n_value [4];

  always_comb begin
    coef_k = 4'd0;
    a_src = A_DIFF;
    b_digit = '0;
    op_load = 1'b0;
    op_shift_acc = 1'b0;
    op_shift_prod = 1'b0;
    init_src = 2'd0;
    save_kind = SV_NONE;
    save_point = {sel_weight, 1'b0};
    if (in_final) begin
      a_src = A_N;
      case (digit)
        2'd0: b_digit = {7'd0, r_word[point][24]};
        2'd1: b_digit = r_word[point][23:16];
        2'd2: b_digit = r_word[point][15:8];
        default: b_digit = r_word[point][7:0];
      endcase
      op_load = digit == 2'd0;
      op_shift_acc = digit != 2'd0;
      init_src = 2'd3;
      if (digit == 2'd3) begin
        save_kind = SV_VI;
      end
      save_point = point;
    end else begin
      case (sub)
        4'd0, 4'd1: coef_k = kind_v ? 4'd5 : 4'd8;
        4'd2, 4'd3: coef_k = kind_v ? 4'd3 : 4'd6;
        default: coef_k = kind_v ? 4'd4 : 4'd7;
      endcase
      case (sub)
        4'd0, 4'd2, 4'd4: begin
          b_digit = weight[15:8];
          op_load = 1'b1;
        end
        4'd1: begin
          b_digit = weight[7:0];
          op_shift_acc = 1'b1;
          save_kind = SV_C;
        end
        4'd3: begin
          b_digit = weight[7:0];
          op_shift_acc = 1'b1;
          save_kind = SV_A;
        end
        4'd5: begin
          b_digit = weight[7:0];
          op_shift_acc = 1'b1;
          save_kind = SV_B;
        end
        4'd6: begin
          a_src = A_RA;
          b_digit = {5'd0, job_x0[10:8]};
          op_load = 1'b1;
          op_shift_prod = 1'b1;
          init_src = kind_v ? 2'd2 : 2'd1;
        end
        4'd7: begin
          a_src = A_RA;
          b_digit = job_x0[7:0];
        end
        4'd8: begin
          a_src = A_RB;
          b_digit = {5'd0, job_y[10:8]};
          op_shift_prod = 1'b1;
        end
        4'd9: begin
          a_src = A_RB;
          b_digit = job_y[7:0];
          save_kind = SV_POINT;
        end
        4'd10: begin
          a_src = A_RA;
          b_digit = {5'd0, job_dx[10:8]};
          op_shift_prod = 1'b1;
        end
        default: begin
          a_src = A_RA;
          b_digit = job_dx[7:0];
          save_kind = SV_POINT;
          save_point = {sel_weight, 1'b1};
        end
      endcase
    end
  end

  // OPERAND FETCH
  logic [33:0] reg_c;
  logic [33:0] reg_a;
  logic [33:0] reg_b;
  logic [31:0] coef_far;
  logic [31:0] coef_near;
  logic [32:0] coef_diff;
  logic [33:0] a_next;
  logic [45:0] init_next;
  logic [5:0] far_index;
  logic [5:0] near_index;
  assign far_index = (set_sel ? 6'd18 : 6'd0) + {2'd0, coef_k};
  assign near_index = far_index + 6'd9;
  assign coef_far = hom_coef[{far_index, 5'd0} +: 32];
  assign coef_near = hom_coef[{near_index, 5'd0} +: 32];
  assign coef_diff = {coef_near[31], coef_near} - {coef_far[31], coef_far};

  always_comb begin
    case (a_src)
      A_DIFF: a_next = {coef_diff[32], coef_diff};
      A_RA: a_next = reg_a;
      A_RB: a_next = reg_b;
      default: a_next = {{8{n_value[point][25]}}, n_value[point]};
    endcase
    case (init_src)
      2'd0: init_next = {{6{coef_far[31]}}, coef_far, 8'd0};
      2'd1: init_next = {{6{reg_c[33]}}, reg_c, 6'd0};
      2'd2: init_next = {reg_c, 12'd0};
      default: init_next = '0;
    endcase
  end

  // PIPELINE CONTROL
  logic       v1;
  logic       v2;
  logic       ld1;
  logic       ld2;
  logic       sa1;
  logic       sa2;
  logic       sp2;
  save_t      save1;
  save_t      save2;
  logic [1:0] point1;
  logic [1:0] point2;
  logic       kind1;
  logic       kind2;

  always_ff @(posedge clk) begin
    if (rst || abandon) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
    end else begin
      v1 <= issue;
      v2 <= v1;
    end
  end

  // STAGE 1 OPERANDS
  logic signed [33:0] a_q;
  logic signed [8:0]  b_q;
  logic [45:0] init1;
  logic [45:0] init2;
  logic        sp1;
  always_ff @(posedge clk) begin
    if (issue) begin
      a_q <= a_next;
      b_q <= {1'b0, b_digit};
      init1 <= init_next;
      ld1 <= op_load;
      sa1 <= op_shift_acc;
      sp1 <= op_shift_prod;
      save1 <= save_kind;
      point1 <= save_point;
      kind1 <= kind_v;
    end
  end

  // STAGE 2 PRODUCT
  logic signed [42:0] product;
  always_ff @(posedge clk) begin
    if (v1) begin
      product <= a_q * b_q;
      init2 <= init1;
      ld2 <= ld1;
      sa2 <= sa1;
      sp2 <= sp1;
      save2 <= save1;
      point2 <= point1;
      kind2 <= kind1;
    end
  end

  // STAGE 3 ACCUMULATE
  // Carries out of bit 49 are dropped. Every saved result fits 50 signed bits.
  logic [49:0] acc;
  logic [49:0] acc_base;
  logic [49:0] acc_term;
  logic [49:0] acc_next;
  always_comb begin
    if (ld2) begin
      acc_base = {{4{init2[45]}}, init2};
    end else if (sa2) begin
      acc_base = {acc[41:0], 8'd0};
    end else begin
      acc_base = acc;
    end
    if (sp2) begin
      acc_term = {product[41:0], 8'd0};
    end else begin
      acc_term = {{7{product[42]}}, product};
    end
  end
  assign acc_next = acc_base + acc_term;

  logic        pt_pend;
  logic        pt_numerator;       // N_v rather than D
  logic [47:0] pt_value;
  logic [1:0]  pt_point;
  logic        vi_pend;
  logic [1:0]  vi_point;

  always_ff @(posedge clk) begin
    if (v2) begin
      acc <= acc_next;
    end
    if (v2 && save2 == SV_C) begin
      reg_c <= acc_next[49:16];
    end
    if (v2 && save2 == SV_A) begin
      reg_a <= acc_next[49:16];
    end
    if (v2 && save2 == SV_B) begin
      reg_b <= acc_next[49:16];
    end
    if (v2 && save2 == SV_POINT) begin
      pt_value <= acc_next[47:0];
      pt_point <= point2;
      pt_numerator <= kind2;
    end
    vi_point <= point2;
  end

  always_ff @(posedge clk) begin
    if (rst || abandon || job_start) begin
      pt_pend <= 1'b0;
      vi_pend <= 1'b0;
    end else begin
      pt_pend <= v2 && save2 == SV_POINT;
      vi_pend <= v2 && save2 == SV_VI;
    end
  end

  // NORMALIZE
  // D and N_v share one shifter for (value << 23) >> p. D sets p from its own
  // leading one, and N_v of the same point arrives 24 steps later and uses it.
  logic [23:0] m_value [4];
  logic [5:0]  p_value [4];
  logic [3:0]  m_valid;
  logic [3:0]  positive;

  logic [5:0]  lead;
  logic [5:0]  point_lead;
  logic [5:0]  norm_shift;
  logic [23:0] norm_value;
  logic        d_positive;
  logic signed [25:0] n_clamped;
  always_comb begin
    lead = '0;
    for (int i = 0; i < 48; i++) begin
      if (pt_value[i]) begin
        lead = 6'(i);
      end
    end
  end
  assign point_lead = p_value[pt_point];
  assign norm_shift = pt_numerator ? point_lead : lead;
  assign norm_value = 24'({pt_value, 23'd0} >> norm_shift);
  assign d_positive = !pt_value[47] && (|pt_value);

  // Clamp from the sign and the leading one alone. A numerator whose leading
  // one lies above p scales to at least 2^24, and a negative one to at most -1.
  always_comb begin
    if (pt_value[47]) begin
      n_clamped = -26'sd1;
    end else if (lead > point_lead) begin
      n_clamped = 26'sd16777216;
    end else begin
      n_clamped = $signed({2'b00, norm_value});
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abandon || job_start) begin
      m_valid <= '0;
    end else if (pt_pend && !pt_numerator) begin
      m_valid[pt_point] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pt_pend && !pt_numerator) begin
      m_value[pt_point] <= norm_value;
      p_value[pt_point] <= lead;
      positive[pt_point] <= d_positive;
    end
    if (pt_pend && pt_numerator) begin
      n_value[pt_point] <= n_clamped;
    end
  end

  // RECIPROCAL
  // r = floor(2^47 / m) with 2^23 <= m < 2^24, two quotient bits a cycle from
  // the partial remainder 2^21.
  logic        div_busy;
  logic [1:0]  div_point;
  logic [3:0]  div_count;
  logic [23:0] div_rem;
  logic [22:0] div_quot;
  logic [25:0] div_m1;
  logic [25:0] div_m2;
  logic [25:0] div_m3;
  logic [25:0] div_shift;
  logic [23:0] rem_next;
  logic [24:0] quot_next;
  logic        div_start;
  assign div_start = !div_busy && m_valid[div_point] && !r_valid[div_point];
  assign div_shift = {div_rem, 2'b00};
  always_comb begin
    if (div_shift >= div_m3) begin
      rem_next = 24'(div_shift - div_m3);
      quot_next = {div_quot, 2'd3};
    end else if (div_shift >= div_m2) begin
      rem_next = 24'(div_shift - div_m2);
      quot_next = {div_quot, 2'd2};
    end else if (div_shift >= div_m1) begin
      rem_next = 24'(div_shift - div_m1);
      quot_next = {div_quot, 2'd1};
    end else begin
      rem_next = div_shift[23:0];
      quot_next = {div_quot, 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abandon || job_start) begin
      div_busy <= 1'b0;
      div_point <= '0;
      div_count <= '0;
      r_valid <= '0;
    end else if (div_start) begin
      div_busy <= 1'b1;
      div_count <= 4'd12;
    end else if (div_busy) begin
      div_count <= div_count - 4'd1;
      if (div_count == 4'd0) begin
        div_busy <= 1'b0;
        r_valid[div_point] <= 1'b1;
        div_point <= div_point + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (div_start) begin
      div_m1 <= {2'b00, m_value[div_point]};
      div_m2 <= {1'b0, m_value[div_point], 1'b0};
      div_m3 <= {2'b00, m_value[div_point]} + {1'b0, m_value[div_point], 1'b0};
      div_rem <= 24'h20_0000;
      div_quot <= '0;
    end else if (div_busy) begin
      div_rem <= rem_next;
      div_quot <= quot_next[22:0];
    end
    if (div_busy && div_count == 4'd0) begin
      r_word[div_point] <= quot_next[24:0];
    end
  end

  // SOURCE ROW OF EACH POINT
  // v_i = (n_v * r) >>> 35, held to -1 below the frame and 2048 above.
  logic signed [12:0] vi_sat;
  always_comb begin
    if (acc[49]) begin
      vi_sat = -13'sd1;
    end else if (|acc[48:46]) begin
      vi_sat = 13'sd2048;
    end else begin
      vi_sat = $signed({2'b00, acc[45:35]});
    end
  end

  logic               vi_valid_q;
  logic [1:0]         vi_point_q;
  logic signed [12:0] vi_q;
  always_ff @(posedge clk) begin
    if (rst || abandon || job_start) begin
      vi_valid_q <= 1'b0;
    end else begin
      vi_valid_q <= vi_pend;
    end
    vi_q <= vi_sat;
    vi_point_q <= vi_point;
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (rst || abandon) begin
      eng_run <= 1'b0;
      job_done <= 1'b0;
      res_any_pos <= 1'b0;
      res_any_neg <= 1'b0;
    end else begin
      job_done <= 1'b0;
      if (job_start) begin
        eng_run <= 1'b1;
        res_any_pos <= 1'b0;
        res_any_neg <= 1'b0;
      end else if (vi_valid_q) begin
        if (positive[vi_point_q]) begin
          res_any_pos <= 1'b1;
        end else begin
          res_any_neg <= 1'b1;
        end
        if (vi_point_q == 2'd3) begin
          eng_run <= 1'b0;
          job_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      res_min <= 13'sd2048;
      res_max <= -13'sd1;
    end else if (vi_valid_q && positive[vi_point_q]) begin
      if (vi_q < res_min) begin
        res_min <= vi_q;
      end
      if (vi_q > res_max) begin
        res_max <= vi_q;
      end
    end
  end

endmodule
