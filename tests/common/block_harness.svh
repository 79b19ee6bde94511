  // CLOCKS
  // Edges sit on an absolute time grid, so that picosecond rounding does not accumulate.
  logic clk_core = 0, clk_cam = 0, clk_pix_a = 0, clk_pix_b = 0;

  initial for (longint half = 1; ; half++) begin
    #(half * 0.888889 / 2.0 - $realtime);
    clk_core = ~clk_core;
  end

  initial for (longint half = 1; ; half++) begin
    #(0.3 + half * 1.25 - $realtime);
    clk_cam = ~clk_cam;
  end

  initial for (longint half = 1; ; half++) begin
    #(0.7 + half * 4.166667 / 2.0 - $realtime);
    clk_pix_a = ~clk_pix_a;
  end

  initial for (longint half = 1; ; half++) begin
    #(1.1 + half * 5.555556 / 2.0 - $realtime);
    clk_pix_b = ~clk_pix_b;
  end

  // PORTS
  logic rst_core_n = 0, rst_cam_n = 0, rst_pix_n = 0;
  wire [7:0] scan_out;
  logic [63:0] cam_tdata = 0;
  logic cam_tvalid = 0, cam_tlast = 0, cam_tuser = 0;
  wire cam_tready;
  logic [63:0] pose_tdata = 0;
  logic pose_tvalid = 0, pose_tlast = 0;
  wire pose_tready, pose_irq;
  wire [31:0] disp_tdata;
  wire disp_tvalid, disp_tlast, disp_tuser;
  logic disp_tready = 1;
  wire clk_pix_out;

  nevara_wrp dut (
    .clk_core(clk_core), .clk_cam(clk_cam), .clk_pix_a(clk_pix_a), .clk_pix_b(clk_pix_b),
    .test_clk(1'b0), .rst_core_n(rst_core_n), .rst_cam_n(rst_cam_n), .rst_pix_n(rst_pix_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out),
    .cam_tdata(cam_tdata), .cam_tvalid(cam_tvalid), .cam_tlast(cam_tlast), .cam_tuser(cam_tuser),
    .cam_tready(cam_tready), .pose_tdata(pose_tdata), .pose_tvalid(pose_tvalid),
    .pose_tlast(pose_tlast), .pose_tready(pose_tready), .pose_irq(pose_irq),
    .disp_tdata(disp_tdata), .disp_tvalid(disp_tvalid), .disp_tlast(disp_tlast),
    .disp_tuser(disp_tuser), .disp_tready(disp_tready), .clk_pix_out(clk_pix_out));

  // PLANES
  typedef logic [31:0] plane_t [9];   // a_x b_x c_x a_y b_y c_y a_d b_d c_d

  function automatic logic [31:0] fixed(real value, int bits);
    return 32'(longint'(value * (2.0 ** bits)));
  endfunction

  function automatic plane_t affine(real ux, real uy, real u0, real vx, real vy, real v0);
    plane_t plane;
    plane[0] = fixed(ux, 24);
    plane[1] = fixed(uy, 24);
    plane[2] = fixed(u0, 12);
    plane[3] = fixed(vx, 24);
    plane[4] = fixed(vy, 24);
    plane[5] = fixed(v0, 12);
    plane[6] = 32'h0;
    plane[7] = 32'h0;
    plane[8] = fixed(1.0, 30);
    return plane;
  endfunction

  // POSE PORT
  // A packet keeps pose_tvalid from its first beat to its last handshake, and a CONFIG write never
  // cuts into a packet of the pose stream. Writes sent ahead go before the next stream packet,
  // because a stream that takes the port again at once would otherwise hold them back for good.
  bit pose_lock = 0;
  int config_waiting = 0;

  task automatic send_packet(input logic [63:0] beats [$], input bit ahead = 0);
    if (ahead) config_waiting++;
    while (pose_lock || (!ahead && config_waiting > 0)) @(negedge clk_core);
    pose_lock = 1;
    if (ahead) config_waiting--;
    @(negedge clk_core);
    for (int i = 0; i < beats.size(); i++) begin
      pose_tdata = beats[i];
      pose_tvalid = 1;
      pose_tlast = (i == beats.size() - 1);
      while (pose_tready !== 1'b1) @(negedge clk_core);
      @(negedge clk_core);
    end
    pose_tvalid = 0;
    pose_tlast = 0;
    pose_lock = 0;
  endtask
