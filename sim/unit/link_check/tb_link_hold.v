// ============================================================================
// tb_link_hold.v : line starts held on line_ready, MISSED status
// ============================================================================
`timescale 1ns/1ps
`default_nettype none

module tb_link_hold;
    parameter FRAME_LINES = 6;
    parameter LINE_PIXELS = 8;

    `include "tb_check.vh"

    localparam [7:0]  ERROR       = 8'h01;
    localparam [7:0]  CLOCK_LOST  = 8'h02;
    localparam [7:0]  RECOVERING  = 8'h04;
    localparam [7:0]  UNPAIRED    = 8'h08;
    localparam [7:0]  MISSED      = 8'h20;
    localparam [15:0] FIRST_COUNT = 16'h0100;
    localparam integer LAST_LINE  = FRAME_LINES - 1;

    // A held line must start within this many cycles of line_ready
    localparam integer START_SLACK = 8;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Camera FIFO and link check
    // ------------------------------------------------------------------------
    reg         rst = 1'b1;
    reg  [15:0] sync_count = FIRST_COUNT;
    reg         lost = 1'b0;

    reg  [17:0] queue [0:255];
    integer     head = 0;
    integer     tail = 0;

    wire [17:0] record       = queue[head % 256];
    wire        record_valid = (head != tail);
    wire        record_empty = (head == tail);
    wire        record_pop;

    wire        line_ready;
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

    link_check #(.FRAME_LINES(FRAME_LINES), .LINE_PIXELS(LINE_PIXELS)) dut (
        .clk                 (clk),
        .rst                 (rst),
        .record_valid        (record_valid),
        .record              (record),
        .record_empty        (record_empty),
        .record_pop          (record_pop),
        .sync_count          (sync_count),
        .camera_down         (lost),
        .clock_lost          (lost),
        .line_ready          (line_ready),
        .checker_reset       (1'b0),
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
        .event_tag           (),
        .event_sequence      (),
        .event_missed        (),
        .event_frame_good    (),
        .event_frame_flagged (),
        .link_state          ()
    );

    always @(posedge clk)
        if (record_pop)
            head <= head + 1;

    // ------------------------------------------------------------------------
    // Live census
    // ------------------------------------------------------------------------
    // Busy from a line start until it has drained the line, longer after a
    // frame's last line for the flush lines. line_ready drops with
    // line_start, as the search path's does. A test can also hold it low.
    integer   drain = 0;
    integer   flush = 0;
    integer   census_left = 0;
    reg       census_busy = 1'b0;
    reg       census_hold = 1'b0;
    reg [9:0] census_line = 10'd0;

    assign line_ready = !census_busy && !census_hold && !line_start;

    always @(posedge clk) begin
        if (rst) begin
            census_busy <= 1'b0;
            census_left <= 0;
        end else if (line_start) begin
            census_busy <= 1'b1;
            census_line <= line_number;
            census_left <= 0;
        end else if (line_end) begin
            if ((census_line == LAST_LINE ? flush : drain) == 0)
                census_busy <= 1'b0;
            else
                census_left <= (census_line == LAST_LINE) ? flush : drain;
        end else if (census_left > 0) begin
            census_left <= census_left - 1;
            if (census_left == 1)
                census_busy <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Output stream
    // ------------------------------------------------------------------------
    integer    cycle = 0;
    integer    early_starts = 0;
    integer    stream_errors = 0;
    integer    lines_out = 0;
    integer    starts = 0;
    integer    ends = 0;
    integer    missed_records = 0;
    reg        ready_before = 1'b0;
    reg        in_line = 1'b0;

    reg [9:0]  out_number [0:255];
    reg        out_pad [0:255];
    reg        out_closed [0:255];
    integer    out_length [0:255];
    integer    out_start [0:255];
    integer    out_end [0:255];
    reg [11:0] out_pixel [0:256 * LINE_PIXELS - 1];

    reg [15:0] last_number = 16'd0;
    reg [7:0]  last_flags = 8'd0;
    reg [7:0]  last_status = 8'd0;
    reg [7:0]  end_status [0:255];
    reg [15:0] missed_number [0:255];
    reg [7:0]  missed_status [0:255];

    integer    index;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (!rst) begin
            // line_start must follow a cycle in which line_ready was high
            if (line_start && !ready_before) begin
                early_starts = early_starts + 1;
                if (early_starts <= 8)
                    $display("  line_start of %0s line %0d at cycle %0d while line_ready was low",
                             line_pad ? "pad" : "camera", line_number, cycle);
            end

            if (line_start) begin
                if (in_line)
                    stream_errors = stream_errors + 1;
                index                    = lines_out % 256;
                out_number[index]        = line_number;
                out_pad[index]           = line_pad;
                out_closed[index]        = 1'b0;
                out_length[index]        = 0;
                out_start[index]         = cycle;
                lines_out                = lines_out + 1;
                in_line                  = 1'b1;
            end
            index = (lines_out + 255) % 256;
            if (pix_valid) begin
                if (!in_line || out_length[index] >= LINE_PIXELS)
                    stream_errors = stream_errors + 1;
                else
                    out_pixel[index * LINE_PIXELS + out_length[index]] = pix_data;
                out_length[index] = out_length[index] + 1;
            end
            if (line_end) begin
                if (!in_line)
                    stream_errors = stream_errors + 1;
                out_closed[index] = 1'b1;
                out_end[index]    = cycle;
                in_line           = 1'b0;
            end

            if (frame_start) begin
                starts      = starts + 1;
                last_number = frame_number;
                last_flags  = frame_flags;
            end
            if (frame_end) begin
                end_status[ends % 256] = frame_status;
                ends        = ends + 1;
                last_status = frame_status;
            end
            if (frame_missed) begin
                missed_number[missed_records % 256] = frame_number;
                missed_status[missed_records % 256] = frame_status;
                missed_records = missed_records + 1;
            end
        end
        ready_before <= line_ready;
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    function automatic [11:0] pixel_value(input [3:0] tag, input integer number, input integer pixel);
        pixel_value = {tag, number[3:0], pixel[3:0]};
    endfunction

    task automatic idle(input integer count);
        repeat (count) @(negedge clk);
    endtask

    task automatic step;
        begin
            @(negedge clk);
            sync_count = sync_count + 16'd1;
            idle(4);
        end
    endtask

    task automatic push(input [17:0] value);
        begin
            queue[tail % 256] = value;
            tail = tail + 1;
        end
    endtask

    // Published line; one that breaks carries fewer pixels and a bad LINE_END
    task automatic push_line(input [3:0] tag, input integer number, input integer pixels);
        integer pixel;
        begin
            push({2'd1, tag, 2'd0, number[9:0]});
            for (pixel = 0; pixel < pixels; pixel = pixel + 1)
                push({2'd0, 4'd0, pixel_value(tag, number, pixel)});
            push({2'd2, 15'd0, pixels == LINE_PIXELS});
        end
    endtask

    // Camera line period: the next line comes once the census is free
    task automatic wait_census;
        integer cycles, ready_cycles;
        begin
            cycles = 0;
            ready_cycles = 0;
            while (ready_cycles < 3 && cycles < 5000) begin
                @(negedge clk);
                ready_cycles = (head == tail && line_ready && !in_line) ? ready_cycles + 1 : 0;
                cycles = cycles + 1;
            end
            check(ready_cycles == 3, "census not free within 5,000 cycles");
        end
    endtask

    task automatic send_lines(input [3:0] tag, input integer first, input integer last);
        integer number;
        begin
            for (number = first; number <= last; number = number + 1) begin
                wait_census;
                push_line(tag, number, LINE_PIXELS);
            end
        end
    endtask

    task automatic wait_frame_end(input integer count, input string what);
        integer cycles;
        begin
            cycles = 0;
            while (ends < count && cycles < 20000) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            idle(4);
            check(ends == count, $sformatf("%s: %0d frame closes, %0d expected", what, ends, count));
        end
    endtask

    // Lines of one frame as they left the link check, from output line
    // first on. A broken line keeps its first pixels, the rest are 0, and
    // the lines after it are pad lines.
    task automatic check_frame(input integer first, input [3:0] tag, input integer broken,
                               input integer kept, input string what);
        integer number, pixel, position, errors;
        reg [11:0] expected;
        begin
            check(lines_out - first >= FRAME_LINES,
                  $sformatf("%s: %0d lines out, %0d expected", what, lines_out - first, FRAME_LINES));
            for (number = 0; number < FRAME_LINES && first + number < lines_out; number = number + 1) begin
                position = (first + number) % 256;
                check(out_number[position] == number,
                      $sformatf("%s: line %0d out as line %0d", what, number, out_number[position]));
                check(out_pad[position] == (broken >= 0 && number > broken),
                      $sformatf("%s: line %0d with pad flag %b", what, number, out_pad[position]));
                check(out_closed[position] && out_length[position] == LINE_PIXELS,
                      $sformatf("%s: line %0d with %0d pixels, closed %b", what, number,
                                out_length[position], out_closed[position]));
                errors = 0;
                for (pixel = 0; pixel < LINE_PIXELS && pixel < out_length[position]; pixel = pixel + 1) begin
                    expected = (broken >= 0 && number > broken) ? 12'd0
                             : (number == broken && pixel >= kept) ? 12'd0
                             : pixel_value(tag, number, pixel);
                    if (out_pixel[position * LINE_PIXELS + pixel] !== expected)
                        errors = errors + 1;
                end
                check(errors == 0, $sformatf("%s: line %0d has %0d wrong pixels", what, number, errors));
            end
        end
    endtask

    // Whole frame in the current period, paced by the census
    task automatic frame(input [7:0] flags, input string what);
        integer first, starts_before, ends_before;
        begin
            first         = lines_out;
            starts_before = starts;
            ends_before   = ends;
            send_lines(sync_count[3:0], 0, LAST_LINE);
            wait_frame_end(ends_before + 1, what);
            check(starts == starts_before + 1, $sformatf("%s: %0d frame starts, 1 expected", what,
                                                         starts - starts_before));
            check(last_number == sync_count && last_flags == flags && last_status == flags,
                  $sformatf("%s: frame %h with flags %h and status %h, %h, %h and %h expected", what,
                            last_number, last_flags, last_status, sync_count, flags, flags));
            check_frame(first, sync_count[3:0], -1, 0, what);
        end
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------
    integer     early_before;
    integer     errors_before;
    integer     missed_before;
    integer     ends_before;
    integer     starts_before;
    integer     first;
    integer     broken;
    integer     kept;
    integer     held;
    integer     variant;
    integer     released;
    integer     clean;
    reg  [15:0] number_a;
    reg  [3:0]  tag_a;
    reg  [3:0]  tag_b;

    // Stream checks that every test ends with
    task automatic check_stream(input string what);
        begin
            check(early_starts == early_before,
                  $sformatf("%s: %0d line starts while line_ready was low", what, early_starts - early_before));
            check(stream_errors == errors_before,
                  $sformatf("%s: %0d pixels or line ends outside a line", what, stream_errors - errors_before));
            check(head == tail, $sformatf("%s: %0d records left in the FIFO", what, tail - head));
        end
    endtask

    task automatic expect_missed(input integer position, input [15:0] number, input [7:0] status,
                                 input string what);
        begin
            check(missed_records > position, $sformatf("%s: no MISSED record", what));
            if (missed_records > position)
                check(missed_number[position % 256] == number && missed_status[position % 256] == status,
                      $sformatf("%s: MISSED record of period %h with status %h, period %h and status %h expected",
                                what, missed_number[position % 256], missed_status[position % 256],
                                number, status));
        end
    endtask

    initial begin
        // bring-up with the head's tag equal to the count
        test_begin("bring_up");
        early_before  = early_starts;
        errors_before = stream_errors;
        idle(4);
        rst = 1'b0;
        idle(20);
        step;
        frame(RECOVERING | UNPAIRED, "first frame after reset");
        step;
        frame(RECOVERING, "second clean frame");
        step;
        frame(RECOVERING, "third clean frame");
        step;
        frame(8'h00, "fourth clean frame");
        check(missed_records == 0, $sformatf("%0d MISSED records in bring-up", missed_records));
        check_stream("bring-up");
        test_end;

        // A line that breaks in its first pixels is published right behind
        // the previous line, while the census still drains that line. The
        // census holds the last line off for 300 cycles more.
        for (broken = 1; broken <= LAST_LINE; broken = broken + LAST_LINE - 1) begin
            kept = (broken == LAST_LINE) ? 0 : 2;
            test_begin($sformatf("early_broken_line_%0d_at_pixel_%0d", broken, kept));
            early_before  = early_starts;
            errors_before = stream_errors;
            ends_before   = ends;
            drain = 40;
            flush = 100;
            step;
            first = lines_out;
            send_lines(sync_count[3:0], 0, broken - 1);
            push_line(sync_count[3:0], broken, kept);
            released = 0;
            if (broken == LAST_LINE) begin
                while (lines_out < first + broken)
                    @(negedge clk);
                census_hold = 1'b1;
                idle(300);
                check(lines_out == first + broken, "line started while the census held line_ready low");
                census_hold = 1'b0;
                released = cycle;
            end
            wait_frame_end(ends_before + 1, "broken frame");
            check(last_flags == 8'h00 && last_status == (ERROR | RECOVERING),
                  $sformatf("broken frame: flags %h and status %h, 00 and %h expected", last_flags,
                            last_status, ERROR | RECOVERING));
            check_frame(first, sync_count[3:0], broken, kept, "broken frame");
            if (lines_out - first > broken) begin
                held = out_start[(first + broken) % 256] - out_end[(first + broken - 1) % 256];
                check(held <= drain + START_SLACK || released != 0,
                      $sformatf("broken line started %0d cycles after the previous line ended, %0d at most",
                                held, drain + START_SLACK));
                held = out_start[(first + broken) % 256] - released;
                check(released == 0 || held <= START_SLACK,
                      $sformatf("broken line started %0d cycles after the census hold ended, %0d at most",
                                held, START_SLACK));
            end
            check_stream("broken frame");
            drain = 0;
            flush = 0;
            for (clean = 0; clean < 3; clean = clean + 1) begin
                step;
                frame(RECOVERING | (clean == 0 ? UNPAIRED : 8'h00), "clean frame after the broken one");
            end
            test_end;
        end

        // Line 0 of a frame right behind the previous frame's last line,
        // with the count stepping while that line is read or after the
        // frame closed
        for (variant = 0; variant < 2; variant = variant + 1) begin
            test_begin(variant == 0 ? "frame_behind_last_line_step_in_line"
                                    : "frame_behind_last_line_step_after_close");
            early_before  = early_starts;
            errors_before = stream_errors;
            ends_before   = ends;
            starts_before = starts;
            missed_before = missed_records;
            drain = 40;
            flush = 100;
            step;
            first    = lines_out;
            number_a = sync_count;
            tag_a    = sync_count[3:0];
            send_lines(tag_a, 0, LAST_LINE - 1);
            wait_census;
            push_line(tag_a, LAST_LINE, LINE_PIXELS);
            if (variant == 1)
                wait_frame_end(ends_before + 1, "previous frame");
            step;
            tag_b = sync_count[3:0];
            push_line(tag_b, 0, LINE_PIXELS);
            send_lines(tag_b, 1, LAST_LINE);
            wait_frame_end(ends_before + 2, "both frames");
            check(starts == starts_before + 2, $sformatf("%0d frame starts, 2 expected", starts - starts_before));
            check(missed_records == missed_before, "MISSED record for a period with a frame");
            check(last_number == sync_count && last_flags == 8'h00 && end_status[(ends - 2) % 256] == 8'h00
                  && last_status == 8'h00,
                  $sformatf("frames closed with status %h and %h, the second %h with flags %h, frame %h and 00 expected",
                            end_status[(ends - 2) % 256], last_status, last_number, last_flags, sync_count));
            check_frame(first, tag_a, -1, 0, "first frame");
            check_frame(first + FRAME_LINES, tag_b, -1, 0, "second frame");
            if (lines_out - first > FRAME_LINES) begin
                held = out_start[(first + FRAME_LINES) % 256] - out_end[(first + LAST_LINE) % 256];
                check(held <= flush + START_SLACK,
                      $sformatf("line 0 started %0d cycles after the previous frame's last line ended, %0d at most",
                                held, flush + START_SLACK));
            end
            check_stream("frames");
            drain = 0;
            flush = 0;
            test_end;
        end

        // The clock is lost inside a missed period and back before its step
        test_begin("missed_period_with_clock_loss");
        missed_before = missed_records;
        step;
        number_a = sync_count;
        idle(60);
        lost = 1'b1;
        idle(100);
        lost = 1'b0;
        idle(140);
        step;
        idle(20);
        check(missed_records == missed_before + 1,
              $sformatf("%0d MISSED records, 1 expected", missed_records - missed_before));
        expect_missed(missed_before, number_a, MISSED | RECOVERING | CLOCK_LOST, "loss inside the period");
        test_end;

        // Lost across the step, so the next period begins with it lost
        test_begin("missed_period_beginning_with_clock_loss");
        missed_before = missed_records;
        idle(200);
        lost = 1'b1;
        idle(100);
        step;
        idle(100);
        lost = 1'b0;
        idle(200);
        step;
        idle(20);
        check(missed_records == missed_before + 2,
              $sformatf("%0d MISSED records, 2 expected", missed_records - missed_before));
        expect_missed(missed_before, number_a + 16'd1, MISSED | RECOVERING | CLOCK_LOST, "loss to the step");
        expect_missed(missed_before + 1, number_a + 16'd2, MISSED | RECOVERING | CLOCK_LOST, "loss from the step");
        test_end;

        // No loss in the period, after periods with one
        test_begin("missed_period_without_clock_loss");
        missed_before = missed_records;
        idle(300);
        step;
        idle(20);
        check(missed_records == missed_before + 1,
              $sformatf("%0d MISSED records, 1 expected", missed_records - missed_before));
        expect_missed(missed_before, number_a + 16'd3, MISSED | RECOVERING, "good clock");

        // a loss after a frame closed belongs to that frame's period only
        missed_before = missed_records;
        frame(RECOVERING | UNPAIRED, "frame after missed periods");
        idle(20);
        lost = 1'b1;
        idle(60);
        lost = 1'b0;
        idle(100);
        step;
        idle(300);
        step;
        idle(20);
        check(missed_records == missed_before + 1,
              $sformatf("%0d MISSED records, 1 expected", missed_records - missed_before));
        expect_missed(missed_before, sync_count - 16'd1, MISSED | RECOVERING,
                      "period after a loss that followed a frame");
        test_end;

        $display("cycles %0d", cycle);
        report;
    end

    initial begin
        repeat (200000) @(posedge clk);
        $display("  FAIL time limit of 200,000 cycles");
        $fatal(1, "time limit");
    end

endmodule

`default_nettype wire
