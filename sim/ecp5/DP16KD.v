// ECP5 DP16KD simulation model
module DP16KD (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
    input  wire ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
    input  wire ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    /* verilator lint_off UNUSEDPARAM */ // accepted from netlists, no effect in simulation
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter WID = 0;
    /* verilator lint_on UNUSEDPARAM */

    parameter INITVAL_00 = 320'h0;
    parameter INITVAL_01 = 320'h0;
    parameter INITVAL_02 = 320'h0;
    parameter INITVAL_03 = 320'h0;
    parameter INITVAL_04 = 320'h0;
    parameter INITVAL_05 = 320'h0;
    parameter INITVAL_06 = 320'h0;
    parameter INITVAL_07 = 320'h0;
    parameter INITVAL_08 = 320'h0;
    parameter INITVAL_09 = 320'h0;
    parameter INITVAL_0A = 320'h0;
    parameter INITVAL_0B = 320'h0;
    parameter INITVAL_0C = 320'h0;
    parameter INITVAL_0D = 320'h0;
    parameter INITVAL_0E = 320'h0;
    parameter INITVAL_0F = 320'h0;
    parameter INITVAL_10 = 320'h0;
    parameter INITVAL_11 = 320'h0;
    parameter INITVAL_12 = 320'h0;
    parameter INITVAL_13 = 320'h0;
    parameter INITVAL_14 = 320'h0;
    parameter INITVAL_15 = 320'h0;
    parameter INITVAL_16 = 320'h0;
    parameter INITVAL_17 = 320'h0;
    parameter INITVAL_18 = 320'h0;
    parameter INITVAL_19 = 320'h0;
    parameter INITVAL_1A = 320'h0;
    parameter INITVAL_1B = 320'h0;
    parameter INITVAL_1C = 320'h0;
    parameter INITVAL_1D = 320'h0;
    parameter INITVAL_1E = 320'h0;
    parameter INITVAL_1F = 320'h0;
    parameter INITVAL_20 = 320'h0;
    parameter INITVAL_21 = 320'h0;
    parameter INITVAL_22 = 320'h0;
    parameter INITVAL_23 = 320'h0;
    parameter INITVAL_24 = 320'h0;
    parameter INITVAL_25 = 320'h0;
    parameter INITVAL_26 = 320'h0;
    parameter INITVAL_27 = 320'h0;
    parameter INITVAL_28 = 320'h0;
    parameter INITVAL_29 = 320'h0;
    parameter INITVAL_2A = 320'h0;
    parameter INITVAL_2B = 320'h0;
    parameter INITVAL_2C = 320'h0;
    parameter INITVAL_2D = 320'h0;
    parameter INITVAL_2E = 320'h0;
    parameter INITVAL_2F = 320'h0;
    parameter INITVAL_30 = 320'h0;
    parameter INITVAL_31 = 320'h0;
    parameter INITVAL_32 = 320'h0;
    parameter INITVAL_33 = 320'h0;
    parameter INITVAL_34 = 320'h0;
    parameter INITVAL_35 = 320'h0;
    parameter INITVAL_36 = 320'h0;
    parameter INITVAL_37 = 320'h0;
    parameter INITVAL_38 = 320'h0;
    parameter INITVAL_39 = 320'h0;
    parameter INITVAL_3A = 320'h0;
    parameter INITVAL_3B = 320'h0;
    parameter INITVAL_3C = 320'h0;
    parameter INITVAL_3D = 320'h0;
    parameter INITVAL_3E = 320'h0;
    parameter INITVAL_3F = 320'h0;

    localparam [20479:0] INIT_ALL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    // Convert a "0bxyz" chip-select code
    /* verilator lint_off UNUSEDSIGNAL */ // only the last bit of each digit matters
    function [2:0] cs_code(input [39:0] text);
        cs_code = {text[16], text[8], text[0]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    localparam [2:0] CS_A = cs_code(CSDECODE_A);
    localparam [2:0] CS_B = cs_code(CSDECODE_B);

    // Check modes
    initial begin
        if (!(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) &&
            ((DATA_WIDTH_A != 18 && DATA_WIDTH_A != 9) || (DATA_WIDTH_B != 18 && DATA_WIDTH_B != 9))) begin
            $fatal(1, "DP16KD %m: DATA_WIDTH %0d/%0d is not modelled (9 and 18, or 36 written on A and read on B)",
                   DATA_WIDTH_A, DATA_WIDTH_B);
        end
        if (CLKAMUX != "CLKA" && CLKAMUX != "INV") begin
            $fatal(1, "DP16KD %m: CLKAMUX %s is not modelled", CLKAMUX);
        end
        if (CLKBMUX != "CLKB" && CLKBMUX != "INV") begin
            $fatal(1, "DP16KD %m: CLKBMUX %s is not modelled", CLKBMUX);
        end
    end

    // Load contents
    reg [17:0] mem [0:1023];
    integer w;
    initial
        for (w = 0; w < 1024; w = w + 1)
            mem[w] = INIT_ALL[w*20 +: 18];

    // Gather pins
    wire [17:0] di_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] di_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    /* verilator lint_off UNUSEDSIGNAL */ // AD2 has no use in x9 and x18 mode, AD4 none in x36
    wire [13:0] ad_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                        ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] ad_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                        ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    /* verilator lint_on UNUSEDSIGNAL */

    // Mode strings are compared with literals of other lengths.
    /* verilator lint_off WIDTHEXPAND */
    wire clk_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire clk_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;
    wire sel_a = ({CSA2, CSA1, CSA0} == CS_A);
    wire sel_b = ({CSB2, CSB1, CSB0} == CS_B);

    // Decode word and byte lanes
    // In x18 mode AD13:4 is the word and AD1:0 are the byte write enables.
    // In x9 mode AD13:3 is the byte, byte 0 being bits 8:0 of the word.
    wire [9:0]  word_a  = ad_a[13:4];
    wire [9:0]  word_b  = ad_b[13:4];
    wire [1:0]  lanes_a = (DATA_WIDTH_A == 18) ? ad_a[1:0] : (ad_a[3] ? 2'b10 : 2'b01);
    wire [1:0]  lanes_b = (DATA_WIDTH_B == 18) ? ad_b[1:0] : (ad_b[3] ? 2'b10 : 2'b01);
    wire [17:0] wdata_a = (DATA_WIDTH_A == 18) ? di_a : {di_a[8:0], di_a[8:0]};
    wire [17:0] wdata_b = (DATA_WIDTH_B == 18) ? di_b : {di_b[8:0], di_b[8:0]};
    wire [17:0] bits_a  = {{9{lanes_a[1]}}, {9{lanes_a[0]}}};
    wire [17:0] bits_b  = {{9{lanes_b[1]}}, {9{lanes_b[0]}}};

    wire wide = (DATA_WIDTH_A == 36);

    // A write with every byte enable low leaves the word alone, so it cannot collide
    wire write_a = CEA && sel_a && WEA && (wide ? |ad_a[3:0] : |lanes_a);
    wire write_b = CEB && sel_b && WEB && |lanes_b;

    // Pseudo dual port x36: A writes {DIB, DIA} at AD13:5 with byte enables
    // AD3:0, B reads {DOB, DOA}. Word w is held in entries 2w (low half) and
    // 2w + 1, which matches the INITVAL layout.
    wire [9:0]  wide_low  = {ad_a[13:5], 1'b0};
    wire [9:0]  wide_high = {ad_a[13:5], 1'b1};
    wire [17:0] wide_bits_low  = {{9{ad_a[1]}}, {9{ad_a[0]}}};
    wire [17:0] wide_bits_high = {{9{ad_a[3]}}, {9{ad_a[2]}}};
    reg  [35:0] wide_latch = 36'd0, wide_out = 36'd0;

    // Port A
    reg  [17:0] latch_a = 18'd0, out_a = 18'd0;
    wire        arst_a = (RESETMODE == "ASYNC") && RSTA;
    wire [17:0] old_a = mem[word_a];

    always @(posedge clk_a or posedge arst_a)
        if (arst_a || RSTA) begin
            latch_a <= 18'd0;
            out_a   <= 18'd0;
        end else begin
            if (CEA && sel_a && wide) begin
                if (WEA) begin
                    mem[wide_low]  <= (mem[wide_low] & ~wide_bits_low) | (di_a & wide_bits_low);
                    mem[wide_high] <= (mem[wide_high] & ~wide_bits_high) | (di_b & wide_bits_high);
                end
            end else if (CEA && sel_a) begin
                if (WEA) begin
                    mem[word_a] <= (old_a & ~bits_a) | (wdata_a & bits_a);
                    if (WRITEMODE_A == "WRITETHROUGH")
                        latch_a <= (old_a & ~bits_a) | (wdata_a & bits_a);
                    else if (WRITEMODE_A == "READBEFOREWRITE")
                        latch_a <= old_a;
                end else if (write_b && clk_b && word_b == word_a)
                    // A read on the word being written by the other port on the same edge is undefined.
                    latch_a <= 18'bx;
                else
                    latch_a <= old_a;
            end
            if (OCEA) out_a <= latch_a;
        end

    // Port B
    reg  [17:0] latch_b = 18'd0, out_b = 18'd0;
    wire        arst_b = (RESETMODE == "ASYNC") && RSTB;
    wire [17:0] old_b = mem[word_b];

    always @(posedge clk_b or posedge arst_b)
        if (arst_b || RSTB) begin
            latch_b    <= 18'd0;
            out_b      <= 18'd0;
            wide_latch <= 36'd0;
            wide_out   <= 36'd0;
        end else if (wide) begin
            if (CEB && sel_b) begin
                if (write_a && clk_a && ad_a[13:5] == ad_b[13:5])
                    wide_latch <= 36'bx;
                else
                    wide_latch <= {mem[{ad_b[13:5], 1'b1}], mem[{ad_b[13:5], 1'b0}]};
            end
            if (OCEB) wide_out <= wide_latch;
        end else begin
            if (CEB && sel_b) begin
                if (WEB) begin
                    mem[word_b] <= (old_b & ~bits_b) | (wdata_b & bits_b);
                    if (WRITEMODE_B == "WRITETHROUGH")
                        latch_b <= (old_b & ~bits_b) | (wdata_b & bits_b);
                    else if (WRITEMODE_B == "READBEFOREWRITE")
                        latch_b <= old_b;
                end else if (write_a && clk_a && word_a == word_b)
                    latch_b <= 18'bx;
                else
                    latch_b <= old_b;
            end
            if (OCEB) out_b <= latch_b;
        end

    // Select outputs
    wire [17:0] raw_a = (REGMODE_A == "OUTREG") ? out_a : latch_a;
    wire [17:0] raw_b = (REGMODE_B == "OUTREG") ? out_b : latch_b;
    reg         byte_a = 1'b0, byte_b = 1'b0;
    reg         byte_a_reg = 1'b0, byte_b_reg = 1'b0;

    always @(posedge clk_a) if (CEA) byte_a <= ad_a[3];
    always @(posedge clk_a) if (OCEA) byte_a_reg <= byte_a;
    always @(posedge clk_b) if (CEB) byte_b <= ad_b[3];
    always @(posedge clk_b) if (OCEB) byte_b_reg <= byte_b;

    wire pick_a = (REGMODE_A == "OUTREG") ? byte_a_reg : byte_a;
    wire pick_b = (REGMODE_B == "OUTREG") ? byte_b_reg : byte_b;
    wire [35:0] wide_raw = (REGMODE_B == "OUTREG") ? wide_out : wide_latch;
    wire [17:0] do_a = wide ? wide_raw[17:0] :
                       (DATA_WIDTH_A == 18) ? raw_a : {9'd0, pick_a ? raw_a[17:9] : raw_a[8:0]};
    wire [17:0] do_b = wide ? wide_raw[35:18] :
                       (DATA_WIDTH_B == 18) ? raw_b : {9'd0, pick_b ? raw_b[17:9] : raw_b[8:0]};

    /* verilator lint_on WIDTHEXPAND */

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = do_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = do_b;
endmodule
