// ============================================================================
// camera_head.v : behavioral camera head with 7:1 serializer
// ============================================================================
`timescale 1ps/1fs

module camera_head #(
    parameter FRAME_LINES = 800,
    parameter LINE_PIXELS = 1280,
    parameter LINE_WORDS  = 1600
) (
    input  wire       fsync,
    output reg        clk_pin,
    output reg  [3:0] data_pin
);

    // Fault kinds
    localparam FAULT_NONE       = 0;
    localparam FAULT_CRC        = 1;
    localparam FAULT_TAG        = 2;
    localparam FAULT_SEQUENCE   = 3;
    localparam FAULT_DROP_LINE  = 4;
    localparam FAULT_STOP_LINES = 5;
    localparam FAULT_SHORT_LINE = 6;
    localparam FAULT_BAD_CODE   = 7;
    localparam FAULT_STRAY_CODE = 8;
    localparam FAULT_DROP_FRAME = 9;

    // Testbench knobs
    real    latency       = 20.0e6;     // frame sync to line 0, ps
    real    drift_limit   = 1000.0e-6;  // word period drift bound
    reg     link_cut      = 1'b0;       // all lanes held low
    reg     skip_sync     = 1'b0;       // ignore the next frame sync pulse
    reg     send_reversed = 1'b0;       // bit 0 of each lane first in time
    integer fault_frame   = -1;         // frame index (first frame is 1)
    integer fault_line    = 0;
    integer fault_kind    = FAULT_NONE;

    // Head state, visible to the testbench
    reg  [3:0] tag         = 4'd0;
    integer    frames_sent = 0;
    integer    lines_sent  = 0;
    reg        in_frame    = 1'b0;
    integer    line        = 0;
    integer    position    = 0;
    reg  [3:0] frame_tag   = 4'd0;
    real       frame_begin = 0.0;
    real       start_due   = -1.0;
    real       last_header = 0.0;

    // Pixel pattern shared with the scoreboard
    function [11:0] pixel_value;
        input [3:0] frame_tag_value;
        input integer line_value;
        input integer column;
        pixel_value = (frame_tag_value * 977 + line_value * 131 + column * 7 + (column >> 3)) & 12'hFFF;
    endfunction

    function [15:0] crc_step;
        input [15:0] crc;
        input [15:0] data;
        integer i;
        reg feedback;
        begin
            crc_step = crc;
            for (i = 15; i >= 0; i = i - 1) begin
                feedback = crc_step[15] ^ data[i];
                crc_step = {crc_step[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
            end
        end
    endfunction

    // Frame sync
    always @(posedge fsync) begin
        if (skip_sync) begin
            skip_sync = 1'b0;
        end else begin
            tag       = tag + 4'd1;
            start_due = $realtime + latency;
        end
    end

    // Word generator
    // Lane 3 (word bits 27:21) repeats the clock pattern for word alignment.
    localparam [6:0] CLOCK_PATTERN = 7'b1100011;

    reg  [27:0] word;
    reg  [15:0] crc;
    reg  [15:0] header;
    reg         faulty;
    reg         silent;
    real        word_period;
    real        drift;
    real        drift_step;
    integer     bit_index;
    integer     lane_bit;
    integer     seed;

    initial begin
        clk_pin     = 1'b0;
        data_pin    = 4'd0;
        drift       = 0.0;
        drift_step  = 2.0e-6;
        seed        = 7;
        silent      = 1'b0;
        crc         = 16'hFFFF;
        forever begin
            // next word, idle unless set below
            word = {CLOCK_PATTERN, 21'd0};
            if (!in_frame && start_due >= 0.0 && $realtime >= start_due) begin
                in_frame    = 1'b1;
                line        = 0;
                position    = 0;
                frame_tag   = tag;
                start_due   = -1.0;
                frames_sent = frames_sent + 1;
                frame_begin = $realtime;
                silent      = (fault_frame == frames_sent && fault_kind == FAULT_DROP_FRAME);
            end

            if (in_frame) begin
                faulty = (fault_frame == frames_sent && fault_line == line);
                if (silent
                    || (faulty && fault_kind == FAULT_DROP_LINE)
                    || (fault_frame == frames_sent && fault_kind == FAULT_STOP_LINES && line >= fault_line)) begin
                    word = {CLOCK_PATTERN, 21'd0};
                end else if (position == 0) begin
                    header = {frame_tag, 2'b00, line[9:0]};
                    if (faulty && fault_kind == FAULT_TAG)
                        header[15:12] = frame_tag + 4'd3;
                    if (faulty && fault_kind == FAULT_SEQUENCE)
                        header[9:0] = line[9:0] + 10'd1;
                    word        = {CLOCK_PATTERN, 1'b0, 4'h1, header};
                    crc         = crc_step(16'hFFFF, header);
                    last_header = $realtime;
                    lines_sent  = lines_sent + 1;
                end else if (position <= LINE_PIXELS
                             && !(faulty && fault_kind == FAULT_SHORT_LINE && position > LINE_PIXELS / 2)) begin
                    word = {CLOCK_PATTERN, 1'b0, 4'h2, 4'h0, pixel_value(frame_tag, line, position - 1)};
                    crc  = crc_step(crc, word[15:0]);
                    if (faulty && fault_kind == FAULT_BAD_CODE && position == 10)
                        word[19:16] = 4'h7;
                end else if ((faulty && fault_kind == FAULT_SHORT_LINE) ? (position == LINE_PIXELS / 2 + 1)
                                                                      : (position == LINE_PIXELS + 1)) begin
                    word = {CLOCK_PATTERN, 1'b0, 4'h3, crc ^ ((faulty && fault_kind == FAULT_CRC) ? 16'h0001 : 16'h0000)};
                end else if (faulty && fault_kind == FAULT_STRAY_CODE && position == LINE_PIXELS + 10) begin
                    word = {CLOCK_PATTERN, 1'b0, 4'h9, 16'h0};
                end

                position = position + 1;
                if (position == LINE_WORDS) begin
                    position = 0;
                    line     = line + 1;
                    if (line == FRAME_LINES)
                        in_frame = 1'b0;
                end
            end

            // drifting word period
            if ($random(seed) & 1)
                drift = drift + drift_step;
            else
                drift = drift - drift_step;
            if (drift > drift_limit)
                drift = drift_limit;
            if (drift < -drift_limit)
                drift = -drift_limit;
            word_period = 25000.0 * (1.0 + drift);

            // serialize, first bit in time is bit 6 of each lane, or bit 0
            for (bit_index = 6; bit_index >= 0; bit_index = bit_index - 1) begin
                lane_bit    = send_reversed ? 6 - bit_index : bit_index;
                clk_pin     = link_cut ? 1'b0 : CLOCK_PATTERN[bit_index];
                data_pin[0] = link_cut ? 1'b0 : word[lane_bit];
                data_pin[1] = link_cut ? 1'b0 : word[7 + lane_bit];
                data_pin[2] = link_cut ? 1'b0 : word[14 + lane_bit];
                data_pin[3] = link_cut ? 1'b0 : word[21 + lane_bit];
                #(word_period / 7.0);
            end
        end
    end

endmodule
