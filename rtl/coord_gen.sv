// Source coordinates of one lane, stepped from the span setup and held in a two-entry FIFO.
module coord_gen #(
  parameter int LANE = 0
) (
  input  logic               clk,

  input  logic               sp_advance,
  input  logic               sp_start,
  input  logic               sp_num_start,
  input  logic signed [47:0] sp_d_start,
  input  logic signed [47:0] sp_nu_start,
  input  logic signed [47:0] sp_nv_start,
  input  logic signed [33:0] sp_a_d,
  input  logic signed [33:0] sp_a_x,
  input  logic signed [33:0] sp_a_y,
  input  logic signed [33:0] sp_d_step,
  input  logic signed [33:0] sp_nu_step,
  input  logic signed [33:0] sp_nv_step,
  input  logic [10:0]        sp_first,
  input  logic [10:0]        sp_last,
  input  logic [4:0]         sp_base,
  input  logic               sp_fifo_write,
  input  logic               sp_fifo_wr_ptr,
  input  logic               sp_fifo_rd_ptr,

  input  logic [10:0]        cfg_cam_rows,

  output logic               cf_inside,
  output logic [10:0]        cf_row1,
  output logic [4:0]         cf_slot0,
  output logic [4:0]         cf_slot1,
  output logic [6:0]         cf_word_lo,
  output logic [6:0]         cf_word_hi,
  output logic [6:0]         cf_place_lo,
  output logic [6:0]         cf_place_hi,
  output logic [19:0]        cf_col,
  output logic [7:0]         cf_fu,
  output logic [7:0]         cf_fv,
  output logic [7:0]         cf_fc
);

  // Stage 0 holds D, stage 1 its normalised form, stages 2 to 12 the divider, stage 13 the
  // reciprocal and the normalised numerators, 14 and 15 the products, 16 the rows and columns.
  localparam int DIV_STAGES = 12;
  localparam int ENTRY_BITS = 94;
  localparam logic [5:0] OUTSIDE = 6'd63;

  logic advance;

  assign advance = sp_advance;

  // LANE OFFSET
  // Lanes sit one pixel apart and both step by two pixels. The upper lane adds one pixel to the
  // span-start sums a cycle ahead, because the add in front of the step mux missed the clock. The
  // setup gives the sums a settled cycle before they are taken.
  logic signed [47:0] d_first;
  logic signed [47:0] nu_first;
  logic signed [47:0] nv_first;

  if (LANE == 0) begin : g_base_lane
    logic unused_offset;

    assign unused_offset = ^{sp_a_d, sp_a_x, sp_a_y};
    assign d_first = sp_d_start;
    assign nu_first = sp_nu_start;
    assign nv_first = sp_nv_start;
  end else begin : g_offset_lane
    always_ff @(posedge clk) begin
      d_first <= sp_d_start + 48'(sp_a_d);
      nu_first <= sp_nu_start + 48'(sp_a_x);
      nv_first <= sp_nv_start + 48'(sp_a_y);
    end
  end

  // DENOMINATOR
  logic signed [47:0] d_value;

  always_ff @(posedge clk) begin
    if (advance) begin
      if (sp_start) begin
        d_value <= d_first;
      end else begin
        d_value <= d_value + (48'(sp_d_step) <<< 1);
      end
    end
  end

  // NORMALISE
  // The leading one's position p travels with the mantissa, and 63 marks D <= 0.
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
  logic [22:0] norm_mantissa;
  logic [5:0]  norm_lead;

  assign norm_zeros = leading_zeros(d_value);
  assign norm_top = 23'((d_value << norm_zeros) >> 24);

  always_ff @(posedge clk) begin
    if (advance) begin
      norm_mantissa <= norm_top;
      norm_lead <= d_value[47] || d_value == 48'd0 ? OUTSIDE : 6'd47 - norm_zeros;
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

  logic [24:0] recip;
  logic        recip_outside;

  for (genvar n = 0; n < DIV_STAGES; n++) begin : g_div
    logic [23:0] remainder_in;
    logic [22:0] mantissa_in;
    logic [5:0]  lead_in;

    if (n == 0) begin : g_head
      assign remainder_in = 24'h800000;
      assign mantissa_in = norm_mantissa;
      assign lead_in = norm_lead;
    end else begin : g_body
      assign remainder_in = g_div[n-1].g_carry.remainder;
      assign mantissa_in = g_div[n-1].g_carry.mantissa;
      assign lead_in = g_div[n-1].g_carry.lead;
    end

    if (n < DIV_STAGES - 1) begin : g_carry
      logic [2*n+1:0] quotient;
      logic [23:0]    remainder;
      logic [22:0]    mantissa;
      logic [5:0]     lead;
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
          lead <= lead_in;
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (advance) begin
          if (mantissa_in == 23'd0) begin
            recip <= 25'h1000000;
          end else begin
            recip <= {1'b0, g_div[n-1].g_carry.quotient, last_digits(remainder_in, mantissa_in)};
          end
          recip_outside <= lead_in == OUTSIDE;
        end
      end
    end
  end

  // NUMERATORS
  // Stepped from stage 12 on, so they meet their leading-one position there and their
  // reciprocal one stage later.
  logic signed [47:0] nu_value;
  logic signed [47:0] nv_value;

  always_ff @(posedge clk) begin
    if (advance) begin
      if (sp_num_start) begin
        nu_value <= nu_first;
        nv_value <= nv_first;
      end else begin
        nu_value <= nu_value + (48'(sp_nu_step) <<< 1);
        nv_value <= nv_value + (48'(sp_nv_step) <<< 1);
      end
    end
  end

  // A numerator at or above 2^p, or below zero, puts the pixel outside whatever its reciprocal,
  // so only the 23 bits below the leading-one position are multiplied.
  logic [5:0]  num_lead;
  logic [46:0] num_above;
  logic [22:0] nu_shifted;
  logic [22:0] nv_shifted;
  logic [22:0] nu_norm;
  logic [22:0] nv_norm;
  logic        num_outside;

  assign num_lead = g_div[DIV_STAGES-2].g_carry.lead;
  assign num_above = {47{1'b1}} << num_lead;
  assign nu_shifted = 23'({nu_value[46:0], 23'd0} >> num_lead);
  assign nv_shifted = 23'({nv_value[46:0], 23'd0} >> num_lead);

  always_ff @(posedge clk) begin
    if (advance) begin
      nu_norm <= nu_shifted;
      nv_norm <= nv_shifted;
      num_outside <= nu_value[47] || nv_value[47] || (nu_value[46:0] & num_above) != '0 ||
                     (nv_value[46:0] & num_above) != '0;
    end
  end

  // SOURCE POSITION
  // The product n * r is formed from three slices of r (bits 8:0, 16:9, 24:17) and summed a stage
  // later. The low slice's bits 8:0 are final product bits below the fraction, so only its upper
  // 23 bits go on. As r is at most 2^24, the top slice's part fits in 30 bits.
  logic [22:0] u_low;
  logic [30:0] u_mid;
  logic [29:0] u_top_part;
  logic [22:0] v_low;
  logic [30:0] v_mid;
  logic [29:0] v_top_part;
  logic        mul_outside;
  logic [20:0] u_top;
  logic [20:0] v_top;
  logic [18:0] u_fx;
  logic [18:0] v_fx;
  logic        u_fits;
  logic        v_fits;
  logic        fx_outside;

  assign u_top = 21'((39'(u_low) + (39'(u_mid)) + (39'(u_top_part) << 8)) >> 18);
  assign v_top = 21'((39'(v_low) + (39'(v_mid)) + (39'(v_top_part) << 8)) >> 18);

  always_ff @(posedge clk) begin
    if (advance) begin
      u_low <= 23'((32'(nu_norm) * 32'(recip[8:0])) >> 9);
      u_mid <= 31'(nu_norm) * 31'(recip[16:9]);
      u_top_part <= 30'(nu_norm) * 30'(recip[24:17]);
      v_low <= 23'((32'(nv_norm) * 32'(recip[8:0])) >> 9);
      v_mid <= 31'(nv_norm) * 31'(recip[16:9]);
      v_top_part <= 30'(nv_norm) * 30'(recip[24:17]);
      mul_outside <= recip_outside || num_outside;
      u_fx <= u_top[18:0];
      v_fx <= v_top[18:0];
      u_fits <= u_top[20:19] == 2'd0;
      v_fits <= v_top[20:19] == 2'd0;
      fx_outside <= mul_outside;
    end
  end

  // ROWS AND COLUMNS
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
    if (advance) begin
      pos_inside <= !fx_outside && u_fits && v_fits && !(u_fx[18] && u_fx[17]) && v_int < cfg_cam_rows;
      pos_row0 <= 5'(clamp_row(v_int, sp_first, sp_last));
      pos_row1 <= clamp_row(row_below, sp_first, sp_last);
      pos_c0 <= u_int;
      pos_c1 <= u_int == 11'd1535 ? 11'd1535 : u_int + 11'd1;
      pos_cc0 <= clamp_column(chroma_c0);
      pos_cc1 <= clamp_column(chroma_c1);
      pos_fu <= u_fx[7:0];
      pos_fv <= v_fx[7:0];
      pos_fc <= 8'(chroma_t[8:1]);
      pos_base <= sp_base;
    end
  end

  // COORDINATE FIFO
  logic [ENTRY_BITS-1:0] fifo_mem [2];
  logic [ENTRY_BITS-1:0] fifo_in;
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
  assign fifo_in = {pos_inside, pos_row1, slot0, slot1, word_lo, word_hi, place_lo, place_hi,
                    pos_cc1[4:0], pos_cc0[4:0], pos_c1[4:0], pos_c0[4:0], pos_fu, pos_fv, pos_fc};

  always_ff @(posedge clk) begin
    if (sp_fifo_write) begin
      fifo_mem[sp_fifo_wr_ptr] <= fifo_in;
    end
  end

  assign {cf_inside, cf_row1, cf_slot0, cf_slot1, cf_word_lo, cf_word_hi, cf_place_lo, cf_place_hi, cf_col,
          cf_fu, cf_fv, cf_fc} = fifo_mem[sp_fifo_rd_ptr];

endmodule
