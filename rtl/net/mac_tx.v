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

    // Payload bytes, taken one per cycle while payload_take is high
    output wire        payload_take,
    output wire [15:0] payload_index,
    input  wire [7:0]  payload_byte,

    // Byte stream to RGMII
    output reg         tx_valid,
    output reg  [7:0]  tx_data
);

    // Request fields, held from the start so a register write during a
    // datagram changes neither its header nor its checksum
    reg [47:0] dest_mac_held;
    reg [47:0] source_mac_held;
    reg [31:0] source_ip_held;
    reg [31:0] dest_ip_held;
    reg [15:0] source_port_held;
    reg [15:0] dest_port_held;
    reg [15:0] payload_length_held;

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
    reg [15:0] count;
    reg [15:0] identification;
    reg [31:0] crc;
    reg [19:0] checksum_sum;
    reg [15:0] ip_checksum;
    reg [2:0]  checksum_step;

    wire [15:0] ip_length  = payload_length_held + 16'd28;
    wire [15:0] udp_length = payload_length_held + 16'd8;
    wire [15:0] pad_length = (payload_length_held < MIN_PAYLOAD) ? MIN_PAYLOAD - payload_length_held : 16'd0;

    // ------------------------------------------------------------------------
    // Header bytes
    // ------------------------------------------------------------------------
    reg [7:0] header_byte;

    always @(*) begin
        case (count[5:0])
            6'd0:  header_byte = dest_mac_held[47:40];
            6'd1:  header_byte = dest_mac_held[39:32];
            6'd2:  header_byte = dest_mac_held[31:24];
            6'd3:  header_byte = dest_mac_held[23:16];
            6'd4:  header_byte = dest_mac_held[15:8];
            6'd5:  header_byte = dest_mac_held[7:0];
            6'd6:  header_byte = source_mac_held[47:40];
            6'd7:  header_byte = source_mac_held[39:32];
            6'd8:  header_byte = source_mac_held[31:24];
            6'd9:  header_byte = source_mac_held[23:16];
            6'd10: header_byte = source_mac_held[15:8];
            6'd11: header_byte = source_mac_held[7:0];
            6'd12: header_byte = 8'h08;
            6'd13: header_byte = 8'h00;
            6'd14: header_byte = 8'h45;
            6'd15: header_byte = 8'h00;
            6'd16: header_byte = ip_length[15:8];
            6'd17: header_byte = ip_length[7:0];
            6'd18: header_byte = identification[15:8];
            6'd19: header_byte = identification[7:0];
            6'd20: header_byte = 8'h40;
            6'd21: header_byte = 8'h00;
            6'd22: header_byte = 8'h40;
            6'd23: header_byte = 8'h11;
            6'd24: header_byte = ip_checksum[15:8];
            6'd25: header_byte = ip_checksum[7:0];
            6'd26: header_byte = source_ip_held[31:24];
            6'd27: header_byte = source_ip_held[23:16];
            6'd28: header_byte = source_ip_held[15:8];
            6'd29: header_byte = source_ip_held[7:0];
            6'd30: header_byte = dest_ip_held[31:24];
            6'd31: header_byte = dest_ip_held[23:16];
            6'd32: header_byte = dest_ip_held[15:8];
            6'd33: header_byte = dest_ip_held[7:0];
            6'd34: header_byte = source_port_held[15:8];
            6'd35: header_byte = source_port_held[7:0];
            6'd36: header_byte = dest_port_held[15:8];
            6'd37: header_byte = dest_port_held[7:0];
            6'd38: header_byte = udp_length[15:8];
            6'd39: header_byte = udp_length[7:0];
            default: header_byte = 8'h00;
        endcase
    end

    // ------------------------------------------------------------------------
    // Frame sequencer
    // ------------------------------------------------------------------------
    reg  [7:0]  frame_byte;
    wire [31:0] crc_next;
    reg         crc_pending;
    reg  [31:8] fcs_held;

    // The FCS takes each byte from tx_data one cycle after it is sent, so
    // the payload mux and the CRC logic sit in separate cycles. The last
    // data byte is folded in while the first FCS byte is formed.

    always @(*) begin
        case (state)
            HEADER:  frame_byte = header_byte;
            PAYLOAD: frame_byte = payload_byte;
            default: frame_byte = 8'h00;
        endcase
    end

    crc32_byte crc_update (
        .crc_in  (crc),
        .data    (tx_data),
        .crc_out (crc_next)
    );

    assign payload_take  = state == PAYLOAD;
    assign payload_index = count;

    wire [31:0] fcs = ~crc_next;

    always @(posedge clk) begin
        if (rst) begin
            state          <= IDLE;
            count          <= 16'd0;
            identification <= 16'd0;
            crc            <= 32'hFFFFFFFF;
            checksum_sum   <= 20'd0;
            ip_checksum    <= 16'd0;
            checksum_step  <= 3'd0;
            busy           <= 1'b0;
            done           <= 1'b0;
            tx_valid       <= 1'b0;
            tx_data        <= 8'h00;
            crc_pending    <= 1'b0;
            fcs_held       <= 24'd0;
        end else begin
            done <= 1'b0;

            if (crc_pending)
                crc <= crc_next;
            crc_pending <= state == HEADER || state == PAYLOAD || state == PAD;

            case (state)
                IDLE: begin
                    tx_valid <= 1'b0;
                    if (start) begin
                        dest_mac_held       <= dest_mac;
                        source_mac_held     <= source_mac;
                        source_ip_held      <= source_ip;
                        dest_ip_held        <= dest_ip;
                        source_port_held    <= source_port;
                        dest_port_held      <= dest_port;
                        payload_length_held <= payload_length;
                        busy          <= 1'b1;
                        state         <= CHECKSUM;
                        checksum_step <= 3'd0;
                        checksum_sum  <= 20'h0C511;   // fixed words 0x4500, 0x4000, 0x4011
                    end
                end

                // IPv4 header checksum over the variable words
                CHECKSUM: begin
                    checksum_step <= checksum_step + 1'b1;
                    case (checksum_step)
                        3'd0: checksum_sum <= checksum_sum + {4'd0, ip_length};
                        3'd1: checksum_sum <= checksum_sum + {4'd0, identification};
                        3'd2: checksum_sum <= checksum_sum + {4'd0, source_ip_held[31:16]} + {4'd0, source_ip_held[15:0]};
                        3'd3: checksum_sum <= checksum_sum + {4'd0, dest_ip_held[31:16]} + {4'd0, dest_ip_held[15:0]};
                        3'd4: checksum_sum <= {4'd0, checksum_sum[15:0]} + {16'd0, checksum_sum[19:16]};
                        3'd5: checksum_sum <= {4'd0, checksum_sum[15:0]} + {16'd0, checksum_sum[19:16]};
                        default: begin
                            ip_checksum <= ~checksum_sum[15:0];
                            state       <= PREAMBLE;
                            count       <= 16'd0;
                        end
                    endcase
                end

                PREAMBLE: begin
                    tx_valid <= 1'b1;
                    tx_data  <= (count == 16'd7) ? 8'hD5 : 8'h55;
                    count    <= count + 1'b1;
                    crc      <= 32'hFFFFFFFF;
                    if (count == 16'd7) begin
                        state <= HEADER;
                        count <= 16'd0;
                    end
                end

                HEADER: begin
                    tx_data <= frame_byte;
                    count   <= count + 1'b1;
                    if (count == 16'd41) begin
                        state <= PAYLOAD;
                        count <= 16'd0;
                    end
                end

                PAYLOAD: begin
                    tx_data <= frame_byte;
                    count   <= count + 1'b1;
                    if (count + 1'b1 == payload_length_held) begin
                        state <= (pad_length != 0) ? PAD : FCS;
                        count <= 16'd0;
                    end
                end

                PAD: begin
                    tx_data <= frame_byte;
                    count   <= count + 1'b1;
                    if (count + 1'b1 == pad_length) begin
                        state <= FCS;
                        count <= 16'd0;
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
                    if (count == 16'd3) begin
                        state <= GAP;
                        count <= 16'd0;
                    end
                end

                GAP: begin
                    tx_valid <= 1'b0;
                    count    <= count + 1'b1;
                    if (count == 16'd11) begin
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
