// Port-level testbench of frame binding, flags, fill colour and the raster copy.
`timescale 1ns/1ps

module port_faults_tb;

  `include "tests/common/block_harness.svh"

  // CHECKS
  string scenario = "bind_no_camera";
  int failures = 0;
  int checks = 0;
  string failed_checks = "";
  string summary = "";

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  function automatic void note(string message);
    $display("port_faults [%s] %s (at %0.3f us)", scenario, message, now_us());
  endfunction

  function automatic void fail(string message);
    failures++;
    failed_checks = failures == 1 ? message : {failed_checks, "; ", message};
    $display("port_faults [%s] FAIL %s", scenario, message);
  endfunction

  function automatic void require(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  function automatic void figure(string text);
    summary = summary == "" ? text : {summary, ", ", text};
  endfunction

  // REGISTERS AND FLAGS
  localparam int CONTROL = 0, CAM_ROWS = 1, ACTIVE = 2, TOTAL = 3, FILL = 4, IRQ_MASK = 5, FLAG_CLEAR = 6;
  localparam int LATE = 5, ALL_LATE = 6, BOUND = 7;

  // POSE STREAM
  int homographies_taken = 0;

  task automatic config_packet(input int addresses [$], input logic [31:0] values [$], input bit ahead = 1);
    logic [63:0] beats [$];
    beats = '{64'h03 << 56};
    foreach (addresses[i]) beats.push_back({16'h0, 16'(addresses[i]), values[i]});
    send_packet(beats, ahead);
  endtask

  task automatic config_write(int address, logic [31:0] value);
    config_packet('{address}, '{value});
  endtask

  // A write that is not taken within the limit is left waiting on the port, and later writes queue
  // behind it.
  int tickets = 0;
  bit ticket_done [int];

  task automatic config_write_within(int address, logic [31:0] value, real limit_ns, output bit taken,
                                     output real took_ns);
    int ticket;
    realtime start;
    ticket = ++tickets;
    ticket_done[ticket] = 0;
    start = $realtime;
    fork
      begin
        automatic int own = ticket;
        config_write(address, value);
        ticket_done[own] = 1;
      end
    join_none
    while (!ticket_done[ticket] && $realtime - start < limit_ns) @(negedge clk_core);
    taken = ticket_done[ticket];
    took_ns = $realtime - start;
  endtask

  task automatic read_flag(int index, output bit value);
    config_write(IRQ_MASK, 32'(1) << index);
    repeat (8) @(negedge clk_core);
    value = pose_irq;
  endtask

  task automatic wait_irq(bit level, real limit_ns, output bit seen);
    realtime start;
    start = $realtime;
    while (pose_irq !== level && $realtime - start < limit_ns) @(negedge clk_core);
    seen = pose_irq === level;
  endtask

  // Pose frame k shifts the image by its own whole number of columns, so each shown word names
  // the pose frame it was warped with. Rows are read two below the display line.
  localparam int SHIFT_BASE = 40;
  localparam int SHIFT_STEP = 16;

  function automatic plane_t pose_plane(int pose_frame);
    return affine(1.0, 0.0, real'(SHIFT_BASE + SHIFT_STEP * pose_frame), 0.0, 1.0, 2.0);
  endfunction

  task automatic send_homography(int pose_frame, plane_t plane, input bit ahead = 0);
    logic [63:0] beats [$];
    beats = '{(64'h01 << 56) | 64'(pose_frame % 2)};
    for (int k = 0; k < 9; k++) beats.push_back({plane[k], plane[k]});
    send_packet(beats, ahead);
    homographies_taken++;
  endtask

  int spans = 2;

  task automatic send_depth(int region_row, input bit ahead = 0);
    logic [63:0] beats [$];
    beats = '{(64'h02 << 56) | 64'(region_row)};
    for (int s = 0; s < spans; s++) beats.push_back(64'h0);
    send_packet(beats, ahead);
  endtask

  // CAMERA
  // Luma is the column's low byte and chroma is 0x40 in even and 0xC0 in odd columns, so a warp by
  // a whole column offset gives back exactly the shifted column numbers.
  task automatic send_camera_frame(int rows);
    for (int row = 0; row < rows; row++) begin
      for (int beat = 0; beat < 384; beat++) begin
        @(negedge clk_cam);
        for (int i = 0; i < 4; i++) begin
          logic [10:0] column;
          column = 11'(4 * beat + i);
          cam_tdata[16*i +: 16] = {(i % 2 == 0) ? 8'h40 : 8'hC0, column[7:0]};
        end
        cam_tuser = (row == 0 && beat == 0);
        cam_tlast = (beat == 383);
        cam_tvalid = 1;
        while (cam_tready !== 1'b1) @(negedge clk_cam);
      end
      @(negedge clk_cam);
      cam_tvalid = 0;
      cam_tuser = 0;
      cam_tlast = 0;
    end
  endtask

  // DISPLAY MONITOR
  // Words are sampled at the falling edge of the forwarded clock. A frame's number is the count of
  // disp_tuser words seen since time 0. A shown word is fill, an image word whose column offset
  // names its pose frame, or neither.
  localparam int FRAMES = 256;
  localparam int LINES = 64;

  logic [31:0] fill_colours [$];
  longint pix_cycles = 0;
  int frame = -1;
  int line = 0;
  int word = 0;
  longint tuser_cycle = 0;

  int frame_words [FRAMES];
  int frame_fill [FRAMES][2];         // words of the first and second fill colour
  int frame_image [FRAMES];
  int frame_other [FRAMES];
  int frame_offset [FRAMES];          // column offset of the frame's first image word
  int frame_mixed [FRAMES];           // image words with another offset
  logic [31:0] line_first [FRAMES][LINES];

  typedef struct {
    int frame;
    int line;
    int words;
    bit uniform;
    logic [31:0] first;
    longint end_cycle;
    realtime start_time;
  } line_t;

  line_t lines [$];
  int line_words = 0;
  bit line_uniform = 1;
  logic [31:0] line_word0 = 0;
  realtime line_start = 0;

  function automatic logic [31:0] fill_word(logic [23:0] fill);
    return {fill[23:16], fill[7:0], fill[15:8], fill[7:0]};
  endfunction

  // Column offset of an image word at word time x of a line, -1 for anything else.
  function automatic int image_offset(logic [31:0] data, int x);
    if (data[31:24] != 8'hC0 || data[15:8] != 8'h40 || data[23:16] != 8'(data[7:0] + 8'd1)) return -1;
    return int'(8'(data[7:0] - 8'(2 * x)));
  endfunction

  function automatic int pose_of_offset(int offset);
    int steps;
    steps = (offset - SHIFT_BASE + 256) % 256;
    if (offset < 0 || steps % SHIFT_STEP != 0) return -1;
    return steps / SHIFT_STEP;
  endfunction

  always @(negedge clk_pix_out) begin
    pix_cycles++;
    if (disp_tvalid && disp_tready) begin
      int kind;
      if (disp_tuser) begin
        frame++;
        line = 0;
        word = 0;
        tuser_cycle = pix_cycles;
        if (frame < FRAMES) begin
          frame_offset[frame] = -1;
          for (int y = 0; y < LINES; y++) line_first[frame][y] = 'x;
        end
      end
      if (word == 0) begin
        line_words = 0;
        line_uniform = 1;
        line_word0 = disp_tdata;
        line_start = $realtime;
        if (frame >= 0 && frame < FRAMES && line < LINES) line_first[frame][line] = disp_tdata;
      end
      line_words++;
      if (disp_tdata !== line_word0) line_uniform = 0;
      if (frame >= 0 && frame < FRAMES) begin
        int offset;
        frame_words[frame]++;
        kind = -1;
        foreach (fill_colours[i]) if (kind < 0 && disp_tdata === fill_colours[i]) kind = i;
        offset = image_offset(disp_tdata, word);
        if (kind >= 0 && kind < 2) begin
          frame_fill[frame][kind]++;
        end else if (offset >= 0) begin
          frame_image[frame]++;
          if (frame_offset[frame] < 0) frame_offset[frame] = offset;
          else if (offset != frame_offset[frame]) frame_mixed[frame]++;
        end else begin
          frame_other[frame]++;
        end
      end
      if (disp_tlast) begin
        lines.push_back('{frame, line, line_words, line_uniform, line_word0, pix_cycles, line_start});
        line++;
        word = 0;
      end else begin
        word++;
      end
    end
  end

  function automatic int frame_pose(int index);
    return frame_offset[index] < 0 ? -1 : pose_of_offset(frame_offset[index]);
  endfunction

  function automatic string frame_text(int index);
    return $sformatf("frame %0d: %0d words, %0d fill, %0d image (pose %0d, %0d mixed), %0d other", index,
                     frame_words[index], frame_fill[index][0] + frame_fill[index][1], frame_image[index],
                     frame_pose(index), frame_mixed[index], frame_other[index]);
  endfunction

  // RASTER
  // The bench follows the raster from the last disp_tuser. With disp_tready at 1 the raster moves
  // one word time a pixel clock, so the binding point, word time 0 of line TOTAL_LINES - 1, lies
  // TOTAL_LINES - 1 lines after word time 0 of line 0.
  int total_words = 1000;
  int total_lines = 2000;
  real frame_ns;

  task automatic wait_frames(int count);
    int target;
    target = frame + count;
    while (frame < target) @(negedge clk_pix_out);
  endtask

  task automatic wait_line(int target_line);
    longint target;
    target = tuser_cycle - 1 + longint'(target_line) * total_words;
    while (pix_cycles < target) @(negedge clk_pix_out);
  endtask

  // Returns the number of the frame that the binding point starts. Thirty core cycles cover the
  // publication of the line to the core.
  task automatic wait_binding_point(output int bound_frame);
    longint target;
    target = tuser_cycle - 1 + longint'(total_lines - 1) * total_words;
    if (pix_cycles >= target) target += longint'(total_lines) * total_words;
    while (pix_cycles < target) @(negedge clk_pix_out);
    bound_frame = frame + 1;
    repeat (30) @(negedge clk_core);
  endtask

  function automatic int raster_line();
    return int'((pix_cycles - tuser_cycle + 1) / total_words);
  endfunction

  // BOOT
  task automatic release_resets();
    repeat (20) @(negedge clk_pix_b);
    rst_pix_n = 1;
    rst_cam_n = 1;
    @(negedge clk_core) rst_core_n = 1;
    repeat (30) @(negedge clk_core);
  endtask

  // One CONFIG packet, so the display takes the new raster as one copy.
  task automatic boot(int active_width, int active_lines, int total_width, int total_lines_, int rows,
                      logic [23:0] fill);
    release_resets();
    config_packet('{ACTIVE, TOTAL, CAM_ROWS, FILL},
                  '{{16'(active_lines), 16'(active_width)}, {16'(total_lines_), 16'(total_width)}, 32'(rows),
                    32'(fill)});
    fill_colours = '{fill_word(fill)};
    spans = active_width / 64;
    total_words = total_width / 2;
    total_lines = total_lines_;
    frame_ns = total_words * total_lines * 4.166667;
    wait_frames(2);
  endtask

  `include "port_faults_scenarios.svh"

  // VERDICT
  task automatic verdict();
    if (checks == 0) fail("no check ran");
    if (failures == 0)
      $display("port_faults: PASS %s: %0d checks, %s", scenario, checks, summary);
    else
      $display("port_faults: FAIL %s: %s", scenario, failed_checks);
  endtask

  // WATCHDOG
  // A scenario whose source sends only at binding points sets a limit for a packet held on the pose
  // port, so that a stalled port ends the run with its own message. The longest scenario ends at
  // about 0.9 ms.
  real port_stall_limit_ns = 0;

  initial begin
    realtime held_since;
    held_since = 0;
    forever begin
      @(negedge clk_core);
      if (!pose_tvalid || pose_tready === 1'b1) held_since = $realtime;
      if (port_stall_limit_ns > 0 && $realtime - held_since > port_stall_limit_ns) begin
        fail($sformatf("pose port held a packet with header %016h for %0.1f us", pose_tdata,
                       port_stall_limit_ns / 1000.0));
        verdict();
        $fatal(1, "port_faults: pose port stalled");
      end
    end
  end

  initial begin
    #(2.0e6);
    fail("no end within 2 ms of simulated time");
    verdict();
    $fatal(1, "port_faults: watchdog");
  end

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    run_scenario();
    verdict();
    if (failures != 0) $fatal(1, "port_faults: %0d checks failed", failures);
    $finish;
  end

endmodule
