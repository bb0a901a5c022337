// USB bridge and host model
`timescale 1ns / 1ps
// The model updates its queues at once, inside its clocked process.
/* verilator lint_off BLKSEQ */
module usb_host (
    output logic        usb_clk,
    inout  wire  [31:0] usb_data,
    inout  wire  [3:0]  usb_be,
    output logic        usb_txe_n,
    output logic        usb_rxf_n,
    input  logic        usb_wr_n,
    input  logic        usb_rd_n,
    input  logic        usb_oe_n,
    input  logic        usb_reset_n,
    input  logic        usb_wakeup_n
);
    // 100 MHz with its own offset, assumed 50 ppm
    real period_ns = 10.0 * (1.0 + 50.0e-6);

    initial begin
        usb_clk = 1'b0;
        #3.3;
        forever begin
            #(period_ns / 2.0) usb_clk = 1'b1;
            #(period_ns / 2.0) usb_clk = 1'b0;
        end
    end

    int events_fd = 0;
    int upstream_fd = 0;

    // Downstream words waiting for the design
    logic [31:0] down_queue [$];
    logic        chip_drive = 1'b0;
    logic [31:0] chip_word = 32'd0;

    assign usb_data = chip_drive ? chip_word : 32'bz;
    assign usb_be   = chip_drive ? 4'hF : 4'bz;

    // Upstream flow control
    // A stall raises usb_txe_n for at least four edges, which is what the
    // bridge chip guarantees (assumed) and what the design's replay needs.
    longint stall_until = 0;
    int     random_stall_permille = 0;
    int     random_stall_left = 0;
    int unsigned random_state = 12345;
    longint up_words = 0;

    // Fixed usb_txe_n pattern, low for txe_low edges then high for txe_high,
    // off while txe_low is 0
    int     txe_low = 0;
    int     txe_high = 0;
    int     txe_phase = 0;

    // Edges that usb_txe_n has been high for, so that no change of pattern
    // or end of a stall cuts a high run below 4 edges
    localparam int TXE_HIGH_MIN = 4;
    int     txe_high_run = TXE_HIGH_MIN;
    logic   txe_hold;

    // Stall armed for a frame packet's last words
    logic   end_stall_armed = 1'b0;
    int     end_stall_words = 0;
    longint end_stall_ps = 0;
    longint down_words = 0;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // Response and packet tracker
    // The runner reads responses from here for polls, and counts frames.
    typedef struct {
        logic [15:0] addr;
        logic [7:0]  status;
        logic        rw;
        logic [31:0] data;
    } response_t;
    response_t responses [$];
    int  frames_received = 0;
    int  valid_frames = 0;
    logic frame_invalid = 1'b0;
    int  packet_left = 0;
    int  packet_type = 0;
    int  packet_pos = 0;
    logic [31:0] response_first = 32'd0;
    logic [31:0] response_data = 32'd0;

    task automatic track(logic [31:0] word);
        if (packet_left == 0) begin
            if (word[31:24] == 8'hA5) begin
                packet_type = int'(word[23:20]);
                packet_left = int'(word[19:0]);
                packet_pos  = 0;
            end
            return;
        end
        packet_pos++;
        packet_left--;

        // Stop taking words with the given number of a frame packet still owed
        if (end_stall_armed && packet_type == 1 && packet_left == end_stall_words) begin
            end_stall_armed = 1'b0;
            stall(end_stall_ps);
        end
        if (packet_type == 2 && packet_pos == 1) response_first = word;
        if (packet_type == 2 && packet_pos == 2) response_data = word;
        if (packet_type == 1 && packet_pos == 3) frame_invalid = word[4];
        if (packet_left == 0) begin
            if (packet_type == 2 && packet_pos == 3)
                responses.push_back('{response_first[31:16], response_first[15:8], response_first[0], response_data});
            if (packet_type == 1) frames_received++;
            if (packet_type == 1 && !frame_invalid && !word[0]) valid_frames++;
        end
    endtask

    always @(posedge usb_clk) begin
        automatic longint now_ps = longint'($realtime * 1000.0);

        // Take an upstream word
        if (usb_reset_n && !usb_wr_n && !usb_txe_n) begin
            if (usb_be !== 4'hF && events_fd != 0)
                $fdisplay(events_fd, "X %0d usb_be %h with an upstream word", now_ps, usb_be);
            if (upstream_fd != 0) $fdisplay(upstream_fd, "%0d %08x", now_ps, usb_data);
            up_words++;
            track(usb_data);
        end

        // Give a downstream word
        if (usb_reset_n && chip_drive && !usb_oe_n && !usb_rd_n && !usb_rxf_n) begin
            if (events_fd != 0) $fdisplay(events_fd, "D %0d %08x", now_ps, down_queue[0]);
            void'(down_queue.pop_front());
            down_words++;
        end

        // Drive the bus one cycle after usb_oe_n is seen low
        if (!usb_reset_n) begin
            chip_drive <= 1'b0;
            usb_rxf_n  <= 1'b1;
            usb_txe_n  <= 1'b1;
            txe_high_run = TXE_HIGH_MIN;
        end else begin
            chip_drive <= !usb_oe_n;
            chip_word  <= down_queue.size() > 0 ? down_queue[0] : 32'h0;
            usb_rxf_n  <= down_queue.size() == 0;

            // Hold usb_txe_n high for a stall, a random burst or the pattern's high edges
            if (txe_low > 0 && txe_phase >= txe_low) begin
                txe_hold = 1'b1;
            end else if (random_stall_left > 0) begin
                random_stall_left--;
                txe_hold = 1'b1;
            end else if (now_ps < stall_until) begin
                txe_hold = 1'b1;
            end else if (random_stall_permille > 0 && int'(next_random() % 1000) < random_stall_permille) begin
                random_stall_left = 3 + int'(next_random() % 60);
                txe_hold = 1'b1;
            end else begin
                txe_hold = 1'b0;
            end

            // Keep a high run to its 4 edges
            if (txe_high_run > 0 && txe_high_run < TXE_HIGH_MIN) txe_hold = 1'b1;
            txe_high_run = txe_hold ? txe_high_run + 1 : 0;
            usb_txe_n <= txe_hold;

            // Step the pattern, which runs on through stalls
            if (txe_low > 0) txe_phase = txe_phase + 1 == txe_low + txe_high ? 0 : txe_phase + 1;
        end
    end

    initial begin
        usb_txe_n = 1'b1;
        usb_rxf_n = 1'b1;
    end

    // Queue a command, two words
    task automatic send_command(logic rw, logic [15:0] addr, logic [31:0] data);
        down_queue.push_back({rw, 15'd0, addr});
        down_queue.push_back(data);
    endtask

    task automatic stall(longint duration_ps);
        stall_until = longint'($realtime * 1000.0) + duration_ps;
        if (events_fd != 0)
            $fdisplay(events_fd, "E %0d stall %0d", longint'($realtime * 1000.0), duration_ps);
    endtask

    task automatic set_txe_pattern(int low, int high);
        txe_low = low;
        txe_high = high;
        txe_phase = 0;
        if (events_fd != 0)
            $fdisplay(events_fd, "E %0d txe_pattern %0d %0d", longint'($realtime * 1000.0), low, high);
    endtask

    task automatic arm_end_stall(int words, longint duration_ps);
        end_stall_words = words;
        end_stall_ps = duration_ps;
        end_stall_armed = 1'b1;
    endtask

    wire unused = &{usb_wakeup_n, response_first[7:1]};
endmodule
/* verilator lint_on BLKSEQ */
