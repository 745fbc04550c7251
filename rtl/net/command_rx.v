// ============================================================================
// command_rx.v : receive MAC and register command parser
// ============================================================================
`default_nettype none

module command_rx #(
    parameter [15:0] COMMAND_PORT = 16'd50002
) (
    input  wire         rx_clk,
    input  wire         rx_rst,
    input  wire         rx_valid,
    input  wire         rx_error,
    input  wire [7:0]   rx_data,
    input  wire [47:0]  local_mac,      // rx domain copies
    input  wire [31:0]  local_ip,

    // System side
    input  wire         clk,
    input  wire         rst,
    input  wire         command_ready,
    output reg          command_valid,  // pulse, fields held until the next
    output reg  [167:0] command,        // {mac, ip, port, sequence, op, address, data}
    output wire [3:0]   frame_step,     // frames with a good FCS, per clk cycle
    output wire [3:0]   error_step      // bad FCS, PHY error or dropped command, per clk cycle
);

    localparam [31:0] FCS_RESIDUE = 32'hDEBB20E3;

    // ------------------------------------------------------------------------
    // Boundary register
    // ------------------------------------------------------------------------
    // The start delimiter and preamble bytes are decoded here, so their
    // compares stay off the wide fan-out of the frame start.
    reg       byte_valid;
    reg       byte_error;
    reg [7:0] byte_data;
    reg       byte_delimiter;
    reg       byte_preamble;

    always @(posedge rx_clk) begin
        if (rx_rst) begin
            byte_valid     <= 1'b0;
            byte_error     <= 1'b0;
            byte_data      <= 8'h00;
            byte_delimiter <= 1'b0;
            byte_preamble  <= 1'b0;
        end else begin
            byte_valid     <= rx_valid;
            byte_error     <= rx_error;
            byte_data      <= rx_data;
            byte_delimiter <= rx_data == 8'hD5;
            byte_preamble  <= rx_data == 8'h55;
        end
    end

    // ------------------------------------------------------------------------
    // Frame reception
    // ------------------------------------------------------------------------
    reg         in_frame;
    reg         seen_delimiter;
    reg  [5:0]  offset;         // bytes after the start delimiter, modulo 64
    reg         early;          // below 64 bytes, where every checked field lies
    reg         command_length; // 58 bytes or more
    reg  [31:0] crc;
    reg         crc_residue;
    reg         frame_bad;
    reg         match;
    reg [167:0] fields;
    wire [31:0] crc_next;

    crc32_byte crc_update (
        .crc_in  (crc),
        .data    (byte_data),
        .crc_out (crc_next)
    );

    wire delimiter = byte_valid && !seen_delimiter && byte_delimiter;

    // Expected bytes at fixed offsets
    //
    // The offset decode and the byte compare take a register stage each, so
    // a mismatch clears match three cycles after its byte. The last checked
    // byte (46) has settled long before the shortest command ends (58), and
    // the delimiter flushes whatever is still in flight.
    //
    // The decode is a select chain rather than a case, because yosys turns a
    // case of constants into a ROM and moves the offset register behind it,
    // which puts the offset increment in front of the decode.
    wire        table_address  = offset == 6'd0  || offset == 6'd1  || offset == 6'd2  || offset == 6'd3  ||
                                 offset == 6'd4  || offset == 6'd5  || offset == 6'd30 || offset == 6'd31 ||
                                 offset == 6'd32 || offset == 6'd33;
    wire        table_low_bits = offset == 6'd20;
    wire [16:0] table_fixed    =            // {compared, expected, also accepted}
        offset == 6'd12 ? {1'b1, 8'h08, 8'h08} :
        offset == 6'd13 ? {1'b1, 8'h00, 8'h00} :
        offset == 6'd14 ? {1'b1, 8'h45, 8'h45} :
        offset == 6'd20 ? {1'b1, 8'h00, 8'h00} :
        offset == 6'd21 ? {1'b1, 8'h00, 8'h00} :
        offset == 6'd23 ? {1'b1, 8'h11, 8'h11} :
        offset == 6'd36 ? {1'b1, COMMAND_PORT[15:8], COMMAND_PORT[15:8]} :
        offset == 6'd37 ? {1'b1, COMMAND_PORT[7:0], COMMAND_PORT[7:0]} :
        offset == 6'd42 ? {1'b1, 8'h52, 8'h52} :
        offset == 6'd43 ? {1'b1, 8'h43, 8'h43} :
        offset == 6'd46 ? {1'b1, 8'h01, 8'h02} :
                          17'd0;

    // The port's MAC and IP bytes in the order they arrive, shifted out one
    // per address byte compared, so no mux selects among them by offset
    reg [79:0] address_bytes;

    reg       check_valid;
    reg       check_address;
    reg       check_low_bits;
    reg [7:0] check_byte;
    reg [7:0] check_other;
    reg [7:0] check_data;
    reg       compare_valid;
    reg       compare_ok;

    wire [7:0] expected     = check_address ? address_bytes[79:72] : check_byte;
    wire       compare_high = check_low_bits || check_data[7:6] == expected[7:6];
    wire       compare_low  = check_data[5:0] == expected[5:0];

    // Verdict, one cycle after the last byte so that the residue compare of
    // the finished CRC has a cycle of its own
    reg frame_ending;
    reg ending_good;
    reg ending_command;
    reg frame_done;
    reg frame_good;
    reg frame_command;

    always @(posedge rx_clk) begin
        if (rx_rst) begin
            in_frame       <= 1'b0;
            seen_delimiter <= 1'b0;
            offset         <= 6'd0;
            early          <= 1'b0;
            command_length <= 1'b0;
            crc            <= 32'hFFFFFFFF;
            crc_residue    <= 1'b0;
            frame_bad      <= 1'b0;
            match          <= 1'b0;
            address_bytes  <= 80'd0;
            check_valid    <= 1'b0;
            check_address  <= 1'b0;
            check_low_bits <= 1'b0;
            check_byte     <= 8'h00;
            check_other    <= 8'h00;
            check_data     <= 8'h00;
            compare_valid  <= 1'b0;
            compare_ok     <= 1'b1;
            frame_ending   <= 1'b0;
            ending_good    <= 1'b0;
            ending_command <= 1'b0;
            frame_done     <= 1'b0;
            frame_good     <= 1'b0;
            frame_command  <= 1'b0;
        end else begin
            // Field compare
            check_valid    <= byte_valid && early && (table_address || table_fixed[16]);
            check_address  <= table_address;
            check_low_bits <= table_low_bits;
            check_byte     <= table_fixed[15:8];
            check_other    <= table_address ? 8'hFF : table_fixed[7:0];
            if (check_valid && check_address)
                address_bytes <= {address_bytes[71:0], 8'h00};
            check_data     <= byte_data;
            compare_valid  <= check_valid && !delimiter;
            compare_ok     <= (compare_low && compare_high) || check_data == check_other;
            if (compare_valid && !compare_ok && !delimiter)
                match <= 1'b0;

            crc_residue <= crc == FCS_RESIDUE;

            frame_ending  <= 1'b0;
            frame_done    <= frame_ending;
            frame_good    <= ending_good && crc_residue;
            frame_command <= ending_command && crc_residue;

            if (byte_valid) begin
                in_frame <= 1'b1;
                if (byte_error)
                    frame_bad <= 1'b1;

                if (!seen_delimiter) begin
                    if (delimiter) begin
                        seen_delimiter <= 1'b1;
                        early          <= 1'b1;
                        command_length <= 1'b0;
                        offset         <= 6'd0;
                        crc            <= 32'hFFFFFFFF;
                        match          <= 1'b1;
                        address_bytes  <= {local_mac, local_ip};
                    end else if (!byte_preamble) begin
                        frame_bad <= 1'b1;
                    end
                end else begin
                    crc    <= crc_next;
                    offset <= offset + 1'b1;
                    if (early && offset == 6'd57)
                        command_length <= 1'b1;
                    if (offset == 6'd63)
                        early <= 1'b0;
                end
            end else if (in_frame) begin
                // End of frame
                frame_ending   <= 1'b1;
                ending_good    <= seen_delimiter && !frame_bad && !early;
                ending_command <= seen_delimiter && !frame_bad && command_length && match;
                in_frame       <= 1'b0;
                seen_delimiter <= 1'b0;
                frame_bad      <= 1'b0;
                early          <= 1'b0;
                offset         <= 6'd0;
            end
        end
    end

    // Field capture
    // early is set only after a start delimiter and cleared at the end of
    // every frame, so it stands for seen_delimiter here too.
    always @(posedge rx_clk) begin
        if (rx_rst) begin
            fields <= 168'd0;
        end else if (byte_valid && early) begin
            case (offset)
                6'd6:  fields[167:160] <= byte_data;
                6'd7:  fields[159:152] <= byte_data;
                6'd8:  fields[151:144] <= byte_data;
                6'd9:  fields[143:136] <= byte_data;
                6'd10: fields[135:128] <= byte_data;
                6'd11: fields[127:120] <= byte_data;
                6'd26: fields[119:112] <= byte_data;
                6'd27: fields[111:104] <= byte_data;
                6'd28: fields[103:96]  <= byte_data;
                6'd29: fields[95:88]   <= byte_data;
                6'd34: fields[87:80]   <= byte_data;
                6'd35: fields[79:72]   <= byte_data;
                6'd44: fields[71:64]   <= byte_data;
                6'd45: fields[63:56]   <= byte_data;
                6'd46: fields[55:48]   <= byte_data;
                6'd48: fields[47:40]   <= byte_data;
                6'd49: fields[39:32]   <= byte_data;
                6'd50: fields[31:24]   <= byte_data;
                6'd51: fields[23:16]   <= byte_data;
                6'd52: fields[15:8]    <= byte_data;
                6'd53: fields[7:0]     <= byte_data;
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Crossing to the system domain
    // ------------------------------------------------------------------------
    // One command is held at a time. A command that arrives before the
    // previous one is taken is dropped and counted as an error.
    //
    // The held command and its request toggle take their power-up values
    // only, and the reg side takes the request level as acknowledged while
    // it is in reset. A reset of either side therefore neither repeats the
    // last command nor makes one up, also when rx_clk stops in a reset.
    /* verilator lint_off PROCASSINIT */
    reg [167:0] held    = 168'd0;
    reg         request = 1'b0;
    /* verilator lint_on PROCASSINIT */
    wire        acknowledge_sync;
    reg         dropped;
    reg         good_pulse;

    always @(posedge rx_clk) begin
        if (rx_rst) begin
            dropped    <= 1'b0;
            good_pulse <= 1'b0;
        end else begin
            dropped    <= 1'b0;
            good_pulse <= frame_done && frame_good;
            if (frame_done && frame_command) begin
                if (request == acknowledge_sync) begin
                    held    <= fields;
                    request <= ~request;
                end else begin
                    dropped <= 1'b1;
                end
            end
        end
    end

    wire request_sync;
    reg  acknowledge;

    sync_bit #(.STAGES(3)) request_stage (
        .clk (clk),
        .rst (1'b0),
        .d   (request),
        .q   (request_sync)
    );

    sync_bit #(.STAGES(3)) acknowledge_stage (
        .clk (rx_clk),
        .rst (1'b0),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    // held is stable between a request toggle and its acknowledge
    always @(posedge clk) begin
        if (rst) begin
            acknowledge   <= request_sync;
            command_valid <= 1'b0;
            command       <= 168'd0;
        end else begin
            command_valid <= 1'b0;
            if (request_sync != acknowledge && command_ready) begin
                acknowledge   <= request_sync;
                command_valid <= 1'b1;
                command       <= held;
            end
        end
    end

    // Events
    // Bad frames can end two cycles apart, so they are counted here and the
    // count crosses in Gray code.
    wire bad_frame = frame_done && !frame_good;

    event_sync frame_event_sync (
        .src_clk   (rx_clk),
        .src_event (good_pulse),
        .dst_clk   (clk),
        .dst_step  (frame_step)
    );

    event_sync error_event_sync (
        .src_clk   (rx_clk),
        .src_event (bad_frame || dropped),
        .dst_clk   (clk),
        .dst_step  (error_step)
    );

endmodule

`default_nettype wire
