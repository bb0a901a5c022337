// Sample squarers
module dsp_square (
    input  wire        clk,
    input  wire [11:0] value,
    output wire [22:0] result
);
    // Keep the input, pipeline and output registers in the multiplier
    wire [17:0] operand = {{6{value[11]}}, value};

    // Bits 35:23 are always 0
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    // Cascade and shift ports stay open
    /* verilator lint_off PINMISSING */
    MULT18X18D #(
        .REG_INPUTA_CLK("CLK0"),
        .REG_INPUTB_CLK("CLK0"),
        .REG_PIPELINE_CLK("CLK0"),
        .REG_OUTPUT_CLK("CLK0"),
        .RESETMODE("SYNC")
    ) multiplier (
        .A17(operand[17]), .A16(operand[16]), .A15(operand[15]), .A14(operand[14]),
        .A13(operand[13]), .A12(operand[12]), .A11(operand[11]), .A10(operand[10]),
        .A9(operand[9]), .A8(operand[8]), .A7(operand[7]), .A6(operand[6]),
        .A5(operand[5]), .A4(operand[4]), .A3(operand[3]), .A2(operand[2]),
        .A1(operand[1]), .A0(operand[0]),
        .B17(operand[17]), .B16(operand[16]), .B15(operand[15]), .B14(operand[14]),
        .B13(operand[13]), .B12(operand[12]), .B11(operand[11]), .B10(operand[10]),
        .B9(operand[9]), .B8(operand[8]), .B7(operand[7]), .B6(operand[6]),
        .B5(operand[5]), .B4(operand[4]), .B3(operand[3]), .B2(operand[2]),
        .B1(operand[1]), .B0(operand[0]),
        .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0),
        .C11(1'b0), .C10(1'b0), .C9(1'b0), .C8(1'b0), .C7(1'b0), .C6(1'b0),
        .C5(1'b0), .C4(1'b0), .C3(1'b0), .C2(1'b0), .C1(1'b0), .C0(1'b0),
        .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
        .CLK3(1'b0), .CLK2(1'b0), .CLK1(1'b0), .CLK0(clk),
        .CE3(1'b0), .CE2(1'b0), .CE1(1'b0), .CE0(1'b1),
        .RST3(1'b0), .RST2(1'b0), .RST1(1'b0), .RST0(1'b0),
        .P35(product[35]), .P34(product[34]), .P33(product[33]), .P32(product[32]),
        .P31(product[31]), .P30(product[30]), .P29(product[29]), .P28(product[28]),
        .P27(product[27]), .P26(product[26]), .P25(product[25]), .P24(product[24]),
        .P23(product[23]), .P22(product[22]), .P21(product[21]), .P20(product[20]),
        .P19(product[19]), .P18(product[18]), .P17(product[17]), .P16(product[16]),
        .P15(product[15]), .P14(product[14]), .P13(product[13]), .P12(product[12]),
        .P11(product[11]), .P10(product[10]), .P9(product[9]), .P8(product[8]),
        .P7(product[7]), .P6(product[6]), .P5(product[5]), .P4(product[4]),
        .P3(product[3]), .P2(product[2]), .P1(product[1]), .P0(product[0])
    );
    /* verilator lint_on PINMISSING */

    assign result = product[22:0];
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

    // Register after rows 1, 4 and 7, so that no cycle holds more than three
    // rows. The squarer therefore takes four cycles, one more than the
    // multiplier.
    localparam [10:0] HELD_AFTER = 11'b00010010010;

    wire        sign = value[11];
    wire [10:0] m    = value[10:0] ^ {11{sign}};

    // Row outputs, and what each row sees: the running sum, the operand and
    // the result bits already final. Slots are wider than the sums they carry.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13*11-1:0] window;
    wire [13*11-1:0] earlier;
    wire [11*11-1:0] operand;
    wire [20*11-1:0] known_in;
    wire [20*11-1:0] known_out;
    /* verilator lint_on UNUSEDSIGNAL */

    // Add the correction and row 0
    assign earlier[12:0]   = 13'd0;
    assign operand[10:0]   = m;
    assign known_in[19:0]  = 20'd0;

    mux_add #(.WIDTH(13)) add0 (
        .plain({1'b0, {11{sign}} & m, sign}), .when_set({1'b0, m[10:1], 1'b0, 1'b1}),
        .when_clear(13'd0), .select({13{m[0]}}), .sum(window[12:0]));

    // Add rows 1 to 10
    genvar i;
    generate
        for (i = 1; i <= 10; i = i + 1) begin : row
            localparam WIDTH = 14 - i;

            // Pass the row before, through a register where asked
            if (HELD_AFTER[i-1]) begin : held
                reg [12:0] window_q;
                reg [10:0] operand_q;
                reg [19:0] known_q;

                always @(posedge clk) begin
                    window_q  <= window[13*(i-1) +: 13];
                    operand_q <= operand[11*(i-1) +: 11];
                    known_q   <= known_out[20*(i-1) +: 20];
                end

                assign earlier[13*i +: 13]  = window_q;
                assign operand[11*i +: 11]  = operand_q;
                assign known_in[20*i +: 20] = known_q;
            end else begin : open
                assign earlier[13*i +: 13]  = window[13*(i-1) +: 13];
                assign operand[11*i +: 11]  = operand[11*(i-1) +: 11];
                assign known_in[20*i +: 20] = known_out[20*(i-1) +: 20];
            end

            // Shift the running sum down and form the row
            /* verilator lint_off UNUSEDSIGNAL */
            wire [10:0]      bits    = operand[11*i +: 11];
            wire [14:0]      below   = {2'b00, earlier[13*i +: 13]};
            wire [10:0]      shifted = bits >> (i + 1);
            wire [12:0]      pattern = {shifted, 2'b01};
            /* verilator lint_on UNUSEDSIGNAL */
            wire [WIDTH-1:0] sum;

            mux_add #(.WIDTH(WIDTH)) add (
                .plain(below[WIDTH+1:2]), .when_set(pattern[WIDTH-1:0]),
                .when_clear({WIDTH{1'b0}}), .select({WIDTH{bits[i]}}), .sum(sum));

            assign window[13*i +: 13] = {{(13-WIDTH){1'b0}}, sum};
        end

        // Collect the two final bits of every row but the last
        for (i = 0; i < 10; i = i + 1) begin : done
            assign known_out[20*i +: 20] = known_in[20*i +: 20] |
                                           ({18'd0, window[13*i +: 2]} << (2 * i));
        end
    endgenerate

    assign known_out[20*10 +: 20] = known_in[20*10 +: 20];

    reg [22:0] square_q;

    always @(posedge clk)
        square_q <= {window[13*10 +: 3], known_in[20*10 +: 20]};

    assign result = square_q;
endmodule
