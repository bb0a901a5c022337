// Envelope testbench
`timescale 1ns / 1ps
module tb_envelope;
    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg        rst = 1'b1;
    reg [3:0]  out_shift = 4'd0;
    reg        y_valid = 1'b0, y_first = 1'b0, y_last = 1'b0;
    reg [6:0]  y_line = 7'd0;
    reg [17:0] y0 = 0, y1 = 0;
    wire       p_valid, p_first, p_last;
    wire [6:0] p_line;
    wire [15:0] p_data;

    envelope dut (
        .clk(clk), .rst(rst), .out_shift(out_shift),
        .y_valid(y_valid), .y_first(y_first), .y_last(y_last), .y_line(y_line), .y0(y0), .y1(y1),
        .p_valid(p_valid), .p_first(p_first), .p_last(p_last), .p_line(p_line), .p_data(p_data)
    );

    reg [1023:0] in_name, out_name;
    integer in_file, out_file, cycle, fields;
    reg [31:0] row_rst, row_shift, row_valid, row_first, row_last, row_line, row_y0, row_y1;

    // log every output pixel
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (p_valid)
            $fdisplay(out_file, "%0d %0d %0d %0d %0d", cycle, p_first, p_last, p_line, p_data);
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
        fields = 8;
        while (fields == 8) begin
            fields = $fscanf(in_file, "%h %h %h %h %h %h %h %h\n", row_rst, row_shift, row_valid, row_first,
                             row_last, row_line, row_y0, row_y1);
            if (fields == 8) begin
                @(negedge clk);
                rst       = row_rst[0];
                out_shift = row_shift[3:0];
                y_valid   = row_valid[0];
                y_first   = row_first[0];
                y_last    = row_last[0];
                y_line    = row_line[6:0];
                y0        = row_y0[17:0];
                y1        = row_y1[17:0];
            end else if (fields != -1) begin
                $display("ERROR: unparsed input row after cycle %0d", cycle);
                $finish;
            end
        end
        @(negedge clk);
        y_valid = 1'b0;
        repeat (64) @(negedge clk);
        $fdisplay(out_file, "END %0d", cycle);
        $fclose(out_file);
        $finish;
    end
endmodule
