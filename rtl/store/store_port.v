// ============================================================================
// store_port.v : search-side line packing and read-back for one camera
// ============================================================================
`default_nettype none

module store_port #(
    parameter CAMERA = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        store_ready,
    input  wire        read_reset,

    // Write port
    input  wire        wr_line_start,
    input  wire [9:0]  wr_line,
    input  wire        wr_parity,
    input  wire [15:0] wr_frame,
    input  wire        wr_pix_valid,
    input  wire [11:0] wr_pix,

    // Read port
    input  wire        rd_req,
    input  wire [9:0]  rd_line,
    input  wire        rd_parity,
    input  wire [15:0] rd_frame,
    input  wire        rd_check,
    output reg         rd_pix_valid,
    output reg  [11:0] rd_pix,
    output reg         rd_busy,
    output reg         rd_check_error,
    output reg         rd_check_parity,

    // Write FIFO
    output wire        write_push,
    output wire [32:0] write_entry,
    input  wire        write_full,

    // Request FIFO
    output wire        request_push,
    output wire [10:0] request_entry,
    input  wire        request_full,

    // Read data FIFO
    input  wire [31:0] read_word,
    input  wire        read_empty,
    output wire        read_pop
);

    localparam [8:0]  LINE_WORDS = 9'd480;
    localparam [10:0] LAST_PIXEL = 11'd1279;
    localparam [31:0] CRC_POLY   = 32'h04C1_1DB7;
    localparam [31:0] CRC_START  = 32'hFFFF_FFFF;

    // ========================================================================
    // Line check word
    // ========================================================================
    // One step takes a whole word. With the word as wide as the CRC, the
    // step depends only on crc ^ data, and each bit of the result is the
    // parity of a fixed set of its bits. The step is written as those
    // parities, because synthesis maps the bitwise form into XOR chains of
    // seven levels and the parities into balanced trees of four.
    function [1023:0] crc_rows(input [31:0] poly);
        integer i;
        integer j;
        reg [31:0] unit;
        begin
            crc_rows = {1024{1'b0}};
            for (j = 0; j < 32; j = j + 1) begin
                unit = 32'd1 << j;
                for (i = 0; i < 32; i = i + 1)
                    unit = {unit[30:0], 1'b0} ^ (unit[31] ? poly : 32'd0);
                for (i = 0; i < 32; i = i + 1)
                    crc_rows[32*i + j] = unit[i];
            end
        end
    endfunction

    localparam [1023:0] CRC_ROWS = crc_rows(CRC_POLY);

    function [31:0] crc_next(input [31:0] crc, input [31:0] data);
        integer i;
        begin
            for (i = 0; i < 32; i = i + 1)
                crc_next[i] = ^((crc ^ data) & CRC_ROWS[32*i +: 32]);
        end
    endfunction

    function [31:0] descriptor(input [15:0] frame, input [9:0] line);
        descriptor = {frame, 4'b0000, CAMERA[0], frame[0], line};
    endfunction

    // ========================================================================
    // Packing
    // ========================================================================
    // Pixels fill a 32-bit word from bit 0 up, so pixel i of the line lands
    // at bits 12i+11..12i of the line. A line is taken whole or not at all.
    // It is dropped when its start finds the store not ready or the FIFO
    // full, which includes the FIFO's own reset exchange. The FIFO ignores
    // a push while full, so pushes do not wait on the flag.
    reg         line_open;
    reg  [4:0]  fill;
    reg  [27:0] spare;
    reg  [8:0]  word_count;

    wire        start_taken = wr_line_start && store_ready && !write_full;
    wire        in_line     = wr_line_start ? start_taken : line_open;
    wire [4:0]  fill_base   = wr_line_start ? 5'd0  : fill;
    wire [27:0] spare_base  = wr_line_start ? 28'd0 : spare;
    wire [8:0]  count_base  = wr_line_start ? 9'd0  : word_count;
    wire        pixel_taken = wr_pix_valid && in_line && count_base != LINE_WORDS;
    wire [39:0] merged      = {12'd0, spare_base} | ({28'd0, wr_pix} << fill_base);
    wire [5:0]  fill_sum    = {1'b0, fill_base} + 6'd12;
    wire        word_done   = pixel_taken && fill_sum[5];

    // Write CRC, one step behind the words
    // A line start steps the descriptor in at once. The check word leaves
    // in the cycle after the last data word, from the last step taken
    // combinationally, because a line start can follow the last pixel by two
    // cycles. A line start in that cycle wins, and the line is left without
    // its check word like a cut line.
    reg         check_due;
    reg  [31:0] crc_word;
    reg         crc_fresh;
    reg  [31:0] write_crc;

    wire [31:0] write_crc_in   = wr_line_start ? CRC_START : write_crc;
    wire [31:0] write_data     = wr_line_start ? descriptor(wr_frame, wr_line) : crc_word;
    wire [31:0] write_crc_next = crc_next(write_crc_in, write_data);
    wire        check_push     = check_due && !wr_line_start;

    // The first pixel of a line never completes a word
    assign write_push  = (wr_line_start && store_ready) || check_push
                      || (wr_pix_valid && !wr_line_start && line_open
                          && word_count != LINE_WORDS && fill_sum[5]);
    assign write_entry = wr_line_start ? {1'b1, 21'd0, wr_parity, wr_line}
                       : check_due     ? {1'b0, write_crc_next}
                       :                 {1'b0, merged[31:0]};

    always @(posedge clk) begin
        if (rst || !store_ready) begin
            line_open  <= 1'b0;
            fill       <= 5'd0;
            spare      <= 28'd0;
            word_count <= 9'd0;
            check_due  <= 1'b0;
            crc_fresh  <= 1'b0;
        end else begin
            if (wr_line_start) begin
                line_open  <= start_taken;
                fill       <= 5'd0;
                spare      <= 28'd0;
                word_count <= 9'd0;
            end
            if (pixel_taken) begin
                if (word_done) begin
                    fill       <= fill_sum[4:0];
                    spare      <= {20'd0, merged[39:32]};
                    word_count <= count_base + 9'd1;
                    if (write_full)
                        line_open <= 1'b0;
                end else begin
                    fill  <= fill_sum[4:0];
                    spare <= merged[27:0];
                end
            end

            check_due <= word_done && !write_full && count_base == LINE_WORDS - 9'd1;

            if (word_done)
                crc_word <= merged[31:0];
            crc_fresh <= word_done;
            if (wr_line_start || crc_fresh)
                write_crc <= write_crc_next;
        end
    end

    // ========================================================================
    // Requests
    // ========================================================================
    reg  [1:0]  outstanding;
    reg  [10:0] pixel_count;
    reg         reset_seen;

    // Busy is registered at the unit boundary and looks one cycle ahead at
    // the outstanding count. A reset or not-ready flag that rises is seen
    // one cycle late, and a request taken in that cycle is forgotten with
    // the others. Busy also covers the cycle in which the registered reset
    // view still clears the count after the FIFO has left reset.
    assign request_push  = rd_req && !rd_busy;
    assign request_entry = {rd_parity, rd_line};

    // Check enable, frame and line of each outstanding request, oldest first
    reg  [26:0] slot [0:1];
    reg         slot_head;
    reg         slot_tail;

    wire        head_check = slot[slot_head][26];

    always @(posedge clk) begin
        if (request_push)
            slot[slot_tail] <= {rd_check, rd_frame, rd_line};
    end

    // ========================================================================
    // Unpacking
    // ========================================================================
    // The FIFO head goes straight into a word register, because it comes
    // late from the block RAM. That word is merged below the bits still
    // held whenever fewer than one pixel remains, so one pixel leaves every
    // cycle while words last. The thresholds are kept as flags to keep the
    // pop short.
    //
    // A line arrives as 488 words. Words 480 to 487 (the tail) are popped
    // without waiting for the unpacking. Word 480 is the stored check word,
    // the others are dropped, and the request retires with word 487, so a
    // line stays outstanding until its tail is read.
    reg  [31:0] word;
    reg         word_valid;
    reg  [42:0] hold;
    reg  [5:0]  held;
    reg         held_one;
    reg         held_two;

    reg  [8:0]  word_index;
    reg         at_check;
    reg         at_end;
    reg         tail;

    wire        has_line  = outstanding != 2'd0;
    wire        emit      = held_one && has_line;
    wire        line_done = emit && pixel_count == LAST_PIXEL;
    wire        need_word = emit ? !held_two : !held_one;
    wire        merging   = need_word && word_valid;
    wire [5:0]  left      = emit ? held - 6'd12 : held;
    wire [42:0] shifted   = emit ? {12'd0, hold[42:12]} : hold;
    wire [5:0]  held_next = merging ? left + 6'd32 : left;
    wire [42:0] joined    = shifted | ({11'd0, word} << left);

    assign read_pop = store_ready && has_line && (tail || !word_valid || merging);

    wire popped = read_pop && !read_empty;
    wire retire = popped && at_end;

    reg [1:0] outstanding_next;

    always @* begin
        case ({request_push, retire})
            2'b10:   outstanding_next = outstanding + 2'd1;
            2'b01:   outstanding_next = outstanding - 2'd1;
            default: outstanding_next = outstanding;
        endcase
    end

    // Read CRC, one step behind the pops
    // The CRC of a line is started from its descriptor once the line before
    // has been compared and the request is queued. Its first word is popped
    // well after both, behind the tail of the line before and the SDRAM
    // read, so the start never meets a word step.
    reg         crc_step;
    reg         seed_step;
    reg         seed_slot;
    reg  [1:0]  seeds_due;
    reg         engine_free;
    reg  [25:0] seed_descriptor;
    reg  [31:0] read_crc;
    reg  [31:0] check_word;
    reg         compare_due;

    wire        seed_load   = engine_free && seeds_due != 2'd0;
    wire [31:0] read_crc_in = seed_step ? CRC_START : read_crc;
    wire [31:0] read_data   = seed_step ? descriptor(seed_descriptor[25:10], seed_descriptor[9:0]) : word;

    always @(posedge clk) begin
        if (rst)
            reset_seen <= 1'b1;
        else
            reset_seen <= read_reset;
    end

    always @(posedge clk) begin
        if (rst || !store_ready || reset_seen) begin
            word           <= 32'd0;
            word_valid     <= 1'b0;
            hold           <= 43'd0;
            held           <= 6'd0;
            held_one       <= 1'b0;
            held_two       <= 1'b0;
            outstanding    <= 2'd0;
            slot_head      <= 1'b0;
            slot_tail      <= 1'b0;
            pixel_count    <= 11'd0;
            word_index     <= 9'd0;
            at_check       <= 1'b0;
            at_end         <= 1'b0;
            tail           <= 1'b0;
            crc_step       <= 1'b0;
            seed_step      <= 1'b0;
            seed_slot      <= 1'b0;
            seeds_due      <= 2'd0;
            engine_free    <= 1'b1;
            compare_due    <= 1'b0;
            rd_pix_valid   <= 1'b0;
            rd_pix         <= 12'd0;
            rd_check_error <= 1'b0;
        end else begin
            if (read_pop && !tail) begin
                word       <= read_word;
                word_valid <= !read_empty;
            end else if (merging) begin
                word_valid <= 1'b0;
            end
            hold         <= merging ? joined : shifted;
            held         <= held_next;
            held_one     <= held_next >= 6'd12;
            held_two     <= held_next >= 6'd24;
            rd_pix_valid <= emit;
            rd_pix       <= hold[11:0];
            if (emit)
                pixel_count <= line_done ? 11'd0 : pixel_count + 11'd1;
            outstanding <= outstanding_next;
            if (request_push)
                slot_tail <= !slot_tail;
            if (retire)
                slot_head <= !slot_head;

            // Word position in the line
            if (popped) begin
                word_index <= at_end ? 9'd0 : word_index + 9'd1;
                at_check   <= word_index == LINE_WORDS - 9'd1;
                at_end     <= word_index == LINE_WORDS + 9'd6;
                tail       <= word_index == LINE_WORDS - 9'd1 || (tail && !at_end);
            end

            // Check
            if (seed_load)
                seed_descriptor <= slot[seed_slot][25:0];
            case ({request_push, seed_load})
                2'b10:   seeds_due <= seeds_due + 2'd1;
                2'b01:   seeds_due <= seeds_due - 2'd1;
                default: ;
            endcase
            if (seed_load)
                seed_slot <= !seed_slot;
            engine_free <= compare_due || (engine_free && !seed_load);
            seed_step   <= seed_load;
            crc_step    <= popped && !tail;
            if (seed_step || crc_step)
                read_crc <= crc_next(read_crc_in, read_data);
            if (popped && at_check)
                check_word <= read_word;
            compare_due    <= popped && at_check;
            rd_check_error <= compare_due && head_check && read_crc != check_word;
            rd_check_parity <= slot[slot_head][10];
        end
    end

    always @(posedge clk) begin
        if (rst)
            rd_busy <= 1'b1;
        else
            rd_busy <= outstanding_next == 2'd2 || !store_ready || read_reset || request_full;
    end

endmodule

`default_nettype wire
