`timescale 1ns/1ps

module drain_cases_tb;
  logic clk = 0;
  always #0.5 clk = ~clk;
  logic rst = 1;

  int R = 6;
  initial void'($value$plusargs("rows=%d", R));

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

  logic [10:0] disp_pos_line = 0;
  logic [3:0] disp_pos_frame = 0;
  logic disp_pos_valid = 0, disp_pos_new = 0;
  logic bq_push, bq_full = 0, frame_bind, flag_bound, line_floor_valid, bq_set, bq_fill;
  logic core_flush = 0;
  logic [15:0] arrived_abs = 16'd40;
  logic [19:0] bq_tag; logic [15:0] bq_base, bq_wc, line_floor_abs; logic [10:0] bq_first, bq_last;

  span_bounds u_sb (.clk, .rst, .core_flush(core_flush), .cfg_enable, .cfg_cam_rows, .cfg_active_width, .cfg_active_lines,
    .cfg_total_lines(cfg_total_lines), .hom_coef, .hom_valid, .hom_free, .depth_wa, .depth_wb, .depth_row, .depth_valid,
    .depth_free, .disp_pos_line, .disp_pos_frame, .disp_pos_valid, .disp_pos_new, .cam_frame_valid(1'b1),
    .bound_ready(1'b1), .bound_base(16'd0), .arrived_abs(arrived_abs), .frame_bind, .bind_point(), .flag_bound, .bq_push, .bq_tag, .bq_base, .bq_first,
    .bq_last, .bq_wc, .bq_set, .bq_fill, .bq_full, .line_floor_abs, .line_floor_valid, .set_busy);
  assign set_busy = 2'b00;

  int active, total;
  initial begin active = 16 * R; total = active + 4; end

  // queue model
  logic [10:0] qline [$];
  always @(posedge clk) begin
    if (core_flush) qline.delete();
    else begin
      if (bq_push && !bq_full) qline.push_back(bq_tag[15:5]);
      if (qline.size() > 0 && disp_pos_valid && (qline[0] <= disp_pos_line || disp_pos_line >= active)) void'(qline.pop_front());
    end
    bq_full <= qline.size() >= 31;
  end

  // SOURCE
  logic [31:0] coef [9] = '{32'h00F7_5000, 32'h0, 32'h0007_8C13, 32'h0, 32'h00F7_5000, 32'h0000_77C9, 32'h0, 32'h0, 32'h4D48_6E00};
  task automatic send(input logic [63:0] beats [$]);
    foreach (beats[i]) begin
      pose_tdata <= beats[i]; pose_tvalid <= 1; pose_tlast <= (i == beats.size() - 1);
      do @(posedge clk); while (!pose_tready);
    end
    pose_tvalid <= 0; pose_tlast <= 0;
  endtask

  int bind_count = 0;
  int src_d_frame = -1;          // source frame of the DEPTH packet being sent
  int src_frame = 0;             // running source frame number (tag)
  int set_of_frame = 0;          // set the next HOMOGRAPHY names
  bit stall = 0;
  bit restart_req = 0;
  int hlate_frame = -1, hdelay = 0, dfirst_frame = -1;
  initial begin
    void'($value$plusargs("hlate=%d", hlate_frame));
    void'($value$plusargs("hdelay=%d", hdelay));
    void'($value$plusargs("dfirst=%d", dfirst_frame));
  end

  task automatic send_cfg(input logic [15:0] addr, input logic [31:0] value);
    send('{64'h0300_0000_0000_0000, 64'h0300_0000_0000_0000 | (64'(addr) << 32) | 64'(value)});
  endtask

  task automatic send_h(input int n, input int set);
    logic [63:0] b [$];
    b = '{64'h0100_0000_0000_0000 | 64'(set)};
    for (int k = 0; k < 9; k++) b.push_back(k == 8 ? {coef[k] | 32'(n % 256), coef[k] | 32'(n % 256)} : {coef[k], coef[k]});
    send(b);
  endtask

  task automatic send_d(input int n, input int r);
    logic [63:0] b [$];
    b = '{64'h0200_0000_0000_0000 | 64'(r)};
    for (int s = 0; s < 4; s++) b.push_back(64'h0);
    src_d_frame = n;
    send(b);
  endtask

  task automatic gate();
    while (stall) @(posedge clk);
  endtask

  initial begin
    repeat (20) @(posedge clk); rst <= 0;
    repeat (5) @(posedge clk);
    send_cfg(16'h1, 32'd128);
    send_cfg(16'h2, {5'd0, 11'(16 * R), 5'd0, 11'd256});
    send_cfg(16'h3, {5'd0, 11'(16 * R + 4), 4'd0, 12'd400});
    send_cfg(16'h0, 32'd1);
    forever begin
      automatic int first_d = 0;
      automatic bit restarted = 0;
      gate();
      if (src_frame == dfirst_frame) begin
        for (int r = 0; r < (R < 2 ? R : 2); r++) begin gate(); send_d(src_frame, r); end
        first_d = (R < 2 ? R : 2);
      end
      if (src_frame == hlate_frame || src_frame == dfirst_frame) begin
        wait (bind_count >= src_frame + 1);
        repeat (hdelay) @(posedge clk);
      end
      gate();
      send_h(src_frame, set_of_frame);
      for (int r = first_d; r < R; r++) begin
        gate();
        if (restart_req) begin restarted = 1; break; end
        send_d(src_frame, r);
      end
      if (restart_req) begin
        $display("%0t source: disable and enable, order restarts", $time);
        send_cfg(16'h0, 32'd0);
        send_cfg(16'h0, 32'd1);
        restart_req = 0;
        set_of_frame = 0;
        src_frame++;
        continue;
      end
      src_frame++;
      set_of_frame ^= 1;
    end
  end

  // FLUSH CONTROL
  // flushcond: 1 F_WAIT, 2 frame end (same cycle as the abandon), 3 F_BIND, 4 region end of the
  // first region row, 5 at line +fline in F_PUSH.
  int flushcond = 0, flushbind = 3, fline = 20, fcyc = 60;
  int stallcyc = 0, reflush_delay = 0, disable_in_drain = 0;
  bit flushed = 0, restart = 0;
  int cut_binding = 0;
  initial begin
    void'($value$plusargs("flushcond=%d", flushcond));
    void'($value$plusargs("flushbind=%d", flushbind));
    void'($value$plusargs("fline=%d", fline));
    void'($value$plusargs("fcyc=%d", fcyc));
    void'($value$plusargs("stall=%d", stallcyc));
    void'($value$plusargs("reflush=%d", reflush_delay));
    void'($value$plusargs("disable_in_drain=%d", disable_in_drain));
  end

  task automatic do_flush(input string why);
    $display("%0t core_flush (%s): state %0d line_y %0d region_row %0d, slots valid %b rows %0d %0d consumed %b, hom_valid %b hom_done %b set_sel %b",
      $time, why, u_sb.state, u_sb.line_y, u_sb.region_row, depth_valid, depth_row[0], depth_row[1], u_sb.consumed,
      hom_valid, u_sb.hom_done, u_sb.set_sel);
    core_flush = 1;
    cut_binding = bind_count + (u_sb.frame_bind ? 1 : 0);
    restart = 1;
  endtask

  always @(negedge clk) begin
    if (!flushed && flushcond != 0 && bind_count == flushbind) begin
      case (flushcond)
        1: if (u_sb.state == 2) begin flushed = 1; do_flush("F_WAIT"); end
        2: if (u_sb.frame_end) begin flushed = 1; do_flush("frame end"); end
        3: if (u_sb.state == 1) begin flushed = 1; do_flush("F_BIND"); end
        4: if (u_sb.region_end) begin flushed = 1; do_flush("region end"); end
        5: if (u_sb.state == 6 && u_sb.line_y == fline) begin flushed = 1; do_flush("line"); end
        default: ;
      endcase
      if (flushed) fork
        begin
          if (stallcyc != 0) begin stall = 1; end
          repeat (fcyc) @(negedge clk);
          core_flush = 0;
          $display("%0t core_flush falls: state %0d drain_row %0d", $time, u_sb.state, u_sb.drain_row);
          if (reflush_delay != 0) begin
            repeat (reflush_delay) @(negedge clk);
            $display("%0t second core_flush: state %0d drain_row %0d", $time, u_sb.state, u_sb.drain_row);
            core_flush = 1; restart = 1; cut_binding = bind_count;
            repeat (fcyc) @(negedge clk);
            core_flush = 0;
          end
          if (disable_in_drain != 0) begin
            $display("%0t disable requested in state %0d", $time, u_sb.state);
            restart_req = 1;
          end
          if (stallcyc != 0) begin
            repeat (stallcyc) @(negedge clk);
            $display("%0t source resumes: state %0d drain_row %0d", $time, u_sb.state, u_sb.drain_row);
            stall = 0;
          end
        end
      join_none
    end
  end

  // a disable cuts the binding in progress
  always @(negedge cfg_enable) if (!rst) begin
    $display("%0t ENABLE falls: state %0d drain_row %0d, binding %0d cut", $time, u_sb.state, u_sb.drain_row, bind_count);
    cut_binding = bind_count;
  end

  // RASTER
  initial begin
    repeat (220) @(posedge clk);
    disp_pos_line <= 11'(total - 10); disp_pos_frame <= 0;
    forever begin
      repeat (400) begin
        @(posedge clk);
        if (core_flush) begin disp_pos_valid <= 0; end
      end
      while (core_flush) @(posedge clk);
      disp_pos_valid <= 1; disp_pos_new <= 1;
      if (restart) begin restart = 0; disp_pos_line <= 11'(active); disp_pos_frame <= 4'd0; end
      else if (disp_pos_line == total - 1) begin disp_pos_line <= 0; disp_pos_frame <= disp_pos_frame + 1; end
      else disp_pos_line <= disp_pos_line + 1;
      @(posedge clk); disp_pos_new <= 0;
    end
  end

  // CHECKS
  int slot_frame [2] = '{-1, -1};
  int bind_h [int];
  int spans_of [int];
  int last_h = -1;
  int hdr_frame = -1;
  int errors = 0;
  always @(posedge clk) if (!rst) begin
    if (u_pose.header_take && u_pose.kind_q == 2) hdr_frame = src_d_frame;
    if (u_pose.packet_done && u_pose.kind_q == 2) slot_frame[u_pose.depth_slot_q] = hdr_frame;
    if (frame_bind) begin
      bind_count++; spans_of[bind_count] = 0;
      $display("%0t bind %0d: slots valid %b rows %0d %0d consumed %b frames %0d %0d, hom_valid %b hom_done %b",
        $time, bind_count, depth_valid, depth_row[0], depth_row[1], u_sb.consumed, slot_frame[0], slot_frame[1],
        hom_valid, u_sb.hom_done);
    end
    if (u_sb.state == 2 && u_sb.floor_entry) begin
      int tag;
      tag = hom_coef[((u_sb.set_sel * 2 + 0) * 9 + 8) * 32 +: 8];
      bind_h[bind_count] = tag;
      if (last_h >= 0 && ((tag - last_h + 256) % 256 == 0 || (tag - last_h + 256) % 256 > 128)) begin
        $display("%0t FAIL bind %0d uses homography of source frame %0d after %0d", $time, bind_count, tag, last_h);
        errors++;
      end
      last_h = tag;
    end
    if (u_sb.span_entry) begin
      int slot, f;
      slot = u_sb.slot_match[1];
      f = slot_frame[slot];
      spans_of[bind_count]++;
      if (bind_h.exists(bind_count) && (f % 256) != bind_h[bind_count]) begin
        $display("%0t FAIL bind %0d line %0d bounds with depth of source frame %0d and homography of frame %0d",
          $time, bind_count, u_sb.line_y, f, bind_h[bind_count]);
        errors++;
      end
    end
    if (u_sb.state == 7 && |u_sb.drain_match) $display("%0t drain takes slot %0d: row %0d of source frame %0d (drain_row %0d, rows_done %b)",
      $time, u_sb.drain_match[1], depth_row[u_sb.drain_match[1]], slot_frame[u_sb.drain_match[1]], u_sb.drain_row, u_sb.drain_rows_done);
    if (u_sb.drain_exit) $display("%0t drain exit: set_sel %b hom_valid %b hom_done %b hom tag of set %0d, slots frames %0d %0d",
      $time, u_sb.set_sel, hom_valid, u_sb.hom_done, hom_coef[((u_sb.set_sel * 2) * 9 + 8) * 32 +: 8], slot_frame[0], slot_frame[1]);
  end

  initial begin
    int t_end = 600000;
    int full;
    void'($value$plusargs("tend=%d", t_end));
    #(t_end);
    full = 16 * R * 4;
    foreach (spans_of[b]) $display("binding %0d: %0d spans, homography of source frame %0d", b, spans_of[b],
      bind_h.exists(b) ? bind_h[b] : -1);
    $display("end: state %0d line_y %0d drain_row %0d, slots valid %b rows %0d %0d consumed %b, pose_tready %b, pose_rx state %0d, source frame %0d",
      u_sb.state, u_sb.line_y, u_sb.drain_row, depth_valid, depth_row[0], depth_row[1], u_sb.consumed, pose_tready, u_pose.state_q, src_frame);
    if (bind_count < cut_binding + 5) begin
      $display("drain_cases: FAIL only %0d bindings, cut at %0d", bind_count, cut_binding);
      errors++;
    end
    for (int b = cut_binding + 1; b < bind_count; b++) if (spans_of[b] != full) begin
      $display("drain_cases: FAIL binding %0d bounded %0d of %0d spans", b, spans_of[b], full);
      errors++;
    end
    if (u_pose.flags_q[0]) begin $display("drain_cases: FAIL PKT_ERR set"); errors++; end
    if (errors == 0) $display("drain_cases: PASS"); else $display("drain_cases: FAIL %0d errors", errors);
    $finish;
  end
endmodule
