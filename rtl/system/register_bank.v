// ============================================================================
// register_bank.v : control, status and counter registers
// ============================================================================
`default_nettype none

module register_bank (
    input  wire        clk,
    input  wire        rst,

    // Command ports, one per Ethernet port
    input  wire [1:0]  request,
    input  wire [1:0]  request_write,
    /* verilator lint_off UNUSEDSIGNAL */
    // Byte address bits 1:0 are ignored
    input  wire [31:0] request_address,     // {port B [15:0], port A [15:0]}
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [63:0] request_data,        // {port B, port A}
    output reg  [1:0]  response,
    output reg  [31:0] response_data,
    output reg  [1:0]  response_status,

    // Global configuration
    output reg  [3:0]  soft_reset,          // {checker, search, camera B, camera A}
    output reg  [31:0] sync_period,
    output reg  [3:0]  threshold,
    output reg  [3:0]  fill_min,
    input  wire [3:0]  pll_locks,

    // Camera link state and events
    input  wire [25:0] link_state,          // {camera B [12:0], camera A [12:0]}
    input  wire [63:0] camera_steps,        // per counter 4 bits, per camera 8: clock, missed, timeout,
                                            // sequence, tag, crc, flagged, good
    input  wire [7:0]  store_steps,         // line check failures {camera B, camera A}

    // Frame store interface test. The result is a sys-domain word, stable
    // while the synchronized done is high.
    input  wire        store_test_done,
    input  wire [51:0] store_test_result,  // {DQ [31:0], address A12..A0, DQM [3:0], bank [1:0], pass}

    // Camera I2C
    output reg  [1:0]  link_control,        // deserializer bit order {camera B, camera A}
    output reg  [63:0] i2c_command,         // {camera B, camera A}
    output reg  [1:0]  i2c_start,
    input  wire [31:0] i2c_status,          // {camera B [15:0], camera A [15:0]}

    // Network configuration per port
    output reg  [95:0] mac_address,         // {port B [47:0], port A [47:0]}
    output reg  [63:0] ip_address,
    output reg  [95:0] dest_mac_address,
    output reg  [63:0] dest_ip_address,
    output reg  [63:0] udp_ports,           // per port {source, destination}
    output reg  [1:0]  phy_reset,

    // PHY management
    output reg  [63:0] mdio_command,
    output reg  [1:0]  mdio_start,
    input  wire [63:0] mdio_status,         // per port {read data [31:16], busy [0]}

    // Network counts per port, 4 bits each: [0] tx datagram, [1] rx frame, [2] rx error
    input  wire [23:0] network_steps
);

    localparam [31:0] ID      = 32'h52464F31;
    localparam [31:0] VERSION = 32'h00020100;

    // ------------------------------------------------------------------------
    // Port arbitration
    // ------------------------------------------------------------------------
    // Round robin between the two ports. A port holds its request until its
    // response, so a request that loses is served next. The chosen request
    // is registered and served in the next cycle, its read value registered
    // in the one after, and no port is chosen while one is in flight or in
    // its response cycle, so no request is served twice.
    reg        last_port;
    reg        access;
    reg        access_port;
    reg        access_write;
    reg [15:0] access_address;
    reg [31:0] access_data;
    reg        read_pending;
    reg        read_port;
    reg [31:0] read_q;
    reg        mapped_q;

    wire [1:0]  eligible     = request & ~response & {2{!access && !read_pending}};
    wire        pick_b       = eligible[1] && (!eligible[0] || last_port == 1'b0);
    wire        select       = |eligible;
    wire [15:2] word_address = pick_b ? request_address[31:18] : request_address[15:2];

    always @(posedge clk) begin
        if (rst) begin
            access         <= 1'b0;
            access_port    <= 1'b0;
            access_write   <= 1'b0;
            access_address <= 16'd0;
            access_data    <= 32'd0;
        end else begin
            access <= select;
            if (select) begin
                access_port    <= pick_b;
                access_write   <= request_write[pick_b];
                access_address <= {word_address, 2'b00};
                access_data    <= pick_b ? request_data[63:32] : request_data[31:0];
            end
        end
    end

    wire camera_block  = access_address[15:8] == 8'h01 || access_address[15:8] == 8'h02;
    wire network_block = access_address[15:8] == 8'h03 || access_address[15:8] == 8'h04;
    wire block_select  = access_address[15:8] == 8'h02 || access_address[15:8] == 8'h04;

    // ------------------------------------------------------------------------
    // Register memory
    // ------------------------------------------------------------------------
    // One block RAM holds the counters and a copy of the wide rw registers,
    // whose flops drive the outputs. Words 0 to 15 are the camera counters
    // (camera B from 8, in address order from FRAMES_GOOD), 16 to 21 the
    // network counters (port B from 19), 22 and 23 STORE_ERRORS of camera A
    // and B, 32 to 47 the network registers from MAC_HIGH to MDIO_COMMAND
    // (port B from 40), 48 and 49 I2C_COMMAND, 54 SCRATCH and 55 SYNC_PERIOD.
    //
    // Each counter has a free-running accumulator of its events, and its word
    // holds the count and the accumulator value that the count includes.
    // Every cycle one word is read, and in the next cycle the accumulator's
    // growth since that value is added and the word written back. A register
    // access to the memory takes that cycle, and the sweep of the counters
    // waits.
    localparam COUNTERS          = 24;
    localparam ACCUMULATOR_WIDTH = 6;
    localparam [63:0] WORDS_USED = 64'h00C3_FFFF_00FF_FFFF;

    wire [4*COUNTERS-1:0] steps = {store_steps, network_steps, camera_steps};

    // Word of the access
    wire       camera_counter_address  = camera_block && access_address[7:0] >= 8'h04 &&
                                         access_address[7:0] <= 8'h20;
    wire       network_counter_address = network_block && (access_address[7:0] == 8'h24 ||
                                         access_address[7:0] == 8'h28 || access_address[7:0] == 8'h2C);
    wire       network_copy_address    = network_block && access_address[7:5] == 3'd0;
    wire       store_counter_address   = camera_block && access_address[7:0] == 8'h30;
    wire       i2c_copy_address        = camera_block && access_address[7:0] == 8'h24;
    wire       global_copy_address     = access_address == 16'h000C || access_address == 16'h0018;
    wire       counter_address         = camera_counter_address || network_counter_address ||
                                         store_counter_address;
    wire       memory_access           = access && (counter_address || network_copy_address ||
                                                    i2c_copy_address || global_copy_address);

    wire [2:0] network_counter_offset = access_address[7:0] == 8'h24 ? 3'd0 :
                                        access_address[7:0] == 8'h28 ? 3'd1 : 3'd2;
    reg  [5:0] access_index;

    always @(*) begin
        if (camera_counter_address)
            access_index = {2'b00, block_select, access_address[4:2] - 3'd1};
        else if (network_counter_address)
            access_index = 6'd16 + (block_select ? 6'd3 : 6'd0) + {3'd0, network_counter_offset};
        else if (store_counter_address)
            access_index = {5'b01011, block_select};
        else if (network_copy_address)
            access_index = {2'b10, block_select, access_address[4:2]};
        else if (i2c_copy_address)
            access_index = {5'b11000, block_select};
        else
            access_index = {4'b1101, access_address[3:2]};
    end

    // A command written while its master is busy is ignored
    wire command_busy = i2c_copy_address ? (block_select ? i2c_status[16] : i2c_status[0]) :
                        access_address[4:2] == 3'd7 && (block_select ? mdio_status[32] : mdio_status[0]);
    wire copy_store   = access_write && !counter_address && !command_busy;
    wire narrow       = network_copy_address && (access_address[4:2] == 3'd0 || access_address[4:2] == 3'd3);
    wire [31:0] store_value = {access_data[31] && !narrow && !i2c_copy_address,
                               access_data[30:16] & {15{!narrow}}, access_data[15:0]};

    function [31:0] reset_value(input [5:0] index);
        case (index)
            6'd32, 6'd40: reset_value = 32'h00000252;
            6'd33:        reset_value = 32'h46000000;
            6'd41:        reset_value = 32'h46000001;
            6'd34:        reset_value = 32'hC0A8010A;
            6'd42:        reset_value = 32'hC0A8010B;
            6'd35, 6'd43: reset_value = 32'h0000FFFF;
            6'd36, 6'd44,
            6'd37, 6'd45: reset_value = 32'hFFFFFFFF;
            6'd38, 6'd46: reset_value = 32'hC350C351;
            6'd55:        reset_value = 32'd1666667;
            default:      reset_value = 32'd0;
        endcase
    endfunction

    // Read stage
    reg  [4:0]  sweep_index;
    reg  [63:0] unwritten;

    // Flags of the words that no access reaches are left without a load,
    // so synthesis drops them.
    wire [63:0] unwritten_used = unwritten & WORDS_USED;
    reg  [ACCUMULATOR_WIDTH-1:0] accumulator [0:COUNTERS-1];

    wire [5:0] operation_index   = memory_access ? access_index : {1'b0, sweep_index};
    wire       operation_counter = !memory_access || counter_address;
    wire       operation_clear   = memory_access && counter_address && access_write;

    // Write stage
    reg         write_valid;
    reg  [5:0]  write_index;
    reg         write_read;
    reg         write_count;
    reg         write_initial;
    reg         write_bypass;
    reg  [31:0] initial_value;
    reg  [ACCUMULATOR_WIDTH-1:0] taken;
    reg  [ACCUMULATOR_WIDTH+31:0] last_word;
    reg  [ACCUMULATOR_WIDTH+31:0] memory_q;

    wire        same_index = write_valid && write_index == operation_index;
    wire [ACCUMULATOR_WIDTH+31:0] stored = write_bypass ? last_word : memory_q;
    wire [ACCUMULATOR_WIDTH-1:0]  growth = taken - (write_initial ? {ACCUMULATOR_WIDTH{1'b0}} : stored[ACCUMULATOR_WIDTH+31:32]);
    wire [31:0] sum = (write_initial ? initial_value : stored[31:0]) +
                      {{(32-ACCUMULATOR_WIDTH){1'b0}}, write_count ? growth : {ACCUMULATOR_WIDTH{1'b0}}};

    // A read of the word written at the same edge has no defined value, so
    // the write stage takes the previous word instead.
    (* ram_style = "block", no_rw_check *) reg [ACCUMULATOR_WIDTH+31:0] register_memory [0:63];

    always @(posedge clk) begin
        memory_q <= register_memory[operation_index];
        if (write_valid)
            register_memory[write_index] <= {taken, sum};
    end

    // Accumulators
    integer counter;

    always @(posedge clk) begin
        for (counter = 0; counter < COUNTERS; counter = counter + 1) begin
            if (rst)
                accumulator[counter] <= {ACCUMULATOR_WIDTH{1'b0}};
            else
                accumulator[counter] <= accumulator[counter] + {{(ACCUMULATOR_WIDTH-4){1'b0}}, steps[4*counter +: 4]};
        end
    end

    // After a reset a word holds its reset value until it is first written.
    // A clear starts the count from the accumulator value of its own cycle,
    // so the events of that cycle follow the clear.
    always @(posedge clk) begin
        if (rst) begin
            sweep_index   <= 5'd0;
            unwritten     <= {64{1'b1}};
            write_valid   <= 1'b0;
            write_index   <= 6'd0;
            write_read    <= 1'b0;
            write_count   <= 1'b0;
            write_initial <= 1'b0;
            write_bypass  <= 1'b0;
            initial_value <= 32'd0;
            taken         <= {ACCUMULATOR_WIDTH{1'b0}};
            last_word     <= {(ACCUMULATOR_WIDTH+32){1'b0}};
        end else begin
            if (!memory_access)
                sweep_index <= sweep_index == COUNTERS - 1 ? 5'd0 : sweep_index + 5'd1;

            unwritten[operation_index] <= 1'b0;
            write_valid   <= 1'b1;
            write_index   <= operation_index;
            write_read    <= memory_access && !access_write;
            write_count   <= operation_counter && !operation_clear;
            write_initial <= operation_clear || (memory_access && copy_store) ||
                             (unwritten_used[operation_index] && !same_index);
            write_bypass  <= same_index;
            initial_value <= operation_clear ? 32'd0 :
                             memory_access && copy_store ? store_value : reset_value(operation_index);
            taken         <= operation_counter ? accumulator[operation_index[4:0]] : {ACCUMULATOR_WIDTH{1'b0}};
            last_word     <= {taken, sum};
        end
    end

    // ------------------------------------------------------------------------
    // Writable registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            last_port        <= 1'b0;
            soft_reset       <= 4'd0;
            sync_period      <= 32'd1666667;
            threshold        <= 4'd1;
            fill_min         <= 4'd2;
            link_control     <= 2'b00;
            i2c_command      <= 64'd0;
            i2c_start        <= 2'b00;
            mac_address      <= {48'h0252_4600_0001, 48'h0252_4600_0000};
            ip_address       <= {32'hC0A8010B, 32'hC0A8010A};
            dest_mac_address <= {96{1'b1}};
            dest_ip_address  <= {64{1'b1}};
            udp_ports        <= {16'd50000, 16'd50001, 16'd50000, 16'd50001};
            phy_reset        <= 2'b00;
            mdio_command     <= 64'd0;
            mdio_start       <= 2'b00;
        end else begin
            i2c_start  <= 2'b00;
            mdio_start <= 2'b00;

            if (select)
                last_port <= pick_b;

            if (access && access_write) begin
                case (access_address)
                    16'h0008: soft_reset  <= access_data[3:0];
                    16'h000C: sync_period <= access_data;
                    16'h0010: threshold   <= access_data[3:0];
                    16'h0014: fill_min    <= access_data[3:0];
                    default: ;
                endcase

                if (camera_block && access_address[7:0] == 8'h2C)
                    link_control[block_select] <= access_data[0];

                // A command written while its master is busy is ignored
                if (camera_block && access_address[7:0] == 8'h24 &&
                    !(block_select ? i2c_status[16] : i2c_status[0])) begin
                    if (block_select) i2c_command[63:32] <= {1'b0, access_data[30:0]};
                    else              i2c_command[31:0]  <= {1'b0, access_data[30:0]};
                    i2c_start[block_select] <= access_data[31];
                end

                if (network_block) begin
                    case (access_address[7:0])
                        8'h00: if (block_select) mac_address[95:80]      <= access_data[15:0];
                               else              mac_address[47:32]      <= access_data[15:0];
                        8'h04: if (block_select) mac_address[79:48]      <= access_data;
                               else              mac_address[31:0]       <= access_data;
                        8'h08: if (block_select) ip_address[63:32]       <= access_data;
                               else              ip_address[31:0]        <= access_data;
                        8'h0C: if (block_select) dest_mac_address[95:80] <= access_data[15:0];
                               else              dest_mac_address[47:32] <= access_data[15:0];
                        8'h10: if (block_select) dest_mac_address[79:48] <= access_data;
                               else              dest_mac_address[31:0]  <= access_data;
                        8'h14: if (block_select) dest_ip_address[63:32]  <= access_data;
                               else              dest_ip_address[31:0]   <= access_data;
                        8'h18: if (block_select) udp_ports[63:32]        <= access_data;
                               else              udp_ports[31:0]         <= access_data;
                        8'h1C: if (!(block_select ? mdio_status[32] : mdio_status[0])) begin
                            if (block_select) mdio_command[63:32] <= access_data;
                            else              mdio_command[31:0]  <= access_data;
                            mdio_start[block_select] <= 1'b1;
                        end
                        8'h30: phy_reset[block_select] <= access_data[0];
                        default: ;
                    endcase
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------------
    reg [31:0] read_value;
    reg        read_mapped;
    wire [12:0] camera_link = block_select ? link_state[25:13] : link_state[12:0];

    always @(*) begin
        read_value  = 32'd0;
        read_mapped = 1'b1;
        case (access_address)
            16'h0000: read_value = ID;
            16'h0004: read_value = VERSION;
            16'h0008: read_value = {28'd0, soft_reset};
            16'h000C: ;
            16'h0010: read_value = {28'd0, threshold};
            16'h0014: read_value = {28'd0, fill_min};
            16'h0018: ;
            16'h001C: read_value = {28'd0, pll_locks};
            16'h0020, 16'h0024: ;
            default: begin
                read_mapped = 1'b0;
                if (camera_block) begin
                    read_mapped = 1'b1;
                    case (access_address[7:0])
                        8'h00: read_value = {19'd0, camera_link};
                        8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h24, 8'h30: ;
                        8'h28: read_value = {16'd0, block_select ? i2c_status[31:16] : i2c_status[15:0]};
                        8'h2C: read_value = {31'd0, link_control[block_select]};
                        default: read_mapped = 1'b0;
                    endcase
                end else if (network_block) begin
                    read_mapped = 1'b1;
                    case (access_address[7:0])
                        8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C,
                        8'h24, 8'h28, 8'h2C: ;
                        8'h20: read_value = block_select ? mdio_status[63:32] : mdio_status[31:0];
                        8'h30: read_value = {31'd0, phy_reset[block_select]};
                        default: read_mapped = 1'b0;
                    endcase
                end
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Interface test words
    // ------------------------------------------------------------------------
    // The result word crosses here. It is sampled only while the synchronized
    // done is high, when the sys side has held it for at least two reg
    // cycles, and a sys reset that clears it always comes with a reg reset.
    // The words join the reply beside read_q and stay 0 for any other
    // access, which keeps 53 inputs out of the read mux.
    wire [31:0] store_test_word = {3'd0, store_test_result[19:7], 4'd0, store_test_result[6:3],
                                   2'd0, store_test_result[2:1], 2'd0, store_test_result[0], 1'b1};
    reg  [31:0] store_read;

    always @(posedge clk) begin
        if (rst || !(access && !access_write && access_address[15:3] == 13'h0004 && store_test_done))
            store_read <= 32'd0;
        else
            store_read <= access_address[2] ? store_test_result[51:20] : store_test_word;
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------
    // The read value is registered before the response, so the address
    // decode and the read mux take a cycle of their own. A read of the
    // memory takes the sum of its write stage instead, in the same cycle.
    always @(posedge clk) begin
        if (rst) begin
            read_pending    <= 1'b0;
            read_port       <= 1'b0;
            read_q          <= 32'd0;
            mapped_q        <= 1'b0;
            response        <= 2'b00;
            response_data   <= 32'd0;
            response_status <= 2'd0;
        end else begin
            read_pending <= access;
            if (access) begin
                read_port <= access_port;
                read_q    <= access_write ? access_data : read_value;
                mapped_q  <= read_mapped;
            end

            response <= 2'b00;
            if (read_pending) begin
                response[read_port] <= 1'b1;
                response_data       <= write_read ? sum : read_q | store_read;
                response_status     <= mapped_q ? 2'd0 : 2'd1;
            end
        end
    end

endmodule

`default_nettype wire
