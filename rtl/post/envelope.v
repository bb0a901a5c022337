// Envelope and decimation
module envelope (
    input  wire               clk,
    input  wire               rst,
    input  wire [3:0]         out_shift,
    input  wire               y_valid,
    input  wire               y_first,
    input  wire               y_last,
    input  wire [6:0]         y_line,
    input  wire signed [16:0] y0,
    input  wire signed [16:0] y1,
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

    reg [34*9-1:0] history;
    always @(posedge clk) begin
        if (rst || !y_valid) history[33:0] <= 34'd0;
        else                 history[33:0] <= {y0, y1};

        if (rst_late) history[34*9-1:34] <= 0;
        else          history[34*9-1:34] <= history[34*8-1:0];
    end

    function signed [16:0] even_at(input integer pair);
        even_at = history[34*pair+33 -: 17];
    endfunction

    function signed [16:0] odd_at(input integer pair);
        odd_at = history[34*pair+16 -: 17];
    endfunction

    // take the differences around the centre pair
    reg signed [17:0] even_diff1, even_diff3, even_diff5, even_diff7;
    reg signed [17:0] odd_diff1, odd_diff3, odd_diff5, odd_diff7;
    reg signed [16:0] centre_even, centre_odd;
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

    // weight the differences
    reg signed [34:0] even_tap1, even_tap3, even_tap5, even_tap7;
    reg signed [34:0] odd_tap1, odd_tap3, odd_tap5, odd_tap7;
    always @(posedge clk) begin
        even_tap1 <= even_diff1 * TAP1;
        even_tap3 <= even_diff3 * TAP3;
        even_tap5 <= even_diff5 * TAP5;
        even_tap7 <= even_diff7 * TAP7;
        odd_tap1  <= odd_diff1 * TAP1;
        odd_tap3  <= odd_diff3 * TAP3;
        odd_tap5  <= odd_diff5 * TAP5;
        odd_tap7  <= odd_diff7 * TAP7;
    end

    // add the taps
    reg signed [34:0] even_inner, even_outer, odd_inner, odd_outer;
    always @(posedge clk) begin
        even_inner <= even_tap1 + even_tap3;
        even_outer <= even_tap5 + even_tap7;
        odd_inner  <= odd_tap1 + odd_tap3;
        odd_outer  <= odd_tap5 + odd_tap7;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    // the quadrature sum needs 35 bits, and its low bits only feed rounding
    reg signed [34:0] even_sum, odd_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    always @(posedge clk) begin
        even_sum <= even_inner + even_outer;
        odd_sum  <= odd_inner + odd_outer;
    end

    // round the quadrature signal, bring the centre along
    reg signed [17:0] even_quadrature, odd_quadrature;
    reg [34*3-1:0]    centre_pipe;
    reg signed [16:0] centre_even_late, centre_odd_late;
    always @(posedge clk) begin
        even_quadrature        <= even_sum[33:16] + {17'd0, even_sum[15]};
        odd_quadrature         <= odd_sum[33:16] + {17'd0, odd_sum[15]};
        centre_pipe      <= {centre_pipe[34*2-1:0], centre_even, centre_odd};
        {centre_even_late, centre_odd_late} <= centre_pipe[34*3-1:34*2];
    end

    // square and add
    /* verilator lint_off UNUSEDSIGNAL */
    // squares are never negative, so their sign bits are dropped
    reg signed [35:0] even_real_square, even_quadrature_square, odd_real_square, odd_quadrature_square;
    /* verilator lint_on UNUSEDSIGNAL */
    always @(posedge clk) begin
        even_real_square <= centre_even_late * centre_even_late;
        even_quadrature_square <= even_quadrature * even_quadrature;
        odd_real_square  <= centre_odd_late * centre_odd_late;
        odd_quadrature_square  <= odd_quadrature * odd_quadrature;
    end

    reg [35:0] even_radicand, odd_radicand;
    always @(posedge clk) begin
        even_radicand <= {1'b0, even_real_square[34:0]} + {1'b0, even_quadrature_square[34:0]};
        odd_radicand  <= {1'b0, odd_real_square[34:0]} + {1'b0, odd_quadrature_square[34:0]};
    end

    // take the magnitude
    wire [17:0] even_root, odd_root;
    isqrt_pipe #(.ROOT_BITS(18)) even_sqrt (.clk(clk), .radicand(even_radicand), .root(even_root));
    isqrt_pipe #(.ROOT_BITS(18)) odd_sqrt  (.clk(clk), .radicand(odd_radicand),  .root(odd_root));

    // zero the magnitude outside the line
    reg [17:0] even_magnitude, odd_magnitude, odd_magnitude_last;
    always @(posedge clk)
        if (!valid_pipe[29]) begin
            even_magnitude     <= 0;
            odd_magnitude      <= 0;
            odd_magnitude_last <= 0;
        end else begin
            even_magnitude     <= even_root;
            odd_magnitude      <= odd_root;
            odd_magnitude_last <= odd_magnitude;
        end

    // low-pass and decimate
    reg [18:0] outer_sum;
    reg [18:0] centre_twice;
    reg [17:0] decimated;
    /* verilator lint_off UNUSEDSIGNAL */
    // the two low bits are dropped by the divide by four
    wire [19:0] decimated_sum = {1'b0, outer_sum} + {1'b0, centre_twice} + 20'd2;
    /* verilator lint_on UNUSEDSIGNAL */
    always @(posedge clk) begin
        outer_sum    <= {1'b0, odd_magnitude_last} + {1'b0, odd_magnitude};
        centre_twice <= {even_magnitude, 1'b0};
        decimated    <= decimated_sum[19:2];
    end

    // round, shift and saturate
    reg [3:0]  shift;
    reg [18:0] bias;
    reg [18:0] biased;
    always @(posedge clk) begin
        shift  <= out_shift;
        bias   <= (out_shift == 4'd0) ? 19'd0 : (19'd1 << (out_shift - 4'd1));
        biased <= {1'b0, decimated} + bias;
    end

    wire [18:0] shifted = biased >> shift;
    always @(posedge clk) begin
        p_valid <= !rst && valid_pipe[LATENCY-2];
        p_first <= first_pipe[LATENCY-2];
        p_last  <= last_pipe[LATENCY-2];
        p_line  <= line_pipe[7*LATENCY-8:7*LATENCY-14];
        p_data  <= (shifted[18:16] != 3'd0) ? 16'hFFFF : shifted[15:0];
    end
endmodule
