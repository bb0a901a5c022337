// Framer testbench
`timescale 1ns / 1ps
module tb_framer;
    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg         rst = 1'b1, start = 1'b0;
    reg  [1:0]  hdr_lambda = 0, hdr_type = 0;
    reg  [7:0]  hdr_flags = 0, hdr_ns = 0;
    reg  [15:0] hdr_seq = 0, hdr_offset = 0, hdr_sat = 0, hdr_parity = 0;
    reg  [31:0] hdr_pulse = 0, hdr_time = 0;
    reg  [2:0]  hdr_phase = 0;
    reg         zero_payload = 1'b0, lost_pending = 1'b0;
    reg         p_valid = 1'b0, raw_valid = 1'b0, frm_ready = 1'b1;
    reg  [15:0] p_data = 0;
    reg  [31:0] raw_data = 0;
    wire        lost_taken, frm_valid, done;
    wire [1:0]  frm_tag;
    wire [31:0] frm_data;

    framer dut (
        .clk(clk), .rst(rst), .start(start),
        .hdr_lambda(hdr_lambda), .hdr_type(hdr_type), .hdr_flags(hdr_flags), .hdr_seq(hdr_seq),
        .hdr_pulse(hdr_pulse), .hdr_ns(hdr_ns), .hdr_phase(hdr_phase), .hdr_offset(hdr_offset),
        .hdr_time(hdr_time), .hdr_sat(hdr_sat), .hdr_parity(hdr_parity),
        .zero_payload(zero_payload), .lost_pending(lost_pending), .lost_taken(lost_taken),
        .p_valid(p_valid), .p_data(p_data), .raw_valid(raw_valid), .raw_data(raw_data),
        .frm_valid(frm_valid), .frm_tag(frm_tag), .frm_data(frm_data), .frm_ready(frm_ready),
        .done(done)
    );

    // frame headers, one line each
    reg [31:0] header_lambda [0:63];
    reg [31:0] header_type [0:63];
    reg [31:0] header_flags [0:63];
    reg [31:0] header_seq [0:63];
    reg [31:0] header_pulse [0:63];
    reg [31:0] header_ns [0:63];
    reg [31:0] header_phase [0:63];
    reg [31:0] header_offset [0:63];
    reg [31:0] header_time [0:63];
    reg [31:0] header_sat [0:63];
    reg [31:0] header_parity [0:63];
    reg [31:0] header_zero [0:63];

    reg [1023:0] in_name, out_name, header_name;
    integer in_file, out_file, header_file, cycle, fields, frames;
    reg [31:0] row_rst, row_start, row_frame, row_lost, row_pvalid, row_pdata, row_rvalid, row_rdata, row_ready;

    // log words, done and lost_taken
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (frm_valid)  $fdisplay(out_file, "W %0d %0d %0d %0d", cycle, frm_tag, frm_data, frm_ready);
        if (done)       $fdisplay(out_file, "D %0d", cycle);
        if (lost_taken) $fdisplay(out_file, "L %0d", cycle);
    end

    initial begin
        if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("out=%s", out_name) ||
            !$value$plusargs("headers=%s", header_name)) begin
            $display("ERROR: +in, +out and +headers are required");
            $finish;
        end
        in_file     = $fopen(in_name, "r");
        out_file    = $fopen(out_name, "w");
        header_file = $fopen(header_name, "r");
        if (in_file == 0 || out_file == 0 || header_file == 0) begin
            $display("ERROR: cannot open the case files");
            $finish;
        end

        // read the headers
        frames = 0;
        fields = 12;
        while (fields == 12 && frames < 64) begin
            fields = $fscanf(header_file, "%h %h %h %h %h %h %h %h %h %h %h %h\n",
                             header_lambda[frames], header_type[frames], header_flags[frames], header_seq[frames],
                             header_pulse[frames], header_ns[frames], header_phase[frames], header_offset[frames],
                             header_time[frames], header_sat[frames], header_parity[frames], header_zero[frames]);
            if (fields == 12) frames = frames + 1;
            else if (fields != -1) begin
                $display("ERROR: unparsed header line %0d", frames);
                $finish;
            end
        end

        // drive one input row a cycle
        cycle = 0;
        fields = 9;
        while (fields == 9) begin
            fields = $fscanf(in_file, "%h %h %h %h %h %h %h %h %h\n", row_rst, row_start, row_frame, row_lost,
                             row_pvalid, row_pdata, row_rvalid, row_rdata, row_ready);
            if (fields == 9) begin
                @(negedge clk);
                rst          = row_rst[0];
                start        = row_start[0];
                hdr_lambda   = header_lambda[row_frame][1:0];
                hdr_type     = header_type[row_frame][1:0];
                hdr_flags    = header_flags[row_frame][7:0];
                hdr_seq      = header_seq[row_frame][15:0];
                hdr_pulse    = header_pulse[row_frame];
                hdr_ns       = header_ns[row_frame][7:0];
                hdr_phase    = header_phase[row_frame][2:0];
                hdr_offset   = header_offset[row_frame][15:0];
                hdr_time     = header_time[row_frame];
                hdr_sat      = header_sat[row_frame][15:0];
                hdr_parity   = header_parity[row_frame][15:0];
                zero_payload = header_zero[row_frame][0];
                lost_pending = row_lost[0];
                p_valid      = row_pvalid[0];
                p_data       = row_pdata[15:0];
                raw_valid    = row_rvalid[0];
                raw_data     = row_rdata;
                frm_ready    = row_ready[0];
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
