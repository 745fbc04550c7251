// ============================================================================
// camera_head_model.v : camera head with 7:1 link, faults, I2C
// ============================================================================
`timescale 1ps/1fs

module camera_head_model #(
    parameter        NAME            = "A",
    parameter        FRAME_LINES     = 800,
    parameter        LINE_PIXELS     = 1280,
    parameter        LINE_WORDS      = 1600,
    parameter        LUMA_FILE       = "",
    parameter        LUMA_FRAMES     = 1,
    parameter real   PPM             = 0.0,     // word clock offset
    parameter real   DRIFT_PPM       = 0.0,     // triangular drift amplitude
    parameter real   DRIFT_PERIOD_US = 2000.0,
    parameter real   FRAME_DELAY_US  = 30.0,    // frame sync to line 0
    parameter [6:0]  I2C_ADDRESS     = 7'h3C
) (
    input  wire       fsync,
    output reg        clk_p,
    output reg  [3:0] data_p,
    inout  wire       scl,
    inout  wire       sda
);

    localparam [6:0]  CLOCK_PATTERN = 7'b1100011;
    localparam [3:0]  CODE_IDLE     = 4'h0;
    localparam [3:0]  CODE_HEADER   = 4'h1;
    localparam [3:0]  CODE_PIXEL    = 4'h2;
    localparam [3:0]  CODE_TRAILER  = 4'h3;
    localparam        FRAME_PIXELS  = FRAME_LINES * LINE_PIXELS;
    localparam        PERIODS       = 64;

    // ------------------------------------------------------------------------
    // Frame content
    // ------------------------------------------------------------------------
    reg [11:0] luma [0:LUMA_FRAMES*FRAME_PIXELS-1];
    integer    fill;

    initial begin
        for (fill = 0; fill < LUMA_FRAMES * FRAME_PIXELS; fill = fill + 1)
            luma[fill] = fill[11:0];
        if (LUMA_FILE != "")
            $readmemh(LUMA_FILE, luma);
    end

    // ------------------------------------------------------------------------
    // Fault controls, set by the testbench
    // ------------------------------------------------------------------------
    // Periods are counted in frame-sync pulses seen on the pin, from 1. A
    // value of 0 leaves the fault off.
    integer crc_period,   crc_line;
    integer tag_period,   tag_line;          // tag_line -1: every line
    integer skip_period,  skip_line;
    integer drop_period;
    integer lines_stop_period, lines_stop_line;
    integer miss_sync_period;
    integer reboot_period;
    integer clock_stop_period;
    integer clock_stop_word;                 // words after the line 0 header
    real    clock_stop_us;
    real    frame_delay_us;
    real    data_skew_ps;                    // data lanes later than the clock lane
    reg     send_reversed;                   // bit 0 of each lane first in time

    // Stop by time: counted from the pulse of pin period timed_stop_period,
    // or from time 0 when it is 0, and off when it is -1
    integer timed_stop_period;
    real    timed_stop_offset_us;
    real    timed_stop_us;

    // Faults of each pin period. A broken line carries break_code in place
    // of pixel break_pixel. An IDLE or invalid word replaces that pixel alone
    // and the line goes on, while a TRAILER ends the line there.
    integer period_break_line  [0:PERIODS-1];   // -1: none
    integer period_break_pixel [0:PERIODS-1];
    reg [3:0] period_break_code [0:PERIODS-1];
    real    period_delay_us    [0:PERIODS-1];   // below 0: frame_delay_us
    reg     period_drop        [0:PERIODS-1];

    initial begin
        crc_period        = 0;  crc_line        = 0;
        tag_period        = 0;  tag_line        = 0;
        skip_period       = 0;  skip_line       = 0;
        drop_period       = 0;
        lines_stop_period = 0;  lines_stop_line = 0;
        miss_sync_period  = 0;
        reboot_period     = 0;
        clock_stop_period = 0;
        clock_stop_word   = 0;
        clock_stop_us     = 0.0;
        frame_delay_us    = FRAME_DELAY_US;
        data_skew_ps      = 0.0;
        send_reversed     = 1'b0;
        timed_stop_period    = -1;
        timed_stop_offset_us = 0.0;
        timed_stop_us        = 0.0;
        for (fill = 0; fill < PERIODS; fill = fill + 1) begin
            period_break_line[fill]  = -1;
            period_break_pixel[fill] = 0;
            period_break_code[fill]  = CODE_IDLE;
            period_delay_us[fill]    = -1.0;
            period_drop[fill]        = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // CRC-16/CCITT-FALSE, most significant bit first
    // ------------------------------------------------------------------------
    function [15:0] crc_update;
        input [15:0] crc;
        input [15:0] data;
        input integer bits;
        integer b;
        reg     feedback;
        begin
            crc_update = crc;
            for (b = bits - 1; b >= 0; b = b - 1) begin
                feedback   = crc_update[15] ^ data[b];
                crc_update = {crc_update[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Pin view of frame sync, independent of the head's own clock
    // ------------------------------------------------------------------------
    integer pin_pulses;
    real    pulse_time [0:PERIODS-1];

    initial begin
        pin_pulses    = 0;
        pulse_time[0] = 0.0;
    end

    always @(posedge fsync) begin
        pin_pulses = pin_pulses + 1;
        if (pin_pulses < PERIODS)
            pulse_time[pin_pulses] = $realtime;
    end

    // ------------------------------------------------------------------------
    // Word sequencer, runs on the head's word clock
    // ------------------------------------------------------------------------
    reg  [3:0]  tag;
    reg         fsync_seen;
    integer     pulses_seen;         // pulses the head took
    integer     sequence_index;      // luma frame of the next frame
    reg         start_pending;
    integer     start_countdown;
    integer     pending_period;      // pin period of the frame to start
    integer     pending_luma;
    reg         pulse_missed;        // a pulse came while the clock was stopped
    reg         in_frame;
    integer     frame_period;        // pin period of the frame being sent
    integer     frame_luma;
    reg  [3:0]  frame_tag;
    integer     line;
    integer     position;
    integer     frame_word;
    reg  [15:0] crc;
    reg         lines_stopped;
    reg         line_skipped;
    integer     break_pixel;         // -1: line not broken
    reg  [3:0]  break_code;
    reg         line_cut;
    integer     frames_sent;
    integer     words_sent;

    initial begin
        tag             = 4'd0;
        fsync_seen      = 1'b0;
        pulses_seen     = 0;
        sequence_index  = 0;
        start_pending   = 1'b0;
        start_countdown = 0;
        pending_period  = 0;
        pending_luma    = 0;
        pulse_missed    = 1'b0;
        in_frame        = 1'b0;
        frame_period    = 0;
        frame_luma      = 0;
        frame_tag       = 4'd0;
        line            = 0;
        position        = 0;
        frame_word      = 0;
        crc             = 16'hFFFF;
        lines_stopped   = 1'b0;
        line_skipped    = 1'b0;
        break_pixel     = -1;
        break_code      = CODE_IDLE;
        line_cut        = 1'b0;
        frames_sent     = 0;
        words_sent      = 0;
    end

    reg [27:0] word;
    reg [3:0]  code;
    reg [15:0] payload;
    reg [3:0]  line_tag;
    reg        clock_stop_now;
    reg        stop_timed;

    task next_word;
        begin
            code           = CODE_IDLE;
            payload        = 16'd0;
            clock_stop_now = 1'b0;
            stop_timed     = 1'b0;

            // Frame sync, sampled once per word. The frame of a pulse that
            // comes while a frame is sent waits for its end.
            if ((fsync && !fsync_seen) || pulse_missed) begin
                pulse_missed = 1'b0;
                if (pin_pulses == miss_sync_period) begin
                    $display("@@CAM %0s %0t MISS_SYNC period=%0d", NAME, $time, pin_pulses);
                end else if (pin_pulses == reboot_period) begin
                    tag = 4'd0;
                    $display("@@CAM %0s %0t REBOOT period=%0d", NAME, $time, pin_pulses);
                end else begin
                    tag             = tag + 4'd1;
                    pulses_seen     = pulses_seen + 1;
                    start_pending   = 1'b1;
                    start_countdown = $rtoi(frame_delay_us * 40.0);
                    if (pin_pulses < PERIODS && period_delay_us[pin_pulses] >= 0.0)
                        start_countdown = $rtoi(period_delay_us[pin_pulses] * 40.0);
                    pending_period  = pin_pulses;
                    pending_luma    = sequence_index % LUMA_FRAMES;
                    sequence_index  = sequence_index + 1;
                end
            end
            fsync_seen = fsync;

            // Frame start, at a line boundary
            if (start_pending) begin
                if (start_countdown > 0) begin
                    start_countdown = start_countdown - 1;
                end else if (!in_frame) begin
                    start_pending = 1'b0;
                    frame_period  = pending_period;
                    frame_luma    = pending_luma;
                    if (frame_period == drop_period
                            || (frame_period < PERIODS && period_drop[frame_period])) begin
                        $display("@@CAM %0s %0t DROP period=%0d luma=%0d", NAME, $time,
                                 frame_period, frame_luma);
                    end else begin
                        in_frame      = 1'b1;
                        frame_tag     = tag;
                        line          = 0;
                        position      = 0;
                        frame_word    = 0;
                        lines_stopped = 1'b0;
                        frames_sent   = frames_sent + 1;
                        $display("@@CAM %0s %0t FRAME period=%0d luma=%0d tag=%0d", NAME, $time,
                                 frame_period, frame_luma, frame_tag);
                    end
                end
            end

            // Clock stop point, counted from the line 0 header
            if (frame_period == clock_stop_period && clock_stop_period != 0
                    && (in_frame || frame_word > 0) && frame_word == clock_stop_word)
                clock_stop_now = 1'b1;

            // Clock stop by time
            if (timed_stop_period >= 0 && timed_stop_period <= pin_pulses && timed_stop_period < PERIODS
                    && $realtime >= pulse_time[timed_stop_period] + timed_stop_offset_us * 1.0e6) begin
                $display("@@CAM %0s %0t TIMED_STOP pin_period=%0d offset=%0f us for %0f us", NAME, $time,
                         timed_stop_period, timed_stop_offset_us, timed_stop_us);
                clock_stop_now    = 1'b1;
                stop_timed        = 1'b1;
                timed_stop_period = -1;
            end

            if (in_frame) begin
                if (position == 0) begin
                    line_skipped = (frame_period == skip_period && line == skip_line);
                    if (frame_period == lines_stop_period && line == lines_stop_line && !lines_stopped) begin
                        lines_stopped = 1'b1;
                        $display("@@CAM %0s %0t LINES_STOP period=%0d line=%0d", NAME, $time,
                                 frame_period, line);
                    end
                    line_tag = frame_tag;
                    if (frame_period == tag_period && (tag_line < 0 || line == tag_line))
                        line_tag = frame_tag + 4'd3;
                    break_pixel = -1;
                    line_cut    = 1'b0;
                    if (frame_period < PERIODS && period_break_line[frame_period] == line) begin
                        break_pixel = period_break_pixel[frame_period];
                        break_code  = period_break_code[frame_period];
                        $display("@@CAM %0s %0t LINE_BREAK period=%0d line=%0d pixel=%0d code=%0d", NAME, $time,
                                 frame_period, line, break_pixel, break_code);
                    end
                end

                if (!lines_stopped && !line_skipped && !line_cut) begin
                    if (position == 0) begin
                        code    = CODE_HEADER;
                        payload = {line_tag, 2'b00, line[9:0]};
                        crc     = crc_update(16'hFFFF, payload, 16);
                    end else if (position - 1 == break_pixel) begin
                        code     = break_code;
                        payload  = (break_code == CODE_TRAILER) ? crc : 16'd0;
                        line_cut = (break_code == CODE_TRAILER);
                    end else if (position <= LINE_PIXELS) begin
                        code    = CODE_PIXEL;
                        payload = {4'h0, luma[frame_luma * FRAME_PIXELS + line * LINE_PIXELS + position - 1]};
                        crc     = crc_update(crc, payload, 16);
                    end else if (position == LINE_PIXELS + 1) begin
                        code    = CODE_TRAILER;
                        payload = crc;
                        if (frame_period == crc_period && line == crc_line)
                            payload = crc ^ 16'h0100;
                    end
                end

                position = position + 1;
                if (position == LINE_WORDS) begin
                    position = 0;
                    line     = line + 1;
                    if (line == FRAME_LINES) begin
                        in_frame = 1'b0;
                        $display("@@CAM %0s %0t FRAME_END period=%0d", NAME, $time, frame_period);
                    end
                end
            end
            if (frame_word > 0 || in_frame)
                frame_word = frame_word + 1;
            if (!in_frame && frame_word > 8 * LINE_WORDS + FRAME_LINES * LINE_WORDS)
                frame_word = 0;

            word = {CLOCK_PATTERN, 1'b0, code, payload};
        end
    endtask

    // ------------------------------------------------------------------------
    // Word clock and serializer
    // ------------------------------------------------------------------------
    real    next_edge;
    real    word_period;
    real    drift_phase;
    real    ppm_now;
    integer bit_index;
    integer lane_bit;
    integer stop_pulses;

    initial begin
        clk_p     = 1'b0;
        data_p    = 4'd0;
        next_edge = 0.0;
    end

    always begin
        next_word;

        // Stopped clock: lanes held, the head's state frozen. A pulse that
        // begins and ends in the stop is taken at the restart, as the head's
        // own logic keeps running.
        if (clock_stop_now) begin
            if (!stop_timed)
                $display("@@CAM %0s %0t CLOCK_STOP period=%0d word=%0d for %0f us", NAME, $time,
                         frame_period, frame_word, clock_stop_us);
            stop_pulses = pin_pulses;
            clk_p  = 1'b0;
            if (data_skew_ps > 0.0)
                #(data_skew_ps);
            data_p = 4'd0;
            #((stop_timed ? timed_stop_us : clock_stop_us) * 1.0e6);
            next_edge = $realtime;
            pulse_missed = pin_pulses != stop_pulses && !fsync;
            $display("@@CAM %0s %0t CLOCK_RESTART", NAME, $time);
        end

        // Word period with offset and triangular drift
        drift_phase = ($realtime / (DRIFT_PERIOD_US * 1.0e6));
        drift_phase = drift_phase - $floor(drift_phase);
        ppm_now     = PPM + DRIFT_PPM * ((drift_phase < 0.5) ? (4.0 * drift_phase - 1.0)
                                                              : (3.0 - 4.0 * drift_phase));
        word_period = 25000.0 / (1.0 + ppm_now * 1.0e-6);

        // Lane bits, bit 6 first in time unless sent reversed
        for (bit_index = 6; bit_index >= 0; bit_index = bit_index - 1) begin
            lane_bit  = send_reversed ? 6 - bit_index : bit_index;
            clk_p     = CLOCK_PATTERN[bit_index];
            if (data_skew_ps > 0.0)
                #(data_skew_ps);
            data_p[0] = word[lane_bit];
            data_p[1] = word[7 + lane_bit];
            data_p[2] = word[14 + lane_bit];
            data_p[3] = word[21 + lane_bit];
            next_edge = next_edge + word_period / 7.0;
            #(next_edge - $realtime);
        end
        words_sent = words_sent + 1;
    end

    // ------------------------------------------------------------------------
    // I2C slave, 16 byte registers
    // ------------------------------------------------------------------------
    reg [7:0] registers [0:15];
    reg       sda_low;
    reg [7:0] shift;
    integer   bit_count;
    integer   byte_count;
    reg       addressed;
    reg       reading;
    reg       sending;
    reg [3:0] register_pointer;
    reg       in_transfer;
    integer   i2c_writes;
    integer   i2c_reads;

    assign sda = sda_low ? 1'b0 : 1'bz;
    assign scl = 1'bz;

    initial begin
        for (fill = 0; fill < 16; fill = fill + 1)
            registers[fill] = 8'hA0 + fill[7:0];
        sda_low          = 1'b0;
        shift            = 8'd0;
        bit_count        = 0;
        byte_count       = 0;
        addressed        = 1'b0;
        reading          = 1'b0;
        sending          = 1'b0;
        register_pointer = 4'd0;
        in_transfer      = 1'b0;
        i2c_writes       = 0;
        i2c_reads        = 0;
    end

    // START and STOP
    always @(negedge sda)
        if (scl === 1'b1) begin
            in_transfer = 1'b1;
            bit_count   = 0;
            byte_count  = 0;
            addressed   = 1'b0;
            reading     = 1'b0;
            sending     = 1'b0;
            sda_low     = 1'b0;
        end

    always @(posedge sda)
        if (scl === 1'b1) begin
            in_transfer = 1'b0;
            sending     = 1'b0;
            sda_low     = 1'b0;
        end

    // Bits in on the rising edge
    always @(posedge scl)
        if (in_transfer) begin
            if (sending) begin
                // master's acknowledge after a read byte
                if (bit_count == 8) begin
                    i2c_reads = i2c_reads + 1;
                    if (sda === 1'b1) begin
                        sending     = 1'b0;
                        in_transfer = 1'b0;
                    end
                end
            end else if (bit_count < 8) begin
                shift = {shift[6:0], sda === 1'b1};
            end
            bit_count = bit_count + 1;
        end

    // Drive on the falling edge
    always @(negedge scl)
        if (in_transfer) begin
            if (sending) begin
                if (bit_count == 9)
                    bit_count = 0;
                sda_low = (bit_count < 8) ? !registers[register_pointer][7 - bit_count] : 1'b0;
            end else if (bit_count == 8) begin
                // acknowledge a byte that was taken
                if (byte_count == 0) begin
                    addressed = (shift[7:1] == I2C_ADDRESS);
                    reading   = shift[0];
                    sda_low   = addressed;
                    if (!addressed)
                        in_transfer = 1'b0;
                end else if (byte_count == 1) begin
                    register_pointer = shift[3:0];
                    sda_low          = 1'b1;
                end else begin
                    registers[register_pointer] = shift;
                    i2c_writes       = i2c_writes + 1;
                    register_pointer = register_pointer + 4'd1;
                    sda_low          = 1'b1;
                end
                byte_count = byte_count + 1;
            end else if (bit_count == 9) begin
                bit_count = 0;
                sending   = reading;
                sda_low   = reading ? !registers[register_pointer][7] : 1'b0;
            end
        end

endmodule
