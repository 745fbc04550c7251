// ============================================================================
// tb_link.v : camera model through the 7:1 deserializer models
// ============================================================================
`timescale 1ps/1fs

module tb_link;

    localparam LINES = 4;

    reg        fsync;
    wire       clock_pin;
    wire [3:0] data_pin;
    tri1       scl, sda;

    camera_head_model #(
        .FRAME_LINES    (LINES),
        .PPM            (80.0),
        .DRIFT_PPM      (30.0),
        .FRAME_DELAY_US (20.0)
    ) camera (
        .fsync  (fsync),
        .clk_p  (clock_pin),
        .data_p (data_pin),
        .scl    (scl),
        .sda    (sda)
    );

    // PLL with a second output half a bit later; +bad samples on the
    // unshifted output, at the bit edges
    wire clock_op, clock_os, lock, edge_clock, word_clock;
    reg  align;

    EHXPLLL #(
        .CLKI_DIV     (2),
        .CLKFB_DIV    (7),
        .FEEDBK_PATH  ("CLKOP"),
        .CLKOP_DIV    (4),
        .CLKOP_CPHASE (3),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (4),
        .CLKOS_CPHASE (4)
    ) pll (
        .CLKI (clock_pin), .CLKFB (clock_op), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0),
        .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0),
        .PLLWAKESYNC (1'b0), .RST (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0),
        .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0), .CLKOP (clock_op), .CLKOS (clock_os),
        .CLKOS2 (), .CLKOS3 (), .LOCK (lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
    );

    reg use_unshifted;

    initial use_unshifted = $test$plusargs("bad");

    ECLKSYNCB edge_gate (
        .ECLKI (use_unshifted ? clock_op : clock_os),
        .STOP  (1'b0),
        .ECLKO (edge_clock)
    );

    CLKDIVF #(.DIV ("3.5")) divider (
        .CLKI    (edge_clock),
        .RST     (!lock),
        .ALIGNWD (1'b0),
        .CDIVX   (word_clock)
    );

    wire [6:0] lane [0:3];

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : deserializer
            IDDR71B iddr (
                .D (data_pin[k]), .SCLK (word_clock), .ECLK (edge_clock), .RST (!lock),
                .ALIGNWD (align),
                .Q6 (lane[k][6]), .Q5 (lane[k][5]), .Q4 (lane[k][4]), .Q3 (lane[k][3]),
                .Q2 (lane[k][2]), .Q1 (lane[k][1]), .Q0 (lane[k][0])
            );
        end
    endgenerate

    wire [27:0] word = {lane[3], lane[2], lane[1], lane[0]};

    // ------------------------------------------------------------------------
    // Word decoder
    // ------------------------------------------------------------------------
    integer    hold_off;
    integer    position;
    integer    good_lines;
    integer    crc_lines;
    integer    bad_words;
    reg [15:0] crc;
    reg [9:0]  line;
    reg        in_line;

    initial begin
        align      = 1'b0;
        hold_off   = 0;
        position   = 0;
        good_lines = 0;
        crc_lines  = 0;
        bad_words  = 0;
        in_line    = 1'b0;
    end

    always @(posedge word_clock) begin
        align <= 1'b0;
        if (hold_off > 0) begin
            hold_off <= hold_off - 1;
        end else if (lane[3] != 7'b1100011) begin
            align    <= 1'b1;
            hold_off <= 4;
        end else if (word[19:16] == 4'h1) begin
            in_line  = 1'b1;
            position = 0;
            line     = word[9:0];
            crc      = camera.crc_update(16'hFFFF, word[15:0], 16);
            if (word[15:12] != 4'd1)
                bad_words = bad_words + 1;
        end else if (in_line && word[19:16] == 4'h2) begin
            if (word[11:0] != (line * 1280 + position) % 4096)
                bad_words = bad_words + 1;
            crc      = camera.crc_update(crc, word[15:0], 16);
            position = position + 1;
        end else if (in_line && word[19:16] == 4'h3) begin
            in_line = 1'b0;
            if (position != 1280)
                bad_words = bad_words + 1;
            else if (word[15:0] == crc)
                good_lines = good_lines + 1;
            else
                crc_lines = crc_lines + 1;
        end else if (word[19:16] != 4'h0) begin
            bad_words = bad_words + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence and checks
    // ------------------------------------------------------------------------
    reg [8*9-1:0] text;
    reg [15:0]    check_value;
    integer       n;

    initial begin
        fsync = 1'b0;
        #(1.0e6);
        camera.crc_period = 1;
        camera.crc_line   = 2;

        // Check value of the CRC over "123456789", +bad spoils one character
        text        = $test$plusargs("bad") ? "123456780" : "123456789";
        check_value = 16'hFFFF;
        for (n = 8; n >= 0; n = n - 1)
            check_value = camera.crc_update(check_value, {8'd0, text[8*n +: 8]}, 8);

        #(4.0e6);
        fsync = 1'b1;
        #(10.0e6);
        fsync = 1'b0;
        #((20.0 + 40.0 * LINES + 10.0) * 1.0e6);

        if (check_value == 16'h29B1 && good_lines == LINES - 1 && crc_lines == 1 && bad_words == 0
                && camera.frames_sent == 1)
            $display("PASS link: check value %h, %0d good lines, %0d CRC error", check_value,
                     good_lines, crc_lines);
        else
            $display("FAIL link: check value %h, %0d good lines, %0d CRC errors, %0d bad words",
                     check_value, good_lines, crc_lines, bad_words);
        $finish;
    end

endmodule
