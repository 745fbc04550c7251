// ============================================================================
// sdram_model.v : behavioral SDR SDRAM with basic timing checks
// ============================================================================
`timescale 1ns/1ps

module sdram_model #(
    parameter integer ROWS     = 64,
    parameter integer FAR_ROWS = 16,
    parameter integer POWER_UP = 2000,
    parameter integer T_RCD    = 3,
    parameter real    T_AC     = 5.4,
    parameter real    T_OH     = 2.7,
    parameter real    T_LZ     = 1.0,
    parameter real    T_HZ     = 5.4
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

    localparam integer T_RP  = 3;
    localparam integer T_RAS = 6;
    localparam integer T_RC  = 8;
    localparam integer T_WR  = 2;
    localparam integer T_RFC = 9;
    localparam integer T_RRD = 2;
    localparam integer T_MRD = 2;
    localparam integer CAS   = 3;
    localparam integer BURST = 8;
    localparam [12:0]  MODE  = 13'h033;
    localparam integer NEVER = -1000;

    // ------------------------------------------------------------------------
    // Array and state
    // ------------------------------------------------------------------------
    // Rows 0 to ROWS-1 of each bank are stored in place, and up to FAR_ROWS
    // higher rows of any bank (the interface test's) in slots after them.
    reg [31:0] memory [0:(4*ROWS+FAR_ROWS)*512-1];
    integer    far_key [0:FAR_ROWS-1];
    integer    far_count;

    integer cycle;
    integer quiet;
    integer errors;
    integer refreshes;
    integer refresh_gap_max;
    integer last_refresh;
    integer inits;
    integer write_beats;
    integer read_beats;
    integer activates;
    reg     armed;
    reg     mode_set;
    reg     init_precharged;
    integer init_refreshes;

    reg     bank_open [0:3];
    integer bank_row [0:3];
    integer t_act [0:3];
    integer t_pre [0:3];
    integer t_wdata [0:3];
    integer t_read [0:3];
    integer t_act_any;
    integer t_refresh;
    integer t_mode;
    integer t_burst;

    integer burst_kind;
    integer burst_bank;
    integer burst_row;
    integer burst_column;
    integer burst_beat;

    reg        out_valid [0:15];
    reg [31:0] out_word [0:15];
    reg [3:0]  dqm_history [0:15];

    reg        drive_en;
    reg [31:0] drive_word;
    assign dq = drive_en ? drive_word : 32'bz;

    integer i;

    initial begin
        cycle           = 0;
        quiet           = 0;
        errors          = 0;
        refreshes       = 0;
        refresh_gap_max = 0;
        last_refresh    = NEVER;
        inits           = 0;
        write_beats     = 0;
        read_beats      = 0;
        activates       = 0;
        far_count       = 0;
        armed           = 1'b0;
        mode_set        = 1'b0;
        init_precharged = 1'b0;
        init_refreshes  = 0;
        t_act_any       = NEVER;
        t_refresh       = NEVER;
        t_mode          = NEVER;
        t_burst         = NEVER;
        burst_kind      = 0;
        burst_bank      = 0;
        burst_row       = 0;
        burst_column    = 0;
        burst_beat      = 0;
        drive_en        = 1'b0;
        drive_word      = 32'd0;
        for (i = 0; i < 4; i = i + 1) begin
            bank_open[i] = 1'b0;
            bank_row[i]  = 0;
            t_act[i]     = NEVER;
            t_pre[i]     = NEVER;
            t_wdata[i]   = NEVER;
            t_read[i]    = NEVER;
        end
        for (i = 0; i < 16; i = i + 1) begin
            out_valid[i]   = 1'b0;
            out_word[i]    = 32'd0;
            dqm_history[i] = 4'd0;
        end
    end

    task fault(input [8*48-1:0] text);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%t sdram_model: %0s", $realtime, text);
        end
    endtask

    function integer address(input integer slot, input integer column);
        address = slot * 512 + column;
    endfunction

    // Storage slot of a row, taking a free far slot for a new high row
    integer far;

    task find_slot(input integer bank, input integer row, output integer slot);
        begin
            slot = -1;
            if (row < ROWS) begin
                slot = bank * ROWS + row;
            end else begin
                for (far = 0; far < far_count; far = far + 1)
                    if (far_key[far] == bank * 8192 + row)
                        slot = 4 * ROWS + far;
                if (slot < 0 && far_count < FAR_ROWS) begin
                    far_key[far_count] = bank * 8192 + row;
                    slot = 4 * ROWS + far_count;
                    far_count = far_count + 1;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Command and beat handling
    // ------------------------------------------------------------------------
    integer bank;
    integer slot;
    integer row_slot;
    integer k;
    reg     command_seen;

    always @(posedge clk) begin
        cycle = cycle + 1;
        dqm_history[cycle % 16] = dqm;

        // Write beats, beat 0 on the WRITE edge itself
        if (burst_kind == 2 && burst_beat < BURST) begin
            for (k = 0; k < 4; k = k + 1) begin
                if (!dqm[k]) begin
                    if (^dq[8*k +: 8] === 1'bx)
                        fault("unknown write data on an unmasked byte");
                    memory[address(burst_row, burst_column + burst_beat)][8*k +: 8]
                        = dq[8*k +: 8];
                end
            end
            write_beats = write_beats + 1;
            t_wdata[burst_bank] = cycle;
            burst_beat = burst_beat + 1;
        end

        command_seen = cke && !cs_n && !(ras_n && cas_n && we_n);
        if (command_seen) begin
            quiet = 0;
            if (!armed && !mode_set)
                fault("command before the power-up wait");
        end else begin
            quiet = quiet + 1;
            if (quiet == POWER_UP) begin
                armed           = 1'b1;
                mode_set        = 1'b0;
                init_precharged = 1'b0;
                init_refreshes  = 0;
            end
        end

        if (command_seen) begin
            bank = ba;
            case ({ras_n, cas_n, we_n})
                3'b011: begin
                    if (!mode_set)                        fault("ACTIVE before the mode register");
                    if (bank_open[bank])                  fault("ACTIVE to an open bank");
                    if (cycle - t_pre[bank] < T_RP)       fault("tRP");
                    if (cycle - t_act[bank] < T_RC)       fault("tRC");
                    if (cycle - t_act_any < T_RRD)        fault("tRRD");
                    if (cycle - t_refresh < T_RFC)        fault("tRFC before ACTIVE");
                    if (cycle - t_mode < T_MRD)           fault("tMRD");
                    find_slot(bank, a, row_slot);
                    if (row_slot < 0)                     fault("more high rows than the model holds");
                    bank_open[bank] = 1'b1;
                    bank_row[bank]  = row_slot < 0 ? 0 : row_slot;
                    t_act[bank]     = cycle;
                    t_act_any       = cycle;
                    activates       = activates + 1;
                end
                3'b101, 3'b100: begin
                    if (!bank_open[bank])                 fault("READ or WRITE to a closed bank");
                    if (cycle - t_act[bank] < T_RCD)      fault("tRCD");
                    if (a[10])                            fault("auto precharge not expected");
                    if (a[2:0] != 3'd0)                   fault("burst not aligned to eight columns");
                    if (cycle - t_burst < BURST)          fault("burst cut short by a new burst");
                    t_burst = cycle;
                    if (we_n) begin
                        t_read[bank] = cycle;
                        for (k = 0; k < BURST; k = k + 1) begin
                            slot = (cycle + CAS + k) % 16;
                            if (out_valid[slot])          fault("read beats overlap");
                            out_valid[slot] = 1'b1;
                            out_word[slot]  = memory[address(bank_row[bank], a[8:0] + k)];
                        end
                        burst_kind = 1;
                    end else begin
                        burst_kind   = 2;
                        burst_bank   = bank;
                        burst_row    = bank_row[bank];
                        burst_column = a[8:0];
                        burst_beat   = 0;
                        for (k = 0; k < 4; k = k + 1) begin
                            if (!dqm[k]) begin
                                if (^dq[8*k +: 8] === 1'bx)
                                    fault("unknown write data on an unmasked byte");
                                memory[address(burst_row, burst_column)][8*k +: 8] = dq[8*k +: 8];
                            end
                        end
                        write_beats = write_beats + 1;
                        t_wdata[bank] = cycle;
                        burst_beat = 1;
                    end
                end
                3'b010: begin
                    for (k = 0; k < 4; k = k + 1) begin
                        if ((a[10] || k == bank) && bank_open[k]) begin
                            if (cycle - t_act[k] < T_RAS)   fault("tRAS");
                            if (cycle - t_wdata[k] < T_WR)  fault("tWR");
                            if (cycle - t_read[k] < BURST)  fault("read burst cut short by PRECHARGE");
                        end
                        if (a[10] || k == bank) begin
                            bank_open[k] = 1'b0;
                            t_pre[k]     = cycle;
                        end
                    end
                    if (a[10] && armed && !mode_set)
                        init_precharged = 1'b1;
                end
                3'b001: begin
                    for (k = 0; k < 4; k = k + 1) begin
                        if (bank_open[k])                 fault("REFRESH with a bank open");
                        if (cycle - t_pre[k] < T_RP)      fault("tRP before REFRESH");
                        if (cycle - t_act[k] < T_RC)      fault("tRC before REFRESH");
                    end
                    if (cycle - t_refresh < T_RFC)        fault("tRFC");
                    t_refresh = cycle;
                    if (mode_set) begin
                        refreshes = refreshes + 1;
                        if (last_refresh != NEVER && cycle - last_refresh > refresh_gap_max)
                            refresh_gap_max = cycle - last_refresh;
                        last_refresh = cycle;
                    end else begin
                        if (!init_precharged)             fault("REFRESH before PRECHARGE ALL in init");
                        init_refreshes = init_refreshes + 1;
                    end
                end
                3'b000: begin
                    for (k = 0; k < 4; k = k + 1)
                        if (bank_open[k])                 fault("LOAD MODE with a bank open");
                    if (cycle - t_refresh < T_RFC)        fault("tRFC before LOAD MODE");
                    if (a != MODE || ba != 2'd0)          fault("mode register value");
                    if (init_refreshes < 2)               fault("fewer than two init refreshes");
                    mode_set     = 1'b1;
                    armed        = 1'b0;
                    t_mode       = cycle;
                    inits        = inits + 1;
                    last_refresh = NEVER;
                end
                default: fault("unexpected command");
            endcase
        end

        // Read beats: data for the next edge leaves tAC after this one
        slot = (cycle + 1) % 16;
        if (out_valid[slot]) begin
            if (dqm_history[(cycle - 1) % 16] != 4'd0)
                fault("read beat masked by DQM");
            out_valid[slot] = 1'b0;
            read_beats = read_beats + 1;
            drive_en   <= #(T_LZ) 1'b1;
            drive_word <= #(T_OH) 32'bx;
            drive_word <= #(T_AC) out_word[slot];
        end else if (drive_en) begin
            drive_word <= #(T_OH) 32'bx;
            drive_en   <= #(T_HZ) 1'b0;
        end
    end

endmodule
