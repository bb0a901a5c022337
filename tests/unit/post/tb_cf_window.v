// Coherence window testbench
`timescale 1ns / 1ps
module tb_cf_window;
    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg               rst = 1'b1;
    reg  [3:0]        window = 4'd7;
    reg               px_valid = 1'b0, px_first = 1'b0, px_last = 1'b0;
    reg  [6:0]        px_line = 7'd0;
    reg  [17:0]       px_s0 = 0, px_s1 = 0;
    reg  [28:0]       px_q0 = 0, px_q1 = 0;
    reg  [6:0]        px_n0 = 0, px_n1 = 0;
    wire              y_valid, y_first, y_last;
    wire [6:0]        y_line;
    wire signed [17:0] y0, y1;

    cf_window dut (
        .clk(clk), .rst(rst), .window(window),
        .px_valid(px_valid), .px_first(px_first), .px_last(px_last), .px_line(px_line),
        .px_s0(px_s0), .px_s1(px_s1), .px_q0(px_q0), .px_q1(px_q1), .px_n0(px_n0), .px_n1(px_n1),
        .y_valid(y_valid), .y_first(y_first), .y_last(y_last), .y_line(y_line), .y0(y0), .y1(y1)
    );

    reg [1023:0] in_name, out_name;
    integer in_file, out_file, cycle, fields;
    reg [31:0] row_rst, row_window, row_valid, row_first, row_last, row_line, row_s0, row_s1, row_q0, row_q1, row_n0, row_n1;

    // log every output pixel
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (y_valid)
            $fdisplay(out_file, "%0d %0d %0d %0d %0d %0d", cycle, y_first, y_last, y_line, y0, y1);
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
        fields = 12;
        while (fields == 12) begin
            fields = $fscanf(in_file, "%h %h %h %h %h %h %h %h %h %h %h %h\n", row_rst, row_window,
                             row_valid, row_first, row_last, row_line, row_s0, row_s1, row_q0, row_q1, row_n0, row_n1);
            if (fields == 12) begin
                @(negedge clk);
                rst      = row_rst[0];
                window   = row_window[3:0];
                px_valid = row_valid[0];
                px_first = row_first[0];
                px_last  = row_last[0];
                px_line  = row_line[6:0];
                px_s0    = row_s0[17:0];
                px_s1    = row_s1[17:0];
                px_q0    = row_q0[28:0];
                px_q1    = row_q1[28:0];
                px_n0    = row_n0[6:0];
                px_n1    = row_n1[6:0];
            end else if (fields != -1) begin
                $display("ERROR: unparsed input row after cycle %0d", cycle);
                $finish;
            end
        end
        @(negedge clk);
        px_valid = 1'b0;
        repeat (64) @(negedge clk);
        $fdisplay(out_file, "END %0d", cycle);
        $fclose(out_file);
        $finish;
    end
endmodule
