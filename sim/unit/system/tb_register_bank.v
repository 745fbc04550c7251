// ============================================================================
// tb_register_bank.v : register map, counters and two-port access
// ============================================================================
`timescale 1ns / 1ps

module tb_register_bank;

    `include "tb_check.vh"

    reg clk = 1'b0;
    always #10 clk = ~clk;

    reg         rst = 1'b1;
    reg  [1:0]  request = 2'b00;
    reg  [1:0]  request_write = 2'b00;
    reg  [31:0] request_address = 32'd0;
    reg  [63:0] request_data = 64'd0;
    wire [1:0]  response;
    wire [31:0] response_data;
    wire [1:0]  response_status;

    wire [3:0]  soft_reset;
    wire [31:0] sync_period;
    wire [3:0]  threshold;
    wire [3:0]  fill_min;
    reg  [3:0]  pll_locks = 4'b1010;
    reg  [25:0] link_state = {13'h1011, 13'h0013};
    reg  [15:0] camera_events = 16'd0;
    wire [1:0]  link_control;
    wire [63:0] i2c_command;
    wire [1:0]  i2c_start;
    reg  [31:0] i2c_status = {16'h5A02, 16'hC301};
    wire [95:0] mac_address;
    wire [63:0] ip_address;
    wire [95:0] dest_mac_address;
    wire [63:0] dest_ip_address;
    wire [63:0] udp_ports;
    wire [1:0]  phy_reset;
    wire [63:0] mdio_command;
    wire [1:0]  mdio_start;
    reg  [63:0] mdio_status = {32'hBEEF_0000, 32'h1234_0001};
    reg  [5:0]  network_events = 6'd0;
    reg  [1:0]  store_events = 2'd0;
    reg         store_test_done = 1'b1;
    reg  [51:0] store_test_result = {32'h8001_7FFE, 13'h1A5A, 4'hA, 2'b10, 1'b1};

    // STORE_TEST as the bank forms it: [0] done, [1] pass, [5:4] bank, [11:8]
    // DQM, [28:16] address lines
    function [31:0] store_test_word(input done, input [51:0] result);
        store_test_word = done ? {3'd0, result[19:7], 4'd0, result[6:3], 2'd0, result[2:1], 2'd0, result[0], 1'b1}
                               : 32'd0;
    endfunction

    // Single events as steps of one, and steps of several counts
    reg  [63:0] camera_bursts  = 64'd0;
    reg  [31:0] burst_base [0:1];
    reg  [1:0]  burst_status;
    reg  [23:0] network_bursts = 24'd0;
    reg  [7:0]  store_bursts = 8'd0;
    reg         rate_on = 1'b0;
    reg  [1:0]  rate_phase [0:23];
    reg  [63:0] rate_camera  = 64'd0;
    reg  [23:0] rate_network = 24'd0;
    reg  [7:0]  rate_store   = 8'd0;
    wire [63:0] camera_steps;
    wire [23:0] network_steps;
    wire [7:0]  store_steps;

    genvar step_index;
    generate
        for (step_index = 0; step_index < 16; step_index = step_index + 1) begin : camera_step
            assign camera_steps[4*step_index +: 4] = {3'd0, camera_events[step_index]} | camera_bursts[4*step_index +: 4] |
                                                     rate_camera[4*step_index +: 4];
        end
        for (step_index = 0; step_index < 6; step_index = step_index + 1) begin : network_step
            assign network_steps[4*step_index +: 4] = {3'd0, network_events[step_index]} | network_bursts[4*step_index +: 4] |
                                                      rate_network[4*step_index +: 4];
        end
        for (step_index = 0; step_index < 2; step_index = step_index + 1) begin : store_step
            assign store_steps[4*step_index +: 4] = {3'd0, store_events[step_index]} | store_bursts[4*step_index +: 4] |
                                                    rate_store[4*step_index +: 4];
        end
    endgenerate

    register_bank dut (
        .clk               (clk),
        .rst               (rst),
        .request           (request),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_data      (request_data),
        .response          (response),
        .response_data     (response_data),
        .response_status   (response_status),
        .soft_reset        (soft_reset),
        .sync_period       (sync_period),
        .threshold         (threshold),
        .fill_min          (fill_min),
        .pll_locks         (pll_locks),
        .link_state        (link_state),
        .camera_steps      (camera_steps),
        .store_steps       (store_steps),
        .store_test_done   (store_test_done),
        .store_test_result (store_test_result),
        .link_control      (link_control),
        .i2c_command       (i2c_command),
        .i2c_start         (i2c_start),
        .i2c_status        (i2c_status),
        .mac_address       (mac_address),
        .ip_address        (ip_address),
        .dest_mac_address  (dest_mac_address),
        .dest_ip_address   (dest_ip_address),
        .udp_ports         (udp_ports),
        .phy_reset         (phy_reset),
        .mdio_command      (mdio_command),
        .mdio_start        (mdio_start),
        .mdio_status       (mdio_status),
        .network_steps     (network_steps)
    );

    // ------------------------------------------------------------------------
    // Access helpers
    // ------------------------------------------------------------------------
    // A port raises its request just after an edge and holds it until the
    // cycle in which its response is seen.
    reg [31:0] reply_data   [0:1];
    reg [1:0]  reply_status [0:1];
    reg        reply_seen   [0:1];
    integer    response_pulses [0:1];

    always @(posedge clk) begin
        #1;
        if (response[0]) response_pulses[0] = response_pulses[0] + 1;
        if (response[1]) response_pulses[1] = response_pulses[1] + 1;
    end

    task automatic start(input integer port, input bit write, input [15:0] address, input [31:0] data);
        begin
            request_write[port] = write;
            request_address[16*port +: 16] = address;
            request_data[32*port +: 32] = data;
            request[port] = 1'b1;
            reply_seen[port] = 1'b0;
        end
    endtask

    // Wait for the response of a port, at most 20 cycles
    task automatic finish(input integer port);
        integer cycles;
        begin
            cycles = 0;
            while (!reply_seen[port] && cycles < 20) begin
                if (!response[port]) begin
                    @(posedge clk);
                    #1;
                    cycles = cycles + 1;
                end
                if (response[port]) begin
                    reply_data[port]   = response_data;
                    reply_status[port] = response_status;
                    reply_seen[port]   = 1'b1;
                    request[port]      = 1'b0;
                end
            end
            check(reply_seen[port], $sformatf("port %0d: no response", port));
        end
    endtask

    task automatic access(input integer port, input bit write, input [15:0] address, input [31:0] data,
                          output [31:0] value, output [1:0] status);
        begin
            @(posedge clk);
            #1;
            start(port, write, address, data);
            finish(port);
            value  = reply_data[port];
            status = reply_status[port];
        end
    endtask

    task automatic expect_read(input integer port, input [15:0] address, input [31:0] expected, input string name);
        reg [31:0] value;
        reg [1:0]  status;
        begin
            access(port, 1'b0, address, 32'd0, value, status);
            check(value === expected, $sformatf("%s (0x%03h): read %h, expected %h", name, address, value, expected));
            check(status === 2'd0, $sformatf("%s (0x%03h): status %0d", name, address, status));
        end
    endtask

    task automatic expect_write(input integer port, input [15:0] address, input [31:0] data, input [1:0] expected_status);
        reg [31:0] value;
        reg [1:0]  status;
        begin
            access(port, 1'b1, address, data, value, status);
            check(value === data, $sformatf("write 0x%03h: reply %h does not echo %h", address, value, data));
            check(status === expected_status, $sformatf("write 0x%03h: status %0d, expected %0d", address, status, expected_status));
        end
    endtask

    task automatic pulse_events(input [15:0] camera, input [5:0] network);
        begin
            @(posedge clk);
            #1;
            camera_events  = camera;
            network_events = network;
            @(posedge clk);
            #1;
            camera_events  = 16'd0;
            network_events = 6'd0;
        end
    endtask

    task automatic pulse_store_events(input [1:0] store);
        begin
            @(posedge clk);
            #1 store_events = store;
            @(posedge clk);
            #1 store_events = 2'd0;
        end
    endtask


    // ------------------------------------------------------------------------
    // Counter reference
    // ------------------------------------------------------------------------
    // Every counter read is compared with a 32-bit counter per event source,
    // cleared in the cycle in which the bank serves the write and counting the
    // events of that cycle. A read returns the count before the events of the
    // cycle in which it is served.
    localparam COUNTERS = 24;
    reg  [31:0] model [0:COUNTERS-1];
    wire [4*COUNTERS-1:0] all_steps = {store_steps, network_steps, camera_steps};
    reg         expect_valid   = 1'b0;
    reg         expect_valid_2 = 1'b0;
    reg  [31:0] expect_value;
    reg  [31:0] expect_value_2;
    reg  [4:0]  expect_index;
    reg  [4:0]  expect_index_2;
    integer     counter_reads = 0;
    integer     model_index;

    function integer counter_of(input [15:0] address);
        begin
            counter_of = -1;
            if ((address[15:8] == 8'h01 || address[15:8] == 8'h02) && address[7:0] >= 8'h04 && address[7:0] <= 8'h20)
                counter_of = (address[15:8] - 1) * 8 + address[7:2] - 1;
            else if ((address[15:8] == 8'h03 || address[15:8] == 8'h04) && address[7:0] >= 8'h24 && address[7:0] <= 8'h2C)
                counter_of = 16 + (address[15:8] - 3) * 3 + address[7:2] - 9;
            else if ((address[15:8] == 8'h01 || address[15:8] == 8'h02) && address[7:0] == 8'h30)
                counter_of = 22 + address[15:8] - 1;
        end
    endfunction

    integer served_counter;

    always @(posedge clk) begin
        served_counter = dut.access ? counter_of(dut.access_address) : -1;
        if (rst) begin
            for (model_index = 0; model_index < COUNTERS; model_index = model_index + 1)
                model[model_index] <= 32'd0;
            expect_valid   <= 1'b0;
            expect_valid_2 <= 1'b0;
        end else begin
            for (model_index = 0; model_index < COUNTERS; model_index = model_index + 1)
                model[model_index] <= (served_counter == model_index && dut.access_write ? 32'd0 : model[model_index]) +
                                      {28'd0, all_steps[4*model_index +: 4]};
            expect_valid   <= served_counter >= 0 && !dut.access_write;
            expect_value   <= served_counter >= 0 ? model[served_counter] : 32'd0;
            expect_index   <= served_counter[4:0];
            expect_valid_2 <= expect_valid;
            expect_value_2 <= expect_value;
            expect_index_2 <= expect_index;
        end
    end

    // The response is compared before the bench's own steps at 1 ns, so it
    // counts in the test that made the read
    always @(posedge clk) begin
        #0.5;
        if (!rst && expect_valid_2) begin
            counter_reads = counter_reads + 1;
            check(response != 2'b00 && response_data === expect_value_2,
                  $sformatf("counter %0d read %h, reference %h", expect_index_2, response_data, expect_value_2));
        end
    end

    // Longest gap between two visits of one counter's word, and the reads
    // and clears that met an update of their counter still in flight
    integer last_visit [0:COUNTERS-1];
    integer visit_index;
    integer longest_gap     = 0;
    integer cycle           = 0;
    integer in_flight_read  = 0;
    integer in_flight_clear = 0;
    integer sweeps          = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rst) begin
            for (visit_index = 0; visit_index < COUNTERS; visit_index = visit_index + 1)
                last_visit[visit_index] = cycle;
        end else if (dut.operation_counter) begin
            if (cycle - last_visit[dut.operation_index] > longest_gap)
                longest_gap = cycle - last_visit[dut.operation_index];
            last_visit[dut.operation_index] = cycle;
            if (!dut.memory_access && dut.sweep_index == COUNTERS - 1)
                sweeps = sweeps + 1;
            if (dut.memory_access && dut.same_index && !dut.access_write)
                in_flight_read = in_flight_read + 1;
            if (dut.memory_access && dut.same_index && dut.access_write)
                in_flight_clear = in_flight_clear + 1;
        end
    end

    // Steps at the highest event rate of the specification, 62.5 million per
    // second against 50 million reg cycles per second: five events in every
    // four cycles, as runs of 1, 1, 1 and 2 in a random phase per counter.
    integer rate_index;

    initial
        for (rate_index = 0; rate_index < COUNTERS; rate_index = rate_index + 1)
            rate_phase[rate_index] = $urandom;

    always @(posedge clk) begin
        #1;
        for (rate_index = 0; rate_index < COUNTERS; rate_index = rate_index + 1) begin
            rate_phase[rate_index] = rate_phase[rate_index] + 2'd1;
            if (rate_index < 16)
                rate_camera[4*rate_index +: 4] = rate_on ? (rate_phase[rate_index] == 2'd3 ? 4'd2 : 4'd1) : 4'd0;
            else if (rate_index < 22)
                rate_network[4*(rate_index-16) +: 4] = rate_on ? (rate_phase[rate_index] == 2'd3 ? 4'd2 : 4'd1) : 4'd0;
            else
                rate_store[4*(rate_index-22) +: 4] = rate_on ? (rate_phase[rate_index] == 2'd3 ? 4'd2 : 4'd1) : 4'd0;
        end
    end

    // Byte address of counter 0 to 23
    function [15:0] counter_address(input integer index);
        counter_address = index < 16 ? 16'h104 + 16'h100 * (index / 8) + 4 * (index % 8) :
                          index < 22 ? 16'h324 + 16'h100 * ((index - 16) / 3) + 4 * ((index - 16) % 3) :
                                       16'h130 + 16'h100 * (index - 22);
    endfunction

    // Return in a cycle in which the sweep visits the given counter, so that
    // a request started then is served while that update is in flight
    task automatic wait_for_sweep(input integer index);
        begin
            @(posedge clk);
            #1;
            while (dut.sweep_index != index) begin
                @(posedge clk);
                #1;
            end
        end
    endtask

    // Random steps of 0 and 1 on every counter, at most one event per cycle
    reg noise_on          = 1'b0;
    reg noise_on_previous = 1'b0;

    always @(posedge clk) begin
        #1;
        if (noise_on) begin
            camera_bursts  = {$urandom, $urandom} & {16{4'h1}};
            network_bursts = $urandom & {6{4'h1}};
            store_bursts   = $urandom & {2{4'h1}};
        end else if (noise_on_previous) begin
            camera_bursts  = 64'd0;
            network_bursts = 24'd0;
            store_bursts   = 8'd0;
        end
        noise_on_previous = noise_on;
    end

    integer clears_before;
    integer reads_before;
    integer sweeps_before;

    // ------------------------------------------------------------------------
    // Register table
    // ------------------------------------------------------------------------
    localparam COUNT = 64;
    reg [15:0] table_address [0:COUNT-1];
    reg [31:0] table_reset   [0:COUNT-1];
    reg [31:0] table_mask    [0:COUNT-1];   // writable bits, 0 for ro and wc
    reg [1:0]  table_kind    [0:COUNT-1];   // 0 rw, 1 ro, 2 wc
    string     table_name    [0:COUNT-1];
    integer    entries = 0;

    task automatic add(input [15:0] address, input string name, input [1:0] kind,
                       input [31:0] reset_value, input [31:0] mask);
        begin
            table_address[entries] = address;
            table_name[entries]    = name;
            table_kind[entries]    = kind;
            table_reset[entries]   = reset_value;
            table_mask[entries]    = mask;
            entries = entries + 1;
        end
    endtask

    integer camera;
    integer port;
    integer index;
    integer round;

    initial begin
        add(16'h000, "ID", 1, 32'h52464F31, 0);
        add(16'h004, "VERSION", 1, 32'h00020100, 0);
        add(16'h008, "CONTROL", 0, 32'h0, 32'h0000000F);
        add(16'h00C, "SYNC_PERIOD", 0, 32'd1666667, 32'hFFFFFFFF);
        add(16'h010, "THRESHOLD", 0, 32'h1, 32'h0000000F);
        add(16'h014, "FILL_MIN", 0, 32'h2, 32'h0000000F);
        add(16'h018, "SCRATCH", 0, 32'h0, 32'hFFFFFFFF);
        add(16'h01C, "STATUS", 1, 32'h0000000A, 0);
        add(16'h020, "STORE_TEST", 1, 32'h1A5A_0A23, 0);
        add(16'h024, "STORE_TEST_DQ", 1, 32'h8001_7FFE, 0);
        for (camera = 0; camera < 2; camera = camera + 1) begin
            add(16'h100 + 16'h100 * camera, "LINK_STATE", 1, camera ? 32'h1011 : 32'h13, 0);
            add(16'h104 + 16'h100 * camera, "FRAMES_GOOD", 2, 0, 0);
            add(16'h108 + 16'h100 * camera, "FRAMES_FLAGGED", 2, 0, 0);
            add(16'h10C + 16'h100 * camera, "CRC_ERRORS", 2, 0, 0);
            add(16'h110 + 16'h100 * camera, "TAG_ERRORS", 2, 0, 0);
            add(16'h114 + 16'h100 * camera, "SEQUENCE_ERRORS", 2, 0, 0);
            add(16'h118 + 16'h100 * camera, "LINE_TIMEOUTS", 2, 0, 0);
            add(16'h11C + 16'h100 * camera, "MISSED_FRAMES", 2, 0, 0);
            add(16'h120 + 16'h100 * camera, "CLOCK_LOSSES", 2, 0, 0);
            add(16'h128 + 16'h100 * camera, "I2C_STATUS", 1, camera ? 32'h5A02 : 32'hC301, 0);
            add(16'h12C + 16'h100 * camera, "LINK_CONTROL", 0, 0, 32'h00000001);
            add(16'h130 + 16'h100 * camera, "STORE_ERRORS", 2, 0, 0);
        end
        for (port = 0; port < 2; port = port + 1) begin
            add(16'h300 + 16'h100 * port, "MAC_HIGH", 0, 32'h0252, 32'h0000FFFF);
            add(16'h304 + 16'h100 * port, "MAC_LOW", 0, 32'h46000000 + port, 32'hFFFFFFFF);
            add(16'h308 + 16'h100 * port, "IP", 0, 32'hC0A8010A + port, 32'hFFFFFFFF);
            add(16'h30C + 16'h100 * port, "DEST_MAC_HIGH", 0, 32'h0000FFFF, 32'h0000FFFF);
            add(16'h310 + 16'h100 * port, "DEST_MAC_LOW", 0, 32'hFFFFFFFF, 32'hFFFFFFFF);
            add(16'h314 + 16'h100 * port, "DEST_IP", 0, 32'hFFFFFFFF, 32'hFFFFFFFF);
            add(16'h318 + 16'h100 * port, "PORTS", 0, 32'hC350C351, 32'hFFFFFFFF);
            add(16'h320 + 16'h100 * port, "MDIO_STATUS", 1, port ? 32'hBEEF0000 : 32'h12340001, 0);
            add(16'h324 + 16'h100 * port, "TX_DATAGRAMS", 2, 0, 0);
            add(16'h328 + 16'h100 * port, "RX_FRAMES", 2, 0, 0);
            add(16'h32C + 16'h100 * port, "RX_ERRORS", 2, 0, 0);
            add(16'h330 + 16'h100 * port, "PHY_CONTROL", 0, 0, 32'h00000001);
        end
    end

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------
    reg [31:0] value;
    reg [31:0] value_b;
    reg [1:0]  status;
    reg [31:0] pattern;

    initial begin
        repeat (2) @(posedge clk);
        #2;
        response_pulses[0] = 0;
        response_pulses[1] = 0;
        repeat (4) @(posedge clk);
        #1 rst = 1'b0;

        // reset values and outputs
        test_begin("reset_values");
        for (index = 0; index < entries; index = index + 1)
            expect_read(index % 2, table_address[index], table_reset[index], table_name[index]);
        expect_read(0, 16'h124, 32'h0, "I2C_COMMAND A");
        expect_read(1, 16'h224, 32'h0, "I2C_COMMAND B");
        expect_read(0, 16'h31C, 32'h0, "MDIO_COMMAND A");
        expect_read(1, 16'h41C, 32'h0, "MDIO_COMMAND B");
        check(soft_reset == 4'd0 && sync_period == 32'd1666667 && threshold == 4'd1 && fill_min == 4'd2,
              "global outputs at reset");
        check(mac_address == {48'h0252_4600_0001, 48'h0252_4600_0000}, "source MAC outputs at reset");
        check(ip_address == {32'hC0A8010B, 32'hC0A8010A}, "source IP outputs at reset");
        check(dest_mac_address == {96{1'b1}} && dest_ip_address == {64{1'b1}}, "destination outputs at reset");
        check(udp_ports == {32'hC350C351, 32'hC350C351}, "port outputs at reset");
        check(phy_reset == 2'b00 && i2c_start == 2'b00 && mdio_start == 2'b00, "strobes at reset");
        test_end;

        // read and write of every rw register, unused bits read 0
        test_begin("read_write");
        for (round = 0; round < 3; round = round + 1)
            for (index = 0; index < entries; index = index + 1)
                if (table_kind[index] == 0) begin
                    pattern = (round == 0) ? 32'hFFFFFFFF : (round == 1) ? 32'h0 : $urandom;
                    expect_write(round % 2, table_address[index], pattern, 2'd0);
                    expect_read((round + 1) % 2, table_address[index], pattern & table_mask[index], table_name[index]);
                end
        expect_write(0, 16'h00C, 32'd250000, 2'd0);
        expect_write(0, 16'h010, 32'h7, 2'd0);
        expect_write(0, 16'h014, 32'h9, 2'd0);
        expect_write(1, 16'h008, 32'hA, 2'd0);
        check(sync_period == 32'd250000 && threshold == 4'd7 && fill_min == 4'd9 && soft_reset == 4'hA,
              "global outputs follow writes");
        expect_write(0, 16'h300, 32'h0000_1122, 2'd0);
        expect_write(0, 16'h304, 32'h3344_5566, 2'd0);
        expect_write(1, 16'h408, 32'h0A0B_0C0D, 2'd0);
        expect_write(1, 16'h418, 32'h1111_2222, 2'd0);
        expect_write(0, 16'h330, 32'h1, 2'd0);
        check(mac_address[47:0] == 48'h1122_3344_5566, "port A MAC output");
        check(ip_address[63:32] == 32'h0A0B_0C0D, "port B IP output");
        check(udp_ports[63:32] == 32'h1111_2222, "port B UDP ports output");
        check(phy_reset[0] == 1'b1, "PHY reset output");
        expect_write(0, 16'h008, 32'h0, 2'd0);
        expect_write(0, 16'h330, 32'h0, 2'd0);
        test_end;

        // read-only registers ignore writes and reply status 0
        test_begin("read_only");
        for (index = 0; index < entries; index = index + 1)
            if (table_kind[index] == 1) begin
                expect_write(index % 2, table_address[index], ~table_reset[index], 2'd0);
                expect_read(index % 2, table_address[index], table_reset[index], table_name[index]);
            end
        test_end;

        // unmapped addresses read 0 with status 1 and ignore writes
        test_begin("unmapped");
        access(0, 1'b0, 16'h018, 32'h0, value_b, status);
        pattern = sync_period;
        foreach_unmapped();
        expect_read(0, 16'h018, value_b, "SCRATCH unchanged by unmapped writes");
        expect_read(1, 16'h00C, pattern, "SYNC_PERIOD unchanged by unmapped writes");
        test_end;

        // counters count events and any write clears them
        test_begin("counters");
        for (index = 0; index < 16; index = index + 1)
            repeat (index + 1) pulse_events(16'd1 << index, 6'd0);
        for (index = 0; index < 6; index = index + 1)
            repeat (index + 3) pulse_events(16'd0, 6'd1 << index);
        for (index = 0; index < 2; index = index + 1)
            repeat (index + 10) pulse_store_events(2'd1 << index);
        for (index = 0; index < 16; index = index + 1)
            expect_read(index % 2, 16'h104 + 16'h100 * (index / 8) + 4 * (index % 8), index + 1,
                        $sformatf("camera counter %0d", index));
        for (index = 0; index < 6; index = index + 1)
            expect_read(index % 2, 16'h324 + 16'h100 * (index / 3) + 4 * (index % 3), index + 3,
                        $sformatf("network counter %0d", index));
        for (index = 0; index < 2; index = index + 1)
            expect_read(index % 2, 16'h130 + 16'h100 * index, index + 10, $sformatf("STORE_ERRORS %0d", index));
        // all events at once
        @(posedge clk);
        #1;
        camera_events  = 16'hFFFF;
        network_events = 6'h3F;
        store_events   = 2'b11;
        @(posedge clk);
        #1;
        camera_events  = 16'd0;
        network_events = 6'd0;
        store_events   = 2'd0;
        expect_read(0, 16'h120, 32'd9, "CLOCK_LOSSES A after a common event");
        expect_read(1, 16'h42C, 32'd9, "RX_ERRORS B after a common event");
        expect_read(1, 16'h230, 32'd12, "STORE_ERRORS B after a common event");
        for (index = 0; index < 2; index = index + 1) begin
            expect_write(index % 2, 16'h130 + 16'h100 * index, $urandom, 2'd0);
            expect_read(index % 2, 16'h130 + 16'h100 * index, 0, "cleared STORE_ERRORS");
        end
        for (index = 0; index < 16; index = index + 1) begin
            expect_write(index % 2, 16'h104 + 16'h100 * (index / 8) + 4 * (index % 8), $urandom, 2'd0);
            expect_read(index % 2, 16'h104 + 16'h100 * (index / 8) + 4 * (index % 8), 0, "cleared camera counter");
        end
        for (index = 0; index < 6; index = index + 1) begin
            expect_write(index % 2, 16'h324 + 16'h100 * (index / 3) + 4 * (index % 3), 32'h0, 2'd0);
            expect_read(index % 2, 16'h324 + 16'h100 * (index / 3) + 4 * (index % 3), 0, "cleared network counter");
        end
        // the other counters are untouched by a clear
        pulse_events(16'h0003, 6'd0);
        expect_write(0, 16'h104, 32'h0, 2'd0);
        expect_read(0, 16'h108, 32'd1, "FRAMES_FLAGGED A after clearing FRAMES_GOOD A");
        test_end;

        // a step of several events adds all of them
        test_begin("counter_burst_steps");
        access(0, 1'b0, 16'h11C, 32'd0, burst_base[0], burst_status);
        access(1, 1'b0, 16'h42C, 32'd0, burst_base[1], burst_status);
        @(posedge clk);
        #1;
        camera_bursts  = 64'h0000_0000_0F00_0000;
        network_bursts = 24'h900000;
        @(posedge clk);
        #1;
        camera_bursts  = 64'h0000_0000_0300_0000;
        network_bursts = 24'h000000;
        @(posedge clk);
        #1;
        camera_bursts  = 64'd0;
        expect_read(0, 16'h11C, burst_base[0] + 32'd18, "MISSED_FRAMES A after steps of 15 and 3");
        expect_read(1, 16'h42C, burst_base[1] + 32'd9, "RX_ERRORS B after a step of 9");
        test_end;

        // wrap at 32 bits
        test_begin("counter_wrap");
        // set CRC_ERRORS A to all ones in its word while the sweep is elsewhere
        @(posedge clk);
        #1;
        while (dut.sweep_index != 5'd12) begin
            @(posedge clk);
            #1;
        end
        dut.register_memory[2] = {dut.accumulator[2], 32'hFFFF_FFFF};
        dut.unwritten[2]       = 1'b0;
        model[2]               = 32'hFFFF_FFFF;
        expect_read(0, 16'h10C, 32'hFFFF_FFFF, "CRC_ERRORS A set to all ones");
        pulse_events(16'h0004, 6'd0);
        expect_read(0, 16'h10C, 32'h0, "CRC_ERRORS A wraps to 0");
        test_end;

        // the interface test words follow the result while done is high and
        // read 0 while it is low
        test_begin("store_test_words");
        store_test_done   = 1'b0;
        expect_read(0, 16'h020, 32'h0, "STORE_TEST before done");
        expect_read(1, 16'h024, 32'h0, "STORE_TEST_DQ before done");
        store_test_done   = 1'b1;
        store_test_result = {32'd0, 13'd0, 4'd0, 2'd0, 1'b1};
        expect_read(0, 16'h020, 32'h0000_0003, "STORE_TEST after a pass");
        expect_read(1, 16'h024, 32'h0000_0000, "STORE_TEST_DQ after a pass");
        store_test_result = {52{1'b1}} ^ 52'd1;
        expect_read(1, 16'h020, 32'h1FFF_0F31, "STORE_TEST with every line failing");
        expect_read(0, 16'h024, 32'hFFFF_FFFF, "STORE_TEST_DQ with every line failing");
        for (index = 0; index < 52; index = index + 1) begin
            store_test_result = 52'd1 << index;
            expect_read(index % 2, 16'h020, store_test_word(1'b1, store_test_result),
                        $sformatf("STORE_TEST with result bit %0d", index));
            expect_read(index % 2, 16'h024, store_test_result[51:20],
                        $sformatf("STORE_TEST_DQ with result bit %0d", index));
        end
        expect_write(0, 16'h020, 32'hFFFF_FFFF, 2'd0);
        expect_write(1, 16'h024, 32'hFFFF_FFFF, 2'd0);
        expect_read(0, 16'h024, store_test_result[51:20], "STORE_TEST_DQ after writes");
        store_test_result = {32'h8001_7FFE, 13'h1A5A, 4'hA, 2'b10, 1'b1};
        test_end;

        // a clear and an event in the same cycle leave a count of one
        test_begin("clear_and_event_same_cycle");
        for (index = 0; index < 16; index = index + 1) begin
            pulse_events(16'd1 << index, 6'd0);
            pulse_events(16'd1 << index, 6'd0);
            @(posedge clk);
            #1;
            start(0, 1'b1, 16'h104 + 16'h100 * (index / 8) + 4 * (index % 8), 32'h0);
            // the request is chosen at the next edge and served in the cycle
            // after it, when the event is also high
            @(posedge clk);
            #1 camera_events = 16'd1 << index;
            @(posedge clk);
            #1 camera_events = 16'd0;
            finish(0);
            expect_read(1, 16'h104 + 16'h100 * (index / 8) + 4 * (index % 8), 32'd1,
                        $sformatf("camera counter %0d after a clear with an event", index));
        end
        for (index = 0; index < 6; index = index + 1) begin
            pulse_events(16'd0, 6'd1 << index);
            @(posedge clk);
            #1;
            start(1, 1'b1, 16'h324 + 16'h100 * (index / 3) + 4 * (index % 3), 32'h0);
            @(posedge clk);
            #1 network_events = 6'd1 << index;
            @(posedge clk);
            #1 network_events = 6'd0;
            finish(1);
            expect_read(0, 16'h324 + 16'h100 * (index / 3) + 4 * (index % 3), 32'd1,
                        $sformatf("network counter %0d after a clear with an event", index));
        end
        for (index = 0; index < 2; index = index + 1) begin
            pulse_store_events(2'd1 << index);
            @(posedge clk);
            #1;
            start(index, 1'b1, 16'h130 + 16'h100 * index, 32'h0);
            @(posedge clk);
            #1 store_events = 2'd1 << index;
            @(posedge clk);
            #1 store_events = 2'd0;
            finish(index);
            expect_read(1 - index, 16'h130 + 16'h100 * index, 32'd1,
                        $sformatf("STORE_ERRORS %0d after a clear with an event", index));
        end
        test_end;

        // clears and reads of counters that count every cycle, some of them
        // served while the sweep's update of the same counter is in flight
        test_begin("counter_clear_during_counts");
        clears_before = in_flight_clear;
        noise_on = 1'b1;
        for (round = 0; round < 4; round = round + 1)
            for (index = 0; index < COUNTERS; index = index + 1) begin
                if (round < 2)
                    wait_for_sweep((index + COUNTERS - round) % COUNTERS);
                else
                    repeat ($urandom_range(0, 30)) @(posedge clk);
                #1;
                start(round % 2, 1'b1, counter_address(index), $urandom);
                finish(round % 2);
                access((round + 1) % 2, 1'b0, counter_address(index), 32'd0, value, status);
                access(round % 2, 1'b0, counter_address(index), 32'd0, value, status);
            end
        noise_on = 1'b0;
        repeat (40) @(posedge clk);
        for (index = 0; index < COUNTERS; index = index + 1)
            access(index % 2, 1'b0, counter_address(index), 32'd0, value, status);
        check(in_flight_clear - clears_before >= COUNTERS,
              $sformatf("%0d clears met an update in flight", in_flight_clear - clears_before));
        test_end;

        // reads served with the sweep's update of their counter in flight, and
        // one and two cycles after it
        test_begin("counter_read_in_flight");
        reads_before = in_flight_read;
        noise_on = 1'b1;
        for (round = 0; round < 3; round = round + 1)
            for (index = 0; index < COUNTERS; index = index + 1) begin
                wait_for_sweep((index + COUNTERS - round) % COUNTERS);
                #1;
                start(index % 2, 1'b0, counter_address(index), 32'd0);
                finish(index % 2);
            end
        noise_on = 1'b0;
        check(in_flight_read - reads_before == COUNTERS,
              $sformatf("%0d of %0d reads met an update in flight", in_flight_read - reads_before, COUNTERS));
        test_end;

        // every counter at the highest event rate while both ports keep the
        // bank busy, over some hundreds of sweeps
        test_begin("counters_highest_rate");
        longest_gap = 0;
        sweeps_before = sweeps;
        reads_before = counter_reads;
        rate_on = 1'b1;
        fork
            for (round = 0; round < 1200; round = round + 1) begin : rate_port_a
                @(posedge clk);
                #1 start(0, round % 16 == 5, counter_address($urandom_range(0, COUNTERS - 1)), 32'd0);
                finish(0);
            end
            begin : rate_port_b
                integer b_round;
                for (b_round = 0; b_round < 1200; b_round = b_round + 1) begin
                    @(posedge clk);
                    #1 start(1, b_round % 16 == 11, counter_address($urandom_range(0, COUNTERS - 1)), 32'd0);
                    finish(1);
                end
            end
        join
        repeat (2000) @(posedge clk);
        rate_on = 1'b0;
        repeat (4) @(posedge clk);
        for (index = 0; index < COUNTERS; index = index + 1)
            access(index % 2, 1'b0, counter_address(index), 32'd0, value, status);
        $display("  %0d counter reads compared over %0d sweeps, longest gap between updates %0d cycles",
                 counter_reads - reads_before, sweeps - sweeps_before, longest_gap);
        // Two visits of one counter are at most 3 x COUNTERS / 2 cycles apart
        check(longest_gap <= 3 * COUNTERS / 2, $sformatf("a counter waited %0d cycles for its update", longest_gap));
        check(longest_gap >= 3 * COUNTERS / 2 - 3, $sformatf("the sweep was never held back (longest gap %0d)", longest_gap));
        check(counter_reads - reads_before >= 2000, "too few counter reads compared");
        test_end;

        // two ports in the same cycle: both served in turn with their own data
        test_begin("two_ports_same_cycle");
        repeat (2) @(posedge clk);
        #2;
        response_pulses[0] = 0;
        response_pulses[1] = 0;
        for (round = 0; round < 8; round = round + 1) begin
            @(posedge clk);
            #1;
            start(0, 1'b0, 16'h000, 32'h0);
            start(1, 1'b0, 16'h004, 32'h0);
            fork
                finish(0);
                finish(1);
            join
            #2;
            check(reply_data[0] == 32'h52464F31 && reply_status[0] == 0, $sformatf("port A read %h", reply_data[0]));
            check(reply_data[1] == 32'h00020100 && reply_status[1] == 0, $sformatf("port B read %h", reply_data[1]));
        end
        check(response_pulses[0] == 8 && response_pulses[1] == 8,
              $sformatf("responses %0d and %0d to 8 requests each", response_pulses[0], response_pulses[1]));
        // a write from each port to SCRATCH: one value stays, replies echo their own
        for (round = 0; round < 4; round = round + 1) begin
            @(posedge clk);
            #1;
            start(0, 1'b1, 16'h018, 32'hAAAA_0000 + round);
            start(1, 1'b1, 16'h018, 32'hBBBB_0000 + round);
            fork
                finish(0);
                finish(1);
            join
            check(reply_data[0] == 32'hAAAA_0000 + round && reply_data[1] == 32'hBBBB_0000 + round,
                  "each reply echoes its own write");
            access(0, 1'b0, 16'h018, 32'h0, value, status);
            check(value == 32'hAAAA_0000 + round || value == 32'hBBBB_0000 + round,
                  $sformatf("SCRATCH holds %h, neither write", value));
        end
        // a read and a write of one register: whole old or whole new
        expect_write(0, 16'h018, 32'h1111_1111, 2'd0);
        @(posedge clk);
        #1;
        start(0, 1'b0, 16'h018, 32'h0);
        start(1, 1'b1, 16'h018, 32'h2222_2222);
        fork
            finish(0);
            finish(1);
        join
        check(reply_data[0] == 32'h1111_1111 || reply_data[0] == 32'h2222_2222,
              $sformatf("read during a write returned %h", reply_data[0]));
        expect_read(0, 16'h018, 32'h2222_2222, "SCRATCH after the write");
        test_end;

        // round robin: with both ports always asking, service alternates
        test_begin("round_robin");
        repeat (2) @(posedge clk);
        #2;
        response_pulses[0] = 0;
        response_pulses[1] = 0;
        fork
            for (round = 0; round < 20; round = round + 1) begin : port_a
                @(posedge clk);
                #1 start(0, 1'b0, 16'h000, 32'h0);
                finish(0);
            end
            begin : port_b
                integer b_round;
                for (b_round = 0; b_round < 20; b_round = b_round + 1) begin
                    @(posedge clk);
                    #1 start(1, 1'b0, 16'h004, 32'h0);
                    finish(1);
                end
            end
        join
        #2;
        check(response_pulses[0] == 20 && response_pulses[1] == 20,
              $sformatf("responses %0d and %0d of 20", response_pulses[0], response_pulses[1]));
        test_end;

        // I2C and MDIO commands
        test_begin("i2c_command");
        i2c_status[0] = 1'b0;
        @(posedge clk);
        #1 start(0, 1'b1, 16'h124, 32'h80AB_CD42);
        fork
            finish(0);
            begin : strobe_a
                integer cycles;
                bit     seen;
                seen = 1'b0;
                for (cycles = 0; cycles < 6; cycles = cycles + 1) begin
                    @(posedge clk);
                    #1 if (i2c_start[0]) seen = 1'b1;
                    check(!i2c_start[1], "camera B started by a camera A command");
                end
                check(seen, "camera A start strobe");
            end
        join
        check(i2c_command[23:0] == 24'hABCD42, $sformatf("camera A command output %h", i2c_command[31:0]));
        expect_read(1, 16'h124, 32'h00AB_CD42, "I2C_COMMAND A reads start as 0");
        // a second command while busy is ignored, the register keeps the running one
        i2c_status[0] = 1'b1;
        expect_write(0, 16'h124, 32'h8012_3456, 2'd0);
        expect_read(0, 16'h124, 32'h00AB_CD42, "I2C_COMMAND A keeps the running command");
        i2c_status[0] = 1'b0;
        expect_read(0, 16'h128, 32'h0000_C300, "I2C_STATUS A");
        test_end;

        test_begin("mdio_command");
        mdio_status[0] = 1'b0;
        expect_write(1, 16'h41C, 32'h1234_0421, 2'd0);
        check(mdio_command[63:32] == 32'h1234_0421, "port B MDIO command output");
        expect_read(0, 16'h41C, 32'h1234_0421, "MDIO_COMMAND B");
        mdio_status[32] = 1'b1;
        expect_write(1, 16'h41C, 32'h5678_0000, 2'd0);
        expect_read(1, 16'h41C, 32'h1234_0421, "MDIO_COMMAND B keeps the running command");
        mdio_status[32] = 1'b0;
        test_end;

        // reset mid-traffic, and an access in the first cycle after it
        test_begin("reset_mid_traffic");
        expect_write(0, 16'h018, 32'h5555_AAAA, 2'd0);
        pulse_events(16'h0001, 6'd0);
        @(posedge clk);
        #1;
        start(0, 1'b1, 16'h018, 32'h7777_7777);
        rst = 1'b1;
        repeat (3) @(posedge clk);
        #1;
        request = 2'b00;
        check(response == 2'b00, "no response while in reset");
        rst = 1'b0;
        start(1, 1'b0, 16'h018, 32'h0);
        finish(1);
        check(reply_data[1] == 32'h0 && reply_status[1] == 0, $sformatf("first access after reset read %h", reply_data[1]));
        expect_read(0, 16'h104, 32'h0, "FRAMES_GOOD A after reset");
        expect_read(0, 16'h00C, 32'd1666667, "SYNC_PERIOD after reset");
        @(posedge clk);
        #1 start(0, 1'b1, 16'h018, 32'h600D_F00D);
        finish(0);
        expect_read(0, 16'h018, 32'h600D_F00D, "SCRATCH written just after reset");
        test_end;

        report;
    end

    // Unmapped addresses of every block
    task automatic foreach_unmapped;
        reg [15:0] addresses [0:13];
        integer    item;
        begin
            addresses[0]  = 16'h028;  addresses[1]  = 16'h0FC;  addresses[2]  = 16'h134;
            addresses[3]  = 16'h234;  addresses[4]  = 16'h1FC;  addresses[5]  = 16'h334;
            addresses[6]  = 16'h434;  addresses[7]  = 16'h500;  addresses[8]  = 16'h800;
            addresses[9]  = 16'hFFFC; addresses[10] = 16'h3FC;  addresses[11] = 16'h080;
            addresses[12] = 16'h1100; addresses[13] = 16'h0300 + 16'h1000;
            for (item = 0; item < 14; item = item + 1) begin
                access(item % 2, 1'b0, addresses[item], 32'h0, value, status);
                check(value == 32'h0 && status == 2'd1,
                      $sformatf("read 0x%04h: %h status %0d", addresses[item], value, status));
                access(item % 2, 1'b1, addresses[item], 32'hFFFF_FFFF, value, status);
                check(status == 2'd1, $sformatf("write 0x%04h: status %0d", addresses[item], status));
            end
        end
    endtask

    initial begin
        #20_000_000;
        $display("time-out");
        $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
        $fatal(1, "time-out");
    end

endmodule
