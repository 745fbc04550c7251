// ============================================================================
// sdram_model.v : 32-bit SDR SDRAM with timing and protocol checks
// ============================================================================
`timescale 1ps/1fs

module sdram_model #(
    parameter        INIT_WAIT_CYCLES  = 25000,  // power-up wait before the first command
    parameter        INIT_REFRESHES    = 8,      // AUTO REFRESH needed before MODE
    parameter        ROWS_STORED       = 1024,   // rows 0 .. ROWS_STORED-1 of each bank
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
    localparam WORDS   = 4 * ROWS_STORED * COLUMNS;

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

    task fail;
        input [8*96-1:0] message;
        begin
            errors = errors + 1;
            $display("MODEL ERROR: %m sdram cycle %0d at %0.3f ns: %0s", cycle, $realtime / 1000.0, message);
            if (STOP_ON_ERROR)
                $fatal(1, "sdram_model stopped on a protocol or timing error");
        end
    endtask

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
    reg [31:0] pipe_data    [0:7];
    reg [3:0]  dqm_history  [0:2];

    initial begin
        for (i = 0; i < 8; i = i + 1) begin
            pipe_valid[i] = 1'b0;
            pipe_data[i]  = 32'd0;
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
    function integer address_of;
        input integer bank;
        input integer row;
        input integer column;
        begin
            address_of = (bank * ROWS_STORED + row) * COLUMNS + column;
        end
    endfunction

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
        bank    = ba;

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
                if (a >= ROWS_STORED)
                    fail("row beyond the modelled store");
                bank_active[bank] = 1'b1;
                bank_row[bank]    = a;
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
                burst_start_column   = a[8:0];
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
            address = address_of(burst_bank, bank_row[burst_bank], column);
            if ($realtime - data_change < T_IS)
                fail("write data setup time");
            if (driving_now != 4'd0)
                fail("DQ driven by both sides: write data while read data is out");
            write_mask = ~byte_mask(dqm);
            memory[address] = (memory[address] & ~write_mask) | (dq & write_mask);
            if (dqm != 4'hF)
                last_write_beat[burst_bank] = cycle;
            write_beat_taken = 1'b1;
            burst_index      = burst_index + 1;
            if (burst_index >= burst_total)
                burst_kind = IDLE;
        end

        // Read beat produced at this edge, out CAS_LATENCY edges later
        for (k = 7; k > 0; k = k - 1) begin
            pipe_valid[k] = pipe_valid[k-1];
            pipe_data[k]  = pipe_data[k-1];
        end
        pipe_valid[0] = 1'b0;
        if (burst_kind == READING) begin
            column        = beat_column(burst_start_column, burst_index, burst_total);
            pipe_valid[0] = 1'b1;
            pipe_data[0]  = memory[address_of(burst_bank, bank_row[burst_bank], column)];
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
        dqm_history[0] = dqm;

        // Beat for the next edge: valid from T_AC after this edge to T_OH
        // after the next one. In between the bus shows a scrambled word.
        next_value  = pipe_data[CAS_LATENCY-1];
        next_enable = pipe_valid[CAS_LATENCY-1] ? ~dqm_history[1] : 4'd0;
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
