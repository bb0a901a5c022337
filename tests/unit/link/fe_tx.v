// Front-end transmitter model
`timescale 1ns / 1ps
module fe_tx #(
    parameter SIDE  = 0,
    parameter QUIET = -1,
    parameter SEED  = 1
) (
    input  wire        run,
    input  wire        test_mode,
    output reg         pad_clk = 1'b0,
    output reg         pad_frame = 1'b0,
    output reg  [15:0] pad_data = 16'd0
);
    // Bits are 2.0833 ns apart. The period wanders by up to 300 ppm, every
    // lane has its own fixed skew of up to 0.3 bit and each edge jitters
    // by up to 20 ps.
    localparam real BIT_NS = 1000.0 / 480.0;

    reg  [23:0] scrambler [0:255];
    initial $readmemh("tests/cases/link/scrambler.hex", scrambler);

    // lane offsets in whole bits, set by the testbench
    integer shift [0:16];
    real    skew [0:16];
    integer k;
    initial
        for (k = 0; k < 17; k = k + 1) begin
            shift[k] = 0;
            skew[k]  = ((k * 37 + SIDE * 11) % 13 - 6) * 0.1;
        end

    // time of bit 0 of every word, by counter value
    real    word_time [0:255];
    integer word_index = 0;

    function [11:0] sample(input integer channel, input integer index);
        if (channel == QUIET) sample = 12'd200;
        else sample = (channel * 613 + index * 97 + ((index * 7919) >>> 3)) & 12'hFFF;
    endfunction

    function [23:0] mask(input integer index, input integer lane);
        reg [23:0] g;
        integer r;
        begin
            g    = scrambler[index % 256];
            r    = lane % 24;
            mask = ((g << r) | (g >> (24 - r))) ^ lane[23:0];
        end
    endfunction

    // build the 17 words of one sample
    reg [23:0] words_next [0:16];
    reg [23:0] words_now [0:16];
    reg [23:0] words_last [0:16];
    reg [15:0] parity;
    integer lane;

    task build(input integer index, input mode);
        begin
            for (lane = 0; lane < 16; lane = lane + 1) begin
                if (mode)
                    words_next[lane] = 24'hFFF000;
                else
                    words_next[lane] = {sample(32 * SIDE + 2 * lane, index), sample(32 * SIDE + 2 * lane + 1, index)}
                                       ^ mask(index, 16 * SIDE + lane);
                parity[lane] = ^words_next[lane];
            end
            words_next[16] = mode ? 24'hFFF000 : {index[7:0], parity};
        end
    endtask

    // drive each lane after its own skew and jitter
    reg [16:0] bit_value = 17'd0;
    reg        tick = 1'b0;
    genvar g;
    generate
        for (g = 0; g < 17; g = g + 1) begin : gen_drive
            integer lane_random = SEED * 131 + g;
            reg     value;
            always @(tick) begin
                value = bit_value[g];
                #(skew[g] + 0.7 + ($random(lane_random) % 21) * 0.001);
                if (g == 16) pad_frame = value;
                else         pad_data[g] = value;
            end
        end
    endgenerate

    // send bits, clock edges centred in the bits
    integer position;
    integer source;
    real    period;
    reg     mode_now = 1'b0;
    initial begin
        for (k = 0; k < 17; k = k + 1) begin
            words_last[k] = 24'd0;
            words_now[k]  = 24'd0;
        end
        build(0, 1'b0);
        forever begin
            // step to the next word at bit 0
            for (k = 0; k < 17; k = k + 1) begin
                words_last[k] = words_now[k];
                words_now[k]  = words_next[k];
            end
            word_time[word_index % 256] = $realtime;
            mode_now = test_mode;
            build(word_index + 1, mode_now);

            for (position = 0; position < 24; position = position + 1) begin
                period = BIT_NS * (1.0 + 0.0003 * $sin($realtime / 9000.0));
                for (k = 0; k < 17; k = k + 1) begin
                    source = position - shift[k];
                    if (source < 0)       bit_value[k] = words_last[k][23 - (source + 24)];
                    else if (source > 23) bit_value[k] = words_next[k][23 - (source - 24)];
                    else                  bit_value[k] = words_now[k][23 - source];
                end
                // keep counting samples while the cable is pulled
                if (run) tick = ~tick;
                #(period / 2.0);
                if (run) pad_clk = ~pad_clk;
                #(period / 2.0);
            end
            word_index = word_index + 1;
        end
    end
endmodule
