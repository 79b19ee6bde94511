`timescale 1ns/1ps

module rate_switch_tb;

  localparam real CORE_PERIOD = 0.888889;
  localparam real CAM_PERIOD = 2.5;
  localparam real PIX_A_PERIOD = 4.166667;
  localparam real PIX_B_PERIOD = 5.555556;
  localparam real PULSE_MIN = 2.08;       // shortest clk_pix_out phase in ns
  localparam real WATCHDOG_NS = 120000.0;

  // RASTER
  // 64 by 16 active pixels in 80 by 18, so a frame is 720 word times and the vertical blank 80.
  localparam int ACTIVE_WIDTH = 64;
  localparam int ACTIVE_LINES = 16;
  localparam int TOTAL_WIDTH = 80;
  localparam int TOTAL_LINES = 18;
  localparam int LINE_WORDS = ACTIVE_WIDTH / 2;
  localparam int LINE_TIMES = TOTAL_WIDTH / 2;
  localparam int FRAME_TIMES = LINE_TIMES * TOTAL_LINES;
  localparam int BLANK_START = LINE_TIMES * ACTIVE_LINES;
  localparam logic [23:0] FILL = 24'h6a3c51;
  localparam logic [31:0] FILL_WORD = {FILL[23:16], FILL[7:0], FILL[15:8], FILL[7:0]};

  // Raster positions of the RATE_B write and of the two forced select changes
  localparam int WRITE_LINE = 3;
  localparam int FORCE_LINE = 5;
  localparam int BACK_LINE = 9;
  localparam int MID_WORD = 16;

  localparam int REG_CONTROL = 0;
  localparam int REG_ACTIVE = 2;
  localparam int REG_TOTAL = 3;
  localparam int REG_FILL = 4;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_cam = 1'b0;
  logic clk_pix_a = 1'b0;
  logic clk_pix_b = 1'b0;

  // Edges sit on an absolute grid, so rounding to the picosecond does not accumulate.
  task automatic run_clock(ref logic clock, input real period, input real offset);
    real edge_time = offset;
    forever begin
      edge_time += period / 2.0;
      #(edge_time - $realtime);
      clock = ~clock;
    end
  endtask

  initial run_clock(clk_core, CORE_PERIOD, 0.0);
  initial run_clock(clk_cam, CAM_PERIOD, 0.3);
  initial run_clock(clk_pix_a, PIX_A_PERIOD, 0.7);
  initial run_clock(clk_pix_b, PIX_B_PERIOD, 1.1);

  // DESIGN
  logic        rst_core_n = 1'b0;
  logic        rst_cam_n = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic [63:0] pose_tdata = '0;
  logic        pose_tvalid = 1'b0;
  logic        pose_tlast = 1'b0;
  wire         cam_tready;
  wire         pose_tready;
  wire         pose_irq;
  wire  [31:0] disp_tdata;
  wire         disp_tvalid;
  wire         disp_tlast;
  wire         disp_tuser;
  wire         clk_pix_out;
  wire  [7:0]  scan_out;

  nevara_wrp dut (
    .clk_core    (clk_core),
    .clk_cam     (clk_cam),
    .clk_pix_a   (clk_pix_a),
    .clk_pix_b   (clk_pix_b),
    .test_clk    (1'b0),
    .rst_core_n  (rst_core_n),
    .rst_cam_n   (rst_cam_n),
    .rst_pix_n   (rst_pix_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out),
    .cam_tdata   (64'h0),
    .cam_tvalid  (1'b0),
    .cam_tlast   (1'b0),
    .cam_tuser   (1'b0),
    .cam_tready  (cam_tready),
    .pose_tdata  (pose_tdata),
    .pose_tvalid (pose_tvalid),
    .pose_tlast  (pose_tlast),
    .pose_tready (pose_tready),
    .pose_irq    (pose_irq),
    .disp_tdata  (disp_tdata),
    .disp_tvalid (disp_tvalid),
    .disp_tlast  (disp_tlast),
    .disp_tuser  (disp_tuser),
    .disp_tready (1'b1),
    .clk_pix_out (clk_pix_out)
  );

  // RESULTS
  string scenario = "reset";
  int    checks = 0;
  int    failures = 0;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) failures++;
    $display("rate_switch: %s %s", ok ? "pass" : "fail", what);
  endfunction

  task automatic finish_run();
    if (failures == 0 && checks > 0) begin
      $display("rate_switch: PASS, %0d checks over %0.1f us", checks, $realtime / 1000.0);
      $finish;
    end
    $display("rate_switch: FAIL, %0d of %0d checks failed", failures, checks);
    $fatal(1, "rate_switch: stopped after a failed check");
  endtask

  initial begin
    #(WATCHDOG_NS);
    check(1'b0, $sformatf("watchdog: no end within %0.0f us, stopped during %s", WATCHDOG_NS / 1000.0, scenario));
    finish_run();
  end

  // PIXEL CLOCK PHASES
  // Phases are measured at the mux's root buffer and at the clk_pix_out port, whose pin net and
  // port buffer add their own rise and fall asymmetry.
  bit pulse_check = 1'b0;

  pulse_watch #(.PULSE_MIN(PULSE_MIN)) root_watch (
    .clock  (dut.\u_pix_clk_mux.u_buf_root .Y),
    .enable (pulse_check)
  );

  pulse_watch #(.PULSE_MIN(PULSE_MIN)) port_watch (
    .clock  (clk_pix_out),
    .enable (pulse_check)
  );

  realtime shortest_root = 1.0e9;
  realtime shortest_port = 1.0e9;

  function automatic void reset_phase_record();
    root_watch.clear();
    port_watch.clear();
  endfunction

  // A switch must stop the clock low, so no high phase may outlast that of clk_pix_b.
  function automatic void check_phases(string what);
    check(root_watch.short_phases == 0 && root_watch.unknown_clock == 0 &&
          root_watch.longest_high < PIX_B_PERIOD / 2.0 + 0.01,
          $sformatf("%s: %0d short and %0d unknown phases at the mux root, high %0.4f to %0.4f ns, low %0.4f to %0.4f ns",
                    what, root_watch.short_phases, root_watch.unknown_clock, root_watch.shortest_high,
                    root_watch.longest_high, root_watch.shortest_low, root_watch.longest_low));
    check(port_watch.short_phases == 0 && port_watch.unknown_clock == 0 &&
          port_watch.longest_high < PIX_B_PERIOD / 2.0 + 0.01,
          $sformatf("%s: %0d short and %0d unknown clk_pix_out phases, high %0.4f to %0.4f ns, low %0.4f to %0.4f ns",
                    what, port_watch.short_phases, port_watch.unknown_clock, port_watch.shortest_high,
                    port_watch.longest_high, port_watch.shortest_low, port_watch.longest_low));
    if (root_watch.shortest_high < shortest_root) shortest_root = root_watch.shortest_high;
    if (root_watch.shortest_low < shortest_root) shortest_root = root_watch.shortest_low;
    if (port_watch.shortest_high < shortest_port) shortest_port = port_watch.shortest_high;
    if (port_watch.shortest_low < shortest_port) shortest_port = port_watch.shortest_low;
  endfunction

  // DISPLAY STREAM
  // Words are taken on the falling edge of clk_pix_out, half a cycle after they leave. With
  // disp_tready held at 1 the stream moves one word time a cycle, so each active line must start
  // exactly LINE_TIMES after the previous one, counted in clk_pix_out cycles from disp_tuser.
  // Each line is numbered by the raster position of its first word, and every frame must show
  // lines 0 to ACTIVE_LINES - 1 once each, in order. No camera data is sent, so every word is
  // compared with the fill colour, and a repeated line is told apart only by its position.
  int      frame = -1;                     // frames from the first disp_tuser
  int      position = 0;                   // word time of the stream in its frame
  int      lines = 0;
  int      words = 0;
  int      frame_errors = 0;
  string   frame_note = "";
  realtime frame_start [int];
  int      fill_words = 0;
  int      other_words = 0;
  bit      frame_good [int];
  string   frame_report [int];
  int      frame_fill [int];
  int      frame_other [int];
  int      line_numbers [$];

  function automatic void frame_error(string what);
    if (frame_errors == 0) frame_note = what;
    frame_errors++;
  endfunction

  function automatic void close_frame();
    string report;
    for (int line = 0; line < ACTIVE_LINES; line++)
      if (line >= line_numbers.size() || line_numbers[line] != line)
        frame_error($sformatf("line %0d of %0d seen is numbered %0d by its position", line, line_numbers.size(),
                              line < line_numbers.size() ? line_numbers[line] : -1));
    if (line_numbers.size() != ACTIVE_LINES)
      frame_error($sformatf("%0d lines seen, %0d expected", line_numbers.size(), ACTIVE_LINES));
    frame_good[frame] = frame_errors == 0 && lines == ACTIVE_LINES && position == FRAME_TIMES;
    report = $sformatf("%0d lines in %0d word times", lines, position);
    if (frame_errors > 0) report = {report, $sformatf(", %0d errors, first: %s", frame_errors, frame_note)};
    frame_report[frame] = report;
    frame_fill[frame] = fill_words;
    frame_other[frame] = other_words;
  endfunction

  always @(negedge clk_pix_out) begin
    if ($isunknown({disp_tvalid, disp_tuser, disp_tlast}) && frame >= 0)
      frame_error($sformatf("unknown marker at word time %0d", position));
    if (frame >= 0) position++;

    if (disp_tvalid === 1'b1 && disp_tuser === 1'b1) begin
      if (frame >= 0) close_frame();
      frame++;
      frame_start[frame] = $realtime;
      position = 0;
      lines = 0;
      words = 0;
      frame_errors = 0;
      fill_words = 0;
      other_words = 0;
      line_numbers.delete();
    end

    if (frame >= 0 && disp_tvalid === 1'b1) begin
      if (words == 0 && position != lines * LINE_TIMES)
        frame_error($sformatf("line %0d starts at word time %0d", lines, position));
      if (lines >= ACTIVE_LINES)
        frame_error($sformatf("word at word time %0d after the last active line", position));
      if (disp_tuser === 1'b1 && position != 0)
        frame_error($sformatf("disp_tuser at word time %0d", position));
      if (words == 0)
        line_numbers.push_back(position % LINE_TIMES == 0 ? position / LINE_TIMES : -1);
      if (disp_tdata === FILL_WORD) fill_words++;
      else begin
        other_words++;
        frame_error($sformatf("line %0d word %0d is %h, fill %h expected", lines, words, disp_tdata, FILL_WORD));
      end
      words++;
      if (disp_tlast === 1'b1) begin
        if (words != LINE_WORDS) frame_error($sformatf("line %0d has %0d words", lines, words));
        lines++;
        words = 0;
      end
    end
    else if (frame >= 0 && words != 0) begin
      frame_error($sformatf("line %0d broken off after %0d words", lines, words));
      lines++;
      words = 0;
    end
  end

  task automatic wait_frame(int number);
    while (frame < number) @(negedge clk_pix_out);
  endtask

  // Waits for a given word of an active line in a given frame.
  task automatic wait_word(int number, int line, int word);
    wait_frame(number);
    while (!(frame > number || (lines == line && words == word))) @(negedge clk_pix_out);
    if (frame > number) check(1'b0, $sformatf("line %0d of frame %0d was not seen", line, number));
  endtask

  function automatic real frame_period(int number);
    if (!frame_start.exists(number) || !frame_start.exists(number + 1)) return 0.0;
    return (frame_start[number + 1] - frame_start[number]) / FRAME_TIMES;
  endfunction

  function automatic void check_period(int number, real expected, string what);
    real period = frame_period(number);
    check(period > expected * 0.999 && period < expected * 1.001,
          $sformatf("%s: clk_pix_out period %0.4f ns over frame %0d, %0.4f ns expected", what, period, number, expected));
  endfunction

  function automatic void check_frames(int first, int last, string what);
    int good = 0;
    for (int number = first; number <= last; number++) begin
      if (frame_good.exists(number) && frame_good[number]) good++;
      else if (frame_report.exists(number)) $display("rate_switch: frame %0d has %s", number, frame_report[number]);
      else $display("rate_switch: frame %0d was not seen to its end", number);
    end
    check(good == last - first + 1, $sformatf("%s: %0d of frames %0d to %0d complete with %0d lines of %0d words in %0d word times",
                                               what, good, first, last, ACTIVE_LINES, LINE_WORDS, FRAME_TIMES));
  endfunction

  // RATE CHANGES
  // Every rise of clk_pix_out whose period is not that of the clock seen before it is logged
  // with its frame and raster position. The raster is one word time ahead of the stream, because
  // the port's words leave through an output register.
  int      rate_class_previous = -1;
  int      change_frame [$];
  int      change_raster [$];
  realtime change_time [$];

  function automatic int rate_class(realtime period);
    if (period > PIX_A_PERIOD * 0.98 && period < PIX_A_PERIOD * 1.02) return 0;
    if (period > PIX_B_PERIOD * 0.98 && period < PIX_B_PERIOD * 1.02) return 1;
    return 2;
  endfunction

  realtime rise_seen = -1.0;

  always @(posedge clk_pix_out) begin
    int rate;
    if (frame >= 0 && rise_seen >= 0.0) begin
      rate = rate_class($realtime - rise_seen);
      if (rate_class_previous >= 0 && rate != rate_class_previous) begin
        change_frame.push_back(frame);
        change_raster.push_back(position + 1);
        change_time.push_back($realtime);
      end
      rate_class_previous = rate;
    end
    rise_seen = $realtime;
  end

  function automatic bit in_blank(int raster);
    return raster >= BLANK_START && raster < FRAME_TIMES;
  endfunction

  function automatic bit in_active_words(int raster);
    return raster < BLANK_START && raster % LINE_TIMES < LINE_WORDS;
  endfunction

  // Clock changes between two times, listed as frame:line:word of the raster. They must all lie in
  // one frame, and either all in its vertical blank (line -1) or the first of them among the words
  // of the given line.
  function automatic bit changes_in(realtime since, realtime later, int number, int line, output string list);
    int count = 0;
    bit ok = 1'b1;
    list = "";
    foreach (change_time[i]) begin
      if (change_time[i] <= since || change_time[i] > later) continue;
      if (change_frame[i] != number) ok = 1'b0;
      else if (line < 0 && !in_blank(change_raster[i])) ok = 1'b0;
      else if (line >= 0 && count == 0 && !(in_active_words(change_raster[i]) && change_raster[i] / LINE_TIMES == line)) ok = 1'b0;
      list = {list, $sformatf(" %0d:%0d:%0d", change_frame[i], change_raster[i] / LINE_TIMES, change_raster[i] % LINE_TIMES)};
      count++;
    end
    if (count == 0) list = " none";
    return ok && count > 0;
  endfunction

  // POSE PORT
  // A beat is driven on a falling core edge and taken on the next rising edge if pose_tready, a
  // flop output, is already 1.
  realtime accept_time;

  task automatic config_write(int address[$], logic [31:0] value[$]);
    logic [63:0] beats[$];
    int waited;
    beats.push_back({8'h03, 56'h0});
    foreach (address[i]) beats.push_back({16'h0, 16'(address[i]), value[i]});
    foreach (beats[i]) begin
      @(negedge clk_core);
      pose_tdata = beats[i];
      pose_tvalid = 1'b1;
      pose_tlast = i == beats.size() - 1;
      waited = 0;
      while (pose_tready !== 1'b1) begin
        @(negedge clk_core);
        if (++waited > 2000) begin
          check(1'b0, $sformatf("pose_tready is %b for 2000 core cycles during %s", pose_tready, scenario));
          finish_run();
        end
      end
      @(posedge clk_core);
      accept_time = $realtime;
    end
    @(negedge clk_core);
    pose_tvalid = 1'b0;
    pose_tlast = 1'b0;
    pose_tdata = '0;
  endtask

  // MUX SELECT
  // The select register keeps its RTL name in the netlist and holds its true value, so its QN pin
  // is 0 while clk_pix_b is selected. Forcing the pin moves the select without a register write.
  `define RATE_SELECT_QN dut.\u_disp_out.sh_rate_b_q$_DFFE_PP_ .QN
  `define PIXEL_ROOT dut.\u_pix_clk_mux.u_nand_out .Y

  // With +inject_short_pulse a high phase is cut after 1.0 ns by 0.4 ns low, to see the check fail.
  task automatic inject_short_pulse();
    @(posedge clk_pix_out);
    #1.0;
    force `PIXEL_ROOT = 1'b0;
    #0.4;
    release `PIXEL_ROOT;
    $display("rate_switch: short pulse injected on the pixel clock root at %0.3f ns", $realtime);
  endtask

  // MAIN
  initial begin
    string       list;
    bit          ok;
    int          switch_frame;
    int          force_frame;
    int          back_frame;
    realtime     since;
    realtime     later;
    int          written_line;
    int          written_word;
    int          written_frame;
    logic        select_qn;
    int          fill_total;
    int          other_total;

    // RESETS AND BOOT
    // The resets are held for 24 clk_pix_b cycles with every clock running and released on a
    // falling edge of their own clock.
    repeat (24) @(negedge clk_pix_b);
    @(negedge clk_pix_a) rst_pix_n = 1'b1;
    @(negedge clk_cam) rst_cam_n = 1'b1;
    @(negedge clk_core) rst_core_n = 1'b1;
    repeat (8) @(posedge clk_pix_out);
    pulse_check = 1'b1;
    repeat (16) @(negedge clk_core);

    scenario = "boot";
    config_write('{REG_ACTIVE, REG_TOTAL, REG_FILL, REG_CONTROL},
                 '{{16'(ACTIVE_LINES), 16'(ACTIVE_WIDTH)}, {16'(TOTAL_LINES), 16'(TOTAL_WIDTH)}, 32'(FILL), 32'h1});
    wait_frame(2);
    check_period(1, PIX_A_PERIOD, "boot at 120 Hz");
    check_phases("boot");

    // CASE 1: RATE_B WRITTEN IN A LINE, TAKEN IN THE BLANK
    scenario = "switch in blank";
    reset_phase_record();
    switch_frame = 2;
    wait_word(switch_frame, WRITE_LINE, MID_WORD);
    since = $realtime;
    config_write('{REG_CONTROL}, '{32'h3});
    written_frame = frame;
    written_line = lines;
    written_word = words;
    check(written_frame == switch_frame && written_line < ACTIVE_LINES && written_word > 0,
          $sformatf("case 1: RATE_B taken at %0.3f ns in frame %0d, line %0d, word %0d", accept_time, written_frame,
                    written_line, written_word));
    wait_frame(switch_frame + 3);

    ok = changes_in(since, $realtime, switch_frame, -1, list);
    check(ok, $sformatf("case 1: clock changes at frame:line:word%s, all expected in the vertical blank of frame %0d (lines %0d to %0d)",
                        list, switch_frame, ACTIVE_LINES, TOTAL_LINES - 1));
    check_phases("case 1");
    check_period(switch_frame - 1, PIX_A_PERIOD, "case 1 before the write");
    check_period(switch_frame + 1, PIX_B_PERIOD, "case 1 after the switch");
    check_period(switch_frame + 2, PIX_B_PERIOD, "case 1 a frame later");
    check_frames(0, switch_frame + 2, "case 1");

    // CASE 2: SELECT FORCED IN A LINE
    // The select is forced to clk_pix_a in one line, and two frames later back to clk_pix_b in
    // another. The force is held to the end of the run, because the register's hold path
    // takes in the forced value, so a release would not bring the old select back.
    scenario = "forced mid-line";
    reset_phase_record();
    force_frame = switch_frame + 3;
    back_frame = force_frame + 2;
    // Each force lands a quarter of a clk_pix_a period after a falling edge of clk_pix_out, so never
    // in the time step in which the selected side samples its enable.
    wait_word(force_frame, FORCE_LINE, MID_WORD);
    #(PIX_A_PERIOD / 4.0);
    select_qn = `RATE_SELECT_QN;
    check(select_qn === 1'b0, $sformatf("case 2: select register QN is %b before the force, 0 expected for clk_pix_b", select_qn));
    since = $realtime;
    force `RATE_SELECT_QN = 1'b1;
    if ($test$plusargs("inject_short_pulse")) inject_short_pulse();

    wait_word(back_frame, BACK_LINE, MID_WORD);
    #(PIX_A_PERIOD / 4.0);
    later = $realtime;
    ok = changes_in(since, later, force_frame, FORCE_LINE, list);
    check(ok, $sformatf("case 2: forced to clk_pix_a at frame:line:word %0d:%0d:%0d, clock changes at%s, expected in that line",
                        force_frame, FORCE_LINE, MID_WORD, list));

    since = $realtime;
    force `RATE_SELECT_QN = 1'b0;
    wait_frame(back_frame + 2);
    ok = changes_in(since, $realtime, back_frame, BACK_LINE, list);
    check(ok, $sformatf("case 2: forced back to clk_pix_b at frame:line:word %0d:%0d:%0d, clock changes at%s, expected in that line",
                        back_frame, BACK_LINE, MID_WORD, list));
    check_phases("case 2");
    check_period(force_frame + 1, PIX_A_PERIOD, "case 2 with the select forced");
    check_period(back_frame + 1, PIX_B_PERIOD, "case 2 forced back");
    check_frames(force_frame, back_frame + 1, "case 2");

    // WHOLE RUN
    fill_total = 0;
    other_total = 0;
    for (int number = 0; number <= back_frame + 1; number++) begin
      fill_total += frame_fill.exists(number) ? frame_fill[number] : 0;
      other_total += frame_other.exists(number) ? frame_other[number] : 0;
    end
    check(other_total == 0 && fill_total == (back_frame + 2) * ACTIVE_LINES * LINE_WORDS,
          $sformatf("%0d words of the fill colour and %0d others in frames 0 to %0d", fill_total, other_total, back_frame + 1));
    $display("rate_switch: FIGURE shortest phase %0.4f ns at the mux root, %0.4f ns at clk_pix_out",
             shortest_root, shortest_port);
    release `RATE_SELECT_QN;
    finish_run();
  end

  `undef RATE_SELECT_QN
  `undef PIXEL_ROOT

endmodule


// Shortest and longest phases of one clock while enabled, and every phase under PULSE_MIN.
module pulse_watch #(
  parameter real PULSE_MIN = 2.08
) (
  input logic clock,
  input logic enable
);

  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime longest_high = 0.0;
  realtime longest_low = 0.0;
  int      short_phases = 0;
  int      unknown_clock = 0;

  function automatic void clear();
    shortest_high = 1.0e9;
    shortest_low = 1.0e9;
    longest_high = 0.0;
    longest_low = 0.0;
    short_phases = 0;
    unknown_clock = 0;
  endfunction

  always @(posedge clock) begin
    if (enable && last_fall >= 0.0) begin
      if ($realtime - last_fall < shortest_low) shortest_low = $realtime - last_fall;
      if ($realtime - last_fall > longest_low) longest_low = $realtime - last_fall;
      if ($realtime - last_fall < PULSE_MIN - 1.0e-6) begin
        short_phases++;
        $display("rate_switch: %m low for %0.4f ns at %0.3f ns", $realtime - last_fall, $realtime);
      end
    end
    last_rise = $realtime;
  end

  always @(negedge clock) begin
    if (enable && last_rise >= 0.0) begin
      if ($realtime - last_rise < shortest_high) shortest_high = $realtime - last_rise;
      if ($realtime - last_rise > longest_high) longest_high = $realtime - last_rise;
      if ($realtime - last_rise < PULSE_MIN - 1.0e-6) begin
        short_phases++;
        $display("rate_switch: %m high for %0.4f ns at %0.3f ns", $realtime - last_rise, $realtime);
      end
    end
    last_fall = $realtime;
  end

  always @(clock) begin
    if (enable && $isunknown(clock)) unknown_clock++;
  end

endmodule
