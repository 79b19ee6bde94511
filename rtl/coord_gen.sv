// Source coordinates of one lane for the head span, computed ahead of its release.
module coord_gen #(
  parameter int LANE  = 0,
  parameter int LANES = 2
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          flush,

  input  logic          head_valid,
  input  logic [19:0]   head_tag,
  input  logic [4:0]    head_base,
  input  logic [10:0]   head_first,
  input  logic [10:0]   head_last,
  input  logic [15:0]   head_wc,
  input  logic          head_set,
  input  logic          head_fill,
  input  logic          span_release,

  input  logic [1151:0] hom_coef,
  input  logic [10:0]   cfg_cam_rows,

  output logic          cg_ready,
  output logic          cg_drop,
  output logic          cg_pend_gen,

  output logic          cf_valid,
  output logic          cf_first,
  output logic          cf_gen,
  output logic          cf_inside,
  output logic [10:0]   cf_row1,
  output logic [4:0]    cf_slot0,
  output logic [4:0]    cf_slot1,
  output logic [6:0]    cf_word_lo,
  output logic [6:0]    cf_word_hi,
  output logic [6:0]    cf_place_lo,
  output logic [6:0]    cf_place_hi,
  output logic [19:0]   cf_col,
  output logic [7:0]    cf_fu,
  output logic [7:0]    cf_fv,
  output logic [7:0]    cf_fc,
  input  logic          cf_pop
);

  localparam int STAGES = 18;
  localparam int DIV_STAGES = 12;
  localparam int ENTRY_BITS = 96;

  // HEAD TRACKING
  logic        pend_valid;
  logic        pend_fill;
  logic        pend_ready;
  logic        pend_gen;
  logic        taken_valid;
  logic [19:0] taken_tag;
  logic        head_same;
  logic        accept;
  logic        drop_seen;
  logic        drop;
  logic        kill;
  logic        first_written;

  // A head is taken once, so a released head that is still shown for a cycle is not taken again.
  // A head that leaves without a release is dropped one cycle later, which keeps the tag compare
  // off the pipeline enables. Ready is only given for the head that is shown.
  assign head_same = head_valid && head_tag == taken_tag;
  assign accept = head_valid && !(taken_valid && head_tag == taken_tag) && !pend_valid && !flush;
  assign drop = drop_seen && pend_valid;
  assign kill = drop && !pend_fill;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pend_valid <= 1'b0;
      pend_fill <= 1'b0;
      pend_ready <= 1'b0;
      pend_gen <= 1'b0;
      taken_valid <= 1'b0;
      drop_seen <= 1'b0;
    end else begin
      drop_seen <= pend_valid && !span_release && !head_same;
      if (accept) begin
        pend_valid <= 1'b1;
        pend_fill <= head_fill;
        pend_ready <= head_fill;
        taken_valid <= 1'b1;
        if (!head_fill) begin
          pend_gen <= !pend_gen;
        end
      end else if (span_release || drop) begin
        pend_valid <= 1'b0;
        pend_ready <= 1'b0;
      end else if (first_written) begin
        pend_ready <= 1'b1;
      end
    end
  end

  assign cg_ready = pend_ready && head_same;
  assign cg_drop = kill;
  assign cg_pend_gen = pend_gen;

  // SPAN FIELDS
  logic        set_q;
  logic [15:0] wc_q;
  logic [10:0] x0_q;
  logic [10:0] y_q;
  logic [10:0] first_next;
  logic [10:0] last_next;
  logic [4:0]  base_next;

  always_ff @(posedge clk) begin
    if (accept) begin
      taken_tag <= head_tag;
      set_q <= head_set;
      wc_q <= head_wc;
      x0_q <= {head_tag[4:0], 6'd0} + 11'(LANE);
      y_q <= head_tag[15:5];
      first_next <= head_first;
      last_next <= head_last;
      base_next <= head_base;
    end
  end

  // SETUP SEQUENCE
  // One multiplier blends the nine coefficients and forms the span-start sums. The denominator
  // terms go first so that the reciprocal pipeline can start while the numerators are formed.
  logic       setup_busy;
  logic [3:0] setup_step;

  always_ff @(posedge clk) begin
    if (rst || flush || kill) begin
      setup_busy <= 1'b0;
      setup_step <= 4'd0;
    end else if (accept && !head_fill) begin
      setup_busy <= 1'b1;
      setup_step <= 4'd1;
    end else if (setup_busy) begin
      setup_busy <= setup_step != 4'd14;
      setup_step <= setup_step + 4'd1;
    end
  end

  logic       op_valid;
  logic       op_pos;
  logic [3:0] op_coef;
  logic       op_use_y;
  logic       op_init;
  logic [3:0] op_init_coef;
  logic       op_init_wide;
  logic [1:0] op_dest;

  // Only the valid bit waits for the accept decision. The operands of step 0 are always set up
  // from the head fields while the sequence is idle.
  always_comb begin
    op_valid = setup_busy || (accept && !head_fill);
    op_pos = 1'b0;
    op_coef = 4'd6;
    op_use_y = 1'b0;
    op_init = 1'b0;
    op_init_coef = 4'd0;
    op_init_wide = 1'b0;
    op_dest = 2'd0;
    if (setup_busy) begin
      case (setup_step)
        4'd1: op_coef = 4'd7;
        4'd2: op_coef = 4'd8;
        4'd3: op_coef = 4'd0;
        4'd4: begin
          op_pos = 1'b1;
          op_coef = 4'd6;
          op_init = 1'b1;
          op_init_coef = 4'd8;
        end
        4'd5: begin
          op_pos = 1'b1;
          op_coef = 4'd7;
          op_use_y = 1'b1;
          op_dest = 2'd1;
        end
        4'd6: op_coef = 4'd1;
        4'd7: op_coef = 4'd2;
        4'd8: op_coef = 4'd3;
        4'd9: op_coef = 4'd4;
        4'd10: op_coef = 4'd5;
        4'd11: begin
          op_pos = 1'b1;
          op_coef = 4'd0;
          op_init = 1'b1;
          op_init_coef = 4'd2;
          op_init_wide = 1'b1;
        end
        4'd12: begin
          op_pos = 1'b1;
          op_coef = 4'd1;
          op_use_y = 1'b1;
          op_dest = 2'd2;
        end
        4'd13: begin
          op_pos = 1'b1;
          op_coef = 4'd3;
          op_init = 1'b1;
          op_init_coef = 4'd5;
          op_init_wide = 1'b1;
        end
        default: begin
          op_pos = 1'b1;
          op_coef = 4'd4;
          op_use_y = 1'b1;
          op_dest = 2'd3;
        end
      endcase
    end
  end

  // OPERANDS
  logic signed [33:0] coef_blend [9];
  logic [15:0]        op_wc;
  logic signed [31:0] op_far;
  logic signed [31:0] op_near;
  logic signed [33:0] op_a;
  logic [15:0]        op_b;

  // The first blend (a_d) is issued in the accept cycle straight from the head fields, so the late
  // set bit only picks between the two a_d pairs.
  logic signed [31:0] busy_far;
  logic signed [31:0] busy_near;
  logic signed [31:0] head_far;
  logic signed [31:0] head_near;

  assign busy_far = hom_coef[((32'(set_q) * 2 + 0) * 9 + 32'(op_coef)) * 32 +: 32];
  assign busy_near = hom_coef[((32'(set_q) * 2 + 1) * 9 + 32'(op_coef)) * 32 +: 32];
  assign head_far = head_set ? hom_coef[(2 * 9 + 6) * 32 +: 32] : hom_coef[(0 * 9 + 6) * 32 +: 32];
  assign head_near = head_set ? hom_coef[(3 * 9 + 6) * 32 +: 32] : hom_coef[(1 * 9 + 6) * 32 +: 32];
  assign op_wc = setup_busy ? wc_q : head_wc;
  assign op_far = setup_busy ? busy_far : head_far;
  assign op_near = setup_busy ? busy_near : head_near;
  assign op_a = op_pos ? coef_blend[op_coef] : 34'(op_near) - 34'(op_far);
  assign op_b = op_pos ? (op_use_y ? 16'(y_q) : 16'(x0_q)) : op_wc;

  // SETUP MULTIPLIER
  // Three stages: operand register, two 17x16 halves, sum. The fourth stage blends or accumulates.
  logic [2:0]         mul_valid;
  logic [2:0]         mul_pos;
  logic [3:0]         mul_coef [3];
  logic [2:0]         mul_init;
  logic [3:0]         mul_init_coef [2];
  logic [1:0]         mul_init_wide;
  logic [1:0]         mul_dest [3];
  logic signed [33:0] mul_a;
  logic [15:0]        mul_b;
  logic signed [31:0] mul_far [3];
  logic [32:0]        mul_low;
  logic signed [33:0] mul_high;
  logic signed [49:0] mul_product;

  always_ff @(posedge clk) begin
    if (rst || flush || kill) begin
      mul_valid <= 3'd0;
    end else begin
      mul_valid <= {mul_valid[1:0], op_valid};
    end
  end

  always_ff @(posedge clk) begin
    mul_pos <= {mul_pos[1:0], op_pos};
    mul_init <= {mul_init[1:0], op_init};
    mul_init_wide <= {mul_init_wide[0], op_init_wide};
    mul_coef[0] <= op_coef;
    mul_init_coef[0] <= op_init_coef;
    mul_dest[0] <= op_dest;
    mul_far[0] <= op_far;
    mul_init_coef[1] <= mul_init_coef[0];
    for (int i = 1; i < 3; i++) begin
      mul_coef[i] <= mul_coef[i-1];
      mul_dest[i] <= mul_dest[i-1];
      mul_far[i] <= mul_far[i-1];
    end
    mul_a <= op_a;
    mul_b <= op_b;
    mul_low <= 33'(mul_a[16:0]) * 33'(mul_b);
    mul_high <= 34'($signed(mul_a[33:17]) * $signed({1'b0, mul_b}));
    mul_product <= (50'(mul_high) <<< 17) + 50'(mul_low);
  end

  // BLEND AND ACCUMULATE
  logic signed [47:0] acc;
  logic signed [47:0] acc_sum;
  logic signed [47:0] acc_init;
  logic signed [47:0] d_next;
  logic signed [47:0] nu_next;
  logic signed [47:0] nv_next;
  logic               d_ready;
  logic               n_ready;
  logic               entry_start;
  logic               n_take;

  // The starting term of a sum is picked one stage early, so the last stage only adds.
  always_ff @(posedge clk) begin
    acc_init <= mul_init_wide[1] ? 48'(coef_blend[mul_init_coef[1]]) <<< 12 : 48'(coef_blend[mul_init_coef[1]]) <<< 6;
  end

  assign acc_sum = (mul_init[2] ? acc_init : acc) + mul_product[47:0];

  always_ff @(posedge clk) begin
    if (mul_valid[2]) begin
      if (mul_pos[2]) begin
        acc <= acc_sum;
      end else begin
        coef_blend[mul_coef[2]] <= 34'(mul_far[2]) + 34'(mul_product >>> 16);
      end
    end
    if (mul_valid[2] && mul_dest[2] == 2'd1) begin
      d_next <= acc_sum;
    end
    if (mul_valid[2] && mul_dest[2] == 2'd2) begin
      nu_next <= acc_sum;
    end
    if (mul_valid[2] && mul_dest[2] == 2'd3) begin
      nv_next <= acc_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush || kill) begin
      d_ready <= 1'b0;
      n_ready <= 1'b0;
    end else begin
      if (mul_valid[2] && mul_dest[2] == 2'd1) begin
        d_ready <= 1'b1;
      end else if (entry_start) begin
        d_ready <= 1'b0;
      end
      if (mul_valid[2] && mul_dest[2] == 2'd3) begin
        n_ready <= 1'b1;
      end else if (n_take) begin
        n_ready <= 1'b0;
      end
    end
  end

  // PIPELINE CONTROL
  // The whole pipeline holds while the coordinate FIFO is nearly full. A dropped head kills its
  // own tokens, which carry the generation bit of the pending span.
  logic                advance;
  logic [STAGES-1:0]   tok_valid;
  logic [STAGES-1:0]   tok_first;
  logic [STAGES-1:0]   tok_gen;
  logic [STAGES-1:0]   tok_alive;
  logic                entry_busy;
  logic [4:0]          entry_count;
  logic                entry_gen;
  logic                entry_alive;

  assign tok_alive = tok_valid & ~({STAGES{kill}} & ~(tok_gen ^ {STAGES{pend_gen}}));
  assign entry_alive = entry_busy && !(kill && entry_gen == pend_gen);
  assign entry_start = advance && d_ready && !entry_busy && !kill;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      tok_valid <= '0;
      entry_busy <= 1'b0;
      entry_count <= 5'd0;
    end else begin
      if (advance) begin
        tok_valid <= {tok_alive[STAGES-2:0], entry_start || entry_alive};
      end else begin
        tok_valid <= tok_alive;
      end
      if (entry_start) begin
        entry_busy <= 1'b1;
        entry_count <= 5'd1;
      end else if (!entry_alive) begin
        entry_busy <= 1'b0;
      end else if (advance) begin
        entry_busy <= entry_count != 5'd31;
        entry_count <= entry_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_start) begin
      entry_gen <= pend_gen;
    end
    if (advance) begin
      tok_first <= {tok_first[STAGES-2:0], entry_start};
      tok_gen <= {tok_gen[STAGES-2:0], entry_start ? pend_gen : entry_gen};
    end
  end

  // DENOMINATOR
  logic signed [47:0] d_step;
  logic signed [47:0] d_value;

  always_ff @(posedge clk) begin
    if (advance) begin
      if (entry_start) begin
        d_value <= d_next;
        d_step <= 48'(coef_blend[6]) * 48'(LANES);
      end else begin
        d_value <= d_value + d_step;
      end
    end
  end

  // NORMALISE
  function automatic logic [5:0] leading_zeros(input logic [47:0] value);
    leading_zeros = 6'd48;
    for (int i = 0; i < 48; i++) begin
      if (value[i]) begin
        leading_zeros = 6'(47 - i);
      end
    end
  endfunction

  logic [5:0]  norm_zeros;
  logic [22:0] norm_top;
  logic        norm_outside;
  logic [22:0] norm_mantissa;
  logic        norm_special;
  logic [5:0]  norm_shift;

  assign norm_zeros = leading_zeros(d_value);
  assign norm_top = 23'((d_value << norm_zeros) >> 24);

  always_ff @(posedge clk) begin
    if (advance) begin
      norm_outside <= d_value[47] || d_value == 48'd0;
      norm_mantissa <= norm_top;
      norm_special <= norm_top == 23'd0;
      norm_shift <= 6'd51 - norm_zeros;
    end
  end

  // RECIPROCAL
  // Restoring division of 2^47 by the mantissa, two quotient bits a stage: 4 * remainder is
  // compared with m, 2m and 3m at once, and 3m enters as m + 2m through one carry-save level rather
  // than a carried register. Bits 25:24 of a difference are zero whenever it is taken, so lint is
  // told that they go unread. A mantissa of exactly 2^23 gives 2^24, the one quotient that needs
  // a 25th bit.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [25:0] divide_step(input logic [23:0] remainder, input logic [22:0] mantissa);
    logic [26:0] scaled;
    logic [26:0] one;
    logic [26:0] two;
    logic [26:0] three_sum;
    logic [26:0] three_carry;
    logic [26:0] less_one;
    logic [26:0] less_two;
    logic [26:0] less_three;
    scaled = {1'b0, remainder, 2'b00};
    one = {4'b0001, mantissa};
    two = {3'b001, mantissa, 1'b0};
    less_one = scaled - one;
    less_two = scaled - two;
    three_sum = scaled ^ ~one ^ ~two;
    three_carry = ((scaled & ~one) | (scaled & ~two) | (~one & ~two)) << 1;
    less_three = three_sum + three_carry + 27'd2;
    if (!less_three[26]) begin
      divide_step = {less_three[23:0], 2'd3};
    end else if (!less_two[26]) begin
      divide_step = {less_two[23:0], 2'd2};
    end else if (!less_one[26]) begin
      divide_step = {less_one[23:0], 2'd1};
    end else begin
      divide_step = {remainder[21:0], 2'b00, 2'd0};
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [1:0] last_digits(input logic [23:0] remainder, input logic [22:0] mantissa);
    logic [26:0] scaled;
    logic [26:0] one;
    logic [26:0] two;
    logic [26:0] three;
    scaled = {1'b0, remainder, 2'b00};
    one = {4'b0001, mantissa};
    two = {3'b001, mantissa, 1'b0};
    three = one + two;
    if (scaled >= three) begin
      last_digits = 2'd3;
    end else if (scaled >= two) begin
      last_digits = 2'd2;
    end else if (scaled >= one) begin
      last_digits = 2'd1;
    end else begin
      last_digits = 2'd0;
    end
  endfunction

  // The last stage holds the reciprocal itself, with the 2^24 case folded in.
  logic [24:0] recip;
  logic        recip_outside;
  logic [5:0]  recip_shift;

  for (genvar n = 0; n < DIV_STAGES; n++) begin : g_div
    logic [23:0] remainder_in;
    logic [22:0] mantissa_in;
    logic        special_in;
    logic        outside_in;
    logic [5:0]  shift_in;

    if (n == 0) begin : g_head
      assign remainder_in = 24'h800000;
      assign mantissa_in = norm_mantissa;
      assign special_in = norm_special;
      assign outside_in = norm_outside;
      assign shift_in = norm_shift;
    end else begin : g_body
      assign remainder_in = g_div[n-1].g_carry.remainder;
      assign mantissa_in = g_div[n-1].g_carry.mantissa;
      assign special_in = g_div[n-1].g_carry.special;
      assign outside_in = g_div[n-1].g_carry.outside;
      assign shift_in = g_div[n-1].g_carry.shift;
    end

    if (n < DIV_STAGES - 1) begin : g_carry
      logic [2*n+1:0] quotient;
      logic [23:0]    remainder;
      logic [22:0]    mantissa;
      logic           special;
      logic           outside;
      logic [5:0]     shift;
      logic [25:0]    step;

      assign step = divide_step(remainder_in, mantissa_in);

      if (n == 0) begin : g_start
        always_ff @(posedge clk) begin
          if (advance) begin
            quotient <= step[1:0];
          end
        end
      end else begin : g_append
        always_ff @(posedge clk) begin
          if (advance) begin
            quotient <= {g_div[n-1].g_carry.quotient, step[1:0]};
          end
        end
      end

      always_ff @(posedge clk) begin
        if (advance) begin
          remainder <= step[25:2];
          mantissa <= mantissa_in;
          special <= special_in;
          outside <= outside_in;
          shift <= shift_in;
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (advance) begin
          recip <= special_in ? 25'h1000000 : {1'b0, g_div[n-1].g_carry.quotient, last_digits(remainder_in, mantissa_in)};
          recip_outside <= outside_in;
          recip_shift <= shift_in;
        end
      end
    end
  end

  // NUMERATORS
  // Stepped beside the last divider stage, so they meet their reciprocal there.
  localparam int NUM_STAGE = 2 + DIV_STAGES - 1;

  logic signed [47:0] nu_value;
  logic signed [47:0] nv_value;
  logic signed [47:0] nu_step;
  logic signed [47:0] nv_step;

  assign n_take = advance && tok_alive[NUM_STAGE-1] && tok_first[NUM_STAGE-1];

  always_ff @(posedge clk) begin
    if (advance && tok_alive[NUM_STAGE-1]) begin
      if (tok_first[NUM_STAGE-1]) begin
        nu_value <= nu_next;
        nv_value <= nv_next;
        nu_step <= 48'(coef_blend[0]) * 48'(LANES);
        nv_step <= 48'(coef_blend[3]) * 48'(LANES);
      end else begin
        nu_value <= nu_value + nu_step;
        nv_value <= nv_value + nv_step;
      end
    end
  end

  // SOURCE POSITION
  // N * r over three stages: the 25 partial products are reduced to four rows by carry-save
  // adders, the four rows are summed, and the product is shifted by p + 4. A negative numerator
  // puts the pixel outside whatever its size, so only the magnitude of a positive one is multiplied.
  localparam int PW = 72;

  function automatic logic [2*PW-1:0] carry_save(input logic [PW-1:0] a, input logic [PW-1:0] b,
                                                 input logic [PW-1:0] c);
    carry_save = {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [4*PW-1:0] partial_rows(input logic [46:0] value, input logic [24:0] factor);
    logic [PW-1:0] level0 [25];
    logic [PW-1:0] level1 [17];
    logic [PW-1:0] level2 [12];
    logic [PW-1:0] level3 [8];
    logic [PW-1:0] level4 [6];
    logic [PW-1:0] level5 [4];
    for (int i = 0; i < 25; i++) begin
      level0[i] = factor[i] ? PW'(value) << i : '0;
    end
    for (int i = 0; i < 8; i++) begin
      {level1[2*i+1], level1[2*i]} = carry_save(level0[3*i], level0[3*i+1], level0[3*i+2]);
    end
    level1[16] = level0[24];
    for (int i = 0; i < 5; i++) begin
      {level2[2*i+1], level2[2*i]} = carry_save(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level2[10] = level1[15];
    level2[11] = level1[16];
    for (int i = 0; i < 4; i++) begin
      {level3[2*i+1], level3[2*i]} = carry_save(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level4[2*i+1], level4[2*i]} = carry_save(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end
    level4[4] = level3[6];
    level4[5] = level3[7];
    for (int i = 0; i < 2; i++) begin
      {level5[2*i+1], level5[2*i]} = carry_save(level4[3*i], level4[3*i+1], level4[3*i+2]);
    end
    partial_rows = {level5[3], level5[2], level5[1], level5[0]};
  endfunction

  logic [4*PW-1:0]    u_rows;
  logic [4*PW-1:0]    v_rows;
  logic               mul1_outside;
  logic [5:0]         mul1_shift;
  logic [PW-1:0]      u_product;
  logic [PW-1:0]      v_product;
  logic               mul2_outside;
  logic [5:0]         mul2_shift;
  logic [PW-1:0]      u_shifted;
  logic [PW-1:0]      v_shifted;
  logic [18:0]        u_fx;
  logic [18:0]        v_fx;
  logic               u_fits;
  logic               v_fits;
  logic               mul3_outside;

  assign u_shifted = u_product >> mul2_shift;
  assign v_shifted = v_product >> mul2_shift;

  always_ff @(posedge clk) begin
    if (advance) begin
      u_rows <= partial_rows(nu_value[46:0], recip);
      v_rows <= partial_rows(nv_value[46:0], recip);
      mul1_outside <= recip_outside || nu_value[47] || nv_value[47];
      mul1_shift <= recip_shift;
      u_product <= u_rows[0 +: PW] + u_rows[PW +: PW] + u_rows[2*PW +: PW] + u_rows[3*PW +: PW];
      v_product <= v_rows[0 +: PW] + v_rows[PW +: PW] + v_rows[2*PW +: PW] + v_rows[3*PW +: PW];
      mul2_outside <= mul1_outside;
      mul2_shift <= mul1_shift;
      u_fx <= u_shifted[18:0];
      v_fx <= v_shifted[18:0];
      u_fits <= u_shifted[PW-1:19] == '0;
      v_fits <= v_shifted[PW-1:19] == '0;
      mul3_outside <= mul2_outside;
    end
  end

  // ROWS AND COLUMNS
  logic [10:0]        first_active;
  logic [10:0]        last_active;
  logic [4:0]         base_active;
  logic [10:0]        use_first;
  logic [10:0]        use_last;
  logic [4:0]         use_base;
  logic [10:0]        u_int;
  logic [10:0]        v_int;
  logic [10:0]        row_below;
  logic signed [19:0] chroma_t;
  logic signed [10:0] chroma_pair;
  logic signed [11:0] chroma_c0;
  logic signed [11:0] chroma_c1;

  function automatic logic [10:0] clamp_row(input logic [10:0] row, input logic [10:0] low, input logic [10:0] high);
    if (row < low) begin
      clamp_row = low;
    end else if (row > high) begin
      clamp_row = high;
    end else begin
      clamp_row = row;
    end
  endfunction

  function automatic logic [10:0] clamp_column(input logic signed [11:0] column);
    if (column < 12'(LANE)) begin
      clamp_column = 11'(LANE);
    end else if (column > 12'(1534 + LANE)) begin
      clamp_column = 11'(1534 + LANE);
    end else begin
      clamp_column = column[10:0];
    end
  endfunction

  assign use_first = tok_first[STAGES-2] ? first_next : first_active;
  assign use_last = tok_first[STAGES-2] ? last_next : last_active;
  assign use_base = tok_first[STAGES-2] ? base_next : base_active;
  assign u_int = u_fx[18:8];
  assign v_int = v_fx[18:8];
  // The bottom clamp of the lower row is left to the span's last row, which never exceeds
  // CAM_ROWS - 1.
  assign row_below = v_int + 11'd1;
  assign chroma_t = $signed({1'b0, u_fx}) - 20'(256 * LANE);
  assign chroma_pair = 11'(chroma_t >>> 9);
  assign chroma_c0 = 12'(chroma_pair) * 12'sd2 + 12'(LANE);
  assign chroma_c1 = chroma_c0 + 12'sd2;

  logic        pos_inside;
  logic [4:0]  pos_row0;
  logic [10:0] pos_row1;
  logic [10:0] pos_c0;
  logic [10:0] pos_c1;
  logic [10:0] pos_cc0;
  logic [10:0] pos_cc1;
  logic [7:0]  pos_fu;
  logic [7:0]  pos_fv;
  logic [7:0]  pos_fc;
  logic [4:0]  pos_base;

  always_ff @(posedge clk) begin
    if (advance && tok_alive[STAGES-2] && tok_first[STAGES-2]) begin
      first_active <= first_next;
      last_active <= last_next;
      base_active <= base_next;
    end
    if (advance) begin
      pos_inside <= !mul3_outside && u_fits && v_fits && !(u_fx[18] && u_fx[17]) && v_int < cfg_cam_rows;
      pos_row0 <= 5'(clamp_row(v_int, use_first, use_last));
      pos_row1 <= clamp_row(row_below, use_first, use_last);
      pos_c0 <= u_int;
      pos_c1 <= u_int == 11'd1535 ? 11'd1535 : u_int + 11'd1;
      pos_cc0 <= clamp_column(chroma_c0);
      pos_cc1 <= clamp_column(chroma_c1);
      pos_fu <= u_fx[7:0];
      pos_fv <= v_fx[7:0];
      pos_fc <= 8'(chroma_t[8:1]);
      pos_base <= use_base;
    end
  end

  // COORDINATE FIFO
  // Two entries keep one coordinate a cycle flowing, because the pipeline holds on a registered
  // full flag. Entries of the pending span are the youngest, so a dropped head is removed by
  // winding the write pointer back over them.
  logic [ENTRY_BITS-1:0] fifo_mem [2];
  logic [ENTRY_BITS-1:0] fifo_in;
  logic [ENTRY_BITS-1:0] fifo_out;
  logic                  fifo_wr_ptr;
  logic                  fifo_rd_ptr;
  logic [1:0]            fifo_count;
  logic [1:0]            fifo_pend;
  logic [1:0]            fifo_count_next;
  logic                  fifo_write;
  logic                  fifo_write_pend;
  logic                  fifo_pop_pend;
  logic                  fifo_full_soon;
  logic [6:0]            word_lo;
  logic [6:0]            word_hi;
  logic [4:0]            slot0;
  logic [4:0]            slot1;
  logic [6:0]            place_lo;
  logic [6:0]            place_hi;

  // Column group and slice address row of a word: word mod 6 and word div 6, the latter as
  // (word * 43) >> 8, which is exact for words 0 to 95.
  function automatic logic [6:0] word_place(input logic [6:0] word);
    logic [3:0] row;
    row = 4'((12'(word) * 12'd43) >> 8);
    word_place = {3'(word - 7'(row) * 7'd6), row};
  endfunction

  assign word_lo = pos_cc0 < pos_c0 ? pos_cc0[10:4] : pos_c0[10:4];
  assign word_hi = pos_cc1 > pos_c1 ? pos_cc1[10:4] : pos_c1[10:4];
  assign place_lo = word_place(word_lo);
  assign place_hi = word_place(word_hi);
  assign slot0 = pos_base + pos_row0;
  assign slot1 = pos_base + pos_row1[4:0];
  assign fifo_in = {tok_first[STAGES-1], tok_gen[STAGES-1], pos_inside, pos_row1, slot0, slot1,
                    word_lo, word_hi, place_lo, place_hi, pos_cc1[4:0], pos_cc0[4:0], pos_c1[4:0], pos_c0[4:0], pos_fu, pos_fv, pos_fc};
  assign fifo_out = fifo_mem[fifo_rd_ptr];

  assign fifo_write = advance && tok_alive[STAGES-1];
  assign fifo_write_pend = fifo_write && pend_valid && !pend_fill && tok_gen[STAGES-1] == pend_gen;
  assign fifo_pop_pend = cf_pop && fifo_count == fifo_pend;
  assign first_written = fifo_write_pend && tok_first[STAGES-1];
  assign fifo_count_next = fifo_count + 2'(fifo_write) - 2'(cf_pop) - (kill ? fifo_pend : 2'd0);
  assign advance = !fifo_full_soon;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      fifo_wr_ptr <= 1'b0;
      fifo_rd_ptr <= 1'b0;
      fifo_count <= 2'd0;
      fifo_pend <= 2'd0;
      fifo_full_soon <= 1'b0;
    end else begin
      fifo_wr_ptr <= fifo_wr_ptr ^ fifo_write ^ (kill && fifo_pend[0]);
      fifo_rd_ptr <= fifo_rd_ptr ^ cf_pop;
      fifo_count <= fifo_count_next;
      fifo_full_soon <= fifo_count_next == 2'd2;
      if (span_release || kill) begin
        fifo_pend <= 2'd0;
      end else begin
        fifo_pend <= fifo_pend + 2'(fifo_write_pend) - 2'(fifo_pop_pend);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo_mem[fifo_wr_ptr] <= fifo_in;
    end
  end

  assign cf_valid = fifo_count != 2'd0;
  assign {cf_first, cf_gen, cf_inside, cf_row1, cf_slot0, cf_slot1, cf_word_lo, cf_word_hi, cf_place_lo,
          cf_place_hi, cf_col,
          cf_fu, cf_fv, cf_fc} = fifo_out;

  // CHECKS
  a_numerators_ready: assert property (@(posedge clk) disable iff (rst || flush) !n_take || n_ready);
  a_fifo_room: assert property (@(posedge clk) disable iff (rst || flush) !fifo_write || fifo_count < 2'd2 || cf_pop);
  a_release_ready: assert property (@(posedge clk) disable iff (rst || flush) !span_release || pend_ready);

endmodule
