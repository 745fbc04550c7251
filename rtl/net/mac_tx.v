// ============================================================================
// mac_tx.v : Ethernet, IPv4 and UDP transmit framing
// ============================================================================
`default_nettype none

module mac_tx (
    input  wire        clk,
    input  wire        rst,

    // Datagram request, fields held until done
    input  wire        start,
    input  wire [47:0] dest_mac,
    input  wire [47:0] source_mac,
    input  wire [31:0] source_ip,
    input  wire [31:0] dest_ip,
    input  wire [15:0] source_port,
    input  wire [15:0] dest_port,
    input  wire [15:0] payload_length,
    output reg         busy,
    output reg         done,

    // Payload bytes, taken one per cycle while payload_take is high and
    // sent on the next cycle
    output reg         payload_take,
    output reg  [15:0] payload_index,
    input  wire [7:0]  payload_byte,

    // Byte stream to RGMII
    output reg         tx_valid,
    output reg  [7:0]  tx_data
);

    localparam [2:0] IDLE     = 3'd0,
                     CHECKSUM = 3'd1,
                     PREAMBLE = 3'd2,
                     HEADER   = 3'd3,
                     PAYLOAD  = 3'd4,
                     PAD      = 3'd5,
                     FCS      = 3'd6,
                     GAP      = 3'd7;

    localparam [15:0] MIN_PAYLOAD = 16'd18;

    reg [2:0]  state;
    reg [5:0]  count;
    reg [15:0] identification;
    reg [31:0] crc;
    reg [19:0] checksum_sum;
    reg [15:0] checksum_word;
    reg [3:0]  checksum_step;
    reg [15:0] payload_length_held;
    reg [15:0] last_index;
    reg [4:0]  last_pad;
    reg        padded;

    // ------------------------------------------------------------------------
    // Header
    // ------------------------------------------------------------------------
    // The 42 header bytes are loaded at the start, so a register write during
    // a datagram changes neither its header nor its checksum. The lengths and
    // the checksum are written in while the checksum is summed, and the
    // bytes are shifted out from the top.
    reg [335:0] header;

    wire [15:0] header_identification = header[191:176];
    wire [15:0] header_ip_length      = header[207:192];
    wire [31:0] header_source_ip      = header[127:96];
    wire [31:0] header_dest_ip        = header[95:64];

    // ------------------------------------------------------------------------
    // Frame sequencer
    // ------------------------------------------------------------------------
    wire [31:0] crc_next;
    reg         crc_pending;
    reg  [31:8] fcs_held;
    reg  [7:0]  payload_held;
    reg         payload_last;

    // The FCS takes each byte from tx_data one cycle after it is sent, so
    // the payload mux and the CRC logic sit in separate cycles. The last
    // data byte is folded in while the first FCS byte is formed.
    crc32_byte crc_update (
        .crc_in  (crc),
        .data    (tx_data),
        .crc_out (crc_next)
    );

    wire [31:0] fcs = ~crc_next;

    // Payload fetch
    // Each payload byte is taken a cycle before it is sent and held here,
    // so the framer's byte mux has a cycle of its own.
    always @(posedge clk) begin
        if (rst) begin
            payload_take  <= 1'b0;
            payload_index <= 16'd0;
            payload_held  <= 8'h00;
            payload_last  <= 1'b0;
        end else begin
            payload_held <= payload_byte;
            payload_last <= payload_take && payload_index == last_index;
            if (state == HEADER && count == 6'd40) begin
                payload_take  <= 1'b1;
                payload_index <= 16'd0;
            end else if (payload_take) begin
                payload_index <= payload_index + 1'b1;
                if (payload_index == last_index)
                    payload_take <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            state               <= IDLE;
            count               <= 6'd0;
            identification      <= 16'd0;
            crc                 <= 32'hFFFFFFFF;
            checksum_sum        <= 20'd0;
            checksum_word       <= 16'd0;
            checksum_step       <= 4'd0;
            payload_length_held <= 16'd0;
            last_index          <= 16'd0;
            last_pad            <= 5'd0;
            padded              <= 1'b0;
            header              <= 336'd0;
            busy                <= 1'b0;
            done                <= 1'b0;
            tx_valid            <= 1'b0;
            tx_data             <= 8'h00;
            crc_pending         <= 1'b0;
            fcs_held            <= 24'd0;
        end else begin
            done <= 1'b0;

            if (crc_pending)
                crc <= crc_next;
            crc_pending <= state == HEADER || state == PAYLOAD || state == PAD;

            case (state)
                IDLE: begin
                    tx_valid <= 1'b0;
                    if (start) begin
                        header <= {dest_mac, source_mac, 16'h0800,
                                   16'h4500, 16'd0, identification, 16'h4000, 16'h4011,
                                   16'd0, source_ip, dest_ip,
                                   source_port, dest_port, 16'd0, 16'h0000};
                        payload_length_held <= payload_length;
                        busy          <= 1'b1;
                        state         <= CHECKSUM;
                        checksum_step <= 4'd0;
                        checksum_sum  <= 20'h0C511;   // fixed words 0x4500, 0x4000, 0x4011
                        checksum_word <= 16'd0;
                    end
                end

                // IPv4 header checksum over the variable words
                CHECKSUM: begin
                    checksum_step   <= checksum_step + 1'b1;
                    header[207:192] <= payload_length_held + 16'd28;
                    header[31:16]   <= payload_length_held + 16'd8;
                    last_index      <= payload_length_held - 1'b1;
                    padded          <= payload_length_held < MIN_PAYLOAD;
                    last_pad        <= MIN_PAYLOAD[4:0] - payload_length_held[4:0] - 1'b1;

                    // Each word is registered a step before it is added, and
                    // two folds take the carries back into the low 16 bits
                    case (checksum_step)
                        4'd0:    checksum_word <= header_identification;
                        4'd1:    checksum_word <= header_ip_length;
                        4'd2:    checksum_word <= header_source_ip[31:16];
                        4'd3:    checksum_word <= header_source_ip[15:0];
                        4'd4:    checksum_word <= header_dest_ip[31:16];
                        4'd5:    checksum_word <= header_dest_ip[15:0];
                        default: checksum_word <= 16'd0;
                    endcase
                    if (checksum_step == 4'd7 || checksum_step == 4'd8)
                        checksum_sum <= {4'd0, checksum_sum[15:0]} + {16'd0, checksum_sum[19:16]};
                    else
                        checksum_sum <= checksum_sum + {4'd0, checksum_word};
                    if (checksum_step == 4'd9) begin
                        header[143:128] <= ~checksum_sum[15:0];
                        state           <= PREAMBLE;
                        count           <= 6'd0;
                    end
                end

                PREAMBLE: begin
                    tx_valid <= 1'b1;
                    tx_data  <= (count == 6'd7) ? 8'hD5 : 8'h55;
                    count    <= count + 1'b1;
                    crc      <= 32'hFFFFFFFF;
                    if (count == 6'd7) begin
                        state <= HEADER;
                        count <= 6'd0;
                    end
                end

                HEADER: begin
                    tx_data <= header[335:328];
                    header  <= {header[327:0], 8'h00};
                    count   <= count + 1'b1;
                    if (count == 6'd41) begin
                        state <= PAYLOAD;
                        count <= 6'd0;
                    end
                end

                PAYLOAD: begin
                    tx_data <= payload_held;
                    if (payload_last) begin
                        state <= padded ? PAD : FCS;
                        count <= 6'd0;
                    end
                end

                PAD: begin
                    tx_data <= 8'h00;
                    count   <= count + 1'b1;
                    if (count[4:0] == last_pad) begin
                        state <= FCS;
                        count <= 6'd0;
                    end
                end

                FCS: begin
                    count <= count + 1'b1;
                    case (count[1:0])
                        2'd0: begin
                            tx_data  <= fcs[7:0];
                            fcs_held <= fcs[31:8];
                        end
                        2'd1: tx_data <= fcs_held[15:8];
                        2'd2: tx_data <= fcs_held[23:16];
                        default: tx_data <= fcs_held[31:24];
                    endcase
                    if (count == 6'd3) begin
                        state <= GAP;
                        count <= 6'd0;
                    end
                end

                GAP: begin
                    tx_valid <= 1'b0;
                    count    <= count + 1'b1;
                    if (count == 6'd11) begin
                        state          <= IDLE;
                        busy           <= 1'b0;
                        done           <= 1'b1;
                        identification <= identification + 1'b1;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule

`default_nettype wire
