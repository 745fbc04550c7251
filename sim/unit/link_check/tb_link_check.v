// ============================================================================
// tb_link_check.v : link check against its release 1.0 form
// ============================================================================
`timescale 1ns/1ps
`default_nettype none

// The reference is the link check of release 1.0, renamed link_check_release.
// It reads a LINE_START in the cycle in which the new link check acts on it
// from its pending register, and every other record as the FIFO offers it.
// Every output must then agree in every cycle, except CLOCK_LOST in the
// status of a MISSED record, which release 1.0 took from the clock at the
// record and is checked here against the clock loss of the missed period.
module tb_link_check;
    parameter FRAME_LINES = 4;
    parameter LINE_PIXELS = 3;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Inputs
    // ------------------------------------------------------------------------
    reg         rst;
    reg  [15:0] sync_count;
    reg         camera_down;
    reg         clock_lost;
    reg         line_ready;
    reg         checker_reset;
    reg         stall;

    // record queue, one read position per link check
    reg  [17:0] queue [0:1023];
    integer     head;
    integer     head_release;
    integer     tail;

    wire [17:0] record       = queue[head % 1024];
    wire        record_valid = (head != tail) && !stall;
    wire        record_empty = (head == tail);

    wire [17:0] release_record = queue[head_release % 1024];
    wire        release_start  = release_record[17:16] == 2'd1;
    wire        release_valid  = (head_release != tail)
                                 && (release_start ? dut.start_in : !stall);
    wire        release_empty  = (head_release == tail);

    // ------------------------------------------------------------------------
    // Link checks
    // ------------------------------------------------------------------------
    wire        pop;
    wire        release_pop;
    wire [78:0] outputs;
    wire [78:0] release_outputs;

    link_check #(.FRAME_LINES(FRAME_LINES), .LINE_PIXELS(LINE_PIXELS)) dut (
        .clk                 (clk),
        .rst                 (rst),
        .record_valid        (record_valid),
        .record              (record),
        .record_empty        (record_empty),
        .record_pop          (pop),
        .sync_count          (sync_count),
        .camera_down         (camera_down),
        .clock_lost          (clock_lost),
        .line_ready          (line_ready),
        .checker_reset       (checker_reset),
        .frame_start         (outputs[0]),
        .frame_number        (outputs[16:1]),
        .frame_flags         (outputs[24:17]),
        .line_start          (outputs[25]),
        .line_number         (outputs[35:26]),
        .line_pad            (outputs[36]),
        .pix_valid           (outputs[37]),
        .pix_data            (outputs[49:38]),
        .line_end            (outputs[50]),
        .frame_end           (outputs[51]),
        .frame_status        (outputs[59:52]),
        .frame_missed        (outputs[60]),
        .event_tag           (outputs[61]),
        .event_sequence      (outputs[62]),
        .event_missed        (outputs[63]),
        .event_frame_good    (outputs[64]),
        .event_frame_flagged (outputs[65]),
        .link_state          (outputs[78:66])
    );

    link_check_release #(.FRAME_LINES(FRAME_LINES), .LINE_PIXELS(LINE_PIXELS)) reference (
        .clk                 (clk),
        .rst                 (rst),
        .record_valid        (release_valid),
        .record              (release_record),
        .record_empty        (release_empty),
        .record_pop          (release_pop),
        .sync_count          (sync_count),
        .camera_down         (camera_down),
        .clock_lost          (clock_lost),
        .line_ready          (line_ready),
        .checker_reset       (checker_reset),
        .frame_start         (release_outputs[0]),
        .frame_number        (release_outputs[16:1]),
        .frame_flags         (release_outputs[24:17]),
        .line_start          (release_outputs[25]),
        .line_number         (release_outputs[35:26]),
        .line_pad            (release_outputs[36]),
        .pix_valid           (release_outputs[37]),
        .pix_data            (release_outputs[49:38]),
        .line_end            (release_outputs[50]),
        .frame_end           (release_outputs[51]),
        .frame_status        (release_outputs[59:52]),
        .frame_missed        (release_outputs[60]),
        .event_tag           (release_outputs[61]),
        .event_sequence      (release_outputs[62]),
        .event_missed        (release_outputs[63]),
        .event_frame_good    (release_outputs[64]),
        .event_frame_flagged (release_outputs[65]),
        .link_state          (release_outputs[78:66])
    );

    // ------------------------------------------------------------------------
    // Queue heads and pop checks
    // ------------------------------------------------------------------------
    // The search reset empties the camera FIFO. A held LINE_START is the only
    // record that the new link check may have popped ahead of the reference.
    integer pop_errors = 0;

    always @(posedge clk) begin
        if (rst) begin
            head         <= tail;
            head_release <= tail;
        end else begin
            if (pop)
                head <= head + 1;
            if (release_pop)
                head_release <= head_release + 1;
        end
        if (head - head_release != dut.pending)
            pop_errors = pop_errors + 1;
        if (release_start && dut.start_in && !release_pop)
            pop_errors = pop_errors + 1;
    end

    // ------------------------------------------------------------------------
    // Clock loss of each missed period
    // ------------------------------------------------------------------------
    // A loss held from 5 cycles after the period's step on must be in its
    // MISSED record. A loss within 5 cycles of either step, or between the
    // step and the record, may be. Both are judged on the reference's own
    // synchronized clock state and steps.
    reg [4:0] lost_history;
    integer   since_step;
    reg       period_must;
    reg       period_may;
    reg       missed_must;
    reg       missed_may;
    integer   lost_errors = 0;
    integer   missed_with_loss = 0;

    wire reference_missed = reference.step && reference.step_armed && !reference.accepted;

    always @(posedge clk) begin
        if (rst) begin
            lost_history <= 5'd0;
            since_step   <= 0;
            period_must  <= 1'b0;
            period_may   <= 1'b0;
        end else begin
            lost_history <= {lost_history[3:0], reference.lost_sync};
            if (reference.step) begin
                since_step  <= 0;
                period_must <= 1'b0;
                period_may  <= reference.lost_sync || lost_history != 5'd0;
                if (reference_missed) begin
                    missed_must <= period_must;
                    missed_may  <= period_may || reference.lost_sync || lost_history != 5'd0
                                   || (reference.missed_pending && missed_may);
                end
            end else begin
                since_step  <= since_step + 1;
                period_must <= period_must || (reference.lost_sync && lost_history == 5'h1f && since_step >= 5);
                period_may  <= period_may || reference.lost_sync;
            end
            if (reference.missed_pending && !reference_missed)
                missed_may <= missed_may || reference.lost_sync;
        end
    end

    // ------------------------------------------------------------------------
    // Record stream
    // ------------------------------------------------------------------------
    // Faults come at 1/quiet of their base rates. Lines start some cycles
    // after a step of the count, and now and then right on it.
    integer seed;
    integer cycles;
    integer quiet;
    integer cycle;
    integer mismatches;
    integer starts, ends, missed, tag_errors, sequence_errors, good, flagged;
    reg [3:0] head_tag;
    integer line, line_from, next_step, jump_at, draw, ready_hold;
    reg     status_missed;
    reg     [78:0] compare_mask;

    task push(input [17:0] value);
        begin
            if (tail - head_release < 1000) begin
                queue[tail % 1024] = value;
                tail = tail + 1;
            end
        end
    endtask

    task push_line(input [3:0] tag, input [9:0] number);
        integer k, length;
        reg [11:0] value;
        begin
            draw = $urandom(seed) % (100 * quiet);
            push({2'd1, (draw < 3) ? tag + 4'd1 : tag, 2'd0,
                  (draw >= 3 && draw < 6) ? number + 10'd1 : number});

            draw   = $urandom(seed) % (100 * quiet);
            length = (draw < 4) ? LINE_PIXELS - 1 : (draw < 6) ? LINE_PIXELS + 1 : LINE_PIXELS;
            for (k = 0; k < length; k = k + 1) begin
                value = $urandom(seed);
                push({2'd0, 4'd0, value});
            end

            draw  = $urandom(seed) % (100 * quiet);
            value = $urandom(seed);
            if (draw < 3)
                push({2'd3, 12'd0, 4'd1});
            else if (draw < 4)
                push({2'd3, 12'd0, value[3:0]});
            else if (draw < 5)
                push({2'd2, 15'd0, 1'b0});
            else if (draw >= 6)
                push({2'd2, 15'd0, 1'b1});
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 300000;
        if (!$value$plusargs("quiet=%d", quiet))
            quiet = 1;

        head = 0;
        head_release = 0;
        tail = 0;
        mismatches = 0;
        starts = 0;
        ends = 0;
        missed = 0;
        tag_errors = 0;
        sequence_errors = 0;
        good = 0;
        flagged = 0;
        rst = 1'b1;
        sync_count = 16'd0;
        camera_down = 1'b0;
        clock_lost = 1'b0;
        line_ready = 1'b1;
        checker_reset = 1'b0;
        stall = 1'b0;
        head_tag = 4'd0;
        line = 0;
        line_from = 0;
        jump_at = -1;
        next_step = 200;
        ready_hold = 0;
        status_missed = 1'b0;

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);

            // compare
            if (release_outputs[60])
                status_missed = 1'b1;
            else if (release_outputs[51] || rst)
                status_missed = 1'b0;
            compare_mask = {79{1'b1}} ^ ({78'd0, status_missed} << 53);
            if ((outputs & compare_mask) !== (release_outputs & compare_mask)) begin
                mismatches = mismatches + 1;
                if (mismatches <= 5)
                    $display("MISMATCH cycle %0d: %h against %h", cycle, outputs, release_outputs);
            end
            if (release_outputs[60] && outputs[60] && (missed_must ? !outputs[53] : !missed_may && outputs[53])) begin
                lost_errors = lost_errors + 1;
                if (lost_errors <= 5)
                    $display("MISMATCH cycle %0d: MISSED status %h, clock %0s", cycle, outputs[59:52],
                         missed_must ? "lost in the period" : "never lost in the period or up to the record");
            end
            missed_with_loss = missed_with_loss + (release_outputs[60] && missed_must);
            starts          = starts + release_outputs[0];
            ends            = ends + release_outputs[51];
            missed          = missed + release_outputs[60];
            tag_errors      = tag_errors + release_outputs[61];
            sequence_errors = sequence_errors + release_outputs[62];
            good            = good + release_outputs[64];
            flagged         = flagged + release_outputs[65];

            // resets, with the synchronized count leaving its own reset late
            rst = (cycle < 3) || ($urandom(seed) % 4000 == 0);
            if (rst && $urandom(seed) % 2 == 0) begin
                jump_at   = cycle + 1 + $urandom(seed) % 14;
                line_from = cycle + 1 + $urandom(seed) % 8;
                line      = 0;
            end
            if (cycle == jump_at)
                sync_count = sync_count + 16'd1 + $urandom(seed) % 3;

            // FIFO, pad requests, checker resets and camera loss. The search
            // now and then holds off pad lines until the next frame arrives.
            stall = ($urandom(seed) % 8 == 0);
            if (ready_hold > 0)
                ready_hold = ready_hold - 1;
            else if ($urandom(seed) % 2000 == 0)
                ready_hold = 100 + $urandom(seed) % 600;
            line_ready    = (ready_hold == 0) && ($urandom(seed) % 4 != 0) || reference.mode != 3'd3;
            checker_reset = ($urandom(seed) % 5000 == 0);
            if ($urandom(seed) % 15000 == 0)
                camera_down = 1'b1;
            else if (camera_down && $urandom(seed) % 300 == 0)
                camera_down = 1'b0;
            clock_lost = camera_down && ($urandom(seed) % 2 == 0 || clock_lost);

            // frame sync: the head's tag steps with the count, and now and
            // then misses a step, takes two or the count jumps
            if (cycle == next_step) begin
                sync_count = ($urandom(seed) % 200 == 0) ? $urandom(seed) : sync_count + 16'd1;
                draw       = $urandom(seed) % (100 * quiet);
                head_tag   = (draw < 3) ? head_tag : (draw < 5) ? head_tag + 4'd2 : head_tag + 4'd1;
                line       = 0;
                line_from  = cycle + (($urandom(seed) % 20 == 0) ? $urandom(seed) % 4
                                                                 : 16 + $urandom(seed) % 40);
                next_step  = cycle + 120 + $urandom(seed) % 200;
            end

            // lines of the current frame, now and then one dropped
            if (cycle >= line_from && tail - head_release < 8 && line < FRAME_LINES
                    && $urandom(seed) % 3 == 0) begin
                if ($urandom(seed) % (100 * quiet) >= 2)
                    push_line(head_tag, line[9:0]);
                line = line + 1;
            end
        end

        $display("cycles %0d starts %0d ends %0d missed %0d tag %0d sequence %0d good %0d flagged %0d lost %0d",
                 cycles, starts, ends, missed, tag_errors, sequence_errors, good, flagged, missed_with_loss);
        if (mismatches == 0 && pop_errors == 0 && lost_errors == 0)
            $display("EQUIVALENT");
        else
            $display("DIFFERENT in %0d cycles, %0d pop errors, %0d MISSED records with a wrong CLOCK_LOST",
                     mismatches, pop_errors, lost_errors);
        $finish;
    end

endmodule

`default_nettype wire
