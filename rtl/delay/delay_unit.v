// Delay unit
module delay_unit (
    input  wire               clk,
    input  wire               rst,
    input  wire [18:0]        pitch,
    input  wire signed [12:0] offset,
    input  wire               frame_start,
    output wire               frame_ready,
    input  wire               setup_start,
    input  wire [6:0]         setup_line,
    output wire               setup_busy,
    input  wire               run_start,
    output reg                d_valid,
    output reg                d_first,
    output reg                d_last,
    output reg  [6:0]         d_line,
    output reg  [128*14-1:0]  d_delay
);
    reg [18:0] pitch_q;
    reg [12:0] offset_q;
    reg [2:0]  prelude;
    reg [9:0]  entry_step;
    reg        root_step;
    reg        building;
    reg [6:0]  build_index;
    reg        ready_q;
    reg        table_done;
    reg        ring_clear;

    // Latch the frame settings
    always @(posedge clk)
        if (frame_start) begin
            pitch_q  <= pitch;
            offset_q <= offset;
        end

    // Square the pitch in one multiplier
    wire [17:0] pitch_half = pitch_q[18:1];
    reg  [35:0] half_square;
    reg  [37:0] pitch_square;

    always @(posedge clk) begin
        half_square  <= pitch_half * pitch_half;
        pitch_square <= {half_square, 2'b00} + (pitch_q[0] ? {18'd0, pitch_half, 2'b01} : 38'd0);
    end

    // Accumulate (n P)^2 with the rounding constant
    reg  [51:0] square_sum;
    reg  [45:0] square_step;
    wire [23:0] lateral_even = square_sum[51:28];
    wire [23:0] lateral_odd  = {lateral_even[23:6] + 18'd1, lateral_even[5:0]};

    // Sequence the start table. The steps are one-hot flip-flops, so every
    // enable of the table arithmetic comes straight from a register.
    // build_index holds for the ten steps of an entry.
    wire table_end = entry_step[8] && build_index == 7'd127;

    always @(posedge clk)
        table_done <= !rst && !frame_start && !ring_clear && table_end;

    // Clear the step ring from one register
    // A reset or a frame start reaches the ring a cycle late, so the ring's
    // reset never sees the far reset net or any logic. The one extra step
    // only rewrites table state that the next frame start rebuilds, and the
    // ring is already empty when the prelude starts it again.
    always @(posedge clk)
        ring_clear <= rst || frame_start || table_end;

    always @(posedge clk)
        if (ring_clear) entry_step <= 10'd0;
        else            entry_step <= {entry_step[8:0], entry_step[9] || prelude[2]};

    always @(posedge clk) begin
        if (rst) begin
            prelude    <= 3'd0;
            root_step  <= 1'b0;
            building   <= 1'b0;
            ready_q    <= 1'b0;
        end else if (frame_start) begin
            prelude    <= 3'b001;
            root_step  <= 1'b0;
            building   <= 1'b1;
            ready_q    <= 1'b0;
        end else begin
            prelude   <= {prelude[1:0], 1'b0};
            root_step <= |entry_step[7:0];
            if (table_done) begin
                building <= 1'b0;
                ready_q  <= 1'b1;
            end
        end
    end

    // Accumulate the squares of the entries
    always @(posedge clk) begin
        if (prelude[2]) begin
            square_sum  <= 52'd1 << 27;
            square_step <= {8'd0, pitch_square};
            build_index <= 7'd0;
        end else begin
            if (entry_step[0]) begin
                square_sum  <= square_sum + {6'd0, square_step};
                square_step <= square_step + {7'd0, pitch_square, 1'b0};
            end
            if (entry_step[9])
                build_index <= build_index + 7'd1;
        end
    end

    assign frame_ready = ready_q;

    // Find the start section of each phase
    wire [45:0] table_entry;

    genvar phase;
    generate
        for (phase = 0; phase < 2; phase = phase + 1) begin : start_root
            wire [23:0] lateral = (phase == 0) ? lateral_even : lateral_odd;
            reg  [15:0] radicand;
            // The odd phase keeps only bits 7 and 6 of its low bits in the table
            /* verilator lint_off UNUSEDSIGNAL */
            reg  [7:0]  low;
            /* verilator lint_on UNUSEDSIGNAL */
            reg  [8:0]  remainder;
            reg  [7:0]  root;

            wire [10:0] shifted = {remainder, radicand[15:14]};
            // Bits 10 and 9 of a fitting trial are always zero
            /* verilator lint_off UNUSEDSIGNAL */
            wire [11:0] trial   = {1'b0, shifted} - {2'b00, root, 2'b01};
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk)
                if (entry_step[0]) begin
                    radicand  <= lateral[23:8];
                    low       <= lateral[7:0];
                    remainder <= 9'd0;
                    root      <= 8'd0;
                end else if (root_step) begin
                    radicand <= {radicand[13:0], 2'b00};
                    if (!trial[11]) begin
                        remainder <= trial[8:0];
                        root      <= {root[6:0], 1'b1};
                    end else begin
                        remainder <= shifted[8:0];
                        root      <= {root[6:0], 1'b0};
                    end
                end

            // Centre the residual on the first trial root
            wire       low_carry = low[7] | low[6];
            wire [9:0] residual  = {1'b0, remainder} + {2'b11, ~root} + {9'd0, low_carry};

            assign table_entry[6 + 20*phase +: 20] = {root, residual, low[7:6] - 2'd1};

            // Keep the low six bits of L once, since the odd phase adds 64
            if (phase == 0) begin : shared_low
                assign table_entry[5:0] = low[5:0];
            end
        end
    endgenerate

    reg [45:0] start_table [0:127];
    reg [6:0]  read_index;
    reg [45:0] table_word;

    always @(posedge clk) begin
        if (entry_step[9])
            start_table[build_index] <= table_entry;
        table_word <= start_table[read_index];
    end

    // Walk the elements of the line
    reg       line_busy;
    reg       reading;
    reg [6:0] setup_line_q;
    reg [5:0] setup_element;
    reg       read_valid;
    reg       read_last;
    reg       word_valid;
    reg       word_last;
    reg       shift_last_c;
    reg       shift_last_d;
    reg [45:0] shift_data_c;
    reg [45:0] shift_data_d;

    wire       setup_accept = setup_start && !setup_busy;
    wire [7:0] lateral_index = {1'b0, setup_line_q} - {1'b0, setup_element, 1'b0};

    always @(posedge clk) begin
        if (rst || frame_start) begin
            line_busy    <= 1'b0;
            reading      <= 1'b0;
            read_valid   <= 1'b0;
            word_valid   <= 1'b0;
            shift_last_c <= 1'b0;
            shift_last_d <= 1'b0;
        end else begin
            if (setup_accept) begin
                line_busy     <= 1'b1;
                reading       <= 1'b1;
                setup_line_q  <= setup_line;
                setup_element <= 6'd0;
            end else if (reading) begin
                setup_element <= setup_element + 6'd1;
                if (setup_element == 6'd63)
                    reading <= 1'b0;
            end

            // Read |l - 2e| for element e
            read_valid <= reading;
            read_last  <= setup_element == 6'd63;
            read_index <= lateral_index[7] ? 7'd0 - lateral_index[6:0] : lateral_index[6:0];

            word_valid   <= read_valid;
            word_last    <= read_last;
            shift_last_c <= word_valid && word_last;
            shift_last_d <= shift_last_c;

            if (shift_last_d)
                line_busy <= 1'b0;
        end

        shift_data_c <= table_word;
        shift_data_d <= shift_data_c;
    end

    assign setup_busy = line_busy || building;

    reg [6:0] run_line;

    always @(posedge clk)
        if (run_start)
            run_line <= setup_line_q;

    // Instantiate the elements
    wire [45:0]       shadow [0:64];
    wire [128*14-1:0] delay_all;

    assign shadow[64] = shift_data_d;

    // Copy the slot controls once for every eight slots
    wire [7:0]      group_shift, group_load;
    wire [8*9-1:0]  group_depth_pair;
    wire [8*13-1:0] group_offset;

    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : group_slot
            slot_controls controls (
                .clk        (clk),
                .word_valid (word_valid),
                .run_start  (run_start),
                .offset_in  (offset_q),
                .shift      (group_shift[group]),
                .load       (group_load[group]),
                .depth_pair (group_depth_pair[9*group +: 9]),
                .offset     (group_offset[13*group +: 13])
            );
        end
    endgenerate

    genvar element;
    generate
        for (element = 0; element < 64; element = element + 1) begin : element_slot
            delay_element slot (
                .clk        (clk),
                .shift      (group_shift[element/8]),
                .shift_in   (shadow[element+1]),
                .shift_out  (shadow[element]),
                .load       (group_load[element/8]),
                .depth_pair (group_depth_pair[9*(element/8) +: 9]),
                .offset     (group_offset[13*(element/8) +: 13]),
                .delay      (delay_all[28*element +: 28])
            );
        end
    endgenerate

    // Time the output marks
    reg [4:0] run_delay;
    reg [7:0] output_count;

    always @(posedge clk) begin
        if (rst) begin
            run_delay <= 5'd0;
            d_valid   <= 1'b0;
            d_first   <= 1'b0;
            d_last    <= 1'b0;
            d_line    <= 7'd0;
        end else begin
            run_delay <= {run_delay[3:0], run_start};
            d_first   <= run_delay[4];
            d_valid   <= run_delay[4] || (d_valid && !d_last);
            d_last    <= !run_delay[4] && d_valid && output_count == 8'd254;
            if (run_delay[4])
                d_line <= run_line;
        end

        output_count <= run_delay[4] ? 8'd0 : output_count + 8'd1;
        d_delay      <= delay_all;
    end
endmodule

// Slot controls of one group
(* keep_hierarchy *)
module slot_controls (
    input  wire        clk,
    input  wire        word_valid,
    input  wire        run_start,
    input  wire [12:0] offset_in,
    output reg         shift,
    output reg         load,
    output reg  [8:0]  depth_pair,
    output reg  [12:0] offset
);
    // Each group counts its own depth pairs, so no counter bit drives more
    // than eight slots. A load after a reset is harmless because no output
    // mark follows it.
    always @(posedge clk) begin
        shift      <= word_valid;
        load       <= run_start;
        depth_pair <= load ? 9'd0 : depth_pair + 9'd1;
        offset     <= offset_in;
    end
endmodule
