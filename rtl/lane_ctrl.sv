// Fetch sequencing and output control shared by the two bilinear lanes.
module lane_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  input  logic [19:0] head_tag,
  input  logic        head_fill,
  input  logic [10:0] head_bad_from,
  input  logic        span_release,
  output logic        lanes_ready,
  output logic        span_done,

  input  logic [1:0]  cg_ready,
  input  logic [1:0]  cg_drop,
  input  logic [1:0]  cg_pend_gen,
  input  logic [1:0]  cf_valid,
  input  logic [1:0]  cf_first,
  input  logic [1:0]  cf_gen,
  input  logic [1:0]  cf_inside,
  input  logic [21:0] cf_row1,
  input  logic [9:0]  cf_slot0,
  input  logic [9:0]  cf_slot1,
  input  logic [13:0] cf_word_lo,
  input  logic [13:0] cf_word_hi,
  input  logic [13:0] cf_place_lo,
  input  logic [13:0] cf_place_hi,
  input  logic [39:0] cf_col,
  input  logic [15:0] cf_fu,
  input  logic [15:0] cf_fv,
  input  logic [15:0] cf_fc,
  output logic        cf_pop,

  input  logic [31:0] slot_bad,

  output logic [3:0]  rq_valid,
  output logic [19:0] rq_slot,
  output logic [27:0] rq_word,
  input  logic [3:0]  rq_grant,
  input  logic [3:0]  rd_valid,

  output logic [1:0]  px_fill,
  output logic [15:0] px_fu,
  output logic [15:0] px_fv,
  output logic [15:0] px_fc,
  output logic [39:0] px_col,
  output logic [7:0]  win_load,
  input  logic [31:0] lane_pix,
  input  logic [1:0]  lane_pix_fill,

  input  logic        fifo_credit_ok,
  output logic        fifo_wr_valid,
  output logic [33:0] fifo_wr_data,       // fill marks of both pixels, then the pixels
  output logic        fifo_wr_first,
  output logic [19:0] fifo_wr_tag
);

  // Requester p*2+j fetches the row j words of parity p for both lanes, and slot p of each row
  // window holds the word of parity p. Two requesters of different parity never meet on a slice.

  // RELEASED SPANS
  logic [1:0]  relq_count;
  logic [19:0] relq_tag [2];
  logic        relq_fill [2];
  logic [10:0] relq_bad_from [2];
  logic [4:0]  pair_count;
  logic        act_valid;
  logic [19:0] act_tag;
  logic        act_fill;
  logic [10:0] act_bad_from;
  logic        span_push;
  logic        span_pop;
  logic        complete;

  // A span released into an empty queue starts in its release cycle.
  assign span_push = span_release && !flush;
  assign act_valid = relq_count != 2'd0 || span_push;
  assign act_tag = relq_count != 2'd0 ? relq_tag[0] : head_tag;
  assign act_fill = relq_count != 2'd0 ? relq_fill[0] : head_fill;
  assign act_bad_from = relq_count != 2'd0 ? relq_bad_from[0] : head_bad_from;
  assign span_pop = complete && pair_count == 5'd31;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      relq_count <= 2'd0;
      pair_count <= 5'd0;
    end else begin
      relq_count <= relq_count + 2'(span_push) - 2'(span_pop);
      if (complete) begin
        pair_count <= pair_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (span_pop) begin
      relq_tag[0] <= relq_tag[1];
      relq_fill[0] <= relq_fill[1];
      relq_bad_from[0] <= relq_bad_from[1];
    end
    if (span_push && (relq_count == 2'd0 || (relq_count == 2'd1 && span_pop))) begin
      relq_tag[0] <= head_tag;
      relq_fill[0] <= head_fill;
      relq_bad_from[0] <= head_bad_from;
    end
    if (span_push && relq_count != 2'd0 && !(relq_count == 2'd1 && span_pop)) begin
      relq_tag[1] <= head_tag;
      relq_fill[1] <= head_fill;
      relq_bad_from[1] <= head_bad_from;
    end
  end

  // The next head may be released while the span ahead issues its last pair, which keeps spans
  // back to back without letting the queue grow.
  assign lanes_ready = cg_ready[0] && cg_ready[1] && !span_release && !flush &&
                       (relq_count == 2'd0 || (relq_count == 2'd1 && pair_count == 5'd31));

  // WINDOW TAGS
  logic [11:0] tag_word [2][2][2];
  logic        tag_valid [2][2][2];

  // PLAN
  // A lane row needs at most one word of each parity. A word already planned into its window slot
  // is not fetched again within the span, and a word that both lanes miss is fetched once for both.
  logic [6:0]  head_word [2][2];
  logic [4:0]  head_slot [2][2];
  logic        head_need [2][2];
  logic [1:0]  plan_pend [2][2];
  logic        plan_share [2][2];
  logic [3:0]  plan_key [2][2][2];
  logic [7:0]  plan_addr [2][2][2];

  logic [6:0]  head_place [2][2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [6:0] word_lo;
      logic [6:0] word_hi;
      word_lo = cf_word_lo[k*7 +: 7];
      word_hi = cf_word_hi[k*7 +: 7];
      head_slot[k][0] = cf_slot0[k*5 +: 5];
      head_slot[k][1] = cf_slot1[k*5 +: 5];
      for (int p = 0; p < 2; p++) begin
        head_word[k][p] = word_lo[0] == p[0] ? word_lo : word_hi;
        head_place[k][p] = word_lo[0] == p[0] ? cf_place_lo[k*7 +: 7] : cf_place_hi[k*7 +: 7];
        head_need[k][p] = cf_inside[k] && (word_lo[0] == p[0] || word_hi[0] == p[0]);
      end
    end
    for (int j = 0; j < 2; j++) begin
      for (int p = 0; p < 2; p++) begin
        logic [1:0] miss;
        for (int k = 0; k < 2; k++) begin
          miss[k] = head_need[k][p] && !(!cf_first[0] && tag_valid[k][j][p] &&
                                         tag_word[k][j][p] == {head_slot[k][j], head_word[k][p]});
          plan_key[j][p][k] = {head_slot[k][j][0], head_place[k][p][6:4]};
          plan_addr[j][p][k] = {head_slot[k][j][4:1], head_place[k][p][3:0]};
        end
        plan_share[j][p] = miss[0] && miss[1] && head_slot[0][j] == head_slot[1][j] &&
                           head_word[0][p] == head_word[1][p];
        plan_pend[j][p] = {miss[1] && !plan_share[j][p], miss[0]};
      end
    end
  end

  // ISSUE STAGE
  logic        is_valid;
  logic        is_first;
  logic        is_gen;
  logic [1:0]  is_inside;
  logic [10:0] is_row1 [2];
  logic [4:0]  is_slot [2][2];
  logic [6:0]  is_word [2][2];
  logic [39:0] is_col;
  logic [15:0] is_fu;
  logic [15:0] is_fv;
  logic [15:0] is_fc;
  logic [1:0]  is_pend [2][2];
  logic        is_share [2][2];
  logic [3:0]  is_key [2][2][2];
  logic [7:0]  is_addr [2][2][2];
  logic        is_load;
  logic        is_drop;
  logic        issue_go;
  logic        pair_done;
  logic [1:0]  pend_next [2][2];
  logic [1:0]  issue_dest [4];
  logic [3:0]  issue_want;
  logic [3:0]  issue_grant;
  logic        issue_single;

  assign issue_go = act_valid && !act_fill && is_valid && fifo_credit_ok && !flush;
  assign is_drop = cg_drop[0] && is_valid && is_first && is_gen == cg_pend_gen[0];

  // The requests depend on registers alone, so their grants are worked out here as the crossbar
  // does it, and the late release and credit only gate the result. Requesters of one parity
  // meet only across rows, where row 0 has the lower index and wins.
  always_comb begin
    logic       lane [4];
    logic [3:0] key [4];
    logic [7:0] addr [4];
    for (int q = 0; q < 4; q++) begin
      logic p;
      logic j;
      p = q[1];
      j = q[0];
      lane[q] = !is_pend[j][p][0];
      issue_want[q] = is_pend[j][p] != 2'd0;
      key[q] = is_key[j][p][lane[q]];
      addr[q] = is_addr[j][p][lane[q]];
      rq_valid[q] = issue_go && issue_want[q];
      rq_slot[q*5 +: 5] = is_slot[lane[q]][j];
      rq_word[q*7 +: 7] = is_word[lane[q]][p];
      issue_dest[q] = lane[q] ? 2'b10 : {is_share[j][p], 1'b1};
    end
    issue_single = 1'b1;
    for (int p = 0; p < 2; p++) begin
      logic blocked;
      blocked = issue_want[p*2] && key[p*2] == key[p*2+1] && addr[p*2] != addr[p*2+1];
      issue_grant[p*2] = issue_want[p*2];
      issue_grant[p*2+1] = issue_want[p*2+1] && !blocked;
      for (int j = 0; j < 2; j++) begin
        pend_next[j][p] = issue_grant[p*2+j] ? is_pend[j][p] & (lane[p*2+j] ? 2'b01 : 2'b10) : is_pend[j][p];
      end
      if (is_pend[0][p] == 2'b11 || is_pend[1][p] == 2'b11 || (blocked && issue_want[p*2+1])) begin
        issue_single = 1'b0;
      end
    end
  end

  assign pair_done = issue_go && issue_single;
  assign complete = act_valid && fifo_credit_ok && !flush && (act_fill || pair_done);
  assign is_load = cf_valid[0] && cf_valid[1] && !cg_drop[0] && !flush && (!is_valid || pair_done);
  assign cf_pop = is_load;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      is_valid <= 1'b0;
    end else if (is_load) begin
      is_valid <= 1'b1;
    end else if (pair_done || is_drop) begin
      is_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (is_load) begin
      is_first <= cf_first[0];
      is_gen <= cf_gen[0];
      is_inside <= cf_inside;
      for (int k = 0; k < 2; k++) begin
        is_row1[k] <= cf_row1[k*11 +: 11];
      end
      is_slot <= head_slot;
      is_word <= head_word;
      is_col <= cf_col;
      is_fu <= cf_fu;
      is_fv <= cf_fv;
      is_fc <= cf_fc;
      is_pend <= plan_pend;
      is_share <= plan_share;
      is_key <= plan_key;
      is_addr <= plan_addr;
    end else if (issue_go) begin
      is_pend <= pend_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      for (int k = 0; k < 2; k++) begin
        for (int j = 0; j < 2; j++) begin
          tag_valid[k][j][0] <= 1'b0;
          tag_valid[k][j][1] <= 1'b0;
        end
      end
    end else if (is_load) begin
      for (int k = 0; k < 2; k++) begin
        for (int j = 0; j < 2; j++) begin
          for (int p = 0; p < 2; p++) begin
            if (head_need[k][p]) begin
              tag_valid[k][j][p] <= 1'b1;
            end else if (cf_first[0]) begin
              tag_valid[k][j][p] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (is_load) begin
      for (int k = 0; k < 2; k++) begin
        for (int j = 0; j < 2; j++) begin
          for (int p = 0; p < 2; p++) begin
            if (head_need[k][p]) begin
              tag_word[k][j][p] <= {head_slot[k][j], head_word[k][p]};
            end
          end
        end
      end
    end
  end

  // PIXEL CONTROL
  // The lower row is never above the upper one, so it alone is compared with the first bad row.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic bad;
      bad = slot_bad[is_slot[k][0]] || slot_bad[is_slot[k][1]] || is_row1[k] >= act_bad_from;
      px_fill[k] = act_fill || !is_inside[k] || bad;
    end
  end

  assign px_fu = is_fu;
  assign px_fv = is_fv;
  assign px_fc = is_fc;
  assign px_col = is_col;

  // WINDOW LOADS
  // The returned word lands three cycles after its grant, in the same cycle as the pixel that
  // needs it reaches the window, so the lanes bypass it into the extract.
  logic [1:0] load_dest [3][4];

  always_ff @(posedge clk) begin
    load_dest[0] <= issue_dest;
    for (int d = 1; d < 3; d++) begin
      load_dest[d] <= load_dest[d-1];
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 2; j++) begin
        for (int p = 0; p < 2; p++) begin
          win_load[k*4 + j*2 + p] = rd_valid[p*2+j] && load_dest[2][p*2+j][k];
        end
      end
    end
  end

  // OUTPUT TIMING
  // A pair that completes in cycle c is written into the display FIFO in cycle c+8.
  logic [7:0]  out_valid;
  logic [7:0]  out_first;
  logic [2:0]  out_last;
  logic [19:0] out_tag;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_valid <= 8'd0;
      out_first <= 8'd0;
      out_last <= 3'd0;
    end else begin
      out_valid <= {out_valid[6:0], complete};
      out_first <= {out_first[6:0], complete && pair_count == 5'd0};
      out_last <= {out_last[1:0], span_pop};
    end
  end

  // The tag waits for the first word of its span. The next first word is at least 32 cycles later.
  always_ff @(posedge clk) begin
    if (complete && pair_count == 5'd0) begin
      out_tag <= act_tag;
    end
  end

  assign fifo_wr_valid = out_valid[7];
  assign fifo_wr_first = out_first[7];
  assign fifo_wr_tag = out_tag;
  assign fifo_wr_data = {lane_pix_fill, lane_pix};
  assign span_done = out_last[2];

  // CHECKS
  logic first_word_or_excused;

  assign first_word_or_excused = (fifo_wr_valid && fifo_wr_first) || !fifo_credit_ok || flush;

  // The checks hold off while the reset is still unknown, in the first clock edges
  // before reset_sync has passed the pin's level.
  a_release_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0 || flush)
    !span_release || (cg_ready[0] && cg_ready[1] && relq_count != 2'd2));
  a_grant_as_worked_out: assert property (@(posedge clk) disable iff (rst !== 1'b0 || flush)
    rq_grant == (rq_valid & issue_grant));
  // The two coordinate generators run in lockstep, so lane 0 speaks for both.
  a_lanes_agree: assert property (@(posedge clk) disable iff (rst !== 1'b0 || flush)
    cf_valid[0] == cf_valid[1] && cg_drop[0] == cg_drop[1] && cg_pend_gen[0] == cg_pend_gen[1] &&
    (!cf_valid[0] || (cf_first[0] == cf_first[1] && cf_gen[0] == cf_gen[1])));

  // A span released to idle lanes writes its first word within 11 cycles while credit is given.
  // Lint warns that a deep $past is slow in simulation, and the check needs eleven cycles of history.
  /* verilator lint_off TICKCOUNT */
  a_release_to_first_word: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !($past(span_release && relq_count == 2'd0 && !flush, 11) &&
      !$past(first_word_or_excused, 11) && !$past(first_word_or_excused, 10) &&
      !$past(first_word_or_excused, 9) && !$past(first_word_or_excused, 8) &&
      !$past(first_word_or_excused, 7) && !$past(first_word_or_excused, 6) &&
      !$past(first_word_or_excused, 5) && !$past(first_word_or_excused, 4) &&
      !$past(first_word_or_excused, 3) && !$past(first_word_or_excused, 2) &&
      !$past(first_word_or_excused, 1) && !first_word_or_excused));
  /* verilator lint_on TICKCOUNT */

endmodule
