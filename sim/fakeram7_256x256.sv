// Behavioural model of the 256x256 single-port SRAM macro for simulation.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [256];

  // An unknown enable, write enable or address corrupts what the access could have touched.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      if (we_in !== 1'b1) begin
        rd_out <= 'x;
      end
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (int i = 0; i < 256; i++) begin
            mem[i] <= 'x;
          end
        end else begin
          mem[addr_in] <= 'x;
        end
      end
    end
  end

endmodule
