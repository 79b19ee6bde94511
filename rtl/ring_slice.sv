// Ring slice with its SRAM and the address, data and enable registers in front of it.
module ring_slice (
  input  logic         clk,
  input  logic         rst,
  input  logic         sl_rd_valid,
  input  logic [7:0]   sl_rd_addr,
  input  logic         sl_wr_valid,
  input  logic [7:0]   sl_wr_addr,
  input  logic [255:0] sl_wr_data,
  output logic         sl_wr_stall,
  output logic [255:0] sl_rd_data
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [255:0] wdata_q;

  // A read takes the macro and the write waits in ring_ctrl for the next cycle.
  assign sl_wr_stall = sl_rd_valid && sl_wr_valid;

  // ENABLES
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= sl_rd_valid || sl_wr_valid;
      we_q <= !sl_rd_valid && sl_wr_valid;
    end
  end

  // ADDRESS AND DATA
  always_ff @(posedge clk) begin
    addr_q  <= sl_rd_valid ? sl_rd_addr : sl_wr_addr;
    wdata_q <= sl_wr_data;
  end

  ring_sram u_sram (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wdata_q),
    .rdata (sl_rd_data)
  );

endmodule
