// ============================================================================
// risnjak_top.v : two-camera census optical-flow unit
// ============================================================================
`default_nettype none

module risnjak_top #(
    parameter FRAME_LINES       = 800,
    parameter SDRAM_INIT_CYCLES = 25000,
    parameter CAMERA_LOCK_WORDS = 1000,
    parameter SYNC_PULSE_CYCLES = 500,
    parameter I2C_QUARTER       = 123
) (
    // Board
    input  wire        clk_25m,
    input  wire        reset_n,
    output wire        led,

    // Camera A
    input  wire        cam_a_clk_p,
    input  wire [3:0]  cam_a_data_p,
    output wire        cam_a_fsync,
    inout  wire        cam_a_scl,
    inout  wire        cam_a_sda,

    // Camera B
    input  wire        cam_b_clk_p,
    input  wire [3:0]  cam_b_data_p,
    output wire        cam_b_fsync,
    inout  wire        cam_b_scl,
    inout  wire        cam_b_sda,

    // SDRAM
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq,

    // PHY A
    input  wire        eth_a_rxc,
    input  wire [3:0]  eth_a_rxd,
    input  wire        eth_a_rx_ctl,
    output wire        eth_a_txc,
    output wire [3:0]  eth_a_txd,
    output wire        eth_a_tx_ctl,
    output wire        eth_a_mdc,
    inout  wire        eth_a_mdio,
    output wire        eth_a_reset_n,

    // PHY B
    input  wire        eth_b_rxc,
    input  wire [3:0]  eth_b_rxd,
    input  wire        eth_b_rx_ctl,
    output wire        eth_b_txc,
    output wire [3:0]  eth_b_txd,
    output wire        eth_b_tx_ctl,
    output wire        eth_b_mdc,
    inout  wire        eth_b_mdio,
    output wire        eth_b_reset_n
);

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    wire clk_sys;
    wire clk_sdram;
    wire clk_rgmii_tx;
    wire clk_search;
    wire clk_check;
    wire clk_reg;
    wire sys_pll_lock;
    wire core_pll_lock;
    wire sys_rst;
    // Lint waiver: reg_rst also clears the reg-domain pin registers
    // asynchronously, as it must while clk_reg is stopped.
    /* verilator lint_off SYNCASYNCNET */
    wire reg_rst;
    /* verilator lint_on SYNCASYNCNET */
    wire search_rst;
    wire check_rst;
    wire [3:0] soft_reset;

    clock_reset clocks (
        .clk_25m           (clk_25m),
        .reset_n           (reset_n),
        .search_soft_reset (soft_reset[2]),
        .check_soft_reset  (soft_reset[3]),
        .clk_sys           (clk_sys),
        .clk_sdram         (clk_sdram),
        .clk_rgmii_tx      (clk_rgmii_tx),
        .clk_search        (clk_search),
        .clk_check         (clk_check),
        .clk_reg           (clk_reg),
        .sys_pll_lock      (sys_pll_lock),
        .core_pll_lock     (core_pll_lock),
        .sys_rst           (sys_rst),
        .reg_rst           (reg_rst),
        .search_rst        (search_rst),
        .check_rst         (check_rst)
    );

    // Reset copies, one per unit and domain
    wire store_sys_rst, store_search_rst;
    wire port_a_rst, port_b_rst, port_a_check_rst, port_b_check_rst;
    wire port_a_reg_rst, port_b_reg_rst;

    reset_pipe store_sys_reset    (.clk(clk_sys),    .rst_in(sys_rst),    .rst(store_sys_rst));
    reset_pipe store_search_reset (.clk(clk_search), .rst_in(search_rst), .rst(store_search_rst));
    reset_pipe port_a_reset       (.clk(clk_sys),    .rst_in(sys_rst),    .rst(port_a_rst));
    reset_pipe port_b_reset       (.clk(clk_sys),    .rst_in(sys_rst),    .rst(port_b_rst));
    reset_pipe port_a_check_reset (.clk(clk_check),  .rst_in(check_rst),  .rst(port_a_check_rst));
    reset_pipe port_b_check_reset (.clk(clk_check),  .rst_in(check_rst),  .rst(port_b_check_rst));
    reset_pipe port_a_reg_reset   (.clk(clk_reg),    .rst_in(reg_rst),    .rst(port_a_reg_rst));
    reset_pipe port_b_reg_reset   (.clk(clk_reg),    .rst_in(reg_rst),    .rst(port_b_reg_rst));

    // ========================================================================
    // Register bank, frame sync and management
    // ========================================================================
    wire [1:0]  request;
    wire [1:0]  request_write;
    wire [31:0] request_address;
    wire [63:0] request_data;
    wire [1:0]  response;
    wire [31:0] response_data;
    wire [1:0]  response_status;
    wire [3:0]  threshold;
    wire [3:0]  fill_min;
    wire [1:0]  link_control;
    wire [95:0] mac_address;
    wire [63:0] ip_address;
    wire [95:0] dest_mac_address;
    wire [63:0] dest_ip_address;
    wire [63:0] udp_ports;
    wire [25:0] link_state_reg;
    wire [63:0] camera_steps;
    wire [23:0] network_steps;
    wire [7:0]  store_steps;
    wire        store_test_done;
    wire [51:0] store_test_result;
    wire [15:0] sync_count;
    wire [15:0] sync_count_search;
    wire [1:0]  scl_release, sda_release, mdio_out, mdio_release;
    wire [1:0]  scl_in, sda_in, mdio_in;
    wire        a_pll_lock, b_pll_lock;

    register_domain #(
        .SYNC_PULSE_CYCLES (SYNC_PULSE_CYCLES),
        .I2C_QUARTER       (I2C_QUARTER)
    ) registers (
        .clk_reg           (clk_reg),
        .reg_rst           (reg_rst),
        .request           (request),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_data      (request_data),
        .response          (response),
        .response_data     (response_data),
        .response_status   (response_status),
        .soft_reset        (soft_reset),
        .threshold         (threshold),
        .fill_min          (fill_min),
        .link_control      (link_control),
        .mac_address       (mac_address),
        .ip_address        (ip_address),
        .dest_mac_address  (dest_mac_address),
        .dest_ip_address   (dest_ip_address),
        .udp_ports         (udp_ports),
        .pll_locks         ({b_pll_lock, a_pll_lock, core_pll_lock, sys_pll_lock}),
        .link_state        (link_state_reg),
        .camera_steps      (camera_steps),
        .network_steps     (network_steps),
        .store_steps       (store_steps),
        .store_test_done   (store_test_done),
        .store_test_result (store_test_result),
        .fsync             ({cam_b_fsync, cam_a_fsync}),
        .sync_count        (sync_count),
        .scl_release       (scl_release),
        .sda_release       (sda_release),
        .scl_in            (scl_in),
        .sda_in            (sda_in),
        .mdc               ({eth_b_mdc, eth_a_mdc}),
        .mdio_out          (mdio_out),
        .mdio_release      (mdio_release),
        .mdio_in           (mdio_in),
        .phy_reset_n       ({eth_b_reset_n, eth_a_reset_n})
    );

    // Open-drain and tristate pins
    // The pad cells are placed by hand so that the release registers reach
    // their T inputs directly. An inferred tristate takes an active-high
    // enable, and the inverter before T would keep the register out of the
    // I/O cell.
    BB cam_a_scl_pad  (.I(1'b0),        .T(scl_release[0]),  .O(scl_in[0]),  .B(cam_a_scl));
    BB cam_a_sda_pad  (.I(1'b0),        .T(sda_release[0]),  .O(sda_in[0]),  .B(cam_a_sda));
    BB cam_b_scl_pad  (.I(1'b0),        .T(scl_release[1]),  .O(scl_in[1]),  .B(cam_b_scl));
    BB cam_b_sda_pad  (.I(1'b0),        .T(sda_release[1]),  .O(sda_in[1]),  .B(cam_b_sda));
    BB eth_a_mdio_pad (.I(mdio_out[0]), .T(mdio_release[0]), .O(mdio_in[0]), .B(eth_a_mdio));
    BB eth_b_mdio_pad (.I(mdio_out[1]), .T(mdio_release[1]), .O(mdio_in[1]), .B(eth_b_mdio));

    gray_sync #(.WIDTH(16)) sync_count_crossing (
        .src_clk   (clk_reg),
        .src_rst   (reg_rst),
        .src_count (sync_count),
        .dst_clk   (clk_search),
        .dst_rst   (search_rst),
        .dst_count (sync_count_search)
    );

    // Checker configuration, applied by the checker at its frame start
    wire [3:0] threshold_check;
    wire [3:0] fill_min_check;

    config_cdc #(.WIDTH(8), .RESET_VALUE(8'h21)) checker_config (
        .src_clk  (clk_reg),
        .src_rst  (reg_rst),
        .src_data ({fill_min, threshold}),
        .dst_clk  (clk_check),
        .dst_rst  (check_rst),
        .dst_data ({fill_min_check, threshold_check})
    );

    // A checker reset damages the frames in flight on both cameras, so it
    // raises RECOVERING on both links.
    wire check_reset_event;
    reg  check_rst_seen;
    wire check_rst_rise = check_rst && !check_rst_seen;

    always @(posedge clk_check)
        check_rst_seen <= check_rst;

    pulse_sync check_reset_crossing (
        .src_clk   (clk_check),
        .src_rst   (1'b0),
        .src_pulse (check_rst_rise),
        .dst_clk   (clk_search),
        .dst_rst   (search_rst),
        .dst_pulse (check_reset_event)
    );

    // ========================================================================
    // Frame store
    // ========================================================================
    wire        a_wr_line_start,  b_wr_line_start;
    wire [9:0]  a_wr_line,        b_wr_line;
    wire [15:0] a_wr_frame,       b_wr_frame;
    wire        a_wr_parity,      b_wr_parity;
    wire        a_wr_pix_valid,   b_wr_pix_valid;
    wire [11:0] a_wr_pix,         b_wr_pix;
    wire        a_rd_req,         b_rd_req;
    wire [9:0]  a_rd_line,        b_rd_line;
    wire [15:0] a_rd_frame,       b_rd_frame;
    wire        a_rd_parity,      b_rd_parity;
    wire        a_rd_check,       b_rd_check;
    wire        a_rd_check_error, b_rd_check_error;
    wire        a_rd_check_parity, b_rd_check_parity;
    wire        a_rd_pix_valid,   b_rd_pix_valid;
    wire [11:0] a_rd_pix,         b_rd_pix;
    wire        a_rd_busy,        b_rd_busy;
    wire [31:0] sdram_dq_out;
    wire        sdram_dq_oe;
    wire [12:0] store_a;
    wire [1:0]  store_ba;
    wire        store_cs_n, store_ras_n, store_cas_n, store_we_n, store_cke;
    wire [3:0]  store_dqm;
    wire [31:0] store_dq_in;
    wire        test_done, test_pass;
    wire [31:0] test_dq_fail;
    wire [3:0]  test_dqm_fail;
    wire [12:0] test_address_fail;
    wire [1:0]  test_bank_fail;

    frame_store #(.INIT_WAIT(SDRAM_INIT_CYCLES)) store (
        .sys_clk              (clk_sys),
        .sys_rst              (store_sys_rst),
        .search_clk           (clk_search),
        .search_rst           (store_search_rst),
        .cam_a_wr_line_start  (a_wr_line_start),
        .cam_a_wr_line        (a_wr_line),
        .cam_a_wr_parity      (a_wr_parity),
        .cam_a_wr_frame       (a_wr_frame),
        .cam_a_wr_pix_valid   (a_wr_pix_valid),
        .cam_a_wr_pix         (a_wr_pix),
        .cam_a_rd_req         (a_rd_req),
        .cam_a_rd_line        (a_rd_line),
        .cam_a_rd_parity      (a_rd_parity),
        .cam_a_rd_frame       (a_rd_frame),
        .cam_a_rd_check       (a_rd_check),
        .cam_a_rd_pix_valid   (a_rd_pix_valid),
        .cam_a_rd_pix         (a_rd_pix),
        .cam_a_rd_busy        (a_rd_busy),
        .cam_a_rd_check_error (a_rd_check_error),
        .cam_a_rd_check_parity (a_rd_check_parity),
        .cam_b_wr_line_start  (b_wr_line_start),
        .cam_b_wr_line        (b_wr_line),
        .cam_b_wr_parity      (b_wr_parity),
        .cam_b_wr_frame       (b_wr_frame),
        .cam_b_wr_pix_valid   (b_wr_pix_valid),
        .cam_b_wr_pix         (b_wr_pix),
        .cam_b_rd_req         (b_rd_req),
        .cam_b_rd_line        (b_rd_line),
        .cam_b_rd_parity      (b_rd_parity),
        .cam_b_rd_frame       (b_rd_frame),
        .cam_b_rd_check       (b_rd_check),
        .cam_b_rd_pix_valid   (b_rd_pix_valid),
        .cam_b_rd_pix         (b_rd_pix),
        .cam_b_rd_busy        (b_rd_busy),
        .cam_b_rd_check_error (b_rd_check_error),
        .cam_b_rd_check_parity (b_rd_check_parity),
        .sdram_a              (store_a),
        .sdram_ba             (store_ba),
        .sdram_cs_n           (store_cs_n),
        .sdram_ras_n          (store_ras_n),
        .sdram_cas_n          (store_cas_n),
        .sdram_we_n           (store_we_n),
        .sdram_cke            (store_cke),
        .sdram_dqm            (store_dqm),
        .sdram_dq_out         (sdram_dq_out),
        .sdram_dq_oe          (sdram_dq_oe),
        .sdram_dq_in          (store_dq_in),
        .test_done            (test_done),
        .test_pass            (test_pass),
        .test_dq_fail         (test_dq_fail),
        .test_dqm_fail        (test_dqm_fail),
        .test_address_fail    (test_address_fail),
        .test_bank_fail       (test_bank_fail)
    );

    // Interface test result toward the top band
    // The store sits at the bottom edge and the ports and the register
    // domain in the top band, so the result crosses the die in sys stages
    // of its own. Done takes one stage more than the word, so the reg side,
    // which samples the word while its copy of done is high, finds it
    // settled.
    reg        store_test_failed;
    reg [51:0] test_result_near, test_result_far;
    reg [2:0]  test_done_stages;

    always @(posedge clk_sys) begin
        store_test_failed <= test_done && !test_pass;
        test_result_near  <= {test_dq_fail, test_address_fail, test_dqm_fail, test_bank_fail, test_pass};
        test_result_far   <= test_result_near;
        test_done_stages  <= {test_done_stages[1:0], test_done};
    end

    assign store_test_done   = test_done_stages[2];
    assign store_test_result = test_result_far;

    // SDRAM pin registers and clock
    sdram_pins pins (
        .clk         (clk_sys),
        .clk_sdram   (clk_sdram),
        .a           (store_a),
        .ba          (store_ba),
        .cs_n        (store_cs_n),
        .ras_n       (store_ras_n),
        .cas_n       (store_cas_n),
        .we_n        (store_we_n),
        .cke         (store_cke),
        .dqm         (store_dqm),
        .dq_out      (sdram_dq_out),
        .dq_oe       (sdram_dq_oe),
        .dq_in       (store_dq_in),
        .sdram_clk   (sdram_clk),
        .sdram_a     (sdram_a),
        .sdram_ba    (sdram_ba),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_cke   (sdram_cke),
        .sdram_dqm   (sdram_dqm),
        .sdram_dq    (sdram_dq)
    );

    // ========================================================================
    // Camera paths
    // ========================================================================
    wire [35:0] a_flow_data,  b_flow_data;
    wire        a_flow_valid, b_flow_valid;
    wire        a_flow_ready, b_flow_ready;
    wire [31:0] a_steps,      b_steps;
    wire [3:0]  a_store_steps, b_store_steps;
    wire [12:0] a_link_state, b_link_state;

    // The link clocks carry the names that the clock constraints use
    /* verilator lint_off UNUSEDSIGNAL */
    wire        cam_a_clk_edge, cam_a_clk_word;
    wire        cam_b_clk_edge, cam_b_clk_word;
    /* verilator lint_on UNUSEDSIGNAL */

    camera_path #(
        .FRAME_LINES (FRAME_LINES),
        .LOCK_WORDS  (CAMERA_LOCK_WORDS)
    ) camera_a (
        .clk_pin        (cam_a_clk_p),
        .data_pin       (cam_a_data_p),
        .clk_reg        (clk_reg),
        .reg_rst        (reg_rst),
        .soft_reset     (soft_reset[0]),
        .bit_order      (link_control[0]),
        .clk_search     (clk_search),
        .search_rst     (search_rst),
        .clk_check      (clk_check),
        .check_rst      (check_rst),
        .sync_count     (sync_count_search),
        .check_reset    (check_reset_event),
        .threshold      (threshold_check),
        .fill_min       (fill_min_check),
        .wr_line_start  (a_wr_line_start),
        .wr_line        (a_wr_line),
        .wr_frame       (a_wr_frame),
        .wr_parity      (a_wr_parity),
        .wr_pix_valid   (a_wr_pix_valid),
        .wr_pix         (a_wr_pix),
        .rd_req         (a_rd_req),
        .rd_line        (a_rd_line),
        .rd_frame       (a_rd_frame),
        .rd_parity      (a_rd_parity),
        .rd_check       (a_rd_check),
        .rd_check_error (a_rd_check_error),
        .rd_check_parity (a_rd_check_parity),
        .rd_pix_valid   (a_rd_pix_valid),
        .rd_pix         (a_rd_pix),
        .rd_busy        (a_rd_busy),
        .flow_valid     (a_flow_valid),
        .flow_data      (a_flow_data),
        .flow_ready     (a_flow_ready),
        .edge_clock     (cam_a_clk_edge),
        .word_clock     (cam_a_clk_word),
        .pll_lock       (a_pll_lock),
        .event_steps    (a_steps),
        .store_steps    (a_store_steps),
        .link_state     (a_link_state)
    );

    camera_path #(
        .FRAME_LINES (FRAME_LINES),
        .LOCK_WORDS  (CAMERA_LOCK_WORDS)
    ) camera_b (
        .clk_pin        (cam_b_clk_p),
        .data_pin       (cam_b_data_p),
        .clk_reg        (clk_reg),
        .reg_rst        (reg_rst),
        .soft_reset     (soft_reset[1]),
        .bit_order      (link_control[1]),
        .clk_search     (clk_search),
        .search_rst     (search_rst),
        .clk_check      (clk_check),
        .check_rst      (check_rst),
        .sync_count     (sync_count_search),
        .check_reset    (check_reset_event),
        .threshold      (threshold_check),
        .fill_min       (fill_min_check),
        .wr_line_start  (b_wr_line_start),
        .wr_line        (b_wr_line),
        .wr_frame       (b_wr_frame),
        .wr_parity      (b_wr_parity),
        .wr_pix_valid   (b_wr_pix_valid),
        .wr_pix         (b_wr_pix),
        .rd_req         (b_rd_req),
        .rd_line        (b_rd_line),
        .rd_frame       (b_rd_frame),
        .rd_parity      (b_rd_parity),
        .rd_check       (b_rd_check),
        .rd_check_error (b_rd_check_error),
        .rd_check_parity (b_rd_check_parity),
        .rd_pix_valid   (b_rd_pix_valid),
        .rd_pix         (b_rd_pix),
        .rd_busy        (b_rd_busy),
        .flow_valid     (b_flow_valid),
        .flow_data      (b_flow_data),
        .flow_ready     (b_flow_ready),
        .edge_clock     (cam_b_clk_edge),
        .word_clock     (cam_b_clk_word),
        .pll_lock       (b_pll_lock),
        .event_steps    (b_steps),
        .store_steps    (b_store_steps),
        .link_state     (b_link_state)
    );

    assign camera_steps   = {b_steps, a_steps};
    assign store_steps    = {b_store_steps, a_store_steps};
    assign link_state_reg = {b_link_state, a_link_state};

    // ========================================================================
    // Ethernet ports
    // ========================================================================
    wire [11:0] a_network_steps, b_network_steps;
    wire [1:0] a_link_code = a_link_state[1:0];
    wire [1:0] b_link_code = b_link_state[1:0];

    ethernet_port port_a (
        .check_clk         (clk_check),
        .check_rst         (port_a_check_rst),
        .in_valid          (a_flow_valid),
        .in_data           (a_flow_data),
        .in_ready          (a_flow_ready),
        .clk               (clk_sys),
        .clk_shifted       (clk_rgmii_tx),
        .rst               (port_a_rst),
        .store_test_failed (store_test_failed),
        .reg_clk           (clk_reg),
        .reg_rst           (port_a_reg_rst),
        .local_mac         (mac_address[47:0]),
        .local_ip          (ip_address[31:0]),
        .dest_mac          (dest_mac_address[47:0]),
        .dest_ip           (dest_ip_address[31:0]),
        .udp_ports         (udp_ports[31:0]),
        .link_state        (a_link_code),
        .request           (request[0]),
        .request_write     (request_write[0]),
        .request_address   (request_address[15:0]),
        .request_data      (request_data[31:0]),
        .response          (response[0]),
        .response_data     (response_data),
        .response_status   (response_status),
        .rgmii_rxc         (eth_a_rxc),
        .rgmii_rxd         (eth_a_rxd),
        .rgmii_rx_ctl      (eth_a_rx_ctl),
        .rgmii_txc         (eth_a_txc),
        .rgmii_txd         (eth_a_txd),
        .rgmii_tx_ctl      (eth_a_tx_ctl),
        .event_steps       (a_network_steps),
        .frame_aborted     (),
        .framing_error     ()
    );

    ethernet_port port_b (
        .check_clk         (clk_check),
        .check_rst         (port_b_check_rst),
        .in_valid          (b_flow_valid),
        .in_data           (b_flow_data),
        .in_ready          (b_flow_ready),
        .clk               (clk_sys),
        .clk_shifted       (clk_rgmii_tx),
        .rst               (port_b_rst),
        .store_test_failed (store_test_failed),
        .reg_clk           (clk_reg),
        .reg_rst           (port_b_reg_rst),
        .local_mac         (mac_address[95:48]),
        .local_ip          (ip_address[63:32]),
        .dest_mac          (dest_mac_address[95:48]),
        .dest_ip           (dest_ip_address[63:32]),
        .udp_ports         (udp_ports[63:32]),
        .link_state        (b_link_code),
        .request           (request[1]),
        .request_write     (request_write[1]),
        .request_address   (request_address[31:16]),
        .request_data      (request_data[63:32]),
        .response          (response[1]),
        .response_data     (response_data),
        .response_status   (response_status),
        .rgmii_rxc         (eth_b_rxc),
        .rgmii_rxd         (eth_b_rxd),
        .rgmii_rx_ctl      (eth_b_rx_ctl),
        .rgmii_txc         (eth_b_txc),
        .rgmii_txd         (eth_b_txd),
        .rgmii_tx_ctl      (eth_b_tx_ctl),
        .event_steps       (b_network_steps),
        .frame_aborted     (),
        .framing_error     ()
    );

    assign network_steps = {b_network_steps, a_network_steps};

    // ========================================================================
    // Status LED
    // ========================================================================
    // Lit while the sys and core PLLs are locked and both links are up
    assign led = sys_pll_lock && core_pll_lock && a_link_state[1:0] == 2'd0 && b_link_state[1:0] == 2'd0;

endmodule

`default_nettype wire
