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

    localparam [3:0] EVENT_TIMEOUT = 4'd1;

    localparam [7:0] ERROR      = 8'h01;
    localparam [7:0] CLOCK_LOST = 8'h02;
    localparam [7:0] RECOVERING = 8'h04;
    localparam [7:0] UNPAIRED   = 8'h08;

    localparam [9:0]  LAST_LINE  = FRAME_LINES[9:0] - 10'd1;
    localparam [10:0] LINE_WIDTH = LINE_PIXELS[10:0];

    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] PASS     = 3'd1;
    localparam [2:0] FILL     = 3'd2;
    localparam [2:0] PAD_WAIT = 3'd3;
    localparam [2:0] FINISH   = 3'd4;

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

    // Sequencer state
    reg  [2:0]  mode;
    reg         start_line;
    reg         line_open;
    reg  [9:0]  line_next;
    reg  [10:0] pixel_count;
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

    // Frame sync steps
    reg  [15:0] count_now;
    reg         step;
    reg  [3:0]  settle;
    reg         step_armed;
    reg         accepted;
    reg         missed_pending;
    reg  [15:0] missed_number;

    // Clock loss drain
    reg  [3:0]  drain_wait;
    reg         loss_done;

    // Record fields
    wire [1:0]  kind       = record[17:16];
    wire [3:0]  tag        = record[15:12];
    wire [9:0]  number     = record[9:0];
    wire        end_good   = record[0] && (pixel_count == LINE_WIDTH);
    wire [3:0]  expected   = count_now[3:0] + offset;
    wire [3:0]  delta      = tag - count_now[3:0];
    wire        learned    = !link_up && learn_valid && (learn_delta == delta)
                             && learn_count_match;
    wire        unpaired   = !previous_valid || !previous_clean
                             || (count_now != previous_count + 16'd1);

    // RECOVERING counts when set at any time during the frame.
    wire [7:0]  final_status = frame_flags | close_status | (recovering ? RECOVERING : 8'd0);

    // Records are taken on registered state only, for a short pop path.
    reg take;

    always @(*) begin
        case (mode)
            IDLE:     take = !missed_pending && !step;
            PASS:     take = !start_line;
            FINISH:   take = 1'b0;
            default:  take = 1'b1;
        endcase
    end

    assign record_pop = record_valid && take && !rst;
    wire   record_in  = record_pop;

    // A frame start that arrives while a frame is padded is recorded only.
    wire   padded_start = record_in && (mode == FILL || mode == PAD_WAIT)
                          && kind == KIND_LINE_START && number == 10'd0;

    wire drained   = down_sync && (drain_wait == 4'd0) && !record_valid && record_empty;
    wire loss_now  = drained && !loss_done && (mode != FINISH);
    wire [7:0] loss_cause = lost_sync ? CLOCK_LOST : ERROR;

    always @(posedge clk) begin
        if (rst) begin
            frame_damaged       <= 1'b0;
            mode             <= IDLE;
            start_line       <= 1'b0;
            line_open        <= 1'b0;
            line_next        <= 10'd0;
            pixel_count      <= 11'd0;
            frame_tag        <= 4'd0;
            close_status     <= 8'd0;
            link_up          <= 1'b0;
            recovering       <= 1'b1;
            clean_count      <= 2'd0;
            offset           <= 4'd0;
            learn_valid      <= 1'b0;
            learn_delta      <= 4'd0;
            learn_next_count <= 16'd0;
            learn_count_match <= 1'b0;
            previous_valid   <= 1'b0;
            previous_clean   <= 1'b0;
            previous_count   <= 16'd0;
            count_now        <= 16'd0;
            step             <= 1'b0;
            settle           <= 4'd0;
            step_armed       <= 1'b0;
            accepted         <= 1'b0;
            missed_pending   <= 1'b0;
            missed_number    <= 16'd0;
            drain_wait       <= 4'd15;
            loss_done        <= 1'b0;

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
            frame_start         <= 1'b0;
            line_start          <= 1'b0;
            pix_valid           <= 1'b0;
            line_end            <= 1'b0;
            frame_end           <= 1'b0;
            frame_missed        <= 1'b0;
            event_tag           <= 1'b0;
            event_sequence      <= 1'b0;
            event_missed        <= 1'b0;
            event_frame_good    <= 1'b0;
            event_frame_flagged <= 1'b0;

            // Frame sync steps
            // The count is reloaded for a few cycles after reset, so the
            // jump of the synchronized count out of its own reset is no step.
            count_now         <= sync_count;
            learn_count_match <= (learn_next_count == count_now);
            if (settle != 4'd15) begin
                settle    <= settle + 4'd1;
                step      <= 1'b0;
            end else begin
                step <= (sync_count != count_now);
            end

            case (mode)
                // no frame open, frame start check
                IDLE: begin
                    if (missed_pending && !step) begin
                        frame_missed   <= 1'b1;
                        frame_number   <= missed_number;
                        frame_status   <= 8'h20 | RECOVERING | (lost_sync ? CLOCK_LOST : 8'd0);
                        missed_pending <= 1'b0;
                    end else if (record_in && kind == KIND_LINE_START && !down_sync) begin
                        // One frame start per sync period
                        if (number == 10'd0 && (tag == expected || learned) && !accepted) begin
                            // accepted frame start
                            if (!link_up && tag != expected)
                                offset <= delta;
                            mode         <= PASS;
                            start_line   <= 1'b1;
                            line_next    <= 10'd0;
                            frame_tag    <= tag;
                            close_status <= 8'd0;
                            frame_damaged <= 1'b0;
                            link_up      <= 1'b1;
                            learn_valid  <= 1'b0;
                            accepted     <= 1'b1;
                            frame_start  <= 1'b1;
                            frame_number <= count_now;
                            frame_flags  <= (recovering ? RECOVERING : 8'd0)
                                          | (unpaired ? UNPAIRED : 8'd0);
                        end else begin
                            if (link_up) begin
                                link_up     <= 1'b0;
                                recovering  <= 1'b1;
                                clean_count <= 2'd0;
                                if (number == 10'd0)
                                    event_tag      <= 1'b1;
                                else
                                    event_sequence <= 1'b1;
                            end
                            if (number == 10'd0) begin
                                learn_valid      <= 1'b1;
                                learn_delta      <= delta;
                                learn_next_count <= count_now + 16'd1;
                            end
                        end
                    end
                end

                // accepted frame, records passed on
                PASS: begin
                    if (start_line) begin
                        start_line  <= 1'b0;
                        line_open   <= 1'b1;
                        line_next   <= 10'd0;
                        pixel_count <= 11'd0;
                        line_start  <= 1'b1;
                        line_number <= 10'd0;
                        line_pad    <= 1'b0;
                    end else if (record_in) begin
                        case (kind)
                            KIND_PIXEL: begin
                                if (line_open && pixel_count != LINE_WIDTH) begin
                                    pix_valid   <= 1'b1;
                                    pix_data    <= record[11:0];
                                    pixel_count <= pixel_count + 11'd1;
                                end
                            end

                            KIND_LINE_START: begin
                                if (!line_open && tag == frame_tag && number == line_next) begin
                                    line_open   <= 1'b1;
                                    pixel_count <= 11'd0;
                                    line_start  <= 1'b1;
                                    line_number <= number;
                                    line_pad    <= 1'b0;
                                end else begin
                                    if (tag != frame_tag)
                                        event_tag      <= 1'b1;
                                    else
                                        event_sequence <= 1'b1;
                                    close_status <= ERROR;
                                    link_up      <= 1'b0;
                                    recovering   <= 1'b1;
                                    clean_count  <= 2'd0;
                                    mode         <= line_open ? FILL : PAD_WAIT;
                                end
                            end

                            KIND_LINE_END: begin
                                if (line_open && end_good) begin
                                    line_open <= 1'b0;
                                    line_end  <= 1'b1;
                                    if (line_next == LAST_LINE)
                                        mode <= FINISH;
                                    else
                                        line_next <= line_next + 10'd1;
                                end else if (line_open) begin
                                    close_status <= ERROR;
                                    link_up      <= 1'b0;
                                    recovering   <= 1'b1;
                                    clean_count  <= 2'd0;
                                    mode         <= FILL;
                                end
                            end

                            default: begin
                                if (record[3:0] == EVENT_TIMEOUT) begin
                                    close_status  <= ERROR;
                                    link_up       <= 1'b0;
                                    recovering    <= 1'b1;
                                    clean_count   <= 2'd0;
                                    mode          <= line_open ? FILL : PAD_WAIT;
                                end
                            end
                        endcase
                    end
                end

                // zero pixels to the end of the line
                FILL: begin
                    if (pixel_count != LINE_WIDTH) begin
                        pix_valid   <= 1'b1;
                        pix_data    <= 12'd0;
                        pixel_count <= pixel_count + 11'd1;
                    end else begin
                        line_open <= 1'b0;
                        line_end  <= 1'b1;
                        if (line_next == LAST_LINE) begin
                            mode <= FINISH;
                        end else begin
                            line_next <= line_next + 10'd1;
                            mode      <= PAD_WAIT;
                        end
                    end
                end

                // next pad line
                PAD_WAIT: begin
                    if (line_ready) begin
                        line_open   <= 1'b1;
                        pixel_count <= 11'd0;
                        line_start  <= 1'b1;
                        line_number <= line_next;
                        line_pad    <= 1'b1;
                        mode        <= FILL;
                    end
                end

                // frame end
                default: begin
                    frame_end           <= 1'b1;
                    frame_status        <= final_status;
                    event_frame_good    <= (final_status == 8'd0);
                    event_frame_flagged <= (final_status != 8'd0);
                    previous_valid      <= 1'b1;
                    previous_clean      <= (close_status == 8'd0);
                    previous_count      <= frame_number;
                    mode                <= IDLE;
                    if (close_status == 8'd0 && !frame_damaged && !checker_reset) begin
                        if (clean_count != 2'd3)
                            clean_count <= clean_count + 2'd1;
                        if (clean_count >= 2'd2)
                            recovering <= 1'b0;
                    end
                end
            endcase

            if (padded_start) begin
                learn_valid      <= 1'b1;
                learn_delta      <= delta;
                learn_next_count <= count_now + 16'd1;
            end

            // Missed frame
            // Placed after the sequencer so that its recovery restart wins
            // over a clean frame end in the same cycle.
            if (step) begin
                if (step_armed && !accepted) begin
                    missed_pending <= 1'b1;
                    missed_number  <= count_now - 16'd1;
                    event_missed   <= 1'b1;
                    recovering     <= 1'b1;
                    clean_count    <= 2'd0;
                end
                step_armed <= 1'b1;
                accepted   <= 1'b0;
            end

            // Checker reset: the frames in flight lost rows downstream, and
            // the frame still open here is one of them, so it is not clean
            if (checker_reset) begin
                recovering    <= 1'b1;
                clean_count   <= 2'd0;
                frame_damaged <= 1'b1;
            end

            // Clock loss or camera reset, after the drain
            if (!down_sync) begin
                drain_wait <= 4'd15;
                loss_done  <= 1'b0;
            end else if (drain_wait != 4'd0) begin
                drain_wait <= drain_wait - 4'd1;
            end

            if (loss_now) begin
                loss_done   <= 1'b1;
                link_up     <= 1'b0;
                recovering  <= 1'b1;
                clean_count <= 2'd0;
                if (mode == PASS) begin
                    close_status <= close_status | loss_cause;
                    start_line   <= 1'b0;
                    mode         <= line_open ? FILL : PAD_WAIT;
                end else if (mode != IDLE) begin
                    close_status <= close_status | loss_cause;
                end
            end

            // Link state
            link_state <= {!lost_sync, offset, 3'b000, recovering, clean_count,
                           down_sync ? 2'd3 : !link_up ? 2'd1 : recovering ? 2'd2 : 2'd0};
        end
    end

endmodule

`default_nettype wire
