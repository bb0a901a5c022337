// Squarer testbench, every input
`timescale 1ns / 1ps
module tb_square;
    reg clk = 1'b0;

    always #5 clk = ~clk;

    reg  [11:0] value = 12'd0;
    wire [22:0] from_luts, from_dsp;

    lut_square luts (.clk(clk), .value(value), .result(from_luts));
    dsp_square dsp (.clk(clk), .value(value), .result(from_dsp));

    // The LUT squarer takes four cycles, the multiplier three
    integer step, errors, expected, input_value, lut_expected, lut_input;
    reg [11:0] history [0:3];

    initial begin
        errors = 0;
        for (step = 0; step < 4096 + 4; step = step + 1) begin
            value <= step[11:0];
            history[0] <= step[11:0];
            history[1] <= history[0];
            history[2] <= history[1];
            history[3] <= history[2];
            @(posedge clk);
            #1;
            if (step >= 3 && step < 4096 + 3) begin
                input_value = $signed(history[2]);
                expected = input_value * input_value;
                if (from_dsp !== expected[22:0]) begin
                    if (errors < 5)
                        $display("DSP square of %0d: %0d, expected %0d", input_value,
                                 from_dsp, expected);
                    errors = errors + 1;
                end
            end
            if (step >= 4) begin
                lut_input = $signed(history[3]);
                lut_expected = lut_input * lut_input;
                if (from_luts !== lut_expected[22:0]) begin
                    if (errors < 5)
                        $display("LUT square of %0d: %0d, expected %0d", lut_input,
                                 from_luts, lut_expected);
                    errors = errors + 1;
                end
            end
        end
        $display("squarers: %0d of 4096 inputs wrong", errors);
        $finish;
    end
endmodule
