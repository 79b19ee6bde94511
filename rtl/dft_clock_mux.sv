// Test clock mux of one domain, built from fixed kit cells.
module dft_clock_mux (
    input  logic clk_func,
    input  logic test_clk,
    input  logic test_mode,
    output logic clk_out
);

    logic test_mode_n;
    logic func_n;
    logic test_n;

    INVxp67_ASAP7_75t_R u_inv_mode (
        .A (test_mode),
        .Y (test_mode_n)
    );

    NAND2xp5_ASAP7_75t_R u_nand_func (
        .A (clk_func),
        .B (test_mode_n),
        .Y (func_n)
    );

    NAND2xp5_ASAP7_75t_R u_nand_test (
        .A (test_clk),
        .B (test_mode),
        .Y (test_n)
    );

    NAND2x2_ASAP7_75t_L u_nand_out (
        .A (func_n),
        .B (test_n),
        .Y (clk_out)
    );

endmodule
