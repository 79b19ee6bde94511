// Reset synchroniser that asserts and releases on its own clock.
module reset_sync (
    input  logic clk,
    input  logic rst_n,       // raw pin, asynchronous
    output logic rst_early,   // one cycle ahead of rst
    output logic rst
);

    logic sync_meta_q;
    logic sync_q;
    logic rst_q;

    // PIN CHAIN
    always_ff @(posedge clk) begin
        sync_meta_q <= rst_n;
        sync_q      <= sync_meta_q;
    end

    // DOMAIN RESET
    always_ff @(posedge clk) begin
        rst_q <= ~sync_q;
    end

    assign rst_early = ~sync_q;
    assign rst       = rst_q;

endmodule
