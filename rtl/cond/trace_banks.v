// Trace banks
module trace_banks (
    input  wire             clk,
    input  wire [3:0]       wr_en,
    input  wire [3:0]       wr_shift,
    input  wire             wr_buf,
    input  wire [8:0]       wr_addr,
    input  wire [16*12-1:0] wr_sample,
    input  wire             rd_buf,
    input  wire [64*9-1:0]  rd_addr,
    output wire [64*36-1:0] rd_data
);
    // Copy the write side once for every half of an EBR row
    // Each row of the floorplan (elements 0 to 11, 12 to 37 and 38 to 63)
    // spans the die, so each half row takes the enables, address and samples
    // from a register stage of its own, and no flip-flop drives block RAM
    // pins across more than half the die. The stage delays every write by one
    // cycle; the write buffer select gets the same stage after its row copy,
    // so a write still goes to the buffer selected with it. The read select
    // keeps its single row copy. The producers change the selects only
    // between frames, and the conditioner reports a side done one cycle after
    // its last write leaves, so the extra cycle reaches no reader.
    wire [2:0] row_wr_buf, row_rd_buf;

    genvar row, part;
    generate
        for (row = 0; row < 3; row = row + 1) begin : select_row
            buffer_selects copy (
                .clk(clk), .wr_buf_in(wr_buf), .rd_buf_in(rd_buf),
                .wr_buf(row_wr_buf[row]), .rd_buf(row_rd_buf[row]));
        end
    endgenerate

    // Half row of an element, and the lanes that a half row writes
    function integer element_seg(input integer e);
        integer e_row, e_part;
        begin
            e_row  = e < 12 ? 0 : e < 38 ? 1 : 2;
            e_part = e_row == 0 ? (e >= 6 ? 1 : 0) : e_row == 1 ? (e < 25 ? 1 : 0) : (e >= 51 ? 1 : 0);
            element_seg = 2 * e_row + e_part;
        end
    endfunction

    function [15:0] seg_lanes(input integer seg);
        integer e;
        begin
            seg_lanes = 16'd0;
            for (e = 0; e < 64; e = e + 1)
                if (element_seg(e) == seg) seg_lanes[e % 16] = 1'b1;
        end
    endfunction

    wire [5:0]       seg_wr_buf;
    wire [6*4-1:0]   seg_wr_en, seg_wr_shift;
    wire [6*9-1:0]   seg_wr_addr;
    /* verilator lint_off UNUSEDSIGNAL */ // lanes and groups outside a half row
    wire [6*192-1:0] seg_wr_sample;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (row = 0; row < 3; row = row + 1) begin : write_row
            for (part = 0; part < 2; part = part + 1) begin : half
                write_stage #(.LANES(seg_lanes(2 * row + part))) stage (
                    .clk(clk), .wr_buf_in(row_wr_buf[row]), .wr_en_in(wr_en), .wr_shift_in(wr_shift),
                    .wr_addr_in(wr_addr), .wr_sample_in(wr_sample),
                    .wr_buf(seg_wr_buf[2*row + part]), .wr_en(seg_wr_en[4*(2*row + part) +: 4]),
                    .wr_shift(seg_wr_shift[4*(2*row + part) +: 4]),
                    .wr_addr(seg_wr_addr[9*(2*row + part) +: 9]),
                    .wr_sample(seg_wr_sample[192*(2*row + part) +: 192]));
            end
        end
    endgenerate

    genvar e, half;
    generate
        for (e = 0; e < 64; e = e + 1) begin : element
            localparam ROW = e < 12 ? 0 : e < 38 ? 1 : 2;
            // Half rows follow the floorplan's slots: row 0 runs left to
            // right over elements 0 to 11, row 1 right to left over 12 to 37,
            // row 2 left to right over 38 to 63
            localparam SEG = element_seg(e);
            wire        seg_buf    = seg_wr_buf[SEG];
            /* verilator lint_off UNUSEDSIGNAL */ // groups outside the element
            wire [3:0]  seg_en     = seg_wr_en[4*SEG +: 4];
            wire [3:0]  seg_shift  = seg_wr_shift[4*SEG +: 4];
            /* verilator lint_on UNUSEDSIGNAL */
            wire [9:0]  wr_word = {seg_buf, seg_wr_addr[9*SEG +: 9]};
            wire [9:0]  rd_word = {row_rd_buf[ROW], rd_addr[9*e +: 9]};

            // Keep the two previous samples next to the blocks
            // The history sits here rather than in the conditioner, so that only
            // the new 12-bit sample of each lane crosses the die.
            wire [11:0] sample = seg_wr_sample[192*SEG + 12*(e%16) +: 12];
            reg  [23:0] history;
            wire [35:0] word = {sample, history};

            always @(posedge clk)
                if (seg_shift[e/16])
                    history <= {sample, history[23:12]};

            // Store bits 17:0 and 35:18 of the word in a pair of 1024 x 18 blocks
            for (half = 0; half < 2; half = half + 1) begin : block
                wire [17:0] din = word[18*half +: 18];
                wire [17:0] dout;
                /* verilator lint_off UNUSEDSIGNAL */ // port A only writes
                wire [17:0] write_port_out;
                /* verilator lint_on UNUSEDSIGNAL */

                DP16KD #(
                    .DATA_WIDTH_A(18),
                    .DATA_WIDTH_B(18),
                    .REGMODE_A("NOREG"),
                    .REGMODE_B("OUTREG"),
                    .RESETMODE("SYNC"),
                    .WRITEMODE_A("NORMAL"),
                    .WRITEMODE_B("NORMAL"),
                    .GSR("DISABLED")
                ) ram (
                    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(seg_en[e/16]), .RSTA(1'b0),
                    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
                    .ADA13(wr_word[9]), .ADA12(wr_word[8]), .ADA11(wr_word[7]), .ADA10(wr_word[6]),
                    .ADA9(wr_word[5]), .ADA8(wr_word[4]), .ADA7(wr_word[3]), .ADA6(wr_word[2]),
                    .ADA5(wr_word[1]), .ADA4(wr_word[0]), .ADA3(1'b0), .ADA2(1'b0),
                    .ADA1(1'b1), .ADA0(1'b1),
                    .DIA17(din[17]), .DIA16(din[16]), .DIA15(din[15]), .DIA14(din[14]),
                    .DIA13(din[13]), .DIA12(din[12]), .DIA11(din[11]), .DIA10(din[10]),
                    .DIA9(din[9]), .DIA8(din[8]), .DIA7(din[7]), .DIA6(din[6]),
                    .DIA5(din[5]), .DIA4(din[4]), .DIA3(din[3]), .DIA2(din[2]),
                    .DIA1(din[1]), .DIA0(din[0]),
                    .DOA17(write_port_out[17]), .DOA16(write_port_out[16]), .DOA15(write_port_out[15]),
                    .DOA14(write_port_out[14]), .DOA13(write_port_out[13]), .DOA12(write_port_out[12]),
                    .DOA11(write_port_out[11]), .DOA10(write_port_out[10]), .DOA9(write_port_out[9]),
                    .DOA8(write_port_out[8]), .DOA7(write_port_out[7]), .DOA6(write_port_out[6]),
                    .DOA5(write_port_out[5]), .DOA4(write_port_out[4]), .DOA3(write_port_out[3]),
                    .DOA2(write_port_out[2]), .DOA1(write_port_out[1]), .DOA0(write_port_out[0]),

                    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
                    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
                    .ADB13(rd_word[9]), .ADB12(rd_word[8]), .ADB11(rd_word[7]), .ADB10(rd_word[6]),
                    .ADB9(rd_word[5]), .ADB8(rd_word[4]), .ADB7(rd_word[3]), .ADB6(rd_word[2]),
                    .ADB5(rd_word[1]), .ADB4(rd_word[0]), .ADB3(1'b0), .ADB2(1'b0),
                    .ADB1(1'b0), .ADB0(1'b0),
                    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0),
                    .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0),
                    .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0),
                    .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
                    .DOB17(dout[17]), .DOB16(dout[16]), .DOB15(dout[15]), .DOB14(dout[14]),
                    .DOB13(dout[13]), .DOB12(dout[12]), .DOB11(dout[11]), .DOB10(dout[10]),
                    .DOB9(dout[9]), .DOB8(dout[8]), .DOB7(dout[7]), .DOB6(dout[6]),
                    .DOB5(dout[5]), .DOB4(dout[4]), .DOB3(dout[3]), .DOB2(dout[2]),
                    .DOB1(dout[1]), .DOB0(dout[0])
                );

                assign rd_data[36*e + 18*half +: 18] = dout;
            end
        end
    endgenerate
