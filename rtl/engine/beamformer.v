// Beamformer engine
module beamformer #(
    parameter LUT_SQUARES = 12,
    parameter RUN_SPACING = 264
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               start,
    input  wire               raw,
    input  wire               buf_sel,
    input  wire [63:0]        mask,
    input  wire [18:0]        pitch,
    input  wire signed [12:0] offset,
    output wire               busy,
    output reg                done,
    output wire               rd_buf,
    output wire [64*9-1:0]    rd_addr,
    input  wire [64*36-1:0]   rd_data,
    output reg                px_valid,
    output reg                px_first,
    output reg                px_last,
    output reg  [6:0]         px_line,
    output reg signed [17:0]  px_s0,
    output reg signed [17:0]  px_s1,
    output reg  [28:0]        px_q0,
    output reg  [28:0]        px_q1,
    output reg  [6:0]         px_n0,
    output reg  [6:0]         px_n1,
    output reg                raw_valid,
    output reg  [31:0]        raw_data
);
    localparam IDLE   = 3'd0;
    localparam TABLES = 3'd1;
    localparam LINES  = 3'd2;
    localparam DUMP   = 3'd3;
    localparam DRAIN  = 3'd4;

    // From d_delay to the lane sums: address, two bank cycles, two
    // interpolation cycles, three square cycles and six tree levels
    localparam LATENCY = 14;

    reg  [2:0] state;
    reg        active;
    reg        mode_raw;
    reg        buffer;
    reg        frame_start, setup_start, run_start;
    reg  [6:0] setup_line;
    reg  [6:0] run_line;
    reg  [1:0] settle;
    reg  [8:0] spacing;

    reg         dump_go;
    reg  [63:0] dump_pick;
    reg         dump_step;
    reg  [7:0]  dump_index;
    reg         dump_valid, dump_end;

    wire        frame_ready, setup_busy;
    wire        d_valid, d_first, d_last;
    wire [6:0]  d_line;
    wire [128*14-1:0] d_delay;

    assign busy   = active;
    assign rd_buf = buffer;

    // Delay generators
    delay_unit delays (
        .clk(clk), .rst(rst), .pitch(pitch), .offset(offset),
        .frame_start(frame_start), .frame_ready(frame_ready),
        .setup_start(setup_start), .setup_line(setup_line), .setup_busy(setup_busy),
        .run_start(run_start),
        .d_valid(d_valid), .d_first(d_first), .d_last(d_last), .d_line(d_line),
        .d_delay(d_delay));

    // Sequence the frame
    wire last_word = dump_pick[63] && dump_index == 8'd255;

    // The read-out counter passes a group register on its way to the read
    // address, so its marks follow one cycle behind
    always @(posedge clk) begin
        dump_valid <= dump_go;
        dump_end   <= dump_go & last_word;
        if (rst) begin
            dump_valid <= 1'b0;
            dump_end   <= 1'b0;
        end
    end

    always @(posedge clk) begin
        frame_start <= 1'b0;
        setup_start <= 1'b0;
        run_start   <= 1'b0;

        if (settle != 2'd0)
            settle <= settle - 2'd1;
        if (spacing != RUN_SPACING)
            spacing <= spacing + 9'd1;

        // Decide the ring step a cycle ahead, because its enable reaches
        // 64 flip-flops spread over the die
        dump_step <= dump_go && dump_index == 8'd254;
        if (dump_go)
            dump_index <= dump_index + 8'd1;
        if (dump_step)
            dump_pick <= {dump_pick[62:0], dump_pick[63]};

        case (state)
            IDLE:
                if (start) begin
                    active   <= 1'b1;
                    mode_raw <= raw;
                    buffer   <= buf_sel;
                    if (raw) begin
                        dump_go <= 1'b1;
                        state   <= DUMP;
                    end else begin
                        frame_start <= 1'b1;
                        settle      <= 2'd2;
                        state       <= TABLES;
                    end
                end

            TABLES:
                if (settle == 2'd0 && frame_ready) begin
                    setup_start <= 1'b1;
                    setup_line  <= 7'd0;
                    run_line    <= 7'd0;
                    settle      <= 2'd2;
                    spacing     <= RUN_SPACING;
                    state       <= LINES;
                end

            LINES:
                if (settle == 2'd0 && !setup_busy && spacing == RUN_SPACING) begin
                    run_start <= 1'b1;
                    spacing   <= 9'd1;
                    run_line  <= run_line + 7'd1;
                    if (run_line == 7'd127) begin
                        state <= DRAIN;
                    end else begin
                        setup_start <= 1'b1;
                        setup_line  <= run_line + 7'd1;
                        settle      <= 2'd2;
                    end
                end

            DUMP:
                if (last_word) begin
                    dump_go <= 1'b0;
                    state   <= DRAIN;
                end

            default:
                if (done) begin
                    active <= 1'b0;
                    state  <= IDLE;
                end
        endcase

        if (rst) begin
            state        <= IDLE;
            active       <= 1'b0;
            dump_go      <= 1'b0;
            dump_pick    <= 64'd1;
            dump_step    <= 1'b0;
            dump_index   <= 8'd0;
            frame_start  <= 1'b0;
            setup_start  <= 1'b0;
            run_start    <= 1'b0;
            settle       <= 2'd0;
        end
    end

    // Copy the read-out controls once for every eight slices. The element
    // is a one-hot ring, so every slice takes its own bit without a compare.
    // Outside a read-out the ring points at element 0 and the index is zero,
    // because a reset puts them there and the last word wraps them back.
    wire [7:0]     group_mode;
    wire [63:0]    group_pick;
    wire [8*8-1:0] group_index;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : group
            slice_controls controls (
                .clk(clk),
                .mode_in(mode_raw), .pick_in(dump_pick[8*g +: 8]), .index_in(dump_index),
                .mode(group_mode[g]), .pick(group_pick[8*g +: 8]),
                .index(group_index[8*g +: 8]));
        end
    endgenerate

    // Element slices
    wire [64*12-1:0] samples0, samples1;
    wire [63:0]      blanks0, blanks1;

    genvar e;
    generate
        for (e = 0; e < 64; e = e + 1) begin : element
            engine_element slice (
                .clk(clk),
                .delay0(d_delay[(2*e)*14 +: 14]),
                .delay1(d_delay[(2*e+1)*14 +: 14]),
                .masked(mask[e]),
                .raw_mode(group_mode[e/8]),
                .raw_pick(group_pick[e]),
                .raw_index(group_index[8*(e/8) +: 8]),
                .address(rd_addr[e*9 +: 9]),
                .word(rd_data[e*36 +: 36]),
                .sample0(samples0[e*12 +: 12]),
                .sample1(samples1[e*12 +: 12]),
                .blank0(blanks0[e]),
                .blank1(blanks1[e]));
        end
    endgenerate

    // Lane sums
    wire signed [17:0] sum0, sum1;
    wire [28:0]        square_sum0, square_sum1;
    wire [6:0]         count0, count1;

    lane_sums #(.LUT_SQUARES(LUT_SQUARES)) lane0 (
        .clk(clk), .samples(samples0), .blanks(blanks0),
        .sum(sum0), .square_sum(square_sum0), .count(count0));
    lane_sums #(.LUT_SQUARES(LUT_SQUARES)) lane1 (
        .clk(clk), .samples(samples1), .blanks(blanks1),
        .sum(sum1), .square_sum(square_sum1), .count(count1));

    // Carry the marks alongside
    wire               word_valid = d_valid | dump_valid;
    wire               frame_end  = (d_valid & d_last & d_line == 7'd127) | dump_end;
    reg [LATENCY-1:0]  valid_marks;
    reg [10*LATENCY-1:0] line_marks;

    always @(posedge clk) begin
        valid_marks <= {valid_marks[LATENCY-2:0], word_valid};
        line_marks  <= {line_marks[10*(LATENCY-1)-1:0], frame_end, d_first, d_last, d_line};
        if (rst)
            valid_marks <= {LATENCY{1'b0}};
    end

    wire       tail_valid = valid_marks[LATENCY-1];
    wire [9:0] tail       = line_marks[10*(LATENCY-1) +: 10];

    // Drive the outputs
    reg ending;

    always @(posedge clk) begin
        px_valid  <= tail_valid & ~mode_raw;
        px_first  <= tail[8];
        px_last   <= tail[7];
        px_line   <= tail[6:0];
        px_s0     <= sum0;
        px_s1     <= sum1;
        px_q0     <= square_sum0;
        px_q1     <= square_sum1;
        px_n0     <= count0;
        px_n1     <= count1;
        raw_valid <= tail_valid & mode_raw;
        raw_data  <= {{4{sum1[11]}}, sum1[11:0], {4{sum0[11]}}, sum0[11:0]};
        ending    <= tail_valid & tail[9];
        done      <= ending;
        if (rst) begin
            px_valid  <= 1'b0;
            raw_valid <= 1'b0;
            ending    <= 1'b0;
            done      <= 1'b0;
        end
    end
endmodule

// Read-out controls of one group of slices
(* keep_hierarchy *)
module slice_controls (
    input  wire       clk,
    input  wire       mode_in,
    input  wire [7:0] pick_in,
    input  wire [7:0] index_in,
    output reg        mode,
    output reg  [7:0] pick,
    output reg  [7:0] index
);
    always @(posedge clk) begin
        mode  <= mode_in;
        pick  <= pick_in;
        index <= index_in;
    end
endmodule
