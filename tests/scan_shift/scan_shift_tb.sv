`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 512;         // compared bits per chain after it has filled
  localparam real PERIOD = 10.0;

  // CHAINS
  // Lengths and polarities come from the chain report and the netlist as plusargs.
  int length[CHAINS];
  bit invert[CHAINS];

  // DESIGN
  logic       test_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  always #(PERIOD / 2.0) test_clk = ~test_clk;

  nevara_wrp dut (
    .clk_core    (1'b0),
    .clk_cam     (1'b0),
    .clk_pix_a   (1'b0),
    .clk_pix_b   (1'b0),
    .test_clk    (test_clk),
    .rst_core_n  (1'b1),
    .rst_cam_n   (1'b1),
    .rst_pix_n   (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .cam_tdata   (64'h0),
    .cam_tvalid  (1'b0),
    .cam_tlast   (1'b0),
    .cam_tuser   (1'b0),
    .cam_tready  (),
    .pose_tdata  (64'h0),
    .pose_tvalid (1'b0),
    .pose_tlast  (1'b0),
    .pose_tready (),
    .pose_irq    (),
    .disp_tdata  (),
    .disp_tvalid (),
    .disp_tlast  (),
    .disp_tuser  (),
    .disp_tready (1'b0),
    .clk_pix_out ()
  );

  // PATTERN
  // Every chain gets its own 16-bit maximal-length sequence, so a chain that is shorter, longer or
  // crossed with another never lines up with its expected stream.
  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // SHIFT
  // scan_in changes and scan_out is sampled on the falling edge, so the bit driven before rising
  // edge n is the chain's output after rising edge n + length - 1.
  initial begin
    logic [15:0] state[CHAINS];
    bit history[CHAINS][$];
    int compared[CHAINS];
    int mismatches[CHAINS];
    int failed;
    int longest;
    int cycles;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain]) ||
          length[chain] < 1) begin
        $fatal(1, "scan_shift: no length or polarity for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 16'h1 + 16'(chain) * 16'h3a5;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    cycles = longest + PATTERN;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = history[chain].pop_front() ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5) begin
              $error("scan_shift: chain %0d shift %0d gives %b, expected %b", chain, cycle,
                     scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = state[chain][0];
        history[chain].push_back(state[chain][0]);
        state[chain] = lfsr_step(state[chain]);
      end
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d %s, %0d bits compared, %0d mismatches", chain,
               length[chain], invert[chain] ? "inverted" : "true", compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] < PATTERN) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $fatal(1, "scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $display("scan_shift: PASS, %0d chains over %0d shifts", CHAINS, cycles);
    $finish;
  end

endmodule
