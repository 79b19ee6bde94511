// Bounds queue, span release, in-flight list and row retirement.
module span_sched (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_flush,
  input  logic         cfg_enable,
  input  logic [15:0]  cfg_perf_words,

  // BOUNDS QUEUE
  input  logic         bq_push,
  input  logic [19:0]  bq_tag,
  input  logic [15:0]  bq_base,
  input  logic [10:0]  bq_first,
  input  logic [10:0]  bq_last,
  input  logic [15:0]  bq_wc,
  input  logic         bq_set,
  input  logic         bq_fill,
  output logic         bq_full,
  input  logic [15:0]  line_floor_abs,
  input  logic         line_floor_valid,
  input  logic         frame_bind,
  output logic [1:0]   set_busy,

  // RING
  input  logic [15:0]  arrived_abs,
  input  logic         next_row_started,
  input  logic [15:0]  bound_base,
  input  logic [10:0]  bad_from,
  output logic [15:0]  retire_ptr,

  // DISPLAY POSITION
  input  logic [10:0]  disp_pos_line,
  input  logic [3:0]   disp_pos_frame,
  input  logic         disp_pos_valid,

  // LANES
  output logic         head_valid,
  output logic [19:0]  head_tag,
  output logic [15:0]  head_base,
  output logic [10:0]  head_first,
  output logic [10:0]  head_last,
  output logic [15:0]  head_wc,
  output logic         head_set,
  output logic         head_fill,
  output logic [10:0]  head_bad_from,
  input  logic         lanes_ready,
  output logic         head_release,
  input  logic         span_done,

  // DISPLAY FIFO WRITE SIDE
  input  logic         fifo_wr_valid,
  input  logic         fifo_wr_first,
  input  logic         fifo_credit_ok,

  // FLAGS
  output logic         flag_clamp,
  output logic         flag_late,
  output logic         flag_perf
);

  localparam int DEPTH = 32;
  localparam int FLIGHT = 4;

  function automatic logic older(input logic [15:0] a, input logic [15:0] b);
    return 16'(a - b) >= 16'h8000;
  endfunction

  // QUEUE STORE
  logic [DEPTH-1:0] q_valid;
  logic [DEPTH-1:0] q_set;
  logic [DEPTH-1:0] q_fill;
  logic [19:0] q_tag [DEPTH];
  logic [15:0] q_base [DEPTH];
  logic [15:0] q_first [DEPTH];    // absolute row
  logic [10:0] q_last [DEPTH];     // frame-relative row
  logic [15:0] q_wc [DEPTH];
  logic [4:0]  q_rd;
  logic [4:0]  q_wr;
  logic [5:0]  q_count;

  // HEAD
  typedef enum logic [1:0] {H_EMPTY, H_SETTLE, H_CHECK, H_READY} head_state_t;
  head_state_t h_state;
  logic [19:0] h_tag;
  logic [15:0] h_base;
  logic [15:0] h_first_abs;
  logic [10:0] h_first_rel;
  logic [15:0] h_last_abs;
  logic [10:0] h_last_rel;
  logic [15:0] h_wc;
  logic        h_set;
  logic        h_fill;
  logic [15:0] h_lim30;            // last row minus 30
  logic [15:0] h_esc;              // last row minus 31
  logic        late_q;
  logic [15:0] bad_abs_q;
  logic        bad_en_q;

  // IN-FLIGHT LIST
  logic [FLIGHT-1:0] fl_valid;
  logic [FLIGHT-1:0] fl_hold;
  logic [FLIGHT-1:0] fl_set;
  logic [15:0] fl_first [FLIGHT];
  logic [1:0]  fl_rd;
  logic [1:0]  fl_wr;
  logic        fl_full;
  assign fl_full = &fl_valid;

  // HEAD CHECKS
  logic head_loaded;
  logic c_wide;
  logic c_ret;
  logic arrived_ok;
  logic release_now;
  logic drop_now;
  logic late_now;
  logic pop;
  logic load;
  logic clamp_now;
  assign head_loaded = h_state != H_EMPTY;
  assign c_wide = !h_fill && older(h_first_abs, h_lim30);
  assign c_ret = !h_fill && older(h_first_abs, retire_ptr);
  assign arrived_ok = older(h_last_abs, arrived_abs)
                    || (bad_en_q && !older(arrived_abs, bad_abs_q));
  // While disabled every head is dropped, without LATE, so nothing more reaches the display.
  assign release_now = (h_state == H_READY) && !core_flush && !late_q && cfg_enable
                     && lanes_ready && !fl_full && (h_fill || arrived_ok);
  assign late_now = (h_state == H_READY) && !core_flush && late_q;
  assign drop_now = late_now || ((h_state == H_READY) && !core_flush && !cfg_enable);
  assign pop = release_now || drop_now;
  assign load = (h_state == H_EMPTY) && !core_flush && (q_count != 6'd0);
  assign clamp_now = (h_state == H_CHECK) && !core_flush && (c_wide || c_ret);

  // QUEUE
  logic push;
  logic [5:0] q_count_next;
  assign push = bq_push && !bq_full && !core_flush;
  always_comb begin
    q_count_next = q_count;
    if (push) begin
      q_count_next = q_count_next + 6'd1;
    end
    if (pop) begin
      q_count_next = q_count_next - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || core_flush) begin
      q_valid <= '0;
      q_rd <= '0;
      q_wr <= '0;
      q_count <= '0;
      bq_full <= 1'b0;
    end else begin
      if (push) begin
        q_valid[q_wr] <= 1'b1;
        q_wr <= q_wr + 5'd1;
      end
      if (pop) begin
        q_valid[q_rd] <= 1'b0;
        q_rd <= q_rd + 5'd1;
      end
      q_count <= q_count_next;
      bq_full <= q_count_next == 6'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      q_tag[q_wr] <= bq_tag;
      q_base[q_wr] <= bq_base;
      q_first[q_wr] <= bq_base + {5'd0, bq_first};
      q_last[q_wr] <= bq_last;
      q_wc[q_wr] <= bq_wc;
      q_set[q_wr] <= bq_set;
      q_fill[q_wr] <= bq_fill;
    end
  end

  // HEAD STATE
  always_ff @(posedge clk) begin
    if (rst || core_flush) begin
      h_state <= H_EMPTY;
    end else begin
      case (h_state)
        H_EMPTY: begin
          if (load) begin
            h_state <= H_SETTLE;
          end
        end
        H_SETTLE: begin
          h_state <= H_CHECK;
        end
        H_CHECK: begin
          if (clamp_now) begin
            h_state <= H_SETTLE;
          end else begin
            h_state <= H_READY;
          end
        end
        default: begin
          if (pop) begin
            h_state <= H_EMPTY;
          end
        end
      endcase
    end
  end

  // HEAD FIELDS
  // The entry is popped in the decision cycle, but the fields change only on
  // the next load, one cycle later, so the lanes still see them with the
  // release pulse.
  always_ff @(posedge clk) begin
    if (load) begin
      h_tag <= q_tag[q_rd];
      h_base <= q_base[q_rd];
      h_first_abs <= q_first[q_rd];
      h_first_rel <= 11'(q_first[q_rd] - q_base[q_rd]);
      h_last_abs <= q_base[q_rd] + {5'd0, q_last[q_rd]};
      h_last_rel <= q_last[q_rd];
      h_wc <= q_wc[q_rd];
      h_set <= q_set[q_rd];
      h_fill <= q_fill[q_rd];
    end else if (clamp_now) begin
      if (c_wide) begin
        h_first_abs <= h_lim30;
        h_first_rel <= h_last_rel - 11'd30;
      end else begin
        h_first_abs <= retire_ptr;
        h_first_rel <= 11'(retire_ptr - h_base);
        if (older(h_last_abs, retire_ptr)) begin
          h_last_abs <= retire_ptr;
          h_last_rel <= 11'(retire_ptr - h_base);
        end
      end
    end
  end

  // HEAD TERMS
  // Registered from the head every cycle. The head spends a settle cycle after
  // each change, so these are current before they are used.
  //
  // A span is late only once the display has left its line. The display FIFO
  // holds two spans, so the later spans of a line are always released after
  // the line has started, and the display discards one that misses its place.
  logic [3:0] frame_diff;
  logic late;
  assign frame_diff = disp_pos_frame - h_tag[19:16];
  assign late = disp_pos_valid
             && ((frame_diff != 4'd0 && !frame_diff[3])
                 || (frame_diff == 4'd0 && h_tag[15:5] < disp_pos_line));

  always_ff @(posedge clk) begin
    h_lim30 <= h_last_abs - 16'd30;
    h_esc <= h_last_abs - 16'd31;
    late_q <= late;
    bad_en_q <= h_base == bound_base;
    bad_abs_q <= h_base + {5'd0, bad_from};
    head_bad_from <= (h_base == bound_base) ? bad_from : 11'h7FF;
  end

  // RELEASE AND FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      head_release <= 1'b0;
      flag_clamp <= 1'b0;
      flag_late <= 1'b0;
    end else begin
      head_release <= release_now;
      flag_clamp <= clamp_now;
      flag_late <= late_now;
    end
  end

  // IN FLIGHT
  always_ff @(posedge clk) begin
    if (rst || core_flush) begin
      fl_valid <= '0;
      fl_rd <= '0;
      fl_wr <= '0;
    end else begin
      if (release_now) begin
        fl_valid[fl_wr] <= 1'b1;
        fl_wr <= fl_wr + 2'd1;
      end
      if (span_done && fl_valid[fl_rd]) begin
        fl_valid[fl_rd] <= 1'b0;
        fl_rd <= fl_rd + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      fl_first[fl_wr] <= h_first_abs;
      fl_hold[fl_wr] <= !h_fill;
      fl_set[fl_wr] <= h_set;
    end
  end

  // RETIREMENT
  // The pointer moves one row a cycle. A row is kept while any span in flight,
  // the head, a queued span or a published line floor starts at or below it,
  // unless it lies 31 or more rows below the head's last row. Even a row that
  // nothing keeps is retired only when the next row needs its slot: the pointer
  // never passes the oldest row held, the arrived count minus 31. The slot of
  // the row 32 below is the next row's as soon as the count steps, because its
  // first word can be written before the scheduler would see it.
  logic [15:0] oldest_held;
  logic [DEPTH-1:0] q_block;
  logic [FLIGHT-1:0] fl_block;
  logic head_block;
  logic floor_block;
  logic escape;
  logic step;
  assign oldest_held = arrived_abs - 16'd31;
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      q_block[i] = q_valid[i] && !q_fill[i] && !(head_loaded && q_rd == 5'(i))
                && !older(retire_ptr, q_first[i]);
    end
    for (int j = 0; j < FLIGHT; j++) begin
      fl_block[j] = fl_valid[j] && fl_hold[j] && !older(retire_ptr, fl_first[j]);
    end
  end
  assign head_block = head_loaded && !h_fill && !older(retire_ptr, h_first_abs);
  assign floor_block = line_floor_valid && !older(retire_ptr, line_floor_abs);
  assign escape = (h_state == H_CHECK || h_state == H_READY) && !h_fill
               && older(retire_ptr, h_esc);
  assign step = older(retire_ptr, oldest_held) && !(|fl_block)
             && ((!(|q_block) && !head_block && !floor_block) || escape);

  // BINDING
  // A binding moves the pointer back to the oldest row held, which it lies
  // above only in the first 31 rows after a core reset, or once it has fallen
  // 2^15 rows behind, where the wrap-safe compare reads it as ahead. It also
  // raises a pointer that lies more than 32 rows below the arrived count, or
  // exactly 32 once ingest has started the next row in that row's slot. Only
  // rows of a camera frame newer than the bound one, written without
  // retirement, leave it there: a row at or above the pointer that a span of
  // the bound frame may read is never overwritten. Every row it passes is
  // therefore overwritten, and the newly bound frame's spans are clamped
  // instead of reading them.
  logic [15:0] below_held;
  logic [15:0] raise_below;
  assign below_held = oldest_held - 16'd1;
  assign raise_below = next_row_started ? oldest_held : below_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_ptr <= '0;
    end else if (frame_bind && (older(oldest_held, retire_ptr) || older(retire_ptr, raise_below))) begin
      retire_ptr <= oldest_held;
    end else if (step) begin
      retire_ptr <= retire_ptr + 16'd1;
    end
  end

  // SET USE
  assign set_busy[0] = |(q_valid & ~q_set) || |(fl_valid & ~fl_set);
  assign set_busy[1] = |(q_valid & q_set) || |(fl_valid & fl_set);

  // HEAD OUTPUTS
  // The lanes see a head only once it is checked and clamped, and until its
  // release pulse, so its fields never change under one tag. A head that is
  // about to be dropped is not shown.
  assign head_valid = (h_state == H_READY && !late_q && cfg_enable) || head_release;
  assign head_tag = h_tag;
  assign head_base = h_base;
  assign head_first = h_first_rel;
  assign head_last = h_last_rel;
  assign head_wc = h_wc;
  assign head_set = h_set;
  assign head_fill = h_fill;

  // PERF EVENTS
  logic [15:0] perf_count;
  logic [16:0] perf_next;
  assign perf_next = {1'b0, perf_count} + 17'd1;
  always_ff @(posedge clk) begin
    if (rst) begin
      perf_count <= '0;
      flag_perf <= 1'b0;
    end else begin
      flag_perf <= 1'b0;
      if (fifo_wr_valid) begin
        if (cfg_perf_words != 16'd0 && perf_next >= {1'b0, cfg_perf_words}) begin
          perf_count <= '0;
          flag_perf <= 1'b1;
        end else begin
          perf_count <= perf_next[15:0];
        end
      end
    end
  end

  // RELEASE LATENCY CHECK
  // Counts from the cycle in which the head's last row has arrived and the
  // head waited for nothing else. The final word was written one cycle
  // earlier, so the first word must reach the FIFO within 13 more cycles.
  logic wait_last;
  logic wait_last_q;
  logic latency_armed;
  logic [3:0] latency_count;
  logic first_word;
  assign wait_last = (h_state == H_READY) && !core_flush && !late_q && cfg_enable && lanes_ready
                  && !fl_full && !h_fill && !arrived_ok;
  assign first_word = fifo_wr_valid && fifo_wr_first;

  always_ff @(posedge clk) begin
    if (rst || core_flush) begin
      wait_last_q <= 1'b0;
      latency_armed <= 1'b0;
      latency_count <= '0;
    end else begin
      wait_last_q <= wait_last;
      if (wait_last_q && release_now) begin
        latency_armed <= 1'b1;
        latency_count <= 4'd1;
      end else if (latency_armed) begin
        if (first_word || !fifo_credit_ok) begin
          latency_armed <= 1'b0;
        end else begin
          latency_count <= latency_count + 4'd1;
        end
      end
    end
  end

  // CHECKS
  // Both hold off while the reset is still unknown, in the first clock edges
  // before reset_sync has passed the pin's level.

  // A checked head is never passed by the retirement pointer: the escape stops
  // one row below its first row, and a binding comes only after every head of
  // the previous frame has been dropped as late.
  head_rows_held : assert property (@(posedge clk) disable iff (rst !== 1'b0 || core_flush)
    !(h_state == H_READY && c_ret && !late_q));

  release_latency : assert property (@(posedge clk) disable iff (rst !== 1'b0 || core_flush)
    !(latency_armed && latency_count == 4'd13 && !first_word && fifo_credit_ok));

endmodule
