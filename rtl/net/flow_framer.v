// ============================================================================
// flow_framer.v : checked vector rows into flow datagrams
// ============================================================================
`default_nettype none

module flow_framer (
    // Checker side
    input  wire        check_clk,
    input  wire        check_rst,
    input  wire        in_valid,
    input  wire [35:0] in_data,
    output wire        in_ready,

    // System side
    input  wire        clk,
    input  wire        rst,
    input  wire [1:0]  link_state,
    input  wire        store_test_failed,

    // Datagram request to the transmitter
    output reg         datagram_request,
    output reg  [15:0] datagram_length,
    input  wire        datagram_grant,      // the transmitter starts this datagram
    input  wire        datagram_done,
    input  wire        payload_take,
    input  wire [15:0] payload_index,
    output reg  [7:0]  payload_byte,

    // Events
    output reg         aborted,             // pulse: a frame was closed by a reset
    output reg         framing_error        // pulse: an entry arrived out of order
);

    localparam [1:0] KIND_VECTOR = 2'd0,
                     KIND_ROW    = 2'd1,
                     KIND_START  = 2'd2,
                     KIND_END    = 2'd3;

    localparam [7:0] STATUS_ABORTED     = 8'h10;
    localparam [7:0] STATUS_STORE_FAULT = 8'h40;

    localparam [7:0] VERSION = 8'h03;

    localparam [15:0] ROW_LENGTH = 16'd1296,
                      END_LENGTH = 16'd20,
                      HALF_ROW   = 16'd640;

    // ------------------------------------------------------------------------
    // Input FIFO
    // ------------------------------------------------------------------------
    wire        fifo_full;
    // bits 33:32 are unused by every kind
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] head;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        head_empty;
    wire [10:0] head_level;
    wire        fifo_reset;
    reg         pop;

    // The framer pops at most every other cycle, so the FIFO's memory enable
    // is kept off the pop path
    async_fifo #(.WIDTH(36), .DEPTH_LOG2(10), .FETCH_ON_POP(0)) input_fifo (
        .wr_clk   (check_clk),
        .wr_rst   (check_rst),
        .wr_en    (in_valid),
        .wr_data  (in_data),
        .wr_full  (fifo_full),
        .wr_level (),
        .wr_reset (),
        .rd_clk   (clk),
        .rd_rst   (rst),
        .rd_en    (pop),
        .rd_data  (head),
        .rd_empty (head_empty),
        .rd_level (head_level),
        .rd_reset (fifo_reset)
    );

    assign in_ready = !fifo_full;

    wire [1:0] head_kind = head[35:34];

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------
    localparam [2:0] WAIT_ENTRY = 3'd0,
                     WAIT_HALF  = 3'd1,
                     SEND_ROW   = 3'd2,
                     SEND_END   = 3'd3,
                     WAIT_DONE  = 3'd4;

    reg [2:0]  state;
    reg        frame_open;
    reg [15:0] frame_number;
    reg [7:0]  frame_flags;
    reg        frame_fault;
    reg [7:0]  frame_status;
    reg [15:0] row_number;
    reg [15:0] rows_sent;
    reg        second_half;
    reg        row_datagram;
    reg        fifo_was_reset;
    reg        word_counted;
    reg [10:0] row_valid;
    reg [19:0] frame_valid;

    // A reset of the checker side closes an open frame as aborted. The FIFO
    // reads as empty meanwhile, so vectors still owed to a datagram are sent
    // as invalid words.
    //
    // The FIFO's reset state and its half-row level are registered to keep
    // the reset decode and the level subtraction off the frame state. The
    // FIFO reads as empty from the first cycle of its reset, and a row that
    // starts in the cycle of lag is cut like any row that a reset meets.
    reg  reset_seen;
    reg  half_queued;
    wire closing   = state == SEND_END || (state == WAIT_DONE && !row_datagram);
    wire reset_cut = reset_seen && frame_open && !closing;

    wire [7:0] aborted_status = frame_flags | STATUS_ABORTED;

    always @(posedge clk) begin
        if (rst) begin
            state            <= WAIT_ENTRY;
            frame_open       <= 1'b0;
            frame_number     <= 16'd0;
            frame_flags      <= 8'd0;
            frame_fault      <= 1'b0;
            frame_status     <= 8'd0;
            row_number       <= 16'd0;
            rows_sent        <= 16'd0;
            second_half      <= 1'b0;
            row_datagram     <= 1'b0;
            datagram_request <= 1'b0;
            datagram_length  <= 16'd0;
            fifo_was_reset   <= 1'b0;
            row_valid        <= 11'd0;
            frame_valid      <= 20'd0;
            reset_seen       <= 1'b0;
            half_queued      <= 1'b0;
            aborted          <= 1'b0;
            framing_error    <= 1'b0;
        end else begin
            aborted       <= 1'b0;
            framing_error <= 1'b0;
            reset_seen    <= fifo_reset;
            half_queued   <= head_level >= HALF_ROW[10:0];

            if (reset_cut)
                fifo_was_reset <= 1'b1;

            if (word_counted)
                row_valid <= row_valid + 1'b1;

            case (state)
                WAIT_ENTRY: begin
                    if (fifo_was_reset || reset_cut) begin
                        // Close the cut frame
                        fifo_was_reset   <= 1'b0;
                        frame_status     <= aborted_status;
                        row_datagram     <= 1'b0;
                        datagram_length  <= END_LENGTH;
                        datagram_request <= 1'b1;
                        state            <= SEND_END;
                        aborted          <= 1'b1;
                    end else if (!head_empty) begin
                        case (head_kind)
                            KIND_START: begin
                                if (frame_open) begin
                                    // A start inside a frame means the search side was reset
                                    frame_status     <= aborted_status;
                                    row_datagram     <= 1'b0;
                                    datagram_length  <= END_LENGTH;
                                    datagram_request <= 1'b1;
                                    state            <= SEND_END;
                                    aborted          <= 1'b1;
                                end else begin
                                    frame_open   <= 1'b1;
                                    frame_number <= head[15:0];
                                    frame_flags  <= head[23:16];
                                    frame_fault  <= 1'b0;
                                    rows_sent    <= 16'd0;
                                    frame_valid  <= 20'd0;
                                end
                            end
                            KIND_ROW: begin
                                if (frame_open) begin
                                    if (head[11])
                                        frame_fault <= 1'b1;
                                    row_number  <= {6'd0, head[9:0]};
                                    second_half <= 1'b0;
                                    row_valid   <= 11'd0;
                                    state       <= WAIT_HALF;
                                end else begin
                                    framing_error <= 1'b1;
                                end
                            end
                            KIND_END: begin
                                frame_status     <= head[7:0];
                                if (head[8]) begin
                                    frame_number <= head[31:16];
                                    rows_sent    <= 16'd0;
                                    frame_valid  <= 20'd0;
                                end
                                row_datagram     <= 1'b0;
                                datagram_length  <= END_LENGTH;
                                datagram_request <= 1'b1;
                                state            <= SEND_END;
                            end
                            default: framing_error <= 1'b1;
                        endcase
                    end
                end

                // Half a row must be queued before its datagram starts
                WAIT_HALF: begin
                    if (reset_cut) begin
                        state <= WAIT_ENTRY;
                    end else if (half_queued) begin
                        row_datagram     <= 1'b1;
                        datagram_length  <= ROW_LENGTH;
                        datagram_request <= 1'b1;
                        state            <= SEND_ROW;
                    end
                end

                SEND_ROW, SEND_END: begin
                    if (datagram_grant) begin
                        datagram_request <= 1'b0;
                        state            <= WAIT_DONE;
                    end
                end

                WAIT_DONE: begin
                    if (datagram_done) begin
                        if (!row_datagram) begin
                            frame_open <= 1'b0;
                            state      <= WAIT_ENTRY;
                        end else if (!second_half) begin
                            second_half <= 1'b1;
                            state       <= (fifo_was_reset || reset_cut) ? WAIT_ENTRY : WAIT_HALF;
                        end else begin
                            // A row cut by a reset is not counted as sent,
                            // nor are its valid words
                            if (!(fifo_was_reset || reset_cut)) begin
                                rows_sent   <= rows_sent + 1'b1;
                                frame_valid <= frame_valid + {9'd0, row_valid};
                            end
                            state <= WAIT_ENTRY;
                        end
                    end
                end

                default: state <= WAIT_ENTRY;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Payload bytes
    // ------------------------------------------------------------------------
    // The header is loaded when the datagram is granted and shifted out a
    // byte per take, so the byte mux has two inputs. The valid-pixel count
    // follows the header in both types, because a row datagram sends vector
    // words from byte 16 on and never reaches it.
    reg [159:0] header_bytes;
    reg         in_vectors;

    wire [15:0] first_column = second_half ? HALF_ROW : 16'd0;
    wire [15:0] row_field    = row_datagram ? row_number : rows_sent;

    // A failed interface test marks every end of frame, MISSED and ABORTED
    // included, until an initialization passes. A line-check fault marks
    // the end of its own frame only. A MISSED record is sent with no frame
    // open, so it never takes the flag of the frame before. Row flags carry
    // neither.
    wire        end_fault    = store_test_failed || (frame_open && frame_fault);
    wire [7:0]  final_status = frame_status | (end_fault ? STATUS_STORE_FAULT : 8'h00);

    always @(posedge clk) begin
        if (rst) begin
            header_bytes <= 160'd0;
            in_vectors   <= 1'b0;
        end else if ((state == SEND_ROW || state == SEND_END) && datagram_grant) begin
            header_bytes <= {8'h52, 8'h46, VERSION, row_datagram ? 8'h01 : 8'h02,
                             frame_number, row_field,
                             row_datagram ? first_column : 16'd0,
                             row_datagram ? HALF_ROW : 16'd0,
                             row_datagram ? frame_flags : final_status,
                             6'd0, link_state, 16'd0,
                             12'd0, frame_valid};
            in_vectors   <= 1'b0;
        end else if (payload_take) begin
            header_bytes <= {header_bytes[151:0], 8'h00};
            if (row_datagram && payload_index == 16'd15)
                in_vectors <= 1'b1;
        end
    end

    wire [15:0] vector_word = (head_empty || head_kind != KIND_VECTOR) ? 16'h0000 : head[15:0];

    always @(*) begin
        if (in_vectors)
            payload_byte = payload_index[0] ? vector_word[7:0] : vector_word[15:8];
        else
            payload_byte = header_bytes[159:152];
    end

    // ------------------------------------------------------------------------
    // Valid-pixel count
    // ------------------------------------------------------------------------
    // A word is counted at the take of its high byte, which holds the state
    // bits (1 checked, 2 filled). The row sum is added to the frame's total
    // when the row counts in rows sent, well after this flop has settled.
    always @(posedge clk) begin
        if (rst)
            word_counted <= 1'b0;
        else
            word_counted <= in_vectors && payload_take && !payload_index[0]
                         && (vector_word[10] ^ vector_word[9]);
    end

    // ------------------------------------------------------------------------
    // Pop control
    // ------------------------------------------------------------------------
    // The pop is decided a cycle ahead, so that it is one gate from
    // registers: pop_armed covers WAIT_ENTRY with no cut pending and the
    // odd take of a vector word, and start_blocked marks WAIT_ENTRY in an
    // open frame, where a start entry stays at the head. reset_cut is left
    // out because the FIFO reads as empty in every cycle that reset_seen is
    // high. The takes of a datagram run unbroken up to its last byte, and a
    // row datagram has an even length, so a vector take at an even index is
    // always followed by the odd take that ends its word. The testbench
    // compares the pop with its decoded form on every cycle.
    reg  pop_armed;
    reg  start_blocked;
    reg  entry_next;
    wire cut_pending = fifo_was_reset || reset_cut;
    wire vector_next = state == WAIT_DONE && in_vectors && payload_take && !payload_index[0];
    wire open_next   = state == WAIT_ENTRY ? frame_open || (!head_empty && head_kind == KIND_START)
                     : state == WAIT_DONE  ? frame_open && row_datagram
                     :                       frame_open;

    always @(*) begin
        case (state)
            WAIT_ENTRY: entry_next = !cut_pending && (head_empty || head_kind == KIND_VECTOR
                                                      || (!frame_open && head_kind != KIND_END));
            WAIT_DONE:  entry_next = !cut_pending && datagram_done && (!row_datagram || second_half);
            WAIT_HALF,
            SEND_ROW,
            SEND_END:   entry_next = 1'b0;
            default:    entry_next = !cut_pending;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            pop_armed     <= 1'b1;
            start_blocked <= 1'b0;
        end else begin
            pop_armed     <= entry_next || vector_next;
            start_blocked <= entry_next && open_next;
        end
    end

    always @(*) begin
        pop = pop_armed && !(head_kind == KIND_START && start_blocked);
    end

endmodule

`default_nettype wire
