// ECP5 x2 DDR input model
`timescale 1ns / 1ps
module IDDRX2F #(
    // GSR has no effect in simulation
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q3 = 1'b0,
    output reg  Q2 = 1'b0,
    output reg  Q1 = 1'b0,
    output reg  Q0 = 1'b0
);
    // sample both edge clock edges
    reg       rise = 1'b0;
    reg [3:0] bits = 4'd0;
    always @(posedge ECLK)
        rise <= D;

    // shift on the falling edge so the word is stable at the SCLK edge
    // that coincides with a rising edge clock edge
    always @(negedge ECLK)
        bits <= {bits[1:0], rise, D};

    // hand over four bits per SCLK, Q0 oldest
    always @(posedge SCLK or posedge RST)
        if (RST)
            {Q0, Q1, Q2, Q3} <= 4'd0;
        else
            {Q0, Q1, Q2, Q3} <= bits;

    wire unused = ALIGNWD;
endmodule
