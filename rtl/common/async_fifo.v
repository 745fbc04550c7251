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

    // Each bit is the parity of the bits above it, written as a reduction so
    // that synthesis builds a tree. The running form mapped to a chain of
    // nine LUTs in the whole design.
    function [PTR-1:0] to_binary(input [PTR-1:0] value);
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < PTR; bit_index = bit_index + 1)
                to_binary[bit_index] = ^(value >> bit_index);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Reset copies
    // ------------------------------------------------------------------------
    // Each side registers its reset input here, beside the FIFO, and every
    // term below takes that copy. The reset inputs come one stage ahead of
    // the units on either side, so each side enters and leaves reset on the
    // same edge as its unit, and the accept terms never see a reset net that
    // crosses the die.
    /* verilator lint_off PROCASSINIT */
    reg wr_rst_local = 1'b1;
    reg rd_rst_local = 1'b1;
    /* verilator lint_on PROCASSINIT */

    // The keep on each process stops synthesis from merging the copies of
    // FIFOs that share a reset input.
    (* keep *) always @(posedge wr_clk)
        wr_rst_local <= wr_rst;

    (* keep *) always @(posedge rd_clk)
        rd_rst_local <= rd_rst;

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
    wire      wr_hold = wr_rst_local || wr_hold_count != 0;
    wire      rd_hold = rd_rst_local || rd_hold_count != 0;
    wire      rd_rst_seen;
    wire      wr_rst_seen;

    always @(posedge wr_clk) begin
        if (wr_rst_local)
            wr_hold_count <= HOLD[5:0];
        else if (wr_hold_count != 0)
            wr_hold_count <= wr_hold_count - 1'b1;
    end

    always @(posedge rd_clk) begin
        if (rd_rst_local)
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
    // A FIFO of 512 or 1,024 words is built from DP16KD blocks of 1,024 x 18
    // in synthesis, so that the output stage is the block's own output
    // register, which synth_ecp5 never infers. The 512 x 36 shape is not
    // used, because there the read reset also reaches port A, which runs on
    // the write clock.
`ifdef SYNTHESIS
    localparam PRIMITIVE = DEPTH_LOG2 == 9 || DEPTH_LOG2 == 10;
`else
    localparam PRIMITIVE = 0;
