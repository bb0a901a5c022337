// Delay generator
module delay_generator #(
    parameter PHASE = 0
) (
    input  wire        clk,
    input  wire        load,
    input  wire [28:0] start,
    input  wire [5:0]  low,
    input  wire [7:0]  depth_pair,
    input  wire [7:0]  depth_next,
    input  wire [12:0] offset,
    output wire [13:0] delay
);
    // Cell functions: propagate from (d, c, b, a), generate from (b, a)
    localparam [15:0] ADD_XOR     = 16'h96AA;  // a + (b ^ c), d high
    localparam [15:0] ADD_XNOR    = 16'h69AA;  // a + (b ^ ~c), d high
    localparam [15:0] ADD_SELECT  = 16'h665A;  // a + (d ? b : c)
    localparam [15:0] ADD_NOT_A   = 16'h9955;  // ~a + b, d high
    localparam [15:0] LOAD_COUNT  = 16'hCA00;  // c ? b : a, no generate
    localparam [15:0] LOAD_NEGATE = 16'h3A00;  // c ? ~b : a, no generate
    localparam [15:0] CARRY_ZERO  = 16'h0000;  // carry in 0
    localparam [15:0] CARRY_A     = 16'h00AA;  // carry in a
    localparam [15:0] CARRY_NOT_A = 16'h0055;  // carry in ~a
    localparam [15:0] CARRY_NOR   = 16'h0011;  // carry in ~a & ~b
    localparam [15:0] CARRY_A_NOT_B = 16'h0022;  // carry in a & ~b
    localparam [15:0] CARRY_OR    = 16'h00EE;  // carry in a | b

    // Link the chains into four carry chains: the compare value with the
    // lag, the residual with the section, bits 3 and 2, and the offset with
    // bits 1 and 0. A link adds a false path through the start cell of the
    // next chain, so only a chain whose carry out is early leads another.
    wire [4:0] link;

    // The last carry out of each chain is left open
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] chain_end;
    /* verilator lint_on UNUSEDSIGNAL */

    // Split the start word. The start residual lies within -256 and 255.
    wire [7:0] start_section  = start[28:21];
    wire [9:0] start_compare  = start[20:11];
    wire [9:0] start_residual = {start[10], start[10:2]};

    // Tracker state. compare is x = u + (z + 1) - s - c, whose sign decides
    // the next step, and lag is k - s in the odd phase and k - s - 1 in the
    // even phase.
    reg  [9:0] compare;
    reg  [8:0] lag;
    reg  [8:0] section;
    reg  [9:0] residual;
    reg  [1:0] residual_high;

    // The sign of x drives the selects of the x and u chains and the carry
    // of every tracker chain. A copy for the u chain would be merged back
    // by synthesis, or, inverted, cost a LUT level on the sign's own path.
    wire stay = compare[9];

    // Take the low six bits of L from the element, which holds them once
    // for both phases because they are equal
    wire [7:0] residual_low = {residual_high, low};

    // Step the compare value. It grows by 2k + 3 + ph while the section
    // stays and by 2(k - s) + ph when it advances. Both are one select per
    // bit between k + 1 and the lag, with a carry in.
    wire [9:0] compare_sum;
    delay_chain #(.WIDTH(10), .INIT(ADD_SELECT), .INIT_ALT(ADD_XOR), .ALT(10'b0000000001),
                  .INIT_CARRY(PHASE == 0 ? CARRY_NOT_A : CARRY_A)) compare_step (
        .carry_in  (1'b0),
        .carry_a   (stay),
        .carry_b   (1'b0),
        .a         (compare),
        .b         ({1'b0, depth_next, 1'b1}),
        .c         ({lag, 1'b0}),
        .d         ({{9{stay}}, 1'b1}),
        .sum       (compare_sum),
        .carry_out (link[0])
    );

    // Count the lag when the section stays, or load it with -s or -s - 1
    wire [8:0] lag_next;
    delay_chain #(.WIDTH(9), .INIT(LOAD_NEGATE),
                  .INIT_CARRY(PHASE == 0 ? CARRY_A_NOT_B : CARRY_OR)) lag_count (
        .carry_in  (link[0]),
        .carry_a   (stay),
        .carry_b   (load),
        .a         (lag),
        .b         ({1'b0, start_section}),
        .c         ({9{load}}),
        .d         (9'h1FF),
        .sum       (lag_next),
        .carry_out (chain_end[0])
    );

    // Step the residual by 2k + 1 + ph, less 2s + 2 when the section
    // advances. The even phase selects k and the lag, the odd phase k + 1
    // and the lag.
    wire [9:0] residual_sum;
    delay_chain #(.WIDTH(10), .INIT(ADD_SELECT), .INIT_ALT(ADD_XOR), .ALT(10'b0000000001),
                  .INIT_CARRY(CARRY_ZERO)) residual_step (
        .carry_in  (1'b0),
        .carry_a   (1'b0),
        .carry_b   (1'b0),
        .a         (residual),
        .b         ({1'b0, PHASE == 0 ? depth_pair : depth_next, PHASE == 0 ? 1'b1 : 1'b0}),
        .c         ({lag, 1'b0}),
        .d         ({{9{stay}}, 1'b1}),
        .sum       (residual_sum),
        .carry_out (link[1])
    );

    // Count the section or load it
    wire [8:0] section_next;
    delay_chain #(.WIDTH(9), .INIT(LOAD_COUNT), .INIT_CARRY(CARRY_NOR)) section_count (
        .carry_in  (link[1]),
        .carry_a   (stay),
        .carry_b   (load),
        .a         (section),
        .b         ({1'b0, start_section}),
        .c         ({9{load}}),
        .d         (9'h1FF),
        .sum       (section_next),
        .carry_out (chain_end[1])
    );

    always @(posedge clk) begin
        compare  <= load ? start_compare : compare_sum;
        lag      <= lag_next;
        section  <= section_next;
        residual <= load ? start_residual : residual_sum;
        if (load)
            residual_high <= start[1:0];
    end

    // Resolve bit 3 of the root
    wire        minus3 = residual[9];
    wire [12:0] rest2;
    delay_chain #(.WIDTH(13), .INIT(ADD_XNOR), .INIT_CARRY(CARRY_ZERO)) stage3 (
        .carry_in  (1'b0),
        .carry_a   (1'b0),
        .carry_b   (1'b0),
        .a         ({residual[8:0], residual_low[7:4]}),
        .b         ({1'b0, section, 3'b011}),
        .c         ({{10{minus3}}, 3'b111}),
        .d         (13'h1FFF),
        .sum       (rest2),
        .carry_out (link[2])
    );

    // Resolve bit 2
    wire        minus2 = rest2[12];
    wire [13:0] rest1;
    delay_chain #(.WIDTH(14), .INIT(ADD_XNOR), .ALT(14'b00000000001000), .INIT_CARRY(CARRY_ZERO)) stage2 (
        .carry_in  (link[2]),
        .carry_a   (1'b0),
        .carry_b   (1'b0),
        .a         ({rest2[11:0], residual_low[3:2]}),
        .b         ({1'b0, section, minus3, 3'b011}),
        .c         ({{11{minus2}}, 3'b111}),
        .d         (14'h3FFF),
        .sum       (rest1),
        .carry_out (chain_end[2])
    );

    reg [13:0] rest1_q;
    reg [8:0]  section_q;
    reg        minus3_q;
    reg        minus2_q;

    always @(posedge clk) begin
        rest1_q   <= rest1;
        section_q <= section;
        minus3_q  <= minus3;
        minus2_q  <= minus2;
    end

    // Resolve bit 1
    wire        minus1 = rest1_q[13];
    wire [14:0] rest0;
    delay_chain #(.WIDTH(15), .INIT(ADD_XNOR), .ALT(15'b000000000011000), .INIT_CARRY(CARRY_ZERO)) stage1 (
        .carry_in  (link[3]),
        .carry_a   (1'b0),
        .carry_b   (1'b0),
        .a         ({rest1_q[12:0], residual_low[1:0]}),
        .b         ({1'b0, section_q, minus3_q, minus2_q, 3'b011}),
        .c         ({{12{minus1}}, 3'b111}),
        .d         (15'h7FFF),
        .sum       (rest0),
        .carry_out (link[4])
    );

    // Resolve bit 0 and the rounding bit
    wire        minus0 = rest0[14];
    // Only the sign of the rounding test is used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] rounding;
    /* verilator lint_on UNUSEDSIGNAL */
    delay_chain #(.WIDTH(14), .INIT(ADD_XNOR), .ALT(14'b00000000001110), .INIT_CARRY(CARRY_ZERO)) stage0 (
        .carry_in  (link[4]),
        .carry_a   (1'b0),
        .carry_b   (1'b0),
        .a         (rest0[13:0]),
        .b         ({1'b0, section_q, minus3_q, minus2_q, minus1, 1'b0}),
        .c         ({{13{minus0}}, 1'b1}),
        .d         (14'h3FFF),
        .sum       (rounding),
        .carry_out (chain_end[3])
    );

    // The root bits are kept as signs and inverted in the offset adder
    reg [12:0] root_q;
    reg        round_down_q;

    always @(posedge clk) begin
        root_q       <= {section_q, minus3_q, minus2_q, minus1, minus0};
        round_down_q <= rounding[13];
    end

    // Add the offset and the rounding bit
    delay_chain #(.WIDTH(14), .INIT(ADD_XOR), .INIT_ALT(ADD_NOT_A), .ALT(14'b00000000001111),
                  .INIT_CARRY(CARRY_NOT_A)) add_offset (
        .carry_in  (1'b0),
        .carry_a   (round_down_q),
        .carry_b   (1'b0),
        .a         ({1'b0, root_q}),
        .b         ({offset[12], offset}),
        .c         (14'd0),
        .d         (14'h3FFF),
        .sum       (delay),
        .carry_out (link[3])
    );
endmodule
