`timescale 1ns/1ps

module reset_x_tb;

  localparam real RESET_NS = 400.0;     // 72 clk_pix_b cycles, at least 8 are needed
  localparam int FRAMES = 3;
  localparam int ERRORS_SHOWN = 20;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_cam = 1'b0;
  logic clk_pix_a = 1'b0;
  logic clk_pix_b = 1'b0;
  logic test_clk = 1'b0;

  // Edges sit on an absolute grid, so rounding to the picosecond does not accumulate.
  task automatic run_clock(ref logic clock, input real period, input real offset);
    real edge_time = offset;
    forever begin
      edge_time += period / 2.0;
      #(edge_time - $realtime);
      clock = ~clock;
    end
  endtask

  initial run_clock(clk_core, 0.888889, 0.0);
  initial run_clock(clk_cam, 2.5, 0.3);
  initial run_clock(clk_pix_a, 4.166667, 0.7);
  initial run_clock(clk_pix_b, 5.555556, 1.1);
  initial run_clock(test_clk, 10.0, 0.2);

  // DESIGN
  logic        rst_core_n = 1'b0;
  logic        rst_cam_n = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic [63:0] cam_tdata = '0;
  logic        cam_tvalid = 1'b0;
  logic        cam_tlast = 1'b0;
  logic        cam_tuser = 1'b0;
  logic [63:0] pose_tdata = '0;
  logic        pose_tvalid = 1'b0;
  logic        pose_tlast = 1'b0;
  logic        disp_tready = 1'b1;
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
    .test_clk    (test_clk),
    .rst_core_n  (rst_core_n),
    .rst_cam_n   (rst_cam_n),
    .rst_pix_n   (rst_pix_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out),
    .cam_tdata   (cam_tdata),
    .cam_tvalid  (cam_tvalid),
    .cam_tlast   (cam_tlast),
    .cam_tuser   (cam_tuser),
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
    .disp_tready (disp_tready),
    .clk_pix_out (clk_pix_out)
  );

  // UNKNOWN OUTPUTS
  // Each output is sampled half a cycle after the edge that launches it. The forwarded clock and the
  // scan outputs are sampled on every falling core edge, which slides across their phases.
  bit checking = 1'b0;
  int samples = 0;
  int unknowns = 0;
  int unknown_count[string];
  realtime first_unknown[string];
  realtime last_unknown[string];
  int valid_words = 0;
  int pixel_edges = 0;

  task automatic sample(string name, logic [31:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_count[name]++;
      last_unknown[name] = $realtime;
      if (unknowns <= ERRORS_SHOWN) begin
        $error("%s is %h at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk_cam) begin
    if (checking) begin
      sample("cam_tready", 32'(cam_tready));
    end
  end

  always @(negedge clk_core) begin
    if (checking) begin
      sample("pose_tready", 32'(pose_tready));
      sample("pose_irq", 32'(pose_irq));
      sample("clk_pix_out", 32'(clk_pix_out));
      sample("scan_out", 32'(scan_out));
    end
  end

  always @(negedge clk_pix_out) begin
    if (checking) begin
      pixel_edges++;
      sample("disp_tvalid", 32'(disp_tvalid));
      sample("disp_tlast", 32'(disp_tlast));
      sample("disp_tuser", 32'(disp_tuser));
      if (disp_tvalid === 1'b1) begin
        valid_words++;
        sample("disp_tdata", disp_tdata);
      end
    end
  end

  // CONFIGURATION
  // A beat goes on a falling core edge and is taken on the next rising edge if pose_tready, a flop
  // output, is 1 before that edge.
  task automatic send_beat(logic [63:0] data, logic last);
    int cycles = 0;
    logic taken;
    pose_tdata = data;
    pose_tlast = last;
    pose_tvalid = 1'b1;
    do begin
      taken = pose_tready;
      @(negedge clk_core);
      cycles++;
      if (cycles > 1000) begin
        $fatal(1, "pose_tready stayed %b for 1000 cycles", pose_tready);
      end
    end while (taken !== 1'b1);
    pose_tvalid = 1'b0;
    pose_tlast = 1'b0;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value, logic last);
    send_beat({16'h0, address, value}, last);
  endtask

  // A small raster keeps the frames short: 64 by 16 active pixels in 80 by 18.
  localparam int WORDS_PER_FRAME = (80 / 2) * 18;

  // The design's own assertions are held off while the reset synchronisers still hold X, because
  // their disable conditions are then unknown too.
  initial begin
    $assertoff(0, dut);
    #(RESET_NS / 4);
    $asserton(0, dut);
  end

  initial begin
    #(RESET_NS);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cam_n = 1'b1;
    rst_pix_n = 1'b1;
    checking = 1'b1;

    repeat (16) @(negedge clk_core);
    send_beat({8'h03, 56'h0}, 1'b0);
    write_register(16'h0002, 32'h0010_0040, 1'b0);
    write_register(16'h0003, 32'h0012_0050, 1'b0);
    write_register(16'h0005, 32'h0000_01ff, 1'b0);
    write_register(16'h0007, 32'h0000_0008, 1'b0);
    write_register(16'h0000, 32'h0000_0001, 1'b1);

    repeat (FRAMES * WORDS_PER_FRAME + WORDS_PER_FRAME / 2) @(negedge clk_pix_a);

    // RESULT
    $display("reset_x: %0d samples, %0d unknown, %0d valid words, %0d pixel clock cycles",
             samples, unknowns, valid_words, pixel_edges);
    foreach (unknown_count[name]) begin
      $display("reset_x: %s unknown %0d times from %0.3f to %0.3f ns", name, unknown_count[name],
               first_unknown[name], last_unknown[name]);
    end
    if (unknowns > 0) begin
      $fatal(1, "reset_x: FAIL, %0d unknown control output samples after reset", unknowns);
    end
    if (valid_words == 0 || pixel_edges < FRAMES * WORDS_PER_FRAME) begin
      $fatal(1, "reset_x: FAIL, the display did not run (%0d words, %0d cycles)", valid_words, pixel_edges);
    end
    $display("reset_x: PASS");
    $finish;
  end

endmodule
