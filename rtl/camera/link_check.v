// ============================================================================
// link_check.v : camera frame acceptance, recovery and line sequencer
// ============================================================================
`default_nettype none

module link_check #(
    parameter FRAME_LINES = 800,
    parameter LINE_PIXELS = 1280
) (
    input  wire        clk,
    input  wire        rst,

    // camera FIFO
    input  wire        record_valid,
    input  wire [17:0] record,
    input  wire        record_empty,
    output wire        record_pop,

    // frame sync count and camera status
    input  wire [15:0] sync_count,
    input  wire        camera_down,      // asynchronous
    input  wire        clock_lost,       // asynchronous

    // line stream
    input  wire        line_ready,
    input  wire        checker_reset,    // pulse: a checker reset cut frames in flight
    output reg         frame_start,
    output reg  [15:0] frame_number,
    output reg  [7:0]  frame_flags,
    output reg         line_start,
    output reg  [9:0]  line_number,
    output reg         line_pad,
    output reg         pix_valid,
    output reg  [11:0] pix_data,
    output reg         line_end,
    output reg         frame_end,
    output reg  [7:0]  frame_status,
    output reg         frame_missed,

    // counters and state
    output reg         event_tag,
    output reg         event_sequence,
    output reg         event_missed,
    output reg         event_frame_good,
    output reg         event_frame_flagged,
    output reg  [12:0] link_state
);

    localparam [1:0] KIND_PIXEL      = 2'd0;
    localparam [1:0] KIND_LINE_START = 2'd1;
    localparam [1:0] KIND_LINE_END   = 2'd2;
    localparam [1:0] KIND_EVENT      = 2'd3;

    localparam [3:0] EVENT_TIMEOUT = 4'd1;

    localparam [7:0] ERROR      = 8'h01;
    localparam [7:0] CLOCK_LOST = 8'h02;
    localparam [7:0] RECOVERING = 8'h04;
    localparam [7:0] UNPAIRED   = 8'h08;

    localparam [9:0]  LAST_LINE  = FRAME_LINES[9:0] - 10'd1;
    localparam [10:0] LINE_WIDTH = LINE_PIXELS[10:0];

    // Sequencer states, one flip-flop each
    localparam integer IDLE     = 0;
    localparam integer PASS     = 1;
    localparam integer FILL     = 2;
    localparam integer PAD_WAIT = 3;
    localparam integer FINISH   = 4;

    // Camera status into search
    wire down_sync;
    wire lost_sync;

    sync_bit #(.STAGES(2)) down_stage (
        .clk (clk),
        .rst (rst),
        .d   (camera_down),
        .q   (down_sync)
    );

    sync_bit #(.STAGES(2)) lost_stage (
        .clk (clk),
        .rst (rst),
        .d   (clock_lost),
        .q   (lost_sync)
    );

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    // Sequencer
    reg  [4:0]  mode;
    reg         start_line;
    reg         line_open;
    reg  [9:0]  line_next;
    reg         line_last;          // line_next == LAST_LINE
    reg  [10:0] pixel_count;
    reg         pixel_full;         // pixel_count == LINE_WIDTH
    reg  [3:0]  frame_tag;
    reg  [7:0]  close_status;
    reg         frame_damaged;      // a checker reset cut this frame downstream

    // Link state
    reg         link_up;
    reg         recovering;
    reg  [1:0]  clean_count;
    reg  [3:0]  offset;

    // Offset learning
    reg         learn_valid;
    reg  [3:0]  learn_delta;
    reg  [15:0] learn_next_count;
    reg         learn_count_match;   // one cycle late, never needed sooner

    // Predecessor of the next frame
    reg         previous_valid;
    reg         previous_clean;
    reg  [15:0] previous_count;
    reg         unpaired;

    // Frame sync steps
    reg  [15:0] count_now;
    reg         step;
    reg  [3:0]  settle;
    reg         step_armed;
    reg         accepted;
    reg         missed_pending;
    reg  [15:0] missed_number;
    reg         period_lost;
    reg         missed_lost;

    // Clock loss drain
    reg  [3:0]  drain_wait;
    reg         loss_done;

    // LINE_START held for its compares
    reg         pending;
    reg  [3:0]  pending_tag;
    reg  [9:0]  pending_number;
    reg         count_moved;
    reg         judge_zero;
    reg         judge_expected;
    reg         judge_learned;
    reg         judge_frame_tag;
    reg         judge_line_next;

    wire in_idle   = mode[IDLE];
    wire in_pass   = mode[PASS];
    wire in_fill   = mode[FILL];
    wire in_pad    = mode[PAD_WAIT];
    wire in_finish = mode[FINISH];

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------
    // Records are taken on registered state only, for a short pop path. A
    // LINE_START is popped into the pending register and acted on one cycle
    // later from registered compares, so that no tag or number compare lies
    // between the FIFO and the sequencer state. The next record waits for it.
    // In PASS a LINE_START also waits for line_ready. A line that breaks in
    // its first pixels is published right behind the line before, and a
    // frame's line 0 can follow the previous frame's last line while the
    // census still runs that frame's flush lines.
    wire [1:0] kind = record[17:16];

    wire take = (in_idle && !missed_pending && !step) || (in_pass && !start_line)
                || in_fill || in_pad;

    assign record_pop = record_valid && take && !pending && !rst;

    wire record_in = record_pop && kind != KIND_LINE_START;
    wire start_in  = pending && take && !count_moved && !rst && (line_ready || !in_pass);

    // LINE_START compares
    // They are formed from the record entering the pending register or from
    // the one held there. Only a step of the count changes their operands
    // while a LINE_START waits, and start_in waits out the cycle after it.
    wire [3:0] judge_tag    = pending ? pending_tag : record[15:12];
    wire [9:0] judge_number = pending ? pending_number : record[9:0];

    always @(posedge clk) begin
        judge_zero      <= (judge_number == 10'd0);
        judge_expected  <= (judge_tag == count_now[3:0] + offset);
        judge_learned   <= (judge_tag - count_now[3:0] == learn_delta);
        judge_frame_tag <= (judge_tag == frame_tag);
        judge_line_next <= (judge_number == line_next);
        count_moved     <= rst || (sync_count != count_now);
    end

    always @(posedge clk) begin
        if (rst) begin
            pending <= 1'b0;
        end else if (record_pop && kind == KIND_LINE_START) begin
            pending        <= 1'b1;
            pending_tag    <= record[15:12];
            pending_number <= record[9:0];
        end else if (start_in) begin
            pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Events of this cycle
    // ------------------------------------------------------------------------
    wire [3:0] delta   = pending_tag - count_now[3:0];
    wire       learned = !link_up && learn_valid && judge_learned && learn_count_match;

    // frame start, one per sync period
    wire missed_emit  = in_idle && missed_pending && !step;
    wire idle_start   = in_idle && start_in && !down_sync;
    wire start_good   = judge_zero && (judge_expected || learned) && !accepted;
    wire frame_accept = idle_start && start_good;
    wire idle_reject  = idle_start && !start_good;
    wire idle_fault   = idle_reject && link_up;

    // lines of an accepted frame
    wire pass_begin  = in_pass && start_line && line_ready;
    wire pass_start  = in_pass && start_in;
    wire start_ok    = !line_open && judge_frame_tag && judge_line_next;
    wire line_begin  = pass_start && start_ok;
    wire start_error = pass_start && !start_ok;
    wire pass_record = in_pass && record_in;
    wire pixel_take  = pass_record && kind == KIND_PIXEL && line_open && !pixel_full;
    wire end_seen    = pass_record && kind == KIND_LINE_END && line_open;
    wire end_ok      = end_seen && record[0] && pixel_full;
    wire end_error   = end_seen && !(record[0] && pixel_full);
    wire timeout     = pass_record && kind == KIND_EVENT && record[3:0] == EVENT_TIMEOUT;
    wire line_fault  = start_error || end_error || timeout;

    // padding
    wire fill_pixel = in_fill && !pixel_full;
    wire fill_end   = in_fill && pixel_full;
    wire pad_begin  = in_pad && line_ready;

    // A frame start that arrives while a frame is padded is recorded only.
    wire padded_start = start_in && (in_fill || in_pad) && judge_zero;
    wire recorded     = (idle_reject && judge_zero) || padded_start;

    // line ends
    wire line_done  = end_ok || fill_end;
    wire pixel_last = (pixel_count == LINE_WIDTH - 11'd1);
    wire pixel_step = pixel_take || fill_pixel;
    wire pixel_zero = pass_begin || line_begin || pad_begin;

    // frame sync step without a frame start
    wire missed_step = step && step_armed && !accepted;

    // clock loss or camera reset, after the drain
    wire drained    = down_sync && (drain_wait == 4'd0) && !pending && !record_valid
                      && record_empty;
    wire loss_now   = drained && !loss_done && !in_finish;
    wire [7:0] loss_cause = lost_sync ? CLOCK_LOST : ERROR;

    // frame close
    // RECOVERING counts when set at any time during the frame.
    wire [7:0] final_status = frame_flags | close_status | (recovering ? RECOVERING : 8'd0);
    wire       clean_close  = in_finish && close_status == 8'd0 && !frame_damaged
                              && !checker_reset;

    // A missed frame's restart wins over a clean frame end in the same cycle.
    wire restart = idle_fault || line_fault || missed_step || checker_reset || loss_now;
    wire leave   = line_fault || loss_now;

    // ------------------------------------------------------------------------
    // Sequencer and link state
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            mode             <= 5'd1 << IDLE;
            start_line       <= 1'b0;
            line_open        <= 1'b0;
            line_next        <= 10'd0;
            line_last        <= (LAST_LINE == 10'd0);
            pixel_count      <= 11'd0;
            pixel_full       <= 1'b0;
            frame_tag        <= 4'd0;
            close_status     <= 8'd0;
            frame_damaged    <= 1'b0;
            link_up          <= 1'b0;
            recovering       <= 1'b1;
            clean_count      <= 2'd0;
            offset           <= 4'd0;
            learn_valid      <= 1'b0;
            learn_delta      <= 4'd0;
            learn_next_count <= 16'd0;
            previous_valid   <= 1'b0;
            previous_clean   <= 1'b0;
            previous_count   <= 16'd0;
        end else begin
            // mode
            mode[IDLE]     <= (in_idle && !frame_accept) || in_finish;
            mode[PASS]     <= frame_accept || (in_pass && !leave && !(end_ok && line_last));
            mode[FILL]     <= (in_pass && line_open && leave) || fill_pixel || pad_begin;
            mode[PAD_WAIT] <= (in_pass && !line_open && leave) || (fill_end && !line_last)
                              || (in_pad && !line_ready);
            mode[FINISH]   <= (end_ok && line_last && !loss_now) || (fill_end && line_last);

            // lines
            start_line <= frame_accept || (start_line && in_pass && !line_ready);
            line_open  <= pass_begin || line_begin || pad_begin || (line_open && !line_done);

            if (frame_accept || pass_begin) begin
                line_next <= 10'd0;
                line_last <= (LAST_LINE == 10'd0);
            end else if (line_done && !line_last) begin
                line_next <= line_next + 10'd1;
                line_last <= (line_next == LAST_LINE - 10'd1);
            end

            if (pixel_zero) begin
                pixel_count <= 11'd0;
                pixel_full  <= 1'b0;
            end else if (pixel_step) begin
                pixel_count <= pixel_count + 11'd1;
                pixel_full  <= pixel_last;
            end

            // frame
            if (frame_accept)
                frame_tag <= pending_tag;

            if (loss_now && !in_idle)
                close_status <= close_status | loss_cause;
            else if (frame_accept)
                close_status <= 8'd0;
            else if (line_fault)
                close_status <= ERROR;

            if (checker_reset)
                frame_damaged <= 1'b1;
            else if (frame_accept)
                frame_damaged <= 1'b0;

            // link
            link_up <= !idle_fault && !leave && (frame_accept || link_up);

            recovering <= restart || (recovering && !(clean_close && clean_count[1]));

            if (restart)
                clean_count <= 2'd0;
            else if (clean_close && clean_count != 2'd3)
                clean_count <= clean_count + 2'd1;

            if (frame_accept && !link_up && !judge_expected)
                offset <= delta;

            // offset learning
            learn_valid <= recorded || (learn_valid && !frame_accept);
            if (recorded) begin
                learn_delta      <= delta;
                learn_next_count <= count_now + 16'd1;
            end

            // predecessor
            if (in_finish) begin
                previous_valid <= 1'b1;
                previous_clean <= (close_status == 8'd0);
                previous_count <= frame_number;
            end

            // A missed period is forgotten here rather than by the count
            // compare, which wraps after 65,536 periods
            if (missed_step)
                previous_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Frame sync steps
    // ------------------------------------------------------------------------
    // The count is reloaded for a few cycles after reset, so the jump of the
    // synchronized count out of its own reset is no step.
    always @(posedge clk) begin
        if (rst) begin
            count_now         <= 16'd0;
            learn_count_match <= 1'b0;
            settle            <= 4'd0;
            step              <= 1'b0;
            step_armed        <= 1'b0;
            accepted          <= 1'b0;
            missed_pending    <= 1'b0;
            missed_number     <= 16'd0;
            period_lost       <= 1'b0;
            missed_lost       <= 1'b0;
        end else begin
            count_now         <= sync_count;
            learn_count_match <= (learn_next_count == count_now);
            if (settle != 4'd15) begin
                settle <= settle + 4'd1;
                step   <= 1'b0;
            end else begin
                step <= (sync_count != count_now);
            end

            if (step) begin
                step_armed <= 1'b1;
                accepted   <= 1'b0;
            end else if (frame_accept) begin
                accepted <= 1'b1;
            end

            missed_pending <= missed_step || (missed_pending && !missed_emit);
            if (missed_step) begin
                missed_number <= count_now - 16'd1;
                missed_lost   <= period_lost || lost_sync;
            end

            // clock lost at any time in the sync period
            period_lost <= lost_sync || (period_lost && !step);
        end
    end

    // Pairing with the predecessor, from the next values of its operands
    always @(posedge clk) begin
        if (rst)
            unpaired <= 1'b1;
        else if (in_finish)
            unpaired <= (close_status != 8'd0) || (sync_count != frame_number + 16'd1);
        else
            unpaired <= !previous_valid || !previous_clean
                        || (sync_count != previous_count + 16'd1);
    end

    // Clock loss drain
    always @(posedge clk) begin
        if (rst) begin
            drain_wait <= 4'd15;
            loss_done  <= 1'b0;
        end else begin
            if (!down_sync) begin
                drain_wait <= 4'd15;
                loss_done  <= 1'b0;
            end else begin
                if (drain_wait != 4'd0)
                    drain_wait <= drain_wait - 4'd1;
                if (loss_now)
                    loss_done <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Line stream and events
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            frame_start         <= 1'b0;
            frame_number        <= 16'd0;
            frame_flags         <= 8'd0;
            line_start          <= 1'b0;
            line_number         <= 10'd0;
            line_pad            <= 1'b0;
            pix_valid           <= 1'b0;
            pix_data            <= 12'd0;
            line_end            <= 1'b0;
            frame_end           <= 1'b0;
            frame_status        <= 8'd0;
            frame_missed        <= 1'b0;
            event_tag           <= 1'b0;
            event_sequence      <= 1'b0;
            event_missed        <= 1'b0;
            event_frame_good    <= 1'b0;
            event_frame_flagged <= 1'b0;
            link_state          <= 13'd1;
        end else begin
            frame_start  <= frame_accept;
            frame_missed <= missed_emit;
            if (frame_accept) begin
                frame_number <= count_now;
                frame_flags  <= (recovering ? RECOVERING : 8'd0) | (unpaired ? UNPAIRED : 8'd0);
            end else if (missed_emit) begin
                frame_number <= missed_number;
            end

            line_start <= pixel_zero;
            if (line_begin)
                line_number <= pending_number;
            else if (pad_begin)
                line_number <= line_next;
            else if (pass_begin)
                line_number <= 10'd0;
            if (pixel_zero)
                line_pad <= pad_begin;

            pix_valid <= pixel_step;
            if (pixel_take)
                pix_data <= record[11:0];
            else if (fill_pixel)
                pix_data <= 12'd0;

            line_end  <= line_done;
            frame_end <= in_finish;
            if (in_finish)
                frame_status <= final_status;
            else if (missed_emit)
                frame_status <= 8'h20 | RECOVERING | (missed_lost ? CLOCK_LOST : 8'd0);

            event_tag           <= (idle_fault && judge_zero) || (start_error && !judge_frame_tag);
            event_sequence      <= (idle_fault && !judge_zero) || (start_error && judge_frame_tag);
            event_missed        <= missed_step;
            event_frame_good    <= in_finish && final_status == 8'd0;
            event_frame_flagged <= in_finish && final_status != 8'd0;

            link_state <= {!lost_sync, offset, 3'b000, recovering, clean_count,
                           down_sync ? 2'd3 : !link_up ? 2'd1 : recovering ? 2'd2 : 2'd0};
        end
    end

endmodule

`default_nettype wire
