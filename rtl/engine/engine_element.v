// Beamformer element slice
(* keep_hierarchy *)
module engine_element (
    input  wire              clk,
    input  wire [13:0]       delay0,
    /* verilator lint_off UNUSEDSIGNAL */
    // Only the range bits and bit 3 of the second delay are needed
    input  wire [13:0]       delay1,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire              masked,
    input  wire              raw_mode,
    input  wire              raw_pick,
    input  wire [7:0]        raw_index,
    output reg  [8:0]        address,
    input  wire [35:0]       word,
    output reg  [11:0]       sample0,
    output reg  [11:0]       sample1,
    output wire              blank0,
    output wire              blank1
);
    // Decode range and clamp
    wire below0 = delay0[13];
    wire above0 = ~delay0[13] & delay0[12];
    wire keep0  = ~raw_mode & ~delay0[13] & ~delay0[12];
    wire keep1  = ~raw_mode & ~delay1[13] & ~delay1[12];
    wire top0   = ~raw_mode & above0;

    // raw_index is zero outside the raw read-out
    wire [8:0] clamped;

    address_clamp clamp (
        .keep(keep0), .top(top0), .index(delay0[11:3]), .raw({raw_index, 1'b0}),
        .address(clamped));

    // Register read controls
    reg [2:0] fraction0_a, fraction1_a;
    reg       shift_a, blank0_a, blank1_a;

    always @(posedge clk) begin
        address     <= clamped;
        fraction0_a <= raw_mode ? 3'd0 : delay0[2:0];
        fraction1_a <= raw_mode ? 3'd0 : delay1[2:0];
        shift_a     <= raw_mode | (delay1[3] ^ (~below0 & (above0 | delay0[3])));
        blank0_a    <= ~((keep0 & ~masked) | (raw_mode & raw_pick));
        blank1_a    <= ~((keep1 & ~masked) | (raw_mode & raw_pick));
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

    // Add the first weighted term
    wire [11:0] first0, first1;

    interpolate_front front0 (
        .left(c0), .right(c1), .fraction_low(fraction0_c[0]), .first(first0));
    interpolate_front front1 (
        .left(left1), .right(right1), .fraction_low(fraction1_c[0]), .first(first1));

    reg [11:0] first0_d, first1_d;
    reg [11:0] left0_d, right0_d, left1_d, right1_d;
    reg [1:0]  fraction0_d, fraction1_d;
    reg        blank0_d, blank1_d;

    always @(posedge clk) begin
        first0_d    <= first0;
        first1_d    <= first1;
        left0_d     <= c0;
        right0_d    <= c1;
        left1_d     <= left1;
        right1_d    <= right1;
        fraction0_d <= fraction0_c[2:1];
        fraction1_d <= fraction1_c[2:1];
        blank0_d    <= blank0_c;
        blank1_d    <= blank1_c;
    end

    // Add the last two terms and round
    wire [11:0] result0, result1;

    interpolate_back back0 (
        .first(first0_d), .left(left0_d), .right(right0_d), .fraction_high(fraction0_d),
        .result(result0));
    interpolate_back back1 (
        .first(first1_d), .left(left1_d), .right(right1_d), .fraction_high(fraction1_d),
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

// Read address of one slice
module address_clamp (
    input  wire       keep,
    input  wire       top,
    input  wire [8:0] index,
    input  wire [8:0] raw,
    output wire [8:0] address
);
    // A module of its own, because the full-design synthesis keeps every
    // module: the nine bits then share one range decode. Mapped inside the
    // slice, each bit repeated the decode in a LUT of its own.
    assign address = ({9{keep}} & index) | {9{top}} | raw;
endmodule

// Interpolation, first term
module interpolate_front (
    input  wire [11:0] left,
    input  wire [11:0] right,
    input  wire        fraction_low,
    output wire [11:0] first
);
    // Form left + pick(f0), where pick(b) is right when b is set, and keep
    // bits 12:1. Bit 0 never reaches the rounded result.
    wire [12:0] left_wide  = {left[11], left};
    wire [12:0] right_wide = {right[11], right};

    // The lowest sum bit only feeds carries
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */

    mux_add #(.WIDTH(13)) add_first (
        .plain(left_wide), .when_set(right_wide), .when_clear(left_wide),
        .select({13{fraction_low}}), .sum(sum));

    assign first = sum[12:1];
endmodule

// Interpolation, last two terms and rounding
module interpolate_back (
    input  wire [11:0] first,
    input  wire [11:0] left,
    input  wire [11:0] right,
    input  wire [1:0]  fraction_high,
    output wire [11:0] result
);
    wire [12:0] left_wide  = {left[11], left};
    wire [12:0] right_wide = {right[11], right};

    // Add 2 pick(f1) on bits 13:1 and keep bits 13:2
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] second;
    wire [12:0] third;
    /* verilator lint_on UNUSEDSIGNAL */

    mux_add #(.WIDTH(13)) add_second (
        .plain({first[11], first}), .when_set(right_wide), .when_clear(left_wide),
        .select({13{fraction_high[0]}}), .sum(second));

    // Add 4 pick(f2) + 4 on bits 14:2 and keep bits 14:3
    mux_add #(.WIDTH(13), .CARRY_IN(1)) add_third (
        .plain({second[12], second[12:1]}), .when_set(right_wide), .when_clear(left_wide),
        .select({13{fraction_high[1]}}), .sum(third));

    assign result = third[12:1];
endmodule