endmodule

// Buffer selects of one EBR row
(* keep_hierarchy *)
module buffer_selects (
    input  wire clk,
    input  wire wr_buf_in,
    input  wire rd_buf_in,
    output reg  wr_buf,
    output reg  rd_buf
);
    always @(posedge clk) begin
        wr_buf <= wr_buf_in;
        rd_buf <= rd_buf_in;
    end
endmodule

// Write side of one half EBR row
// Only the lanes that the half row's elements take are registered; the
// others read as zero and reach no block.
(* keep_hierarchy *)
module write_stage #(
    parameter [15:0] LANES = 16'hFFFF
) (
    input  wire             clk,
    input  wire             wr_buf_in,
    input  wire [3:0]       wr_en_in,
    input  wire [3:0]       wr_shift_in,
    input  wire [8:0]       wr_addr_in,
    /* verilator lint_off UNUSEDSIGNAL */ // lanes outside LANES
    input  wire [16*12-1:0] wr_sample_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg              wr_buf,
    output reg  [3:0]       wr_en,
    output reg  [3:0]       wr_shift,
    output reg  [8:0]       wr_addr,
    output wire [16*12-1:0] wr_sample
);
    always @(posedge clk) begin
        wr_buf   <= wr_buf_in;
        wr_en    <= wr_en_in;
        wr_shift <= wr_shift_in;
        wr_addr  <= wr_addr_in;
    end

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : lane
            if (LANES[k]) begin : taken
                reg [11:0] sample;
                always @(posedge clk)
                    sample <= wr_sample_in[12*k +: 12];
                assign wr_sample[12*k +: 12] = sample;
            end else begin : unused
                assign wr_sample[12*k +: 12] = 12'd0;
            end
        end
    endgenerate
endmodule
