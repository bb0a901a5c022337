// Pixel lane sums
module lane_sums #(
    parameter LUT_SQUARES = 14
) (
    input  wire               clk,
    input  wire [64*12-1:0]   samples,
    input  wire [63:0]        blanks,
    output wire signed [17:0] sum,
    output wire [28:0]        square_sum,
    output wire [6:0]         count
);
    localparam SQUARE_LATENCY = 3;

    // Square every sample
    wire [64*23-1:0] squares;

    genvar e;
    generate
        for (e = 0; e < 64; e = e + 1) begin : element
            if (e < LUT_SQUARES) begin : in_luts
                lut_square squarer (
                    .clk(clk), .value(samples[e*12 +: 12]), .result(squares[e*23 +: 23]));
            end else begin : in_dsp
                dsp_square squarer (
                    .clk(clk), .value(samples[e*12 +: 12]), .result(squares[e*23 +: 23]));
            end
        end
    endgenerate

    // Sum samples, squares and contributors
    wire [17:0] sample_total;
    wire [6:0]  blank_total;

    adder_tree #(.COUNT(64), .WIDTH(12), .SIGNED(1), .LEVELS(6)) sample_tree (
        .clk(clk), .terms(samples), .total(sample_total));
    adder_tree #(.COUNT(64), .WIDTH(23), .SIGNED(0), .LEVELS(6)) square_tree (
        .clk(clk), .terms(squares), .total(square_sum));
    adder_tree #(.COUNT(64), .WIDTH(1), .SIGNED(0), .LEVELS(6)) blank_tree (
        .clk(clk), .terms(blanks), .total(blank_total));

    // Count contributors and align with the square sum
    reg [25*SQUARE_LATENCY-1:0] align;

    always @(posedge clk)
        align <= {align[25*(SQUARE_LATENCY-1)-1:0], 7'd64 - blank_total, sample_total};

    assign sum   = align[25*(SQUARE_LATENCY-1) +: 18];
    assign count = align[25*(SQUARE_LATENCY-1) + 18 +: 7];
endmodule
