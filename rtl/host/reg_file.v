// Register file
module reg_file (
    input  wire        clk,
    input  wire        rst,

    input  wire        cmd_valid,
    input  wire        cmd_rw,
    input  wire [15:0] cmd_addr,
    input  wire [31:0] cmd_wdata,
    output wire        cmd_ready,
    output reg         rsp_valid = 1'b0,
    output reg  [15:0] rsp_addr = 16'd0,
    output reg  [7:0]  rsp_status = 8'd0,
    output reg         rsp_rw = 1'b0,
    output reg  [31:0] rsp_data = 32'd0,
    input  wire        rsp_ready,

    // frame settings
    input  wire        fire,
    output reg  [18:0] pitch = 19'd255335,
    output reg  [11:0] delay_offset = 12'hFE0,
    output reg  [3:0]  window = 4'd7,
    output reg  [3:0]  out_shift = 4'd0,
    output reg  [63:0] element_mask = 64'd0,
    output wire [15:0] settings_seq,
    output wire        cond_wr,
    output wire [5:0]  cond_idx,
    output wire [31:0] cond_wdata,
    input  wire [31:0] cond_rdata,

    // control
    output reg         arm = 1'b0,
    output reg         raw_request = 1'b0,
    input  wire        disarm,
    input  wire        raw_taken,
    output reg         clear_faults = 1'b0,
    output wire        watchdog_kick,
    output reg  [4:0]  reset_request = 5'd0,

    // sequencer settings
    output reg  [15:0] pulse_period = 16'd45000,
    output reg  [1:0]  wavelengths = 2'd2,
    output reg  [15:0] lambda_settle = 16'd900,
    output reg  [7:0]  fire_width = 8'd9,
    output reg  [23:0] watchdog_timeout = 24'd250000,

    // link settings
    output reg  [15:0] parity_limit = 16'd4,
    output reg  [15:0] parity_window = 16'd256,
    output reg  [15:0] train_dwell = 16'd64,
    output reg         spi_start = 1'b0,
    output reg  [15:0] spi_word = 16'd0,
    input  wire        spi_busy,
    input  wire [7:0]  spi_received,

    // status
    input  wire        interlock_closed,
    input  wire        watchdog_alive,
    input  wire        trained_l,
    input  wire        trained_r,
    input  wire        clock_present_l,
    input  wire        clock_present_r,
    input  wire        ring_room,
    input  wire        fire_permitted,
    input  wire        training,
    input  wire        sdram_ready,
    input  wire [31:0] pulse_index,
    input  wire        frame_done,
    input  wire [8:0]  ring_free,
    input  wire [31:0] parity_errors,
    input  wire [31:0] lane_aligned,
    input  wire [15:0] train_count,
    input  wire [10:0] fault_events
);
    localparam [31:0] DESIGN_ID      = 32'h47504154;
    localparam [31:0] DESIGN_VERSION = 32'h00010000;

    localparam [7:0] STATUS_OK        = 8'd0;
    localparam [7:0] STATUS_UNKNOWN   = 8'd1;
    localparam [7:0] STATUS_READ_ONLY = 8'd2;

    reg        busy = 1'b0;
    reg        reading = 1'b0;
    reg [10:0] faults = 11'd0;
    reg [31:0] frames_done = 32'd0;
    reg [15:0] settings_count = 16'd0;
    reg        dirty = 1'b0;

    wire accept = cmd_valid && !busy;
    wire write  = accept && cmd_rw;

    assign cmd_ready     = !busy;
    assign watchdog_kick = accept;

    // decode
    wire aligned  = cmd_addr[1:0] == 2'b00;
    wire is_cond  = aligned && cmd_addr[15:8] == 8'h02;
    wire is_frame = aligned && cmd_addr[15:8] == 8'h01 && cmd_addr[7:0] <= 8'h14;

    reg known, writable;
    always @*
        if (!aligned) begin
            known    = 1'b0;
            writable = 1'b0;
        end else begin
            case (cmd_addr)
            16'h0000, 16'h0004,
            16'h0400, 16'h0404, 16'h0408, 16'h040C, 16'h0410,
            16'h0414, 16'h0418, 16'h041C, 16'h0420: begin
                known    = 1'b1;
                writable = 1'b0;
            end
            16'h0008, 16'h000C, 16'h0010,
            16'h0300, 16'h0304, 16'h0308, 16'h030C, 16'h0310,
            16'h0500, 16'h0504, 16'h0508, 16'h0600: begin
                known    = 1'b1;
                writable = 1'b1;
            end
            default: begin
                known    = is_frame || is_cond;
                writable = is_frame || is_cond;
            end
            endcase
        end

    wire do_write = write && writable;

    // forward conditioner entries
    assign cond_wr    = do_write && is_cond;
    assign cond_idx   = cmd_addr[7:2];
    assign cond_wdata = cmd_wdata;

    // writes
    always @(posedge clk)
        if (rst) begin
            pitch            <= 19'd255335;
            delay_offset     <= 12'hFE0;
            window           <= 4'd7;
            out_shift        <= 4'd0;
            element_mask     <= 64'd0;
            pulse_period     <= 16'd45000;
            wavelengths      <= 2'd2;
            lambda_settle    <= 16'd900;
            fire_width       <= 8'd9;
            watchdog_timeout <= 24'd250000;
            parity_limit     <= 16'd4;
            parity_window    <= 16'd256;
            train_dwell      <= 16'd64;
            spi_word         <= 16'd0;
        end else if (do_write) begin
            case (cmd_addr)
            16'h0100: pitch            <= cmd_wdata[18:0];
            16'h0104: delay_offset     <= cmd_wdata[11:0];
            16'h0108: window           <= cmd_wdata[3:0] | 4'd1;
            16'h010C: out_shift        <= cmd_wdata[3:0];
            16'h0110: element_mask[31:0]  <= cmd_wdata;
            16'h0114: element_mask[63:32] <= cmd_wdata;
            16'h0300: pulse_period     <= cmd_wdata[15:0];
            16'h0304: wavelengths      <= cmd_wdata[1:0];
            16'h0308: lambda_settle    <= cmd_wdata[15:0];
            16'h030C: fire_width       <= cmd_wdata[7:0];
            16'h0310: watchdog_timeout <= cmd_wdata[23:0];
            16'h0500: parity_limit     <= cmd_wdata[15:0];
            16'h0504: parity_window    <= cmd_wdata[15:0];
            16'h0508: train_dwell      <= cmd_wdata[15:0];
            16'h0600: spi_word         <= cmd_wdata[15:0];
            default: ;
            endcase
        end

    wire control_write = do_write && cmd_addr == 16'h0008;

    // control bits and pulses
    always @(posedge clk)
        if (rst) begin
            arm           <= 1'b0;
            raw_request   <= 1'b0;
            clear_faults  <= 1'b0;
            reset_request <= 5'd0;
            spi_start     <= 1'b0;
        end else begin
            if (disarm)
                arm <= 1'b0;
            else if (control_write)
                arm <= cmd_wdata[0];

            if (control_write)
                raw_request <= cmd_wdata[1];
            else if (raw_taken)
                raw_request <= 1'b0;

            clear_faults  <= control_write && cmd_wdata[2];
            reset_request <= do_write && cmd_addr == 16'h0010 ? cmd_wdata[4:0] : 5'd0;
            spi_start     <= do_write && cmd_addr == 16'h0600;
        end

    // Count a frame-shaping write against the next fire. The number a fire
    // must carry is shown ahead of time, so the frame controller latches
    // settings_seq in the fire cycle together with the shadow registers.
    wire frame_write = do_write && (is_frame || is_cond);

    always @(posedge clk)
        if (rst) begin
            settings_count <= 16'd0;
            dirty    <= 1'b0;
        end else if (fire) begin
            settings_count <= settings_count + dirty;
            dirty    <= frame_write;
        end else if (frame_write) begin
            dirty <= 1'b1;
        end

    assign settings_seq = settings_count + dirty;

    // sticky faults and frame count
    always @(posedge clk)
        if (rst) begin
            faults      <= 11'd0;
            frames_done <= 32'd0;
        end else begin
            faults <= (clear_faults ? 11'd0 : faults) | fault_events;
            if (frame_done)
                frames_done <= frames_done + 1'b1;
        end

    wire [31:0] status_word = {21'd0, sdram_ready, training, fire_permitted, ring_room,
                               clock_present_r, clock_present_l, trained_r, trained_l,
                               watchdog_alive, interlock_closed, arm};

    // read back
    reg [31:0] read_word;
    always @*
        case (rsp_addr)
        16'h0000: read_word = DESIGN_ID;
        16'h0004: read_word = DESIGN_VERSION;
        16'h0008: read_word = {30'd0, raw_request, arm};
        16'h0100: read_word = {13'd0, pitch};
        16'h0104: read_word = {20'd0, delay_offset};
        16'h0108: read_word = {28'd0, window};
        16'h010C: read_word = {28'd0, out_shift};
        16'h0110: read_word = element_mask[31:0];
        16'h0114: read_word = element_mask[63:32];
        16'h0300: read_word = {16'd0, pulse_period};
        16'h0304: read_word = {30'd0, wavelengths};
        16'h0308: read_word = {16'd0, lambda_settle};
        16'h030C: read_word = {24'd0, fire_width};
        16'h0310: read_word = {8'd0, watchdog_timeout};
        16'h0400: read_word = status_word;
        16'h0404: read_word = {21'd0, faults};
        16'h0408: read_word = pulse_index;
        16'h040C: read_word = frames_done;
        16'h0410: read_word = {23'd0, ring_free};
        16'h0414: read_word = parity_errors;
        16'h0418: read_word = {16'd0, settings_count};
        16'h041C: read_word = lane_aligned;
        16'h0420: read_word = {16'd0, train_count};
        16'h0500: read_word = {16'd0, parity_limit};
        16'h0504: read_word = {16'd0, parity_window};
        16'h0508: read_word = {16'd0, train_dwell};
        16'h0600: read_word = {spi_busy, 23'd0, spi_received};
        default:  read_word = rsp_addr[15:8] == 8'h02 ? cond_rdata : 32'd0;
        endcase

    // Answer one command at a time: the command is taken and written in one
    // cycle, read back in the next, when cond_rdata has arrived, and held
    // until the response is taken. A COND write is answered with the value
    // written, because the table's mirror still returns the old entry in the
    // cycle after its own write.
    reg        cond_written = 1'b0;
    reg [31:0] cond_value = 32'd0;

    always @(posedge clk)
        if (accept) begin
            cond_written <= cmd_rw && is_cond;
            cond_value   <= {cmd_wdata[31:16], 4'd0, cmd_wdata[11:0]};
        end

    always @(posedge clk)
        if (rst) begin
            busy      <= 1'b0;
            reading   <= 1'b0;
            rsp_valid <= 1'b0;
        end else begin
            if (accept) begin
                busy       <= 1'b1;
                reading    <= 1'b1;
                rsp_addr   <= cmd_addr;
                rsp_rw     <= cmd_rw;
                rsp_status <= !known ? STATUS_UNKNOWN
                            : cmd_rw && !writable ? STATUS_READ_ONLY : STATUS_OK;
            end

            if (reading) begin
                reading   <= 1'b0;
                rsp_valid <= 1'b1;
                rsp_data  <= rsp_status == STATUS_UNKNOWN ? 32'd0
                           : cond_written ? cond_value : read_word;
            end

            if (rsp_valid && rsp_ready) begin
                rsp_valid <= 1'b0;
                busy      <= 1'b0;
            end
        end
endmodule
