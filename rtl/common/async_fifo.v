// ============================================================================
// async_fifo.v : dual-clock FIFO with Gray pointers
// ============================================================================
`default_nettype none

module async_fifo #(
    parameter WIDTH       = 36,
    parameter DEPTH_LOG2  = 9,
    parameter FETCH_ON_POP = 1
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst,
    input  wire                  wr_en,
    input  wire [WIDTH-1:0]      wr_data,
    output wire                  wr_full,
    output wire [DEPTH_LOG2:0]   wr_level,
    output wire                  wr_reset,
    input  wire                  rd_clk,
    input  wire                  rd_rst,
    input  wire                  rd_en,
    output wire [WIDTH-1:0]      rd_data,
    output wire                  rd_empty,
    output wire [DEPTH_LOG2:0]   rd_level,
    output wire                  rd_reset
);

    localparam DEPTH   = 1 << DEPTH_LOG2;
    localparam PTR     = DEPTH_LOG2 + 1;
    localparam HOLD    = 32;

    function [PTR-1:0] to_gray(input [PTR-1:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function [PTR-1:0] to_binary(input [PTR-1:0] value);
        integer bit_index;
        begin
            to_binary[PTR-1] = value[PTR-1];
            for (bit_index = PTR - 2; bit_index >= 0; bit_index = bit_index - 1)
                to_binary[bit_index] = to_binary[bit_index+1] ^ value[bit_index];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Reset exchange
    // ------------------------------------------------------------------------
    // Each side stretches its own reset for HOLD cycles and registers it
    // before it crosses, so no gate sits ahead of the synchronizer. The far
    // side sees it through two stages and its registered state, three cycles
    // in all, while a zeroed pointer takes four, so a side never runs on a
    // stale far pointer. Both clocks must be running, and neither may be more
    // than about eight times slower than the other.
    reg [5:0] wr_hold_count;
    reg [5:0] rd_hold_count;
    reg       wr_held;
    reg       rd_held;
    reg       wr_in_reset;
    reg       rd_in_reset;
    wire      wr_hold = wr_rst || wr_hold_count != 0;
    wire      rd_hold = rd_rst || rd_hold_count != 0;
    wire      rd_rst_seen;
    wire      wr_rst_seen;

    always @(posedge wr_clk) begin
        if (wr_rst)
            wr_hold_count <= HOLD[5:0];
        else if (wr_hold_count != 0)
            wr_hold_count <= wr_hold_count - 1'b1;
    end

    always @(posedge rd_clk) begin
        if (rd_rst)
            rd_hold_count <= HOLD[5:0];
        else if (rd_hold_count != 0)
            rd_hold_count <= rd_hold_count - 1'b1;
    end

    always @(posedge wr_clk) begin
        wr_held     <= wr_hold;
        wr_in_reset <= wr_hold || rd_rst_seen;
    end

    always @(posedge rd_clk) begin
        rd_held     <= rd_hold;
        rd_in_reset <= rd_hold || wr_rst_seen;
    end

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) rd_reset_to_write (
        .clk (wr_clk),
        .rst (1'b0),
        .d   (rd_held),
        .q   (rd_rst_seen)
    );

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) wr_reset_to_read (
        .clk (rd_clk),
        .rst (1'b0),
        .d   (wr_held),
        .q   (wr_rst_seen)
    );

    // Flags and reset views come from registers only, so a reset reaches the
    // units on either side as a flip-flop path. The own reset still stops
    // transfers in its first cycle through the accept terms below, where the
    // flags cannot show it yet; the unit on that side shares the reset, so
    // nothing it offers then is owed.
    assign wr_reset = wr_in_reset;
    assign rd_reset = rd_in_reset;

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------
    // Pointers cross as Gray code through three stages and are turned back
    // into binary in a fourth register, so no decode sits in a flag path.
    reg  [PTR-1:0] wr_pointer;
    reg  [PTR-1:0] wr_gray;
    reg  [PTR-1:0] rd_pointer;
    reg  [PTR-1:0] rd_gray;
    reg  [PTR-1:0] ram_pointer;
    reg  [PTR-1:0] rd_pointer_seen;
    reg  [PTR-1:0] wr_pointer_seen;
    reg  [PTR-1:0] wr_pointer_late;
    reg  [PTR-1:0] wr_pointer_later;
    (* async_reg = "true" *) reg [PTR-1:0] rd_gray_meta;
    (* async_reg = "true" *) reg [PTR-1:0] rd_gray_mid;
    (* async_reg = "true" *) reg [PTR-1:0] rd_gray_sync;
    (* async_reg = "true" *) reg [PTR-1:0] wr_gray_meta;
    (* async_reg = "true" *) reg [PTR-1:0] wr_gray_mid;
    (* async_reg = "true" *) reg [PTR-1:0] wr_gray_sync;

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    reg [WIDTH-1:0] memory [0:DEPTH-1];
    reg [WIDTH-1:0] read_word;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    wire [PTR-1:0] wr_used   = wr_pointer - rd_pointer_seen;
    wire           wr_accept = wr_en && !wr_full && !wr_rst;

    assign wr_full  = wr_in_reset || wr_used[DEPTH_LOG2];
    assign wr_level = wr_used;

    always @(posedge wr_clk) begin
        if (wr_accept)
            memory[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always @(posedge wr_clk) begin
        rd_gray_meta    <= rd_gray;
        rd_gray_mid     <= rd_gray_meta;
        rd_gray_sync    <= rd_gray_mid;
        rd_pointer_seen <= to_binary(rd_gray_sync);
    end

    always @(posedge wr_clk) begin
        if (wr_in_reset) begin
            wr_pointer <= {PTR{1'b0}};
            wr_gray    <= {PTR{1'b0}};
        end else if (wr_accept) begin
            wr_pointer <= wr_pointer + 1'b1;
            wr_gray    <= to_gray(wr_pointer + 1'b1);
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    // Two stages, the memory output (read_word) and the output register
    // (rd_data), so the memory address is a plain register and no memory
    // output reaches the reader's logic. A word is fetched whenever one is
    // stored and a stage will be free. rd_level counts a word two cycles after
    // it is seen, when it has reached rd_data if every older word is popped,
    // so rd_empty and rd_level agree.
    reg             ram_valid;
    reg             out_valid;
    reg [WIDTH-1:0] out_word;
    // read_ready is kept as its own net, so that synthesis leaves the reader's
    // rd_en one gate ahead of the output stage enables instead of merging it
    // into the reset and valid decode.
    (* keep *) wire read_ready = out_valid && !rd_in_reset && !rd_rst;
    wire            rd_accept  = rd_en && read_ready;
    wire            advance    = ram_valid && (!out_valid || rd_accept);
    // With FETCH_ON_POP 0 a fetch waits for a free stage instead of a pop, so
    // the reader's rd_en does not reach the memory enable; a reader that pops
    // every cycle then gets two words in three cycles.
    wire            stage_free = FETCH_ON_POP ? (!ram_valid || advance) : (!ram_valid || !out_valid);
    wire            fetch     = !rd_in_reset && ram_pointer != wr_pointer_seen && stage_free;

    assign rd_empty = rd_in_reset || !out_valid;
    assign rd_data  = out_word;
    assign rd_level = rd_in_reset ? {PTR{1'b0}} : wr_pointer_later - rd_pointer;

    always @(posedge rd_clk) begin
        wr_gray_meta    <= wr_gray;
        wr_gray_mid     <= wr_gray_meta;
        wr_gray_sync    <= wr_gray_mid;
        wr_pointer_seen <= to_binary(wr_gray_sync);
    end

    always @(posedge rd_clk) begin
        if (fetch)
            read_word <= memory[ram_pointer[DEPTH_LOG2-1:0]];
    end

    always @(posedge rd_clk) begin
        if (rd_in_reset) begin
            rd_pointer       <= {PTR{1'b0}};
            rd_gray          <= {PTR{1'b0}};
            ram_pointer      <= {PTR{1'b0}};
            wr_pointer_late  <= {PTR{1'b0}};
            wr_pointer_later <= {PTR{1'b0}};
            ram_valid        <= 1'b0;
            out_valid        <= 1'b0;
            out_word         <= {WIDTH{1'b0}};
        end else begin
            wr_pointer_late  <= wr_pointer_seen;
            wr_pointer_later <= wr_pointer_late;

            if (fetch)
                ram_pointer <= ram_pointer + 1'b1;

            if (rd_accept) begin
                rd_pointer <= rd_pointer + 1'b1;
                rd_gray    <= to_gray(rd_pointer + 1'b1);
            end

            if (fetch)
                ram_valid <= 1'b1;
            else if (advance)
                ram_valid <= 1'b0;

            if (advance) begin
                out_word  <= read_word;
                out_valid <= 1'b1;
            end else if (rd_accept) begin
                out_valid <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
