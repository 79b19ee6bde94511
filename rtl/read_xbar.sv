// Read crossbar from the lane requesters to the twelve ring slices, registered at the hub.
module read_xbar #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [2*LANES-1:0]     rq_valid,
  input  logic [2*LANES*5-1:0]   rq_slot,
  input  logic [2*LANES*7-1:0]   rq_word,
  output logic [2*LANES-1:0]     rq_grant,
  output logic [11:0]            sl_rd_valid,
  output logic [12*8-1:0]        sl_rd_addr,
  input  logic [12*256-1:0]      sl_rd_data,
  output logic [2*LANES-1:0]     rd_valid,
  output logic [2*LANES*256-1:0] rd_data
);

  localparam int REQUESTERS = 2 * LANES;

  // SLICE AND ADDRESS OF EACH REQUEST
  logic [3:0] req_slice [REQUESTERS];
  logic [7:0] req_addr  [REQUESTERS];
  logic [2:0] req_group [REQUESTERS];
  logic       req_parity [REQUESTERS];

  // Word div 6 as (word * 43) >> 8, exact for words 0 to 95.
  always_comb begin
    for (int q = 0; q < REQUESTERS; q++) begin
      logic [6:0] word;
      logic [3:0] row;
      word = rq_word[q*7 +: 7];
      row = 4'((12'(word) * 12'd43) >> 8);
      req_group[q] = 3'(word - 7'(row) * 7'd6);
      req_parity[q] = rq_slot[q*5];
      req_slice[q] = req_parity[q] ? 4'(req_group[q]) + 4'd6 : 4'(req_group[q]);
      req_addr[q] = {rq_slot[q*5+1 +: 4], row};
    end
  end

  // ARBITRATION
  // The lowest requester on a slice wins, and every request for the winner's address is served with it.
  always_comb begin
    for (int s = 0; s < 12; s++) begin
      logic [7:0] winner_addr;
      logic       taken;
      taken = 1'b0;
      winner_addr = '0;
      for (int q = REQUESTERS - 1; q >= 0; q--) begin
        if (rq_valid[q] && req_slice[q] == 4'(s)) begin
          taken = 1'b1;
          winner_addr = req_addr[q];
        end
      end
      sl_rd_valid[s] = taken;
      sl_rd_addr[s*8 +: 8] = winner_addr;
    end
    for (int q = 0; q < REQUESTERS; q++) begin
      rq_grant[q] = rq_valid[q] && sl_rd_addr[req_slice[q]*8 +: 8] == req_addr[q];
    end
  end

  // RETURN PATH
  // Slice address register, then the SRAM, then the hub register.
  logic [REQUESTERS-1:0] addr_stage_valid;
  logic [REQUESTERS-1:0] sram_stage_valid;
  logic [2:0]            addr_stage_group [REQUESTERS];
  logic                  addr_stage_parity [REQUESTERS];
  logic [5:0]            sram_stage_select [REQUESTERS];
  logic                  sram_stage_parity [REQUESTERS];

  always_ff @(posedge clk) begin
    if (rst) begin
      addr_stage_valid <= '0;
      sram_stage_valid <= '0;
      rd_valid <= '0;
    end else begin
      addr_stage_valid <= rq_valid & rq_grant;
      sram_stage_valid <= addr_stage_valid;
      rd_valid <= sram_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < REQUESTERS; q++) begin
      addr_stage_group[q] <= req_group[q];
      addr_stage_parity[q] <= req_parity[q];
      sram_stage_select[q] <= addr_stage_valid[q] ? 6'(6'd1 << addr_stage_group[q]) : 6'd0;
      sram_stage_parity[q] <= addr_stage_parity[q];
    end
  end

  // BANK PRE-MUX AND HUB MUX
  always_ff @(posedge clk) begin
    for (int q = 0; q < REQUESTERS; q++) begin
      logic [255:0] word;
      word = '0;
      for (int g = 0; g < 6; g++) begin
        logic [255:0] bank;
        bank = sram_stage_parity[q] ? sl_rd_data[(6+g)*256 +: 256] : sl_rd_data[g*256 +: 256];
        if (sram_stage_select[q][g]) begin
          word = word | bank;
        end
      end
      rd_data[q*256 +: 256] <= word;
    end
  end

endmodule
