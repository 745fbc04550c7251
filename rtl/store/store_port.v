// ============================================================================
// store_port.v : search-side line packing and read-back for one camera
// ============================================================================
`default_nettype none

module store_port (
    input  wire        clk,
    input  wire        rst,
    input  wire        store_ready,
    input  wire        read_reset,

    // Write port
    input  wire        wr_line_start,
    input  wire [9:0]  wr_line,
    input  wire        wr_parity,
    input  wire        wr_pix_valid,
    input  wire [11:0] wr_pix,

    // Read port
    input  wire        rd_req,
    input  wire [9:0]  rd_line,
    input  wire        rd_parity,
    output reg         rd_pix_valid,
    output reg  [11:0] rd_pix,
    output reg         rd_busy,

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

    localparam [8:0]  LINE_WORDS  = 9'd480;
    localparam [10:0] LAST_PIXEL  = 11'd1279;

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

    // The first pixel of a line never completes a word
    assign write_push  = (wr_line_start && store_ready)
                      || (wr_pix_valid && !wr_line_start && line_open
                          && word_count != LINE_WORDS && fill_sum[5]);
    assign write_entry = wr_line_start ? {1'b1, 21'd0, wr_parity, wr_line}
                                       : {1'b0, merged[31:0]};

    always @(posedge clk) begin
        if (rst || !store_ready) begin
            line_open  <= 1'b0;
            fill       <= 5'd0;
            spare      <= 28'd0;
            word_count <= 9'd0;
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

    // ========================================================================
    // Unpacking
    // ========================================================================
    // The FIFO head goes straight into a word register, because it comes
    // late from the block RAM. That word is merged below the bits still
    // held whenever fewer than one pixel remains, so one pixel leaves every
    // cycle while words last. The thresholds are kept as flags to keep the
    // pop short.
    reg  [31:0] word;
    reg         word_valid;
    reg  [42:0] hold;
    reg  [5:0]  held;
    reg         held_one;
    reg         held_two;

    wire        has_line  = outstanding != 2'd0;
    wire        emit      = held_one && has_line;
    wire        line_done = emit && pixel_count == LAST_PIXEL;
    wire        need_word = emit ? !held_two : !held_one;
    wire        merging   = need_word && word_valid;
    wire [5:0]  left      = emit ? held - 6'd12 : held;
    wire [42:0] shifted   = emit ? {12'd0, hold[42:12]} : hold;
    wire [5:0]  held_next = merging ? left + 6'd32 : left;
    wire [42:0] joined    = shifted | ({11'd0, word} << left);

    assign read_pop = store_ready && has_line && (!word_valid || merging);

    reg [1:0] outstanding_next;

    always @* begin
        case ({request_push, line_done})
            2'b10:   outstanding_next = outstanding + 2'd1;
            2'b01:   outstanding_next = outstanding - 2'd1;
            default: outstanding_next = outstanding;
        endcase
    end

    always @(posedge clk) begin
        if (rst)
            reset_seen <= 1'b1;
        else
            reset_seen <= read_reset;
    end

    always @(posedge clk) begin
        if (rst || !store_ready || reset_seen) begin
            word         <= 32'd0;
            word_valid   <= 1'b0;
            hold         <= 43'd0;
            held         <= 6'd0;
            held_one     <= 1'b0;
            held_two     <= 1'b0;
            outstanding  <= 2'd0;
            pixel_count  <= 11'd0;
            rd_pix_valid <= 1'b0;
            rd_pix       <= 12'd0;
        end else begin
            if (read_pop) begin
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
