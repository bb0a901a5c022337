// Sample squarers
module dsp_square (
    input  wire        clk,
    input  wire [11:0] value,
    output wire [22:0] result
);
    // Register the operand so that it can be placed beside the multiplier
    reg signed [11:0] operand;

    always @(posedge clk)
        operand <= value;

    // Yosys maps the product to one MULT18X18D
    /* verilator lint_off UNUSEDSIGNAL */
    // Bit 23 is always 0
    wire signed [23:0] product = operand * operand;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [22:0] product_q, square_q;

    always @(posedge clk) begin
        product_q <= product[22:0];
        square_q  <= product_q;
    end

    assign result = square_q;
endmodule

module lut_square (
    input  wire        clk,
    input  wire [11:0] value,
    output wire [22:0] result
);
    // With m = value ^ sign (ones' complement), value^2 = m^2 + sign * (2m + 1).
    // Row i of m^2 is m[i] * {m[10:i+1], 2'b01} at bit 2i. After row i the
    // bits below 2i+2 are final, so window i holds the running sum shifted
    // right by 2i, which is below 2^(14-i).
    wire        sign = value[11];
    wire [10:0] m    = value[10:0] ^ {11{sign}};

    // Window slots and patterns are wider than the sums they carry
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13*11-1:0] window;
    reg  [12:0]      window_a, window_b;
    reg  [10:0]      m_a, m_b;
    reg  [5:0]       low_a;
    reg  [13:0]      low_b;

    // Add the correction and row 0
    wire [12:0] first;

    mux_add #(.WIDTH(13)) add0 (
        .plain({1'b0, {11{sign}} & m, sign}), .when_set({1'b0, m[10:1], 1'b0, 1'b1}),
        .when_clear(13'd0), .select({13{m[0]}}), .sum(first));

    assign window[12:0] = first;

    // Add rows 1 to 10, registered after rows 2 and 6
    genvar i;
    generate
        for (i = 1; i <= 10; i = i + 1) begin : row
            localparam WIDTH = 14 - i;

            wire [10:0]      bits    = (i > 6) ? m_b : (i > 2) ? m_a : m;
            wire [12:0]      held    = (i == 7) ? window_b : window_a;
            wire [14:0]      earlier = {2'b00, (i == 3 || i == 7) ? held : window[13*(i-1) +: 13]};
            wire [10:0]      shifted = bits >> (i + 1);
            wire [12:0]      pattern = {shifted, 2'b01};
            wire [WIDTH-1:0] sum;

            mux_add #(.WIDTH(WIDTH)) add (
                .plain(earlier[WIDTH+1:2]), .when_set(pattern[WIDTH-1:0]),
                .when_clear({WIDTH{1'b0}}), .select({WIDTH{bits[i]}}), .sum(sum));

            assign window[13*i +: 13] = {{(13-WIDTH){1'b0}}, sum};
        end
    endgenerate
    /* verilator lint_on UNUSEDSIGNAL */

    // Hold the running sum, the operand and the final bits
    always @(posedge clk) begin
        window_a <= window[13*2 +: 13];
        m_a      <= m;
        low_a    <= {window[13*2 +: 2], window[13*1 +: 2], window[0 +: 2]};
        window_b <= window[13*6 +: 13];
        m_b      <= m_a;
        low_b    <= {window[13*6 +: 2], window[13*5 +: 2], window[13*4 +: 2], window[13*3 +: 2],
                     low_a};
    end

    reg [22:0] square_q;

    always @(posedge clk)
        square_q <= {window[13*10 +: 3], window[13*9 +: 2], window[13*8 +: 2], window[13*7 +: 2],
                     low_b};

    assign result = square_q;
endmodule
