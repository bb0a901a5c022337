// Frame patterns and envelope row source
`timescale 1ns / 1ps

package frame_pattern;
    localparam int FRAME_WORDS = 16392;

    function automatic logic [31:0] payload_word(int number, int index);
        return (32'(number) * 32'h9E3779B1) ^ (32'(index) * 32'h85EBCA77) ^ 32'h5A5A0F0F;
    endfunction
endpackage

// The rows leave the envelope as the engine makes them: 256 rows a line, one
// line every 264 cycles, the first row FIRST_ROW cycles after the start. The
// 1,439 cycles are 1,284 of delay tables after the engine's frame start, two
// of settling, 69 of the first line setup, 6 to the first delay, 15 to the
// sums, 27 in the coherence window and 35 in the envelope.
module row_source #(
    parameter int FIRST_ROW   = 1439,
    parameter int LINE_CYCLES = 264,
    parameter int LINES       = 128,
    parameter int ROWS        = 256
) (
    input  logic        clk,
    input  logic        start,
    input  int          number,
    output logic        p_valid = 1'b0,
    output logic [15:0] p_data = 16'd0
);
    bit active = 1'b0;
    int elapsed = 0;
    int frame = 0;

    // move the first row to plant a cadence fault
    int first_row = FIRST_ROW;
    initial begin
        automatic int shift;
        if ($value$plusargs("row_shift=%d", shift)) first_row = FIRST_ROW + shift;
    end

    function automatic bit row_valid(int t);
        int u = t - first_row;
        return u >= 0 && u < LINES * LINE_CYCLES && (u % LINE_CYCLES) < ROWS;
    endfunction

    function automatic logic [15:0] row_pixel(int source, int t);
        int u = t - first_row;
        int word = (u / LINE_CYCLES) * (ROWS / 2) + (u % LINE_CYCLES) / 2;
        logic [31:0] pair = frame_pattern::payload_word(source, word);
        return (u % 2) == 1 ? pair[31:16] : pair[15:0];
    endfunction

    // offer the rows of the next cycle, counted from the start cycle
    always @(posedge clk)
        if (start) begin
            active  <= 1'b1;
            elapsed <= 1;
            frame   <= number;
            p_valid <= row_valid(1);
            p_data  <= row_pixel(number, 1);
        end else if (active) begin
            elapsed <= elapsed + 1;
            p_valid <= row_valid(elapsed + 1);
            p_data  <= row_pixel(frame, elapsed + 1);
            if (elapsed + 1 >= first_row + LINES * LINE_CYCLES) active <= 1'b0;
        end
endmodule
