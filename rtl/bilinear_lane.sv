// Two-row word window and bilinear luma and chroma filter of one lane.
module bilinear_lane (
  input  logic          clk,
  input  logic          px_fill,
  input  logic [7:0]    px_fu,
  input  logic [7:0]    px_fv,
  input  logic [7:0]    px_fc,
  input  logic [19:0]   px_col,
  input  logic [3:0]    win_load,
  input  logic [1023:0] rd_data,
  output logic [15:0]   pix,
  output logic          pix_fill
);

  // PIXEL DELAY
  // The pixel waits three cycles for its words, which arrive from the hub in the third.
  logic        delay_fill [3];
  logic [7:0]  delay_fu [3];
  logic [7:0]  delay_fv [3];
  logic [7:0]  delay_fc [3];
  logic [19:0] delay_col [3];

  always_ff @(posedge clk) begin
    delay_fill[0] <= px_fill;
    delay_fu[0] <= px_fu;
    delay_fv[0] <= px_fv;
    delay_fc[0] <= px_fc;
    delay_col[0] <= px_col;
    for (int d = 1; d < 3; d++) begin
      delay_fill[d] <= delay_fill[d-1];
      delay_fu[d] <= delay_fu[d-1];
      delay_fv[d] <= delay_fv[d-1];
      delay_fc[d] <= delay_fc[d-1];
      delay_col[d] <= delay_col[d-1];
    end
  end

  // WINDOW
  // Slot s of a row holds the word of parity s, so a column's place in the two slots is its
  // low five bits. Words of parity s for row j come from requester s*2+j.
  logic [255:0] window [2][2];
  logic [255:0] current [2][2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int s = 0; s < 2; s++) begin
        current[j][s] = win_load[j*2+s] ? rd_data[(s*2+j)*256 +: 256] : window[j][s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      for (int s = 0; s < 2; s++) begin
        if (win_load[j*2+s]) begin
          window[j][s] <= current[j][s];
        end
      end
    end
  end

  // EXTRACT
  logic [7:0] sample_luma [2][2];
  logic [7:0] sample_chroma [2][2];
  logic       sample_fill;
  logic [7:0] sample_fu;
  logic [7:0] sample_fv;
  logic [7:0] sample_fc;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      logic [511:0] row;
      row = {current[j][1], current[j][0]};
      sample_luma[j][0] <= row[delay_col[2][4:0]*16 +: 8];
      sample_luma[j][1] <= row[delay_col[2][9:5]*16 +: 8];
      sample_chroma[j][0] <= row[delay_col[2][14:10]*16 + 8 +: 8];
      sample_chroma[j][1] <= row[delay_col[2][19:15]*16 + 8 +: 8];
    end
    sample_fill <= delay_fill[2];
    sample_fu <= delay_fu[2];
    sample_fv <= delay_fv[2];
    sample_fc <= delay_fc[2];
  end

  // HORIZONTAL
  logic [15:0] luma_top;
  logic [15:0] luma_bottom;
  logic [15:0] chroma_top;
  logic [15:0] chroma_bottom;
  logic        across_fill;
  logic [7:0]  across_luma_fv;
  logic [8:0]  across_luma_upper;
  logic [7:0]  across_chroma_fv;
  logic [8:0]  across_chroma_upper;

  always_ff @(posedge clk) begin
    luma_top <= 16'(sample_luma[0][0]) * (16'd256 - 16'(sample_fu)) + 16'(sample_luma[0][1]) * 16'(sample_fu);
    luma_bottom <= 16'(sample_luma[1][0]) * (16'd256 - 16'(sample_fu)) + 16'(sample_luma[1][1]) * 16'(sample_fu);
    chroma_top <= 16'(sample_chroma[0][0]) * (16'd256 - 16'(sample_fc)) + 16'(sample_chroma[0][1]) * 16'(sample_fc);
    chroma_bottom <= 16'(sample_chroma[1][0]) * (16'd256 - 16'(sample_fc)) + 16'(sample_chroma[1][1]) * 16'(sample_fc);
    across_fill <= sample_fill;
    across_luma_fv <= sample_fv;
    across_luma_upper <= 9'd256 - 9'(sample_fv);
    across_chroma_fv <= sample_fv;
    across_chroma_upper <= 9'd256 - 9'(sample_fv);
  end

  // VERTICAL WEIGHTS
  // The weights are registered ready and once for each channel, because the subtract and the
  // fan-out to four multipliers missed the clock.
  logic [23:0] luma_upper;
  logic [23:0] luma_lower;
  logic [23:0] chroma_upper;
  logic [23:0] chroma_lower;
  logic        weigh_fill;

  always_ff @(posedge clk) begin
    luma_upper <= 24'(luma_top) * 24'(across_luma_upper);
    luma_lower <= 24'(luma_bottom) * 24'(across_luma_fv);
    chroma_upper <= 24'(chroma_top) * 24'(across_chroma_upper);
    chroma_lower <= 24'(chroma_bottom) * 24'(across_chroma_fv);
    weigh_fill <= across_fill;
  end

  // VERTICAL SUM
  logic [23:0] luma_sum;
  logic [23:0] chroma_sum;
  logic [7:0]  blend_luma;
  logic [7:0]  blend_chroma;
  logic        blend_fill;

  assign luma_sum = luma_upper + luma_lower + 24'd32768;
  assign chroma_sum = chroma_upper + chroma_lower + 24'd32768;

  always_ff @(posedge clk) begin
    blend_luma <= 8'(luma_sum >> 16);
    blend_chroma <= 8'(chroma_sum >> 16);
    blend_fill <= weigh_fill;
  end

  // OUTPUT
  // A fill pixel is only marked here. The display puts in its own copy of the fill colour, so
  // that every fill of a frame has the colour that the frame started with.
  always_ff @(posedge clk) begin
    pix <= {blend_chroma, blend_luma};
    pix_fill <= blend_fill;
  end

endmodule