`endif

    reg [WIDTH-1:0] memory [0:DEPTH-1];
    reg [WIDTH-1:0] read_word;
    reg [WIDTH-1:0] out_word;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    wire [PTR-1:0] wr_used   = wr_pointer - rd_pointer_seen;
    wire           wr_accept = wr_en && !wr_full && !wr_rst_local;

    assign wr_full  = wr_in_reset || wr_used[DEPTH_LOG2];
    assign wr_level = wr_used;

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
    // read_ready is kept as its own net, so that synthesis leaves the reader's
    // rd_en one gate ahead of the output stage enables instead of merging it
    // into the reset and valid decode.
    (* keep *) wire read_ready = out_valid && !rd_in_reset && !rd_rst_local;
    wire            rd_accept  = rd_en && read_ready;
    wire            advance    = ram_valid && (!out_valid || rd_accept);
    // With FETCH_ON_POP 0 a fetch waits for a free stage instead of a pop, so
    // the reader's rd_en does not reach the memory enable; a reader that pops
    // every cycle then gets two words in three cycles.
    wire            stage_free = FETCH_ON_POP ? (!ram_valid || advance) : (!ram_valid || !out_valid);
    wire            fetch     = !rd_in_reset && ram_pointer != wr_pointer_seen && stage_free;

    assign rd_empty = rd_in_reset || !out_valid;
    assign rd_level = rd_in_reset ? {PTR{1'b0}} : wr_pointer_later - rd_pointer;

    always @(posedge rd_clk) begin
        wr_gray_meta    <= wr_gray;
        wr_gray_mid     <= wr_gray_meta;
        wr_gray_sync    <= wr_gray_mid;
        wr_pointer_seen <= to_binary(wr_gray_sync);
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

            if (advance)
                out_valid <= 1'b1;
            else if (rd_accept)
                out_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Memory and its two read stages
    // ------------------------------------------------------------------------
    generate
        if (PRIMITIVE) begin : blocks
            localparam BLOCKS = (WIDTH + 17) / 18;

            wire [18*BLOCKS-1:0] write_word = wr_data;
            wire [18*BLOCKS-1:0] block_word;
            wire [9:0]           write_slot = wr_pointer[DEPTH_LOG2-1:0];
            wire [9:0]           read_slot  = ram_pointer[DEPTH_LOG2-1:0];
            // Word address on pins 13 to 4, both byte enables on 1 and 0
            wire [13:0]          write_pins = {write_slot, 4'b0011};
            wire [13:0]          read_pins  = {read_slot, 4'b0000};
            // Enabled in reset as well, so the clear does not rest on
            // whether the block gates its reset with the enable
            wire                 out_load   = advance || rd_in_reset;

            genvar block;
            for (block = 0; block < BLOCKS; block = block + 1) begin : slice
                wire [17:0] data = write_word[18*block +: 18];
                wire [17:0] word;

                assign block_word[18*block +: 18] = word;

                DP16KD #(
                    .DATA_WIDTH_A        (18),
                    .DATA_WIDTH_B        (18),
                    .REGMODE_A           ("NOREG"),
                    .REGMODE_B           ("OUTREG"),
                    .RESETMODE           ("SYNC"),
                    .ASYNC_RESET_RELEASE ("SYNC"),
                    .CSDECODE_A          ("0b000"),
                    .CSDECODE_B          ("0b000"),
                    .WRITEMODE_A         ("NORMAL"),
                    .WRITEMODE_B         ("NORMAL"),
                    .GSR                 ("AUTO")
                ) ram (
                    .CLKA (wr_clk), .CEA (wr_accept), .WEA (wr_accept), .OCEA (1'b1), .RSTA (1'b0),
                    .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
                    .ADA13 (write_pins[13]), .ADA12 (write_pins[12]), .ADA11 (write_pins[11]),
                    .ADA10 (write_pins[10]), .ADA9  (write_pins[9]),  .ADA8  (write_pins[8]),
                    .ADA7  (write_pins[7]),  .ADA6  (write_pins[6]),  .ADA5  (write_pins[5]),
                    .ADA4  (write_pins[4]),  .ADA3  (write_pins[3]),  .ADA2  (write_pins[2]),
                    .ADA1  (write_pins[1]),  .ADA0  (write_pins[0]),
                    .DIA17 (data[17]), .DIA16 (data[16]), .DIA15 (data[15]), .DIA14 (data[14]),
                    .DIA13 (data[13]), .DIA12 (data[12]), .DIA11 (data[11]), .DIA10 (data[10]),
                    .DIA9  (data[9]),  .DIA8  (data[8]),  .DIA7  (data[7]),  .DIA6  (data[6]),
                    .DIA5  (data[5]),  .DIA4  (data[4]),  .DIA3  (data[3]),  .DIA2  (data[2]),
                    .DIA1  (data[1]),  .DIA0  (data[0]),

                    .CLKB (rd_clk), .CEB (fetch), .WEB (1'b0), .OCEB (out_load), .RSTB (rd_in_reset),
                    .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
                    .ADB13 (read_pins[13]), .ADB12 (read_pins[12]), .ADB11 (read_pins[11]),
                    .ADB10 (read_pins[10]), .ADB9  (read_pins[9]),  .ADB8  (read_pins[8]),
                    .ADB7  (read_pins[7]),  .ADB6  (read_pins[6]),  .ADB5  (read_pins[5]),
                    .ADB4  (read_pins[4]),  .ADB3  (read_pins[3]),  .ADB2  (read_pins[2]),
                    .ADB1  (read_pins[1]),  .ADB0  (read_pins[0]),
                    .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0),
                    .DIB12 (1'b0), .DIB11 (1'b0), .DIB10 (1'b0), .DIB9  (1'b0), .DIB8  (1'b0),
                    .DIB7  (1'b0), .DIB6  (1'b0), .DIB5  (1'b0), .DIB4  (1'b0), .DIB3  (1'b0),
                    .DIB2  (1'b0), .DIB1  (1'b0), .DIB0  (1'b0),
                    .DOB17 (word[17]), .DOB16 (word[16]), .DOB15 (word[15]), .DOB14 (word[14]),
                    .DOB13 (word[13]), .DOB12 (word[12]), .DOB11 (word[11]), .DOB10 (word[10]),
                    .DOB9  (word[9]),  .DOB8  (word[8]),  .DOB7  (word[7]),  .DOB6  (word[6]),
                    .DOB5  (word[5]),  .DOB4  (word[4]),  .DOB3  (word[3]),  .DOB2  (word[2]),
                    .DOB1  (word[1]),  .DOB0  (word[0])
                );
            end

            assign rd_data = block_word[WIDTH-1:0];
        end else begin : fabric
            always @(posedge wr_clk) begin
                if (wr_accept)
                    memory[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;
            end

            always @(posedge rd_clk) begin
                if (fetch)
                    read_word <= memory[ram_pointer[DEPTH_LOG2-1:0]];
            end

            always @(posedge rd_clk) begin
                if (rd_in_reset)
                    out_word <= {WIDTH{1'b0}};
                else if (advance)
                    out_word <= read_word;
            end

            assign rd_data = out_word;
        end
    endgenerate

endmodule

`default_nettype wire
