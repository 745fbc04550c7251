// ============================================================================
// camera_tb.v : camera link receiver and recovery testbench
// ============================================================================
`timescale 1ps/1fs

module camera_tb;

    parameter FRAME_LINES  = 8;
    parameter LINE_PIXELS  = 160;
    parameter LINE_WORDS   = 200;
    parameter LINE_TIMEOUT = 400;
    parameter SYNC_PERIOD  = 5000;      // reg cycles
    parameter FSYNC_WIDTH  = 500;

    localparam real REG_PERIOD    = 20000.0;
    localparam real SEARCH_PERIOD = 11111.0;
    localparam real WORD_PERIOD   = 25000.0;
    localparam real LINE_TIME     = LINE_WORDS * WORD_PERIOD;

    localparam [7:0] ERROR      = 8'h01;
    localparam [7:0] CLOCK_LOST = 8'h02;
    localparam [7:0] RECOVERING = 8'h04;
    localparam [7:0] UNPAIRED   = 8'h08;
    localparam [7:0] ABORTED    = 8'h10;   // never set by the link check

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    reg reg_clk    = 1'b0;
    reg search_clk = 1'b0;
    reg power_on     = 1'b1;
    reg soft_reset   = 1'b0;
    reg search_reset_request = 1'b0;

    always #(REG_PERIOD / 2.0)    reg_clk    = ~reg_clk;
    always #(SEARCH_PERIOD / 2.0) search_clk = ~search_clk;

    wire reg_rst;
    wire search_rst;

    reset_sync reg_reset    (.clk(reg_clk),    .arst(power_on), .rst(reg_rst));
    reset_sync search_reset (.clk(search_clk), .arst(power_on || search_reset_request), .rst(search_rst));

    // ------------------------------------------------------------------------
    // Frame sync
    // ------------------------------------------------------------------------
    reg        sync_enable = 1'b0;
    reg [31:0] sync_timer  = 32'd0;
    reg [15:0] sync_count  = 16'd0;
    reg        fsync       = 1'b0;

    always @(posedge reg_clk) begin
        if (reg_rst || !sync_enable) begin
            sync_timer <= 32'd0;
            fsync      <= 1'b0;
        end else begin
            sync_timer <= (sync_timer == SYNC_PERIOD - 1) ? 32'd0 : sync_timer + 32'd1;
            if (sync_timer == 32'd0) begin
                fsync      <= 1'b1;
                sync_count <= sync_count + 16'd1;
            end else if (sync_timer == FSYNC_WIDTH) begin
                fsync <= 1'b0;
            end
        end
    end

    wire [15:0] search_count;

    gray_sync #(.WIDTH(16)) count_cross (
        .src_clk   (reg_clk),
        .src_rst   (reg_rst),
        .src_count (sync_count),
        .dst_clk   (search_clk),
        .dst_rst   (search_rst),
        .dst_count (search_count)
    );

    // ------------------------------------------------------------------------
    // Camera head and receiver
    // ------------------------------------------------------------------------
    wire       clk_pin;
    wire [3:0] data_pin;

    camera_head #(
        .FRAME_LINES (FRAME_LINES),
        .LINE_PIXELS (LINE_PIXELS),
        .LINE_WORDS  (LINE_WORDS)
    ) head (
        .fsync    (fsync),
        .clk_pin  (clk_pin),
        .data_pin (data_pin)
    );

    wire        phy_stop;
    wire        phy_reset;
    wire        pll_lock;
    wire        word_clk;
    wire        align;
    wire [6:0]  clock_lane;
    wire [27:0] word;
    reg         bit_order;

    camera_phy phy (
        .clk_pin    (clk_pin),
        .data_pin   (data_pin),
        .pll_reset  (reg_rst),
        .phy_stop   (phy_stop),
        .phy_reset  (phy_reset),
        .pll_lock   (pll_lock),
        .word_clk   (word_clk),
        .align      (align),
        .bit_order  (bit_order),
        .clock_lane (clock_lane),
        .word       (word)
    );

    wire camera_rst;
    wire camera_down;
    wire clock_lost;
    wire loss_event;
    wire aligned;
    wire pattern_lost;

    clock_monitor monitor (
        .reg_clk      (reg_clk),
        .reg_rst      (reg_rst),
        .reg_arst     (reg_rst),
        .soft_reset   (soft_reset),
        .word_clk     (word_clk),
        .pll_lock     (pll_lock),
        .pattern_lost (pattern_lost),
        .phy_stop     (phy_stop),
        .phy_reset    (phy_reset),
        .camera_rst   (camera_rst),
        .camera_down  (camera_down),
        .clock_lost   (clock_lost),
        .loss_event   (loss_event)
    );

    wire        record_valid;
    wire [17:0] record;
    wire        record_commit;
    wire        rx_event_crc;
    wire        rx_event_sequence;
    wire        rx_event_timeout;

    camera_rx #(
        .FRAME_LINES  (FRAME_LINES),
        .LINE_PIXELS  (LINE_PIXELS),
        .LINE_TIMEOUT (LINE_TIMEOUT)
    ) rx (
        .clk           (word_clk),
        .rst           (camera_rst),
        .clock_lane    (clock_lane),
        .word          (word),
        .align         (align),
        .aligned       (aligned),
        .pattern_lost  (pattern_lost),
        .event_crc      (rx_event_crc),
        .event_sequence (rx_event_sequence),
        .event_timeout  (rx_event_timeout),
        .record_valid  (record_valid),
        .record        (record),
        .record_commit (record_commit)
    );

    wire        fifo_valid;
    wire [17:0] fifo_data;
    wire        fifo_empty;
    wire        fifo_pop;

    camera_fifo fifo (
        .wr_clk    (word_clk),
        .wr_init   (reg_rst),
        .wr_rst    (camera_rst),
        .wr_en     (record_valid),
        .wr_data   (record),
        .wr_commit (record_commit),
        .rd_clk    (search_clk),
        .rd_rst    (search_rst),
        .rd_pop    (fifo_pop),
        .rd_data   (fifo_data),
        .rd_valid  (fifo_valid),
        .rd_empty  (fifo_empty)
    );

    reg         line_ready = 1'b1;
    wire        frame_start;
    wire [15:0] frame_number;
    wire [7:0]  frame_flags;
    wire        line_start;
    wire [9:0]  line_number;
    wire        line_pad;
    wire        pix_valid;
    wire [11:0] pix_data;
    wire        line_end;
    wire        frame_end;
    wire [7:0]  frame_status;
    wire        frame_missed;
    wire        event_tag;
    wire        event_sequence;
    wire        event_missed;
    wire        event_frame_good;
    wire        event_frame_flagged;
    wire [12:0] link_state;

    link_check #(
        .FRAME_LINES (FRAME_LINES),
        .LINE_PIXELS (LINE_PIXELS)
    ) link (
        .clk                 (search_clk),
        .rst                 (search_rst),
        .record_valid        (fifo_valid),
        .record              (fifo_data),
        .record_empty        (fifo_empty),
        .record_pop          (fifo_pop),
        .sync_count          (search_count),
        .camera_down         (camera_down),
        .checker_reset       (1'b0),
        .clock_lost          (clock_lost),
        .line_ready          (line_ready),
        .frame_start         (frame_start),
        .frame_number        (frame_number),
        .frame_flags         (frame_flags),
        .line_start          (line_start),
        .line_number         (line_number),
        .line_pad            (line_pad),
        .pix_valid           (pix_valid),
        .pix_data            (pix_data),
        .line_end            (line_end),
        .frame_end           (frame_end),
        .frame_status        (frame_status),
        .frame_missed        (frame_missed),
        .event_tag           (event_tag),
        .event_sequence      (event_sequence),
        .event_missed        (event_missed),
        .event_frame_good    (event_frame_good),
        .event_frame_flagged (event_frame_flagged),
        .link_state          (link_state)
    );

    // ------------------------------------------------------------------------
    // Line ready pacing
    // ------------------------------------------------------------------------
    // The stripe buffer stand-in refuses a line for a while after each line,
    // and a test can hold it off completely.
    reg        ready_hold   = 1'b0;
    reg [9:0]  ready_gap    = 10'd0;
    reg        ready_before = 1'b0;
    integer    pad_while_not_ready = 0;

    always @(posedge search_clk) begin
        if (line_end)
            ready_gap <= 10'd300;
        else if (ready_gap != 10'd0)
            ready_gap <= ready_gap - 10'd1;
        line_ready   <= !ready_hold && (ready_gap == 10'd0);
        ready_before <= line_ready;
        // line_start follows the cycle in which line_ready was sampled
        if (line_start && line_pad && !ready_before)
            pad_while_not_ready = pad_while_not_ready + 1;
    end

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------
    integer    frames      = 0;
    integer    missed      = 0;
    integer    violations  = 0;
    integer    pixels_out  = 0;
    reg [15:0] f_number    [0:127];
    reg [7:0]  f_flags     [0:127];
    reg [7:0]  f_status    [0:127];
    integer    f_pads      [0:127];
    integer    f_first_pad [0:127];
    integer    f_mismatch  [0:127];
    real       f_end_time  [0:127];
    reg [15:0] m_number    [0:127];
    real       m_time      [0:127];

    reg        in_frame    = 1'b0;
    reg        in_line     = 1'b0;
    reg        this_pad    = 1'b0;
    integer    next_line   = 0;
    integer    column      = 0;
    reg [3:0]  frame_tag   = 4'd0;

    integer count_crc      = 0;
    integer count_tag      = 0;
    integer count_sequence = 0;
    integer count_timeout  = 0;
    integer count_missed   = 0;
    integer count_good     = 0;
    integer count_flagged  = 0;
    integer count_loss     = 0;
    real    timeout_time   = 0.0;
    real    timeout_header = 0.0;
    real    loss_time      = 0.0;

    task violation;
        input [8*64-1:0] text;
        begin
            violations = violations + 1;
            if (violations < 10)
                $display("  stream violation at %0t ps: %0s", $time, text);
        end
    endtask

    integer frames_cut = 0;

    always @(posedge search_clk) begin
        if (search_rst && in_frame) begin
            frames_cut = frames_cut + 1;
            in_frame   = 1'b0;
            in_line    = 1'b0;
        end
        if (frame_start) begin
            if (in_frame) violation("frame_start inside a frame");
            in_frame              = 1'b1;
            next_line             = 0;
            f_number[frames]      = frame_number;
            f_flags[frames]       = frame_flags;
            f_pads[frames]        = 0;
            f_first_pad[frames]   = -1;
            f_mismatch[frames]    = 0;
            frame_tag             = link.frame_tag;
        end
        // The stream registered in the cycle before a search reset reaches
        // the search path in its reset and is dropped there.
        if (line_start && !search_rst) begin
            if (!in_frame || in_line) violation("line_start outside a frame");
            if (line_number != next_line) violation("line number out of order");
            in_line  = 1'b1;
            this_pad = line_pad;
            column   = 0;
            if (line_pad) begin
                if (f_first_pad[frames] < 0) f_first_pad[frames] = line_number;
                f_pads[frames] = f_pads[frames] + 1;
            end else if (f_first_pad[frames] >= 0) begin
                violation("real line after a pad line");
            end
        end
        if (pix_valid && !search_rst) begin
            pixels_out = pixels_out + 1;
            if (!in_line || column >= LINE_PIXELS) violation("pixel outside a line");
            if (this_pad && pix_data != 12'd0) violation("pad pixel not zero");
            if (!this_pad && pix_data != head.pixel_value(frame_tag, next_line, column))
                f_mismatch[frames] = f_mismatch[frames] + 1;
            column = column + 1;
        end
        if (line_end && !search_rst) begin
            if (!in_line || column != LINE_PIXELS) violation("line_end with wrong pixel count");
            in_line   = 1'b0;
            next_line = next_line + 1;
        end
        if (frame_end) begin
            if (!in_frame || in_line || next_line != FRAME_LINES) violation("frame_end early");
            if ((frame_status & frame_flags) != frame_flags) violation("status drops a flag");
            if (event_frame_good != (frame_status == 8'd0)) violation("good pulse disagrees");
            if (event_frame_flagged != (frame_status != 8'd0)) violation("flagged pulse disagrees");
            f_status[frames]   = frame_status;
            f_end_time[frames] = $realtime;
            if (frames > 0 && f_number[frames] <= f_number[frames-1]) violation("frame number not rising");
            frames   = frames + 1;
            in_frame = 1'b0;
        end
        if (frame_missed) begin
            if (in_frame) violation("missed record inside a frame");
            m_number[missed] = frame_number;
            m_time[missed]   = $realtime;
            missed = missed + 1;
        end
        if (event_tag)           count_tag      = count_tag + 1;
        if (event_sequence)      count_sequence = count_sequence + 1;
        if (event_missed)        count_missed   = count_missed + 1;
        if (event_frame_good)    count_good     = count_good + 1;
        if (event_frame_flagged) count_flagged  = count_flagged + 1;
    end

    // Receiver events, camera domain
    always @(posedge word_clk) begin
        if (rx_event_crc)      count_crc      = count_crc + 1;
        if (rx_event_sequence) count_sequence = count_sequence + 1;
        if (rx_event_timeout) begin
            count_timeout  = count_timeout + 1;
            timeout_time   = $realtime;
            timeout_header = head.last_header;
        end
    end

    always @(posedge reg_clk) begin
        if (loss_event) begin
            count_loss = count_loss + 1;
            loss_time  = $realtime;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    integer failures = 0;
    reg [8*32-1:0] test_name;

    task check;
        input condition;
        input [8*72-1:0] text;
        begin
            if (!condition) begin
                failures = failures + 1;
                $display("  check failed: %0s", text);
            end
        end
    endtask

    task show_frames;
        integer i;
        begin
            for (i = 0; i < frames; i = i + 1)
                $display("  frame %0d number %0d flags %02h status %02h pads %0d first pad %0d mismatches %0d end %0.1f us",
                         i, f_number[i], f_flags[i], f_status[i], f_pads[i], f_first_pad[i],
                         f_mismatch[i], f_end_time[i] / 1.0e6);
            for (i = 0; i < missed; i = i + 1)
                $display("  missed number %0d at %0.1f us", m_number[i], m_time[i] / 1.0e6);
            $display("  events crc %0d tag %0d sequence %0d timeout %0d missed %0d good %0d flagged %0d loss %0d",
                     count_crc, count_tag, count_sequence, count_timeout, count_missed,
                     count_good, count_flagged, count_loss);
        end
    endtask

    // Frames first .. first+2 carry RECOVERING and are clean, the next is good.
    task check_recovery;
        input integer first;
        integer i;
        begin
            check(frames >= first + 4, "not enough frames after the disturbance");
            for (i = first; i < first + 3; i = i + 1)
                check((f_flags[i] & RECOVERING) != 0 && (f_status[i] & (ERROR | CLOCK_LOST | ABORTED)) == 0,
                      "recovering frame not flagged or not clean");
            check(f_status[first+3] == 8'd0, "fourth frame after the disturbance not good");
        end
    endtask

    // Frames that end good carry no pads and exact data.
    task check_common;
        integer i;
        begin
            check(violations == 0, "line stream violations");
            check(pad_while_not_ready == 0, "pad line started without line_ready");
            for (i = 0; i < frames; i = i + 1) begin
                if ((f_status[i] & (ERROR | CLOCK_LOST | ABORTED)) == 0)
                    check(f_pads[i] == 0 && f_mismatch[i] == 0, "clean frame with pads or bad pixels");
            end
            check(count_good + count_flagged == frames, "frame pulses disagree with frames");
        end
    endtask

    task wait_frames;
        input integer count;
        begin
            while (frames < count)
                @(posedge search_clk);
        end
    endtask

    task wait_head;
        input integer frame;
        input integer line;
        input integer position;
        begin
            while (!(head.in_frame && head.frames_sent == frame && head.line == line
                     && head.position == position))
                #(WORD_PERIOD / 4.0);
        end
    endtask

    task cut_link;
        input real duration;
        real start;
        begin
            start         = $realtime;
            head.link_cut = 1'b1;
            #(duration);
            head.link_cut = 1'b0;
            $display("  link cut %0.1f us, loss declared after %0.2f us", duration / 1.0e6,
                     (loss_time - start) / 1.0e6);
            check(count_loss >= 1 && loss_time > start, "clock loss not declared");
            check(loss_time - start <= 100.0e6, "clock loss declared later than 100 us");
        end
    endtask

    // Frame index in the scoreboard of head frame n, with no frame missed
    function integer index_of;
        input integer head_frame;
        index_of = head_frame - 1;
    endfunction

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------
    real    deadline;
    real    due;
    integer k;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "clean";

        #(1000000.0);
        power_on = 1'b0;
        #(100.0e6);
        sync_enable = 1'b1;

        case (test_name)
            "clean": begin
                wait_frames(7);
                for (k = 0; k < 7; k = k + 1)
                    check(f_number[k] == k + 1, "frame numbers not 1, 2, 3 ...");
                check(f_flags[0] == (RECOVERING | UNPAIRED), "first frame not RECOVERING and UNPAIRED");
                check_recovery(0);
                check(f_status[4] == 0 && f_status[5] == 0 && f_status[6] == 0, "later frames not good");
                check(count_flagged == 3, "not exactly three flagged frames after reset");
                check(missed == 0 && count_missed == 0, "frame missed");
                check(count_crc + count_tag + count_sequence + count_timeout == 0, "error events");
                check(count_loss == 0, "clock loss in a clean run");
                check(link_state[1:0] == 2'd0 && link_state[4] == 1'b0 && link_state[3:2] == 2'd3
                      && link_state[12] == 1'b1, "link state not up");
            end

            "crc_error", "tag_error", "sequence_error", "dropped_line",
            "short_line", "bad_code": begin
                head.fault_frame = 5;
                head.fault_line  = 3;
                case (test_name)
                    "crc_error":      head.fault_kind = 1;
                    "tag_error":      head.fault_kind = 2;
                    "sequence_error": head.fault_kind = 3;
                    "dropped_line":   head.fault_kind = 4;
                    "short_line":     head.fault_kind = 6;
                    default:          head.fault_kind = 7;
                endcase
                wait_frames(9);
                check(f_status[4] == (ERROR | RECOVERING), "faulty frame status not ERROR and RECOVERING");
                check(link_state[1:0] == 2'd0, "link not back up");
                if (test_name == "crc_error" || test_name == "short_line" || test_name == "bad_code") begin
                    check(f_first_pad[4] == 4 && f_pads[4] == FRAME_LINES - 4, "pad lines not 4 onward");
                end else begin
                    check(f_first_pad[4] == 3 && f_pads[4] == FRAME_LINES - 3, "pad lines not 3 onward");
                end
                if (test_name == "crc_error") begin
                    check(count_crc == 1 && count_tag + count_sequence == 0, "event counts");
                    check(f_mismatch[4] == 0, "pixels of the CRC line changed");
                end else if (test_name == "tag_error") begin
                    check(count_tag == 1 && count_crc + count_sequence == 0, "event counts");
                end else begin
                    check(count_sequence == 1 && count_crc + count_tag == 0, "event counts");
                end
                check((f_flags[5] & UNPAIRED) != 0, "frame after the error not UNPAIRED");
                check_recovery(5);
                check(count_missed == 0, "frame missed");
            end

            "stray_code": begin
                head.fault_frame = 5;
                head.fault_line  = 3;
                head.fault_kind  = 8;
                wait_frames(6);
                check(f_status[4] == 0, "frame with a stray code between lines not good");
                check(count_sequence == 1, "stray code not counted");
            end

            "dropped_frame": begin
                head.fault_frame = 5;
                head.fault_kind  = 9;
                wait_frames(8);
                check(missed == 1 && count_missed == 1, "missed frame not reported once");
                check(m_number[0] == f_number[3] + 1, "missed record number");
                check(f_number[4] == f_number[3] + 2, "frame after the gap numbered wrongly");
                check((f_flags[4] & UNPAIRED) != 0, "frame after the gap not UNPAIRED");
                check_recovery(4);
                check(count_crc + count_tag + count_sequence + count_timeout == 0, "error events");
            end

            "line_timeout", "pad_refused": begin
                head.fault_frame = 5;
                head.fault_line  = 4;
                head.fault_kind  = 5;
                if (test_name == "pad_refused") begin
                    wait_head(5, 3, LINE_PIXELS + 2);
                    ready_hold = 1'b1;
                    #(150.0e6);
                    ready_hold = 1'b0;
                end
                wait_frames(9);
                check(count_timeout == 1, "timeout not reported once");
                $display("  timeout after last header %0.2f us", (timeout_time - timeout_header) / 1.0e6);
                check(timeout_time - timeout_header >= LINE_TIMEOUT * WORD_PERIOD * 0.99
                      && timeout_time - timeout_header <= LINE_TIMEOUT * WORD_PERIOD * 1.01 + 2.0e6,
                      "timeout not at the line timeout after the last header");
                check(f_status[4] == (ERROR | RECOVERING) && f_first_pad[4] == 4, "timed-out frame not padded from line 4");
                if (test_name == "line_timeout") begin
                    check(count_missed == 0, "frame missed");
                    check_recovery(5);
                end else begin
                    check(count_missed == 1, "frame start during padding not refused");
                    check(f_number[5] == f_number[4] + 2, "frame after the padding numbered wrongly");
                    check_recovery(5);
                end
            end

            "loss_mid_line", "loss_mid_frame", "loss_lock", "loss_window": begin
                if (test_name == "loss_lock")
                    phy.pll.lock_drops = 1'b1;
                // only the edge count windows see this loss
                if (test_name == "loss_window")
                    force rx.pattern_lost = 1'b0;
                if (test_name == "loss_mid_frame")
                    wait_head(5, 2, LINE_PIXELS + 20);
                else
                    wait_head(5, 3, 50);
                cut_link(25.0e6);
                release rx.pattern_lost;
                wait_frames(9);
                check((f_status[4] & CLOCK_LOST) != 0 && (f_status[4] & ERROR) == 0, "frame status not CLOCK_LOST");
                check(f_first_pad[4] == 3 && f_mismatch[4] == 0, "lines before the loss not kept");
                check(count_loss == 1, "clock losses not one");
                check(count_missed == 0, "frame missed after the clock returned");
                check_recovery(5);
                check(link_state[12] == 1'b1, "clock not good again");
            end

            "loss_blanking": begin
                wait_head(5, FRAME_LINES - 1, LINE_WORDS - 1);
                #(5.0e6);
                cut_link(10.0e6);
                wait_frames(9);
                for (k = 0; k < 9; k = k + 1)
                    check((f_status[k] & (CLOCK_LOST | ERROR)) == 0, "a frame was cut by a loss in blanking");
                check(count_missed == 0, "frame missed");
                check_recovery(5);
            end

            "loss_after_last_line": begin
                wait_head(5, FRAME_LINES - 1, LINE_PIXELS + 2 + 20);
                cut_link(20.0e6);
                wait_frames(9);
                check(f_status[4] == 8'd0, "frame closed good before the loss was changed");
                check_recovery(5);
            end

            "soft_reset": begin
                wait_head(5, 3, 50);
                soft_reset = 1'b1;
                #(5.0e6);
                soft_reset = 1'b0;
                wait_frames(9);
                check(f_status[4] == (ERROR | RECOVERING) && f_first_pad[4] == 3, "frame cut by a soft reset not ERROR");
                check(count_loss == 0, "soft reset counted as a clock loss");
                check_recovery(5);
            end

            "search_reset": begin
                wait_head(5, 3, 50);
                search_reset_request = 1'b1;
                #(2.0e6);
                search_reset_request = 1'b0;
                wait_frames(8);
                check(frames_cut == 1, "frame in flight not cut by the search reset");
                check(f_number[4] == f_number[3] + 2, "first frame after the reset numbered wrongly");
                check(f_flags[4] == (RECOVERING | UNPAIRED), "first frame after the reset not RECOVERING and UNPAIRED");
                check(count_missed == 0 && count_loss == 0, "search reset seen as a missed frame or loss");
                check_recovery(4);
            end

            "head_reboot": begin
                wait_head(4, FRAME_LINES - 1, LINE_WORDS - 1);
                head.tag = head.tag + 4'd6;
                wait_frames(8);
                check(count_tag == 1 && count_missed == 1, "tag error and missed frame not one each");
                check(f_number[4] == f_number[3] + 2, "relearned frame numbered wrongly");
                check((f_flags[4] & UNPAIRED) != 0, "relearned frame not UNPAIRED");
                check(link_state[11:8] == 4'd6, "offset not learned as 6");
                check_recovery(4);
            end

            "missed_sync": begin
                wait_head(4, FRAME_LINES - 1, LINE_WORDS - 1);
                head.skip_sync = 1'b1;
                wait_frames(8);
                check(count_missed == 2 && count_tag == 1, "two missed frames and one tag error expected");
                check(link_state[11:8] == 4'hF, "offset not learned as 15");
                check(f_number[4] == f_number[3] + 3, "relearned frame numbered wrongly");
                check_recovery(4);
            end

            // Order of the head and of the receiver set by the plusargs below
            "order_mismatch": begin
                check(head.send_reversed != bit_order, "head and receiver in the same order");
                wait_head(6, 0, 50);
                $display("  head lines %0d, missed periods %0d", head.lines_sent, count_missed);
                check(frames == 0 && pixels_out == 0, "frame or pixel passed with the orders mismatched");
                check(missed == count_missed && count_missed == head.frames_sent - 1,
                      "every period before the last not missed");
                check(count_sequence == head.lines_sent, "stray runs not one per line");
                check(count_crc + count_tag + count_timeout == 0, "other error events");
                check(count_loss == 0 && rx.aligned && !rx.pattern_lost, "mismatch seen as a clock loss");
                check(link_state[1:0] == 2'd1 && link_state[12] == 1'b1, "link not in discard with a good clock");
            end

            "order_switch": begin
                check(head.send_reversed != bit_order, "head and receiver in the same order");
                wait_head(3, 2, 50);
                bit_order = !bit_order;
                wait_frames(4);
                check(f_number[0] == 4, "first frame after the switch not frame 4");
                check(f_flags[0] == (RECOVERING | UNPAIRED), "first frame not RECOVERING and UNPAIRED");
                check_recovery(0);
                check(count_missed == 3, "periods before the switch not missed");
                check(count_loss == 0, "switch seen as a clock loss");
            end

            "order_upset": begin
                check(head.send_reversed == bit_order, "head and receiver not in the same order");
                wait_head(5, 3, 50);
                bit_order = !bit_order;
                wait_head(7, 1, 50);
                bit_order = !bit_order;
                wait_frames(9);
                check(f_status[4] == (ERROR | RECOVERING), "upset frame status not ERROR and RECOVERING");
                check(f_first_pad[4] == 4 && f_pads[4] == FRAME_LINES - 4, "pad lines not 4 onward");
                check(count_missed == 2 && f_number[5] == f_number[4] + 3, "mismatched periods not missed");
                check((f_flags[5] & UNPAIRED) != 0, "frame after the upset not UNPAIRED");
                check_recovery(5);
                check(count_crc + count_tag == 0 && count_timeout == 1 && count_sequence >= 1,
                      "event counts");
                check(count_loss == 0, "upset seen as a clock loss");
            end

            "late_early_limit", "late_late_limit": begin
                // set before the first sync pulse by the plusarg below
                wait_frames(5);
                check(count_missed == 0 && count_tag + count_sequence + count_crc + count_timeout == 0,
                      "late line 0 not accepted in every frame");
                check_recovery(0);
                for (k = 1; k < 5; k = k + 1)
                    check(f_number[k] == f_number[k-1] + 1, "frame numbers not consecutive");
            end

            "timeout_full": begin
                head.fault_frame = 4;
                head.fault_line  = 3;
                head.fault_kind  = 5;
                wait_frames(4);
                due = head.frame_begin + FRAME_LINES * LINE_TIME;
                check(count_timeout == 1 && f_status[3] == (ERROR | RECOVERING) && f_first_pad[3] == 3, "timeout not handled");
                $display("  timeout after last header %0.2f us, frame end %0.1f us after its last line was due",
                         (timeout_time - timeout_header) / 1.0e6, (f_end_time[3] - due) / 1.0e6);
                check(timeout_time - timeout_header >= 3200.0 * WORD_PERIOD * 0.99
                      && timeout_time - timeout_header <= 3200.0 * WORD_PERIOD * 1.01 + 2.0e6,
                      "timeout not at 3,200 words after the last header");
                check(f_end_time[3] <= due + 2.0e9, "padded frame ended later than 2 ms after its last line");
            end

            default: begin
                $display("unknown test %0s", test_name);
                failures = failures + 1;
            end
        endcase

        check_common;
        show_frames;
        if (failures == 0)
            $display("PASS %0s", test_name);
        else
            $display("FAIL %0s (%0d checks)", test_name, failures);
        $finish;
    end

    // Late line 0 settings before the first frame
    real latency_arg;

    initial begin
        if ($value$plusargs("latency_us=%f", latency_arg))
            head.latency = latency_arg * 1.0e6;
    end

    // Bit order of the head and the receiver
    integer order_arg;

    initial begin
        bit_order = 1'b0;
        if ($value$plusargs("bit_order=%d", order_arg))
            bit_order = order_arg[0];
        if ($value$plusargs("head_order=%d", order_arg))
            head.send_reversed = order_arg[0];
    end

    // Watchdog
    initial begin
        deadline = 40.0 * SYNC_PERIOD * REG_PERIOD;
        #(deadline);
        show_frames;
        $display("FAIL %0s (time-out)", test_name);
        $finish;
    end

endmodule
