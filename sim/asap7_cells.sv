// Behavioural models of the ASAP7 cells that the RTL instantiates, for simulation and lint only.
/* verilator lint_off DECLFILENAME */

module INVxp67_ASAP7_75t_R (
    input  logic A,
    output logic Y
);
    assign Y = ~A;
endmodule

module NAND2xp5_ASAP7_75t_R (
    input  logic A,
    input  logic B,
    output logic Y
);
    assign Y = ~(A & B);
endmodule

module NAND2x1_ASAP7_75t_R (
    input  logic A,
    input  logic B,
    output logic Y
);
    assign Y = ~(A & B);
endmodule

module NAND2x2_ASAP7_75t_L (
    input  logic A,
    input  logic B,
    output logic Y
);
    assign Y = ~(A & B);
endmodule

module BUFx2_ASAP7_75t_R (
    input  logic A,
    output logic Y
);
    assign Y = A;
endmodule

module BUFx4_ASAP7_75t_R (
    input  logic A,
    output logic Y
);
    assign Y = A;
endmodule

// The enable latch is open while CLK is low, as in the kit's cell.
module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);
    logic enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;
endmodule
