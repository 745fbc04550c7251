// ============================================================================
// search_path_ooc.v : out-of-context harness for search_path timing
// ============================================================================

`default_nettype none

module search_path_ooc (
    input  wire       clk,
    input  wire       reset_pin,
    input  wire       serial_in,
    output reg  [3:0] fold
);

    // inputs from a shift register keep the pin count small
    reg [77:0] drive;
    reg        rst;

    always @(posedge clk) begin
        drive <= {drive[76:0], serial_in};
        rst   <= reset_pin;
    end

    wire        line_ready;
    wire        wr_line_start;
    wire [9:0]  wr_line;
    wire [15:0] wr_frame;
    wire        wr_parity;
    wire        wr_pix_valid;
    wire [11:0] wr_pix;
    wire        rd_req;
    wire [9:0]  rd_line;
    wire [15:0] rd_frame;
    wire        rd_parity;
    wire        rd_check;
    wire        out_valid;
    wire [35:0] out_data;

    search_path #(.FRAME_LINES(800)) u_search_path (
        .clk            (clk),
        .rst            (rst),
        .frame_start    (drive[0]),
        .frame_number   (drive[16:1]),
        .frame_flags    (drive[24:17]),
        .line_start     (drive[25]),
        .line_number    (drive[35:26]),
        .line_pad       (drive[36]),
        .pix_valid      (drive[37]),
        .pix_data       (drive[49:38]),
        .line_end       (drive[50]),
        .frame_end      (drive[51]),
        .frame_status   (drive[59:52]),
        .frame_missed   (drive[60]),
        .line_ready     (line_ready),
        .wr_line_start  (wr_line_start),
        .wr_line        (wr_line),
        .wr_frame       (wr_frame),
        .wr_parity      (wr_parity),
        .wr_pix_valid   (wr_pix_valid),
        .wr_pix         (wr_pix),
        .rd_req         (rd_req),
        .rd_line        (rd_line),
        .rd_frame       (rd_frame),
        .rd_parity      (rd_parity),
        .rd_check       (rd_check),
        .rd_check_error (drive[75]),
        .rd_check_parity (drive[76]),
        .rd_pix_valid   (drive[61]),
        .rd_pix         (drive[73:62]),
        .rd_busy        (drive[74]),
        .out_valid      (out_valid),
        .out_data       (out_data)
    );

    always @(posedge clk) begin
        fold[0] <= ^out_data ^ out_valid;
        fold[1] <= line_ready ^ wr_line_start ^ wr_parity ^ wr_pix_valid ^ (^wr_line) ^ (^wr_pix) ^ (^wr_frame);
        fold[2] <= rd_req ^ rd_parity ^ (^rd_line) ^ (^rd_frame) ^ rd_check;
        fold[3] <= drive[77];
    end

endmodule

`default_nettype wire
