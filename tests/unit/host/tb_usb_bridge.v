// Bridge testbench
`timescale 1ns/1ps
module tb_usb_bridge;
    localparam FRAME_WORDS = 16392;

    reg usb_clk = 1'b0, clk_core = 1'b0;
    always #5     usb_clk  = ~usb_clk;
    always #5.556 clk_core = ~clk_core;

    reg rst_usb = 1'b1, por_usb = 1'b1, rst_core = 1'b1;

    // pins
    wire [31:0] usb_data;
    wire [3:0]  usb_be;
    reg         usb_txe_n = 1'b1, usb_rxf_n = 1'b1;
    wire        usb_wr_n, usb_rd_n, usb_oe_n;
    reg         chip_drive = 1'b0;
    reg  [31:0] chip_word = 32'd0;

    assign usb_data = chip_drive ? chip_word : 32'bz;
    assign usb_be   = chip_drive ? 4'hF : 4'bz;

    // frame source
    reg         up_valid = 1'b0;
    reg  [1:0]  up_tag = 2'd0;
    reg  [31:0] up_data = 32'd0;
    wire        up_ready, up_sent;

    // core side
    wire        cmd_valid, cmd_rw;
    wire [15:0] cmd_addr;
    wire [31:0] cmd_wdata;
    reg         cmd_ready = 1'b0;
    reg         rsp_valid = 1'b0;
    reg  [15:0] rsp_addr = 16'd0;
    reg         rsp_rw = 1'b0;
    reg  [31:0] rsp_data = 32'd0;
    wire        rsp_ready;

    usb_bridge dut (
        .usb_clk(usb_clk), .rst_usb(rst_usb), .por_usb(por_usb),
        .usb_data(usb_data), .usb_be(usb_be), .usb_txe_n(usb_txe_n), .usb_rxf_n(usb_rxf_n),
        .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n),
        .up_valid(up_valid), .up_tag(up_tag), .up_data(up_data), .up_ready(up_ready), .up_sent(up_sent),
        .clk_core(clk_core), .rst_core(rst_core),
        .cmd_valid(cmd_valid), .cmd_rw(cmd_rw), .cmd_addr(cmd_addr), .cmd_wdata(cmd_wdata),
        .cmd_ready(cmd_ready),
        .rsp_valid(rsp_valid), .rsp_addr(rsp_addr), .rsp_status(8'd0), .rsp_rw(rsp_rw),
        .rsp_data(rsp_data), .rsp_ready(rsp_ready)
    );

    integer errors = 0;
    reg [8*16-1:0] test_case;
    integer inject = 0;

    task fail(input [8*64-1:0] text);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR %0t: %0s", $time, text);
        end
    endtask

    // ------------------------------------------------------------------
    // Bridge model: flags with random stalls
    // ------------------------------------------------------------------
    integer txe_busy = 0, rxf_busy = 0, stall_percent = 5, txe_min = 4;

    // Fixed flag patterns: low on txe_low edges, then high on 4, over and
    // over (0 keeps the random stalls, -1 draws random stretches with the
    // high ones at least 4 edges long). rxf_low does the same for
    // usb_rxf_n while the model holds a word, with -1 drawing high
    // stretches of at most 4 edges.
    integer txe_low = 0, rxf_low = 0, txe_phase = 0, rxf_phase = 0;
    integer txe_left = 0, rxf_left = 0;
    reg     txe_high = 1'b1, rxf_high = 1'b1;

    // queue of downstream words
    reg [31:0] down_words [0:1023];
    integer    down_head = 0, down_tail = 0;
    integer    rxf_pause = 0;
    integer    pause_after_word = -1;

    always @(posedge usb_clk) begin
        usb_cycles = usb_cycles + 1;

        // upstream word moves
        if (!usb_wr_n && !usb_txe_n)
            host_word(usb_data);

        // downstream word moves
        if (!usb_oe_n && !usb_rd_n && !usb_rxf_n) begin
            if (!chip_drive)
                fail("word read while the bridge did not drive the bus");
            if (down_head == pause_after_word)
                rxf_pause = 40;
            down_head = down_head + 1;
        end
        chip_drive <= #1 !usb_oe_n;
        chip_word  <= #1 down_words[down_head % 1024];

        // usb_txe_n stays high for at least four edges
        if (txe_low > 0) begin
            usb_txe_n <= #1 txe_phase >= txe_low;
            txe_phase = (txe_phase + 1) % (txe_low + 4);
        end else if (txe_low < 0) begin
            if (txe_left == 0) begin
                txe_high = !txe_high;
                txe_left = txe_high ? 4 + $urandom % 9 : 1 + $urandom % 8;
            end
            txe_left = txe_left - 1;
            usb_txe_n <= #1 txe_high;
        end else begin
            if (txe_busy > 0)
                txe_busy = txe_busy - 1;
            else if ($urandom % 100 < stall_percent)
                txe_busy = txe_min + $urandom % 30;
            usb_txe_n <= #1 txe_busy > 0;
        end

        if (rxf_pause > 0)
            rxf_pause = rxf_pause - 1;
        if (rxf_busy > 0)
            rxf_busy = rxf_busy - 1;
        else if ($urandom % 100 < stall_percent)
            rxf_busy = 1 + $urandom % 8;
        if (rxf_low > 0) begin
            usb_rxf_n <= #1 rxf_phase >= rxf_low || down_head == down_tail;
            rxf_phase = (rxf_phase + 1) % (rxf_low + 4);
        end else if (rxf_low < 0) begin
            if (rxf_left == 0) begin
                rxf_high = !rxf_high;
                rxf_left = rxf_high ? 1 + $urandom % 4 : 1 + $urandom % 8;
            end
            rxf_left = rxf_left - 1;
            usb_rxf_n <= #1 rxf_high || down_head == down_tail;
        end else begin
            usb_rxf_n <= #1 rxf_busy > 0 || rxf_pause > 0 || down_head == down_tail;
        end
    end

    // the design must never drive against the bridge
    always @(negedge usb_clk) begin
        if (dut.link.reset && (up_ready || dut.link.response_open))
            fail("frame or response word taken during the bridge reset");
        if (chip_drive && !dut.pins.data_pin[0].pad_release)
            fail("bus driven by both sides");
        if (!usb_oe_n && !dut.pins.data_pin[0].pad_release)
            fail("bus driven while usb_oe_n is low");
        if (!usb_wr_n && dut.pins.data_pin[0].pad_release)
            fail("write strobe while the bus is released");
    end

    // ------------------------------------------------------------------
    // Command FIFO level
    // ------------------------------------------------------------------
    integer level_max = 0;
    wire [4:0] command_level_now = dut.link.command_fifo.w_bin - dut.link.command_fifo.r_bin_at_w;

    always @(negedge usb_clk) begin
        if (command_level_now > level_max)
            level_max = command_level_now;
        if (dut.link.command_push && dut.link.command_fifo.full)
            fail("command pushed into a full FIFO");
    end

    // ------------------------------------------------------------------
    // Pin trace, one line a cycle, for comparing two versions of the link
    // ------------------------------------------------------------------
    integer trace_file = 0;
    reg [8*128-1:0] trace_name;

    initial
        if ($value$plusargs("trace=%s", trace_name))
            trace_file = $fopen(trace_name, "w");

    always @(negedge usb_clk)
        if (trace_file != 0)
            $fwrite(trace_file, "%0d %b%b%b%b %h %b%b %b\n", usb_cycles, usb_wr_n, usb_rd_n, usb_oe_n,
                    dut.pins.data_pin[0].pad_release, usb_data, up_ready, up_sent, rsp_ready);

`ifndef NO_FLAG_CHECKS
    // ------------------------------------------------------------------
    // Early flags of the link against the compares they replace
    // ------------------------------------------------------------------
    // The replay flags must match in every cycle. The command room may come
    // late but never early: it must imply the room the FIFO's own level gave
    // a cycle before.
    reg     room_before = 1'b0;
    integer flag_cycles = 0, room_late = 0;
    wire [3:0] send_whole = dut.link.send_plus - 4'd1;

    always @(negedge usb_clk) begin
        flag_cycles = flag_cycles + 1;
        if (dut.link.replay_ready !== (send_whole != dut.link.fill_ptr))
            fail("replay_ready differs from send pointer != fill_ptr");
        if (dut.link.send_ptr !== send_whole[2:0])
            fail("send_ptr differs from send_plus - 1");
        if (dut.link.step_start !== (!dut.link.reset && dut.link.left == 15'd0))
            fail("step_start differs from left == 0");
        if (dut.link.step_trailer !== (!dut.link.reset && dut.link.left == 15'd1))
            fail("step_trailer differs from left == 1");
        if (dut.link.step_pad !== (!dut.link.reset && dut.link.left > 15'd1 && dut.link.cut))
            fail("step_pad differs from left > 1 and cut");
        if (dut.link.step_response !== (!dut.link.reset && dut.link.left > 15'd1 && !dut.link.cut && !dut.link.frame_packet))
            fail("step_response differs from a response body");
        if (dut.link.step_frame !== (!dut.link.reset && dut.link.left > 15'd1 && !dut.link.cut && dut.link.frame_packet))
            fail("step_frame differs from a frame body");
        if (dut.link.left_two !== (dut.link.left == 15'd2) || dut.link.left_three !== (dut.link.left == 15'd3))
            fail("left_two or left_three differs from the count");
        if (dut.link.command_room && !room_before)
            fail("command_room set without room in the FIFO a cycle before");
        if (room_before && !dut.link.command_room)
            room_late = room_late + 1;
        room_before = dut.link.command_ready && command_level_now < 5'd10;
    end
`else
    integer flag_cycles = 0, room_late = 0;
`endif

    // ------------------------------------------------------------------
    // Host: parse the upstream packets
    // ------------------------------------------------------------------
    integer pk_left = 0, pk_type = 0, pk_pos = 0;
    integer pk_frame = -1, pk_prefix = 0;
    reg [31:0] pk_info = 32'd0, pk_data = 32'd0;
    reg [7:0]  expect_seq = 8'd0;
    integer packets = 0, frames_good = 0, frames_aborted = 0, responses = 0;
    integer last_frame = -1, body_words = 0;
    integer usb_cycles = 0, pk_start = 0, frame_span = 0;
    integer aborted_prefix [0:15];

    task host_word(input [31:0] w);
        begin
            if (pk_left == 0) begin
                // packet header
                if (w[31:24] != 8'hA5)
                    fail("packet header expected");
                pk_type = w[23:20];
                pk_left = w[19:0];
                pk_pos = 0;
                pk_prefix = 0;
                pk_frame = -1;
                pk_start = usb_cycles;
                if (!(pk_type == 1 && pk_left == FRAME_WORDS + 1) && !(pk_type == 2 && pk_left == 3))
                    fail("packet header with a wrong type or length");
            end else if (pk_left == 1) begin
                // trailer
                pk_left = 0;
                packets = packets + 1;
                if (w[31:24] != 8'h5A)
                    fail("trailer expected");
                if (w[23:16] != expect_seq)
                    fail("packet sequence number out of order");
                expect_seq = expect_seq + 1;
                if (pk_type == 1) begin
                    frame_span = usb_cycles - pk_start + 1;
                    // a clean trailer, or a padded one after the frame's own
                    // early last word, reports the frame sent
                    if (!w[0] || (pk_frame >= 0 && pk_prefix == last_at[pk_frame % 16] + 1 && last_at[pk_frame % 16] < FRAME_WORDS - 1))
                        expect_report(usb_cycles + 1, usb_cycles + REPORT_LIMIT);
                    if (w[1] != (pk_prefix < FRAME_WORDS))
                        fail("padded flag does not match the padding");
                    if (pk_prefix < FRAME_WORDS && !w[0])
                        fail("padded packet without the abort flag");
                    if (w[0]) begin
                        if (frames_aborted < 16)
                            aborted_prefix[frames_aborted] = pk_prefix;
                        frames_aborted = frames_aborted + 1;
                        $display("  %0t: frame %0d aborted after %0d words, padded %0d",
                                 $time, pk_frame, pk_prefix, w[1]);
                    end else begin
                        frames_good = frames_good + 1;
                        $display("  %0t: frame %0d complete", $time, pk_frame);
                    end
                end else if (w[1:0] == 2'b00) begin
                    responses = responses + 1;
                    if (pk_data != ~{16'hC0DE, pk_info[31:16] ^ 16'hA000} || pk_info[0] != pk_info[16])
                        fail("response does not match its command");
                end
            end else begin
                // body
                pk_left = pk_left - 1;
                if (pk_type == 1) begin
                    body_words = body_words + 1;
                    if (pk_pos == 0 && w != 32'd0) begin
                        pk_frame = w[30:24];
                        if (pk_frame <= last_frame)
                            fail("frame repeated or out of order");
                        last_frame = pk_frame;
                    end
                    // a padding word ends the prefix
                    if (w != 32'd0) begin
                        if (pk_prefix != pk_pos || w != {1'b1, pk_frame[6:0], pk_pos[23:0]})
                            fail("frame word lost, repeated or changed");
                        else
                            pk_prefix = pk_pos + 1;
                    end
                end else if (pk_pos == 0) begin
                    pk_info = w;
                end else begin
                    pk_data = w;
                end
                pk_pos = pk_pos + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Frame reports: every up_sent must answer an expected report, in
    // order and inside its window
    // ------------------------------------------------------------------
    localparam REPORT_LIMIT = 4;
    integer report_first [0:15], report_last [0:15];
    integer reports_head = 0, reports_tail = 0, reports_seen = 0;
    integer report_delay_max = 0, reset_rise = -1000, reset_report_max = -1;

    task expect_report(input integer first, input integer last);
        begin
            report_first[reports_tail % 16] = first;
            report_last[reports_tail % 16]  = last;
            reports_tail = reports_tail + 1;
        end
    endtask

    always @(posedge usb_clk) begin
        if (rst_usb && reset_rise < 0) reset_rise = usb_cycles;
        if (!rst_usb) reset_rise = -1;
        if (up_sent) begin
            reports_seen = reports_seen + 1;
            if (rst_usb && usb_cycles - reset_rise > reset_report_max)
                reset_report_max = usb_cycles - reset_rise;
            if (reports_head == reports_tail)
                fail("up_sent without a frame sent");
            else begin
                if (usb_cycles < report_first[reports_head % 16])
                    fail("up_sent before its frame was sent");
                if (usb_cycles - report_first[reports_head % 16] + 1 > report_delay_max)
                    report_delay_max = usb_cycles - report_first[reports_head % 16] + 1;
                reports_head = reports_head + 1;
            end
        end
        if (reports_head != reports_tail && usb_cycles > report_last[reports_head % 16]) begin
            fail("frame sent without up_sent");
            reports_head = reports_head + 1;
        end
    end

    // ------------------------------------------------------------------
    // Host commands
    // ------------------------------------------------------------------
    integer commands_sent = 0;

    task send_command;
        begin
            commands_sent = commands_sent + 1;
            down_words[down_tail % 1024] = {commands_sent[0], 15'd0, commands_sent[15:0] ^ 16'hA000};
            down_words[(down_tail + 1) % 1024] = {16'hC0DE, commands_sent[15:0]};
            down_tail = down_tail + 2;
        end
    endtask

    // ------------------------------------------------------------------
    // Core: answer each command
    // ------------------------------------------------------------------
    integer commands_seen = 0, last_command = 0;
    reg     core_stall = 1'b0;
    reg [63:0] command_ids = 64'd0;

    always @(posedge clk_core) begin
        if (cmd_valid && cmd_ready) begin
            commands_seen = commands_seen + 1;
            if (cmd_wdata[31:16] != 16'hC0DE || cmd_addr != (cmd_wdata[15:0] ^ 16'hA000)
                || cmd_rw != cmd_wdata[0])
                fail("command words misaligned");
            if (cmd_wdata[15:0] <= last_command)
                fail("command repeated or out of order");
            last_command = cmd_wdata[15:0];
            if (cmd_wdata[15:0] < 64)
                command_ids[cmd_wdata[5:0]] = 1'b1;
            rsp_valid <= 1'b1;
            rsp_addr  <= cmd_addr;
            rsp_rw    <= cmd_rw;
            rsp_data  <= ~cmd_wdata;
        end else if (rsp_valid && rsp_ready) begin
            rsp_valid <= 1'b0;
        end
        cmd_ready <= !rsp_valid && !(cmd_valid && cmd_ready) && ($urandom % 4 != 0) && !core_stall;
    end

    // ------------------------------------------------------------------
    // Frame source
    // ------------------------------------------------------------------
    integer src_frame = 0, src_pos = 0, src_frames = 0;
    integer cut_frame = -1, cut_at = 0;
    integer source_gap = 10;
    integer last_at [0:15];
    integer lasts_taken = 0, slot;
    initial for (slot = 0; slot < 16; slot = slot + 1) last_at[slot] = FRAME_WORDS - 1;

    always @(posedge usb_clk) begin
        if (up_valid && up_ready) begin
            if (up_tag == 2'd3 || up_tag == 2'd2) begin
                if (up_tag == 2'd2) begin
                    lasts_taken = lasts_taken + 1;
                    // the bridge drops the last word of a frame longer than its packet
                    if (src_pos >= FRAME_WORDS)
                        expect_report(usb_cycles + 1, usb_cycles + 40);
                end
                src_frame = src_frame + 1;
                src_pos = 0;
            end else begin
                src_pos = src_pos + 1;
            end
            up_valid <= 1'b0;
        end

        // the frame buffer flushes its port at a bridge reset and goes on
        // from the start of a frame
        if (rst_usb) begin
            if (src_pos != 0) begin
                src_frame = src_frame + 1;
                src_pos = 0;
            end
            up_valid <= 1'b0;
        end else if (src_frame < src_frames && !(up_valid && !up_ready)
            && (source_gap == 0 || $urandom % source_gap != 0)) begin
            if (src_frame == cut_frame && src_pos == cut_at) begin
                up_valid <= 1'b1;
                up_tag   <= 2'd3;
                up_data  <= 32'd0;
            end else begin
                up_valid <= 1'b1;
                up_tag   <= src_pos == 0 ? 2'd1 : src_pos == last_at[src_frame % 16] ? 2'd2 : 2'd0;
                up_data  <= {1'b1, src_frame[6:0], src_pos[23:0]};
                if (inject && src_frame == 1 && src_pos == 5000)
                    up_data <= {1'b1, src_frame[6:0], 24'd5001};
            end
        end
    end

    // ------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------
    task wait_usb(input integer cycles);
        repeat (cycles) @(posedge usb_clk);
    endtask

    task bridge_reset(input integer cycles);
        begin
            @(posedge usb_clk) #2 rst_usb = 1'b1;
            wait_usb(cycles);
            #2 rst_usb = 1'b0;
        end
    endtask

    integer done_guard = 400000;

    task wait_done(input integer want_frames, input integer want_responses);
        integer guard;
        begin
            guard = 0;
            while ((frames_good + frames_aborted < want_frames || responses < want_responses)
                   && guard < done_guard) begin
                @(posedge usb_clk);
                guard = guard + 1;
            end
            if (guard >= done_guard)
                fail("time-out waiting for packets");
            wait_usb(200);
        end
    endtask

    // bound the time from a command offered to its response at the host
    localparam RESPONSE_LIMIT = 1000;
    integer response_max = 0;

    task response_wait(input integer count);
        integer start;
        begin
            start = usb_cycles;
            while (responses < count && usb_cycles - start <= RESPONSE_LIMIT)
                @(posedge usb_clk);
            if (responses < count)
                fail("no response within the bound");
            if (usb_cycles - start > response_max)
                response_max = usb_cycles - start;
        end
    endtask

    integer i, want, seen_good;
    integer sent_across = 0, cut_after_last = 0;

    initial begin
        $timeformat(-9, 0, " ns", 0);
        if (!$value$plusargs("case=%s", test_case))
            test_case = "normal";
        if ($test$plusargs("inject"))
            inject = 1;
        if (!$value$plusargs("txe_min=%d", txe_min))
            txe_min = 4;
        $display("tb_usb_bridge: case %0s", test_case);

        wait_usb(20);
        #2 por_usb = 1'b0; rst_usb = 1'b0; rst_core = 1'b0;
        wait_usb(50);

        if (test_case == "normal") begin
            // frames and commands together, with stalls
            src_frames = 3;
            for (i = 0; i < 30; i = i + 1) begin
                send_command;
                wait_usb(1500 + $urandom % 2000);
            end
            wait_done(3, 30);
            want = 30;
            if (frames_good != 3 || frames_aborted != 0) fail("expected three complete frames");
            if (responses != want || commands_seen != want) fail("command or response missing");
        end else if (test_case == "reset") begin
            // bridge reset 8000 words into a frame packet
            src_frames = 3;
            send_command;
            wait (body_words >= FRAME_WORDS + 8000);
            send_command;
            bridge_reset(20);
            // an access in the first cycle after the reset
            send_command;
            wait_done(3, 2);
            if (frames_good != 2 || frames_aborted != 1) fail("expected one aborted and two complete frames");
            if (frames_aborted > 0 && aborted_prefix[0] < 8000) fail("aborted frame lost words the host had");
            if (commands_seen < 2 || responses < 2) fail("commands lost");
        end else if (test_case == "abort") begin
            // SDRAM-side cut by an abort word, with no stalls anywhere
            stall_percent = 0;
            source_gap = 0;
            src_frames = 3;
            cut_frame = 1;
            cut_at = 8000;
            wait_done(3, 0);
            if (frames_good != 2 || frames_aborted != 1) fail("expected one aborted and two complete frames");
            if (frames_aborted > 0 && aborted_prefix[0] != 8000) fail("aborted frame has the wrong prefix");
            // a complete frame packet moves one word a cycle
            $display("  last frame packet took %0d cycles for %0d words", frame_span, FRAME_WORDS + 2);
            if (frame_span != FRAME_WORDS + 2) fail("frame packet not sent at one word a cycle");
        end else if (test_case == "lengths") begin
            // a frame that ends early, one longer than its packet, one whole
            stall_percent = 0;
            src_frames = 3;
            last_at[0] = 8000;
            last_at[1] = FRAME_WORDS + 3;
            wait_done(3, 0);
            if (frames_good != 1 || frames_aborted != 2) fail("expected two aborted and one complete frame");
            if (reports_seen != 3) fail("expected three frame reports");
        end else if (test_case == "sent_reset") begin
            // bridge resets from a frame's last word at the port to its
            // trailer on the pins and past it
            src_frames = 40;
            for (i = 0; i < 12; i = i + 1) begin
                want = lasts_taken;
                wait (lasts_taken > want);
                seen_good = frames_good;
                wait_usb(2 + i);
                bridge_reset(16 + i % 3);
                wait_usb(60);
                if (frames_good > seen_good) sent_across = sent_across + 1;
                else                         cut_after_last = cut_after_last + 1;
            end
            src_frames = src_frame + 1;
            wait (src_frame == src_frames);
            wait_usb(40000);
            $display("  %0d resets after the trailer was sent, %0d before; reports up to %0d cycles into a reset",
                     sent_across, cut_after_last, reset_report_max);
            if (sent_across == 0 || cut_after_last == 0) fail("the resets did not straddle the trailer");
            if (reset_report_max < 0) fail("no frame was reported during a reset");
            if (reset_report_max > 7) fail("a frame was reported more than 7 cycles into a reset");
            if (reports_seen != frames_good) fail("reports differ from the frames complete at the host");
        end else if (test_case == "flood") begin
            // the core stops taking commands while 14 arrive back to back
            src_frames = 1;
            core_stall = 1'b1;
            for (i = 0; i < 14; i = i + 1) send_command;
            wait_usb(3000);
            $display("  %0d of 14 commands read while the core waits, FIFO level at most %0d",
                     down_head / 2, level_max);
            if (level_max < 9) fail("the command FIFO never reached its room limit");
            if (down_head >= 28) fail("every command was read while the core waits");
            core_stall = 1'b0;
            wait_done(1, 14);
            if (commands_seen != 14 || command_ids[14:1] != 14'h3FFF) fail("a command was lost");
        end else if (test_case == "pattern") begin
            // commands under a fixed or random flag pattern, each answered
            // within the bound, then frames under the same pattern
            if (!$value$plusargs("txe_low=%d", txe_low)) txe_low = 0;
            if (!$value$plusargs("rxf_low=%d", rxf_low)) rxf_low = 0;
            if (!$value$plusargs("frames=%d", want)) want = 0;
            $display("  usb_txe_n low %0d, usb_rxf_n low %0d (0 random stalls, -1 random stretches)", txe_low, rxf_low);
            for (i = 0; i < 8; i = i + 1) begin
                send_command;
                response_wait(i + 1);
                wait_usb(100 + $urandom % 300);
            end
            $display("  8 responses, the slowest %0d cycles after its command", response_max);
            // a response waits behind the frame packet, so it has no bound here
            if (want > 0) begin
                src_frames = want;
                seen_good = usb_cycles;
                wait_usb(5000);
                send_command;
                done_guard = 2000000;
                wait_done(want, 9);
                $display("  %0d frames and a response in %0d cycles", want, usb_cycles - seen_good - 200);
                if (frames_good != want || frames_aborted != 0) fail("a frame is missing or aborted");
            end
            if (commands_seen != responses) fail("command or response missing");
        end else if (test_case == "command") begin
            // bridge reset between the two words of a command
            src_frames = 1;
            for (i = 0; i < 4; i = i + 1) send_command;
            pause_after_word = down_tail;
            send_command;
            for (i = 0; i < 6; i = i + 1) send_command;
            wait (down_head > pause_after_word);
            wait_usb(5);
            bridge_reset(20);
            // responses waiting behind the cut frame packet are flushed
            // commands still in the FIFO at the reset are flushed with it
            wait_done(1, 6);
            if (command_ids[5]) fail("the cut command was taken");
            if (command_ids[11:6] != 6'b111111) fail("a command after the reset is missing");
        end else begin
            fail("unknown case");
        end

        if (reports_head != reports_tail) fail("frame sent without up_sent");
        $display("tb_usb_bridge: %0d packets, %0d frames complete, %0d aborted, %0d responses, %0d commands",
                 packets, frames_good, frames_aborted, responses, commands_seen);
        $display("tb_usb_bridge: %0d frame reports, at most %0d cycles after the trailer", reports_seen, report_delay_max);
        $display("tb_usb_bridge: early flags checked in %0d cycles, command room later than the FIFO level in %0d",
                 flag_cycles, room_late);
        if (errors == 0)
            $display("PASS tb_usb_bridge %0s", test_case);
        else
            $display("FAIL tb_usb_bridge %0s: %0d errors", test_case, errors);
        if (trace_file != 0)
            $fclose(trace_file);
        $finish;
    end
endmodule
