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
    // Multiplier squarers take three cycles, LUT squarers four
    localparam SQUARE_LATENCY = 3;

    // Register the S and N trees every second level and the Q tree at every
    // level, where its adders are up to 29 bits wide. The totals are then
    // delayed as a whole, where they are narrow. The S and N trees take their
    // terms from slices spread over the die, so two adders with a long route
    // before each are the most that one cycle holds.
    localparam SAMPLE_STRIDE = 2;
    localparam BLANK_STRIDE  = 2;
    localparam SQUARE_STRIDE = 1;
    localparam SAMPLE_DELAY  = SQUARE_LATENCY + 6 - 6 / SAMPLE_STRIDE;
    localparam BLANK_DELAY   = SQUARE_LATENCY + 6 - 6 / BLANK_STRIDE;
    localparam SQUARE_DELAY  = 6 - 6 / SQUARE_STRIDE;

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

    // Sum samples, squares and blanks
    wire [17:0] sample_total;
    wire [28:0] square_total;
    wire [6:0]  blank_total;

    adder_tree #(.COUNT(64), .WIDTH(12), .SIGNED(1), .LEVELS(6), .STRIDE(SAMPLE_STRIDE))
        sample_tree (.clk(clk), .terms(samples), .total(sample_total));
    // The LUT squares arrive a cycle late and catch up at level 2
    adder_tree #(.COUNT(64), .WIDTH(23), .SIGNED(0), .LEVELS(6), .STRIDE(SQUARE_STRIDE),
        .LATE(LUT_SQUARES)) square_tree (.clk(clk), .terms(squares), .total(square_total));
    adder_tree #(.COUNT(64), .WIDTH(1), .SIGNED(0), .LEVELS(6), .STRIDE(BLANK_STRIDE))
        blank_tree (.clk(clk), .terms(blanks), .total(blank_total));

    // Align S and N with Q, N one cycle longer because the blanks lead
    total_delay #(.WIDTH(18), .DEPTH(SAMPLE_DELAY)) sample_align (
        .clk(clk), .value(sample_total), .delayed(sum));
    total_delay #(.WIDTH(7), .DEPTH(BLANK_DELAY + 1)) count_align (
        .clk(clk), .value(7'd64 - blank_total), .delayed(count));
    total_delay #(.WIDTH(29), .DEPTH(SQUARE_DELAY)) square_align (
        .clk(clk), .value(square_total), .delayed(square_sum));
endmodule

// Fixed delay of a lane total
module total_delay #(
    parameter WIDTH = 18,
    parameter DEPTH = 1
) (
    /* verilator lint_off UNUSEDSIGNAL */
    // A delay of zero leaves the clock open
    input  wire             clk,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [WIDTH-1:0] value,
    output wire [WIDTH-1:0] delayed
);
    wire [WIDTH*(DEPTH+1)-1:0] chain;

    assign chain[WIDTH-1:0] = value;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : stage
            reg [WIDTH-1:0] held;

            always @(posedge clk)
                held <= chain[WIDTH*i +: WIDTH];

            assign chain[WIDTH*(i+1) +: WIDTH] = held;
        end
    endgenerate

    assign delayed = chain[WIDTH*DEPTH +: WIDTH];
endmodule
