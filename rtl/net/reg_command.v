// ============================================================================
// reg_command.v : register command execution and reply
// ============================================================================
`default_nettype none

module reg_command #(
    parameter [15:0] COMMAND_PORT = 16'd50002
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         command_valid,
    input  wire [167:0] command,        // {mac, ip, port, sequence, op, address, data}

    // Register bank port
    output reg          request,
    output reg          request_write,
    output reg  [15:0]  request_address,
    output reg  [31:0]  request_data,
    input  wire         response,
    input  wire [31:0]  response_data,
    input  wire [1:0]   response_status,

    // Reply datagram
    output reg          reply_request,
    input  wire         reply_grant,
    input  wire         reply_done,
    output reg  [47:0]  reply_mac,
    output reg  [31:0]  reply_ip,
    output reg  [15:0]  reply_port,
    output wire [15:0]  reply_source_port,
    input  wire [3:0]   payload_index,
    output reg  [7:0]   payload_byte,
    output reg          busy
);

    reg [15:0] sequence_number;
    reg [7:0]  operation;
    reg [31:0] result;
    reg [1:0]  status;
    reg        sending;

    assign reply_source_port = COMMAND_PORT;

    always @(posedge clk) begin
        if (rst) begin
            request         <= 1'b0;
            request_write   <= 1'b0;
            request_address <= 16'd0;
            request_data    <= 32'd0;
            reply_request   <= 1'b0;
            reply_mac       <= 48'd0;
            reply_ip        <= 32'd0;
            reply_port      <= 16'd0;
            sequence_number <= 16'd0;
            operation       <= 8'd0;
            result          <= 32'd0;
            status          <= 2'd0;
            sending         <= 1'b0;
            busy            <= 1'b0;
        end else begin
            if (command_valid && !busy) begin
                busy            <= 1'b1;
                reply_mac       <= command[167:120];
                reply_ip        <= command[119:88];
                reply_port      <= command[87:72];
                sequence_number <= command[71:56];
                operation       <= command[55:48];
                request_address <= command[47:32];
                request_data    <= command[31:0];
                request_write   <= command[55:48] == 8'h02;
                request         <= 1'b1;
            end

            if (request && response) begin
                request       <= 1'b0;
                result        <= response_data;
                status        <= response_status;
                reply_request <= 1'b1;
            end

            if (reply_request && reply_grant) begin
                reply_request <= 1'b0;
                sending       <= 1'b1;
            end

            if (sending && reply_done) begin
                sending <= 1'b0;
                busy    <= 1'b0;
            end
        end
    end

    // Reply payload
    always @(*) begin
        case (payload_index)
            4'd0:    payload_byte = 8'h52;
            4'd1:    payload_byte = 8'h43;
            4'd2:    payload_byte = sequence_number[15:8];
            4'd3:    payload_byte = sequence_number[7:0];
            4'd4:    payload_byte = operation | 8'h80;
            4'd5:    payload_byte = {6'd0, status};
            4'd6:    payload_byte = request_address[15:8];
            4'd7:    payload_byte = request_address[7:0];
            4'd8:    payload_byte = result[31:24];
            4'd9:    payload_byte = result[23:16];
            4'd10:   payload_byte = result[15:8];
            4'd11:   payload_byte = result[7:0];
            default: payload_byte = 8'h00;
        endcase
    end

endmodule

`default_nettype wire
