`timescale 1ns/1ps

module nevara_wrp_tb;

  // CLOCKS
  real core_period = 0.888889;
  real cam_period = 2.5;
  real pix_a_period = 4.166667;
  real pix_b_period = 5.555556;

  logic clk_core = 1'b0;
  logic clk_cam = 1'b0;
  logic clk_pix_a = 1'b0;
  logic clk_pix_b = 1'b0;
  logic test_clk = 1'b0;

  // Edges are placed on an absolute time grid, so rounding to the picosecond does not add up
  // and the camera and core clocks repeat their phase every 40 ns.
  initial begin
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time += core_period / 2.0;
      #(edge_time - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    real edge_time;
    edge_time = 0.3;
    forever begin
      edge_time += cam_period / 2.0;
      #(edge_time - $realtime);
      clk_cam = ~clk_cam;
    end
  end

  initial begin
    real edge_time;
    edge_time = 0.7;
    forever begin
      edge_time += pix_a_period / 2.0;
      #(edge_time - $realtime);
      clk_pix_a = ~clk_pix_a;
    end
  end

  initial begin
    real edge_time;
    edge_time = 1.1;
    forever begin
      edge_time += pix_b_period / 2.0;
      #(edge_time - $realtime);
      clk_pix_b = ~clk_pix_b;
    end
  end

  // PORTS
  logic        rst_core_n = 1'b0;
  logic        rst_cam_n = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;
  logic [63:0] cam_tdata = 64'h0;
  logic        cam_tvalid = 1'b0;
  logic        cam_tlast = 1'b0;
  logic        cam_tuser = 1'b0;
  wire         cam_tready;
  logic [63:0] pose_tdata = 64'h0;
  logic        pose_tvalid = 1'b0;
  logic        pose_tlast = 1'b0;
  wire         pose_tready;
  wire         pose_irq;
  wire  [31:0] disp_tdata;
  wire         disp_tvalid;
  wire         disp_tlast;
  wire         disp_tuser;
  logic        disp_tready = 1'b1;
  wire         clk_pix_out;

  nevara_wrp dut (
    .clk_core    (clk_core),
    .clk_cam     (clk_cam),
    .clk_pix_a   (clk_pix_a),
    .clk_pix_b   (clk_pix_b),
    .test_clk    (test_clk),
    .rst_core_n  (rst_core_n),
    .rst_cam_n   (rst_cam_n),
    .rst_pix_n   (rst_pix_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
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

  // RESULTS
  string  test_name = "workload";
  string  scenario = "setup";
  int     failures = 0;
  longint words_compared = 0;
  longint case_words_compared = 0;
  longint checks_passed = 0;
  real    watchdog_ns = 2000000.0;

  task automatic fail(string message);
    failures++;
    if (failures <= 30) $display("BENCH FAIL [%s] %s (at %0.3f us)", scenario, message, $realtime / 1000.0);
    if (failures == 30) begin
      $display("BENCH FAIL [%s] too many failures, run stopped", scenario);
      finish_run();
    end
  endtask

  function automatic void pass_check(string message);
    checks_passed++;
    $display("check [%s] %s", scenario, message);
  endfunction

  task automatic finish_run();
    if (words_compared == 0) fail("no display word was compared with an expected value");
    $display("summary: %0d display words compared (%0d of them with a case file directly), %0d checks passed, %0d failures",
             words_compared, case_words_compared, checks_passed, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL [%s] run %s ends with %0d failures", scenario, test_name, failures);
    $finish;
  endtask

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s did not end within %0.0f us", test_name, watchdog_ns / 1000.0));
        finish_run();
      end
    end
  end

  // RANDOM NUMBERS
  // Own generator, so a run repeats exactly from its seed whatever the simulator does.
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return limit == 0 ? 0 : int'(random_state[47:16] % limit);
  endfunction

  `include "nevara_wrp_tb_model.svh"
  `include "nevara_wrp_tb_display.svh"
  `include "nevara_wrp_tb_stream.svh"
  `include "nevara_wrp_tb_runs.svh"

  // MAIN
  initial begin
    real period;
    int  seed;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    trace_camera = $test$plusargs("trace_camera");
    $display("run %s, clk_core period %0.6f ns", test_name, core_period);
    for (int i = 0; i < CASE_COUNT; i++) load_case(i);
    case (test_name)
      "workload":      run_workload();
      "roll":          run_roll();
      "edges_pose":    run_edges_pose();
      "ring_full":     run_ring_full();
      "camera_errors": run_camera_errors();
      "core_reset":    run_core_reset();
      "pix_reset":     run_pix_reset();
      "rate_switch":   run_rate_switch();
      "late":          run_late();
      "packets":       run_packets();
      "backpressure":  run_backpressure();
      "latency":       run_latency();
      "raster_stop":   run_raster_stop();
      default:         fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
