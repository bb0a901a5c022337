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
    output wire [31:0] write_word,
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

    // word buffer for write bursts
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
        .clk(clk), .flush(rst || in_hold),
        .in_valid(arrival), .in_data(in_data),
        .spare_valid(), .spare_next(spare_next),
        .out_valid(stage_valid), .out_data({is_sync, is_abort, is_last, is_first, stage}),
        .out_ready(wanted)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge clk) accept <= !spare_next && ready && !rst;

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

    // Count a frame's number a cycle after its end, so the count's enable
    // sees a register instead of the take decision. A sync word follows a
    // hold, which the FIFO stretches over several cycles, so it never
    // arrives in the cycle after an end.
    reg  ended = 1'b0;
    always @(posedge clk) ended <= ending;

    // credit sources of this cycle
    reg        credit_jump;
    reg  [8:0] release_add;
    wire pop  = write_pop;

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
    end

    // Read the buffer through the block RAM's output register. The pop
    // loads the latch and the output register follows on the next edge, so
    // write_word leaves the RAM two cycles after its pop, as the controller
    // expects. The controller pops only words that are in the buffer and
    // the buffer never fills, so a read never meets a write to its address.
    ring_ram #(.WIDTH(32), .ADDRESS_BITS(9)) buffer (
        .clk(clk),
        .write(store), .write_address(store_address), .write_data(store_word),
        .read(pop), .read_address(buffer_head), .read_data(write_word)
    );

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

    // Block a header while the ring is full, as the counters stood two
    // cycles ago, and in the two cycles after a commit and the cycle after
    // a drop, while the full test catches up and the idle state prepares
    // the next frame's count and lost flag. The occupancy is registered
    // first, so the flag takes one compare. A release seen late is safe.
    reg  [8:0] slots_used = 9'd0;
    reg        committed = 1'b0;

    always @(posedge clk) begin
        slots_used     <= write_count - release_count;
        committed      <= commit;
        header_blocked <= slots_used == 9'd256 || commit || committed || drop;
    end

    always @(posedge clk)
        if (rst) begin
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
            if (ended) next_seq <= next_seq + 1'b1;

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
    // read has been repeated. The table is read in every cycle through the
    // block RAM's output register (length_q).
    wire [14:0] length_q;
    ring_ram #(.WIDTH(15), .ADDRESS_BITS(8)) length_table (
        .clk(clk),
        .write(commit), .write_address(write_count[7:0]), .write_data(frame_words[14:0] - 1'b1),
        .read(1'b1), .read_address(read_count[7:0]), .read_data(length_q)
    );

    // request a full burst, or the rest of a finished frame; a request that
    // arrives a cycle late is harmless because only the controller pops
    always @(posedge clk) begin
        write_request <= !rst && ((front == F_OPEN && buffer_count >= BURST)
                          || (front == F_DRAIN && buffer_count != 10'd0));
        write_length  <= buffer_count >= BURST ? BURST[8:0] : buffer_count[8:0];
    end
    assign write_address = {1'b0, write_count[7:0], write_offset};

    // read side

    reg  [1:0]  resync = R_DRAIN;
    reg  [14:0] read_offset = 15'd0;
    reg         offset_zero = 1'b1;
    reg  [15:0] frame_length = 16'd0;
    reg  [14:0] frame_last = 15'd0;

    // Length table read port and the burst parameters, registered stage by
    // stage. A request waits until every stage has seen the current pointers.
    reg  [15:0] length_next = 16'd0;
    reg  [15:0] remaining = 16'd0;
    reg  [8:0]  burst_next = 9'd0;
    reg  [19:0] pace_charge = 20'd0;
    reg         pace_ok = 1'b0;
    reg         room_ok = 1'b0;
    reg  [9:0]  level_q = 10'd0;
    reg  [9:0]  room_limit = 10'd0;
    reg  [14:0] start_left = 15'd0;
    reg  [2:0]  settle = 3'd0;
    reg         ring_empty = 1'b1;
    wire        moving;

    // Pace reads to 464/1024 of the SDRAM word rate, 1.93 Gb/s, so that reads
    // and 1.05 Gb/s of writes stay inside 70% of the bus while a backlog drains.
    // A burst costs a whole multiple of 1,024, so only the upper bits of the
    // tokens are compared. The charge of a burst has the gain of its start
    // cycle taken off in advance, so the start takes one subtraction.
    localparam PACE_CAP = 1024 * BURST * 2;
    reg  [19:0] pace = 20'd0;

    always @(posedge clk) begin
        length_next <= offset_zero ? {1'b0, length_q} + 1'b1 : frame_length;
        remaining   <= length_next - {1'b0, read_offset};
        burst_next  <= remaining >= BURST ? BURST[8:0] : remaining[8:0];
        room_limit  <= remaining >= BURST ? 10'd512 - BURST[9:0] : 10'd512 - remaining[9:0];
        pace_charge <= {1'b0, burst_next, 10'd0} - 20'd464;
        pace_ok     <= pace[19:10] >= {1'b0, burst_next};
        level_q     <= out_level;
        room_ok     <= level_q <= room_limit;
        start_left  <= offset_zero ? length_next[14:0] - 1'b1 : frame_last - read_offset;

        // The empty flag is a cycle late. Every move of read_count clears
        // settle in its own cycle and a commit only fills the ring, so a late
        // flag can only hold settle at zero for one more cycle.
        ring_empty <= read_count == write_count;
        if (rst || read_start || moving || ring_empty)
            settle <= 3'd0;
        else if (settle != 3'd7)
            settle <= settle + 1'b1;
    end

    // settle is held at zero while the ring is empty and whenever a pointer moves
    assign read_request = resync == R_RUN && !read_busy && settle == 3'd7 && pace_ok && room_ok;
    assign read_length  = burst_next;
    assign read_address = {1'b0, read_count[7:0], read_offset};

    always @(posedge clk)
        if (rst)
            pace <= 20'd0;
        else if (read_start)
            pace <= pace - pace_charge;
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
        out_valid <= !rst && read_valid && resync == R_RUN;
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

    // Poll while pushed frames wait for their release. The flag is a cycle
    // late, so no poll is asked in the cycle after an answer, while the
    // flag may still show the count from before the release. A frame
    // pushed is polled for a cycle later.
    reg        awaiting = 1'b0;
    reg  [8:0] taken_applied = 9'd0;
    reg        baseline = 1'b0;
    reg        unreleased = 1'b0;
    reg        arrived = 1'b0;
    wire       ask = !awaiting && !out_hold && !rst
                     && ((resync == R_DRAIN && !read_busy) || (resync == R_RUN && unreleased && !arrived));
    wire       arrive = awaiting && answered;

    always @(posedge clk) begin
        unreleased <= read_count != release_count;
        arrived    <= arrive;
    end

    // taken_applied and release_count move only on an answer, so each stage
    // is settled by the time the answer is acted on
    reg  [8:0] taken_q = 9'd0;
    reg  [8:0] released = 9'd0;
    reg  [8:0] restart_count = 9'd0;
    always @(posedge clk) begin
        taken_q       <= taken_seen;
        released      <= taken_q - taken_applied;
        restart_count <= rst ? 9'd0 : release_count + (baseline ? released : 9'd0);
    end

    // check each release against the frames sent, a cycle later
    reg        release_check = 1'b0;
    reg  [8:0] released_q = 9'd0;
    reg  [8:0] sent_q = 9'd0;
    always @(posedge clk) begin
        release_check <= arrive && baseline && !rst;
        released_q    <= released;
        sent_q        <= read_count - release_count;
        if (rst)                                release_error <= 1'b0;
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
        release_gate <= !rst && awaiting_next && baseline_next && answered_next;

`ifndef SYNTHESIS
    // Check each registered flag against the compare it stands for, in
    // every cycle in which it is used
    always @(posedge clk) begin
        if (release_gate != (arrive && baseline))
            $error("ring_manager: release gate %b, arrive %b, baseline %b", release_gate, arrive, baseline);
        if (offset_zero != (read_offset == 15'd0))
            $error("ring_manager: offset_zero %b, read_offset %0d", offset_zero, read_offset);
        if (opening && write_count - release_count == 9'd256)
            $error("ring_manager: header opened with no slot free, write_count %0d, release_count %0d",
                   write_count, release_count);
        if (settle == 3'd7 && read_count == write_count)
            $error("ring_manager: settled with the ring empty, read_count %0d", read_count);
        if (ask && resync == R_RUN && read_count == release_count)
            $error("ring_manager: poll asked with every pushed frame released, read_count %0d", read_count);
        if (take_sync && ended)
            $error("ring_manager: sync word taken before the last frame's number was counted");
    end
`endif

    always @* begin
        release_add = release_gate ? released : 9'd0;
    end

    always @(posedge clk) begin
        if (ask) poll_request <= !poll_request;

        if (rst) begin
            resync        <= R_DRAIN;
            awaiting      <= poll_request != answer_late[3];
            baseline      <= 1'b0;
            read_count    <= 9'd0;
            release_count <= 9'd0;
            read_offset   <= 15'd0;
            offset_zero   <= 1'b1;
        end else begin
            if (ask)         awaiting <= 1'b1;
            else if (arrive) awaiting <= 1'b0;

            if (read_start && offset_zero) begin
                frame_length <= length_next;
                frame_last   <= length_next[14:0] - 1'b1;
            end
            if (read_start) begin
                return_offset <= read_offset;
                return_left   <= start_left;
                return_first  <= offset_zero;
                return_last   <= start_left == 15'd0;
            end

            if (read_valid) begin
                return_offset <= return_offset + 1'b1;
                return_left   <= return_left - 1'b1;
                return_first  <= 1'b0;
                return_last   <= return_left == 15'd1;
                if (read_last) begin
                    // a burst that does not end its frame ends short of
                    // frame_last, so the next offset is never zero
                    if (return_last) begin
                        read_offset <= 15'd0;
                        offset_zero <= 1'b1;
                        read_count  <= read_count + 1'b1;
                    end else begin
                        read_offset <= return_offset + 1'b1;
                        offset_zero <= 1'b0;
                    end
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
                    offset_zero <= 1'b1;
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
    end

    // Apply the credits four cycles later, which only delays them. Each
    // stage takes at most one adder: register the sources, form the gap a
    // sync word reports, add the frame credits, add the release, then move
    // the target.
    reg       jump_q = 1'b0, gap_q = 1'b0;
    reg       drop_q = 1'b0, end_q = 1'b0;
    reg [8:0] sync_value = 9'd0, seq_q = 9'd0, release_q = 9'd0;
    reg       jump_r = 1'b0;
    reg [8:0] jump_value = 9'd0, gap_r = 9'd0, add_r = 9'd0, release_r = 9'd0;
    reg       jump_s = 1'b0;
    reg [8:0] jump_base = 9'd0, credit_sum = 9'd0, release_s = 9'd0;
    reg       jump_t = 1'b0;
    reg [8:0] jump_target = 9'd0, credit_step = 9'd0;
    reg [8:0] credit_target = 9'd0;
    reg [8:0] credit_count = 9'd0;
    always @(posedge clk) begin
        jump_q     <= credit_jump;
        gap_q      <= take_sync && !fresh;
        drop_q     <= drop && abort_credit;
        end_q      <= take_frame && front == F_IDLE && (is_last || is_abort);
        sync_value <= stage[8:0];
        seq_q      <= next_seq;
        release_q  <= release_add;

        jump_r     <= jump_q;
        jump_value <= sync_value;
        gap_r      <= gap_q ? sync_value - seq_q : 9'd0;
        add_r      <= {8'd0, drop_q} + {8'd0, end_q};
        release_r  <= release_q;

        jump_s     <= jump_r;
        jump_base  <= jump_value;
        credit_sum <= gap_r + add_r;
        release_s  <= release_r;

        jump_t      <= jump_s;
        jump_target <= jump_base + release_s;
        credit_step <= credit_sum + release_s;

        credit_target <= jump_t ? jump_target : credit_target + credit_step;
        if (credit_count != credit_target) credit_count <= credit_count + 1'b1;
        credit_gray <= credit_count ^ (credit_count >> 1);
    end

    // lost flag: every SDRAM reset after the ring was first ready
    reg powered = 1'b0;
    reg reset_last = 1'b0;
    always @(posedge clk) begin
        reset_last <= rst;
        if (ready) powered <= 1'b1;
        if (rst && !reset_last && powered) begin
            loss_toggle <= !loss_toggle;
            flag_due    <= 1'b1;
        end else if (commit && carry_flag)
            flag_due <= 1'b0;
    end
endmodule

// Block RAM with registered read
// A read loads the latch and the output register follows on every edge,
// so read_data shows a word two edges after its read and holds it until
// the next read. A read of the word being written on the same edge is
// undefined.
module ring_ram #(
    parameter WIDTH        = 32,
    parameter ADDRESS_BITS = 9
) (
    input  wire                    clk,
    input  wire                    write,
    input  wire [ADDRESS_BITS-1:0] write_address,
    input  wire [WIDTH-1:0]        write_data,
    input  wire                    read,
    input  wire [ADDRESS_BITS-1:0] read_address,
    output wire [WIDTH-1:0]        read_data
);
    localparam WIDE = WIDTH > 18;

    wire [35:0] data = {{36-WIDTH{1'b0}}, write_data};
    wire [17:0] data_low = data[17:0];
    wire [17:0] data_high = data[35:18];
    /* verilator lint_off UNUSEDSIGNAL */ // the upper bits of a narrow word stay clear
    wire [17:0] out_low, out_high;
    wire [35:0] out = {out_high, out_low};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [13:0] port_a, port_b;
    wire [9:0]  write_index = {{10-ADDRESS_BITS{1'b0}}, write_address};
    wire [9:0]  read_index = {{10-ADDRESS_BITS{1'b0}}, read_address};

    // In 512 x 36 mode port A writes {DIB, DIA} at AD13:5 with byte enables
    // on AD3:0 and port B reads {DOB, DOA}. In 1,024 x 18 mode the word is
    // at AD13:4 with byte enables on AD1:0, and each port is its own.
    generate
        if (WIDE) begin : wide
            /* verilator lint_off UNUSEDSIGNAL */ // 512 words
            wire unused = write_index[9] || read_index[9];
            /* verilator lint_on UNUSEDSIGNAL */
            assign port_a    = {write_index[8:0], 1'b0, {4{write}}};
            assign port_b    = {read_index[8:0], 5'd0};
            assign read_data = out[WIDTH-1:0];
        end else begin : narrow
            assign port_a    = {write_index, 2'd0, {2{write}}};
            assign port_b    = {read_index, 4'd0};
            assign read_data = out_high[WIDTH-1:0];
        end
    endgenerate

    // Port A writes and port B reads in either mode. In the narrow mode
    // port B carries the data on DOB, and port A's output is left unused.
    DP16KD #(
        .DATA_WIDTH_A(WIDE ? 36 : 18),
        .DATA_WIDTH_B(WIDE ? 36 : 18),
        .REGMODE_A("OUTREG"),
        .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"),
        .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL"),
        .GSR("DISABLED")
    ) ram (
        .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(port_a[13]), .ADA12(port_a[12]), .ADA11(port_a[11]), .ADA10(port_a[10]),
        .ADA9(port_a[9]), .ADA8(port_a[8]), .ADA7(port_a[7]), .ADA6(port_a[6]), .ADA5(port_a[5]),
        .ADA4(port_a[4]), .ADA3(port_a[3]), .ADA2(port_a[2]), .ADA1(port_a[1]), .ADA0(port_a[0]),
        .DIA17(data_low[17]), .DIA16(data_low[16]), .DIA15(data_low[15]), .DIA14(data_low[14]),
        .DIA13(data_low[13]), .DIA12(data_low[12]), .DIA11(data_low[11]), .DIA10(data_low[10]),
        .DIA9(data_low[9]), .DIA8(data_low[8]), .DIA7(data_low[7]), .DIA6(data_low[6]),
        .DIA5(data_low[5]), .DIA4(data_low[4]), .DIA3(data_low[3]), .DIA2(data_low[2]),
        .DIA1(data_low[1]), .DIA0(data_low[0]),
        .DIB17(data_high[17]), .DIB16(data_high[16]), .DIB15(data_high[15]), .DIB14(data_high[14]),
        .DIB13(data_high[13]), .DIB12(data_high[12]), .DIB11(data_high[11]), .DIB10(data_high[10]),
        .DIB9(data_high[9]), .DIB8(data_high[8]), .DIB7(data_high[7]), .DIB6(data_high[6]),
        .DIB5(data_high[5]), .DIB4(data_high[4]), .DIB3(data_high[3]), .DIB2(data_high[2]),
        .DIB1(data_high[1]), .DIB0(data_high[0]),
        .DOA17(out_low[17]), .DOA16(out_low[16]), .DOA15(out_low[15]), .DOA14(out_low[14]),
        .DOA13(out_low[13]), .DOA12(out_low[12]), .DOA11(out_low[11]), .DOA10(out_low[10]),
        .DOA9(out_low[9]), .DOA8(out_low[8]), .DOA7(out_low[7]), .DOA6(out_low[6]),
        .DOA5(out_low[5]), .DOA4(out_low[4]), .DOA3(out_low[3]), .DOA2(out_low[2]),
        .DOA1(out_low[1]), .DOA0(out_low[0]),
        .CLKB(clk), .CEB(read), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(port_b[13]), .ADB12(port_b[12]), .ADB11(port_b[11]), .ADB10(port_b[10]),
        .ADB9(port_b[9]), .ADB8(port_b[8]), .ADB7(port_b[7]), .ADB6(port_b[6]), .ADB5(port_b[5]),
        .ADB4(port_b[4]), .ADB3(port_b[3]), .ADB2(port_b[2]), .ADB1(port_b[1]), .ADB0(port_b[0]),
        .DOB17(out_high[17]), .DOB16(out_high[16]), .DOB15(out_high[15]), .DOB14(out_high[14]),
        .DOB13(out_high[13]), .DOB12(out_high[12]), .DOB11(out_high[11]), .DOB10(out_high[10]),
        .DOB9(out_high[9]), .DOB8(out_high[8]), .DOB7(out_high[7]), .DOB6(out_high[6]),
        .DOB5(out_high[5]), .DOB4(out_high[4]), .DOB3(out_high[3]), .DOB2(out_high[2]),
        .DOB1(out_high[1]), .DOB0(out_high[0])
    );
endmodule
