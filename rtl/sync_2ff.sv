// Two-flop synchroniser for independent level signals.
module sync_2ff #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] sync_meta_q;
    logic [WIDTH-1:0] sync_q;

    always_ff @(posedge clk) begin
        sync_meta_q <= d;
        sync_q      <= sync_meta_q;
    end

    assign q = sync_q;

endmodule
