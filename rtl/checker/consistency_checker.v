// ============================================================================
// consistency_checker.v : backward-vector lookup and consistency check
// ============================================================================
`default_nettype none

module consistency_checker #(
    parameter FRAME_LINES = 800,
    parameter WIDTH       = 1280
) (
    input  wire        clk,
    input  wire        rst,

    // search stream, read side of the input FIFO
    input  wire        in_empty,
    input  wire        in_reset,
    input  wire [35:0] in_data,
    output wire        in_pop,

    // settings, copied at each frame start
    input  wire [3:0]  threshold,
    input  wire [3:0]  fill_min,

    // checked-map columns to the hole fill
    output reg         col_valid,
    output reg         col_first,
    output reg         col_last,
    output reg         col_emit,
    output reg         col_checked,
    output reg  [10:0] col_x,
    output reg  [8:0]  col_vector,
    output reg  [4:0]  col_margin,
    output reg         pass_top_ok,
    output reg         pass_center_pad,
    output reg  [3:0]  frame_fill_min,
    input  wire        fill_busy,

    // records to the output FIFO, credit returned on every pop
    output reg         record_valid,
    output reg  [35:0] record_data,
    input  wire        out_pop,

    output reg         dropped_entry,
    output reg         dropped_row
);

    localparam BANKS         = 11;
    localparam FORWARD_ROWS  = 7;
    localparam AHEAD         = 6;
    localparam FORWARD_DEPTH = FORWARD_ROWS * WIDTH;
    localparam CREDITS       = 32;

    localparam FORWARD_BLOCKS = (FORWARD_DEPTH + 1023) / 1024;

    localparam [1:0] KIND_PAIR  = 2'd0;
    localparam [1:0] KIND_ROW   = 2'd1;
    localparam [1:0] KIND_START = 2'd2;
    localparam [1:0] KIND_END   = 2'd3;

    localparam [8:0] INVALID = 9'h010;
    localparam [7:0] ABORTED     = 8'h10;
    localparam [7:0] STORE_FAULT = 8'h40;

    localparam [10:0] LAST_X        = WIDTH - 1;
    localparam [10:0] END_X         = WIDTH;
    localparam [3:0]  AHEAD_ROWS    = AHEAD;
    localparam [5:0]  CREDIT_LIMIT  = CREDITS;
    localparam [13:0] FORWARD_STEP  = WIDTH;
    localparam [13:0] FORWARD_LAST  = FORWARD_DEPTH - WIDTH;
    localparam [10:0] LINES         = FRAME_LINES;

    // ========================================================================
    // Input skid
    // ========================================================================
    // Two entries in flops, so the FIFO pop depends only on registered state
    // and the FIFO's own empty flag.
    reg  [35:0] skid_head;
    reg  [35:0] skid_tail;
    reg  [1:0]  skid_count;
    reg         source_cut;
    wire        take;

    assign in_pop = !in_empty && !source_cut && skid_count != 2'd2;

    wire        skid_has  = skid_count != 2'd0;
    wire [1:0]  head_kind = skid_head[35:34];

    always @(posedge clk) begin
        if (rst) begin
            skid_count <= 2'd0;
        end else begin
            case ({in_pop, take})
                2'b10: skid_count <= skid_count + 1'b1;
                2'b01: skid_count <= skid_count - 1'b1;
                default: ;
            endcase
        end

        if (in_pop && (skid_count == 2'd0 || (skid_count == 2'd1 && take)))
            skid_head <= in_data;
        else if (take)
            skid_head <= skid_tail;
        if (in_pop)
            skid_tail <= in_data;
    end

    // ========================================================================
    // Token queue to the pass sequencer
    // ========================================================================
    reg  [35:0] token_memory [0:15];
    reg  [4:0]  token_write;
    reg  [4:0]  token_read;
    reg         token_room;
    reg         token_push;
    reg  [35:0] token_data;
    wire        token_pop;
    wire [4:0]  token_used = token_write - token_read;
    wire        token_any  = token_write != token_read;
    wire [35:0] token_head = token_memory[token_read[3:0]];

    always @(posedge clk) begin
        if (token_push)
            token_memory[token_write[3:0]] <= token_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            token_write <= 5'd0;
            token_read  <= 5'd0;
            token_room  <= 1'b0;
        end else begin
            if (token_push)
                token_write <= token_write + 1'b1;
            if (token_pop)
                token_read <= token_read + 1'b1;
            token_room <= token_used < 5'd13;
        end
    end

    // ========================================================================
    // Input process
    // ========================================================================
    localparam [1:0] IN_DROP  = 2'd0;
    localparam [1:0] IN_IDLE  = 2'd1;
    localparam [1:0] IN_FRAME = 2'd2;

    reg  [1:0]       in_state;
    reg              row_open;
    reg  [10:0]      in_x;
    reg  [10:0]      frame_rows;
    reg  [3:0]       rows_ahead;
    reg  [3:0]       in_bank;
    reg  [13:0]      in_forward_base;
    reg  [15:0]      open_number;
    reg  [7:0]       open_flags;
    reg              open_fault;
    reg  [BANKS-1:0] pad_flag;
    wire             release_row;

    wire [7:0]  aborted_status = open_flags | ABORTED | (open_fault ? STORE_FAULT : 8'h00);
    wire [35:0] aborted_end    = {KIND_END, 2'b00, open_number, 7'd0, 1'b0, aborted_status};
    wire [35:0] row_close      = {KIND_ROW, 22'd0, open_fault, 11'd0};

    // rows written or being written whose ring slots are still in use
    wire       ring_room  = rows_ahead <= AHEAD_ROWS;
    wire       head_missed = skid_head[8];

    reg take_r;
    reg accept_pair;
    reg close_row;
    reg open_row;
    reg start_frame;
    reg end_frame;
    reg drop;

    // entry decode
    always @(*) begin
        take_r      = 1'b0;
        accept_pair = 1'b0;
        close_row   = 1'b0;
        open_row    = 1'b0;
        start_frame = 1'b0;
        end_frame   = 1'b0;
        drop        = 1'b0;
        token_push  = 1'b0;
        token_data  = skid_head;

        if (token_room) begin
            case (in_state)
                IN_DROP: begin
                    if (skid_has) begin
                        take_r = 1'b1;
                        if (head_kind == KIND_START) begin
                            start_frame = 1'b1;
                            token_push  = 1'b1;
                        end else begin
                            drop = 1'b1;
                        end
                    end
                end

                IN_IDLE: begin
                    if (skid_has) begin
                        take_r = 1'b1;
                        if (head_kind == KIND_START) begin
                            start_frame = 1'b1;
                            token_push  = 1'b1;
                        end else if (head_kind == KIND_END && head_missed) begin
                            token_push = 1'b1;
                        end else begin
                            drop = 1'b1;
                        end
                    end
                end

                default: begin
                    if (row_open) begin
                        if (skid_has && head_kind == KIND_PAIR) begin
                            take_r      = 1'b1;
                            accept_pair = 1'b1;
                            if (in_x == LAST_X) begin
                                close_row  = 1'b1;
                                token_push = 1'b1;
                                token_data = row_close;
                            end
                        end else if (skid_has || source_cut) begin
                            // row cut short, closed as a pad row
                            close_row  = 1'b1;
                            token_push = 1'b1;
                            token_data = row_close;
                        end
                    end else if (skid_has) begin
                        case (head_kind)
                            KIND_PAIR: begin
                                take_r = 1'b1;
                                drop   = 1'b1;
                            end
                            KIND_ROW: begin
                                if (frame_rows == LINES) begin
                                    take_r = 1'b1;
                                    drop   = 1'b1;
                                end else if (ring_room) begin
                                    take_r   = 1'b1;
                                    open_row = 1'b1;
                                end
                            end
                            KIND_START: begin
                                end_frame  = 1'b1;
                                token_push = 1'b1;
                                token_data = aborted_end;
                            end
                            default: begin
                                end_frame  = 1'b1;
                                token_push = 1'b1;
                                if (head_missed)
                                    token_data = aborted_end;
                                else
                                    take_r = 1'b1;
                            end
                        endcase
                    end else if (source_cut) begin
                        end_frame  = 1'b1;
                        token_push = 1'b1;
                        token_data = aborted_end;
                    end
                end
            endcase
        end
    end

    assign take = take_r;

    // input state
    always @(posedge clk) begin
        if (rst) begin
            in_state        <= IN_DROP;
            row_open        <= 1'b0;
            in_x            <= 11'd0;
            frame_rows      <= 11'd0;
            rows_ahead      <= 4'd0;
            in_bank         <= 4'd0;
            in_forward_base <= 14'd0;
            open_fault      <= 1'b0;
            source_cut      <= 1'b0;
            dropped_entry   <= 1'b0;
            dropped_row     <= 1'b0;
        end else begin
            dropped_entry <= drop;
            dropped_row   <= drop && head_kind == KIND_ROW;

            // A reset of the search side cuts the open frame. The FIFO stays
            // held empty long enough for the cut to be closed before new entries.
            if (in_reset && in_state == IN_FRAME)
                source_cut <= 1'b1;
            else if (in_state != IN_FRAME)
                source_cut <= 1'b0;

            if (start_frame) begin
                in_state    <= IN_FRAME;
                frame_rows  <= 11'd0;
                open_number <= skid_head[15:0];
                open_flags  <= skid_head[23:16];
                open_fault  <= 1'b0;
            end
            if (end_frame)
                in_state <= IN_IDLE;

            if (open_row) begin
                row_open          <= 1'b1;
                in_x              <= 11'd0;
                frame_rows        <= frame_rows + 1'b1;
                pad_flag[in_bank] <= skid_head[10];
                if (skid_head[11])
                    open_fault <= 1'b1;
            end
            if (accept_pair)
                in_x <= in_x + 1'b1;
            case ({close_row, release_row})
                2'b10: rows_ahead <= rows_ahead + 1'b1;
                2'b01: rows_ahead <= rows_ahead - 1'b1;
                default: ;
            endcase
            if (close_row) begin
                row_open <= 1'b0;
                in_bank  <= in_bank == BANKS - 1 ? 4'd0 : in_bank + 1'b1;
                in_forward_base <= in_forward_base == FORWARD_LAST ? 14'd0
                                 : in_forward_base + FORWARD_STEP;
                if (!accept_pair)
                    pad_flag[in_bank] <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Vector rings
    // ========================================================================
    reg         forward_we;
    reg  [13:0] forward_write_addr;
    reg  [13:0] forward_write_data;
    reg  [8:0]  backward_even;
    reg         backward_we;
    reg  [3:0]  backward_write_bank;
    reg  [9:0]  backward_write_addr;
    reg  [17:0] backward_write_data;

    always @(posedge clk) begin
        if (rst) begin
            forward_we  <= 1'b0;
            backward_we <= 1'b0;
        end else begin
            forward_we  <= accept_pair;
            backward_we <= accept_pair && in_x[0];
        end
        forward_write_addr  <= in_forward_base + {3'd0, in_x};
        forward_write_data  <= {skid_head[22:18], skid_head[8:0]};
        if (accept_pair && !in_x[0])
            backward_even <= skid_head[17:9];
        backward_write_bank <= in_bank;
        backward_write_addr <= in_x[10:1];
        backward_write_data <= {skid_head[17:9], backward_even};
    end

    // forward entries {margin, dy, dx}, in blocks of 1,024
    wire [9:0]                   forward_read_addr;
    wire [14*FORWARD_BLOCKS-1:0] forward_q;

    genvar block;
    generate
        for (block = 0; block < FORWARD_BLOCKS; block = block + 1) begin : forward_ring
            checker_ram #(.WIDTH(14), .DEPTH(1024), .ADDR_BITS(10)) row_block (
                .clk     (clk),
                .wr_en   (forward_we && forward_write_addr[13:10] == block),
                .wr_addr (forward_write_addr[9:0]),
                .wr_data (forward_write_data),
                .rd_addr (forward_read_addr),
                .rd_data (forward_q[14*block +: 14])
            );
        end
    endgenerate

    reg  [9:0]        backward_read_addr;
    wire [18*BANKS-1:0] bank_q;

    genvar bank;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : backward_ring
            checker_ram #(.WIDTH(18), .DEPTH(WIDTH / 2), .ADDR_BITS(10)) row_bank (
                .clk     (clk),
                .wr_en   (backward_we && backward_write_bank == bank),
                .wr_addr (backward_write_addr),
                .wr_data (backward_write_data),
                .rd_addr (backward_read_addr),
                .rd_data (bank_q[18*bank +: 18])
            );
        end
    endgenerate

    // ========================================================================
    // Pass sequencer
    // ========================================================================
    // Pass p checks row p against rows p-4..p+4 and fills row p-1, so a frame
    // of R rows takes passes 0..R. The lookup pipeline never stalls. Columns
    // are issued only against output credit, and records are written only
    // while the whole pipeline is empty, which keeps them in row order.
    localparam [2:0] SQ_IDLE   = 3'd0;
    localparam [2:0] SQ_WAIT   = 3'd1;
    localparam [2:0] SQ_SETUP  = 3'd2;
    localparam [2:0] SQ_RECORD = 3'd3;
    localparam [2:0] SQ_COLUMN = 3'd4;
    localparam [2:0] SQ_DRAIN  = 3'd5;
    localparam [2:0] SQ_END    = 3'd6;

    reg  [2:0]  sq_state;
    reg  [10:0] pass;
    reg  [10:0] rows_ready;
    reg  [11:0] headroom;
    reg         end_seen;
    reg         pass_fault;
    reg  [35:0] end_record;
    reg  [3:0]  bank_c;
    reg  [13:0] forward_base_c;
    reg  [3:0]  frame_threshold;
    reg  [5:0]  reserved;
    reg  [10:0] issue_x;
    reg  [13:0] issue_addr;

    // pass settings
    reg         pass_check;
    reg         pass_lookup;
    reg         pass_emit;
    reg  [15:0] row_ok;
    reg  [63:0] bank_of;

    wire        pipe_busy;
    wire        credit     = reserved < CREDIT_LIMIT;
    wire        quiet      = !pipe_busy && !fill_busy;
    wire [1:0]  token_kind = token_head[35:34];
    wire        active     = sq_state != SQ_IDLE;

    wire row_token = token_any && token_kind == KIND_ROW && active;
    wire end_token = token_any && token_kind == KIND_END && active && !end_seen;
    wire idle_take = token_any && sq_state == SQ_IDLE && credit && quiet;

    assign token_pop = row_token || end_token || idle_take;

    // headroom = rows_ready - pass, kept in step with both
    wire headroom_negative = headroom[11];
    wire headroom_five     = !headroom_negative && (headroom[10:3] != 8'd0 || headroom[2:0] >= 3'd5);
    wire pass_ready        = headroom_five || (end_seen && !headroom_negative);
    wire frame_done        = end_seen && (headroom_negative || rows_ready == 11'd0);
    wire pass_step         = sq_state == SQ_DRAIN && quiet;

    assign release_row = pass_step && pass_check;
    wire issue_emit = pass_emit && issue_x != 11'd0;
    wire issue      = sq_state == SQ_COLUMN && (credit || !issue_emit);

    // Endpoint row range and bank for dy = -4..4, index dy + 4. Row p+dy
    // exists when p+dy >= 0 and dy < headroom.
    reg [15:0] setup_row_ok;
    reg [63:0] setup_bank_of;
    reg [4:0]  setup_bank;
    integer    k;

    wire pass_high = pass[10:2] != 9'd0;

    always @(*) begin
        setup_row_ok    = 16'd0;
        setup_row_ok[0] = pass_high;
        setup_row_ok[1] = pass_high || pass[1:0] == 2'd3;
        setup_row_ok[2] = pass_high || pass[1];
        setup_row_ok[3] = pass != 11'd0;
        setup_row_ok[4] = !headroom_negative && headroom != 12'd0;
        setup_row_ok[5] = !headroom_negative && headroom > 12'd1;
        setup_row_ok[6] = !headroom_negative && headroom > 12'd2;
        setup_row_ok[7] = !headroom_negative && headroom > 12'd3;
        setup_row_ok[8] = headroom_five;
        setup_bank_of = 64'd0;
        for (k = 0; k < 9; k = k + 1) begin
            setup_bank = {1'b0, bank_c} + k[4:0] + 5'd7;
            if (setup_bank >= 5'd22)
                setup_bank = setup_bank - 5'd22;
            else if (setup_bank >= 5'd11)
                setup_bank = setup_bank - 5'd11;
            setup_bank_of[4*k +: 4] = setup_bank[3:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            sq_state       <= SQ_IDLE;
            pass           <= 11'd0;
            rows_ready     <= 11'd0;
            headroom       <= 12'd0;
            end_seen       <= 1'b0;
            pass_fault     <= 1'b0;
            bank_c         <= 4'd0;
            forward_base_c <= 14'd0;
            record_valid   <= 1'b0;
        end else begin
            record_valid <= 1'b0;

            if (row_token)
                rows_ready <= rows_ready + 1'b1;
            if (row_token && token_head[11])
                pass_fault <= 1'b1;
            case ({row_token, pass_step})
                2'b10: headroom <= headroom + 1'b1;
                2'b01: headroom <= headroom - 1'b1;
                default: ;
            endcase
            if (end_token) begin
                end_seen   <= 1'b1;
                end_record <= {token_head[35:7], token_head[6] | pass_fault, token_head[5:0]};
            end

            case (sq_state)
                SQ_IDLE: begin
                    if (idle_take) begin
                        record_valid <= token_kind == KIND_START || token_kind == KIND_END;
                        record_data  <= token_head;
                        if (token_kind == KIND_START) begin
                            sq_state        <= SQ_WAIT;
                            pass            <= 11'd0;
                            rows_ready      <= 11'd0;
                            headroom        <= 12'd0;
                            end_seen        <= 1'b0;
                            pass_fault      <= 1'b0;
                            frame_threshold <= threshold;
                            frame_fill_min  <= fill_min;
                        end
                    end
                end

                SQ_WAIT: begin
                    if (frame_done)
                        sq_state <= SQ_END;
                    else if (pass_ready)
                        sq_state <= SQ_SETUP;
                end

                SQ_SETUP: begin
                    pass_check      <= setup_row_ok[4];
                    pass_lookup     <= setup_row_ok[4] && !pad_flag[bank_c];
                    pass_emit       <= pass != 11'd0;
                    pass_top_ok     <= pass >= 11'd2;
                    pass_center_pad <= pass != 11'd0 && pad_flag[bank_c == 4'd0 ? BANKS - 1 : bank_c - 1'b1];
                    row_ok          <= setup_row_ok;
                    bank_of         <= setup_bank_of;
                    issue_x    <= 11'd0;
                    issue_addr <= forward_base_c;
                    sq_state   <= pass == 11'd0 ? SQ_COLUMN : SQ_RECORD;
                end

                SQ_RECORD: begin
                    if (credit) begin
                        record_valid <= 1'b1;
                        record_data  <= {KIND_ROW, 22'd0, pass_fault, pass_center_pad, pass[9:0] - 10'd1};
                        sq_state     <= SQ_COLUMN;
                    end
                end

                SQ_COLUMN: begin
                    if (issue) begin
                        issue_x <= issue_x + 1'b1;
                        if (issue_x != LAST_X)
                            issue_addr <= issue_addr + 1'b1;
                        if (issue_x == END_X)
                            sq_state <= SQ_DRAIN;
                    end
                end

                SQ_DRAIN: begin
                    // the ring slots of this pass are released only once its
                    // last lookup has left the RAMs
                    if (quiet) begin
                        if (pass_check) begin
                            bank_c         <= bank_c == BANKS - 1 ? 4'd0 : bank_c + 1'b1;
                            forward_base_c <= forward_base_c == FORWARD_LAST ? 14'd0
                                            : forward_base_c + FORWARD_STEP;
                        end
                        pass     <= pass + 1'b1;
                        sq_state <= SQ_WAIT;
                    end
                end

                SQ_END: begin
                    if (credit && quiet) begin
                        record_valid <= 1'b1;
                        record_data  <= end_record;
                        sq_state     <= SQ_IDLE;
                    end
                end

                default: sq_state <= SQ_IDLE;
            endcase
        end
    end

    // output credit
    wire record_take = (idle_take && (token_kind == KIND_START || token_kind == KIND_END))
                    || (sq_state == SQ_RECORD && credit)
                    || (sq_state == SQ_END && credit && quiet);
    wire take_credit = (issue && issue_emit) || record_take;

    always @(posedge clk) begin
        if (rst)
            reserved <= 6'd0;
        else
            reserved <= reserved + {5'd0, take_credit} - {5'd0, out_pop};
    end

    // ========================================================================
    // Lookup pipeline
    // ========================================================================
    // issue
    reg        i_valid, i_lookup, i_emit, i_first, i_last;
    reg [10:0] i_x;
    reg [3:0]  i_block;

    // The blocks take the issue address itself, so their words are out a
    // cycle early and have that cycle to pass their select.
    assign forward_read_addr = issue_addr[9:0];

    always @(posedge clk) begin
        if (rst)
            i_valid <= 1'b0;
        else
            i_valid <= issue;
        i_x               <= issue_x;
        i_lookup          <= pass_lookup && issue_x != END_X;
        i_emit            <= issue_emit;
        i_first           <= issue_x == 11'd0;
        i_last            <= issue_x == END_X;
        i_block           <= issue_addr[13:10];
    end

    // forward words held, one per block
    reg        s0_valid, s0_lookup, s0_emit, s0_first, s0_last;
    reg [10:0] s0_x;
    reg [3:0]  s0_block;
    reg [14*FORWARD_BLOCKS-1:0] block_word;

    always @(posedge clk) begin
        if (rst)
            s0_valid <= 1'b0;
        else
            s0_valid <= i_valid;
        s0_lookup  <= i_lookup;
        s0_emit    <= i_emit;
        s0_first   <= i_first;
        s0_last    <= i_last;
        s0_x       <= i_x;
        s0_block   <= i_block;
        block_word <= forward_q;
    end

    wire [13:0] forward_entry = block_word[14*s0_block +: 14];

    // endpoint
    reg        s1_valid, s1_lookup, s1_emit, s1_first, s1_last;
    reg [10:0] s1_x;
    reg [13:0] s1_forward;

    always @(posedge clk) begin
        if (rst)
            s1_valid <= 1'b0;
        else
            s1_valid <= s0_valid;
        s1_lookup  <= s0_lookup;
        s1_emit    <= s0_emit;
        s1_first   <= s0_first;
        s1_last    <= s0_last;
        s1_x       <= s0_x;
        s1_forward <= forward_entry;
    end

    wire signed [4:0]  forward_dx = s1_forward[4:0];
    wire signed [3:0]  forward_dy = s1_forward[8:5];
    wire               forward_ok = forward_dx >= -5'sd12 && forward_dx <= 5'sd12
                                 && forward_dy >= -4'sd4  && forward_dy <= 4'sd4;
    wire        [11:0] endpoint_x = {1'b0, s1_x} + {{7{s1_forward[4]}}, s1_forward[4:0]};
    wire               endpoint_x_ok = !endpoint_x[11] && endpoint_x[10:0] < END_X;
    wire        [3:0]  dy_index   = s1_forward[8:5] + 4'd4;
    wire               endpoint_y_ok = row_ok[dy_index];

    reg        s2_valid, s2_ok, s2_emit, s2_first, s2_last, s2_half;
    reg [10:0] s2_x;
    reg [13:0] s2_forward;
    reg [3:0]  s2_bank;

    always @(posedge clk) begin
        if (rst)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
        s2_ok              <= s1_lookup && forward_ok && endpoint_x_ok && endpoint_y_ok;
        s2_emit            <= s1_emit;
        s2_first           <= s1_first;
        s2_last            <= s1_last;
        s2_x               <= s1_x;
        s2_forward         <= s1_forward;
        s2_half            <= endpoint_x[0];
        s2_bank            <= bank_of[4*dy_index +: 4];
        backward_read_addr <= endpoint_x[10:1];
    end

    // bank read
    reg        s3_valid, s3_ok, s3_emit, s3_first, s3_last, s3_half;
    reg [10:0] s3_x;
    reg [13:0] s3_forward;
    reg [3:0]  s3_bank;

    always @(posedge clk) begin
        if (rst)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid;
        s3_ok      <= s2_ok;
        s3_emit    <= s2_emit;
        s3_first   <= s2_first;
        s3_last    <= s2_last;
        s3_x       <= s2_x;
        s3_forward <= s2_forward;
        s3_half    <= s2_half;
        s3_bank    <= s2_bank;
    end

    // Every bank's half-word is held in flops with a one-hot select, so
    // the EBR output drives one LUT before a register.
    reg [9*BANKS-1:0] bank_vector;
    reg [BANKS-1:0]   bank_hot;
    reg        s4_valid, s4_ok, s4_emit, s4_first, s4_last;
    reg [10:0] s4_x;
    reg [13:0] s4_forward;
    integer    capture;
    integer    select;

    always @(posedge clk) begin
        if (rst)
            s4_valid <= 1'b0;
        else
            s4_valid <= s3_valid;
        for (capture = 0; capture < BANKS; capture = capture + 1) begin
            bank_vector[9*capture +: 9] <= s3_half ? bank_q[18*capture+9 +: 9] : bank_q[18*capture +: 9];
            bank_hot[capture]           <= s3_bank == capture[3:0];
        end
        s4_ok      <= s3_ok;
        s4_emit    <= s3_emit;
        s4_first   <= s3_first;
        s4_last    <= s3_last;
        s4_x       <= s3_x;
        s4_forward <= s3_forward;
    end

    // bank select
    reg [8:0] backward;
    always @(*) begin
        backward = 9'd0;
        for (select = 0; select < BANKS; select = select + 1)
            backward = backward | (bank_vector[9*select +: 9] & {9{bank_hot[select]}});
    end

    reg        s5_valid, s5_ok, s5_emit, s5_first, s5_last;
    reg [10:0] s5_x;
    reg [13:0] s5_forward;
    reg [8:0]  s5_backward;

    always @(posedge clk) begin
        if (rst)
            s5_valid <= 1'b0;
        else
            s5_valid <= s4_valid;
        s5_ok       <= s4_ok;
        s5_emit     <= s4_emit;
        s5_first    <= s4_first;
        s5_last     <= s4_last;
        s5_x        <= s4_x;
        s5_forward  <= s4_forward;
        s5_backward <= backward;
    end

    // pair sums
    wire signed [4:0] backward_dx = s5_backward[4:0];
    wire signed [3:0] backward_dy = s5_backward[8:5];
    wire              backward_ok = backward_dx >= -5'sd12 && backward_dx <= 5'sd12
                                 && backward_dy >= -4'sd4  && backward_dy <= 4'sd4;
    wire [5:0] sum_x = {s5_forward[4], s5_forward[4:0]} + {s5_backward[4], s5_backward[4:0]};
    wire [4:0] sum_y = {s5_forward[8], s5_forward[8:5]} + {s5_backward[8], s5_backward[8:5]};
    wire [5:0] abs_x = sum_x[5] ? 6'd0 - sum_x : sum_x;
    wire [4:0] abs_y = sum_y[4] ? 5'd0 - sum_y : sum_y;

    reg        s6_valid, s6_ok, s6_emit, s6_first, s6_last;
    reg [10:0] s6_x;
    reg [13:0] s6_forward;
    reg [5:0]  s6_abs_x;
    reg [4:0]  s6_abs_y;

    always @(posedge clk) begin
        if (rst)
            s6_valid <= 1'b0;
        else
            s6_valid <= s5_valid;
        s6_ok      <= s5_ok && backward_ok;
        s6_emit    <= s5_emit;
        s6_first   <= s5_first;
        s6_last    <= s5_last;
        s6_x       <= s5_x;
        s6_forward <= s5_forward;
        s6_abs_x   <= abs_x;
        s6_abs_y   <= abs_y;
    end

    // threshold
    wire [6:0] distance = {1'b0, s6_abs_x} + {2'b00, s6_abs_y};
    wire       checked  = s6_ok && distance <= {3'd0, frame_threshold};

    always @(posedge clk) begin
        if (rst)
            col_valid <= 1'b0;
        else
            col_valid <= s6_valid;
        col_first   <= s6_first;
        col_last    <= s6_last;
        col_emit    <= s6_emit;
        col_x       <= s6_x;
        col_checked <= checked;
        col_vector  <= checked ? s6_forward[8:0] : INVALID;
        col_margin  <= checked ? s6_forward[13:9] : 5'd0;
    end

    assign pipe_busy = i_valid || s0_valid || s1_valid || s2_valid || s3_valid || s4_valid
                    || s5_valid || s6_valid || col_valid;

endmodule

`default_nettype wire
