`timescale 1ns/1ps

module pose_drain_tb;
  logic clk = 0;
  always #0.5 clk = ~clk;
  logic rst_start = 1;
  bit rst_hold = 0;
  logic rst;
  assign rst = rst_start | rst_hold;

  // pose port
  logic [63:0] pose_tdata = '0;
  logic pose_tvalid = 0, pose_tlast = 0, pose_tready, pose_irq;
  logic cfg_enable, cfg_rate_b;
  logic [10:0] cfg_cam_rows, cfg_active_width, cfg_active_lines, cfg_total_lines;
  logic [11:0] cfg_total_width;
  logic [15:0] cfg_perf_words;
  logic [2*2*9*32-1:0] hom_coef;
  logic [1:0] hom_valid, hom_free, depth_valid, depth_free, set_busy;
  logic [2*32*16-1:0] depth_wa, depth_wb;
  logic [1:0][6:0] depth_row;
  logic shadow_req, shadow_rate_b, shadow_rate_write;
  logic [9:0] shadow_active_words;
  logic [10:0] shadow_active_lines, shadow_total_words, shadow_total_lines;
  logic [23:0] shadow_fill;

  pose_rx u_pose (.clk, .rst, .rst_early(1'b0), .pix_flush(1'b0), .pose_tdata, .pose_tvalid, .pose_tlast, .pose_tready, .pose_irq,
    .cfg_enable, .cfg_rate_b, .cfg_cam_rows, .cfg_active_width, .cfg_active_lines, .cfg_total_width, .cfg_total_lines,
    .cfg_perf_words, .hom_coef, .hom_valid, .hom_free, .depth_wa, .depth_wb, .depth_row, .depth_valid,
    .depth_free, .flag_set(9'd0), .shadow_req, .shadow_ack(shadow_req), .shadow_rate_b, .shadow_rate_write,
    .shadow_active_words, .shadow_active_lines, .shadow_total_words, .shadow_total_lines, .shadow_fill);

  // raster model
  logic [10:0] disp_pos_line = 0;
  logic [3:0] disp_pos_frame = 0;
  logic disp_pos_valid = 0, disp_pos_new = 0;
  logic bq_push, bq_full = 0, frame_bind, flag_bound, line_floor_valid, bq_set, bq_fill;
  logic core_flush = 0;
  logic [15:0] arrived_abs = 16'd40;
  logic [19:0] bq_tag; logic [15:0] bq_base, bq_wc, line_floor_abs; logic [10:0] bq_first, bq_last;

  span_bounds u_sb (.clk, .rst, .core_flush(core_flush), .cfg_enable, .cfg_cam_rows, .cfg_active_width, .cfg_active_lines,
    .cfg_total_lines(11'd100), .hom_coef, .hom_valid, .hom_free, .depth_wa, .depth_wb, .depth_row, .depth_valid,
    .depth_free, .disp_pos_line, .disp_pos_frame, .disp_pos_valid, .disp_pos_new, .cam_frame_valid(1'b1),
    .bound_ready(1'b1), .bound_base(16'd0), .arrived_abs(arrived_abs), .frame_bind, .bind_point(), .flag_bound, .bq_push, .bq_tag, .bq_base, .bq_first,
    .bq_last, .bq_wc, .bq_set, .bq_fill, .bq_full, .line_floor_abs, .line_floor_valid, .set_busy);
  assign set_busy = 2'b00;

  // queue model: 32 entries, a span leaves when the raster reaches its line, emptied on core_flush
  int qcount = 0;
  logic [10:0] qline [$];
  always @(posedge clk) begin
    if (core_flush) qline.delete();
    else begin
      if (bq_push && !bq_full) qline.push_back(bq_tag[15:5]);
      if (qline.size() > 0 && disp_pos_valid && qline[0] <= disp_pos_line && disp_pos_line < 11'd96) void'(qline.pop_front());
      else if (qline.size() > 0 && disp_pos_valid && disp_pos_line >= 11'd96) void'(qline.pop_front());
    end
    bq_full <= qline.size() >= 31;
  end

  int pushes [int];
  always @(posedge clk) if (bq_push && !bq_full) begin
    if (!pushes.exists(bq_tag[19:16])) pushes[bq_tag[19:16]] = 0;
    pushes[bq_tag[19:16]]++;
  end
  always @(posedge clk) if (frame_bind) $display("%0t bind frame tag %0d, depth slots valid %b rows %0d %0d consumed %b",
      $time, disp_pos_frame + 4'd1, depth_valid, depth_row[0], depth_row[1], u_sb.consumed);
  logic rs_q = 0;
  always @(posedge clk) begin
    rs_q <= core_flush;
    if (core_flush && !rs_q) $display("%0t core_flush rises: span_bounds state %0d line_y %0d, depth slots valid %b rows %0d %0d consumed %b",
      $time, u_sb.state, u_sb.line_y, depth_valid, depth_row[0], depth_row[1], u_sb.consumed);
  end

  // pose source: H(s) D(0) .. D(R-1) for every frame, paced by pose_tready
  logic [31:0] coef [9] = '{32'h00F7_5000, 32'h0, 32'h0007_8C13, 32'h0, 32'h00F7_5000, 32'h0000_77C9, 32'h0, 32'h0, 32'h4D48_6E80};
  task automatic send(input logic [63:0] beats [$]);
    foreach (beats[i]) begin
      pose_tdata <= beats[i]; pose_tvalid <= 1; pose_tlast <= (i == beats.size() - 1);
      do @(posedge clk); while (!pose_tready);
    end
    pose_tvalid <= 0; pose_tlast <= 0;
  endtask
  int pose_frames_sent = 0;
  logic [63:0] cfg_beats [$] = '{64'h0300_0000_0000_0000 | (64'h0001 << 32) | 64'd128,
        64'h0300_0000_0000_0000 | (64'h0002 << 32) | {32'd0, 5'd0, 11'd96, 5'd0, 11'd256},
        64'h0300_0000_0000_0000 | (64'h0003 << 32) | {32'd0, 5'd0, 11'd100, 4'd0, 12'd400},
        64'h0300_0000_0000_0000 | (64'h0000 << 32) | 64'd1};
  task automatic source_loop(input int frames_done);
    logic [63:0] b [$];
    int n = frames_done;
    forever begin
      b = '{64'h0100_0000_0000_0000 | 64'(n % 2)};
      for (int k = 0; k < 9; k++) b.push_back({coef[k], coef[k]});
      send(b);
      for (int r = 0; r < 6; r++) begin
        b = '{64'h0200_0000_0000_0000 | 64'(r)};
        for (int s = 0; s < 4; s++) b.push_back(64'h0);
        send(b);
      end
      n++;
      pose_frames_sent++;
    end
  endtask

  initial begin
    @(negedge rst); repeat (5) @(posedge clk);
    send(cfg_beats);
    source_loop(0);
  end

  // raster: a line every 400 cycles, 100 lines a frame. With +flush a pixel reset lands at line
  // FLINE of frame 2: core_flush is high for FCYC cycles, the raster publishes nothing meanwhile, and
  // it restarts at the first blank line (96) with frame tag 0, as disp_out does after pix_rst.
  // +reflush=T gives a second flush of FCYC cycles at time T ns (a second pixel reset, as a recovery).
  int fline = 20, fcyc = 60, reflush_t = 0;
  bit flushed = 0, restart = 0, stopped_done = 0;
  int stop_rows = 0;
  initial void'($value$plusargs("stoprows=%d", stop_rows));
  initial begin
    void'($value$plusargs("fline=%d", fline));
    void'($value$plusargs("fcyc=%d", fcyc));
    void'($value$plusargs("reflush=%d", reflush_t));
    repeat (20) @(posedge clk); rst_start <= 0;
    repeat (200) @(posedge clk);
    disp_pos_line <= 11'd90; disp_pos_frame <= 0;
    forever begin
      repeat (400) @(posedge clk);
      if (reflush_t != 0 && $time >= reflush_t) begin
        $display("%0t second pixel reset: state %0d line_y %0d, slots valid %b rows %0d %0d consumed %b, pose_rx state %0d",
          $time, u_sb.state, u_sb.line_y, depth_valid, depth_row[0], depth_row[1], u_sb.consumed, u_pose.state_q);
        core_flush <= 1; repeat (fcyc) @(posedge clk); core_flush <= 0;
        reflush_t = 0;
        restart = 1;
      end
      if (!flushed && disp_pos_frame == 2 && disp_pos_line == fline && stop_rows != 0) begin
        flushed = 1;
        $display("%0t raster stops at frame 2 line %0d, camera writes %0d rows meanwhile", $time, fline, stop_rows);
        repeat (stop_rows) begin @(posedge clk); arrived_abs <= arrived_abs + 16'd1; end
        repeat (2) @(posedge clk);
        $display("%0t raster moves again: arrived_abs %0d, base_q %0d, frame_stale %b", $time, arrived_abs, u_sb.base_q, u_sb.frame_stale);
        stopped_done = 1;
      end
      if (!flushed && disp_pos_frame == 2 && disp_pos_line == fline && $test$plusargs("flush")) begin
        flushed = 1;
        $display("%0t pixel reset at frame %0d line %0d", $time, disp_pos_frame, disp_pos_line);
        core_flush <= 1; repeat (fcyc) @(posedge clk); core_flush <= 0;
        $display("%0t core_flush falls, state %0d, slots valid %b rows %0d %0d consumed %b",
          $time, u_sb.state, depth_valid, depth_row[0], depth_row[1], u_sb.consumed);
        restart = 1;
      end
      disp_pos_valid <= 1; disp_pos_new <= 1;
      if (restart) begin restart = 0; disp_pos_line <= 11'd96; disp_pos_frame <= 4'd0; end
      else if (disp_pos_line == 99) begin disp_pos_line <= 0; disp_pos_frame <= disp_pos_frame + 1; end
      else disp_pos_line <= disp_pos_line + 1;
      @(posedge clk); disp_pos_new <= 0;
    end
  end

  // spans bounded per binding, in binding order
  int bind_count = 0;
  int cut_binding = 0;                // binding in force at the last flush or stop
  int per_bind [int];
  int fill_after = 0, real_after = 0, floors_after = 0;
  always @(posedge clk) begin
    if (frame_bind) begin bind_count++; per_bind[bind_count] = 0; end
    if ((core_flush && !rs_q) || (stop_rows != 0 && flushed && !stopped_done)) cut_binding = bind_count;
    else if (bq_push && !bq_full && bind_count > 0) per_bind[bind_count]++;
    if (stopped_done && bind_count == 2 && !frame_bind) begin
      if (bq_push && !bq_full) begin if (bq_fill) fill_after++; else real_after++; end
      if (line_floor_valid) floors_after++;
    end
  end

  // VERDICT
  // Every binding after the last flush or stop must again bound every span of its frame. The last
  // binding is cut off by the end of the run.
  int full_frame = 96 / 16 * 16 * 4;
  int errors = 0;
  initial begin
    int t_end = 400000;
    int first_full;
    void'($value$plusargs("tend=%d", t_end));
    #(t_end);
    foreach (per_bind[b]) $display("binding %0d: %0d spans bounded", b, per_bind[b]);
    $display("span_bounds state %0d line_y %0d, depth slots valid %b rows %0d %0d consumed %b, pose frames sent %0d, pose_tready %b",
      u_sb.state, u_sb.line_y, depth_valid, depth_row[0], depth_row[1], u_sb.consumed, pose_frames_sent, pose_tready);
    first_full = cut_binding + 1;
    if (bind_count < first_full + 4) begin
      $display("pose_drain: FAIL only %0d bindings, at least %0d expected", bind_count, first_full + 4);
      errors++;
    end
    for (int b = first_full; b < bind_count; b++) begin
      if (per_bind[b] != full_frame) begin
        $display("pose_drain: FAIL binding %0d bounded %0d spans, %0d expected", b, per_bind[b], full_frame);
        errors++;
      end
    end
    if (stop_rows != 0) begin
      $display("after the stop, frame of binding 2: %0d fill spans, %0d spans with rows, %0d cycles with a line floor",
        fill_after, real_after, floors_after);
      if (stop_rows >= 16384 && (real_after > 1 || floors_after != 0 || fill_after == 0)) begin
        $display("pose_drain: FAIL a frame 2^14 rows behind was still bounded against its rows");
        errors++;
      end
      if (stop_rows < 16384 && (real_after == 0 || fill_after != 0)) begin
        $display("pose_drain: FAIL a short stop turned spans into fill");
        errors++;
      end
    end
    if (errors == 0) $display("pose_drain: PASS");
    $finish;
  end
endmodule
