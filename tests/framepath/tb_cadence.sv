// Row source cadence against the engine
`timescale 1ns / 1ps
module tb_cadence;
    logic clk = 1'b0;
    always #5.556 clk = ~clk;

    localparam int FRAMES = 2;
    localparam int PERIOD = 45000;

    logic rst = 1'b1;
    logic start = 1'b0;

    // engine, coherence window and envelope with empty trace banks
    wire               px_valid, px_first, px_last;
    wire [6:0]         px_line;
    wire signed [17:0] px_s0, px_s1;
    wire [28:0]        px_q0, px_q1;
    wire [6:0]         px_n0, px_n1;
    wire               y_valid, y_first, y_last;
    wire [6:0]         y_line;
    wire signed [16:0] y0, y1;
    wire               engine_valid, model_valid;
    wire [15:0]        engine_data, model_data;

    /* verilator lint_off PINCONNECTEMPTY */
    beamformer engine (
        .clk(clk), .rst(rst), .start(start), .raw(1'b0), .buf_sel(1'b0), .mask(64'd0),
        .pitch(19'd255335), .offset(-13'sd14), .busy(), .done(),
        .rd_buf(), .rd_addr(), .rd_data({64 * 36{1'b0}}),
        .px_valid(px_valid), .px_first(px_first), .px_last(px_last), .px_line(px_line),
        .px_s0(px_s0), .px_s1(px_s1), .px_q0(px_q0), .px_q1(px_q1), .px_n0(px_n0),
        .px_n1(px_n1), .raw_valid(), .raw_data()
    );

    cf_window coherence (
        .clk(clk), .rst(rst), .window(4'd7),
        .px_valid(px_valid), .px_first(px_first), .px_last(px_last), .px_line(px_line),
        .px_s0(px_s0), .px_s1(px_s1), .px_q0(px_q0), .px_q1(px_q1), .px_n0(px_n0),
        .px_n1(px_n1),
        .y_valid(y_valid), .y_first(y_first), .y_last(y_last), .y_line(y_line),
        .y0(y0), .y1(y1)
    );

    envelope detector (
        .clk(clk), .rst(rst), .out_shift(4'd0),
        .y_valid(y_valid), .y_first(y_first), .y_last(y_last), .y_line(y_line),
        .y0(y0), .y1(y1),
        .p_valid(engine_valid), .p_first(), .p_last(), .p_line(), .p_data(engine_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    row_source rows (.clk(clk), .start(start), .number(0), .p_valid(model_valid), .p_data(model_data));

    // one framer behind each source, both always ready
    wire        engine_frm_valid, model_frm_valid, engine_done, model_done;
    wire [1:0]  engine_frm_tag, model_frm_tag;
    wire [31:0] engine_frm_data, model_frm_data;

    /* verilator lint_off PINCONNECTEMPTY */
    framer engine_framer (
        .clk(clk), .rst(rst), .start(start),
        .hdr_lambda(2'd0), .hdr_type(2'd0), .hdr_flags(8'd0), .hdr_seq(16'd0), .hdr_pulse(32'd0),
        .hdr_ns(8'd0), .hdr_phase(3'd0), .hdr_offset(16'd0), .hdr_time(32'd0), .hdr_sat(16'd0),
        .hdr_parity(16'd0), .zero_payload(1'b0), .lost_pending(1'b0), .lost_taken(),
        .p_valid(engine_valid), .p_data(engine_data), .raw_valid(1'b0), .raw_data(32'd0),
        .frm_valid(engine_frm_valid), .frm_tag(engine_frm_tag), .frm_data(engine_frm_data),
        .frm_ready(1'b1), .done(engine_done)
    );

    framer model_framer (
        .clk(clk), .rst(rst), .start(start),
        .hdr_lambda(2'd0), .hdr_type(2'd0), .hdr_flags(8'd0), .hdr_seq(16'd0), .hdr_pulse(32'd0),
        .hdr_ns(8'd0), .hdr_phase(3'd0), .hdr_offset(16'd0), .hdr_time(32'd0), .hdr_sat(16'd0),
        .hdr_parity(16'd0), .zero_payload(1'b0), .lost_pending(1'b0), .lost_taken(),
        .p_valid(model_valid), .p_data(model_data), .raw_valid(1'b0), .raw_data(32'd0),
        .frm_valid(model_frm_valid), .frm_tag(model_frm_tag), .frm_data(model_frm_data),
        .frm_ready(1'b1), .done(model_done)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // compare the two streams cycle by cycle
    int cycle = 0;
    int started = -1;
    int first_row = -1;
    int rows_engine = 0, rows_model = 0, words_engine = 0, words_model = 0;
    int differences = 0;

    always @(posedge clk) begin
        cycle++;
        if (start) started = cycle;
        if (engine_valid) begin
            rows_engine++;
            if (first_row < 0) first_row = cycle - started;
        end
        if (model_valid) rows_model++;
        if (engine_frm_valid) words_engine++;
        if (model_frm_valid) words_model++;
        if (engine_valid != model_valid || engine_frm_valid != model_frm_valid
            || engine_frm_tag != model_frm_tag || engine_done != model_done) begin
            differences++;
            if (differences <= 10)
                $display("cadence: cycle %0d after the start: row %0d/%0d, word %0d/%0d, tag %0d/%0d, done %0d/%0d (engine/model)",
                         cycle - started, engine_valid, model_valid, engine_frm_valid, model_frm_valid,
                         engine_frm_tag, model_frm_tag, engine_done, model_done);
        end
    end

    initial begin
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        for (int f = 0; f < FRAMES; f++) begin
            repeat (4) @(posedge clk);
            start <= 1'b1;
            @(posedge clk);
            start <= 1'b0;
            $display("cadence: frame %0d started", f);
            repeat (PERIOD - 5) @(posedge clk);
            $display("cadence: frame %0d, first engine row %0d cycles after the start", f, first_row);
            first_row = -1;
        end
        $display("cadence: %0d rows and %0d framer words from the engine, %0d and %0d from the model",
                 rows_engine, words_engine, rows_model, words_model);
        if (differences == 0 && rows_engine == FRAMES * 128 * 256 && words_engine == FRAMES * 16392)
            $display("CHECK cadence PASS the row source and the engine give the same rows and framer words in every cycle");
        else
            $display("CHECK cadence FAIL %0d cycles differ", differences);
        $display("RESULT %s", differences == 0 ? "PASS" : "FAIL");
        $finish;
    end
endmodule
