// ECP5 x1 DDR output model
`timescale 1ns / 1ps
module ODDRX1F #(
    // GSR has no effect in simulation
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);
    reg first = 1'b0;
    reg second = 1'b0;
    reg second_low = 1'b0;

    // capture both bits on the rising edge
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end

    // retime D1 to the falling edge
    always @(negedge SCLK or posedge RST)
        if (RST) second_low <= 1'b0;
        else     second_low <= second;

    // drive D0 while SCLK is high, D1 while it is low
    assign Q = SCLK ? first : second_low;
endmodule
