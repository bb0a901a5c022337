// ECP5 MULT18X18D simulation model
module MULT18X18D (
    input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9,
    input  wire A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9,
    input  wire B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9,
    input  wire C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  wire CLK3, CLK2, CLK1, CLK0,
    input  wire CE3, CE2, CE1, CE0,
    input  wire RST3, RST2, RST1, RST0,
    input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
    input  wire SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
    input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
    input  wire SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
    output wire SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
    output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
    output wire SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
    output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
    output wire ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
    output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
    output wire ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
    output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
    output wire ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
    output wire P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
    output wire P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output wire SIGNEDP
);
    parameter REG_INPUTA_CLK = "NONE";
    parameter REG_INPUTA_CE = "CE0";
    parameter REG_INPUTA_RST = "RST0";
    parameter REG_INPUTB_CLK = "NONE";
    parameter REG_INPUTB_CE = "CE0";
    parameter REG_INPUTB_RST = "RST0";
    parameter REG_INPUTC_CLK = "NONE";
    parameter REG_INPUTC_CE = "CE0";
    parameter REG_INPUTC_RST = "RST0";
    parameter REG_PIPELINE_CLK = "NONE";
    parameter REG_PIPELINE_CE = "CE0";
    parameter REG_PIPELINE_RST = "RST0";
    parameter REG_OUTPUT_CLK = "NONE";
    parameter REG_OUTPUT_CE = "CE0";
    parameter REG_OUTPUT_RST = "RST0";
    parameter RESETMODE = "SYNC";
    parameter GSR = "ENABLED";
    parameter SOURCEB_MODE = "B_SHIFT";
    parameter MULT_BYPASS = "DISABLED";
    /* verilator lint_off UNUSEDPARAM */ // accepted from netlists, no effect in simulation
    parameter CLK0_DIV = "ENABLED";
    parameter CLK1_DIV = "ENABLED";
    parameter CLK2_DIV = "ENABLED";
    parameter CLK3_DIV = "ENABLED";
    parameter HIGHSPEED_CLK = "NONE";
    parameter CAS_MATCH_REG = "FALSE";
    /* verilator lint_on UNUSEDPARAM */

    // Refuse the modes this model does not cover
    initial begin
        if (SOURCEB_MODE != "B_SHIFT" || MULT_BYPASS != "DISABLED") begin
            $fatal(1, "MULT18X18D %m: SOURCEB_MODE %0s, MULT_BYPASS %0s not modelled",
                     SOURCEB_MODE, MULT_BYPASS);
        end
    end

    // Gather the bit ports
    wire [17:0] a_port = {A17, A16, A15, A14, A13, A12, A11, A10, A9,
                          A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b_port = {B17, B16, B15, B14, B13, B12, B11, B10, B9,
                          B8, B7, B6, B5, B4, B3, B2, B1, B0};
    wire [17:0] c_port = {C17, C16, C15, C14, C13, C12, C11, C10, C9,
                          C8, C7, C6, C5, C4, C3, C2, C1, C0};
    wire [17:0] a_shift = {SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
                           SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0};
    wire [17:0] b_shift = {SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
                           SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0};
    wire [3:0]  clocks  = {CLK3, CLK2, CLK1, CLK0};
    wire [3:0]  enables = {CE3, CE2, CE1, CE0};
    wire [3:0]  resets  = {RST3, RST2, RST1, RST0};

    // Select the operands
    wire [18:0] a_in = {SIGNEDA, SOURCEA ? a_shift : a_port};
    wire [18:0] b_in = {SIGNEDB, SOURCEB ? b_shift : b_port};

    // Register the inputs, each with its sign control
    wire [18:0] a_reg, b_reg;
    wire [17:0] c_reg;

    mult18x18d_stage #(.WIDTH(19), .CLK(REG_INPUTA_CLK), .CE(REG_INPUTA_CE),
        .RST(REG_INPUTA_RST), .RESETMODE(RESETMODE), .GSR(GSR)) input_a (
        .clocks(clocks), .enables(enables), .resets(resets), .d(a_in), .q(a_reg));
    mult18x18d_stage #(.WIDTH(19), .CLK(REG_INPUTB_CLK), .CE(REG_INPUTB_CE),
        .RST(REG_INPUTB_RST), .RESETMODE(RESETMODE), .GSR(GSR)) input_b (
        .clocks(clocks), .enables(enables), .resets(resets), .d(b_in), .q(b_reg));
    mult18x18d_stage #(.WIDTH(18), .CLK(REG_INPUTC_CLK), .CE(REG_INPUTC_CE),
        .RST(REG_INPUTC_RST), .RESETMODE(RESETMODE), .GSR(GSR)) input_c (
        .clocks(clocks), .enables(enables), .resets(resets), .d(c_port), .q(c_reg));

    // Multiply, each operand signed when its control is high
    wire signed [18:0] a_wide = {a_reg[18] & a_reg[17], a_reg[17:0]};
    wire signed [18:0] b_wide = {b_reg[18] & b_reg[17], b_reg[17:0]};
    wire signed [37:0] product = a_wide * b_wide;

    // Pipeline and output registers
    wire [36:0] piped, result;

    mult18x18d_stage #(.WIDTH(37), .CLK(REG_PIPELINE_CLK), .CE(REG_PIPELINE_CE),
        .RST(REG_PIPELINE_RST), .RESETMODE(RESETMODE), .GSR(GSR)) pipeline (
        .clocks(clocks), .enables(enables), .resets(resets),
        .d({a_reg[18] | b_reg[18], product[35:0]}), .q(piped));
    mult18x18d_stage #(.WIDTH(37), .CLK(REG_OUTPUT_CLK), .CE(REG_OUTPUT_CE),
        .RST(REG_OUTPUT_RST), .RESETMODE(RESETMODE), .GSR(GSR)) output_q (
        .clocks(clocks), .enables(enables), .resets(resets), .d(piped), .q(result));

    // Drive the bit ports
    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
            P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
            P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result[35:0];
    assign SIGNEDP = result[36];

    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
            ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_reg[17:0];
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
            ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_reg[17:0];
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
            ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c_reg;
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
            SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_reg[17:0];
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
            SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_reg[17:0];
