// Envelope and decimation
module envelope (
    input  wire               clk,
    input  wire               rst,
    input  wire [3:0]         out_shift,
    input  wire               y_valid,
    input  wire               y_first,
    input  wire               y_last,
    input  wire [6:0]         y_line,
    input  wire signed [17:0] y0,
    input  wire signed [17:0] y1,
    output reg                p_valid,
    output reg                p_first,
    output reg                p_last,
    output reg  [6:0]         p_line,
    output reg  [15:0]        p_data
);
    localparam LATENCY = 35;

    localparam signed [17:0] TAP1 = 18'sd40261;
    localparam signed [17:0] TAP3 = 18'sd9958;
    localparam signed [17:0] TAP5 = 18'sd3037;
    localparam signed [17:0] TAP7 = 18'sd686;

    // delay the line marks
    reg [LATENCY-2:0]   valid_pipe, first_pipe, last_pipe;
    reg [7*LATENCY-8:0] line_pipe;
    always @(posedge clk) begin
        if (rst) valid_pipe <= 0;
        else     valid_pipe <= {valid_pipe[LATENCY-3:0], y_valid};
        first_pipe <= {first_pipe[LATENCY-3:0], y_valid && y_first};
        last_pipe  <= {last_pipe[LATENCY-3:0], y_valid && y_last};
        line_pipe  <= {line_pipe[7*LATENCY-15:0], y_line};
    end

    // Keep nine pairs of depth history, zero when idle. Only the newest pair
    // sees the reset itself. The older pairs are cleared by a local copy one
    // cycle later, when the newest pair is zero, so nothing of a line cut by
    // the reset meets the next line.
    reg rst_late;
    always @(posedge clk) rst_late <= rst;

    reg [36*9-1:0] history;
    always @(posedge clk) begin
        if (rst || !y_valid) history[35:0] <= 36'd0;
        else                 history[35:0] <= {y0, y1};

        if (rst_late) history[36*9-1:36] <= 0;
        else          history[36*9-1:36] <= history[36*8-1:0];
    end

    function signed [17:0] even_at(input integer pair);
        even_at = history[36*pair+35 -: 18];
    endfunction

    function signed [17:0] odd_at(input integer pair);
        odd_at = history[36*pair+17 -: 18];
    endfunction

    // take the differences around the centre pair
    reg signed [18:0] even_diff1, even_diff3, even_diff5, even_diff7;
    reg signed [18:0] odd_diff1, odd_diff3, odd_diff5, odd_diff7;
    reg signed [17:0] centre_even, centre_odd;
    always @(posedge clk) begin
        even_diff1  <= odd_at(5) - odd_at(4);
        even_diff3  <= odd_at(6) - odd_at(3);
        even_diff5  <= odd_at(7) - odd_at(2);
        even_diff7  <= odd_at(8) - odd_at(1);
        odd_diff1   <= even_at(4) - even_at(3);
        odd_diff3   <= even_at(5) - even_at(2);
        odd_diff5   <= even_at(6) - even_at(1);
        odd_diff7   <= even_at(7) - even_at(0);
        centre_even <= even_at(4);
        centre_odd  <= odd_at(4);
    end

    // tabulate 32768 plus the taps of the LSBs, and 65535 less that for -q
    wire signed [35:0] rounding [0:15];
    wire signed [35:0] rounding_negated [0:15];
    genvar lsbs;
    generate
        for (lsbs = 0; lsbs < 16; lsbs = lsbs + 1) begin : rounding_table
            localparam [35:0] SUM = 36'd32768
                + ((lsbs % 2 == 1) ? {18'd0, TAP1} : 36'd0)
                + ((lsbs / 2 % 2 == 1) ? {18'd0, TAP3} : 36'd0)
                + ((lsbs / 4 % 2 == 1) ? {18'd0, TAP5} : 36'd0)
                + ((lsbs / 8 == 1) ? {18'd0, TAP7} : 36'd0);
            assign rounding[lsbs]         = SUM;
            assign rounding_negated[lsbs] = 36'd65535 - SUM;
        end
    endgenerate

    // Weight the differences without their LSBs, so each product stays one
    // MULT18X18D. The LSBs follow the sums and pick a table value that is
    // added back when q is rounded.
    reg signed [34:0] even_tap1, even_tap3, even_tap5, even_tap7;
    reg signed [34:0] odd_tap1, odd_tap3, odd_tap5, odd_tap7;
    reg [3:0]         even_lsbs, odd_lsbs;
    always @(posedge clk) begin
        even_tap1 <= $signed(even_diff1[18:1]) * TAP1;
        even_tap3 <= $signed(even_diff3[18:1]) * TAP3;
        even_tap5 <= $signed(even_diff5[18:1]) * TAP5;
        even_tap7 <= $signed(even_diff7[18:1]) * TAP7;
        odd_tap1  <= $signed(odd_diff1[18:1]) * TAP1;
        odd_tap3  <= $signed(odd_diff3[18:1]) * TAP3;
        odd_tap5  <= $signed(odd_diff5[18:1]) * TAP5;
        odd_tap7  <= $signed(odd_diff7[18:1]) * TAP7;
        even_lsbs <= {even_diff7[0], even_diff5[0], even_diff3[0], even_diff1[0]};
        odd_lsbs  <= {odd_diff7[0], odd_diff5[0], odd_diff3[0], odd_diff1[0]};
    end

    // add the taps
    reg signed [34:0] even_inner, even_outer, odd_inner, odd_outer;
    reg [3:0]         even_lsbs_inner, odd_lsbs_inner;
    always @(posedge clk) begin
        even_inner      <= even_tap1 + even_tap3;
        even_outer      <= even_tap5 + even_tap7;
        odd_inner       <= odd_tap1 + odd_tap3;
        odd_outer       <= odd_tap5 + odd_tap7;
        even_lsbs_inner <= even_lsbs;
        odd_lsbs_inner  <= odd_lsbs;
    end

    reg signed [34:0] even_sum, odd_sum;
    reg [3:0]         even_lsbs_sum, odd_lsbs_sum;
    always @(posedge clk) begin
        even_sum      <= even_inner + even_outer;
        odd_sum       <= odd_inner + odd_outer;
        even_lsbs_sum <= even_lsbs_inner;
        odd_lsbs_sum  <= odd_lsbs_inner;
    end

    wire signed [35:0] even_rounding         = rounding[even_lsbs_sum];
    wire signed [35:0] odd_rounding          = rounding[odd_lsbs_sum];
    wire signed [35:0] even_rounding_negated = rounding_negated[even_lsbs_sum];
    wire signed [35:0] odd_rounding_negated  = rounding_negated[odd_lsbs_sum];

    // Round q = 2 * sum + LSB taps, and -q beside it, so the magnitude of qs
    // is ready for an unsigned squaring multiplier in the same cycle.
    /* verilator lint_off UNUSEDSIGNAL */
    // the low bits only feed rounding, and |qs| is below 2**18
    wire signed [35:0] even_rounded = $signed({even_sum, 1'b0}) + even_rounding;
    wire signed [35:0] odd_rounded  = $signed({odd_sum, 1'b0}) + odd_rounding;
    wire signed [35:0] even_negated = even_rounding_negated - $signed({even_sum, 1'b0});
    wire signed [35:0] odd_negated  = odd_rounding_negated - $signed({odd_sum, 1'b0});
    /* verilator lint_on UNUSEDSIGNAL */

    // take |qs|, bring the centre along
    reg [17:0]        even_quadrature, odd_quadrature;
    reg [36*3-1:0]    centre_pipe;
    reg signed [17:0] centre_even_late, centre_odd_late;
    always @(posedge clk) begin
        even_quadrature  <= even_rounded[35] ? even_negated[33:16] : even_rounded[33:16];
        odd_quadrature   <= odd_rounded[35] ? odd_negated[33:16] : odd_rounded[33:16];
        centre_pipe      <= {centre_pipe[36*2-1:0], centre_even, centre_odd};
        {centre_even_late, centre_odd_late} <= centre_pipe[36*3-1:36*2];
    end

    // square and add
    /* verilator lint_off UNUSEDSIGNAL */
    // a square of y is at most 2**34, so its top bits are dropped
    reg signed [35:0] even_real_square, odd_real_square;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [35:0]        even_quadrature_square, odd_quadrature_square;
    always @(posedge clk) begin
        even_real_square <= centre_even_late * centre_even_late;
        even_quadrature_square <= even_quadrature * even_quadrature;
        odd_real_square  <= centre_odd_late * centre_odd_late;
        odd_quadrature_square  <= odd_quadrature * odd_quadrature;
    end

    reg [35:0] even_radicand, odd_radicand;
    always @(posedge clk) begin
        even_radicand <= {1'b0, even_real_square[34:0]} + even_quadrature_square;
        odd_radicand  <= {1'b0, odd_real_square[34:0]} + odd_quadrature_square;
    end

    // take the magnitude
    wire [17:0] even_root, odd_root;
    wire [18:0] even_remainder, odd_remainder;
    isqrt_pipe #(.ROOT_BITS(18)) even_sqrt (
        .clk(clk), .radicand(even_radicand), .root(even_root), .remainder(even_remainder)
    );
    isqrt_pipe #(.ROOT_BITS(18)) odd_sqrt (
        .clk(clk), .radicand(odd_radicand), .root(odd_root), .remainder(odd_remainder)
    );

    // round the magnitude, zero it outside the line
    reg [17:0] even_magnitude, odd_magnitude, odd_magnitude_last;
    always @(posedge clk)
        if (!valid_pipe[29]) begin
            even_magnitude     <= 0;
            odd_magnitude      <= 0;
            odd_magnitude_last <= 0;
        end else begin
            even_magnitude     <= even_root + {17'd0, even_remainder > {1'b0, even_root}};
            odd_magnitude      <= odd_root + {17'd0, odd_remainder > {1'b0, odd_root}};
            odd_magnitude_last <= odd_magnitude;
        end

    // low-pass and decimate, keeping the sum unscaled
    reg [18:0] outer_sum;
    reg [18:0] centre_twice;
    reg [19:0] decimated;
    always @(posedge clk) begin
        outer_sum    <= {1'b0, odd_magnitude_last} + {1'b0, odd_magnitude};
        centre_twice <= {even_magnitude, 1'b0};
        decimated    <= {1'b0, outer_sum} + {1'b0, centre_twice};
    end

    // Round once and scale by 8 << out_shift, which brings e back to the
    // pixel unit of S/2, then saturate.
    reg [3:0]  shift;
    reg [17:0] bias;
    /* verilator lint_off UNUSEDSIGNAL */
    // the three low bits are dropped by the fixed divide by eight
    reg [20:0] biased;
    /* verilator lint_on UNUSEDSIGNAL */
    always @(posedge clk) begin
        shift  <= out_shift;
        bias   <= 18'd4 << out_shift;
        biased <= {1'b0, decimated} + {3'd0, bias};
    end

    wire [17:0] shifted = biased[20:3] >> shift;
    always @(posedge clk) begin
        p_valid <= !rst && valid_pipe[LATENCY-2];
        p_first <= first_pipe[LATENCY-2];
        p_last  <= last_pipe[LATENCY-2];
        p_line  <= line_pipe[7*LATENCY-8:7*LATENCY-14];
        p_data  <= (shifted[17:16] != 2'd0) ? 16'hFFFF : shifted[15:0];
    end
endmodule
