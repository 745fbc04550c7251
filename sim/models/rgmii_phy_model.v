// ============================================================================
// rgmii_phy_model.v : PHY side of an RGMII port with frame checks
// ============================================================================
`timescale 1ps/1fs

module rgmii_phy_model #(
    parameter        NAME          = "A",
    parameter        DATAGRAM_FILE = "",
    parameter real   RX_PPM        = 0.0,                 // receive clock offset
    parameter [47:0] HOST_MAC      = 48'h02_00_00_00_00_64,
    parameter [31:0] HOST_IP       = 32'hC0A80164,        // 192.168.1.100
    parameter [15:0] HOST_PORT     = 16'd50100,
    parameter [47:0] UNIT_MAC      = 48'h02_52_46_00_00_00,
    parameter [31:0] UNIT_IP       = 32'hC0A8010A,
    parameter real   REPLY_WAIT_US = 200.0,
    parameter real   TX_SETUP      = 1000.0,              // at the PHY pins, ps
    parameter real   TX_HOLD       = 1000.0,              // at the PHY pins, ps
    parameter real   TX_SKEW       = 500.0                // data against txc on the way, assumed, ps
) (
    input  wire       txc,
    input  wire [3:0] txd,
    input  wire       tx_ctl,
    output reg        rxc,
    output reg  [3:0] rxd,
    output reg        rx_ctl
);

    localparam MAX_BYTES = 2048;

    // ------------------------------------------------------------------------
    // Expected addresses of the unit's datagrams, changed by the testbench
    // ------------------------------------------------------------------------
    reg [47:0] unit_mac;
    reg [31:0] unit_ip;
    reg [47:0] flow_dest_mac;
    reg [31:0] flow_dest_ip;
    reg [15:0] flow_source_port;
    reg [15:0] flow_dest_port;
    reg [15:0] expected_id;
    reg        id_known;

    initial begin
        unit_mac         = UNIT_MAC;
        unit_ip          = UNIT_IP;
        flow_dest_mac    = 48'hFFFF_FFFF_FFFF;
        flow_dest_ip     = 32'hFFFF_FFFF;
        flow_source_port = 16'd50000;
        flow_dest_port   = 16'd50001;
        expected_id      = 16'd0;
        id_known         = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    integer frames_received;
    integer datagrams;
    integer flow_datagrams;
    integer replies;
    integer fcs_errors;
    integer preamble_errors;
    integer length_errors;
    integer ip_errors;
    integer udp_errors;
    integer header_errors;
    integer id_errors;
    integer gap_errors;
    integer code_errors;
    integer frames_sent;
    integer file;

    initial begin
        frames_received = 0;
        datagrams       = 0;
        flow_datagrams  = 0;
        replies         = 0;
        fcs_errors      = 0;
        preamble_errors = 0;
        length_errors   = 0;
        ip_errors       = 0;
        udp_errors      = 0;
        header_errors   = 0;
        id_errors       = 0;
        gap_errors      = 0;
        code_errors     = 0;
        frames_sent     = 0;
        file            = 0;
        if (DATAGRAM_FILE != "") begin
            file = $fopen(DATAGRAM_FILE, "w");
            if (file == 0)
                $display("MODEL ERROR: %m cannot open %0s", DATAGRAM_FILE);
        end
    end

    function integer errors_total;
        input dummy;
        begin
            errors_total = fcs_errors + preamble_errors + length_errors + ip_errors + udp_errors
                         + header_errors + id_errors + gap_errors + code_errors;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Ethernet CRC-32, reflected
    // ------------------------------------------------------------------------
    function [31:0] crc32_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer b;
        begin
            crc32_byte = crc ^ {24'd0, data};
            for (b = 0; b < 8; b = b + 1)
                crc32_byte = crc32_byte[0] ? ((crc32_byte >> 1) ^ 32'hEDB88320) : (crc32_byte >> 1);
        end
    endfunction

    // ========================================================================
    // Transmit setup and hold at the PHY pins
    // ========================================================================
    // txc and the data leave the unit through the same ODDRX1F and buffer and
    // run beside each other to the PHY, so their common delay cancels. The
    // skew between them can move the data either way, so it is added to both
    // limits, and the times are measured at the unit's pins.
    localparam real TX_SETUP_NEEDED = TX_SETUP + TX_SKEW;
    localparam real TX_HOLD_NEEDED  = TX_HOLD + TX_SKEW;
    localparam      TIMING_SHOWN    = 4;

    integer tx_setup_errors;
    integer tx_hold_errors;
    integer txc_edges;
    real    txc_edge_time;
    real    tx_change_time;
    reg     txc_level;

    initial begin
        tx_setup_errors = 0;
        tx_hold_errors  = 0;
        txc_edges       = 0;
        txc_edge_time   = -1.0e9;
        tx_change_time  = -1.0e9;
        txc_level       = 1'bx;
    end

    function integer tx_timing_errors;
        input dummy;
        begin
            tx_timing_errors = tx_setup_errors + tx_hold_errors;
        end
    endfunction

    task timing_error;
        input [8*5-1:0] limit;
        input integer   count;
        input real      seen;
        input real      needed;
        begin
            if (count <= TIMING_SHOWN)
                $display("MODEL ERROR: %m port %0s transmit %0s %0.3f ns at the unit's pins, %0.3f ns needed",
                         NAME, limit, seen / 1000.0, needed / 1000.0);
        end
    endtask

    // Only a change between 0 and 1 is a clock edge
    always @(txc) begin
        if ((txc === 1'b1 && txc_level === 1'b0) || (txc === 1'b0 && txc_level === 1'b1)) begin
            txc_edges = txc_edges + 1;
            if ($realtime - tx_change_time < TX_SETUP_NEEDED) begin
                tx_setup_errors = tx_setup_errors + 1;
                timing_error("setup", tx_setup_errors, $realtime - tx_change_time, TX_SETUP_NEEDED);
            end
            txc_edge_time = $realtime;
        end
        txc_level = txc;
    end

    always @(txd or tx_ctl) begin
        if ($realtime - txc_edge_time < TX_HOLD_NEEDED) begin
            tx_hold_errors = tx_hold_errors + 1;
            timing_error("hold", tx_hold_errors, $realtime - txc_edge_time, TX_HOLD_NEEDED);
        end
        tx_change_time = $realtime;
    end

    // ========================================================================
    // Receive: the unit's transmit
    // ========================================================================
    reg [7:0] rx_bytes [0:MAX_BYTES-1];
    integer   rx_count;
    reg [3:0] low_nibble;
    reg       enable_rise;
    reg       in_frame;
    real      frame_end_time;

    initial begin
        rx_count       = 0;
        in_frame       = 1'b0;
        enable_rise    = 1'b0;
        frame_end_time = -1.0e9;
    end

    always @(posedge txc) begin
        low_nibble  = txd;
        enable_rise = tx_ctl;
        if (tx_ctl && !in_frame) begin
            in_frame = 1'b1;
            rx_count = 0;
            if ($realtime - frame_end_time < 96000.0) begin
                gap_errors = gap_errors + 1;
                $display("MODEL ERROR: %m port %0s inter-frame gap %0.3f ns", NAME,
                         ($realtime - frame_end_time) / 1000.0);
            end
        end else if (!tx_ctl && in_frame) begin
            in_frame       = 1'b0;
            frame_end_time = $realtime;
            check_frame;
        end
    end

    always @(negedge txc) begin
        if (in_frame) begin
            if (tx_ctl != enable_rise) begin
                code_errors = code_errors + 1;
                $display("MODEL ERROR: %m port %0s transmit error signalled", NAME);
            end
            if (rx_count < MAX_BYTES)
                rx_bytes[rx_count] = {txd, low_nibble};
            rx_count = rx_count + 1;
        end
    end

    // Frame checks and hand-over
    integer    n;
    integer    start;
    integer    length;
    reg [31:0] crc;
    reg [31:0] fcs;
    reg [31:0] sum;
    reg [15:0] total_length;
    reg [15:0] udp_length;
    reg [15:0] ether_type;
    reg [15:0] ip_id;
    reg [15:0] source_port;
    reg [15:0] dest_port;
    reg [47:0] dest_mac;
    reg [47:0] source_mac;
    reg [31:0] source_ip;
    reg [31:0] dest_ip;
    reg [15:0] magic;
    reg        frame_ok;

    // Last reply, read by the access tasks
    reg [15:0] reply_sequence;
    reg [7:0]  reply_op;
    reg [7:0]  reply_status;
    reg [15:0] reply_address;
    reg [31:0] reply_data;

    function [7:0] payload_byte;
        input integer index;
        begin
            payload_byte = rx_bytes[start + 42 + index];
        end
    endfunction

    task header_error;
        input [8*40-1:0] what;
        begin
            header_errors = header_errors + 1;
            $display("MODEL ERROR: %m port %0s datagram field %0s", NAME, what);
        end
    endtask

    task check_frame;
        begin
            frame_ok = 1'b1;
            frames_received = frames_received + 1;

            // Preamble and start delimiter
            start = 8;
            for (n = 0; n < 7; n = n + 1)
                if (rx_bytes[n] != 8'h55)
                    frame_ok = 1'b0;
            if (rx_bytes[7] != 8'hD5)
                frame_ok = 1'b0;
            if (!frame_ok) begin
                preamble_errors = preamble_errors + 1;
                $display("MODEL ERROR: %m port %0s bad preamble or start delimiter", NAME);
            end

            // Length and FCS
            length = rx_count - start;
            if (frame_ok && (length < 64 || length > 1522 || rx_count > MAX_BYTES)) begin
                frame_ok      = 1'b0;
                length_errors = length_errors + 1;
                $display("MODEL ERROR: %m port %0s frame length %0d", NAME, length);
            end
            if (frame_ok) begin
                crc = 32'hFFFF_FFFF;
                for (n = 0; n < length - 4; n = n + 1)
                    crc = crc32_byte(crc, rx_bytes[start + n]);
                crc = ~crc;
                fcs = {rx_bytes[start + length - 1], rx_bytes[start + length - 2],
                       rx_bytes[start + length - 3], rx_bytes[start + length - 4]};
                if (crc != fcs) begin
                    frame_ok   = 1'b0;
                    fcs_errors = fcs_errors + 1;
                    $display("MODEL ERROR: %m port %0s FCS %h, computed %h", NAME, fcs, crc);
                end
            end

            // IPv4 header
            if (frame_ok) begin
                dest_mac     = {rx_bytes[start], rx_bytes[start+1], rx_bytes[start+2],
                                rx_bytes[start+3], rx_bytes[start+4], rx_bytes[start+5]};
                source_mac   = {rx_bytes[start+6], rx_bytes[start+7], rx_bytes[start+8],
                                rx_bytes[start+9], rx_bytes[start+10], rx_bytes[start+11]};
                ether_type   = {rx_bytes[start+12], rx_bytes[start+13]};
                total_length = {rx_bytes[start+16], rx_bytes[start+17]};
                ip_id        = {rx_bytes[start+18], rx_bytes[start+19]};
                source_ip    = {rx_bytes[start+26], rx_bytes[start+27], rx_bytes[start+28], rx_bytes[start+29]};
                dest_ip      = {rx_bytes[start+30], rx_bytes[start+31], rx_bytes[start+32], rx_bytes[start+33]};
                sum = 32'd0;
                for (n = 0; n < 20; n = n + 2)
                    sum = sum + {rx_bytes[start+14+n], rx_bytes[start+15+n]};
                sum = (sum & 32'hFFFF) + (sum >> 16);
                sum = (sum & 32'hFFFF) + (sum >> 16);
                if (ether_type != 16'h0800 || rx_bytes[start+14] != 8'h45 || rx_bytes[start+15] != 8'h00
                        || {rx_bytes[start+20], rx_bytes[start+21]} != 16'h4000
                        || rx_bytes[start+22] != 8'd64 || rx_bytes[start+23] != 8'd17
                        || sum[15:0] != 16'hFFFF
                        || total_length < 28 || 14 + total_length + 4 > length
                        || (14 + total_length + 4 != length && length != 64)) begin
                    frame_ok  = 1'b0;
                    ip_errors = ip_errors + 1;
                    $display("MODEL ERROR: %m port %0s IPv4 header (type %h, length %0d, sum %h)",
                             NAME, ether_type, total_length, sum[15:0]);
                end
            end

            // UDP header
            if (frame_ok) begin
                source_port = {rx_bytes[start+34], rx_bytes[start+35]};
                dest_port   = {rx_bytes[start+36], rx_bytes[start+37]};
                udp_length  = {rx_bytes[start+38], rx_bytes[start+39]};
                if (udp_length != total_length - 20 || {rx_bytes[start+40], rx_bytes[start+41]} != 16'd0) begin
                    frame_ok   = 1'b0;
                    udp_errors = udp_errors + 1;
                    $display("MODEL ERROR: %m port %0s UDP length %0d or checksum", NAME, udp_length);
                end
            end

            // Addresses and identification
            if (frame_ok) begin
                datagrams = datagrams + 1;
                magic     = {payload_byte(0), payload_byte(1)};
                if (source_mac != unit_mac)
                    header_error("source MAC");
                if (source_ip != unit_ip)
                    header_error("source IP");
                if (id_known && ip_id != expected_id) begin
                    id_errors = id_errors + 1;
                    $display("MODEL ERROR: %m port %0s identification %0d, expected %0d",
                             NAME, ip_id, expected_id);
                end
                expected_id = ip_id + 16'd1;
                id_known    = 1'b1;
                if (magic == 16'h5243) begin
                    if (dest_mac != HOST_MAC || dest_ip != HOST_IP || dest_port != HOST_PORT
                            || source_port != 16'd50002)
                        header_error("reply addresses");
                    reply_sequence = {payload_byte(2), payload_byte(3)};
                    reply_op       = payload_byte(4);
                    reply_status   = payload_byte(5);
                    reply_address  = {payload_byte(6), payload_byte(7)};
                    reply_data     = {payload_byte(8), payload_byte(9), payload_byte(10), payload_byte(11)};
                    replies        = replies + 1;
                end else begin
                    if (dest_mac != flow_dest_mac || dest_ip != flow_dest_ip
                            || source_port != flow_source_port || dest_port != flow_dest_port)
                        header_error("flow addresses");
                    flow_datagrams = flow_datagrams + 1;
                end
                if (file != 0) begin
                    $fwrite(file, "%0d %0d ", $time / 1000, dest_port);
                    for (n = 0; n < udp_length - 8; n = n + 1)
                        $fwrite(file, "%02x", payload_byte(n));
                    $fwrite(file, "\n");
                    $fflush(file);
                end
            end
        end
    endtask

    // ========================================================================
    // Transmit: frames to the unit, data centred on rxc
    // ========================================================================
    reg [7:0] tx_bytes [0:MAX_BYTES-1];
    integer   tx_length;
    reg       tx_request;
    reg       tx_busy;
    integer   tx_index;
    integer   idle_cycles;
    localparam real HALF_PERIOD = 4000.0 / (1.0 + RX_PPM * 1.0e-6);
    reg [7:0] tx_byte;
    reg       tx_enable;

    initial begin
        rxc         = 1'b0;
        rxd         = 4'd0;
        rx_ctl      = 1'b0;
        tx_length   = 0;
        tx_request  = 1'b0;
        tx_busy     = 1'b0;
        tx_index    = 0;
        idle_cycles = 12;
    end

    always begin
        tx_enable = 1'b0;
        tx_byte   = 8'd0;
        if (tx_busy) begin
            tx_enable = 1'b1;
            tx_byte   = tx_bytes[tx_index];
            tx_index  = tx_index + 1;
            if (tx_index == tx_length) begin
                tx_busy     = 1'b0;
                idle_cycles = 0;
            end
        end else if (tx_request && idle_cycles >= 12) begin
            tx_request = 1'b0;
            tx_busy    = 1'b1;
            tx_enable  = 1'b1;
            tx_byte    = tx_bytes[0];
            tx_index   = 1;
        end else begin
            idle_cycles = idle_cycles + 1;
        end

        rxd    = tx_byte[3:0];
        rx_ctl = tx_enable;
        #(HALF_PERIOD / 2.0);
        rxc    = 1'b1;
        #(HALF_PERIOD / 2.0);
        rxd    = tx_byte[7:4];
        rx_ctl = tx_enable;
        #(HALF_PERIOD / 2.0);
        rxc    = 1'b0;
        #(HALF_PERIOD / 2.0);
    end

    // Frame builder
    reg [15:0] sequence_number;
    reg [15:0] command_id;
    integer    fill;

    initial begin
        sequence_number = 16'd0;
        command_id      = 16'd0;
    end

    task put;
        input [7:0] value;
        begin
            tx_bytes[fill] = value;
            fill = fill + 1;
        end
    endtask

    task put16;
        input [15:0] value;
        begin
            put(value[15:8]);
            put(value[7:0]);
        end
    endtask

    task put32;
        input [31:0] value;
        begin
            put16(value[31:16]);
            put16(value[15:0]);
        end
    endtask

    // Builds and sends one command frame; corrupt 1 spoils its FCS
    task send_command;
        input [15:0] sequence_value;
        input [7:0]  op;
        input [15:0] address;
        input [31:0] data;
        input        corrupt;
        reg   [31:0] frame_crc;
        reg   [31:0] header_sum;
        integer      m;
        begin
            wait (!tx_request && !tx_busy);
            fill = 0;
            for (m = 0; m < 7; m = m + 1)
                put(8'h55);
            put(8'hD5);

            put16(unit_mac[47:32]);  put32(unit_mac[31:0]);
            put16(HOST_MAC[47:32]);  put32(HOST_MAC[31:0]);
            put16(16'h0800);

            // IPv4 with its checksum
            header_sum = 32'h4500 + 32'd40 + command_id + 32'h4000 + 32'h4011
                       + HOST_IP[31:16] + HOST_IP[15:0] + unit_ip[31:16] + unit_ip[15:0];
            header_sum = (header_sum & 32'hFFFF) + (header_sum >> 16);
            header_sum = (header_sum & 32'hFFFF) + (header_sum >> 16);
            put16(16'h4500);  put16(16'd40);  put16(command_id);  put16(16'h4000);
            put16(16'h4011);  put16(~header_sum[15:0]);
            put32(HOST_IP);   put32(unit_ip);
            command_id = command_id + 16'd1;

            // UDP and command
            put16(HOST_PORT);  put16(16'd50002);  put16(16'd20);  put16(16'd0);
            put16(16'h5243);   put16(sequence_value);  put(op);  put(8'd0);
            put16(address);    put32(data);

            // Padding to 60 bytes and FCS
            while (fill < 8 + 60)
                put(8'd0);
            frame_crc = 32'hFFFF_FFFF;
            for (m = 8; m < fill; m = m + 1)
                frame_crc = crc32_byte(frame_crc, tx_bytes[m]);
            frame_crc = ~frame_crc;
            if (corrupt)
                frame_crc = frame_crc ^ 32'h0000_0100;
            put(frame_crc[7:0]);  put(frame_crc[15:8]);  put(frame_crc[23:16]);  put(frame_crc[31:24]);

            tx_length   = fill;
            tx_request  = 1'b1;
            frames_sent = frames_sent + 1;
            wait (!tx_request && !tx_busy);
        end
    endtask

    // Register access with its reply. status 8'hFF: no reply in time.
    task access;
        input  [7:0]  op;
        input  [15:0] address;
        input  [31:0] data;
        output [31:0] result;
        output [7:0]  status;
        integer       replies_before;
        real          deadline;
        begin
            sequence_number = sequence_number + 16'd1;
            replies_before  = replies;
            send_command(sequence_number, op, address, data, 1'b0);
            deadline = $realtime + REPLY_WAIT_US * 1.0e6;
            while (replies == replies_before && $realtime < deadline)
                #(100000.0);
            if (replies == replies_before) begin
                status = 8'hFF;
                result = 32'd0;
            end else if (reply_sequence != sequence_number || reply_op != (op | 8'h80)
                         || reply_address != address) begin
                header_error("reply does not match its command");
                status = 8'hFE;
                result = reply_data;
            end else begin
                status = reply_status;
                result = reply_data;
            end
        end
    endtask

endmodule
