// ECP5 clock divider model
`timescale 1ns / 1ps
module CLKDIVF #(
    // GSR has no effect in simulation
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "DISABLED",
    /* verilator lint_on UNUSEDPARAM */
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX = 1'b0
);
    localparam HALF = (DIV == "2.0") ? 1 : (DIV == "4.0") ? 2 : 0;

    initial
        if (HALF == 0) begin
            $fatal(1, "CLKDIVF %m: DIV \"%0s\" is not modelled", DIV);
        end

    reg [1:0] count = 2'd0;
    reg       align_seen = 1'b0;

    // count edge clock cycles, toggle every HALF of them
    // A rising ALIGNWD holds the output for one extra edge clock cycle,
    // so the divided clock and the word boundary move by one cycle.
    always @(posedge CLKI or posedge RST)
        if (RST) begin
            CDIVX      <= 1'b0;
            count      <= 2'd0;
            align_seen <= 1'b0;
        end else begin
            align_seen <= ALIGNWD === 1'b1;
            if (ALIGNWD === 1'b1 && !align_seen) begin
                count <= count;
            end else if (count == HALF - 1) begin
                count <= 2'd0;
                CDIVX <= ~CDIVX;
            end else begin
                count <= count + 2'd1;
            end
        end
endmodule
