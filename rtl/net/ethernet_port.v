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
    input  wire         store_test_failed,

    // Register side
    input  wire         reg_clk,
    input  wire         reg_rst,

    // Configuration, register domain
    input  wire [47:0]  local_mac,
    input  wire [31:0]  local_ip,
    input  wire [47:0]  dest_mac,
    input  wire [31:0]  dest_ip,
    input  wire [31:0]  udp_ports,      // {source, destination}
    input  wire [1:0]   link_state,

    // Register bank port, register domain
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

    // Event counts per reg cycle, 4 bits each: [0] tx datagram, [1] rx frame, [2] rx error
    output wire [11:0]  event_steps,
    output wire         frame_aborted,
    output wire         framing_error
);

    // ------------------------------------------------------------------------
    // Reset copies
    // ------------------------------------------------------------------------
    // The resets arrive one stage from their domain reset and pass one port
    // stage before each part takes its own copy. The port's logic spreads
    // along the top band, from its framer FIFO blocks in row 22 to its PHY
    // pins, so no single copy is placed near all of it. The framer takes the
    // port stages and registers its copies itself, beside its FIFO.
    wire sys_stage, check_stage, reg_stage;

    reset_pipe #(.STAGES(1)) sys_entry   (.clk(clk),       .rst_in(rst),       .rst(sys_stage));
    reset_pipe #(.STAGES(1)) check_entry (.clk(check_clk), .rst_in(check_rst), .rst(check_stage));
    reset_pipe #(.STAGES(1)) reg_entry   (.clk(reg_clk),   .rst_in(reg_rst),   .rst(reg_stage));

    // Part copies
    wire transmit_rst, phy_rst, command_rst;

    reset_pipe #(.STAGES(1)) transmit_copy (.clk(clk),     .rst_in(sys_stage), .rst(transmit_rst));
    reset_pipe #(.STAGES(1)) phy_copy      (.clk(clk),     .rst_in(sys_stage), .rst(phy_rst));
    reset_pipe #(.STAGES(1)) command_copy  (.clk(reg_clk), .rst_in(reg_stage), .rst(command_rst));

    // ------------------------------------------------------------------------
    // Configuration into the system domain
    // ------------------------------------------------------------------------
    wire [47:0] sys_local_mac;
    wire [31:0] sys_local_ip;
    wire [47:0] sys_dest_mac;
    wire [31:0] sys_dest_ip;
    wire [31:0] sys_udp_ports;
    wire [1:0]  sys_link_state;

    config_cdc #(.WIDTH(192)) address_sys_copy (
        .src_clk  (reg_clk),
        .src_rst  (reg_rst),
        .src_data ({local_mac, local_ip, dest_mac, dest_ip, udp_ports}),
        .dst_clk  (clk),
        .dst_rst  (transmit_rst),
        .dst_data ({sys_local_mac, sys_local_ip, sys_dest_mac, sys_dest_ip, sys_udp_ports})
    );

    config_cdc #(.WIDTH(2)) link_state_copy (
        .src_clk  (reg_clk),
        .src_rst  (reg_rst),
        .src_data (link_state),
        .dst_clk  (clk),
        .dst_rst  (transmit_rst),
        .dst_data (sys_link_state)
    );

    // ------------------------------------------------------------------------
    // Flow framer
    // ------------------------------------------------------------------------
    // The interface test result comes from the frame store at the far edge
    // of the die, so it takes one more register here, beside the framer.
    reg store_failed_q;

    always @(posedge clk) begin
        if (sys_stage)
            store_failed_q <= 1'b0;
        else
            store_failed_q <= store_test_failed;
    end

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
        .check_clk         (check_clk),
        .check_rst         (check_stage),
        .in_valid          (in_valid),
        .in_data           (in_data),
        .in_ready          (in_ready),
        .clk               (clk),
        .rst               (sys_stage),
        .link_state        (sys_link_state),
        .store_test_failed (store_failed_q),
        .datagram_request  (flow_request),
        .datagram_length   (flow_length),
        .datagram_grant    (flow_grant),
        .datagram_done     (tx_done && !owner_reply),
        .payload_take      (payload_take && !owner_reply),
        .payload_index     (payload_index),
        .payload_byte      (flow_byte),
        .aborted           (frame_aborted),
        .framing_error     (framing_error)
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

    // The receive side also follows the reg reset, which drops a frame in
    // reception. The command handshake keeps its toggles through both.
    reset_sync rx_reset (
        .clk  (rgmii_rxc),
        .arst (sys_stage || reg_stage),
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
        .src_clk  (reg_clk),
        .src_rst  (reg_rst),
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
        .clk           (reg_clk),
        .rst           (command_rst),
        .command_ready (!command_busy),
        .command_valid (command_valid),
        .command       (command),
        .frame_step    (event_steps[7:4]),
        .error_step    (event_steps[11:8])
    );

    wire         reply_toggle;
    wire         reply_acknowledge;
    wire [207:0] reply;

    reg_command #(.COMMAND_PORT(COMMAND_PORT)) command_unit (
        .clk               (reg_clk),
        .rst               (command_rst),
        .command_valid     (command_valid),
        .command           (command),
        .request           (request),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_data      (request_data),
        .response          (response),
        .response_data     (response_data),
        .response_status   (response_status),
        .reply_toggle      (reply_toggle),
        .reply_acknowledge (reply_acknowledge),
        .reply             (reply),
        .busy              (command_busy)
    );

    // ------------------------------------------------------------------------
    // Reply into the system domain
    // ------------------------------------------------------------------------
    // reply is stable from a toggle until its acknowledge, so it is copied
    // here without a synchronizer. A reply is acknowledged when it has been
    // sent, or at once while this side is in reset, so the command side
    // never waits on a reset transmitter.
    wire reply_toggle_sync;

    sync_bit #(.STAGES(3)) reply_toggle_stage (
        .clk (clk),
        .rst (1'b0),
        .d   (reply_toggle),
        .q   (reply_toggle_sync)
    );

    /* verilator lint_off PROCASSINIT */
    reg reply_seen = 1'b0;
    /* verilator lint_on PROCASSINIT */

    sync_bit #(.STAGES(3)) reply_acknowledge_stage (
        .clk (reg_clk),
        .rst (1'b0),
        .d   (reply_seen),
        .q   (reply_acknowledge)
    );

    reg  [207:96] reply_copy;   // addresses and ports; the payload is in reply_shift
    reg          reply_active;
    wire         reply_pending = reply_toggle_sync != reply_seen && !reply_active;
    // The reply's 12 payload bytes leave a shift register, loaded with the
    // reply at its grant and moved on at each take, so that the payload byte
    // is one mux from registers. A mux of the 12 bytes by the payload index
    // put six LUTs between the index and the transmitter's held byte, the
    // worst clk_sys path of two seeds of run 15. The takes of a datagram
    // start at index 0 and run unbroken, so the byte at the head is the byte
    // of the index, and 0 after the last take.
    reg  [95:0]  reply_shift;
    wire [7:0]   reply_byte = reply_shift[95:88];

    always @(posedge clk) begin
        if (transmit_rst || (reply_active && tx_done))
            reply_seen <= reply_toggle_sync;
    end

    // ------------------------------------------------------------------------
    // Transmit arbitration
    // ------------------------------------------------------------------------
    // Replies go first at a datagram boundary; they are 12 bytes long and
    // delay a flow datagram by under a microsecond.
    wire tx_busy;
    reg  tx_start;

    // The grants are loaded from kept decisions, so that synthesis does not
    // fold each one into a set or reset term of its own. A flip-flop with a
    // reset net of its own was placed 100 columns from its logic (run 18).
    wire grant_free = !tx_busy && !tx_start && !flow_grant && !reply_grant;

    (* keep *) wire reply_grant_next = grant_free && reply_pending;
    (* keep *) wire flow_grant_next  = grant_free && !reply_pending && flow_request;

    always @(posedge clk) begin
        if (transmit_rst) begin
            owner_reply  <= 1'b0;
            reply_active <= 1'b0;
            reply_copy   <= 112'd0;
            reply_shift  <= 96'd0;
            tx_start     <= 1'b0;
            flow_grant   <= 1'b0;
            reply_grant  <= 1'b0;
        end else begin
            tx_start    <= reply_grant_next || flow_grant_next;
            flow_grant  <= flow_grant_next;
            reply_grant <= reply_grant_next;
            if (payload_take)
                reply_shift <= {reply_shift[87:0], 8'h00};
            if (reply_active && tx_done)
                reply_active <= 1'b0;
            if (reply_grant_next) begin
                owner_reply  <= 1'b1;
                reply_active <= 1'b1;
                reply_copy   <= reply[207:96];
                reply_shift  <= reply[95:0];
            end else if (flow_grant_next) begin
                owner_reply <= 1'b0;
            end
        end
    end

    wire        tx_valid;
    wire [7:0]  tx_data;

    mac_tx transmitter (
        .clk            (clk),
        .rst            (transmit_rst),
        .start          (tx_start),
        .dest_mac       (owner_reply ? reply_copy[207:160] : sys_dest_mac),
        .source_mac     (sys_local_mac),
        .source_ip      (sys_local_ip),
        .dest_ip        (owner_reply ? reply_copy[159:128] : sys_dest_ip),
        .source_port    (owner_reply ? reply_copy[111:96] : sys_udp_ports[31:16]),
        .dest_port      (owner_reply ? reply_copy[127:112] : sys_udp_ports[15:0]),
        .payload_length (owner_reply ? 16'd12 : flow_length),
        .busy           (tx_busy),
        .done           (tx_done),
        .payload_take   (payload_take),
        .payload_index  (payload_index),
        .payload_byte   (owner_reply ? reply_byte : flow_byte),
        .tx_valid       (tx_valid),
        .tx_data        (tx_data)
    );

    event_sync transmit_event (
        .src_clk   (clk),
        .src_event (tx_done),
        .dst_clk   (reg_clk),
        .dst_step  (event_steps[3:0])
    );

    rgmii_tx tx_phy (
        .clk          (clk),
        .clk_shifted  (clk_shifted),
        .rst          (phy_rst),
        .tx_valid     (tx_valid),
        .tx_data      (tx_data),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl)
    );

endmodule

`default_nettype wire
