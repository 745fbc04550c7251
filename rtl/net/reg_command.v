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

    // Reply datagram, handed to the transmit side by a toggle
    output reg          reply_toggle,
    input  wire         reply_acknowledge,  // synchronized copy of the transmit side's toggle
    output reg  [207:0] reply,              // {mac, ip, destination port, source port, 12 payload bytes}
    output reg          busy
);

    reg [47:0] reply_mac;
    reg [31:0] reply_ip;
    reg [15:0] reply_port;
    reg [15:0] sequence_number;
    reg [7:0]  operation;
    reg [31:0] result;
    reg [1:0]  status;
    reg        reply_ready;

    // The reply word and its toggle take their power-up values only. A
    // reply stays untouched from its toggle until the transmit side returns
    // it, also across a reset of this side, so the transmit side never
    // copies a torn reply.
    /* verilator lint_off PROCASSINIT */
    initial begin
        reply_toggle = 1'b0;
        reply        = 208'd0;
    end
    /* verilator lint_on PROCASSINIT */

    wire reply_outstanding = reply_toggle != reply_acknowledge;

    always @(posedge clk) begin
        if (!reply_outstanding && reply_ready) begin
            reply_toggle <= ~reply_toggle;
            reply        <= {reply_mac, reply_ip, reply_port, COMMAND_PORT,
                             8'h52, 8'h43, sequence_number, operation | 8'h80, 6'd0, status,
                             request_address, result};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            request         <= 1'b0;
            request_write   <= 1'b0;
            request_address <= 16'd0;
            request_data    <= 32'd0;
            reply_mac       <= 48'd0;
            reply_ip        <= 32'd0;
            reply_port      <= 16'd0;
            sequence_number <= 16'd0;
            operation       <= 8'd0;
            result          <= 32'd0;
            status          <= 2'd0;
            reply_ready     <= 1'b0;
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
                request     <= 1'b0;
                result      <= response_data;
                status      <= response_status;
                reply_ready <= 1'b1;
            end

            // The next command is taken while this reply is sent
            if (!reply_outstanding && reply_ready) begin
                reply_ready <= 1'b0;
                busy        <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
