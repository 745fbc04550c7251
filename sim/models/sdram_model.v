// ============================================================================
// sdram_model.v : 32-bit SDR SDRAM with checks and pin faults
// ============================================================================
`timescale 1ps/1fs

module sdram_model #(
    parameter        INIT_WAIT_CYCLES  = 25000,  // power-up wait before the first command
    parameter        INIT_REFRESHES    = 8,      // AUTO REFRESH needed before MODE
    parameter        ROWS_STORED       = 1024,   // rows 0 .. ROWS_STORED-1 of each bank
    parameter        SPARE_ROWS        = 64,     // other rows, taken as they are opened
    parameter        CAS_LATENCY       = 3,
    parameter        T_RCD             = 3,
    parameter        T_RP              = 3,
    parameter        T_RAS             = 6,
    parameter        T_RC              = 8,
    parameter        T_WR              = 2,
    parameter        T_RFC             = 9,
    parameter        T_RRD             = 2,
    parameter        T_MRD             = 2,
    parameter        REFRESH_INTERVAL  = 976,    // cycles per refresh on average
    parameter        REFRESH_OWED_MAX  = 8,      // refreshes that may be postponed
    parameter real   T_AC              = 5400.0, // clock to data out, ps
    parameter real   T_OH              = 2700.0, // data out hold after the next clock, ps
    parameter real   T_RETURN          = 4550.0, // pad and board delay of the clock out and the data back, ps
    parameter real   T_IS              = 1500.0, // input setup, ps
    parameter real   T_IH              = 800.0,  // input hold, ps
    parameter [31:0] INIT_VALUE        = 32'd0,
    parameter        OPEN_LEVEL        = 1'b1,   // device input of an open DQ line
    parameter        STOP_ON_ERROR     = 1
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [3:0]  dqm,
    inout  wire [31:0] dq
);

    localparam COLUMNS = 512;
    localparam WORDS   = (4 * ROWS_STORED + SPARE_ROWS) * COLUMNS;

    // ------------------------------------------------------------------------
    // Storage and counters
    // ------------------------------------------------------------------------
    reg [31:0] memory [0:WORDS-1];
    integer    i;

    initial
        for (i = 0; i < WORDS; i = i + 1)
            memory[i] = INIT_VALUE;

    integer errors;
    integer cycle;
    integer commands;
    integer reads;
    integer writes;
    integer refreshes;

    initial begin
        errors    = 0;
        cycle     = 0;
        commands  = 0;
        reads     = 0;
        writes    = 0;
        refreshes = 0;
    end

    // An address or bank fault breaks the command rules by itself, so while
    // one acts a broken rule is counted as its effect and the model goes on.
    integer fault_effects;
    reg     address_fault_on;

    initial begin
        fault_effects    = 0;
        address_fault_on = 1'b0;
    end

    task fail;
        input [8*96-1:0] message;
        begin
            if (address_fault_on) begin
                fault_effects = fault_effects + 1;
                if (fault_effects <= 4)
                    $display("@@SDRAM fault effect, cycle %0d at %0.3f ns: %0s", cycle, $realtime / 1000.0, message);
            end else begin
                errors = errors + 1;
                $display("MODEL ERROR: %m sdram cycle %0d at %0.3f ns: %0s", cycle, $realtime / 1000.0, message);
                if (STOP_ON_ERROR)
                    $fatal(1, "sdram_model stopped on a protocol or timing error");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Pin faults
    // ------------------------------------------------------------------------
    // Address lines are numbered 0 to 12 for A0 to A12, and 13 and 14 for
    // BA0 and BA1. A stuck or bridged line acts on both sides of the pin.
    // An open DQ line gives the device OPEN_LEVEL, and the controller the
    // level that the controller drove last. While a DQ or DQM fault acts,
    // every read beat drives all four lanes, and a lane that the device
    // masks shows the controller's last level, as the bus holds it. Under an
    // address fault a READ or WRITE can meet a bank without an open row. The
    // device ignores it, and such a read shows the last level as well. The
    // last level is taken from the net while the model does not drive it,
    // which needs a four-state simulator.
    localparam FAULT_NONE      = 0,
               FAULT_DQ_STUCK0 = 1,
               FAULT_DQ_STUCK1 = 2,
               FAULT_DQ_AND    = 3,
               FAULT_DQ_OR     = 4,
               FAULT_DQ_OPEN   = 5,
               FAULT_DQM_STUCK0 = 6,
               FAULT_DQM_STUCK1 = 7,
               FAULT_ADDRESS_STUCK0 = 8,
               FAULT_ADDRESS_STUCK1 = 9,
               FAULT_ADDRESS_AND    = 10,
               FAULT_ADDRESS_OR     = 11;

    integer    fault_kind;
    integer    fault_line;
    integer    fault_other;
    real       fault_from;
    reg        fault_on;
    reg [31:0] last_driven;

    integer    drop_bank;
    integer    drop_row;
    integer    drop_column;
    real       drop_from;
    reg        drop_armed;
    reg        burst_dropped;
    reg        burst_unanswered;
    integer    drops;
    integer    flips;

    initial begin
        fault_kind    = FAULT_NONE;
        fault_line    = 0;
        fault_other   = 0;
        fault_from    = 0.0;
        fault_on      = 1'b0;
        last_driven   = 32'd0;
        drop_bank     = 0;
        drop_row      = 0;
        drop_column   = 0;
        drop_from     = 0.0;
        drop_armed    = 1'b0;
        burst_dropped = 1'b0;
        burst_unanswered = 1'b0;
        drops         = 0;
        flips         = 0;
    end

    function integer fault_code;
        input [8*16-1:0] name;
        begin
            case (name)
                "none":           fault_code = FAULT_NONE;
                "dq_stuck0":      fault_code = FAULT_DQ_STUCK0;
                "dq_stuck1":      fault_code = FAULT_DQ_STUCK1;
                "dq_and":         fault_code = FAULT_DQ_AND;
                "dq_or":          fault_code = FAULT_DQ_OR;
                "dq_open":        fault_code = FAULT_DQ_OPEN;
                "dqm_stuck0":     fault_code = FAULT_DQM_STUCK0;
                "dqm_stuck1":     fault_code = FAULT_DQM_STUCK1;
                "address_stuck0", "bank_stuck0": fault_code = FAULT_ADDRESS_STUCK0;
                "address_stuck1", "bank_stuck1": fault_code = FAULT_ADDRESS_STUCK1;
                "address_and",    "bank_and":    fault_code = FAULT_ADDRESS_AND;
                "address_or",     "bank_or":     fault_code = FAULT_ADDRESS_OR;
                default:          fault_code = -1;
            endcase
        end
    endfunction

    // Bank faults name their lines 0 and 1
    task inject;
        input [8*16-1:0] name;
        input integer    line;
        input integer    other;
        input real       from_ps;
        integer          offset;
        begin
            offset = (name == "bank_stuck0" || name == "bank_stuck1" || name == "bank_and"
                      || name == "bank_or") ? 13 : 0;
            fault_kind  = fault_code(name);
            fault_line  = line + offset;
            fault_other = other + offset;
            fault_from  = from_ps;
            if (fault_kind < 0)
                fail("unknown fault name");
            $display("@@SDRAM fault %0s, line %0d, other %0d, from %0.3f us", name, line, other, from_ps / 1.0e6);
        end
    endtask

    task flip_bit;
        input integer bank;
        input integer row;
        input integer column;
        input integer bit_index;
        integer       base;
        begin
            find_row(bank, row, base);
            memory[base + column] = memory[base + column] ^ (32'd1 << bit_index);
            flips = flips + 1;
            $display("@@SDRAM flipped bank %0d row %0d column %0d bit %0d at %0.3f us",
                     bank, row, column, bit_index, $realtime / 1.0e6);
        end
    endtask

    // The next write burst to this bank, row and column, at or after the
    // given time, is not stored
    task drop_write;
        input integer bank;
        input integer row;
        input integer column;
        input real    from_ps;
        begin
            drop_bank   = bank;
            drop_row    = row;
            drop_column = column;
            drop_from   = from_ps;
            drop_armed  = 1'b1;
        end
    endtask

    function [31:0] pair_level;
        input [31:0] value;
        input integer kind;
        input integer line;
        input integer other;
        reg          level;
        begin
            pair_level = value;
            level = (kind == FAULT_DQ_AND || kind == FAULT_ADDRESS_AND) ? value[line] & value[other]
                                                                        : value[line] | value[other];
            pair_level[line]  = level;
            pair_level[other] = level;
        end
    endfunction

    // Data that the device takes in a write beat
    function [31:0] device_data;
        input [31:0] value;
        begin
            device_data = value;
            case (fault_kind)
                FAULT_DQ_STUCK0: device_data[fault_line] = 1'b0;
                FAULT_DQ_STUCK1: device_data[fault_line] = 1'b1;
                FAULT_DQ_AND, FAULT_DQ_OR: device_data = pair_level(value, fault_kind, fault_line, fault_other);
                FAULT_DQ_OPEN:   device_data[fault_line] = OPEN_LEVEL;
                default: ;
            endcase
        end
    endfunction

    // Data that the controller sees in a read beat
    function [31:0] controller_data;
        input [31:0] value;
        input [3:0]  lanes;
        begin
            controller_data = (value & byte_mask(lanes)) | (last_driven & ~byte_mask(lanes));
            case (fault_kind)
                FAULT_DQ_STUCK0: controller_data[fault_line] = 1'b0;
                FAULT_DQ_STUCK1: controller_data[fault_line] = 1'b1;
                FAULT_DQ_AND, FAULT_DQ_OR:
                    controller_data = pair_level(controller_data, fault_kind, fault_line, fault_other);
                FAULT_DQ_OPEN:   controller_data[fault_line] = last_driven[fault_line];
                default: ;
            endcase
        end
    endfunction

    function [3:0] device_mask;
        input [3:0] mask;
        begin
            device_mask = mask;
            if (fault_kind == FAULT_DQM_STUCK0)
                device_mask[fault_line] = 1'b0;
            if (fault_kind == FAULT_DQM_STUCK1)
                device_mask[fault_line] = 1'b1;
        end
    endfunction

    // Bank and address lines as {BA1, BA0, A12 .. A0}
    function [14:0] device_address;
        input [14:0] pins;
        begin
            device_address = pins;
            case (fault_kind)
                FAULT_ADDRESS_STUCK0: device_address[fault_line] = 1'b0;
                FAULT_ADDRESS_STUCK1: device_address[fault_line] = 1'b1;
                FAULT_ADDRESS_AND, FAULT_ADDRESS_OR:
                    device_address = pair_level({17'd0, pins}, fault_kind, fault_line, fault_other);
                default: ;
            endcase
        end
    endfunction

    // Faults from plusargs: +sdram_fault=NAME +sdram_line=N +sdram_other=M
    // +sdram_fault_us=T, +sdram_flip=BANK,ROW,COLUMN,BIT +sdram_flip_us=T,
    // +sdram_drop=BANK,ROW,COLUMN +sdram_drop_us=T
    reg [8*16-1:0] plus_name;
    reg [8*40-1:0] plus_text;
    integer        plus_line;
    integer        plus_other;
    real           plus_us;
    integer        plus_bank;
    integer        plus_row;
    integer        plus_column;
    integer        plus_bit;

    initial begin
        if ($value$plusargs("sdram_fault=%s", plus_name)) begin
            if (!$value$plusargs("sdram_line=%d", plus_line))
                plus_line = 0;
            if (!$value$plusargs("sdram_other=%d", plus_other))
                plus_other = plus_line;
            if (!$value$plusargs("sdram_fault_us=%f", plus_us))
                plus_us = 0.0;
            inject(plus_name, plus_line, plus_other, plus_us * 1.0e6);
        end
        if ($value$plusargs("sdram_drop=%s", plus_text)) begin
            if ($sscanf(plus_text, "%d,%d,%d", plus_bank, plus_row, plus_column) != 3)
                fail("unparsed +sdram_drop");
            if (!$value$plusargs("sdram_drop_us=%f", plus_us))
                plus_us = 0.0;
            drop_write(plus_bank, plus_row, plus_column, plus_us * 1.0e6);
        end
        if ($value$plusargs("sdram_flip=%s", plus_text)) begin
            if ($sscanf(plus_text, "%d,%d,%d,%d", plus_bank, plus_row, plus_column, plus_bit) != 4)
                fail("unparsed +sdram_flip");
            if (!$value$plusargs("sdram_flip_us=%f", plus_us))
                plus_us = 0.0;
            #(plus_us * 1.0e6);
            flip_bit(plus_bank, plus_row, plus_column, plus_bit);
        end
    end

    // ------------------------------------------------------------------------
    // Input setup and hold
    // ------------------------------------------------------------------------
    real control_change;
    real data_change;
    real clock_edge;
    reg  write_beat_taken;

    initial begin
        control_change = -1.0e9;
        data_change    = -1.0e9;
        clock_edge     = -1.0e9;
    end

    always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
        control_change = $realtime;
        if (cycle > 0 && $realtime - clock_edge < T_IH)
            fail("control input hold time");
    end

    always @(dq) begin
        data_change = $realtime;
        if (write_beat_taken && $realtime - clock_edge < T_IH)
            fail("write data hold time");
    end

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    reg        bank_active [0:3];
    integer    bank_row    [0:3];
    integer    bank_base   [0:3];
    integer    last_active [0:3];
    integer    last_precharge [0:3];
    integer    last_write_beat [0:3];
    integer    last_active_any;
    integer    last_refresh;
    integer    last_mode;

    reg        initialized;
    reg        precharged_all;
    integer    init_refreshes;
    integer    refresh_epoch;
    integer    refreshes_since;
    integer    burst_length;
    reg        single_write;

    initial begin
        for (i = 0; i < 4; i = i + 1) begin
            bank_active[i]     = 1'b0;
            bank_row[i]        = 0;
            bank_base[i]       = 0;
            last_active[i]     = -1000;
            last_precharge[i]  = -1000;
            last_write_beat[i] = -1000;
        end
        last_active_any = -1000;
        last_refresh    = -1000;
        last_mode       = -1000;
        initialized     = 1'b0;
        precharged_all  = 1'b0;
        init_refreshes  = 0;
        refresh_epoch   = 0;
        refreshes_since = 0;
        burst_length    = 8;
        single_write    = 1'b0;
    end

    // Burst in progress, reads and writes share the data bus
    localparam IDLE = 0, READING = 1, WRITING = 2;

    integer burst_kind;
    integer burst_bank;
    integer burst_start_column;
    integer burst_index;
    integer burst_total;
    reg     burst_auto_precharge;
    integer auto_precharge_bank;
    integer auto_precharge_at;

    initial begin
        burst_kind           = IDLE;
        burst_bank           = 0;
        burst_start_column   = 0;
        burst_index          = 0;
        burst_total          = 0;
        burst_auto_precharge = 1'b0;
        auto_precharge_bank  = 0;
        auto_precharge_at    = -1;
        write_beat_taken     = 1'b0;
    end

    // Read pipeline, entry k was produced k cycles ago
    reg        pipe_valid   [0:7];
    reg        pipe_floating [0:7];
    reg [31:0] pipe_data    [0:7];
    reg [3:0]  dqm_history  [0:2];

    initial begin
        for (i = 0; i < 8; i = i + 1) begin
            pipe_valid[i]    = 1'b0;
            pipe_floating[i] = 1'b0;
            pipe_data[i]     = 32'd0;
        end
        for (i = 0; i < 3; i = i + 1)
            dqm_history[i] = 4'hF;
    end

    // Output drive
    reg [31:0] drive_value;
    reg [3:0]  drive_enable;
    reg [31:0] next_value;
    reg [3:0]  next_enable;
    reg [3:0]  driving_now;

    initial begin
        drive_value  = 32'd0;
        drive_enable = 4'd0;
        driving_now  = 4'd0;
    end

    // The bench drives the clock pin without delay, so the read data reach
    // the net T_RETURN late, which stands for the clock's way out and the
    // data's way back. The delay is a transport delay, so the scrambled word
    // between two beats is never swallowed.
    reg [31:0] net_value;
    reg [3:0]  net_enable;

    initial begin
        net_value  = 32'd0;
        net_enable = 4'd0;
    end

    always @(drive_value)  net_value  <= #(T_RETURN) drive_value;
    always @(drive_enable) net_enable <= #(T_RETURN) drive_enable;

    assign dq[7:0]   = net_enable[0] ? net_value[7:0]   : 8'bz;
    assign dq[15:8]  = net_enable[1] ? net_value[15:8]  : 8'bz;
    assign dq[23:16] = net_enable[2] ? net_value[23:16] : 8'bz;
    assign dq[31:24] = net_enable[3] ? net_value[31:24] : 8'bz;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------
    // Rows from ROWS_STORED up take a spare row when first opened
    integer spare_key [0:SPARE_ROWS-1];
    integer spares_used;

    initial begin
        spares_used = 0;
        for (i = 0; i < SPARE_ROWS; i = i + 1)
            spare_key[i] = -1;
    end

    task find_row;
        input  integer bank;
        input  integer row;
        output integer base;
        integer        slot;
        begin
            if (row < ROWS_STORED) begin
                base = (bank * ROWS_STORED + row) * COLUMNS;
            end else begin
                slot = 0;
                while (slot < spares_used && spare_key[slot] != bank * 8192 + row)
                    slot = slot + 1;
                if (slot == spares_used) begin
                    if (spares_used == SPARE_ROWS) begin
                        fail("row beyond the modelled store and its spare rows");
                        slot = SPARE_ROWS - 1;
                    end else begin
                        spare_key[slot] = bank * 8192 + row;
                        spares_used     = spares_used + 1;
                    end
                end
                base = (4 * ROWS_STORED + slot) * COLUMNS;
            end
        end
    endtask

    function integer beat_column;
        input integer start;
        input integer index;
        input integer length;
        begin
            if (length >= COLUMNS)
                beat_column = (start + index) % COLUMNS;
            else
                beat_column = (start & ~(length - 1)) | ((start + index) & (length - 1));
        end
    endfunction

    function [31:0] byte_mask;
        input [3:0] mask;
        begin
            byte_mask = {{8{mask[3]}}, {8{mask[2]}}, {8{mask[1]}}, {8{mask[0]}}};
        end
    endfunction

    task close_bank;
        input integer bank;
        input integer at;
        begin
            if (at - last_active[bank] < T_RAS)
                fail("tRAS: PRECHARGE too soon after ACTIVE");
            if (at - last_write_beat[bank] < T_WR)
                fail("tWR: PRECHARGE too soon after write data");
            bank_active[bank]    = 1'b0;
            last_precharge[bank] = at;
        end
    endtask

    // ------------------------------------------------------------------------
    // Command decode and data transfer, one clock edge
    // ------------------------------------------------------------------------
    reg [3:0]  command;
    integer    bank;
    integer    column;
    integer    address;
    reg [31:0] write_mask;
    reg [14:0] pins_seen;
    reg [3:0]  mask_seen;
    integer    k;

    localparam [3:0] CMD_MODE      = 4'b0000;
    localparam [3:0] CMD_REFRESH   = 4'b0001;
    localparam [3:0] CMD_PRECHARGE = 4'b0010;
    localparam [3:0] CMD_ACTIVE    = 4'b0011;
    localparam [3:0] CMD_WRITE     = 4'b0100;
    localparam [3:0] CMD_READ      = 4'b0101;
    localparam [3:0] CMD_TERMINATE = 4'b0110;
    localparam [3:0] CMD_NOP       = 4'b0111;

    always @(posedge clk) begin
        cycle      = cycle + 1;
        clock_edge = $realtime;
        if ($realtime - control_change < T_IS && cycle > 1)
            fail("control input setup time");

        command = (!cke || cs_n) ? CMD_NOP : {1'b0, ras_n, cas_n, we_n};
        fault_on = fault_kind != FAULT_NONE && $realtime >= fault_from;
        address_fault_on = fault_on && fault_kind >= FAULT_ADDRESS_STUCK0;
        pins_seen = address_fault_on ? device_address({ba, a}) : {ba, a};
        mask_seen = fault_on ? device_mask(dqm) : dqm;
        bank      = pins_seen[14:13];
        if (fault_kind != FAULT_NONE && net_enable == 4'd0)
            for (k = 0; k < 32; k = k + 1)
                if (dq[k] === 1'b0 || dq[k] === 1'b1)
                    last_driven[k] = dq[k];

        // Auto precharge that falls due
        if (auto_precharge_at == cycle) begin
            close_bank(auto_precharge_bank, cycle);
            auto_precharge_at = -1;
        end

        // Refresh bookkeeping
        if (!cke)
            refresh_epoch = cycle;
        if (initialized && cke
                && (cycle - refresh_epoch) / REFRESH_INTERVAL - refreshes_since > REFRESH_OWED_MAX)
            fail("refresh interval: more than the allowed refreshes owed");

        // A controller that dropped CKE was reset and must initialize again
        if (!cke && initialized) begin
            initialized    = 1'b0;
            precharged_all = 1'b0;
            init_refreshes = 0;
        end

        if (command != CMD_NOP) begin
            commands = commands + 1;
            if (cycle <= INIT_WAIT_CYCLES)
                fail("command during the power-up wait");
            if (cycle - last_mode < T_MRD)
                fail("tMRD: command too soon after MODE");
            if (cycle - last_refresh < T_RFC)
                fail("tRFC: command too soon after AUTO REFRESH");
        end

        // Burst stop by a command to the data bus or the burst's bank
        if (burst_kind != IDLE) begin
            if (command == CMD_READ || command == CMD_WRITE || command == CMD_TERMINATE
                    || (command == CMD_PRECHARGE && (a[10] || bank == burst_bank))) begin
                if (burst_auto_precharge)
                    fail("burst with auto precharge cut short");
                burst_kind = IDLE;
            end
        end

        case (command)
            CMD_ACTIVE: begin
                if (!initialized)
                    fail("ACTIVE before the initialization sequence");
                if (bank_active[bank])
                    fail("ACTIVE to a bank with an open row");
                if (cycle - last_precharge[bank] < T_RP)
                    fail("tRP: ACTIVE too soon after PRECHARGE");
                if (cycle - last_active[bank] < T_RC)
                    fail("tRC: ACTIVE too soon after ACTIVE, same bank");
                if (cycle - last_active_any < T_RRD)
                    fail("tRRD: ACTIVE too soon after ACTIVE, other bank");
                bank_active[bank] = 1'b1;
                bank_row[bank]    = pins_seen[12:0];
                find_row(bank, pins_seen[12:0], bank_base[bank]);
                last_active[bank] = cycle;
                last_active_any   = cycle;
            end

            CMD_READ, CMD_WRITE: begin
                if (!initialized)
                    fail("READ or WRITE before the initialization sequence");
                if (!bank_active[bank])
                    fail("READ or WRITE to a bank without an open row");
                if (cycle - last_active[bank] < T_RCD)
                    fail("tRCD: READ or WRITE too soon after ACTIVE");
                if (a[10] && burst_length >= COLUMNS)
                    fail("auto precharge with a full-page burst");
                burst_kind           = (command == CMD_READ) ? READING : WRITING;
                burst_bank           = bank;
                burst_start_column   = pins_seen[8:0];
                burst_dropped        = 1'b0;
                burst_unanswered     = address_fault_on && !bank_active[bank];
                if (command == CMD_WRITE && drop_armed && $realtime >= drop_from && bank == drop_bank
                        && bank_row[bank] == drop_row && pins_seen[8:0] == drop_column) begin
                    burst_dropped = 1'b1;
                    drop_armed    = 1'b0;
                    drops         = drops + 1;
                    $display("@@SDRAM dropped the write burst to bank %0d row %0d column %0d at %0.3f us",
                             bank, bank_row[bank], drop_column, $realtime / 1.0e6);
                end
                burst_index          = 0;
                burst_total          = (command == CMD_WRITE && single_write) ? 1 : burst_length;
                burst_auto_precharge = a[10];
                if (a[10]) begin
                    auto_precharge_bank = bank;
                    auto_precharge_at   = (command == CMD_READ) ? cycle + burst_total
                                                                : cycle + burst_total - 1 + T_WR;
                end
                if (command == CMD_READ)
                    reads = reads + 1;
                else
                    writes = writes + 1;
            end

            CMD_PRECHARGE: begin
                if (a[10]) begin
                    for (k = 0; k < 4; k = k + 1)
                        if (bank_active[k])
                            close_bank(k, cycle);
                        else
                            last_precharge[k] = cycle;
                    if (!initialized)
                        precharged_all = 1'b1;
                end else if (bank_active[bank]) begin
                    close_bank(bank, cycle);
                end else begin
                    last_precharge[bank] = cycle;
                end
            end

            CMD_REFRESH: begin
                for (k = 0; k < 4; k = k + 1) begin
                    if (bank_active[k])
                        fail("AUTO REFRESH with an open row");
                    if (cycle - last_precharge[k] < T_RP)
                        fail("tRP: AUTO REFRESH too soon after PRECHARGE");
                end
                if (!initialized && !precharged_all)
                    fail("AUTO REFRESH before PRECHARGE ALL in the initialization");
                last_refresh    = cycle;
                refreshes       = refreshes + 1;
                refreshes_since = refreshes_since + 1;
                if (!initialized)
                    init_refreshes = init_refreshes + 1;
            end

            CMD_MODE: begin
                for (k = 0; k < 4; k = k + 1)
                    if (bank_active[k])
                        fail("MODE with an open row");
                if (!initialized && (!precharged_all || init_refreshes < INIT_REFRESHES))
                    fail("MODE before PRECHARGE ALL and the initial refreshes");
                case (a[2:0])
                    3'b000: burst_length = 1;
                    3'b001: burst_length = 2;
                    3'b010: burst_length = 4;
                    3'b011: burst_length = 8;
                    3'b111: burst_length = COLUMNS;
                    default: fail("reserved burst length");
                endcase
                if (a[3])
                    fail("interleaved bursts are not modelled");
                if (a[6:4] != CAS_LATENCY)
                    fail("CAS latency differs from the device setting");
                single_write    = a[9];
                last_mode       = cycle;
                initialized     = 1'b1;
                refresh_epoch   = cycle;
                refreshes_since = 0;
            end

            default: ;
        endcase

        // Write beat at this edge
        write_beat_taken = 1'b0;
        if (burst_kind == WRITING) begin
            column  = beat_column(burst_start_column, burst_index, burst_total);
            address = bank_base[burst_bank] + column;
            if ($realtime - data_change < T_IS)
                fail("write data setup time");
            if (driving_now != 4'd0)
                fail("DQ driven by both sides: write data while read data is out");
            write_mask = ~byte_mask(mask_seen);
            if (!burst_dropped && !burst_unanswered)
                memory[address] = (memory[address] & ~write_mask)
                                  | ((fault_on ? device_data(dq) : dq) & write_mask);
            if (mask_seen != 4'hF)
                last_write_beat[burst_bank] = cycle;
            write_beat_taken = 1'b1;
            burst_index      = burst_index + 1;
            if (burst_index >= burst_total)
                burst_kind = IDLE;
        end

        // Read beat produced at this edge, out CAS_LATENCY edges later
        for (k = 7; k > 0; k = k - 1) begin
            pipe_valid[k]    = pipe_valid[k-1];
            pipe_floating[k] = pipe_floating[k-1];
            pipe_data[k]     = pipe_data[k-1];
        end
        pipe_valid[0]    = 1'b0;
        pipe_floating[0] = 1'b0;
        if (burst_kind == READING) begin
            column        = beat_column(burst_start_column, burst_index, burst_total);
            pipe_valid[0]    = 1'b1;
            pipe_floating[0] = burst_unanswered;
            pipe_data[0]     = memory[bank_base[burst_bank] + column];
            burst_index   = burst_index + 1;
            if (burst_index >= burst_total)
                burst_kind = IDLE;
        end

        // A WRITE ends the read data still in the pipeline
        if (command == CMD_WRITE)
            for (k = 0; k < 8; k = k + 1)
                pipe_valid[k] = 1'b0;

        // Read DQM acts two edges later
        dqm_history[2] = dqm_history[1];
        dqm_history[1] = dqm_history[0];
        dqm_history[0] = mask_seen;

        // Beat for the next edge: valid from T_AC after this edge to T_OH
        // after the next one. In between the bus shows a scrambled word.
        next_value  = pipe_data[CAS_LATENCY-1];
        next_enable = pipe_valid[CAS_LATENCY-1] ? ~dqm_history[1] : 4'd0;
        if (fault_on && !address_fault_on && pipe_valid[CAS_LATENCY-1]) begin
            next_value  = controller_data(next_value, next_enable);
            next_enable = 4'hF;
        end
        if (address_fault_on && pipe_valid[CAS_LATENCY-1] && pipe_floating[CAS_LATENCY-1]) begin
            next_value  = last_driven;
            next_enable = 4'hF;
        end
        if (driving_now != 4'd0 && T_OH < T_AC) begin
            #(T_OH);
            drive_value = drive_value ^ 32'h5A5A_C3C3;
            if (next_enable == 4'd0) begin
                drive_enable = 4'd0;
                driving_now  = 4'd0;
            end
            #(T_AC - T_OH);
        end else begin
            #(T_AC);
        end
        if (next_enable != 4'd0) begin
            drive_value  = next_value;
            drive_enable = next_enable;
            driving_now  = next_enable;
        end else if (driving_now != 4'd0) begin
            // hold no shorter than the data-out hold time
            if (T_OH > T_AC)
                #(T_OH - T_AC);
            drive_enable = 4'd0;
            driving_now  = 4'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Bus contention seen on the net
    // ------------------------------------------------------------------------
    always @(posedge clk)
        if (net_enable != 4'd0 && ((dq ^ net_value) & byte_mask(net_enable)) !== 32'd0)
            fail("DQ driven by both sides: net differs from the read data");

endmodule