endmodule

// One register stage of the multiplier, or a wire when its clock is NONE
module mult18x18d_stage #(
    parameter WIDTH     = 18,
    parameter CLK       = "NONE",
    parameter CE        = "CE0",
    parameter RST       = "RST0",
    parameter RESETMODE = "SYNC",
    parameter GSR       = "ENABLED"
) (
    input  wire [3:0]       clocks,
    input  wire [3:0]       enables,
    input  wire [3:0]       resets,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);
    // The last character of CLKn, CEn or RSTn is the index
    localparam CLK_INDEX = CLK[1:0];
    localparam CE_INDEX  = CE[1:0];
    localparam RST_INDEX = RST[1:0];

    wire clock  = clocks[CLK_INDEX];
    wire enable = enables[CE_INDEX];
    wire reset  = resets[RST_INDEX];

    reg [WIDTH-1:0] held;

    // Clear at configuration unless the global reset is disabled
    initial
        if (GSR == "ENABLED")
            held = {WIDTH{1'b0}};

    generate
        if (CLK == "NONE") begin : bypass
            assign q = d;
        end else if (RESETMODE == "ASYNC") begin : async_reset
            always @(posedge clock or posedge reset)
                if (reset)
                    held <= {WIDTH{1'b0}};
                else if (enable)
                    held <= d;

            assign q = held;
        end else begin : sync_reset
            always @(posedge clock)
                if (reset)
                    held <= {WIDTH{1'b0}};
                else if (enable)
                    held <= d;

            assign q = held;
        end
    endgenerate
endmodule
