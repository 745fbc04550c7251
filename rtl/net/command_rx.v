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
    // Frame reception
    // ------------------------------------------------------------------------
    reg         in_frame;
    reg         seen_delimiter;
    reg  [15:0] offset;
    reg         early;          // offset below 64, where every checked field lies
    reg  [31:0] crc;
    reg         frame_bad;
    reg         match;
    reg [167:0] fields;
    wire [31:0] crc_next;

    crc32_byte crc_update (
        .crc_in  (crc),
        .data    (rx_data),
        .crc_out (crc_next)
    );

    // Expected bytes at fixed offsets
    // The comparison is registered and applied to match one byte later, so
    // the offset decode and the compare take a cycle of their own.
    reg expected_ok;
    reg compare_valid;
    reg compare_ok;

    always @(*) begin
        expected_ok = 1'b1;
        case ({early, offset[5:0]})
            {1'b1, 6'd0}:  expected_ok = rx_data == local_mac[47:40] || rx_data == 8'hFF;
            {1'b1, 6'd1}:  expected_ok = rx_data == local_mac[39:32] || rx_data == 8'hFF;
            {1'b1, 6'd2}:  expected_ok = rx_data == local_mac[31:24] || rx_data == 8'hFF;
            {1'b1, 6'd3}:  expected_ok = rx_data == local_mac[23:16] || rx_data == 8'hFF;
            {1'b1, 6'd4}:  expected_ok = rx_data == local_mac[15:8]  || rx_data == 8'hFF;
            {1'b1, 6'd5}:  expected_ok = rx_data == local_mac[7:0]   || rx_data == 8'hFF;
            {1'b1, 6'd12}: expected_ok = rx_data == 8'h08;
            {1'b1, 6'd13}: expected_ok = rx_data == 8'h00;
            {1'b1, 6'd14}: expected_ok = rx_data == 8'h45;
            {1'b1, 6'd20}: expected_ok = rx_data[5:0] == 6'd0;
            {1'b1, 6'd21}: expected_ok = rx_data == 8'h00;
            {1'b1, 6'd23}: expected_ok = rx_data == 8'h11;
            {1'b1, 6'd30}: expected_ok = rx_data == local_ip[31:24] || rx_data == 8'hFF;
            {1'b1, 6'd31}: expected_ok = rx_data == local_ip[23:16] || rx_data == 8'hFF;
            {1'b1, 6'd32}: expected_ok = rx_data == local_ip[15:8] || rx_data == 8'hFF;
            {1'b1, 6'd33}: expected_ok = rx_data == local_ip[7:0] || rx_data == 8'hFF;
            {1'b1, 6'd36}: expected_ok = rx_data == COMMAND_PORT[15:8];
            {1'b1, 6'd37}: expected_ok = rx_data == COMMAND_PORT[7:0];
            {1'b1, 6'd42}: expected_ok = rx_data == 8'h52;
            {1'b1, 6'd43}: expected_ok = rx_data == 8'h43;
            {1'b1, 6'd46}: expected_ok = rx_data == 8'h01 || rx_data == 8'h02;
            default: expected_ok = 1'b1;
        endcase
    end

    reg frame_done;
    reg frame_good;
    reg frame_command;

    always @(posedge rx_clk) begin
        if (rx_rst) begin
            in_frame       <= 1'b0;
            seen_delimiter <= 1'b0;
            offset         <= 16'd0;
            early          <= 1'b0;
            crc            <= 32'hFFFFFFFF;
            frame_bad      <= 1'b0;
            match          <= 1'b0;
            fields         <= 168'd0;
            frame_done     <= 1'b0;
            frame_good     <= 1'b0;
            frame_command  <= 1'b0;
            compare_valid  <= 1'b0;
            compare_ok     <= 1'b1;
        end else begin
            frame_done    <= 1'b0;
            compare_valid <= rx_valid && seen_delimiter;
            compare_ok    <= expected_ok;
            if (compare_valid && !compare_ok)
                match <= 1'b0;

            if (rx_valid) begin
                in_frame <= 1'b1;
                if (rx_error)
                    frame_bad <= 1'b1;

                if (!seen_delimiter) begin
                    if (rx_data == 8'hD5) begin
                        seen_delimiter <= 1'b1;
                        early          <= 1'b1;
                        offset         <= 16'd0;
                        crc            <= 32'hFFFFFFFF;
                        match          <= 1'b1;
                    end else if (rx_data != 8'h55) begin
                        frame_bad <= 1'b1;
                    end
                end else begin
                    crc <= crc_next;
                    if (offset != 16'hFFFF)
                        offset <= offset + 1'b1;
                    if (offset[5:0] == 6'd63)
                        early <= 1'b0;

                    // Field capture
                    case ({early, offset[5:0]})
                        {1'b1, 6'd6}:  fields[167:160] <= rx_data;
                        {1'b1, 6'd7}:  fields[159:152] <= rx_data;
                        {1'b1, 6'd8}:  fields[151:144] <= rx_data;
                        {1'b1, 6'd9}:  fields[143:136] <= rx_data;
                        {1'b1, 6'd10}: fields[135:128] <= rx_data;
                        {1'b1, 6'd11}: fields[127:120] <= rx_data;
                        {1'b1, 6'd26}: fields[119:112] <= rx_data;
                        {1'b1, 6'd27}: fields[111:104] <= rx_data;
                        {1'b1, 6'd28}: fields[103:96]  <= rx_data;
                        {1'b1, 6'd29}: fields[95:88]   <= rx_data;
                        {1'b1, 6'd34}: fields[87:80]   <= rx_data;
                        {1'b1, 6'd35}: fields[79:72]   <= rx_data;
                        {1'b1, 6'd44}: fields[71:64]   <= rx_data;
                        {1'b1, 6'd45}: fields[63:56]   <= rx_data;
                        {1'b1, 6'd46}: fields[55:48]   <= rx_data;
                        {1'b1, 6'd48}: fields[47:40]   <= rx_data;
                        {1'b1, 6'd49}: fields[39:32]   <= rx_data;
                        {1'b1, 6'd50}: fields[31:24]   <= rx_data;
                        {1'b1, 6'd51}: fields[23:16]   <= rx_data;
                        {1'b1, 6'd52}: fields[15:8]    <= rx_data;
                        {1'b1, 6'd53}: fields[7:0]     <= rx_data;
                        default: ;
                    endcase
                end
            end else if (in_frame) begin
                // End of frame
                frame_done     <= 1'b1;
                frame_good     <= seen_delimiter && !frame_bad && crc == FCS_RESIDUE && offset >= 16'd64;
                frame_command  <= seen_delimiter && !frame_bad && crc == FCS_RESIDUE && offset >= 16'd58 && match &&
                                  !(compare_valid && !compare_ok);
                in_frame       <= 1'b0;
                seen_delimiter <= 1'b0;
                frame_bad      <= 1'b0;
                offset         <= 16'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Crossing to the system domain
    // ------------------------------------------------------------------------
    // One command is held at a time. A command that arrives before the
    // previous one is taken is dropped and counted as an error.
    reg [167:0] held;
    reg         request;
    wire        acknowledge_sync;
    reg         dropped;
    reg         good_pulse;

    always @(posedge rx_clk) begin
        if (rx_rst) begin
            held       <= 168'd0;
            request    <= 1'b0;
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
        .rst (rst),
        .d   (request),
        .q   (request_sync)
    );

    sync_bit #(.STAGES(3)) acknowledge_stage (
        .clk (rx_clk),
        .rst (rx_rst),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    // held is stable between a request toggle and its acknowledge
    always @(posedge clk) begin
        if (rst) begin
            acknowledge   <= 1'b0;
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
