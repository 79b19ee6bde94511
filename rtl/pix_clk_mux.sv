// Glitch-free pixel clock mux with the forwarded port clock.
module pix_clk_mux (
    input  logic clk_a,      // 240 MHz, selected by reset
    input  logic clk_b,      // 180 MHz
    input  logic rst_n,      // raw pixel reset pin
    input  logic sel_b,
    output logic clk_out,    // pixel tree root
    output logic clk_port    // to clk_pix_out
);

    // RESETS
    // The pixel domain reset runs on clk_out, which this mux may hold low, so each side takes the
    // pin through its own synchroniser on its own input clock instead.
    logic rst_a;
    logic rst_b;
    logic unused_rst_early_a;
    logic unused_rst_early_b;

    reset_sync u_rst_a (
        .clk       (clk_a),
        .rst_n     (rst_n),
        .rst_early (unused_rst_early_a),
        .rst       (rst_a)
    );

    reset_sync u_rst_b (
        .clk       (clk_b),
        .rst_n     (rst_n),
        .rst_early (unused_rst_early_b),
        .rst       (rst_b)
    );

    // RESET ORDER
    // A reset must stop the b side before the a side is forced on, and the force must end before
    // b may ask again, or a could be forced while b is switching on and both would run. The b
    // side therefore stays off for seven of its cycles after its reset, and the force on the a
    // side starts five of its cycles after that side's reset. Both margins assume a reset pin held
    // for at least eight clk_pix_b cycles.
    logic [2:0] hold_b_q;
    logic       block_b;
    logic [4:0] delay_a_q;
    logic       force_a;

    always_ff @(posedge clk_b) begin
        if (rst_b) begin
            hold_b_q <= 3'd7;
        end else if (hold_b_q != 3'd0) begin
            hold_b_q <= hold_b_q - 1'b1;
        end
    end

    assign block_b = rst_b | (hold_b_q != 3'd0);

    // The delay is a shift of the reset itself rather than a counter, so it settles from an
    // unknown power-up state while the reset is held.
    always_ff @(posedge clk_a) begin
        delay_a_q <= {delay_a_q[3:0], rst_a};
    end

    assign force_a = rst_a & delay_a_q[4];

    // ENABLES
    // Each enable changes on the falling edge of its own clock and only once the other enable is
    // seen off, so every output pulse is a whole high phase of one input. sel_b must hold for a
    // whole switch, which disp_out gives by changing it at most once a frame. In reset the a side
    // is requested whatever sel_b holds, because sel_b comes from the pixel domain and is not
    // reset until clk_out runs.
    logic request_a;
    logic request_b;
    logic en_a_meta_q;
    logic en_a_q;
    logic en_b_meta_q;
    logic en_b_q;

    assign request_a = (~sel_b | force_a) & ~en_b_q;
    assign request_b = sel_b & ~en_a_q;

    always_ff @(negedge clk_a) begin
        en_a_meta_q <= request_a;
        en_a_q      <= en_a_meta_q;
    end

    always_ff @(negedge clk_b) begin
        if (block_b) begin
            en_b_meta_q <= 1'b0;
            en_b_q      <= 1'b0;
        end else begin
            en_b_meta_q <= request_b;
            en_b_q      <= en_b_meta_q;
        end
    end

    // OUTPUT STAGES
    logic gated_a_n;
    logic gated_b_n;
    logic mux_out;

    NAND2xp5_ASAP7_75t_R u_nand_a (
        .A (clk_a),
        .B (en_a_q),
        .Y (gated_a_n)
    );

    NAND2xp5_ASAP7_75t_R u_nand_b (
        .A (clk_b),
        .B (en_b_q),
        .Y (gated_b_n)
    );

    NAND2x1_ASAP7_75t_R u_nand_out (
        .A (gated_a_n),
        .B (gated_b_n),
        .Y (mux_out)
    );

    BUFx4_ASAP7_75t_R u_buf_root (
        .A (mux_out),
        .Y (clk_out)
    );

    BUFx2_ASAP7_75t_R u_buf_port (
        .A (clk_out),
        .Y (clk_port)
    );

endmodule
