// Window, envelope and framer chain testbench
`timescale 1ns / 1ps
module tb_post_chain;
    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg         rst = 1'b1, start = 1'b0;
    reg  [3:0]  window = 4'd7, out_shift = 4'd0;
    reg         px_valid = 1'b0, px_first = 1'b0, px_last = 1'b0;
    reg  [6:0]  px_line = 7'd0;
    reg  [17:0] px_s0 = 0, px_s1 = 0;
    reg  [28:0] px_q0 = 0, px_q1 = 0;
    reg  [6:0]  px_n0 = 0, px_n1 = 0;

    wire               y_valid, y_first, y_last;
    wire [6:0]         y_line;
    wire signed [17:0] y0, y1;
    wire               p_valid, p_first, p_last;
    wire [6:0]         p_line;
    wire [15:0]        p_data;
    wire               lost_taken, frm_valid, done;
    wire [1:0]         frm_tag;
    wire [31:0]        frm_data;

    cf_window window_unit (
        .clk(clk), .rst(rst), .window(window),
        .px_valid(px_valid), .px_first(px_first), .px_last(px_last), .px_line(px_line),
        .px_s0(px_s0), .px_s1(px_s1), .px_q0(px_q0), .px_q1(px_q1), .px_n0(px_n0), .px_n1(px_n1),
        .y_valid(y_valid), .y_first(y_first), .y_last(y_last), .y_line(y_line), .y0(y0), .y1(y1)
    );

    envelope envelope_unit (
        .clk(clk), .rst(rst), .out_shift(out_shift),
        .y_valid(y_valid), .y_first(y_first), .y_last(y_last), .y_line(y_line), .y0(y0), .y1(y1),
        .p_valid(p_valid), .p_first(p_first), .p_last(p_last), .p_line(p_line), .p_data(p_data)
    );

    framer framer_unit (
        .clk(clk), .rst(rst), .start(start),
        .hdr_lambda(2'd1), .hdr_type(2'd0), .hdr_flags(8'h00), .hdr_seq(16'h1234),
        .hdr_pulse(32'hCAFE0001), .hdr_ns(8'h42), .hdr_phase(3'd3), .hdr_offset(-16'sd32),
        .hdr_time(32'h00ABCDEF), .hdr_sat(16'd7), .hdr_parity(16'd9),
        .zero_payload(1'b0), .lost_pending(1'b0), .lost_taken(lost_taken),
        .p_valid(p_valid), .p_data(p_data), .raw_valid(1'b0), .raw_data(32'd0),
        .frm_valid(frm_valid), .frm_tag(frm_tag), .frm_data(frm_data), .frm_ready(1'b1),
        .done(done)
    );

    reg [1023:0] in_name, out_name;
    integer in_file, out_file, cycle, fields;
    reg [31:0] row_rst, row_window, row_valid, row_first, row_last, row_line, row_s0, row_s1, row_q0, row_q1, row_n0, row_n1;
    reg [31:0] row_start, row_shift;

    // log frame words and pulses
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (frm_valid)  $fdisplay(out_file, "W %0d %0d %0d 1", cycle, frm_tag, frm_data);
        if (done)       $fdisplay(out_file, "D %0d", cycle);
        if (lost_taken) $fdisplay(out_file, "L %0d", cycle);
    end

    // drive one input row a cycle
    initial begin
        if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("out=%s", out_name)) begin
            $display("ERROR: +in and +out are required");
            $finish;
        end
        in_file  = $fopen(in_name, "r");
        out_file = $fopen(out_name, "w");
        if (in_file == 0 || out_file == 0) begin
            $display("ERROR: cannot open the case files");
            $finish;
        end
        cycle = 0;
        fields = 14;
        while (fields == 14) begin
            fields = $fscanf(in_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", row_rst, row_window,
                             row_valid, row_first, row_last, row_line, row_s0, row_s1, row_q0, row_q1, row_n0, row_n1,
                             row_start, row_shift);
            if (fields == 14) begin
                @(negedge clk);
                rst       = row_rst[0];
                window    = row_window[3:0];
                px_valid  = row_valid[0];
                px_first  = row_first[0];
                px_last   = row_last[0];
                px_line   = row_line[6:0];
                px_s0     = row_s0[17:0];
                px_s1     = row_s1[17:0];
                px_q0     = row_q0[28:0];
                px_q1     = row_q1[28:0];
                px_n0     = row_n0[6:0];
                px_n1     = row_n1[6:0];
                start     = row_start[0];
                out_shift = row_shift[3:0];
            end else if (fields != -1) begin
                $display("ERROR: unparsed input row after cycle %0d", cycle);
                $finish;
            end
        end
        @(negedge clk);
        $fdisplay(out_file, "END %0d", cycle);
        $fclose(out_file);
        $finish;
    end
endmodule
