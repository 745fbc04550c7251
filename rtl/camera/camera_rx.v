// ============================================================================
// camera_rx.v : camera link word alignment, line parsing and checks
// ============================================================================
`default_nettype none

module camera_rx #(
    parameter FRAME_LINES  = 800,
    parameter LINE_PIXELS  = 1280,
    parameter LINE_TIMEOUT = 3200
) (
    input  wire        clk,
    input  wire        rst,

    // deserializer
    input  wire [6:0]  clock_lane,     // framing lane, word bits 27:21
    // Lint waiver: word bits 27:20 are the framing lane and a reserved bit.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [27:0] word,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         align,
    output reg         aligned,
    output reg         pattern_lost,

    // counter events
    output reg         event_crc,
    output reg         event_sequence,  // length, code or stray run
    output reg         event_timeout,

    // camera FIFO
    output reg         record_valid,
    output reg  [17:0] record,
    output reg         record_commit
);

    localparam [6:0] CLOCK_PATTERN = 7'b1100011;

    localparam [1:0] KIND_PIXEL      = 2'd0;
    localparam [1:0] KIND_LINE_START = 2'd1;
    localparam [1:0] KIND_LINE_END   = 2'd2;
    localparam [1:0] KIND_EVENT      = 2'd3;

    localparam [3:0] EVENT_TIMEOUT = 4'd1;

    // Input registers
    reg [6:0]  lane_q;
    reg [19:0] word_q;

    always @(posedge clk) begin
        lane_q <= clock_lane;
        word_q <= word[19:0];
    end

    // Word alignment
    reg [1:0] settle;
    reg [1:0] match_count;
    reg [3:0] miss_count;
    reg [3:0] slip_count;
    wire      pattern_ok = (lane_q == CLOCK_PATTERN);

    always @(posedge clk) begin
        if (rst) begin
            align        <= 1'b0;
            aligned      <= 1'b0;
            pattern_lost <= 1'b0;
            settle       <= 2'd0;
            match_count  <= 2'd0;
            miss_count   <= 4'd0;
            slip_count   <= 4'd0;
        end else begin
            align <= 1'b0;
            if (!aligned) begin
                if (settle != 2'd3) begin
                    settle <= settle + 2'd1;
                end else if (pattern_ok) begin
                    match_count <= match_count + 2'd1;
                    if (match_count == 2'd2)
                        aligned <= 1'b1;
                end else begin
                    match_count <= 2'd0;
                    settle      <= 2'd0;
                    if (slip_count == 4'd15) begin
                        pattern_lost <= 1'b1;
                    end else begin
                        align      <= 1'b1;
                        slip_count <= slip_count + 4'd1;
                    end
                end
            end else if (pattern_ok) begin
                miss_count <= 4'd0;
            end else begin
                miss_count <= miss_count + 4'd1;
                if (miss_count == 4'd15)
                    pattern_lost <= 1'b1;
            end
        end
    end

    // Word decode
    // A word whose clock lane is wrong is skipped, so that a link cut never
    // reaches the parser as idle words closing a line.
    wire        parsing    = aligned && !pattern_lost && pattern_ok;
    wire [3:0]  code       = word_q[19:16];
    wire [15:0] payload    = word_q[15:0];
    wire        is_header  = (code == 4'h1);
    wire        is_pixel   = (code == 4'h2);
    wire        is_trailer = (code == 4'h3);
    wire        is_idle    = (code == 4'h0);

    // CRC
    reg  [15:0] crc;
    wire [15:0] crc_next;
    wire [15:0] crc_first;

    crc16 crc_step (
        .crc_in  (crc),
        .data    (payload),
        .crc_out (crc_next)
    );

    crc16 crc_header (
        .crc_in  (16'hFFFF),
        .data    (payload),
        .crc_out (crc_first)
    );

    // Line parser
    // A header inside a line ends that line with a length error and is itself
    // dropped, because the word slot for its LINE_START is already used.
    reg        in_line;
    reg [10:0] pixel_count;
    reg        frame_open;
    reg [11:0] since_header;
    reg        stray_run;

    wire line_full = (pixel_count == LINE_PIXELS[10:0]);
    wire timeout   = frame_open && !in_line && !is_header
                     && (since_header == LINE_TIMEOUT[11:0] - 12'd1);

    always @(posedge clk) begin
        if (rst) begin
            record_valid  <= 1'b0;
            record_commit <= 1'b0;
            record        <= 18'd0;
            in_line       <= 1'b0;
            pixel_count   <= 11'd0;
            frame_open    <= 1'b0;
            since_header  <= 12'd0;
            crc           <= 16'hFFFF;
            stray_run     <= 1'b0;
            event_crc      <= 1'b0;
            event_sequence <= 1'b0;
            event_timeout  <= 1'b0;
        end else begin
            record_valid   <= 1'b0;
            record_commit  <= 1'b0;
            event_crc      <= 1'b0;
            event_sequence <= 1'b0;
            event_timeout  <= 1'b0;

            if (parsing) begin
                if (since_header != LINE_TIMEOUT[11:0])
                    since_header <= since_header + 12'd1;

                if (in_line) begin
                    // inside a line
                    if (is_pixel && !line_full) begin
                        record_valid <= 1'b1;
                        record       <= {KIND_PIXEL, 4'h0, payload[11:0]};
                        crc          <= crc_next;
                        pixel_count  <= pixel_count + 11'd1;
                    end else begin
                        record_valid  <= 1'b1;
                        record_commit <= 1'b1;
                        in_line       <= 1'b0;
                        if (is_trailer && line_full) begin
                            record    <= {KIND_LINE_END, 13'd0, 1'b0,
                                          crc != payload, crc == payload};
                            event_crc <= (crc != payload);
                        end else begin
                            // the rest of a broken line is no new stray run
                            record         <= {KIND_LINE_END, 13'd0, 3'b100};
                            event_sequence <= 1'b1;
                            stray_run      <= 1'b1;
                        end
                    end
                end else if (is_header) begin
                    // line start
                    record_valid <= 1'b1;
                    record       <= {KIND_LINE_START, payload[15:12], 2'b00, payload[9:0]};
                    crc          <= crc_first;
                    pixel_count  <= 11'd0;
                    in_line      <= 1'b1;
                    since_header <= 12'd0;
                    frame_open   <= (payload[9:0] < FRAME_LINES[9:0] - 10'd1);
                    stray_run    <= 1'b0;
                end else if (timeout) begin
                    record_valid  <= 1'b1;
                    record_commit <= 1'b1;
                    record        <= {KIND_EVENT, 12'd0, EVENT_TIMEOUT};
                    frame_open    <= 1'b0;
                    event_timeout <= 1'b1;
                end

                // stray words outside a line, counted once per run
                if (!in_line && !is_header) begin
                    stray_run <= !is_idle;
                    if (!is_idle && !stray_run)
                        event_sequence <= 1'b1;
                end
            end
        end
    end

endmodule

`default_nettype wire
