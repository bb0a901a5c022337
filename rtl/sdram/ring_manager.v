// Frame ring manager
module ring_manager #(
    parameter BURST = 256
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,
    input  wire [35:0] in_data,
    output wire        in_ready,
    input  wire        in_hold,

    output reg         out_valid = 1'b0,
    output reg  [33:0] out_data = 34'd0,
    input  wire        out_hold,
    input  wire [9:0]  out_level,

    output reg  [8:0]  credit_gray = 9'd0,
    output reg         loss_toggle = 1'b0,
    output reg         poll_request = 1'b0,
    input  wire        poll_answer,
    input  wire [8:0]  taken_held,
    output reg         protocol_error = 1'b0,

    input  wire        ready,
    output reg         write_request = 1'b0,
    output wire [23:0] write_address,
    output reg  [8:0]  write_length = 9'd0,
    input  wire        write_busy,
    input  wire        write_pop,
    output reg  [31:0] write_word = 32'd0,
    output wire        read_request,
    output wire [23:0] read_address,
    output wire [8:0]  read_length,
    input  wire        read_busy,
    input  wire        read_start,
    input  wire        read_valid,
    input  wire        read_last,
    input  wire [31:0] read_word
);
    localparam TAG_FIRST = 2'd1, TAG_LAST = 2'd2;
    localparam F_IDLE = 2'd0, F_OPEN = 2'd1, F_DRAIN = 2'd2, F_ABANDON = 2'd3;
    localparam R_RUN = 2'd0, R_DRAIN = 2'd1, R_ASK = 2'd2;

    // Take a local copy of the reset, because the synchronizer that drives
    // it sits far from this logic. The FIFOs hold at once on the reset
    // itself, so the ring can neither take nor push a word in the cycle
    // this copy lags.
    reg local_reset = 1'b1;
    always @(posedge clk) local_reset <= rst;

    // Take a local copy of the input FIFO's hold too. The stage is flushed
    // by the hold itself, so in the cycle the copy lags, the front end can
    // still take the staged word, as if the hold had come a cycle later. The
    // word behind it is lost with the FIFO.
    reg hold_local = 1'b1;
    always @(posedge clk) hold_local <= in_hold;

    // sticky protocol errors, kept until an SDRAM reset
    reg front_error = 1'b0;
    reg release_error = 1'b0;

    // Register the error before it leaves, because the core synchronizes it
    // and a glitch of the OR could be caught as an error.
    always @(posedge clk) protocol_error <= front_error || release_error;

    // ring counters, slot = count modulo 256
    reg  [8:0] write_count = 9'd0;
    reg  [8:0] read_count = 9'd0;
    reg  [8:0] release_count = 9'd0;

    // front end

    reg  [1:0]  front = F_IDLE;
    reg         expect_sync = 1'b1;
    reg         fresh = 1'b1;
    reg  [8:0]  next_seq = 9'd0;
    reg  [15:0] frame_words = 16'd0;
    reg  [14:0] write_offset = 15'd0;
    reg         carry_flag = 1'b0;
    reg         flag_bit_set = 1'b0;
    reg         flag_due = 1'b0;
    reg         abort_credit = 1'b0;
    reg         overflow = 1'b0;

    // Word buffer for write bursts. The controller pops only words that
    // are in the buffer and the buffer never fills, so a read never meets a
    // write to its address, and synthesis is told to leave out the bypass
    // it would otherwise build between the block RAM and buffer_word.
    (* no_rw_check *)
    reg  [31:0] buffer [0:511];
    reg  [8:0]  buffer_head = 9'd0;
    reg  [8:0]  buffer_tail = 9'd0;
    reg  [9:0]  buffer_count = 10'd0;
    reg         buffer_space = 1'b1;
    reg         buffer_empty = 1'b1;

    // Stage each word in a skid buffer to keep the FIFO's block RAM output
    // off the decision logic, and keep in_ready a register of its own. A
    // hold empties both entries along with the FIFO. The writer sends the
    // tags one-hot, so the flags need no decode.
    wire        stage_valid, spare_next;
    wire [31:0] stage;
    wire        is_sync, is_abort, is_last, is_first;
    wire        wanted;
    reg         accept = 1'b0;
    reg         below_limit = 1'b1;

    assign in_ready = accept;

    wire arrival = in_valid && accept;

    /* verilator lint_off PINCONNECTEMPTY */
    skid_buffer #(.WIDTH(36)) stage_buffer (
        .clk(clk), .flush(local_reset || in_hold),
        .in_valid(arrival), .in_data(in_data),
        .spare_valid(), .spare_next(spare_next),
        .out_valid(stage_valid), .out_data({is_sync, is_abort, is_last, is_first, stage}),
        .out_ready(wanted)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge clk) accept <= !spare_next && ready && !local_reset;

    // Decide from registers alone whether the staged word is wanted. The
    // stage enable leaves out the hold and the reset, because either one
    // empties the stage anyway. The decision is split at two kept nets,
    // which stops synthesis from folding it into one deep shared cone.
    reg  header_blocked = 1'b0;
    reg  stopped = 1'b1;

    always @(posedge clk) stopped <= in_hold || rst;

    (* keep *) wire frame_wanted = (front == F_IDLE && (!is_first || !header_blocked))
                                   || (front == F_OPEN && !is_first && buffer_space);
    (* keep *) wire frame_live   = stage_valid && !stopped && !is_sync && !expect_sync;

    assign wanted = expect_sync || is_sync || frame_wanted;

    wire word_valid = stage_valid && !stopped;
    wire take       = word_valid && wanted;
    wire take_sync  = word_valid && is_sync && expect_sync;
    wire take_frame = frame_live && frame_wanted;
    wire opening    = take_frame && front == F_IDLE && is_first;
    wire room       = !overflow && below_limit;
    wire body       = !is_first && !is_abort;
    wire adding     = take_frame && front == F_OPEN && body && room;
    wire ending     = take_frame && (is_last || is_abort);

    // Count body words without the hold and the reset. Either one ends the
    // open frame in the same cycle, so the count is not used again.
    wire counting   = stage_valid && body && !is_sync && front == F_OPEN && !expect_sync && buffer_space && room;

    always @(posedge clk)
        if (front == F_IDLE) frame_words <= 16'd1;
        else if (counting)   frame_words <= frame_words + 1'b1;

    // keep header bit 6 as it arrives; the last copy is the pushed word's
    always @(posedge clk)
        if (front == F_OPEN && frame_words == 16'd2) flag_bit_set <= stage[6];

    // a slot takes 32,768 words; the flag is set a word ahead
    always @(posedge clk)
        below_limit <= front == F_IDLE
                       || (frame_words != 16'd32768 && !(frame_words == 16'd32767 && counting));

    // set the lost flag in header word 2 and keep word 7, the XOR check, in step
    reg  [31:0] stored_word;
    always @* begin
        stored_word = stage;
        if (carry_flag && frame_words == 16'd2) stored_word[6] = 1'b1;
        if (carry_flag && frame_words == 16'd7 && !flag_bit_set) stored_word[6] = !stage[6];
    end

    wire push = opening || adding;

    // credit sources of this cycle
    reg        credit_jump;
    reg  [8:0] credit_add;
    reg  [8:0] release_add;
    wire pop  = write_pop;

    // Read through a second register
    // The block RAM's latch output is slow, so the word is registered once
    // more next to the RAM before it travels to the controller's data
    // register. The controller pops two cycles ahead.
    reg [31:0] buffer_word = 32'd0;

    // Write each word into the RAM a cycle after its push, from registers.
    // The buffer count trails the pointers by a cycle, so a word is counted,
    // and can be popped, only once it is in the RAM.
    reg        store = 1'b0;
    reg [8:0]  store_address = 9'd0;
    reg [31:0] store_word = 32'd0;

    always @(posedge clk) begin
        store         <= push;
        store_address <= buffer_tail;
        store_word    <= stored_word;
        if (store) buffer[store_address] <= store_word;
        if (pop)   buffer_word <= buffer[buffer_head];
        write_word <= buffer_word;
    end

    // The empty flag shows the pointers of the cycle before, so a commit
    // waits out the cycle after a push; a last word pushed into an empty
    // buffer would otherwise be committed unwritten.
    reg  pushed = 1'b0;
    always @(posedge clk) pushed <= push;
    wire commit = front == F_DRAIN && buffer_empty && !pushed && !write_busy;

    // A write request reaches the controller three cycles after the state it
    // was drawn from, so an abandoned frame keeps its buffer until every
    // request raised for it has run out.
    reg  [1:0] abandon_age = 2'd0;
    always @(posedge clk)
        if (front != F_ABANDON)       abandon_age <= 2'd0;
        else if (abandon_age != 2'd3) abandon_age <= abandon_age + 1'b1;
    wire drop = front == F_ABANDON && abandon_age == 2'd3 && !write_busy;

    // Block a header while the ring is full, as the counters stood a cycle
    // ago, and in the cycle after a commit or a drop, while the full test
    // catches up and the idle state prepares the next frame's count and
    // lost flag. A release seen late is safe.
    wire ring_full = !local_reset && write_count - release_count == 9'd256;

    always @(posedge clk)
        header_blocked <= ring_full || commit || drop;

    always @(posedge clk)
        if (local_reset) begin
            front        <= F_IDLE;
            expect_sync  <= 1'b1;
            fresh        <= 1'b1;
            buffer_head  <= 9'd0;
            buffer_tail  <= 9'd0;
            buffer_count <= 10'd0;
            buffer_space <= 1'b1;
            buffer_empty <= 1'b1;
            write_count  <= 9'd0;
            overflow     <= 1'b0;
            abort_credit <= 1'b0;
            carry_flag   <= 1'b0;
            front_error  <= 1'b0;
        end else begin
            // buffer pointers
            if (push) buffer_tail <= buffer_tail + 1'b1;
            if (pop)  buffer_head <= buffer_head + 1'b1;
            // the count trails the pointers by a cycle, the buffer never fills
            buffer_count <= {1'b0, buffer_tail - buffer_head};
            buffer_empty <= buffer_tail == buffer_head;
            buffer_space <= buffer_count < 10'd506;

            // frame numbers
            if (take_sync) begin
                expect_sync <= 1'b0;
                fresh       <= 1'b0;
                next_seq    <= stage[8:0];
            end
            if (ending) next_seq <= next_seq + 1'b1;

            // only a sync word is expected after a hold
            if (take && is_sync != expect_sync) front_error <= 1'b1;

            case (front)
            F_IDLE: begin
                // prepare the next frame while none is open
                write_offset <= 15'd0;
                carry_flag   <= flag_due;
                overflow     <= 1'b0;
                if (opening) front <= F_OPEN;
                else if (take_frame && body) front_error <= 1'b1;
            end
            F_OPEN:
                if (hold_local) begin
                    // a core reset cut the frame; its sync word settles the credit
                    front        <= F_ABANDON;
                    abort_credit <= 1'b0;
                end else if (word_valid && is_first) begin
                    front_error  <= 1'b1;
                    front        <= F_ABANDON;
                    abort_credit <= 1'b1;
                end else if (take_frame) begin
                    // a body word taken here is added exactly when there is room
                    if (is_abort || (is_last && !room)) begin
                        front        <= F_ABANDON;
                        abort_credit <= 1'b1;
                    end else if (is_last)
                        front <= F_DRAIN;
                    else if (!room)
                        overflow <= 1'b1;
                end
            F_DRAIN:
                if (commit) begin
                    write_count <= write_count + 1'b1;
                    front       <= F_IDLE;
                end
            F_ABANDON:
                if (drop) begin
                    buffer_head  <= buffer_tail;
                    buffer_count <= 10'd0;
                    buffer_empty <= 1'b1;
                    front        <= F_IDLE;
                    abort_credit <= 1'b0;
                end
            endcase

            if (pop) write_offset <= write_offset + 1'b1;
            if (hold_local) expect_sync <= 1'b1;
        end

    // Commit records the frame length. A commit can write the entry being
    // read only while the ring is empty, and no request is made until that
    // read has been repeated, so synthesis is told to leave out the bypass
    // that would sit between the block RAM and length_q.
    (* no_rw_check *)
    reg  [14:0] length_table [0:255];
    always @(posedge clk)
        if (commit) length_table[write_count[7:0]] <= frame_words[14:0] - 1'b1;

    // request a full burst, or the rest of a finished frame; a request that
    // arrives a cycle late is harmless because only the controller pops
    always @(posedge clk) begin
        write_request <= !local_reset && ((front == F_OPEN && buffer_count >= BURST)
                                  || (front == F_DRAIN && buffer_count != 10'd0));
        write_length  <= buffer_count >= BURST ? BURST[8:0] : buffer_count[8:0];
    end
    assign write_address = {1'b0, write_count[7:0], write_offset};

    // read side

    reg  [1:0]  resync = R_DRAIN;
    reg  [14:0] read_offset = 15'd0;
    reg  [15:0] frame_length = 16'd0;
    reg  [14:0] frame_last = 15'd0;
    reg  [14:0] length_word = 15'd0;

    // Length table read port and the burst parameters, registered stage by
    // stage. A request waits until every stage has seen the current pointers.
    reg  [14:0] length_q = 15'd0;
    reg  [15:0] length_next = 16'd0;
    reg  [15:0] remaining = 16'd0;
    reg  [8:0]  burst_next = 9'd0;
    reg  [19:0] pace_cost = 20'd0;
    reg         pace_ok = 1'b0;
    reg         room_ok = 1'b0;
    reg  [9:0]  level_q = 10'd0;
    reg  [9:0]  room_limit = 10'd0;
    reg  [14:0] start_left = 15'd0;
    reg  [2:0]  settle = 3'd0;
    wire        moving;

    // Pace reads to 464/1024 of the SDRAM word rate, 1.93 Gb/s, so that reads
    // and 1.05 Gb/s of writes stay inside 70% of the bus while a backlog drains.
    // A burst costs a whole multiple of 1,024, so only the upper bits of the
    // tokens are compared.
    localparam PACE_CAP = 1024 * BURST * 2;
    reg  [19:0] pace = 20'd0;

    always @(posedge clk) begin
        length_word <= length_table[read_count[7:0]];
        length_q    <= length_word;
        length_next <= read_offset == 15'd0 ? {1'b0, length_q} + 1'b1 : frame_length;
        remaining   <= length_next - {1'b0, read_offset};
        burst_next  <= remaining >= BURST ? BURST[8:0] : remaining[8:0];
        room_limit  <= remaining >= BURST ? 10'd512 - BURST[9:0] : 10'd512 - remaining[9:0];
        pace_cost   <= {1'b0, burst_next, 10'd0};
        pace_ok     <= pace[19:10] >= {1'b0, burst_next};
        level_q     <= out_level;
        room_ok     <= level_q <= room_limit;
        start_left  <= read_offset == 15'd0 ? length_next[14:0] - 1'b1 : frame_last - read_offset;

        if (local_reset || read_start || moving || read_count == write_count)
            settle <= 3'd0;
        else if (settle != 3'd7)
            settle <= settle + 1'b1;
    end

    // settle is held at zero while the ring is empty and whenever a pointer moves
    assign read_request = resync == R_RUN && !read_busy && settle == 3'd7 && pace_ok && room_ok;
    assign read_length  = burst_next;
    assign read_address = {1'b0, read_count[7:0], read_offset};

    always @(posedge clk)
        if (local_reset)
            pace <= 20'd0;
        else if (read_start)
            pace <= pace - pace_cost + 20'd464;
        else if (pace < PACE_CAP)
            pace <= pace + 20'd464;

    // Tag the returned words and move the read pointers with the burst's
    // last word. The first and last marks are registers, counted down from
    // the words left at the burst's start, to keep the offset compare off
    // the pointers.
    reg  [14:0] return_offset = 15'd0;
    reg  [14:0] return_left = 15'd0;
    reg         return_first = 1'b0;
    reg         return_last = 1'b0;
    wire [1:0]  return_tag = return_first ? TAG_FIRST : return_last ? TAG_LAST : 2'd0;

    // one register toward the FIFO, whose space was reserved before the burst
    always @(posedge clk) begin
        out_valid <= !local_reset && read_valid && resync == R_RUN;
        out_data  <= {return_tag, read_word};
    end

    // release poll

    wire       answer_seen;
    wire [8:0] taken_seen;
    sync_bit #(.WIDTH(10)) from_reader (
        .clk(clk), .rst(1'b0), .d({poll_answer, taken_held}), .q({answer_seen, taken_seen})
    );

    // Act on an answer four cycles after it is seen. The count is sampled a
    // cycle after the answer, then the release and the restart pointer are
    // formed in registers, because the crossing's flops sit far from the
    // pointers.
    reg  [3:0] answer_late = 4'd0;
    always @(posedge clk) answer_late <= {answer_late[2:0], answer_seen};
    wire answered = answer_late[3] == poll_request;

    reg        awaiting = 1'b0;
    reg  [8:0] taken_applied = 9'd0;
    reg        baseline = 1'b0;
    wire       ask = !awaiting && !out_hold && !local_reset
                     && ((resync == R_DRAIN && !read_busy) || (resync == R_RUN && read_count != release_count));
    wire       arrive = awaiting && answered;

    // taken_applied and release_count move only on an answer, so each stage
    // is settled by the time the answer is acted on
    reg  [8:0] taken_q = 9'd0;
    reg  [8:0] released = 9'd0;
    reg  [8:0] restart_count = 9'd0;
    always @(posedge clk) begin
        taken_q       <= taken_seen;
        released      <= taken_q - taken_applied;
        restart_count <= local_reset ? 9'd0 : release_count + (baseline ? released : 9'd0);
    end

    // check each release against the frames sent, a cycle later
    reg        release_check = 1'b0;
    reg  [8:0] released_q = 9'd0;
    reg  [8:0] sent_q = 9'd0;
    always @(posedge clk) begin
        release_check <= arrive && baseline && !local_reset;
        released_q    <= released;
        sent_q        <= read_count - release_count;
        if (local_reset)                                release_error <= 1'b0;
        else if (release_check && released_q > sent_q) release_error <= 1'b1;
    end
    assign moving = (read_valid && read_last) || (arrive && resync == R_ASK);

    // Form the release gate a cycle ahead from the next values of its
    // terms, so the release register is cleared from one flip-flop.
    wire awaiting_next = ask || (awaiting && !arrive);
    wire baseline_next = baseline || (arrive && resync == R_ASK);
    wire answered_next = answer_late[2] == (poll_request ^ ask);
    reg  release_gate = 1'b0;
    always @(posedge clk)
        release_gate <= !local_reset && awaiting_next && baseline_next && answered_next;

`ifndef SYNTHESIS
    // Check the early gate against the terms it stands for
    always @(posedge clk)
        if (release_gate != (arrive && baseline))
            $error("ring_manager: release gate %b, arrive %b, baseline %b", release_gate, arrive, baseline);
`endif

    always @* begin
        release_add = release_gate ? released : 9'd0;
    end

    always @(posedge clk) begin
        if (ask) poll_request <= !poll_request;

        if (local_reset) begin
            resync        <= R_DRAIN;
            awaiting      <= poll_request != answer_late[3];
            baseline      <= 1'b0;
            read_count    <= 9'd0;
            release_count <= 9'd0;
            read_offset   <= 15'd0;
        end else begin
            if (ask)         awaiting <= 1'b1;
            else if (arrive) awaiting <= 1'b0;

            if (read_start && read_offset == 15'd0) begin
                frame_length <= length_next;
                frame_last   <= length_next[14:0] - 1'b1;
            end
            if (read_start) begin
                return_offset <= read_offset;
                return_left   <= start_left;
                return_first  <= read_offset == 15'd0;
                return_last   <= start_left == 15'd0;
            end

            if (read_valid) begin
                return_offset <= return_offset + 1'b1;
                return_left   <= return_left - 1'b1;
                return_first  <= 1'b0;
                return_last   <= return_left == 15'd1;
                if (read_last) begin
                    if (return_last) begin
                        read_offset <= 15'd0;
                        read_count  <= read_count + 1'b1;
                    end else
                        read_offset <= return_offset + 1'b1;
                end
            end

            if (arrive) begin
                if (baseline) release_count <= restart_count;
                taken_applied <= taken_q;
                if (resync == R_ASK) begin
                    // restart from the oldest frame the bridge has not taken
                    baseline    <= 1'b1;
                    read_count  <= restart_count;
                    read_offset <= 15'd0;
                    resync      <= R_RUN;
                end
            end
            if (ask && resync == R_DRAIN) resync <= R_ASK;
            if (out_hold) resync <= R_DRAIN;
        end
    end

    // credits toward the core, stepped one at a time through a Gray code

    always @* begin
        credit_jump = take_sync && fresh;
        credit_add  = {8'd0, drop && abort_credit}
                    + {8'd0, take_frame && front == F_IDLE && (is_last || is_abort)};
    end

    // Apply the credits two cycles later, which only delays them: first
    // register the sources, then sum them, then move the target.
    reg       jump_q = 1'b0, gap_q = 1'b0;
    reg [8:0] sync_value = 9'd0, seq_q = 9'd0;
    reg [8:0] add_q = 9'd0, release_q = 9'd0;
    reg       jump_r = 1'b0;
    reg [8:0] jump_value = 9'd0, add_r = 9'd0, release_r = 9'd0;
    reg [8:0] credit_target = 9'd0;
    reg [8:0] credit_count = 9'd0;
    always @(posedge clk) begin
        jump_q     <= credit_jump;
        gap_q      <= take_sync && !fresh;
        sync_value <= stage[8:0];
        seq_q      <= next_seq;
        add_q      <= credit_add;
        release_q  <= release_add;

        jump_r     <= jump_q;
        jump_value <= sync_value;
        add_r      <= add_q + (gap_q ? sync_value - seq_q : 9'd0);
        release_r  <= release_q;

        credit_target <= (jump_r ? jump_value : credit_target + add_r) + release_r;
        if (credit_count != credit_target) credit_count <= credit_count + 1'b1;
        credit_gray <= credit_count ^ (credit_count >> 1);
    end

    // lost flag: every SDRAM reset after the first initialization
    reg powered = 1'b0;
    reg reset_last = 1'b0;
    always @(posedge clk) begin
        reset_last <= local_reset;
        if (ready) powered <= 1'b1;
        if (local_reset && !reset_last && powered) begin
            loss_toggle <= !loss_toggle;
            flag_due    <= 1'b1;
        end else if (commit && carry_flag)
            flag_due <= 1'b0;
    end
endmodule
