// Beamformer element slice
(* keep_hierarchy *)
module engine_element #(
    parameter ELEMENT = 0
) (
    input  wire              clk,
    input  wire [13:0]       delay0,
    /* verilator lint_off UNUSEDSIGNAL */
    // Only the range bits and bit 3 of the second delay are needed
    input  wire [13:0]       delay1,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire              masked,
    input  wire              raw_mode,
    input  wire [5:0]        raw_element,
    input  wire [7:0]        raw_index,
    output reg  [8:0]        address,
    input  wire [35:0]       word,
    output reg  [11:0]       sample0,
    output reg  [11:0]       sample1,
    output wire              blank0,
    output wire              blank1
);
    // Copy the frame controls. The hierarchy is kept so that a flat synthesis
    // does not merge the copies of the 64 slices back into one net.
    reg       masked_q;
    reg       raw_mode_q;
    reg [5:0] raw_element_q;
    reg [7:0] raw_index_q;

    always @(posedge clk) begin
        masked_q      <= masked;
        raw_mode_q    <= raw_mode;
        raw_element_q <= raw_element;
        raw_index_q   <= raw_index;
    end

    wire raw_pick = raw_element_q == ELEMENT;

    // Decode range and clamp
    wire below0 = delay0[13];
    wire above0 = ~delay0[13] & delay0[12];
    wire keep0  = ~raw_mode_q & ~delay0[13] & ~delay0[12];
    wire keep1  = ~raw_mode_q & ~delay1[13] & ~delay1[12];
    wire top0   = ~raw_mode_q & above0;

    // raw_index is zero outside the raw read-out
    wire [8:0] clamped = ({9{keep0}} & delay0[11:3]) | {9{top0}} | {raw_index_q, 1'b0};

    // Register read controls
    reg [2:0] fraction0_a, fraction1_a;
    reg       shift_a, blank0_a, blank1_a;

    always @(posedge clk) begin
        address     <= clamped;
        fraction0_a <= raw_mode_q ? 3'd0 : delay0[2:0];
        fraction1_a <= raw_mode_q ? 3'd0 : delay1[2:0];
        shift_a     <= raw_mode_q | (delay1[3] ^ (~below0 & (above0 | delay0[3])));
        blank0_a    <= ~((keep0 & ~masked_q) | (raw_mode_q & raw_pick));
        blank1_a    <= ~((keep1 & ~masked_q) | (raw_mode_q & raw_pick));
    end

    // Wait for the bank word
    reg [2:0] fraction0_b, fraction1_b, fraction0_c, fraction1_c;
    reg       shift_b, blank0_b, blank1_b, shift_c, blank0_c, blank1_c;

    always @(posedge clk) begin
        fraction0_b <= fraction0_a;
        fraction1_b <= fraction1_a;
        shift_b     <= shift_a;
        blank0_b    <= blank0_a;
        blank1_b    <= blank1_a;
        fraction0_c <= fraction0_b;
        fraction1_c <= fraction1_b;
        shift_c     <= shift_b;
        blank0_c    <= blank0_b;
        blank1_c    <= blank1_b;
    end

    // Pick the sample pairs
    wire [11:0] c0 = word[11:0];
    wire [11:0] c1 = word[23:12];
    wire [11:0] c2 = word[35:24];

    wire [11:0] left1  = shift_c ? c1 : c0;
    wire [11:0] right1 = shift_c ? c2 : c1;

    // Add the first two weighted terms
    wire [11:0] partial0, partial1;

    interpolate_front front0 (
        .left(c0), .right(c1), .fraction(fraction0_c[1:0]), .partial(partial0));
    interpolate_front front1 (
        .left(left1), .right(right1), .fraction(fraction1_c[1:0]), .partial(partial1));

    reg [11:0] partial0_d, partial1_d;
    reg [11:0] left0_d, right0_d, left1_d, right1_d;
    reg        top0_d, top1_d, blank0_d, blank1_d;

    always @(posedge clk) begin
        partial0_d <= partial0;
        partial1_d <= partial1;
        left0_d    <= c0;
        right0_d   <= c1;
        left1_d    <= left1;
        right1_d   <= right1;
        top0_d     <= fraction0_c[2];
        top1_d     <= fraction1_c[2];
        blank0_d   <= blank0_c;
        blank1_d   <= blank1_c;
    end

    // Add the last term and round
    wire [11:0] result0, result1;

    interpolate_back back0 (
        .partial(partial0_d), .left(left0_d), .right(right0_d), .fraction_top(top0_d),
        .result(result0));
    interpolate_back back1 (
        .partial(partial1_d), .left(left1_d), .right(right1_d), .fraction_top(top1_d),
        .result(result1));

    // Zero the samples that do not contribute
    always @(posedge clk) begin
        sample0 <= blank0_d ? 12'd0 : result0;
        sample1 <= blank1_d ? 12'd0 : result1;
    end

    // Count the blanks a cycle ahead of the samples
    assign blank0 = blank0_d;
    assign blank1 = blank1_d;
endmodule

// Interpolation, first two terms
module interpolate_front (
    input  wire [11:0] left,
    input  wire [11:0] right,
    input  wire [1:0]  fraction,
    output wire [11:0] partial
);
    // Form left + pick(f0) + 2 pick(f1), where pick(b) is right when b is
    // set, and keep bits 13:2. Bits 1:0 never reach the rounded result.
    wire [12:0] left_wide  = {left[11], left};
    wire [12:0] right_wide = {right[11], right};

    // The lowest sum bits only feed carries
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] first;
    wire [12:0] upper;
    /* verilator lint_on UNUSEDSIGNAL */

    mux_add #(.WIDTH(13)) add_first (
        .plain(left_wide), .when_set(right_wide), .when_clear(left_wide),
        .select({13{fraction[0]}}), .sum(first));

    mux_add #(.WIDTH(13)) add_second (
        .plain({first[12], first[12:1]}), .when_set(right_wide), .when_clear(left_wide),
        .select({13{fraction[1]}}), .sum(upper));

    assign partial = upper[12:1];
endmodule

// Interpolation, last term and rounding
module interpolate_back (
    input  wire [11:0] partial,
    input  wire [11:0] left,
    input  wire [11:0] right,
    input  wire        fraction_top,
    output wire [11:0] result
);
    // Add 4 pick(f2) + 4 on bits 14:2 and keep bits 14:3
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] upper;
    /* verilator lint_on UNUSEDSIGNAL */

    mux_add #(.WIDTH(13), .CARRY_IN(1)) add_third (
        .plain({partial[11], partial}), .when_set({right[11], right}),
        .when_clear({left[11], left}), .select({13{fraction_top}}), .sum(upper));

    assign result = upper[12:1];
endmodule
