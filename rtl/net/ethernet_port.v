// ============================================================================
// ethernet_port.v : flow output and register commands on one PHY
// ============================================================================
`default_nettype none

module ethernet_port #(
    parameter [15:0] COMMAND_PORT = 16'd50002
) (
    // Checker side
    input  wire         check_clk,
    input  wire         check_rst,
    input  wire         in_valid,
    input  wire [35:0]  in_data,
    output wire         in_ready,

    // System side
    input  wire         clk,
    input  wire         clk_shifted,
    input  wire         rst,

    // Configuration, system domain
    input  wire [47:0]  local_mac,
    input  wire [31:0]  local_ip,
    input  wire [47:0]  dest_mac,
    input  wire [31:0]  dest_ip,
    input  wire [31:0]  udp_ports,      // {source, destination}
    input  wire [1:0]   link_state,

    // Register bank port
    output wire         request,
    output wire         request_write,
    output wire [15:0]  request_address,
    output wire [31:0]  request_data,
    input  wire         response,
    input  wire [31:0]  response_data,
    input  wire [1:0]   response_status,

    // RGMII
    input  wire         rgmii_rxc,
    input  wire [3:0]   rgmii_rxd,
    input  wire         rgmii_rx_ctl,
    output wire         rgmii_txc,
    output wire [3:0]   rgmii_txd,
    output wire         rgmii_tx_ctl,

    // Events: [0] tx datagram, [1] rx frame, [2] rx error
    output wire [2:0]   events,
    output wire         frame_aborted,
    output wire         framing_error
);

    // ------------------------------------------------------------------------
    // Flow framer
    // ------------------------------------------------------------------------
    wire        flow_request;
    wire [15:0] flow_length;
    wire [7:0]  flow_byte;
    reg         flow_grant;
    reg         reply_grant;
    wire        tx_done;
    wire        payload_take;
    wire [15:0] payload_index;
    reg         owner_reply;

    flow_framer framer (
        .check_clk        (check_clk),
        .check_rst        (check_rst),
        .in_valid         (in_valid),
        .in_data          (in_data),
        .in_ready         (in_ready),
        .clk              (clk),
        .rst              (rst),
        .link_state       (link_state),
        .datagram_request (flow_request),
        .datagram_length  (flow_length),
        .datagram_grant   (flow_grant),
        .datagram_done    (tx_done && !owner_reply),
        .payload_take     (payload_take && !owner_reply),
        .payload_index    (payload_index),
        .payload_byte     (flow_byte),
        .aborted          (frame_aborted),
        .framing_error    (framing_error)
    );

    // ------------------------------------------------------------------------
    // Receive path and commands
    // ------------------------------------------------------------------------
    wire        rx_rst;
    wire        rx_valid;
    wire        rx_error;
    wire [7:0]  rx_data;
    wire [47:0] rx_local_mac;
    wire [31:0] rx_local_ip;
    wire        command_valid;
    wire [167:0] command;
    wire        command_busy;

    reset_sync rx_reset (
        .clk  (rgmii_rxc),
        .arst (rst),
        .rst  (rx_rst)
    );

    rgmii_rx receiver (
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rst          (rx_rst),
        .rx_valid     (rx_valid),
        .rx_error     (rx_error),
        .rx_data      (rx_data)
    );

    config_cdc #(.WIDTH(80)) address_copy (
        .src_clk  (clk),
        .src_rst  (rst),
        .src_data ({local_mac, local_ip}),
        .dst_clk  (rgmii_rxc),
        .dst_rst  (rx_rst),
        .dst_data ({rx_local_mac, rx_local_ip})
    );

    command_rx #(.COMMAND_PORT(COMMAND_PORT)) command_parser (
        .rx_clk        (rgmii_rxc),
        .rx_rst        (rx_rst),
        .rx_valid      (rx_valid),
        .rx_error      (rx_error),
        .rx_data       (rx_data),
        .local_mac     (rx_local_mac),
        .local_ip      (rx_local_ip),
        .clk           (clk),
        .rst           (rst),
        .command_ready (!command_busy),
        .command_valid (command_valid),
        .command       (command),
        .frame_event   (events[1]),
        .error_event   (events[2])
    );

    wire        reply_request;
    wire [47:0] reply_mac;
    wire [31:0] reply_ip;
    wire [15:0] reply_port;
    wire [15:0] reply_source_port;
    wire [7:0]  reply_byte;

    reg_command #(.COMMAND_PORT(COMMAND_PORT)) command_unit (
        .clk               (clk),
        .rst               (rst),
        .command_valid     (command_valid),
        .command           (command),
        .request           (request),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_data      (request_data),
        .response          (response),
        .response_data     (response_data),
        .response_status   (response_status),
        .reply_request     (reply_request),
        .reply_grant       (reply_grant),
        .reply_done        (tx_done && owner_reply),
        .reply_mac         (reply_mac),
        .reply_ip          (reply_ip),
        .reply_port        (reply_port),
        .reply_source_port (reply_source_port),
        .payload_index     (payload_index[3:0]),
        .payload_byte      (reply_byte),
        .busy              (command_busy)
    );

    // ------------------------------------------------------------------------
    // Transmit arbitration
    // ------------------------------------------------------------------------
    // Replies go first at a datagram boundary; they are 12 bytes long and
    // delay a flow datagram by under a microsecond.
    wire tx_busy;
    reg  tx_start;

    always @(posedge clk) begin
        if (rst) begin
            owner_reply <= 1'b0;
            tx_start    <= 1'b0;
            flow_grant  <= 1'b0;
            reply_grant <= 1'b0;
        end else begin
            tx_start    <= 1'b0;
            flow_grant  <= 1'b0;
            reply_grant <= 1'b0;
            if (!tx_busy && !tx_start && !flow_grant && !reply_grant) begin
                if (reply_request) begin
                    owner_reply <= 1'b1;
                    reply_grant <= 1'b1;
                    tx_start    <= 1'b1;
                end else if (flow_request) begin
                    owner_reply <= 1'b0;
                    flow_grant  <= 1'b1;
                    tx_start    <= 1'b1;
                end
            end
        end
    end

    wire        tx_valid;
    wire [7:0]  tx_data;

    mac_tx transmitter (
        .clk            (clk),
        .rst            (rst),
        .start          (tx_start),
        .dest_mac       (owner_reply ? reply_mac : dest_mac),
        .source_mac     (local_mac),
        .source_ip      (local_ip),
        .dest_ip        (owner_reply ? reply_ip : dest_ip),
        .source_port    (owner_reply ? reply_source_port : udp_ports[31:16]),
        .dest_port      (owner_reply ? reply_port : udp_ports[15:0]),
        .payload_length (owner_reply ? 16'd12 : flow_length),
        .busy           (tx_busy),
        .done           (tx_done),
        .payload_take   (payload_take),
        .payload_index  (payload_index),
        .payload_byte   (owner_reply ? reply_byte : flow_byte),
        .tx_valid       (tx_valid),
        .tx_data        (tx_data)
    );

    assign events[0] = tx_done;

    rgmii_tx tx_phy (
        .clk          (clk),
        .clk_shifted  (clk_shifted),
        .rst          (rst),
        .tx_valid     (tx_valid),
        .tx_data      (tx_data),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl)
    );

endmodule

`default_nettype wire
