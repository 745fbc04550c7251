// ============================================================================
// tb_link_wrap.v : UNPAIRED after missed sync periods, directed
// ============================================================================
`timescale 1ns/1ps
`default_nettype none

module tb_link_wrap;
    parameter FRAME_LINES = 4;
    parameter LINE_PIXELS = 3;

    `include "tb_check.vh"

    localparam [7:0]  RECOVERING  = 8'h04;
    localparam [7:0]  UNPAIRED    = 8'h08;
    localparam [3:0]  TAG_OFFSET  = 4'd6;
    localparam [15:0] FIRST_COUNT = 16'hFFFA;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Camera FIFO and link check
    // ------------------------------------------------------------------------
    reg         rst = 1'b1;
    reg  [15:0] sync_count = FIRST_COUNT;

    reg  [17:0] queue [0:255];
    integer     head = 0;
    integer     tail = 0;

    wire [17:0] record       = queue[head % 256];
    wire        record_valid = (head != tail);
    wire        record_empty = (head == tail);
    wire        record_pop;

    wire        frame_start;
    wire [15:0] frame_number;
    wire [7:0]  frame_flags;
    wire        frame_end;
    wire [7:0]  frame_status;
    wire        frame_missed;
    wire        event_missed;
    wire [12:0] link_state;

    link_check #(.FRAME_LINES(FRAME_LINES), .LINE_PIXELS(LINE_PIXELS)) dut (
        .clk                 (clk),
        .rst                 (rst),
        .record_valid        (record_valid),
        .record              (record),
        .record_empty        (record_empty),
        .record_pop          (record_pop),
        .sync_count          (sync_count),
        .camera_down         (1'b0),
        .clock_lost          (1'b0),
        .line_ready          (1'b1),
        .checker_reset       (1'b0),
        .frame_start         (frame_start),
        .frame_number        (frame_number),
        .frame_flags         (frame_flags),
        .line_start          (),
        .line_number         (),
        .line_pad            (),
        .pix_valid           (),
        .pix_data            (),
        .line_end            (),
        .frame_end           (frame_end),
        .frame_status        (frame_status),
        .frame_missed        (frame_missed),
        .event_tag           (),
        .event_sequence      (),
        .event_missed        (event_missed),
        .event_frame_good    (),
        .event_frame_flagged (),
        .link_state          (link_state)
    );

    always @(posedge clk)
        if (record_pop)
            head <= head + 1;

    // ------------------------------------------------------------------------
    // Output tallies
    // ------------------------------------------------------------------------
    integer     starts = 0;
    integer     ends = 0;
    integer     missed_records = 0;
    integer     missed_events = 0;
    reg  [15:0] last_number = 16'd0;
    reg  [7:0]  last_flags = 8'd0;
    reg  [7:0]  last_status = 8'd0;

    always @(posedge clk) begin
        if (!rst) begin
            if (frame_start) begin
                starts      = starts + 1;
                last_number = frame_number;
                last_flags  = frame_flags;
            end
            if (frame_end) begin
                ends        = ends + 1;
                last_status = frame_status;
            end
            missed_records = missed_records + frame_missed;
            missed_events  = missed_events + event_missed;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus steps
    // ------------------------------------------------------------------------
    // Steps of the count, each held long enough for its MISSED record
    task automatic step(input [15:0] amount);
        begin
            @(negedge clk);
            sync_count = sync_count + amount;
            repeat (4) @(negedge clk);
        end
    endtask

    task automatic push(input [17:0] value);
        begin
            queue[tail % 256] = value;
            tail = tail + 1;
        end
    endtask

    // Whole frame of good lines, then wait for the FIFO to drain
    task automatic send_frame(input [3:0] tag);
        integer line, pixel, cycles;
        begin
            @(negedge clk);
            for (line = 0; line < FRAME_LINES; line = line + 1) begin
                push({2'd1, tag, 2'd0, line[9:0]});
                for (pixel = 0; pixel < LINE_PIXELS; pixel = pixel + 1)
                    push({2'd0, 4'd0, line[5:0], pixel[5:0]});
                push({2'd2, 15'd0, 1'b1});
            end

            cycles = 0;
            while (head != tail && cycles < 1000) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            repeat (8) @(negedge clk);
            check(head == tail, $sformatf("frame with tag %h taken within 1000 cycles", tag));
        end
    endtask

    // Frame in the current period with the head's tag. Every frame here
    // closes clean, so its status must equal its start flags.
    task automatic frame(input [7:0] flags, input string what);
        integer starts_before, ends_before;
        begin
            starts_before = starts;
            ends_before   = ends;
            send_frame(sync_count[3:0] + TAG_OFFSET);

            check(starts == starts_before + 1 && ends == ends_before + 1,
                  $sformatf("%s: %0d frame starts and %0d closes, 1 each expected", what,
                            starts - starts_before, ends - ends_before));
            check(last_number == sync_count,
                  $sformatf("%s: frame number %h, %h expected", what, last_number, sync_count));
            check(last_flags == flags,
                  $sformatf("%s: flags %h, %h expected", what, last_flags, flags));
            check(last_status == flags,
                  $sformatf("%s: status %h, %h expected", what, last_status, flags));
        end
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------
    integer     missed_before;
    integer     records_before;
    integer     starts_before;
    integer     period;
    reg  [15:0] last_clean;

    initial begin
        // bring-up through offset learning and three clean frames
        test_begin("bring_up");
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (20) @(negedge clk);

        step(16'd1);
        check(missed_events == 0, "first step after reset counted as missed");

        starts_before = starts;
        send_frame(sync_count[3:0] + TAG_OFFSET);
        check(starts == starts_before, "frame start accepted before the offset was learned");
        check(link_state[1:0] == 2'd1, $sformatf("link state %0d before learning, 1 expected",
                                                 link_state[1:0]));

        step(16'd1);
        check(missed_events == 1, $sformatf("%0d missed periods in discard, 1 expected",
                                            missed_events));

        frame(RECOVERING | UNPAIRED, "first frame after reset");
        check(link_state[11:8] == TAG_OFFSET, $sformatf("offset %0d learned, %0d expected",
                                                        link_state[11:8], TAG_OFFSET));
        step(16'd1);
        frame(RECOVERING, "second clean frame");
        check(!last_flags[3], "frame after a clean frame is UNPAIRED");
        step(16'd1);
        frame(RECOVERING, "third clean frame");
        step(16'd1);
        frame(8'h00, "frame 0xffff");
        step(16'd1);
        frame(8'h00, "frame 0x0000 after the count wrap");
        step(16'd1);
        frame(8'h00, "frame 0x0001");
        check(missed_events == 1, $sformatf("%0d missed periods after bring-up, 1 expected",
                                            missed_events));
        test_end;

        // 65,536 empty periods bring the count back to the last clean
        // frame's number plus 1
        test_begin("unpaired_after_65536_missed_periods");
        last_clean     = sync_count;
        missed_before  = missed_events;
        records_before = missed_records;
        step(16'd1);
        for (period = 0; period < 65536; period = period + 1)
            step(16'd1);
        check(missed_events - missed_before == 65536,
              $sformatf("%0d missed periods counted, 65536 expected", missed_events - missed_before));
        check(missed_records - records_before == 65536,
              $sformatf("%0d MISSED records, 65536 expected", missed_records - records_before));
        check(sync_count == last_clean + 16'd1, "count not one above the last clean frame");

        frame(RECOVERING | UNPAIRED, "frame after 65,536 missed periods");
        check(last_flags[3], $sformatf("frame %h after 65,536 missed periods paired with frame %h",
                                       last_number, last_clean));
        test_end;

        // one missed period, and a count step of 2
        test_begin("unpaired_after_one_missed_period");
        step(16'd1);
        frame(RECOVERING, "frame after the wrapped frame");
        check(!last_flags[3], "frame after a clean frame is UNPAIRED");

        missed_before = missed_events;
        step(16'd1);
        step(16'd1);
        check(missed_events - missed_before == 1,
              $sformatf("%0d missed periods, 1 expected", missed_events - missed_before));
        frame(RECOVERING | UNPAIRED, "frame after one missed period");
        check(last_flags[3], "frame after one missed period is paired");

        step(16'd1);
        frame(RECOVERING, "frame after a clean frame");

        missed_before = missed_events;
        step(16'd2);
        check(missed_events == missed_before, "count step of 2 counted as a missed period");
        frame(RECOVERING | UNPAIRED, "frame after a count step of 2");
        check(last_flags[3], "frame after a count step of 2 is paired");
        test_end;

        report;
    end

endmodule

`default_nettype wire
