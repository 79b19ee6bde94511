// Head tracking, per-span setup and pipeline control shared by the coordinate lanes.
module span_setup #(
  parameter int STAGES = 17,
  parameter int NUM_TOKEN = 11
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               flush,

  input  logic               head_valid,
  input  logic [19:0]        head_tag,
  input  logic [4:0]         head_base,
  input  logic [10:0]        head_first,
  input  logic [10:0]        head_last,
  input  logic [15:0]        head_wc,
  input  logic               head_set,
  input  logic               head_fill,
  input  logic               span_release,

  input  logic [1151:0]      hom_coef,

  output logic               cg_ready,
  output logic               cg_drop,
  output logic               cg_pend_gen,
  output logic               cf_valid,
  output logic               cf_first,
  output logic               cf_gen,
  input  logic               cf_pop,

  output logic               sp_advance,
  output logic               sp_start,
  output logic               sp_num_start,
  output logic signed [47:0] sp_d_start,
  output logic signed [47:0] sp_nu_start,
  output logic signed [47:0] sp_nv_start,
  output logic signed [33:0] sp_a_d,
  output logic signed [33:0] sp_a_x,
  output logic signed [33:0] sp_a_y,
  output logic signed [33:0] sp_d_step,
  output logic signed [33:0] sp_nu_step,
  output logic signed [33:0] sp_nv_step,
  output logic [10:0]        sp_first,
  output logic [10:0]        sp_last,
  output logic [4:0]         sp_base,
  output logic               sp_fifo_write,
  output logic               sp_fifo_wr_ptr,
  output logic               sp_fifo_rd_ptr
);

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
  // A killed head hands its generation back, so the next pending span never shares one with the
  // released span that may still be streaming. A second drop would otherwise kill that span.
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
        if (kill) begin
          pend_gen <= !pend_gen;
        end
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
  logic [4:0]  span_q;
  logic [10:0] y_q;
  logic [10:0] first_next;
  logic [10:0] last_next;
  logic [4:0]  base_next;

  always_ff @(posedge clk) begin
    if (accept) begin
      taken_tag <= head_tag;
      set_q <= head_set;
      wc_q <= head_wc;
      span_q <= head_tag[4:0];
      y_q <= head_tag[15:5];
      first_next <= head_first;
      last_next <= head_last;
      base_next <= head_base;
    end
  end

  // SETUP SEQUENCE
  // One multiplier blends the nine coefficients and forms the span-start sums of the first pixel.
  // The denominator terms go first so that the divider can start while the numerators are formed.
  // The sequence starts the cycle after the accept, from the registered head fields.
  logic       setup_busy;
  logic [3:0] setup_step;

  always_ff @(posedge clk) begin
    if (rst || flush || kill) begin
      setup_busy <= 1'b0;
      setup_step <= 4'd0;
    end else if (accept && !head_fill) begin
      setup_busy <= 1'b1;
      setup_step <= 4'd0;
    end else if (setup_busy) begin
      setup_busy <= setup_step != 4'd14;
      setup_step <= setup_step + 4'd1;
    end
  end

  logic       op_pos;
  logic [3:0] op_coef;
  logic       op_use_y;
  logic       op_init;
  logic [3:0] op_init_coef;
  logic       op_init_wide;
  logic [1:0] op_dest;

  always_comb begin
    op_pos = 1'b0;
    op_coef = 4'd6;
    op_use_y = 1'b0;
    op_init = 1'b0;
    op_init_coef = 4'd8;
    op_init_wide = 1'b0;
    op_dest = 2'd0;
    case (setup_step)
      4'd0: op_coef = 4'd6;
      4'd1: op_coef = 4'd7;
      4'd2: op_coef = 4'd8;
      4'd3: op_coef = 4'd0;
      4'd4: begin
        op_pos = 1'b1;
        op_coef = 4'd6;
        op_init = 1'b1;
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

  // OPERANDS
  logic signed [33:0] coef_blend [9];
  logic signed [31:0] op_far;
  logic signed [31:0] op_near;
  logic signed [33:0] op_a;
  logic [15:0]        op_b;

  assign op_far = hom_coef[((32'(set_q) * 2 + 0) * 9 + 32'(op_coef)) * 32 +: 32];
  assign op_near = hom_coef[((32'(set_q) * 2 + 1) * 9 + 32'(op_coef)) * 32 +: 32];
  assign op_a = op_pos ? coef_blend[op_coef] : 34'(op_near) - 34'(op_far);
  assign op_b = op_pos ? (op_use_y ? 16'(y_q) : {5'd0, span_q, 6'd0}) : wc_q;

  // SETUP MULTIPLIER
  // Operand register, four 17x8 partial products, their sum. The fourth stage blends or
  // accumulates. The far coefficient of a blend is read again there rather than carried.
  logic [2:0]         mul_valid;
  logic [2:0]         mul_pos;
  logic [3:0]         mul_coef [3];
  logic [2:0]         mul_init;
  logic [3:0]         mul_init_coef [2];
  logic [1:0]         mul_init_wide;
  logic [1:0]         mul_dest [3];
  logic signed [33:0] mul_a;
  logic [15:0]        mul_b;
  logic [24:0]        part_low_low;
  logic [24:0]        part_low_high;
  logic signed [24:0] part_high_low;
  logic signed [24:0] part_high_high;
  logic signed [49:0] mul_product;

  always_ff @(posedge clk) begin
    if (rst || flush || kill) begin
      mul_valid <= 3'd0;
    end else begin
      mul_valid <= {mul_valid[1:0], setup_busy};
    end
  end

  always_ff @(posedge clk) begin
    mul_pos <= {mul_pos[1:0], op_pos};
    mul_init <= {mul_init[1:0], op_init};
    mul_init_wide <= {mul_init_wide[0], op_init_wide};
    mul_init_coef[0] <= op_init_coef;
    mul_init_coef[1] <= mul_init_coef[0];
    mul_coef[0] <= op_coef;
    mul_dest[0] <= op_dest;
    for (int i = 1; i < 3; i++) begin
      mul_coef[i] <= mul_coef[i-1];
      mul_dest[i] <= mul_dest[i-1];
    end
    mul_a <= op_a;
    mul_b <= op_b;
    part_low_low <= 25'(mul_a[16:0]) * 25'(mul_b[7:0]);
    part_low_high <= 25'(mul_a[16:0]) * 25'(mul_b[15:8]);
    part_high_low <= 25'($signed(mul_a[33:17]) * $signed({1'b0, mul_b[7:0]}));
    part_high_high <= 25'($signed(mul_a[33:17]) * $signed({1'b0, mul_b[15:8]}));
    mul_product <= 50'(part_low_low) + (50'(part_low_high) << 8) + (50'(part_high_low) <<< 17) +
                   (50'(part_high_high) <<< 25);
  end

  // BLEND AND ACCUMULATE
  logic signed [47:0] acc;
  logic signed [47:0] acc_sum;
  logic signed [33:0] acc_init;
  logic               acc_init_wide;
  logic signed [47:0] acc_start;
  logic signed [31:0] blend_far;
  logic signed [47:0] d_next;
  logic signed [47:0] nu_next;
  logic               d_ready;
  logic               d_settled;
  logic               n_ready;
  logic               entry_start;
  logic               n_take;

  // The starting term of a sum is picked one stage early, so the last stage only selects and adds.
  always_ff @(posedge clk) begin
    acc_init <= coef_blend[mul_init_coef[1]];
    acc_init_wide <= mul_init_wide[1];
  end

  assign acc_start = acc_init_wide ? 48'(acc_init) <<< 12 : 48'(acc_init) <<< 6;
  assign acc_sum = (mul_init[2] ? acc_start : acc) + mul_product[47:0];
  assign blend_far = hom_coef[((32'(set_q) * 2 + 0) * 9 + 32'(mul_coef[2])) * 32 +: 32];

  // The third sum stays in the accumulator, which is not written again before the next accept.
  always_ff @(posedge clk) begin
    if (mul_valid[2]) begin
      if (mul_pos[2]) begin
        acc <= acc_sum;
      end else begin
        coef_blend[mul_coef[2]] <= 34'(blend_far) + 34'(mul_product >>> 16);
      end
    end
    if (mul_valid[2] && mul_dest[2] == 2'd1) begin
      d_next <= acc_sum;
    end
    if (mul_valid[2] && mul_dest[2] == 2'd2) begin
      nu_next <= acc_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush || kill) begin
      d_ready <= 1'b0;
      d_settled <= 1'b0;
      n_ready <= 1'b0;
    end else begin
      d_settled <= d_ready && !entry_start;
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
  // Every lane pipeline holds while the coordinate FIFO is nearly full. A dropped head kills its
  // own tokens, which carry the generation bit of the pending span.
  logic              advance;
  logic [STAGES-1:0] tok_valid;
  logic [STAGES-1:0] tok_first;
  logic [STAGES-1:0] tok_gen;
  logic [STAGES-1:0] tok_alive;
  logic              entry_busy;
  logic [4:0]        entry_count;
  logic              entry_gen;
  logic              entry_alive;

  assign tok_alive = tok_valid & ~({STAGES{kill}} & ~(tok_gen ^ {STAGES{pend_gen}}));
  assign entry_alive = entry_busy && !(kill && entry_gen == pend_gen);
  // The upper lane registers its offset start sums, so they are taken a cycle after they settle.
  assign entry_start = advance && d_ready && d_settled && !entry_busy && !kill;
  assign n_take = advance && tok_alive[NUM_TOKEN] && tok_first[NUM_TOKEN];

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

  // SPAN STEPS
  // The blend registers belong to the next head once it is accepted, while the lanes still step
  // the span ahead, so each step is kept from the first pixel's entry on.
  logic signed [33:0] d_step;
  logic signed [33:0] nu_step;
  logic signed [33:0] nv_step;

  always_ff @(posedge clk) begin
    if (entry_start) begin
      d_step <= coef_blend[6];
    end
    if (n_take) begin
      nu_step <= coef_blend[0];
      nv_step <= coef_blend[3];
    end
  end

  assign sp_advance = advance;
  assign sp_start = entry_start;
  assign sp_num_start = n_take;
  assign sp_d_start = d_next;
  assign sp_nu_start = nu_next;
  assign sp_nv_start = acc;
  assign sp_a_d = coef_blend[6];
  assign sp_a_x = coef_blend[0];
  assign sp_a_y = coef_blend[3];
  assign sp_d_step = d_step;
  assign sp_nu_step = nu_step;
  assign sp_nv_step = nv_step;

  // ROW RANGE
  // The first pixel of a span meets the row clamp while its fields are still the next ones.
  logic [10:0] first_active;
  logic [10:0] last_active;
  logic [4:0]  base_active;

  always_ff @(posedge clk) begin
    if (advance && tok_alive[STAGES-2] && tok_first[STAGES-2]) begin
      first_active <= first_next;
      last_active <= last_next;
      base_active <= base_next;
    end
  end

  assign sp_first = tok_first[STAGES-2] ? first_next : first_active;
  assign sp_last = tok_first[STAGES-2] ? last_next : last_active;
  assign sp_base = tok_first[STAGES-2] ? base_next : base_active;

  // COORDINATE FIFO CONTROL
  // Two entries keep one coordinate a cycle flowing, because the pipeline holds on a registered
  // full flag. Entries of the pending span are the youngest, so a dropped head is removed by
  // winding the write pointer back over them. The lanes hold the coordinates themselves.
  logic       fifo_first [2];
  logic       fifo_gen [2];
  logic       fifo_wr_ptr;
  logic       fifo_rd_ptr;
  logic [1:0] fifo_count;
  logic [1:0] fifo_pend;
  logic [1:0] fifo_count_next;
  logic       fifo_write;
  logic       fifo_write_pend;
  logic       fifo_pop_pend;
  logic       fifo_full_soon;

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
      fifo_first[fifo_wr_ptr] <= tok_first[STAGES-1];
      fifo_gen[fifo_wr_ptr] <= tok_gen[STAGES-1];
    end
  end

  assign cf_valid = fifo_count != 2'd0;
  assign cf_first = fifo_first[fifo_rd_ptr];
  assign cf_gen = fifo_gen[fifo_rd_ptr];
  assign sp_fifo_write = fifo_write;
  assign sp_fifo_wr_ptr = fifo_wr_ptr;
  assign sp_fifo_rd_ptr = fifo_rd_ptr;

  // CHECKS
  // The checks hold off while the reset is still unknown, in the first clock edges
  // before reset_sync has passed the pin's level.
  a_numerators_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0 || flush) !n_take || (n_ready && $past(n_ready)));
  a_fifo_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || flush) !fifo_write || fifo_count < 2'd2 || cf_pop);
  a_release_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0 || flush) !span_release || pend_ready);

endmodule
