// Coherence factor of one lane
module cf_quotient (
    input  wire        clk,
    input  wire        clear,
    input  wire [37:0] add_a,
    input  wire [37:0] add_b,
    output reg  [15:0] cf
);
    // reciprocal table
    reg [16:0] recip_table [0:1023];
    integer i;
    /* verilator lint_off WIDTHTRUNC */
    // every entry is at most 65536, so it fits 17 bits
    initial
        for (i = 0; i < 1024; i = i + 1)
            recip_table[i] = (2**27 + 1024 + i) / (2 * (1024 + i));
    /* verilator lint_on WIDTHTRUNC */

    function [2:0] byte_zeros(input [7:0] value);
        casez (value)
            8'b1???????: byte_zeros = 3'd0;
            8'b01??????: byte_zeros = 3'd1;
            8'b001?????: byte_zeros = 3'd2;
            8'b0001????: byte_zeros = 3'd3;
            8'b00001???: byte_zeros = 3'd4;
            8'b000001??: byte_zeros = 3'd5;
            8'b0000001?: byte_zeros = 3'd6;
            default:     byte_zeros = 3'd7;
        endcase
    endfunction

    // window sums
    reg [37:0] sum_a, sum_b;
    always @(posedge clk)
        if (clear) begin
            sum_a <= 0;
            sum_b <= 0;
        end else begin
            sum_a <= sum_a + add_a;
            sum_b <= sum_b + add_b;
        end

    // Count leading zeros per byte. Two ones are appended so that a zero
    // sum shifts by 38 and every byte has a one to find.
    wire [39:0] padded_b = {sum_b, 2'b11};
    reg  [4:0]  byte_nonzero;
    reg  [14:0] byte_count;
    reg  [37:0] count_a, count_b;
    integer j;
    always @(posedge clk) begin
        for (j = 0; j < 5; j = j + 1) begin
            byte_nonzero[j]       <= |padded_b[8*j +: 8];
            byte_count[3*j +: 3]  <= byte_zeros(padded_b[8*j +: 8]);
        end
        count_a <= sum_a;
        count_b <= sum_b;
    end

    // shift by whole bytes
    reg [2:0] skip, skip_fine;
    always @(*)
        casez (byte_nonzero)
            5'b1????: {skip, skip_fine} = {3'd0, byte_count[14:12]};
            5'b01???: {skip, skip_fine} = {3'd1, byte_count[11:9]};
            5'b001??: {skip, skip_fine} = {3'd2, byte_count[8:6]};
            5'b0001?: {skip, skip_fine} = {3'd3, byte_count[5:3]};
            default:  {skip, skip_fine} = {3'd4, byte_count[2:0]};
        endcase

    reg [2:0]  fine;
    reg [37:0] coarse_a, coarse_b;
    always @(posedge clk) begin
        fine     <= skip_fine;
        coarse_a <= count_a << {skip, 3'b000};
        coarse_b <= count_b << {skip, 3'b000};
    end

    // shift by bits, keep numerator and table index
    /* verilator lint_off UNUSEDSIGNAL */
    // only the leading bits of the normalized sums are kept
    wire [37:0] normal_a = coarse_a << fine;
    wire [37:0] normal_b = coarse_b << fine;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [15:0] numerator;
    reg  [9:0]  index;
    always @(posedge clk) begin
        numerator <= normal_a[37:22];
        index     <= normal_b[36:27];
    end

    // read the table, then retime its output
    reg [16:0] recip_read, recip;
    reg [15:0] numerator_read, numerator_late;
    always @(posedge clk) begin
        recip_read     <= recip_table[index];
        recip          <= recip_read;
        numerator_read <= numerator;
        numerator_late <= numerator_read;
    end

    // Multiply between the multiplier's own input and output registers. An
    // inferred multiplier has neither, and its two fabric routes and the array
    // together filled the cycle.
    wire [17:0] operand_a = {2'b00, numerator_late};
    wire [17:0] operand_b = {1'b0, recip};

    // the low product bits only feed the rounding bit
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    // cascade and shift ports stay open
    /* verilator lint_off PINMISSING */
    MULT18X18D #(
        .REG_INPUTA_CLK("CLK0"),
        .REG_INPUTB_CLK("CLK0"),
        .REG_OUTPUT_CLK("CLK0"),
        .RESETMODE("SYNC")
    ) multiplier (
        .A17(operand_a[17]), .A16(operand_a[16]), .A15(operand_a[15]), .A14(operand_a[14]),
        .A13(operand_a[13]), .A12(operand_a[12]), .A11(operand_a[11]), .A10(operand_a[10]),
        .A9(operand_a[9]), .A8(operand_a[8]), .A7(operand_a[7]), .A6(operand_a[6]),
        .A5(operand_a[5]), .A4(operand_a[4]), .A3(operand_a[3]), .A2(operand_a[2]),
        .A1(operand_a[1]), .A0(operand_a[0]),
        .B17(operand_b[17]), .B16(operand_b[16]), .B15(operand_b[15]), .B14(operand_b[14]),
        .B13(operand_b[13]), .B12(operand_b[12]), .B11(operand_b[11]), .B10(operand_b[10]),
        .B9(operand_b[9]), .B8(operand_b[8]), .B7(operand_b[7]), .B6(operand_b[6]),
        .B5(operand_b[5]), .B4(operand_b[4]), .B3(operand_b[3]), .B2(operand_b[2]),
        .B1(operand_b[1]), .B0(operand_b[0]),
        .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0),
        .C11(1'b0), .C10(1'b0), .C9(1'b0), .C8(1'b0), .C7(1'b0), .C6(1'b0),
        .C5(1'b0), .C4(1'b0), .C3(1'b0), .C2(1'b0), .C1(1'b0), .C0(1'b0),
        .SIGNEDA(1'b0), .SIGNEDB(1'b0), .SOURCEA(1'b0), .SOURCEB(1'b0),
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

    // round and limit to one
    wire [16:0] rounded = product[32:16] + {16'd0, product[15]};
    always @(posedge clk) cf <= (rounded[16] || rounded[15]) ? 16'h8000 : rounded[15:0];
endmodule
