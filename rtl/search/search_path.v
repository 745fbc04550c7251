// ============================================================================
// search_path.v : per-camera census, stripes, row scheduler, result packing
// ============================================================================

`default_nettype none

module search_path #(
    parameter FRAME_LINES = 800
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        frame_start,
    input  wire [15:0] frame_number,
    input  wire [7:0]  frame_flags,
    input  wire        line_start,
    input  wire [9:0]  line_number,
    input  wire        line_pad,
    input  wire        pix_valid,
    input  wire [11:0] pix_data,
    input  wire        line_end,
    input  wire        frame_end,
    input  wire [7:0]  frame_status,
    input  wire        frame_missed,
    output wire        line_ready,

    output reg         wr_line_start,
    output reg  [9:0]  wr_line,
    output reg  [15:0] wr_frame,
    output reg         wr_parity,
    output reg         wr_pix_valid,
    output reg  [11:0] wr_pix,
    output reg         rd_req,
    output reg  [9:0]  rd_line,
    output reg  [15:0] rd_frame,
    output reg         rd_parity,
    output reg         rd_check,
    input  wire        rd_check_error,
    input  wire        rd_check_parity,
    input  wire        rd_pix_valid,
    input  wire [11:0] rd_pix,
    input  wire        rd_busy,

    output reg         out_valid,
    output reg  [35:0] out_data
);

    localparam [9:0]  LINES    = FRAME_LINES;
    localparam [10:0] LINES11  = FRAME_LINES;
    localparam [7:0]  LINES8   = LINES11[7:0];

    localparam [1:0] KIND_PAIR  = 2'd0;
    localparam [1:0] KIND_ROW   = 2'd1;
    localparam [1:0] KIND_START = 2'd2;
    localparam [1:0] KIND_END   = 2'd3;

    localparam [1:0] EVENT_START  = 2'd0;
    localparam [1:0] EVENT_END    = 2'd1;
    localparam [1:0] EVENT_MISSED = 2'd2;

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] WAIT  = 2'd1;
    localparam [1:0] RUN   = 2'd2;
    localparam [1:0] DRAIN = 2'd3;

    localparam [9:0] LAST_SLOT = 10'd651;

    // ------------------------------------------------------------------------
    // live frame and frame store writes
    // ------------------------------------------------------------------------

    reg        live_parity;
    reg [15:0] live_frame;
    reg [15:0] previous_frame;
    reg        live_check;
    reg [7:0]  line_virtual;
    reg [9:0]  next_line;
    reg [15:0] pad_flag;

    // A frame marked UNPAIRED reads a bank without its predecessor, so its
    // line checks are turned off.
    always @(posedge clk) begin
        if (rst) begin
            live_parity    <= 1'b0;
            live_frame     <= 16'd0;
            previous_frame <= 16'hFFFF;
            live_check     <= 1'b0;
            line_virtual   <= 8'd0;
            next_line      <= 10'd0;
            pad_flag       <= 16'd0;
        end else begin
            if (frame_start) begin
                live_parity    <= frame_number[0];
                live_frame     <= frame_number;
                previous_frame <= frame_number - 16'd1;
                live_check     <= !frame_flags[3];
                next_line      <= 10'd0;
            end
            if (frame_end)
                next_line <= 10'd0;
            if (line_start) begin
                line_virtual <= line_virtual + 8'd1;
                next_line    <= line_number + 10'd1;
                pad_flag[line_virtual[3:0]] <= line_pad;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            wr_line_start <= 1'b0;
            wr_pix_valid  <= 1'b0;
        end else begin
            wr_line_start <= line_start;
            wr_pix_valid  <= pix_valid;
        end
        wr_line   <= line_number;
        wr_frame  <= live_frame;
        wr_parity <= live_parity;
        wr_pix    <= pix_data;
    end

    // ------------------------------------------------------------------------
    // census rows of both frames
    // ------------------------------------------------------------------------

    wire        live_ready;
    wire        live_desc_valid;
    wire        live_desc_last;
    wire [15:0] live_desc;
    wire        prev_ready;
    wire        prev_desc_valid;
    wire        prev_desc_last;
    wire [15:0] prev_desc;
    wire        prev_issue;
    wire [9:0]  prev_line;
    wire        permit_cur;
    wire        permit_prev;

    live_census #(.FRAME_LINES(FRAME_LINES)) u_live (
        .clk          (clk),
        .rst          (rst),
        .line_start   (line_start),
        .line_number  (line_number),
        .pix_valid    (pix_valid),
        .pix_data     (pix_data),
        .flush_permit (permit_cur),
        .start_soon   (line_ready),
        .ready        (live_ready),
        .desc_valid   (live_desc_valid),
        .desc_last    (live_desc_last),
        .desc_data    (live_desc)
    );

    live_census #(.FRAME_LINES(FRAME_LINES)) u_prev (
        .clk          (clk),
        .rst          (rst),
        .line_start   (prev_issue),
        .line_number  (prev_line),
        .pix_valid    (rd_pix_valid),
        .pix_data     (rd_pix),
        .flush_permit (permit_prev),
        .start_soon   (1'b0),
        .ready        (prev_ready),
        .desc_valid   (prev_desc_valid),
        .desc_last    (prev_desc_last),
        .desc_data    (prev_desc)
    );

    // ------------------------------------------------------------------------
    // previous-line requests
    // ------------------------------------------------------------------------

    reg [28:0] request [0:3];
    reg [1:0]  request_head;
    reg [1:0]  request_tail;
    reg [2:0]  request_count;

    wire [28:0] request_next = request[request_head];
    assign prev_line  = request_next[9:0];

    // The store's busy is taken one cycle old, so the store's reset and
    // ready logic ends at this register. Busy rises on its own only with a
    // second outstanding line, which the census interlock never allows, and
    // otherwise only with a store reset, which resets this domain as well.
    reg rd_busy_q;

    always @(posedge clk) begin
        if (rst)
            rd_busy_q <= 1'b1;
        else
            rd_busy_q <= rd_busy;
    end

    // A line below 3 fills no stripe row, so it needs no credit. That test
    // is made as the request is queued, to keep a compare off the issue path.
    assign prev_issue = (request_count != 3'd0) && prev_ready && !rd_busy_q
                      && (request_next[11] || permit_prev);

    always @(posedge clk) begin
        if (rst) begin
            request_head  <= 2'd0;
            request_tail  <= 2'd0;
            request_count <= 3'd0;
            rd_req        <= 1'b0;
        end else begin
            rd_req <= prev_issue;
            if (line_start && request_count != 3'd4) begin
                request[request_tail] <= {live_check, previous_frame, line_number < 10'd3, !live_parity,
                                          line_number};
                request_tail <= request_tail + 2'd1;
            end
            if (prev_issue)
                request_head <= request_head + 2'd1;
            case ({line_start && request_count != 3'd4, prev_issue})
                2'b10:   request_count <= request_count + 3'd1;
                2'b01:   request_count <= request_count - 3'd1;
                default: ;
            endcase
        end
        if (prev_issue) begin
            rd_line   <= request_next[9:0];
            rd_parity <= request_next[10];
        end

        // Frame and check enable are valid with rd_req only, so they load
        // without the issue enable, which stays at its present fanout.
        rd_frame <= request_next[27:12];
        rd_check <= request_next[28];
    end

    // ------------------------------------------------------------------------
    // census stripes
    // ------------------------------------------------------------------------

    wire [7:0]   rows_cur;
    wire [7:0]   rows_prev;
    wire [3:0]   slot_cur;
    wire [3:0]   slot_prev;
    wire [287:0] window_cur;
    wire [287:0] window_prev;
    wire [31:0]  ref_from_cur;
    wire [31:0]  ref_from_prev;

    reg        read_valid;
    reg [2:0]  read_phase;
    reg [9:0]  read_word;
    reg [2:0]  half_even;
    reg [2:0]  half_odd;
    reg        read_swap;
    wire       slot_start;

    stripe_buffer u_stripe_cur (
        .clk          (clk),
        .rst          (rst),
        .desc_valid   (live_desc_valid),
        .desc_last    (live_desc_last),
        .desc_data    (live_desc),
        .rows_written (rows_cur),
        .write_slot   (slot_cur),
        .read_valid   (read_valid),
        .read_phase   (read_phase),
        .read_word    (read_word),
        .half_even    (half_even),
        .half_odd     (half_odd),
        .read_swap    (read_swap),
        .slot_start   (slot_start),
        .window       (window_cur),
        .centre_ref   (ref_from_cur)
    );

    stripe_buffer u_stripe_prev (
        .clk          (clk),
        .rst          (rst),
        .desc_valid   (prev_desc_valid),
        .desc_last    (prev_desc_last),
        .desc_data    (prev_desc),
        .rows_written (rows_prev),
        .write_slot   (slot_prev),
        .read_valid   (read_valid),
        .read_phase   (read_phase),
        .read_word    (read_word),
        .half_even    (half_even),
        .half_odd     (half_odd),
        .read_swap    (read_swap),
        .slot_start   (slot_start),
        .window       (window_prev),
        .centre_ref   (ref_from_prev)
    );

    // ------------------------------------------------------------------------
    // frame events, kept in order
    // ------------------------------------------------------------------------

    reg [25:0] event_entry [0:3];
    reg [1:0]  event_head;
    reg [1:0]  event_tail;
    reg [2:0]  event_count;
    reg [25:0] event_next;
    reg        event_ready;
    wire       event_pop;

    wire        event_push  = frame_start || frame_end || frame_missed;
    wire        event_write = event_push && event_count != 3'd4;
    wire [1:0]  event_kind  = frame_start ? EVENT_START : frame_end ? EVENT_END : EVENT_MISSED;
    wire [7:0]  event_byte  = frame_start ? frame_flags : frame_status;
    wire [25:0] event_new   = {event_kind, frame_number, event_byte};
    wire [1:0]  head_after  = event_head + {1'b0, event_pop};
    wire [2:0]  count_after = event_count + {2'd0, event_write} - {2'd0, event_pop};

    always @(posedge clk) begin
        if (rst) begin
            event_head  <= 2'd0;
            event_tail  <= 2'd0;
            event_count <= 3'd0;
        end else begin
            if (event_write) begin
                event_entry[event_tail] <= event_new;
                event_tail <= event_tail + 2'd1;
            end
            event_head  <= head_after;
            event_count <= count_after;
        end
    end

    // queue head, registered
    // The head is copied out of the queue as it moves, with the entry written
    // in the same cycle passed through, so the pop decision and the marker
    // start at flops beside them instead of at the queue's read mux.
    always @(posedge clk) begin
        if (rst)
            event_ready <= 1'b0;
        else
            event_ready <= (count_after != 3'd0);
        if (event_write && event_tail == head_after)
            event_next <= event_new;
        else
            event_next <= event_entry[head_after];
    end

    // ------------------------------------------------------------------------
    // row scheduler
    // ------------------------------------------------------------------------

    reg        marker_hold;
    reg [1:0]  state;
    reg [2:0]  phase;
    reg [9:0]  slot;
    reg [9:0]  row;
    reg [3:0]  row_slot;
    reg [7:0]  frame_base;
    reg [7:0]  searched;
    reg [3:0]  drain_count;
    reg [15:0] search_number;

    // census row v may be written once search row v-6 is done; the census
    // units stay busy one cycle past their row count, which covers this
    // register
    reg [7:0]  searched_ahead;
    reg        permit_cur_q;
    reg        permit_prev_q;

    always @(posedge clk) begin
        if (rst) begin
            searched_ahead <= 8'd5;
            permit_cur_q   <= 1'b0;
            permit_prev_q  <= 1'b0;
        end else begin
            searched_ahead <= searched + 8'd5;
            permit_cur_q   <= (searched_ahead - rows_cur) < 8'd128;
            permit_prev_q  <= (searched_ahead - rows_prev) < 8'd128;
        end
    end

    assign permit_cur  = permit_cur_q;
    assign permit_prev = permit_prev_q;

    // row y needs census rows up to min(y+4, H-1) of both frames; three
    // register stages, trusted only three cycles after row or frame moves
    reg [7:0]  row_reach;
    reg [7:0]  rows_needed;
    reg        row_ready;
    reg [1:0]  settle;

    wire [10:0] reach_next = {1'b0, row} + ((state == RUN) ? 11'd6 : 11'd5);

    always @(posedge clk) begin
        row_reach   <= (reach_next > LINES11) ? LINES8 : reach_next[7:0];
        rows_needed <= frame_base + row_reach;
        row_ready   <= ((rows_cur - rows_needed) < 8'd128)
                    && ((rows_prev - rows_needed) < 8'd128) && (settle == 2'd3);
    end

    wire row_done   = (state == RUN) && (phase == 3'd4) && (slot == LAST_SLOT);
    wire frame_done = row_done && (row == LINES - 10'd1);

    // event pop terms, registered
    // Each term is compared a cycle ahead and registered, so it equals the
    // compare of the present cycle. Phase, slot and state fan out to the
    // stripe reads and the engines across the camera region, and the pop
    // and the marker load now start at flops beside the queue.
    reg scheduler_idle;
    reg drain_last;
    reg row_mark;

    wire [1:0] event_kind_next = event_next[25:24];
    wire       event_free      = event_ready && !marker_hold;
    wire       drain_done      = drain_last && event_free && (event_kind_next == EVENT_END);
    wire       idle_take       = scheduler_idle && event_free;

    // a missed frame reported while a frame is open goes out ahead of its
    // FRAME_END, so the queue never blocks
    wire       drain_lone      = drain_last && event_free && (event_kind_next == EVENT_MISSED);
    assign event_pop = drain_done || idle_take || drain_lone;

    always @(posedge clk) begin
        if (rst) begin
            scheduler_idle <= 1'b1;
            drain_last     <= 1'b0;
            row_mark       <= 1'b0;
        end else begin
            if (drain_done)
                scheduler_idle <= 1'b1;
            else if (idle_take && event_kind_next == EVENT_START)
                scheduler_idle <= 1'b0;
            drain_last <= (state == DRAIN) && (phase == 3'd3) && (drain_count == 4'd11);
            row_mark   <= (state == RUN) && (phase == 3'd4) && (slot == 10'd9);
        end
    end

    always @(posedge clk) begin
        if (rst || row_done || drain_done || idle_take)
            settle <= 2'd0;
        else if (settle != 2'd3)
            settle <= settle + 2'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            state         <= IDLE;
            phase         <= 3'd0;
            slot          <= 10'd0;
            row           <= 10'd0;
            row_slot      <= 4'd0;
            frame_base    <= 8'd0;
            searched      <= 8'd0;
            drain_count   <= 4'd0;
            search_number <= 16'd0;
        end else begin
            phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;

            case (state)
                IDLE: begin
                    if (idle_take && event_kind_next == EVENT_START) begin
                        state         <= WAIT;
                        row           <= 10'd0;
                        search_number <= event_next[23:8];
                    end
                end
                WAIT: begin
                    if (phase == 3'd4 && row_ready) begin
                        state <= RUN;
                        slot  <= 10'd0;
                    end
                end
                RUN: begin
                    if (phase == 3'd4) begin
                        if (slot == LAST_SLOT) begin
                            searched <= searched + 8'd1;
                            row_slot <= (row_slot == 4'd9) ? 4'd0 : row_slot + 4'd1;
                            row      <= row + 10'd1;
                            slot     <= 10'd0;
                            if (frame_done) begin
                                state       <= DRAIN;
                                drain_count <= 4'd0;
                            end else if (!row_ready) begin
                                state <= WAIT;
                            end
                        end else begin
                            slot <= slot + 10'd1;
                        end
                    end
                end
                default: begin
                    if (phase == 3'd4 && drain_count != 4'd11)
                        drain_count <= drain_count + 4'd1;
                    if (drain_done) begin
                        state      <= IDLE;
                        row        <= 10'd0;
                        frame_base <= searched;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // stripe read schedule
    // ------------------------------------------------------------------------

    // window row 0 (dy = -4) sits six slots past the centre row's slot
    wire [3:0] top_slot  = (row_slot >= 4'd4) ? row_slot - 4'd4 : row_slot + 4'd6;
    wire [2:0] base_odd  = top_slot[3:1];
    wire [2:0] base_even = !top_slot[0] ? base_odd : (base_odd == 3'd4) ? 3'd0 : base_odd + 3'd1;

    function [2:0] add_mod5;
        input [2:0] base;
        input [2:0] step;
        reg   [3:0] sum;
        begin
            sum = {1'b0, base} + {1'b0, step};
            add_mod5 = (sum >= 4'd5) ? sum[2:0] - 3'd5 : sum[2:0];
        end
    endfunction

    always @(posedge clk) begin
        if (rst)
            read_valid <= 1'b0;
        else
            read_valid <= (state == RUN) && (slot >= 10'd6) && (slot <= 10'd645);
        read_phase <= phase;
        read_word  <= slot - 10'd6;
        half_even  <= add_mod5(base_even, phase);
        half_odd   <= add_mod5(base_odd, phase);
        read_swap  <= top_slot[0];
    end

    // ------------------------------------------------------------------------
    // engine slot controls
    // ------------------------------------------------------------------------

    // a slot read in phases 0..4 is complete in phase 4 of the next slot
    reg        fetch_active,  engine_active;
    reg        fetch_first,   engine_first;
    reg        fetch_columns, engine_columns;
    reg        fetch_refs,    engine_refs;
    reg [8:0]  fetch_rows,    engine_rows;

    // window row r holds image row y + r - 4
    wire [8:0] rows_inside;
    genvar r;
    generate
        for (r = 0; r < 9; r = r + 1) begin : window_row
            localparam [10:0] HIGH = LINES11 + 11'd3 - r;
            if (r < 4) begin : above
                assign rows_inside[r] = ({1'b0, row} >= 11'd4 - r) && ({1'b0, row} <= HIGH);
            end else begin : below
                assign rows_inside[r] = ({1'b0, row} <= HIGH);
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            fetch_active  <= 1'b0;
            engine_active <= 1'b0;
        end else if (phase == 3'd0) begin
            fetch_active  <= (state == RUN);
            engine_active <= fetch_active;
        end
        if (phase == 3'd0) begin
            fetch_first    <= (slot == 10'd0);
            fetch_columns  <= (slot >= 10'd6) && (slot <= 10'd645);
            fetch_refs     <= (slot >= 10'd12);
            fetch_rows     <= rows_inside;
            engine_first   <= fetch_first;
            engine_columns <= fetch_columns;
            engine_refs    <= fetch_refs;
            engine_rows    <= fetch_rows;
        end
    end

    assign slot_start = engine_active && (phase == 3'd4);

    wire        row_start = slot_start && engine_first;
    wire [17:0] cand_valid;
    wire [1:0]  ref_valid = {2{engine_refs}};

    generate
        for (r = 0; r < 9; r = r + 1) begin : cand_row
            assign cand_valid[2*r +: 2] = {2{engine_rows[r] && engine_columns}};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // search engines
    // ------------------------------------------------------------------------

    wire        forward_valid,  backward_valid;
    wire [1:0]  forward_mask,   backward_mask;
    wire [17:0] forward_vector, backward_vector;
    wire [9:0]  forward_margin;
    // costs and backward margin are not carried to the checker
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]  forward_cost,   backward_cost,   backward_margin;
    /* verilator lint_on UNUSEDSIGNAL */

    search_engine u_forward (
        .clk           (clk),
        .rst           (rst),
        .slot_start    (slot_start),
        .row_start     (row_start),
        .cand          (window_cur),
        .cand_valid    (cand_valid),
        .ref_desc      (ref_from_prev),
        .ref_valid     (ref_valid),
        .result_valid  (forward_valid),
        .result_mask   (forward_mask),
        .result_vector (forward_vector),
        .result_cost   (forward_cost),
        .result_margin (forward_margin)
    );

    search_engine u_backward (
        .clk           (clk),
        .rst           (rst),
        .slot_start    (slot_start),
        .row_start     (row_start),
        .cand          (window_prev),
        .cand_valid    (cand_valid),
        .ref_desc      (ref_from_cur),
        .ref_valid     (ref_valid),
        .result_valid  (backward_valid),
        .result_mask   (backward_mask),
        .result_vector (backward_vector),
        .result_cost   (backward_cost),
        .result_margin (backward_margin)
    );

    // ------------------------------------------------------------------------
    // store faults by frame parity
    // ------------------------------------------------------------------------

    // An error returns the parity of the bank that was read, which is that
    // of the previous frame, so it marks the flag of the other parity. The
    // next frame can start before the searched frame's FRAME_END, so each
    // parity keeps its own flag.
    reg       check_error_q;
    reg       error_parity;
    reg [1:0] store_fault;
    reg       search_fault;

    always @(posedge clk) begin
        if (rst) begin
            check_error_q <= 1'b0;
            store_fault   <= 2'b00;
            search_fault  <= 1'b0;
        end else begin
            check_error_q <= rd_check_error;
            if (frame_start && !frame_number[0])
                store_fault[0] <= 1'b0;
            else if (check_error_q && !error_parity)
                store_fault[0] <= 1'b1;
            if (frame_start && frame_number[0])
                store_fault[1] <= 1'b0;
            else if (check_error_q && error_parity)
                store_fault[1] <= 1'b1;
            search_fault <= store_fault[search_number[0]];
        end
        error_parity <= !rd_check_parity;
    end

    // ------------------------------------------------------------------------
    // checker stream
    // ------------------------------------------------------------------------

    reg [35:0] marker;
    reg        odd_hold;
    reg [35:0] odd_entry;

    wire [35:0] pair_even = {KIND_PAIR, 11'd0, forward_margin[4:0],
                             backward_vector[8:0], forward_vector[8:0]};
    wire [35:0] pair_odd  = {KIND_PAIR, 11'd0, forward_margin[9:5],
                             backward_vector[17:9], forward_vector[17:9]};

    // row record fields
    reg [9:0]   mark_row;
    reg         mark_pad;
    wire [3:0]  row_virtual = frame_base[3:0] + row[3:0];

    always @(posedge clk) begin
        mark_row <= row;
        mark_pad <= pad_flag[row_virtual];
    end

    wire [35:0] row_entry   = {KIND_ROW, 22'd0, search_fault, mark_pad, mark_row};
    wire [35:0] start_entry = {KIND_START, 10'd0, event_next[7:0], event_next[23:8]};
    wire [35:0] end_entry   = {KIND_END, 2'd0, search_number, 7'd0, 1'b0,
                               event_next[7], search_fault, event_next[5:0]};
    wire [35:0] lone_entry  = {KIND_END, 2'd0, event_next[23:8], 7'd0, 1'b1, event_next[7:0]};

    wire        mark = row_mark || drain_done || idle_take || drain_lone;
    wire [35:0] mark_entry = row_mark ? row_entry
                           : (event_kind_next == EVENT_START) ? start_entry
                           : (event_kind_next == EVENT_MISSED) ? lone_entry
                           : end_entry;

    always @(posedge clk) begin
        if (rst) begin
            out_valid   <= 1'b0;
            odd_hold    <= 1'b0;
            marker_hold <= 1'b0;
        end else begin
            out_valid <= 1'b0;
            if (mark) begin
                marker_hold <= 1'b1;
                marker      <= mark_entry;
            end
            if (forward_valid && forward_mask[0]) begin
                out_valid <= 1'b1;
                out_data  <= pair_even;
                odd_hold  <= forward_mask[1];
                odd_entry <= pair_odd;
            end else if (forward_valid && forward_mask[1]) begin
                out_valid <= 1'b1;
                out_data  <= pair_odd;
            end else if (odd_hold) begin
                out_valid <= 1'b1;
                out_data  <= odd_entry;
                odd_hold  <= 1'b0;
            end else if (marker_hold) begin
                out_valid   <= 1'b1;
                out_data    <= marker;
                marker_hold <= mark;
            end
        end
    end

    // line pacing: a camera or pad line can be taken once the census is free
    // and the line's census row has a slot
    // Registered to keep the link check's decode off this path. A line
    // start, and a flush that becomes due, can lower the terms. The copy is
    // one cycle old, so it drops with line_start, and a due flush waits
    // while line_ready is high.
    reg line_ready_q;

    always @(posedge clk) begin
        if (rst)
            line_ready_q <= 1'b0;
        else
            line_ready_q <= live_ready && (request_count < 3'd3)
                            && ((next_line < 10'd3) || permit_cur) && !line_start;
    end

    assign line_ready = line_ready_q && !line_start;

    // ------------------------------------------------------------------------
    // simulation checks
    // ------------------------------------------------------------------------

`ifndef SYNTHESIS
    integer row_int, window_low, window_high, span, offset, cur_distance, prev_distance;

    always @(*) begin
        row_int       = {22'd0, row};
        window_low    = (row_int >= 4) ? row_int - 4 : 0;
        window_high   = (row_int + 4 <= FRAME_LINES - 1) ? row_int + 4 : FRAME_LINES - 1;
        span          = window_high - window_low;
        offset        = ({28'd0, row_slot} + window_low - row_int + 20) % 10;
        cur_distance  = ({28'd0, slot_cur} - offset + 10) % 10;
        prev_distance = ({28'd0, slot_prev} - offset + 10) % 10;
    end

    always @(posedge clk) begin
        if (!rst) begin
            // stripe writes against the rows of the active window
            if (state == RUN && live_desc_valid && cur_distance <= span)
                $display("ERROR %m: current stripe write to slot %0d inside the window of row %0d (t=%0t)",
                         slot_cur, row, $time);
            if (state == RUN && prev_desc_valid && prev_distance <= span)
                $display("ERROR %m: previous stripe write to slot %0d inside the window of row %0d (t=%0t)",
                         slot_prev, row, $time);

            if (event_push && event_count == 3'd4)
                $display("ERROR %m: frame event queue overflow (t=%0t)", $time);
            if ((frame_start + frame_end + frame_missed) > 2'd1)
                $display("ERROR %m: two frame events in one cycle (t=%0t)", $time);
            if (line_start && request_count == 3'd4)
                $display("ERROR %m: previous-line request queue overflow (t=%0t)", $time);
            if (rd_req && rd_busy)
                $display("ERROR %m: previous-line request refused by the store (t=%0t)", $time);
            if (forward_valid != backward_valid || forward_mask != backward_mask)
                $display("ERROR %m: forward and backward results out of step (t=%0t)", $time);
            if (mark && marker_hold)
                $display("ERROR %m: marker collision (t=%0t)", $time);
            if (scheduler_idle != (state == IDLE)
                    || drain_last != (state == DRAIN && phase == 3'd4 && drain_count == 4'd11)
                    || row_mark != (state == RUN && slot == 10'd10 && phase == 3'd0))
                $display("ERROR %m: registered scheduler term out of step (t=%0t)", $time);
            if (event_ready != (event_count != 3'd0) || (event_ready && event_next != event_entry[event_head]))
                $display("ERROR %m: registered queue head out of step (t=%0t)", $time);
            if (idle_take && event_kind_next == EVENT_END)
                $display("ERROR %m: frame end without a searched frame (t=%0t)", $time);
            if (state == DRAIN && event_ready && event_kind_next == EVENT_START)
                $display("ERROR %m: frame start before the searched frame ended (t=%0t)", $time);
            if (frame_start && state != IDLE && frame_number[0] == search_number[0])
                $display("ERROR %m: frame start of the searched frame's parity clears its store fault (t=%0t)",
                         $time);
            if (pix_valid && line_end)
                $display("ERROR %m: pixel in the line_end cycle (t=%0t)", $time);
            if (wr_line_start && wr_parity != wr_frame[0])
                $display("ERROR %m: write parity differs from the frame number (t=%0t)", $time);
            if (rd_req && rd_parity != rd_frame[0])
                $display("ERROR %m: read parity differs from the frame number (t=%0t)", $time);
        end
    end
`endif

endmodule

`default_nettype wire
