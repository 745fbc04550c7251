// ============================================================================
// tb_ethernet_port.v : flow datagrams and register commands over RGMII
// ============================================================================
`timescale 1ns / 1ps

module tb_ethernet_port;

    `include "tb_check.vh"

    // ------------------------------------------------------------------------
    // Clocks: check 75 MHz, sys 125 MHz with a 90 degree copy, PHY 125 MHz,
    // reg 50 MHz
    // ------------------------------------------------------------------------
    reg check_clk = 1'b0;
    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    reg clk_shifted = 1'b0;
    reg rgmii_rxc = 1'b0;
    reg rxc_running = 1'b1;

    always #6.667 check_clk = ~check_clk;
    always #4 clk = ~clk;
    always #10 reg_clk = ~reg_clk;
    always @(clk) clk_shifted <= #2 clk;
    initial begin
        #1.3;
        forever #4.0002 if (rxc_running) rgmii_rxc = ~rgmii_rxc;
    end

    reg check_rst = 1'b1;
    reg rst = 1'b1;
    reg reg_reset_request = 1'b0;
    wire reg_rst = rst || reg_reset_request;

    // ------------------------------------------------------------------------
    // Device under test, with the register bank behind its command port
    // ------------------------------------------------------------------------
    reg         in_valid = 1'b0;
    reg  [35:0] in_data = 36'd0;
    wire        in_ready;
    reg  [3:0]  rgmii_rxd = 4'd0;
    reg         rgmii_rx_ctl = 1'b0;
    wire        rgmii_txc;
    wire [3:0]  rgmii_txd;
    wire        rgmii_tx_ctl;
    wire [11:0] event_steps;
    wire        frame_aborted;
    wire        framing_error;

    wire        request;
    wire        request_write;
    wire [15:0] request_address;
    wire [31:0] request_data;
    wire [1:0]  response;
    wire [31:0] response_data;
    wire [1:0]  response_status;

    wire [95:0] mac_address;
    wire [63:0] ip_address;
    wire [95:0] dest_mac_address;
    wire [63:0] dest_ip_address;
    wire [63:0] udp_ports;
    wire [1:0]  link_state = 2'd2;
    reg         store_test_failed = 1'b0;

    ethernet_port dut (
        .check_clk         (check_clk),
        .check_rst         (check_rst),
        .in_valid          (in_valid),
        .in_data           (in_data),
        .in_ready          (in_ready),
        .clk               (clk),
        .clk_shifted       (clk_shifted),
        .rst               (rst),
        .store_test_failed (store_test_failed),
        .reg_clk           (reg_clk),
        .reg_rst           (reg_rst),
        .local_mac         (mac_address[47:0]),
        .local_ip          (ip_address[31:0]),
        .dest_mac          (dest_mac_address[47:0]),
        .dest_ip           (dest_ip_address[31:0]),
        .udp_ports         (udp_ports[31:0]),
        .link_state        (link_state),
        .request           (request),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_data      (request_data),
        .response          (response[0]),
        .response_data     (response_data),
        .response_status   (response_status),
        .rgmii_rxc         (rgmii_rxc),
        .rgmii_rxd         (rgmii_rxd),
        .rgmii_rx_ctl      (rgmii_rx_ctl),
        .rgmii_txc         (rgmii_txc),
        .rgmii_txd         (rgmii_txd),
        .rgmii_tx_ctl      (rgmii_tx_ctl),
        .event_steps       (event_steps),
        .frame_aborted     (frame_aborted),
        .framing_error     (framing_error)
    );

    // The bank counts per port {rx error, rx frame, tx datagram} from bit 2 down
    register_bank bank (
        .clk               (reg_clk),
        .rst               (reg_rst),
        .request           ({1'b0, request}),
        .request_write     ({1'b0, request_write}),
        .request_address   ({16'd0, request_address}),
        .request_data      ({32'd0, request_data}),
        .response          (response),
        .response_data     (response_data),
        .response_status   (response_status),
        .soft_reset        (),
        .sync_period       (),
        .threshold         (),
        .fill_min          (),
        .pll_locks         (4'hF),
        .link_state        (26'd0),
        .camera_steps      (64'd0),
        .store_steps       (8'd0),
        .store_test_done   (1'b0),
        .store_test_result (52'd0),
        .i2c_command       (),
        .i2c_start         (),
        .i2c_status        (32'd0),
        .mac_address       (mac_address),
        .ip_address        (ip_address),
        .dest_mac_address  (dest_mac_address),
        .dest_ip_address   (dest_ip_address),
        .udp_ports         (udp_ports),
        .phy_reset         (),
        .mdio_command      (),
        .mdio_start        (),
        .mdio_status       (64'd0),
        .network_steps     ({12'd0, event_steps})
    );

    // ------------------------------------------------------------------------
    // CRC-32 of Ethernet, reflected, byte at a time
    // ------------------------------------------------------------------------
    function automatic [31:0] crc_byte(input [31:0] crc, input [7:0] data);
        integer bit_index;
        begin
            crc_byte = crc;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                crc_byte = (crc_byte >> 1) ^ ((crc_byte[0] ^ data[bit_index]) ? 32'hEDB88320 : 32'h0);
        end
    endfunction

    // ------------------------------------------------------------------------
    // RGMII transmit capture: low nibble at the rising edge of TXC
    // ------------------------------------------------------------------------
    localparam FRAMES = 64;
    localparam BYTES  = 1600;

    reg [7:0] frame_byte [0:FRAMES*BYTES-1];
    integer   frame_length [0:FRAMES-1];
    integer   frames_captured = 0;
    integer   capture_length = 0;
    reg       capturing = 1'b0;
    reg [3:0] low_nibble;
    reg       control_rise = 1'b0;
    integer   control_errors = 0;

    always @(posedge rgmii_txc) begin
        low_nibble   = rgmii_txd;
        control_rise = rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        if (control_rise !== rgmii_tx_ctl)
            control_errors = control_errors + 1;
        if (control_rise === 1'b1) begin
            capturing = 1'b1;
            if (capture_length < BYTES)
                frame_byte[(frames_captured % FRAMES) * BYTES + capture_length] = {rgmii_txd, low_nibble};
            capture_length = capture_length + 1;
        end else if (capturing) begin
            frame_length[frames_captured % FRAMES] = capture_length;
            check_identification(frames_captured);
            frames_captured = frames_captured + 1;
            capture_length = 0;
            capturing = 1'b0;
        end
    end

    // Framer pop terms against their decoded form
    integer pop_mismatches = 0;
    wire    framer_entry_decoded = dut.framer.state == 3'd0 && !dut.framer.fifo_was_reset;
    wire    framer_pop_decoded   = (framer_entry_decoded && !dut.framer.reset_cut
                                    && !(dut.framer.head_kind == 2'd2 && dut.framer.frame_open))
                                || (dut.framer.state == 3'd4 && dut.framer.in_vectors
                                    && dut.framer.payload_take && dut.framer.payload_index[0]);

    always @(posedge clk) begin
        if (!rst && (dut.framer.start_blocked !== (framer_entry_decoded && dut.framer.frame_open)
                     || (dut.framer.pop && !dut.framer.head_empty) !== (framer_pop_decoded && !dut.framer.head_empty))) begin
            pop_mismatches = pop_mismatches + 1;
            if (pop_mismatches <= 3)
                $display("  framer pop term differs from its decoded form at %0t", $time);
        end
    end

    function automatic [7:0] byte_of(input integer frame, input integer offset);
        byte_of = frame_byte[(frame % FRAMES) * BYTES + offset];
    endfunction

    // IPv4 identification counts every datagram of the port from 0 after reset
    reg [15:0] next_identification = 16'd0;

    task automatic check_identification(input integer frame);
        reg [15:0] identification;
        begin
            identification = {byte_of(frame, 26), byte_of(frame, 27)};
            check(identification == next_identification,
                  $sformatf("datagram %0d: identification %0d, expected %0d", frame, identification, next_identification));
            next_identification = identification + 1'b1;
        end
    endtask

    // Wait for a number of frames, at most a time
    task automatic wait_frames(input integer count, input real limit_us);
        realtime began;
        begin
            began = $realtime;
            while (frames_captured < count && $realtime - began < limit_us * 1000.0)
                #100;
            check(frames_captured >= count,
                  $sformatf("%0d frames after %0.0f us, expected %0d", frames_captured, limit_us, count));
        end
    endtask

    // ------------------------------------------------------------------------
    // Frame checks up to the UDP payload
    // ------------------------------------------------------------------------
    task automatic check_frame(input integer frame, input [47:0] dest_mac, input [47:0] source_mac,
                               input [31:0] source_ip, input [31:0] dest_ip, input [15:0] source_port,
                               input [15:0] dest_port, input integer payload_length, input string what);
        integer index;
        integer length;
        integer body;
        reg [31:0] crc;
        reg [31:0] fcs;
        reg [31:0] sum;
        begin
            length = frame_length[frame % FRAMES];
            body   = 42 + payload_length;
            if (body < 60) body = 60;
            check(length == 8 + body + 4, $sformatf("%s: %0d bytes on the wire, expected %0d", what, length, 8 + body + 4));

            // preamble and start delimiter
            for (index = 0; index < 7; index = index + 1)
                check(byte_of(frame, index) == 8'h55, $sformatf("%s: preamble byte %0d is %h", what, index, byte_of(frame, index)));
            check(byte_of(frame, 7) == 8'hD5, $sformatf("%s: start delimiter %h", what, byte_of(frame, 7)));

            // FCS over everything after the delimiter
            crc = 32'hFFFFFFFF;
            for (index = 8; index < length - 4; index = index + 1)
                crc = crc_byte(crc, byte_of(frame, index));
            fcs = {byte_of(frame, length - 1), byte_of(frame, length - 2), byte_of(frame, length - 3), byte_of(frame, length - 4)};
            check(fcs == ~crc, $sformatf("%s: FCS %h, expected %h", what, fcs, ~crc));

            // Ethernet header
            for (index = 0; index < 6; index = index + 1) begin
                check(byte_of(frame, 8 + index) == dest_mac[47 - 8 * index -: 8], $sformatf("%s: destination MAC byte %0d", what, index));
                check(byte_of(frame, 14 + index) == source_mac[47 - 8 * index -: 8], $sformatf("%s: source MAC byte %0d", what, index));
            end
            check(byte_of(frame, 20) == 8'h08 && byte_of(frame, 21) == 8'h00, $sformatf("%s: EtherType", what));

            // IPv4 header
            check(byte_of(frame, 22) == 8'h45 && byte_of(frame, 23) == 8'h00, $sformatf("%s: version, length, DSCP", what));
            check({byte_of(frame, 24), byte_of(frame, 25)} == 20 + 8 + payload_length,
                  $sformatf("%s: IPv4 total length %0d", what, {byte_of(frame, 24), byte_of(frame, 25)}));
            check(byte_of(frame, 28) == 8'h40 && byte_of(frame, 29) == 8'h00, $sformatf("%s: DF flag", what));
            check(byte_of(frame, 30) == 8'd64 && byte_of(frame, 31) == 8'd17, $sformatf("%s: TTL and protocol", what));
            sum = 0;
            for (index = 0; index < 20; index = index + 2)
                sum = sum + {byte_of(frame, 22 + index), byte_of(frame, 23 + index)};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            check(sum == 32'hFFFF, $sformatf("%s: IPv4 header checksum does not verify (sum %h)", what, sum));
            check({byte_of(frame, 34), byte_of(frame, 35), byte_of(frame, 36), byte_of(frame, 37)} == source_ip,
                  $sformatf("%s: source IP", what));
            check({byte_of(frame, 38), byte_of(frame, 39), byte_of(frame, 40), byte_of(frame, 41)} == dest_ip,
                  $sformatf("%s: destination IP", what));

            // UDP header
            check({byte_of(frame, 42), byte_of(frame, 43)} == source_port,
                  $sformatf("%s: UDP source port %0d", what, {byte_of(frame, 42), byte_of(frame, 43)}));
            check({byte_of(frame, 44), byte_of(frame, 45)} == dest_port,
                  $sformatf("%s: UDP destination port %0d", what, {byte_of(frame, 44), byte_of(frame, 45)}));
            check({byte_of(frame, 46), byte_of(frame, 47)} == 8 + payload_length, $sformatf("%s: UDP length", what));
            check({byte_of(frame, 48), byte_of(frame, 49)} == 16'h0000, $sformatf("%s: UDP checksum not 0", what));

            // padding is zero
            for (index = 8 + 42 + payload_length; index < length - 4; index = index + 1)
                check(byte_of(frame, index) == 8'h00, $sformatf("%s: pad byte %0d is %h", what, index, byte_of(frame, index)));
        end
    endtask

    function automatic [7:0] payload_of(input integer frame, input integer offset);
        payload_of = byte_of(frame, 50 + offset);
    endfunction

    // ------------------------------------------------------------------------
    // Checker stream into the framer
    // ------------------------------------------------------------------------
    task automatic push(input [35:0] entry);
        begin
            @(posedge check_clk);
            #1;
            in_valid = 1'b1;
            in_data  = entry;
            @(posedge check_clk);
            while (!in_ready)
                @(posedge check_clk);
            #1 in_valid = 1'b0;
        end
    endtask

    // streaming version: one entry per cycle while in_ready
    task automatic push_row(input [15:0] row, input bit pad);
        integer column;
        begin
            push({2'd1, 23'd0, pad, row[9:0]});
            for (column = 0; column < 1280; column = column + 1)
                push({2'd0, 18'd0, pad ? 16'h0000 : vector_word(column, row)});
        end
    endtask

    // A row whose record carries the store fault bit
    task automatic push_fault_row(input [15:0] row);
        integer column;
        begin
            push({2'd1, 22'd0, 1'b1, 1'b0, row[9:0]});
            for (column = 0; column < 1280; column = column + 1)
                push({2'd0, 18'd0, vector_word(column, row)});
        end
    endtask

    // The first words of a row, then a check-domain reset of 20 cycles
    task automatic push_partial_row(input [15:0] row, input integer words);
        integer column;
        begin
            push({2'd1, 23'd0, 1'b0, row[9:0]});
            for (column = 0; column < words; column = column + 1)
                push({2'd0, 18'd0, vector_word(column, row)});
        end
    endtask

    task automatic pulse_check_reset;
        begin
            @(posedge check_clk);
            #1 check_rst = 1'b1;
            repeat (20) @(posedge check_clk);
            #1 check_rst = 1'b0;
        end
    endtask

    // Words of every state but the reserved 3, which the reserved_state test
    // sends on its own. The first 37 * (row mod 11) words are invalid, so
    // rows differ in their counts.
    reg reserved_words = 1'b0;

    function automatic [15:0] vector_word(input integer column, input integer row);
        begin
            vector_word = (row * 16'h1357) ^ (column * 16'h0101) ^ 16'h2400;
            if (column < 37 * (row % 11))
                vector_word[10:9] = 2'd0;
            if (reserved_words)
                vector_word[10:9] = 2'd3;
            else if (vector_word[10:9] == 2'd3)
                vector_word[10] = 1'b0;
        end
    endfunction

    // Checked (1) and filled (2) words of a row as pushed
    function automatic integer row_valid(input integer row, input bit pad);
        integer column;
        reg [15:0] word;
        begin
            row_valid = 0;
            for (column = 0; column < 1280; column = column + 1) begin
                word = vector_word(column, row);
                if (!pad && (word[10:9] == 2'd1 || word[10:9] == 2'd2))
                    row_valid = row_valid + 1;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Flow payload checks
    // ------------------------------------------------------------------------
    localparam [47:0] LOCAL_MAC = 48'h0252_4600_0000;
    localparam [31:0] LOCAL_IP  = 32'hC0A8010A;

    task automatic check_row(input integer frame, input [15:0] frame_number, input [15:0] row,
                             input [15:0] first, input [7:0] flags, input bit pad,
                             input [47:0] dest_mac, input [31:0] dest_ip, input [15:0] dest_port);
        integer index;
        integer errors;
        reg [15:0] word;
        reg [7:0] header [0:15];
        string what;
        begin
            what = $sformatf("row %0d first %0d", row, first);
            check_frame(frame, dest_mac, LOCAL_MAC, LOCAL_IP, dest_ip, 16'd50000, dest_port, 1296, what);
            header[0] = 8'h52;  header[1] = 8'h46;  header[2] = 8'h03;  header[3] = 8'h01;
            header[4] = frame_number[15:8];  header[5] = frame_number[7:0];
            header[6] = row[15:8];  header[7] = row[7:0];
            header[8] = first[15:8];  header[9] = first[7:0];
            header[10] = 8'h02;  header[11] = 8'h80;  header[12] = flags;  header[13] = {6'd0, link_state};
            header[14] = 8'h00;  header[15] = 8'h00;
            for (index = 0; index < 16; index = index + 1)
                check(payload_of(frame, index) == header[index],
                      $sformatf("%s: payload byte %0d is %h, expected %h", what, index, payload_of(frame, index), header[index]));
            errors = 0;
            for (index = 0; index < 640; index = index + 1) begin
                word = pad ? 16'h0000 : vector_word(first + index, row);
                if ({payload_of(frame, 16 + 2 * index), payload_of(frame, 17 + 2 * index)} != word) begin
                    errors = errors + 1;
                    if (errors <= 3)
                        check(1'b0, $sformatf("%s: vector %0d is %h, expected %h", what, index,
                                              {payload_of(frame, 16 + 2 * index), payload_of(frame, 17 + 2 * index)}, word));
                end
            end
            check(errors == 0, $sformatf("%s: %0d vector words wrong", what, errors));
        end
    endtask

    // Both datagrams of a row to the broadcast destination
    task automatic check_broadcast_row(input integer frame, input [15:0] frame_number, input [15:0] row,
                                       input [7:0] flags, input bit pad);
        begin
            check_row(frame, frame_number, row, 16'd0, flags, pad, 48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
            check_row(frame + 1, frame_number, row, 16'd640, flags, pad, 48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        end
    endtask

    task automatic check_end(input integer frame, input [15:0] frame_number, input [15:0] rows_sent,
                             input [7:0] status, input [31:0] count,
                             input [47:0] dest_mac, input [31:0] dest_ip, input [15:0] dest_port);
        integer index;
        reg [7:0] expected [0:19];
        begin
            check_frame(frame, dest_mac, LOCAL_MAC, LOCAL_IP, dest_ip, 16'd50000, dest_port, 20, "end of frame");
            expected[0] = 8'h52;  expected[1] = 8'h46;  expected[2] = 8'h03;  expected[3] = 8'h02;
            expected[4] = frame_number[15:8];  expected[5] = frame_number[7:0];
            expected[6] = rows_sent[15:8];  expected[7] = rows_sent[7:0];
            for (index = 8; index < 20; index = index + 1) expected[index] = 8'h00;
            expected[12] = status;
            expected[13] = {6'd0, link_state};
            expected[16] = count[31:24];  expected[17] = count[23:16];
            expected[18] = count[15:8];   expected[19] = count[7:0];
            for (index = 0; index < 20; index = index + 1)
                check(payload_of(frame, index) == expected[index],
                      $sformatf("end of frame: payload byte %0d is %h, expected %h", index, payload_of(frame, index), expected[index]));
        end
    endtask

    // ------------------------------------------------------------------------
    // RGMII receive: commands from a host
    // ------------------------------------------------------------------------
    localparam [47:0] HOST_MAC = 48'h0011_2233_4455;
    localparam [31:0] HOST_IP  = 32'hC0A80164;

    reg [7:0] tx_frame [0:127];
    integer   tx_length;

    // Build a command frame: Ethernet, IPv4, UDP, 12-byte payload, pad, FCS
    task automatic build_command(input [47:0] dest_mac, input [31:0] dest_ip, input [15:0] dest_port,
                                 input [15:0] sequence_number, input [7:0] op, input [15:0] address,
                                 input [31:0] data, input bit corrupt);
        integer index;
        reg [31:0] sum;
        reg [31:0] crc;
        begin
            for (index = 0; index < 128; index = index + 1) tx_frame[index] = 8'h00;
            for (index = 0; index < 6; index = index + 1) begin
                tx_frame[index]     = dest_mac[47 - 8 * index -: 8];
                tx_frame[6 + index] = HOST_MAC[47 - 8 * index -: 8];
            end
            tx_frame[12] = 8'h08;  tx_frame[13] = 8'h00;
            tx_frame[14] = 8'h45;  tx_frame[15] = 8'h00;
            tx_frame[16] = 8'h00;  tx_frame[17] = 8'd40;
            tx_frame[18] = sequence_number[15:8];  tx_frame[19] = sequence_number[7:0];
            tx_frame[20] = 8'h40;  tx_frame[21] = 8'h00;
            tx_frame[22] = 8'd64;  tx_frame[23] = 8'd17;
            for (index = 0; index < 4; index = index + 1) begin
                tx_frame[26 + index] = HOST_IP[31 - 8 * index -: 8];
                tx_frame[30 + index] = dest_ip[31 - 8 * index -: 8];
            end
            sum = 0;
            for (index = 14; index < 34; index = index + 2)
                sum = sum + {tx_frame[index], tx_frame[index + 1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            tx_frame[24] = ~sum[15:8];  tx_frame[25] = ~sum[7:0];
            tx_frame[34] = 8'h9C;  tx_frame[35] = 8'h40;          // host port 40000
            tx_frame[36] = dest_port[15:8];  tx_frame[37] = dest_port[7:0];
            tx_frame[38] = 8'h00;  tx_frame[39] = 8'd20;
            tx_frame[42] = 8'h52;  tx_frame[43] = 8'h43;
            tx_frame[44] = sequence_number[15:8];  tx_frame[45] = sequence_number[7:0];
            tx_frame[46] = op;  tx_frame[47] = 8'h00;
            tx_frame[48] = address[15:8];  tx_frame[49] = address[7:0];
            for (index = 0; index < 4; index = index + 1)
                tx_frame[50 + index] = data[31 - 8 * index -: 8];
            crc = 32'hFFFFFFFF;
            for (index = 0; index < 60; index = index + 1)
                crc = crc_byte(crc, tx_frame[index]);
            crc = ~crc;
            if (corrupt) crc = crc ^ 32'h0000_0100;
            tx_frame[60] = crc[7:0];  tx_frame[61] = crc[15:8];
            tx_frame[62] = crc[23:16];  tx_frame[63] = crc[31:24];
            tx_length = 64;
        end
    endtask

    // Nibbles centred on the receive clock edges, low nibble at the rising edge.
    // RX_CTL is DV at the rising edge and DV xor ER at the falling edge.
    task automatic send_byte_rgmii(input [7:0] value, input bit error);
        begin
            @(negedge rgmii_rxc);
            #2 rgmii_rxd = value[3:0];
            rgmii_rx_ctl = 1'b1;
            @(posedge rgmii_rxc);
            #2 rgmii_rxd = value[7:4];
            rgmii_rx_ctl = !error;
        end
    endtask

    integer preamble_length = 7;
    integer gap_cycles      = 12;
    integer error_at        = -1;

    task automatic send_frame;
        integer index;
        begin
            for (index = 0; index < preamble_length; index = index + 1) send_byte_rgmii(8'h55, 1'b0);
            send_byte_rgmii(8'hD5, 1'b0);
            for (index = 0; index < tx_length; index = index + 1) send_byte_rgmii(tx_frame[index], index == error_at);
            @(negedge rgmii_rxc);
            #2 rgmii_rx_ctl = 1'b0;
            rgmii_rxd = 4'h0;
            repeat (gap_cycles) @(posedge rgmii_rxc);
        end
    endtask

    // Cut the built command to a frame of length bytes with its own FCS
    task automatic shorten_command(input integer length);
        integer index;
        reg [31:0] crc;
        begin
            crc = 32'hFFFFFFFF;
            for (index = 0; index < length - 4; index = index + 1)
                crc = crc_byte(crc, tx_frame[index]);
            crc = ~crc;
            tx_frame[length - 4] = crc[7:0];  tx_frame[length - 3] = crc[15:8];
            tx_frame[length - 2] = crc[23:16];  tx_frame[length - 1] = crc[31:24];
            tx_length = length;
        end
    endtask

    // Send the built command and wait for the reply of its sequence number
    task automatic expect_reply(input [15:0] sequence_number, input string what);
        integer frames_before;
        begin
            frames_before = frames_captured;
            send_frame;
            wait_frames(frames_before + 1, 30.0);
            check(frames_captured == frames_before + 1 &&
                  {payload_of(frames_before, 2), payload_of(frames_before, 3)} == sequence_number,
                  $sformatf("%s: no reply with sequence %h", what, sequence_number));
        end
    endtask

    // Send one command and check its reply; returns the reply data
    task automatic command(input [15:0] sequence_number, input [7:0] op, input [15:0] address,
                           input [31:0] data, input [1:0] expected_status, output [31:0] reply_data);
        integer frames_before;
        integer frame;
        string  what;
        begin
            what = $sformatf("reply %0d", sequence_number);
            frames_before = frames_captured;
            build_command(LOCAL_MAC, LOCAL_IP, 16'd50002, sequence_number, op, address, data, 1'b0);
            send_frame;
            wait_frames(frames_before + 1, 30.0);
            frame = frames_before;
            check_frame(frame, HOST_MAC, LOCAL_MAC, LOCAL_IP, HOST_IP, 16'd50002, 16'd40000, 12, what);
            check(payload_of(frame, 0) == 8'h52 && payload_of(frame, 1) == 8'h43, $sformatf("%s: magic", what));
            check({payload_of(frame, 2), payload_of(frame, 3)} == sequence_number, $sformatf("%s: sequence", what));
            check(payload_of(frame, 4) == (op | 8'h80), $sformatf("%s: op %h", what, payload_of(frame, 4)));
            check(payload_of(frame, 5) == expected_status,
                  $sformatf("%s: status %0d, expected %0d", what, payload_of(frame, 5), expected_status));
            check({payload_of(frame, 6), payload_of(frame, 7)} == address, $sformatf("%s: address", what));
            reply_data = {payload_of(frame, 8), payload_of(frame, 9), payload_of(frame, 10), payload_of(frame, 11)};
        end
    endtask

    // A frame that must give no reply
    task automatic no_reply(input string what);
        integer frames_before;
        begin
            frames_before = frames_captured;
            send_frame;
            #20_000;
            check(frames_captured == frames_before, $sformatf("%s: %0d replies, expected none", what, frames_captured - frames_before));
        end
    endtask

    // A command sent while the flow of a row is being queued
    event reply_trigger;

    always @(reply_trigger) begin
        #3000;
        build_command(LOCAL_MAC, LOCAL_IP, 16'd50002, 16'h0064, 8'h01, 16'h0000, 32'h0, 1'b0);
        send_frame;
    end

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------
    reg [31:0] value;
    integer    first_frame;
    integer    index;
    integer    tx_count;

    initial begin
        repeat (10) @(posedge clk);
        #1 rst = 1'b0;
        @(posedge check_clk);
        #1 check_rst = 1'b0;
        repeat (200) @(posedge clk);

        test_begin("idle_line");
        check(frames_captured == 0 && rgmii_tx_ctl == 1'b0, "nothing sent after reset");
        test_end;

        // two rows and their end-of-frame datagram
        test_begin("row_datagrams");
        first_frame = frames_captured;
        push({2'd2, 10'd0, 8'h0C, 16'h0123});
        push_row(16'd0, 1'b0);
        push_row(16'd1, 1'b0);
        push({2'd3, 2'd0, 16'h0123, 7'd0, 1'b0, 8'h08});
        wait_frames(first_frame + 5, 200.0);
        check_row(first_frame + 0, 16'h0123, 16'd0, 16'd0,   8'h0C, 1'b0, 48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        check_row(first_frame + 1, 16'h0123, 16'd0, 16'd640, 8'h0C, 1'b0, 48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        check_row(first_frame + 2, 16'h0123, 16'd1, 16'd0,   8'h0C, 1'b0, 48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        check_row(first_frame + 3, 16'h0123, 16'd1, 16'd640, 8'h0C, 1'b0, 48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        check_end(first_frame + 4, 16'h0123, 16'd2, 8'h08, row_valid(0, 1'b0) + row_valid(1, 1'b0),
                  48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        check(control_errors == 0, $sformatf("%0d TX_CTL changes inside a byte", control_errors));
        test_end;

        // a missed period: end-of-frame datagram only, rows sent 0
        test_begin("missed_end_of_frame");
        first_frame = frames_captured;
        push({2'd3, 2'd0, 16'h0124, 7'd0, 1'b1, 8'h24});
        wait_frames(first_frame + 1, 20.0);
        check_end(first_frame, 16'h0124, 16'd0, 8'h24, 32'd0, 48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        test_end;

        // the count restarts with the next frame, and a pad row adds nothing
        test_begin("valid_count_next_frame");
        first_frame = frames_captured;
        push({2'd2, 10'd0, 8'h00, 16'h0126});
        push_row(16'd2, 1'b0);
        push_row(16'd3, 1'b1);
        push_row(16'd5, 1'b0);
        push({2'd3, 2'd0, 16'h0126, 7'd0, 1'b0, 8'h01});
        wait_frames(first_frame + 7, 300.0);
        check_broadcast_row(first_frame + 0, 16'h0126, 16'd2, 8'h00, 1'b0);
        check_broadcast_row(first_frame + 2, 16'h0126, 16'd3, 8'h00, 1'b1);
        check_broadcast_row(first_frame + 4, 16'h0126, 16'd5, 8'h00, 1'b0);
        check_end(first_frame + 6, 16'h0126, 16'd3, 8'h01, row_valid(2, 1'b0) + row_valid(5, 1'b0),
                  48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        test_end;

        // reserved state 3 is neither checked nor filled
        test_begin("reserved_state_not_counted");
        first_frame = frames_captured;
        push({2'd2, 10'd0, 8'h00, 16'h0127});
        reserved_words = 1'b1;
        push_row(16'd0, 1'b0);
        reserved_words = 1'b0;
        push_row(16'd1, 1'b0);
        push({2'd3, 2'd0, 16'h0127, 7'd0, 1'b0, 8'h00});
        wait_frames(first_frame + 5, 200.0);
        reserved_words = 1'b1;
        check_broadcast_row(first_frame + 0, 16'h0127, 16'd0, 8'h00, 1'b0);
        reserved_words = 1'b0;
        check_end(first_frame + 4, 16'h0127, 16'd2, 8'h00, row_valid(1, 1'b0),
                  48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        test_end;

        // A check-domain reset between the halves of row 1 closes the frame
        // as ABORTED with row 0 sent. Row 1's first datagram left whole but
        // does not count.
        test_begin("check_reset_between_halves");
        first_frame = frames_captured;
        push({2'd2, 10'd0, 8'h04, 16'h0128});
        push_row(16'd0, 1'b0);
        push_partial_row(16'd1, 700);
        wait_frames(first_frame + 3, 200.0);
        pulse_check_reset;
        wait_frames(first_frame + 4, 50.0);
        check_broadcast_row(first_frame + 0, 16'h0128, 16'd0, 8'h04, 1'b0);
        check_row(first_frame + 2, 16'h0128, 16'd1, 16'd0,   8'h04, 1'b0, 48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        check_end(first_frame + 3, 16'h0128, 16'd1, 8'h14, row_valid(0, 1'b0),
                  48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        test_end;

        // A check-domain reset inside row 0's first datagram: its remaining
        // words go out as 0, and the frame ends with no row sent and count 0
        test_begin("check_reset_inside_a_datagram");
        first_frame = frames_captured;
        push({2'd2, 10'd0, 8'h00, 16'h0129});
        push_partial_row(16'd0, 700);
        wait (rgmii_tx_ctl);
        #2000;
        check(frames_captured == first_frame, "reset meets the first datagram of the frame");
        pulse_check_reset;
        wait_frames(first_frame + 2, 50.0);
        check_frame(first_frame, 48'hFFFF_FFFF_FFFF, LOCAL_MAC, LOCAL_IP, 32'hFFFF_FFFF, 16'd50000, 16'd50001, 1296,
                    "row datagram cut by the reset");
        check_end(first_frame + 1, 16'h0129, 16'd0, 8'h10, 32'd0, 48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        test_end;

        // A frame start inside an open frame, as after a search-domain reset,
        // closes it as ABORTED with its rows sent counted
        test_begin("start_inside_a_frame");
        first_frame = frames_captured;
        push({2'd2, 10'd0, 8'h08, 16'h012A});
        push_row(16'd4, 1'b0);
        push({2'd2, 10'd0, 8'h00, 16'h012B});
        push_row(16'd6, 1'b0);
        push({2'd3, 2'd0, 16'h012B, 7'd0, 1'b0, 8'h00});
        wait_frames(first_frame + 6, 300.0);
        check_broadcast_row(first_frame + 0, 16'h012A, 16'd4, 8'h08, 1'b0);
        check_end(first_frame + 2, 16'h012A, 16'd1, 8'h18, row_valid(4, 1'b0),
                  48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        check_broadcast_row(first_frame + 3, 16'h012B, 16'd6, 8'h00, 1'b0);
        check_end(first_frame + 5, 16'h012B, 16'd1, 8'h00, row_valid(6, 1'b0),
                  48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        test_end;

        // A row record with the store fault bit marks the frame's ABORTED
        // status, and row flags never carry it
        test_begin("store_fault_in_aborted");
        first_frame = frames_captured;
        push({2'd2, 10'd0, 8'h08, 16'h012C});
        push_fault_row(16'd0);
        push_row(16'd1, 1'b0);
        push({2'd2, 10'd0, 8'h00, 16'h012D});
        push({2'd3, 2'd0, 16'h012D, 7'd0, 1'b0, 8'h40});
        wait_frames(first_frame + 6, 300.0);
        check_broadcast_row(first_frame + 0, 16'h012C, 16'd0, 8'h08, 1'b0);
        check_broadcast_row(first_frame + 2, 16'h012C, 16'd1, 8'h08, 1'b0);
        check_end(first_frame + 4, 16'h012C, 16'd2, 8'h58, row_valid(0, 1'b0) + row_valid(1, 1'b0),
                  48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        check_end(first_frame + 5, 16'h012D, 16'd0, 8'h40, 32'd0, 48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        test_end;

        // The flag is cleared at the next frame start, so a frame cut later
        // without a fault row is ABORTED alone
        test_begin("store_fault_cleared_at_start");
        first_frame = frames_captured;
        push({2'd2, 10'd0, 8'h00, 16'h012E});
        push_row(16'd0, 1'b0);
        push({2'd2, 10'd0, 8'h00, 16'h012F});
        push({2'd3, 2'd0, 16'h012F, 7'd0, 1'b0, 8'h00});
        wait_frames(first_frame + 4, 200.0);
        check_end(first_frame + 2, 16'h012E, 16'd1, 8'h10, row_valid(0, 1'b0),
                  48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        check_end(first_frame + 3, 16'h012F, 16'd0, 8'h00, 32'd0, 48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        test_end;

        // A fault row marks the frame's own end even when its FRAME_END
        // record comes without the bit, and a MISSED record after it is
        // left unmarked
        test_begin("store_fault_in_frame_end");
        first_frame = frames_captured;
        push({2'd2, 10'd0, 8'h00, 16'h0133});
        push_fault_row(16'd0);
        push_row(16'd1, 1'b0);
        push({2'd3, 2'd0, 16'h0133, 7'd0, 1'b0, 8'h00});
        push({2'd3, 2'd0, 16'h0134, 7'd0, 1'b1, 8'h20});
        wait_frames(first_frame + 6, 300.0);
        check_broadcast_row(first_frame + 0, 16'h0133, 16'd0, 8'h00, 1'b0);
        check_end(first_frame + 4, 16'h0133, 16'd2, 8'h40, row_valid(0, 1'b0) + row_valid(1, 1'b0),
                  48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        check_end(first_frame + 5, 16'h0134, 16'd0, 8'h20, 32'd0, 48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        test_end;

        // A failed interface test marks every end-of-frame status, MISSED
        // included, and no row flags
        test_begin("store_test_failed");
        store_test_failed = 1'b1;
        first_frame = frames_captured;
        push({2'd2, 10'd0, 8'h04, 16'h0130});
        push_row(16'd2, 1'b0);
        push({2'd3, 2'd0, 16'h0130, 7'd0, 1'b0, 8'h04});
        push({2'd3, 2'd0, 16'h0131, 7'd0, 1'b1, 8'h24});
        wait_frames(first_frame + 4, 200.0);
        check_broadcast_row(first_frame + 0, 16'h0130, 16'd2, 8'h04, 1'b0);
        check_end(first_frame + 2, 16'h0130, 16'd1, 8'h44, row_valid(2, 1'b0),
                  48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        check_end(first_frame + 3, 16'h0131, 16'd0, 8'h64, 32'd0, 48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        store_test_failed = 1'b0;
        first_frame = frames_captured;
        push({2'd3, 2'd0, 16'h0132, 7'd0, 1'b1, 8'h20});
        wait_frames(first_frame + 1, 20.0);
        check_end(first_frame, 16'h0132, 16'd0, 8'h20, 32'd0, 48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        test_end;

        // register commands
        test_begin("register_read");
        command(16'h0001, 8'h01, 16'h0000, 32'h0, 2'd0, value);
        check(value == 32'h52464F31, $sformatf("ID read %h", value));
        command(16'h0002, 8'h01, 16'h0308, 32'h0, 2'd0, value);
        check(value == 32'hC0A8010A, $sformatf("IP read %h", value));
        test_end;

        test_begin("register_write");
        command(16'h0003, 8'h02, 16'h0018, 32'hCAFE_F00D, 2'd0, value);
        check(value == 32'hCAFE_F00D, $sformatf("write reply echoes %h", value));
        command(16'h0004, 8'h01, 16'h0018, 32'h0, 2'd0, value);
        check(value == 32'hCAFE_F00D, $sformatf("SCRATCH read back %h", value));
        test_end;

        test_begin("register_unmapped");
        command(16'h0005, 8'h01, 16'h0028, 32'h0, 2'd1, value);
        check(value == 32'h0, "unmapped read returns 0");
        test_end;

        test_begin("address_low_bits_ignored");
        command(16'h0006, 8'h01, 16'h0002, 32'h0, 2'd0, value);
        check(value == 32'h52464F31, $sformatf("read of 0x002 gave %h, expected the ID", value));
        test_end;

        // flow datagrams follow the destination registers
        test_begin("destination_registers");
        command(16'h0007, 8'h02, 16'h030C, 32'h0000_A1B2, 2'd0, value);
        command(16'h0008, 8'h02, 16'h0310, 32'hC3D4_E5F6, 2'd0, value);
        command(16'h0009, 8'h02, 16'h0314, 32'hC0A8_0199, 2'd0, value);
        command(16'h000A, 8'h02, 16'h0318, 32'hC350_D000, 2'd0, value);
        first_frame = frames_captured;
        push({2'd3, 2'd0, 16'h0125, 7'd0, 1'b1, 8'h20});
        wait_frames(first_frame + 1, 20.0);
        check_end(first_frame, 16'h0125, 16'd0, 8'h20, 32'd0, 48'hA1B2_C3D4_E5F6, 32'hC0A8_0199, 16'hD000);
        test_end;

        // a frame with a bad FCS is not executed and counts an error
        test_begin("bad_fcs_command");
        build_command(LOCAL_MAC, LOCAL_IP, 16'd50002, 16'h0010, 8'h02, 16'h0018, 32'hBAD0_BAD0, 1'b1);
        no_reply("bad FCS");
        command(16'h0011, 8'h01, 16'h0018, 32'h0, 2'd0, value);
        check(value == 32'hCAFE_F00D, $sformatf("SCRATCH %h after a bad command", value));
        command(16'h0012, 8'h01, 16'h032C, 32'h0, 2'd0, value);
        check(value == 32'd1, $sformatf("RX_ERRORS reads %0d, expected 1", value));
        command(16'h0013, 8'h01, 16'h0328, 32'h0, 2'd0, value);
        // the frame carrying the read may or may not be counted yet
        check(value == 32'd12 || value == 32'd13, $sformatf("RX_FRAMES reads %0d, expected 12 or 13 good frames", value));
        test_end;

        test_begin("frames_not_for_this_port");
        build_command(48'h0252_4600_0009, LOCAL_IP, 16'd50002, 16'h0020, 8'h02, 16'h0018, 32'h1, 1'b0);
        no_reply("other MAC");
        build_command(LOCAL_MAC, 32'hC0A8_010B, 16'd50002, 16'h0021, 8'h02, 16'h0018, 32'h2, 1'b0);
        no_reply("other IP");
        build_command(LOCAL_MAC, LOCAL_IP, 16'd50003, 16'h0022, 8'h02, 16'h0018, 32'h3, 1'b0);
        no_reply("other UDP port");
        build_command(LOCAL_MAC, LOCAL_IP, 16'd50002, 16'h0023, 8'h03, 16'h0018, 32'h4, 1'b0);
        no_reply("bad op");
        command(16'h0024, 8'h01, 16'h0018, 32'h0, 2'd0, value);
        check(value == 32'hCAFE_F00D, $sformatf("SCRATCH %h after the dropped frames", value));
        test_end;

        test_begin("broadcast_addresses");
        first_frame = frames_captured;
        build_command(48'hFFFF_FFFF_FFFF, LOCAL_IP, 16'd50002, 16'h0030, 8'h01, 16'h0000, 32'h0, 1'b0);
        send_frame;
        wait_frames(first_frame + 1, 30.0);
        first_frame = frames_captured;
        build_command(LOCAL_MAC, 32'hFFFF_FFFF, 16'd50002, 16'h0031, 8'h01, 16'h0000, 32'h0, 1'b0);
        send_frame;
        wait_frames(first_frame + 1, 30.0);
        test_end;

        // four commands back to back each get their reply
        test_begin("four_commands_back_to_back");
        first_frame = frames_captured;
        for (index = 0; index < 4; index = index + 1) begin
            build_command(LOCAL_MAC, LOCAL_IP, 16'd50002, 16'h0040 + index, 8'h01, 16'h0004, 32'h0, 1'b0);
            send_frame;
        end
        wait_frames(first_frame + 4, 60.0);
        test_end;

        // TX_DATAGRAMS counts every datagram sent
        test_begin("tx_datagram_count");
        tx_count = frames_captured;
        command(16'h0050, 8'h01, 16'h0324, 32'h0, 2'd0, value);
        check(value == tx_count, $sformatf("TX_DATAGRAMS reads %0d, %0d datagrams sent before the read", value, tx_count));
        test_end;

        // a reply between flow datagrams never cuts one
        test_begin("reply_during_flow");
        command(16'h0060, 8'h02, 16'h030C, 32'h0000_FFFF, 2'd0, value);
        command(16'h0061, 8'h02, 16'h0310, 32'hFFFF_FFFF, 2'd0, value);
        command(16'h0062, 8'h02, 16'h0314, 32'hFFFF_FFFF, 2'd0, value);
        command(16'h0063, 8'h02, 16'h0318, 32'hC350_C351, 2'd0, value);
        first_frame = frames_captured;
        -> reply_trigger;
        push({2'd2, 10'd0, 8'h00, 16'h0200});
        push_row(16'd7, 1'b1);
        push({2'd3, 2'd0, 16'h0200, 7'd0, 1'b0, 8'h00});
        wait_frames(first_frame + 4, 100.0);
        for (index = first_frame; index < first_frame + 4; index = index + 1) begin
            if (frame_length[index % FRAMES] == 8 + 60 + 4)
                check({payload_of(index, 0), payload_of(index, 1)} == 16'h5243, "short frame is the reply");
            else if (frame_length[index % FRAMES] == 8 + 42 + 1296 + 4)
                check_row(index, 16'h0200, 16'd7, (payload_of(index, 8) == 8'h02) ? 16'd640 : 16'd0, 8'h00, 1'b1,
                          48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
            else
                check_end(index, 16'h0200, 16'd1, 8'h00, 32'd0, 48'hFFFF_FFFF_FFFF, 32'hFFFF_FFFF, 16'd50001);
        end
        test_end;

        // a byte marked by the PHY drops the command and counts an error
        test_begin("phy_error_byte");
        command(16'h0070, 8'h01, 16'h032C, 32'h0, 2'd0, value);
        build_command(LOCAL_MAC, LOCAL_IP, 16'd50002, 16'h0071, 8'h02, 16'h0018, 32'h5555_AAAA, 1'b0);
        error_at = 20;
        no_reply("PHY error in byte 20");
        error_at = -1;
        command(16'h0072, 8'h01, 16'h0018, 32'h0, 2'd0, tx_count);
        check(tx_count == 32'hCAFE_F00D, $sformatf("SCRATCH %h after a PHY error", tx_count));
        command(16'h0073, 8'h01, 16'h032C, 32'h0, 2'd0, tx_count);
        check(tx_count == value + 1, $sformatf("RX_ERRORS went from %0d to %0d, expected one more", value, tx_count));
        test_end;

        // 58 bytes hold a command, 57 do not; both are short frames and count as errors
        test_begin("command_length_limits");
        command(16'h0080, 8'h01, 16'h032C, 32'h0, 2'd0, value);
        build_command(LOCAL_MAC, LOCAL_IP, 16'd50002, 16'h0081, 8'h01, 16'h0000, 32'h0, 1'b0);
        shorten_command(58);
        expect_reply(16'h0081, "58-byte command");
        build_command(LOCAL_MAC, LOCAL_IP, 16'd50002, 16'h0082, 8'h01, 16'h0000, 32'h0, 1'b0);
        shorten_command(57);
        no_reply("57-byte command");
        command(16'h0083, 8'h01, 16'h032C, 32'h0, 2'd0, tx_count);
        check(tx_count == value + 2, $sformatf("RX_ERRORS went from %0d to %0d, expected two more", value, tx_count));
        test_end;

        // a runt with a wrong address byte, then a command after one idle cycle
        // and no preamble
        test_begin("runt_then_command");
        build_command(48'h0252_4600_FF00, LOCAL_IP, 16'd50002, 16'h0090, 8'h01, 16'h0000, 32'h0, 1'b0);
        tx_length = 3;
        gap_cycles = 1;
        send_frame;
        preamble_length = 0;
        gap_cycles = 12;
        build_command(LOCAL_MAC, LOCAL_IP, 16'd50002, 16'h0091, 8'h01, 16'h0000, 32'h0, 1'b0);
        expect_reply(16'h0091, "command after a runt");
        preamble_length = 7;
        test_end;

        // reset of the reg domain alone while a reply is on the wire: the
        // reply handed over before the reset is sent whole, commands after
        // release see the reset register values
        test_begin("reg_reset_alone_mid_reply");
        command(16'h0070, 8'h02, 16'h0018, 32'hA5A5_5A5A, 2'd0, value);
        first_frame = frames_captured;
        build_command(LOCAL_MAC, LOCAL_IP, 16'd50002, 16'h0071, 8'h01, 16'h0018, 32'h0, 1'b0);
        send_frame;
        wait (rgmii_tx_ctl);
        @(posedge reg_clk);
        #1 reg_reset_request = 1'b1;
        repeat (10) @(posedge reg_clk);
        #1 reg_reset_request = 1'b0;
        wait_frames(first_frame + 1, 30.0);
        check({payload_of(first_frame, 2), payload_of(first_frame, 3)} == 16'h0071 &&
              {payload_of(first_frame, 8), payload_of(first_frame, 9),
               payload_of(first_frame, 10), payload_of(first_frame, 11)} == 32'hA5A5_5A5A,
              "reply on the wire during the reg reset is sent whole");
        repeat (20) @(posedge reg_clk);
        command(16'h0072, 8'h01, 16'h0018, 32'h0, 2'd0, value);
        check(value == 32'h0, $sformatf("SCRATCH reads %h after the reg reset, expected 0", value));
        command(16'h0073, 8'h01, 16'h0324, 32'h0, 2'd0, value);
        // the reply on the wire ends after release and counts, as does that of 0x0072
        check(value == 32'd2, $sformatf("TX_DATAGRAMS reads %0d after the reg reset, expected 2", value));
        test_end;

        // A PHY held in reset may stop RXC. A reg reset with RXC stopped
        // must neither execute the last command again nor take a command
        // that was never received, before or after RXC returns.
        test_begin("reg_reset_with_rxc_stopped");
        command(16'h0001, 8'h02, 16'h0018, 32'hAAAA_0001, 2'd0, value);
        check(value == 32'hAAAA_0001, $sformatf("write reply echoes %h", value));
        first_frame = frames_captured;
        #5000;
        rxc_running = 1'b0;
        #100 reg_reset_request = 1'b1;
        #5000 reg_reset_request = 1'b0;
        #20_000;
        check(frames_captured == first_frame,
              $sformatf("%0d replies with RXC stopped after the reg reset, expected none", frames_captured - first_frame));
        rxc_running = 1'b1;
        #20_000;
        check(frames_captured == first_frame,
              $sformatf("%0d replies once RXC runs again, expected none", frames_captured - first_frame));
        command(16'h0002, 8'h01, 16'h0018, 32'h0, 2'd0, value);
        check(value == 32'h0, $sformatf("SCRATCH reads %h after the reg reset, expected 0", value));
        test_end;

        test_begin("framer_pop_terms");
        check(pop_mismatches == 0, $sformatf("%0d cycles with a framer pop term off its decoded form", pop_mismatches));
        test_end;

        report;
    end

    initial begin
        #5_000_000;
        $display("time-out");
        $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
        $fatal(1, "time-out");
    end

endmodule
