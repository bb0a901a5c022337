// ECP5 x1 DDR input model
`timescale 1ns / 1ps
module IDDRX1F #(
    // GSR has no effect in simulation
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0 = 1'b0,
    output reg  Q1 = 1'b0
);
    reg rise = 1'b0;
    reg fall = 1'b0;
    always @(posedge SCLK)
        rise <= D;
    always @(negedge SCLK)
        fall <= D;

    // present the pair on the next rising edge, Q0 first in time
    always @(posedge SCLK or posedge RST)
        if (RST)
            {Q0, Q1} <= 2'b00;
        else
            {Q0, Q1} <= {rise, fall};
endmodule
