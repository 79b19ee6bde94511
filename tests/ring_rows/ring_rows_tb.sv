// Ring row tracking testbench of the whole block.
`timescale 1ns/1ps

module ring_rows_tb;

  `include "tests/common/block_harness.svh"

  // CHECKS
  string scenario = "baseline";
  int failures = 0;
  string failed_checks = "";

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  function automatic void fail(string message);
    failures++;
    failed_checks = failures == 1 ? message : {failed_checks, "; ", message};
    $display("ring_rows [%s] FAIL %s", scenario, message);
  endfunction

  function automatic void require(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // Signed distance of two absolute rows, wrap-safe as in the block.
  function automatic int distance(logic [15:0] row, logic [15:0] from);
    return int'($signed(16'(row - from)));
  endfunction

  task automatic config_write(int address, logic [31:0] value);
    logic [63:0] beats [$];
    beats = '{64'h03 << 56, {16'h0, 16'(address), value}};
    send_packet(beats);
  endtask

  // D = -1 everywhere, so every span is a fill span.
  function automatic plane_t behind();
    plane_t plane;
    for (int k = 0; k < 8; k++) plane[k] = 32'h0;
    plane[8] = fixed(-1.0, 30);
    return plane;
  endfunction

  // D <= 0 above the given line. Below it u is the given column and v rises from the given row.
  function automatic plane_t horizon(int line, real column, real row);
    plane_t plane;
    real slope;
    slope = 1.0 / 64.0;
    plane[0] = 32'h0;
    plane[1] = fixed(column * slope, 24);
    plane[2] = fixed(-column * slope * (line - 0.5), 12);
    plane[3] = 32'h0;
    plane[4] = fixed(row * slope, 24);
    plane[5] = fixed(-row * slope * (line - 0.5), 12);
    plane[6] = 32'h0;
    plane[7] = fixed(slope, 36);
    plane[8] = fixed(-slope * (line - 0.5), 30);
    return plane;
  endfunction

  task automatic send_homography(int set, plane_t far_plane, plane_t near_plane);
    logic [63:0] beats [$];
    beats = '{(64'h01 << 56) | 64'(set)};
    for (int k = 0; k < 9; k++) beats.push_back({near_plane[k], far_plane[k]});
    send_packet(beats);
  endtask

  int spans = 1;

  task automatic send_depth(int region_row, logic [15:0] weight);
    logic [63:0] beats [$];
    beats = '{(64'h02 << 56) | 64'(region_row)};
    for (int s = 0; s < spans; s++) beats.push_back({32'h0, weight, weight});
    send_packet(beats);
  endtask

  // CAMERA
  int camera_rows = 64;
  int camera_gap = 0;                 // idle camera cycles after each row
  bit camera_run = 0;                 // cleared, the camera stops between rows
  int camera_frames_sent = 0;
  int camera_rows_sent = 0;

  initial forever begin
    @(negedge clk_cam);
    if (!camera_run) continue;
    for (int row = 0; row < camera_rows; row++) begin
      while (!camera_run) @(negedge clk_cam);
      for (int beat = 0; beat < 384; beat++) begin
        cam_tdata = {16'(camera_frames_sent), 16'(row), 16'(beat), 16'hA5A5};
        cam_tuser = (row == 0 && beat == 0);
        cam_tlast = (beat == 383);
        cam_tvalid = 1;
        while (cam_tready !== 1'b1) @(negedge clk_cam);
        @(negedge clk_cam);
      end
      cam_tvalid = 0;
      cam_tuser = 0;
      cam_tlast = 0;
      camera_rows_sent++;
      repeat (camera_gap) @(negedge clk_cam);
    end
    camera_frames_sent++;
  end

  // CAMERA HOLD
  // A scenario marks the times at which the specification lets the camera wait, either as a
  // window of its own or for a time after each binding. Holds there are counted apart.
  bit hold_allowed = 0;
  realtime binding_window = 0;
  realtime binding_time = -1.0e9;
  longint camera_held = 0;
  longint camera_held_allowed = 0;
  int camera_held_run = 0;
  int camera_held_longest = 0;

  always @(negedge clk_cam) begin
    if (rst_cam_n && cam_tvalid && cam_tready !== 1'b1) begin
      camera_held++;
      if (hold_allowed || $realtime - binding_time < binding_window) camera_held_allowed++;
      camera_held_run++;
      if (camera_held_run > camera_held_longest) camera_held_longest = camera_held_run;
    end else begin
      camera_held_run = 0;
    end
  end

  // INGEST HOLD
  longint ingest_held = 0;
  int ingest_held_run = 0;
  int ingest_held_longest = 0;

  always @(negedge clk_core) begin
    if (rst_core_n && dut.u_ring_ctrl.wr_valid && dut.u_ring_ctrl.held && !(|dut.u_ring_ctrl.sl_wr_valid)) begin
      ingest_held++;
      ingest_held_run++;
      if (ingest_held_run > ingest_held_longest) ingest_held_longest = ingest_held_run;
    end else begin
      ingest_held_run = 0;
    end
  end

  // RING SLOTS
  logic [15:0] slot_row [32];
  int slot_words [32];
  bit slot_valid [32];
  logic [15:0] write_row;

  function automatic bit row_whole(logic [15:0] row);
    return slot_valid[row[4:0]] && slot_row[row[4:0]] == row && slot_words[row[4:0]] == 96;
  endfunction

  // SPANS IN FLIGHT
  typedef struct {
    logic [19:0] tag;
    logic [15:0] first;                 // as released, after any clamp
    logic [15:0] last;
    logic [15:0] limit;                 // bad rows of an aborted frame from here on, without slots
    bit fill;
    bit clamped;
    bit overwritten;
  } span_t;

  span_t in_flight [$];
  bit head_clamped = 0;

  // A released span covers at most 31 rows, so each slot holds at most one of them.
  function automatic bit row_in_slot(span_t span, logic [4:0] slot, output logic [15:0] row);
    row = '0;
    for (int k = 0; k <= distance(span.last, span.first) && k < 32; k++) begin
      logic [15:0] candidate;
      candidate = span.first + 16'(k);
      if (candidate[4:0] == slot) begin
        row = candidate;
        return 1;
      end
    end
    return 0;
  endfunction

  // COUNTS
  int releases = 0;
  int releases_filled = 0;
  int bindings = 0;
  int clamps = 0;
  int clamps_held = 0;
  int released_lost = 0;
  int released_lost_unclamped = 0;
  int released_wide = 0;
  int overwritten = 0;
  int overwritten_unclamped = 0;
  longint reads = 0;
  int reads_wrong = 0;
  int reads_wrong_unclamped = 0;
  int reads_orphan = 0;
  int late_spans = 0;
  logic [15:0] arrived_at_binding [$];
  logic [15:0] pointer_after_binding [$];
  int behind_at_binding [$];            // arrived count less the pointer, as the binding sees them
  longint binding_cycles [$];
  logic [3:0] bound_tags [$];
  int clamps_of_frame [16];
  bit binding_seen = 0;

  // CORE CYCLES
  // Counted on the rising edge, so that every block sampling on the falling edge reads one value.
  longint core_cycle = 0;
  longint trigger_cycles [$];           // binding points, as span bounding sees them
  longint bounds_end_cycle = -1;        // last span of a frame pushed
  logic [15:0] pointer_at_bounds_end;

  always @(posedge clk_core) core_cycle++;

  // The first ten cases of each kind are printed.
  function automatic void detail(int count, string message);
    if (count <= 10) $display("ring_rows [%s] %s (at %0.3f us)", scenario, message, now_us());
  endfunction

  // SLICE READS
  // A read belongs to the span that the lanes issue, and must find the one row of that span that
  // maps to the slot.
  task automatic check_reads();
    for (int slice = 0; slice < 12; slice++) begin
      if (dut.sl_rd_valid[slice]) begin
        logic [7:0] address;
        logic [4:0] slot;
        logic [15:0] row;
        logic [19:0] tag;
        int index;
        bit found;
        address = dut.sl_rd_addr[slice*8 +: 8];
        slot = {address[7:4], slice >= 6};
        tag = dut.u_lane_ctrl.act_tag;
        index = -1;
        foreach (in_flight[i]) if (in_flight[i].tag == tag) index = i;
        reads++;
        if (index < 0 || in_flight[index].fill) begin
          reads_orphan++;
          detail(reads_orphan, $sformatf("READ of slot %0d for span %h, which is not in flight with rows", slot, tag));
          continue;
        end
        found = row_in_slot(in_flight[index], slot, row);
        if (found && distance(row, in_flight[index].limit) >= 0) continue;
        if (!found || !row_whole(row)) begin
          reads_wrong++;
          if (!in_flight[index].clamped) reads_wrong_unclamped++;
          detail(reads_wrong, $sformatf("READ of slot %0d holding row %0d for span %h, rows %0d to %0d (%s)", slot,
                                        slot_row[slot], tag, in_flight[index].first, in_flight[index].last,
                                        in_flight[index].clamped ? "clamped" : "not clamped"));
        end
      end
    end
  endtask

  // SLOT WRITES
  task automatic track_write();
    if (dut.u_ring_ctrl.out_go) begin
      logic [4:0] slot;
      slot = write_row[4:0];
      if (!slot_valid[slot] || slot_row[slot] != write_row) begin
        foreach (in_flight[i]) begin
          logic [15:0] row;
          if (!in_flight[i].fill && !in_flight[i].overwritten && row_in_slot(in_flight[i], slot, row)
              && distance(row, in_flight[i].limit) < 0 && row != write_row) begin
            in_flight[i].overwritten = 1;
            overwritten++;
            if (!in_flight[i].clamped) overwritten_unclamped++;
            detail(overwritten, $sformatf("FLIGHT row %0d of span %h (rows %0d to %0d, %s) overwritten by row %0d",
                                          row, in_flight[i].tag, in_flight[i].first, in_flight[i].last,
                                          in_flight[i].clamped ? "clamped" : "not clamped", write_row));
          end
        end
        slot_row[slot] = write_row;
        slot_valid[slot] = 1;
        slot_words[slot] = 0;
      end
      slot_words[slot]++;
    end
    if (dut.u_ring_ctrl.accept_word) write_row = dut.u_ring_ctrl.arrived_abs;
  endtask

  // HEAD CLAMPS
  // A clamp for retirement gives up the rows from the head's first row to the pointer. It is
  // spurious when the highest of them is still whole in its slot and one of the 31 rows below the
  // arrived count, which the ring holds.
  task automatic check_clamp();
    if (dut.u_span_sched.load) head_clamped = 0;
    if (dut.u_span_sched.clamp_now) begin
      head_clamped = 1;
      clamps++;
      clamps_of_frame[dut.u_span_sched.h_tag[19:16]]++;
      if (dut.u_span_sched.c_ret && !dut.u_span_sched.c_wide) begin
        logic [15:0] given_up;
        given_up = dut.u_span_sched.retire_ptr - 16'd1;
        if (row_whole(given_up) && distance(given_up, dut.u_ring_ctrl.arrived_abs) >= -31) begin
          clamps_held++;
          detail(clamps_held, $sformatf("CLAMP of row %0d that the ring still holds (arrived %0d, span %h)", given_up,
                                        dut.u_ring_ctrl.arrived_abs, dut.u_span_sched.h_tag));
        end
      end
    end
  endtask

  // RELEASES
  task automatic check_release();
    span_t span;
    int width;
    span.tag = dut.u_span_sched.h_tag;
    span.first = dut.u_span_sched.h_first_abs;
    span.last = dut.u_span_sched.h_last_abs;
    span.limit = dut.u_span_sched.bad_en_q ? dut.u_span_sched.bad_abs_q : dut.u_span_sched.h_base + 16'h7FF;
    span.fill = dut.u_span_sched.h_fill;
    span.clamped = head_clamped;
    span.overwritten = 0;
    releases++;
    if (span.fill) begin
      releases_filled++;
    end else begin
      width = distance(span.last, span.first);
      if (width < 0 || width > 30) begin
        released_wide++;
        detail(released_wide, $sformatf("RELEASE of span %h with rows %0d to %0d", span.tag, span.first, span.last));
      end
      for (int k = 0; k <= width; k++) begin
        logic [15:0] row;
        row = span.first + 16'(k);
        if (distance(row, span.limit) >= 0) break;
        if (!row_whole(row)) begin
          released_lost++;
          if (!span.clamped) released_lost_unclamped++;
          detail(released_lost, $sformatf("RELEASE of span %h, rows %0d to %0d (%s): row %0d not whole in its slot, which holds row %0d with %0d words, arrived %0d, pointer %0d",
                                          span.tag, span.first, span.last, span.clamped ? "clamped" : "not clamped", row,
                                          slot_row[row[4:0]], slot_words[row[4:0]], dut.u_ring_ctrl.arrived_abs,
                                          dut.u_span_sched.retire_ptr));
          break;
        end
      end
    end
    in_flight.push_back(span);
  endtask

  // MONITOR
  // The slots follow the SRAM writes, which reach the macro through the same two registers as a
  // read. Reads are judged before this edge's write is taken, because that write lands in another
  // slice at the same SRAM edge.
  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      in_flight.delete();
    end else begin
      if (binding_seen) begin
        pointer_after_binding.push_back(dut.u_span_sched.retire_ptr);
        binding_seen = 0;
      end
      check_reads();
      track_write();
      check_clamp();
      if (dut.u_span_sched.release_now) check_release();
      if (dut.u_span_sched.span_done && dut.u_span_sched.fl_valid[dut.u_span_sched.fl_rd] && in_flight.size() > 0)
        void'(in_flight.pop_front());
      if (dut.u_span_sched.core_flush) in_flight.delete();
      if (dut.u_span_sched.flag_late) late_spans++;
      if (dut.u_span_bounds.trigger) trigger_cycles.push_back(core_cycle);
      if (dut.u_span_bounds.frame_end) begin
        bounds_end_cycle = core_cycle;
        pointer_at_bounds_end = dut.u_span_sched.retire_ptr;
      end
      if (dut.u_span_sched.frame_bind) begin
        bindings++;
        binding_seen = 1;
        binding_time = $realtime;
        arrived_at_binding.push_back(dut.u_ring_ctrl.arrived_abs);
        behind_at_binding.push_back(distance(dut.u_ring_ctrl.arrived_abs, dut.u_span_sched.retire_ptr));
        binding_cycles.push_back(core_cycle);
        bound_tags.push_back(dut.u_span_bounds.frame_tag);
        $display("ring_rows [%s] binding %0d: arrived %0d, pointer %0d (%0d behind), writing base %0d, newer frame %b, tag %0d (at %0.3f us)",
                 scenario, bindings, dut.u_ring_ctrl.arrived_abs, dut.u_span_sched.retire_ptr,
                 behind_at_binding[$], dut.u_ring_ctrl.wf_base, dut.u_ring_ctrl.in_newer,
                 dut.u_span_bounds.frame_tag, now_us());
      end
    end
  end

  // FIGURES
  task automatic figures(string point);
    $display("ring_rows [%s] %s: %0d spans released (%0d fill), %0d bindings, %0d clamps (%0d of rows the ring still holds), %0d late",
             scenario, point, releases, releases_filled, bindings, clamps, clamps_held, late_spans);
    $display("ring_rows [%s] %s: released onto a row not in the ring %0d (%0d not clamped), overwritten in flight %0d (%0d not clamped), rows more than 30 apart %0d",
             scenario, point, released_lost, released_lost_unclamped, overwritten, overwritten_unclamped, released_wide);
    $display("ring_rows [%s] %s: %0d slice reads, %0d of a wrong row (%0d of spans not clamped), %0d outside a span with rows",
             scenario, point, reads, reads_wrong, reads_wrong_unclamped, reads_orphan);
    $display("ring_rows [%s] %s: camera held %0.2f us (%0.2f us allowed, longest %0.2f us), ingest held by the pointer %0d core cycles (longest %0d), %0d camera rows",
             scenario, point, camera_held * 2.5e-3, camera_held_allowed * 2.5e-3, camera_held_longest * 2.5e-3,
             ingest_held, ingest_held_longest, camera_rows_sent);
    $display("ring_rows [%s] %s: arrived %0d, pointer %0d (%0d behind)", scenario, point, dut.u_ring_ctrl.arrived_abs,
             dut.u_span_sched.retire_ptr, distance(dut.u_ring_ctrl.arrived_abs, dut.u_span_sched.retire_ptr));
  endtask

  // VERDICT
  task automatic verdict();
    require(clamps_held == 0, $sformatf("%0d clamps of rows the ring still holds", clamps_held));
    require(released_lost_unclamped == 0,
            $sformatf("%0d spans released without a clamp onto rows not in the ring", released_lost_unclamped));
    require(overwritten_unclamped == 0,
            $sformatf("%0d spans without a clamp lost a row while in flight", overwritten_unclamped));
    require(reads_wrong_unclamped == 0,
            $sformatf("%0d slice reads of spans without a clamp found another row", reads_wrong_unclamped));
    require(reads_orphan == 0, $sformatf("%0d slice reads outside a span in flight with rows", reads_orphan));
    require(reads > 0 || releases == releases_filled, "spans with rows released but no slice read seen");
    require(released_wide == 0, $sformatf("%0d spans released with rows more than 30 apart", released_wide));
    figures("end");
    if (failures == 0)
      $display("ring_rows: PASS %s: %0d spans released, %0d slice reads checked, %0d clamps, %0d late, camera held %0.2f us",
               scenario, releases, reads, clamps, late_spans, camera_held * 2.5e-3);
    else
      $display("ring_rows: FAIL %s: %s", scenario, failed_checks);
  endtask

  task automatic boot(int rows, int active_width, int active_lines, int total_width, int total_lines);
    repeat (20) @(negedge clk_pix_b);
    rst_pix_n = 1;
    rst_cam_n = 1;
    @(negedge clk_core) rst_core_n = 1;
    repeat (30) @(negedge clk_core);
    config_write(1, 32'(rows));
    config_write(2, {16'(active_lines), 16'(active_width)});
    config_write(3, {16'(total_lines), 16'(total_width)});
    spans = active_width / 64;
    camera_rows = rows;
    #(40000.0);
  endtask

  `include "ring_rows_scenarios.svh"

  // WATCHDOG
  // The longest scenario ends at about 18 ms.
  initial begin
    #(25.0e6);
    fail("no end within 25 ms of simulated time");
    verdict();
    $fatal(1, "ring_rows: watchdog");
  end

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    run_scenario();
    verdict();
    if (failures != 0) $fatal(1, "ring_rows: %0d checks failed", failures);
    $finish;
  end

endmodule
