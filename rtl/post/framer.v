// Frame word builder
module framer (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire [1:0]  hdr_lambda,
    input  wire [1:0]  hdr_type,
    input  wire [7:0]  hdr_flags,
    input  wire [15:0] hdr_seq,
    input  wire [31:0] hdr_pulse,
    input  wire [7:0]  hdr_ns,
    input  wire [2:0]  hdr_phase,
    input  wire signed [15:0] hdr_offset,
    input  wire [31:0] hdr_time,
    input  wire [15:0] hdr_sat,
    input  wire [15:0] hdr_parity,
    input  wire        zero_payload,
    input  wire        lost_pending,
    output reg         lost_taken,
    input  wire        p_valid,
    input  wire [15:0] p_data,
    input  wire        raw_valid,
    input  wire [31:0] raw_data,
    output reg         frm_valid,
    output reg  [1:0]  frm_tag,
    output reg  [31:0] frm_data,
    input  wire        frm_ready,
    output reg         done
);
    localparam [14:0] PAYLOAD_WORDS = 15'd16384;
    localparam [1:0]  TAG_OTHER = 2'd0, TAG_FIRST = 2'd1, TAG_LAST = 2'd2, TAG_ABORT = 2'd3;

    // Register the start and the payload inputs where they are used. The
    // frame controller and the pixel sources sit far from here, so every
    // decision below starts from these registers, one cycle after the ports.
    reg        start_seen, p_valid_seen, raw_valid_seen, lost_seen;
    reg [15:0] p_data_seen;
    reg [31:0] raw_data_seen;
    always @(posedge clk) begin
        start_seen     <= start && !rst;
        p_valid_seen   <= p_valid && !rst;
        raw_valid_seen <= raw_valid && !rst;
        lost_seen      <= lost_pending;
        p_data_seen    <= p_data;
        raw_data_seen  <= raw_data;
    end

    reg        busy, abandoned, lost_flag;
    reg [2:0]  header_index;
    reg        header_sending;
    reg [14:0] words_in, words_out;

    // Copy the header fields and the payload mode as they arrive. They are
    // held from start to done, so the copies are valid from start_seen on,
    // and no path from the frame controller reaches the head register.
    reg [31:0] pulse_word, time_word, word4, word6;
    reg [15:0] sequence_field;
    reg [7:0]  flags_field;
    reg [1:0]  type_field, lambda_field;
    reg        raw_mode, zero_mode;
    always @(posedge clk) begin
        pulse_word     <= hdr_pulse;
        time_word      <= hdr_time;
        word4          <= {hdr_offset, 5'd0, hdr_phase, hdr_ns};
        word6          <= {hdr_parity, hdr_sat};
        sequence_field <= hdr_seq;
        flags_field    <= hdr_flags;
        type_field     <= hdr_type;
        lambda_field   <= hdr_lambda;
        raw_mode       <= hdr_type == 2'd1;
        zero_mode      <= zero_payload;
    end

    // header words
    wire [31:0] word0 = {16'h5041, 8'd1, 8'd8};
    wire [31:0] word2_fields = {sequence_field, 4'd0, flags_field, type_field, lambda_field};
    wire [31:0] word2 = word2_fields | {25'd0, lost_flag, 6'd0};
    wire [31:0] word3 = {17'd0, PAYLOAD_WORDS};

    // Register the check word. It follows lost_flag one cycle late, which is
    // still two cycles before the header queue takes it at header index 5.
    reg [31:0] check_word;
    always @(posedge clk)
        check_word <= word0 ^ pulse_word ^ word2 ^ word3 ^ word4 ^ time_word ^ word6;

    // Choose the header word two places after header_index. Words 0 and 1
    // never pass here, since word 0 goes straight to the output and word 1
    // waits in the head register while idle.
    reg [31:0] header_later;
    always @(*)
        case (header_index)
            3'd2:    header_later = word4;
            3'd3:    header_later = time_word;
            3'd4:    header_later = word6;
            default: header_later = check_word;
        endcase

    // payload source
    wire open_frame = busy || start_seen;
    reg  pixel_half, zero_pace;
    reg  [15:0] pixel_low;

    wire input_done = words_in == PAYLOAD_WORDS;
    wire pixel_pair = !zero_mode && !raw_mode && p_valid_seen && pixel_half;
    wire raw_word   = !zero_mode && raw_mode && raw_valid_seen;
    wire zero_word  = zero_mode && zero_pace;
    wire word_in    = open_frame && !input_done && (pixel_pair || raw_word || zero_word);

    always @(posedge clk)
        if (rst || !open_frame) begin
            pixel_half <= 1'b0;
            zero_pace  <= 1'b0;
        end else begin
            if (!zero_mode && !raw_mode && p_valid_seen) pixel_half <= !pixel_half;
            zero_pace <= !zero_pace;
        end

    always @(posedge clk)
        if (p_valid_seen && !pixel_half) pixel_low <= p_data_seen;

    // Skid FIFO. Input words may arrive from the start cycle on while the
    // header holds the output, so at most 8 words wait here.
    reg  [31:0] skid [0:15];
    reg  [4:0]  skid_write, skid_read;
    wire        skid_empty = skid_write == skid_read;
    wire [31:0] skid_word  = raw_mode ? raw_data_seen : {p_data_seen, pixel_low};
    wire        skid_push  = word_in && !abandoned;

    always @(posedge clk)
        if (skid_push) skid[skid_write[3:0]] <= zero_mode ? 32'd0 : skid_word;

    // Output handshake. The next word waits in the head register, so the
    // output register only chooses between the head, the abort word and
    // itself, and frm_ready meets a single LUT before the clock enables.
    reg        head_valid;
    reg [1:0]  head_tag;
    reg [31:0] head_data;

    wire sending   = busy && !abandoned;
    wire out_free  = !frm_valid || frm_ready;
    wire refused   = sending && !out_free;
    wire accepted  = frm_valid && frm_ready;
    wire head_load = sending && (!head_valid || out_free);
    wire skid_pop  = head_load && !header_sending && !skid_empty;
    wire last_word = words_out == PAYLOAD_WORDS - 15'd1;

    always @(posedge clk)
        if (rst) begin
            skid_write <= 0;
            skid_read  <= 0;
        end else if (refused) begin
            skid_write <= 0;
            skid_read  <= 0;
        end else begin
            if (skid_push) skid_write <= skid_write + 5'd1;
            if (skid_pop)  skid_read  <= skid_read + 5'd1;
        end

    // count input words
    always @(posedge clk)
        if (rst || !open_frame) words_in <= 0;
        else if (word_in)       words_in <= words_in + 15'd1;

    // fill the head register
    always @(posedge clk)
        if (rst) begin
            head_valid     <= 1'b0;
            header_index   <= 3'd0;
            header_sending <= 1'b0;
            words_out      <= 0;
        end else if (!busy) begin
            // header word 1 waits while word 0 is offered
            if (start_seen) begin
                head_valid     <= 1'b1;
                header_index   <= 3'd2;
                header_sending <= 1'b1;
                words_out      <= 0;
            end
        end else if (refused) begin
            head_valid <= 1'b0;
        end else if (head_load) begin
            if (header_sending) begin
                head_valid   <= 1'b1;
                header_index <= header_index + 3'd1;
                if (header_index == 3'd7) header_sending <= 1'b0;
            end else begin
                head_valid <= !skid_empty;
                if (!skid_empty) words_out <= words_out + 15'd1;
            end
        end

    // Queue the next two header words, so that the head register takes a
    // header word from a register and not through the index decode. Word 2
    // takes the lost flag from lost_seen because lost_flag loads in the same
    // cycle.
    reg [31:0] header_next, header_after;
    always @(posedge clk)
        if (!busy) begin
            header_next  <= word2_fields | {25'd0, lost_seen, 6'd0};
            header_after <= word3;
        end else if (head_load) begin
            header_next  <= header_after;
            header_after <= header_later;
        end

    always @(posedge clk)
        if (!busy) begin
            head_tag  <= TAG_OTHER;
            head_data <= pulse_word;
        end else if (head_load) begin
            head_tag  <= !header_sending && last_word ? TAG_LAST : TAG_OTHER;
            head_data <= header_sending ? header_next : skid[skid_read[3:0]];
        end

    // output word
    always @(posedge clk)
        if (!busy && start_seen)
            frm_data <= word0;
        else if (sending)
            frm_data <= out_free ? head_data : 32'd0;

    // frame sequence
    always @(posedge clk)
        if (rst) begin
            busy       <= 1'b0;
            abandoned  <= 1'b0;
            lost_flag  <= 1'b0;
            frm_valid  <= 1'b0;
            frm_tag    <= TAG_OTHER;
            done       <= 1'b0;
            lost_taken <= 1'b0;
        end else begin
            done       <= 1'b0;
            lost_taken <= 1'b0;

            if (!busy) begin
                // start a frame with header word 0
                if (start_seen) begin
                    busy      <= 1'b1;
                    abandoned <= 1'b0;
                    lost_flag <= lost_seen;
                    frm_valid <= 1'b1;
                    frm_tag   <= TAG_FIRST;
                end
            end else if (abandoned) begin
                // finish once the abort is out and the input has passed
                if (accepted) frm_valid <= 1'b0;
                if (out_free && (input_done || zero_mode)) begin
                    busy      <= 1'b0;
                    abandoned <= 1'b0;
                    done      <= 1'b1;
                end
            end else if (!out_free) begin
                // give up the frame and offer the abort word
                abandoned <= 1'b1;
                frm_tag   <= TAG_ABORT;
            end else begin
                frm_valid <= head_valid;
                frm_tag   <= head_tag;
                if (accepted && frm_tag == TAG_LAST) begin
                    busy       <= 1'b0;
                    done       <= 1'b1;
                    lost_taken <= flags_field[2] | lost_flag;
                end
            end
        end
endmodule
