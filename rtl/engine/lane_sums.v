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

    // Register the S and Q trees every second level and the N tree every
    // third. The totals are then delayed as a whole, where they are narrow.
    // The S tree takes its samples from slices spread over the die, so three
    // carry chains with a long route before each do not fit one cycle.
    localparam SAMPLE_STRIDE = 2;
    localparam BLANK_STRIDE  = 3;
    localparam SQUARE_STRIDE = 2;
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
    adder_tree #(.COUNT(64), .WIDTH(23), .SIGNED(0), .LEVELS(6), .STRIDE(SQUARE_STRIDE))
        square_tree (.clk(clk), .terms(squares), .total(square_total));
    adder_tree #(.COUNT(64), .WIDTH(1), .SIGNED(0), .LEVELS(6), .STRIDE(BLANK_STRIDE))
        blank_tree (.clk(clk), .terms(blanks), .total(blank_total));

    // Align S and N with Q, N one cycle longer because the blanks lead
    reg [18*SAMPLE_DELAY-1:0]   sample_align;
    reg [7*(BLANK_DELAY+1)-1:0] count_align;
    reg [29*SQUARE_DELAY-1:0]   square_align;

    always @(posedge clk) begin
        sample_align <= {sample_align[18*(SAMPLE_DELAY-1)-1:0], sample_total};
        count_align  <= {count_align[7*BLANK_DELAY-1:0], 7'd64 - blank_total};
        square_align <= {square_align[29*(SQUARE_DELAY-1)-1:0], square_total};
    end

    assign sum        = sample_align[18*(SAMPLE_DELAY-1) +: 18];
    assign count      = count_align[7*BLANK_DELAY +: 7];
    assign square_sum = square_align[29*(SQUARE_DELAY-1) +: 29];
endmodule
