// ============================================================================
// sdram_ctrl.v : SDR SDRAM controller and stream arbiter
// ============================================================================
`default_nettype none

module sdram_ctrl #(
    parameter INIT_WAIT        = 25000,
    parameter REFRESH_INTERVAL = 976,
    parameter READ_DELAY       = 5,
    parameter LEVEL_BITS       = 10
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    abort,
    output reg                     ready,

    // Write FIFOs, camera B in the upper half
    input  wire [65:0]             write_entry,
    input  wire [1:0]              write_empty,
    input  wire [2*LEVEL_BITS-1:0] write_level,
    output wire [1:0]              write_pop,

    // Read requests
    input  wire [21:0]             request_entry,
    input  wire [1:0]              request_empty,
    output wire [1:0]              request_pop,

    // Read data FIFOs
    output reg  [31:0]             read_word,
    output reg  [1:0]              read_push,
    input  wire [1:0]              read_full,
    input  wire [2*LEVEL_BITS-1:0] read_level,

    // SDRAM, towards the I/O registers
    output reg  [12:0]             sdram_a,
    output reg  [1:0]              sdram_ba,
    output reg                     sdram_cs_n,
    output reg                     sdram_ras_n,
    output reg                     sdram_cas_n,
    output reg                     sdram_we_n,
    output reg                     sdram_cke,
    output reg  [3:0]              sdram_dqm,
    output reg  [31:0]             sdram_dq_out,
    output reg                     sdram_dq_oe,
    input  wire [31:0]             sdram_dq_in
);

    // ========================================================================
    // Device timing, in 125 MHz cycles
    // ========================================================================
    localparam T_RCD  = 3;
    localparam T_RP   = 3;
    localparam T_RAS  = 6;
    localparam T_RC   = 8;
    localparam T_WR   = 2;
    localparam T_RFC  = 9;
    localparam T_RRD  = 2;
    localparam T_MRD  = 2;
    localparam CAS    = 3;
    localparam BURST  = 8;

    localparam [12:0]         MODE        = 13'h033;
    localparam [5:0]          LINE_BURSTS = 6'd60;
    localparam [LEVEL_BITS:0] DEPTH       = 1 << (LEVEL_BITS - 1);
    localparam [LEVEL_BITS:0] BURST_WORDS = BURST;
    localparam                BURST_LOG2  = 3;
    localparam [LEVEL_BITS:0] ROOM_WORDS  = 2 * BURST + 1;

    localparam [3:0] CMD_NOP     = 4'b0111;
    localparam [3:0] CMD_ACTIVE  = 4'b0011;
    localparam [3:0] CMD_READ    = 4'b0101;
    localparam [3:0] CMD_WRITE   = 4'b0100;
    localparam [3:0] CMD_PRE     = 4'b0010;
    localparam [3:0] CMD_REFRESH = 4'b0001;
    localparam [3:0] CMD_MODE    = 4'b0000;

    localparam [2:0] INIT_WAITING   = 3'd0;
    localparam [2:0] INIT_PRECHARGE = 3'd1;
    localparam [2:0] INIT_REFRESH_1 = 3'd2;
    localparam [2:0] INIT_REFRESH_2 = 3'd3;
    localparam [2:0] INIT_MODE      = 3'd4;
    localparam [2:0] INIT_DONE      = 3'd5;

    function [3:0] step(input [3:0] current);
        step = (current == 4'd0) ? 4'd0 : current - 4'd1;
    endfunction

    // ========================================================================
    // State
    // ========================================================================
    reg  [2:0]  init_state;
    reg  [15:0] init_count;
    reg         halt;
    reg         halt_command;
    reg         halt_pop;

    reg  [3:0]  bank_open;
    reg  [9:0]  open_row [0:3];
    reg  [3:0]  act_wait [0:3];
    reg  [3:0]  pre_wait [0:3];
    reg  [3:0]  rcd_wait;
    reg  [3:0]  burst_wait;
    reg  [3:0]  turn_wait;
    reg  [3:0]  rrd_wait;
    reg  [3:0]  act_idle;
    reg  [3:0]  pre_idle;
    reg         rcd_idle;
    reg         burst_idle;
    reg         turn_idle;
    reg         rrd_idle;

    reg  [11:0] refresh_timer;
    reg  [1:0]  refresh_pending;

    reg         job_valid;
    reg         job_refresh;
    reg         job_read;
    reg         job_camera;
    reg  [1:0]  job_bank;
    reg  [9:0]  job_row;
    reg  [5:0]  job_column;
    reg         job_open;
    reg         job_hit;
    reg         write_turn;
    reg         read_turn;

    reg  [1:0]  write_open;
    reg  [1:0]  write_cut;
    reg  [1:0]  header_held;
    reg  [1:0]  held_parity;
    reg  [9:0]  held_row [0:1];
    reg  [1:0]  write_parity;
    reg  [9:0]  write_row [0:1];
    reg  [5:0]  write_column [0:1];
    reg  [1:0]  write_eligible;
    reg  [1:0]  write_bank_open;
    reg  [1:0]  write_row_hit;

    reg  [1:0]  read_open;
    reg  [1:0]  read_parity;
    reg  [9:0]  read_row [0:1];
    reg  [5:0]  read_column [0:1];
    reg  [1:0]  read_eligible;
    reg  [1:0]  read_bank_open;
    reg  [1:0]  read_row_hit;
    reg  [LEVEL_BITS-1:0] reserved [0:1];
    reg  [LEVEL_BITS:0]   read_committed [0:1];

    reg         write_burst;
    reg  [2:0]  beat_count;
    reg         beat_camera;
    reg         beat_cut;

    reg  [3:0]  read_beats;
    reg         read_beat_camera;
    reg  [READ_DELAY:0] capture_valid;
    reg  [READ_DELAY:0] capture_camera;

    reg  [3:0]  stage_command;
    reg  [12:0] stage_address;
    reg  [1:0]  stage_bank;

    // ========================================================================
    // Stream views
    // ========================================================================
    wire [32:0] head [0:1];
    wire [LEVEL_BITS-1:0] write_fill [0:1];
    wire [LEVEL_BITS-1:0] read_fill [0:1];

    assign head[0]       = write_entry[32:0];
    assign head[1]       = write_entry[65:33];
    assign write_fill[0] = write_level[LEVEL_BITS-1:0];
    assign write_fill[1] = write_level[2*LEVEL_BITS-1:LEVEL_BITS];
    assign read_fill[0]  = read_level[LEVEL_BITS-1:0];
    assign read_fill[1]  = read_level[2*LEVEL_BITS-1:LEVEL_BITS];

    // A stream is busy while its job waits or its burst runs. The flags are
    // registered from the next state, so the FIFO pops that use them start
    // at a register.
    reg  [1:0] write_busy;
    reg  [1:0] read_busy;

    // ========================================================================
    // Command decision
    // ========================================================================
    wire all_act_idle  = &act_idle;
    wire open_pre_idle = &(~bank_open | pre_idle);
    wire rw_ready      = burst_idle && rcd_idle && (job_read || turn_idle);

    reg do_active;
    reg do_pre;
    reg do_pre_all;
    reg do_read;
    reg do_write;
    reg do_refresh;
    reg do_mode;

    always @* begin
        do_active  = 1'b0;
        do_pre     = 1'b0;
        do_pre_all = 1'b0;
        do_read    = 1'b0;
        do_write   = 1'b0;
        do_refresh = 1'b0;
        do_mode    = 1'b0;

        if (ready) begin
            if (job_valid && job_refresh) begin
                if (bank_open != 4'd0)
                    do_pre_all = open_pre_idle;
                else
                    do_refresh = all_act_idle;
            end else if (job_valid && !halt_command) begin
                if (job_hit) begin
                    do_read  = rw_ready && job_read;
                    do_write = rw_ready && !job_read;
                end else if (job_open) begin
                    do_pre = pre_idle[job_bank];
                end else begin
                    do_active = act_idle[job_bank] && rrd_idle;
                end
            end
        end else begin
            case (init_state)
                INIT_PRECHARGE: do_pre_all = 1'b1;
                INIT_REFRESH_1,
                INIT_REFRESH_2: do_refresh = all_act_idle;
                INIT_MODE:      do_mode    = all_act_idle;
                default: ;
            endcase
        end
    end

    reg [3:0]  command;
    reg [12:0] command_address;
    reg [1:0]  command_bank;

    always @* begin
        command         = CMD_NOP;
        command_address = 13'd0;
        command_bank    = (do_active || do_read || do_write || do_pre) ? job_bank : 2'd0;
        if (do_active) begin
            command         = CMD_ACTIVE;
            command_address = {3'd0, job_row};
        end else if (do_read || do_write) begin
            command         = do_read ? CMD_READ : CMD_WRITE;
            command_address = {4'd0, job_column, 3'd0};
        end else if (do_pre || do_pre_all) begin
            command         = CMD_PRE;
            command_address = {2'd0, do_pre_all, 10'd0};
        end else if (do_refresh) begin
            command         = CMD_REFRESH;
        end else if (do_mode) begin
            command         = CMD_MODE;
            command_address = MODE;
        end
    end

    // ========================================================================
    // Initialization
    // ========================================================================
    always @(posedge clk) begin
        if (rst) begin
            init_state <= INIT_WAITING;
            init_count <= INIT_WAIT[15:0];
            ready      <= 1'b0;
        end else begin
            case (init_state)
                INIT_WAITING: begin
                    if (init_count == 16'd0)
                        init_state <= INIT_PRECHARGE;
                    else
                        init_count <= init_count - 16'd1;
                end
                INIT_PRECHARGE: init_state <= INIT_REFRESH_1;
                INIT_REFRESH_1: if (do_refresh) init_state <= INIT_REFRESH_2;
                INIT_REFRESH_2: if (do_refresh) init_state <= INIT_MODE;
                INIT_MODE: begin
                    if (do_mode) begin
                        init_state <= INIT_DONE;
                        ready      <= 1'b1;
                    end
                end
                default: ;
            endcase
        end
    end

    // The search side's FIFO reset flags arrive here one cycle late. The
    // FIFOs themselves refuse transfers during that cycle. The command
    // decision and the FIFO pops take their own kept copies of the flag to
    // keep its fanout short.
    always @(posedge clk) begin
        if (rst)
            halt <= 1'b1;
        else
            halt <= abort;
    end

    (* keep *) always @(posedge clk) halt_command <= rst || abort;
    (* keep *) always @(posedge clk) halt_pop     <= rst || abort;

    // ========================================================================
    // Bank and bus timers
    // ========================================================================
    // A constraint of N cycles loads N-1 into its counter when the command
    // is decided, and a registered idle flag follows each counter. A load
    // replaces the count. That is safe for these timings, because tRC is
    // no more than tRAS + tRP and every later wait on a bank outlasts what
    // is left of the earlier one. One tRCD count serves all banks, because
    // the READ or WRITE after an ACTIVE belongs to the job that opened it.
    reg [3:0] act_load;
    reg [3:0] pre_load;
    reg [3:0] act_value [0:3];
    reg [3:0] pre_value [0:3];
    integer   bank;
    integer   b;

    always @* begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            act_load[bank]  = (do_active && job_bank == bank[1:0]) || (do_pre && job_bank == bank[1:0])
                           || do_pre_all || do_refresh || do_mode;
            pre_load[bank]  = (do_active || do_read || do_write) && job_bank == bank[1:0];
            act_value[bank] = do_active  ? T_RC - 1
                            : do_refresh ? T_RFC - 1
                            : do_mode    ? T_MRD - 1
                            :              T_RP - 1;
            pre_value[bank] = do_active  ? T_RAS - 1
                            : do_read    ? BURST - 1
                            :              BURST + T_WR - 1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            bank_open  <= 4'd0;
            burst_wait <= 4'd0;
            turn_wait  <= 4'd0;
            rrd_wait   <= 4'd0;
            act_idle   <= 4'hF;
            pre_idle   <= 4'hF;
            rcd_idle   <= 1'b1;
            rcd_wait   <= 4'd0;
            burst_idle <= 1'b1;
            turn_idle  <= 1'b1;
            rrd_idle   <= 1'b1;
            for (b = 0; b < 4; b = b + 1) begin
                open_row[b] <= 10'd0;
                act_wait[b] <= 4'd0;
                pre_wait[b] <= 4'd0;
            end
        end else begin
            for (b = 0; b < 4; b = b + 1) begin
                act_wait[b] <= act_load[b] ? act_value[b] : step(act_wait[b]);
                pre_wait[b] <= pre_load[b] ? pre_value[b] : step(pre_wait[b]);
                act_idle[b] <= !act_load[b] && act_wait[b] <= 4'd1;
                pre_idle[b] <= !pre_load[b] && pre_wait[b] <= 4'd1;
            end

            burst_wait <= (do_read || do_write) ? BURST - 1   : step(burst_wait);
            turn_wait  <= do_read               ? CAS + BURST : step(turn_wait);
            rrd_wait   <= do_active             ? T_RRD - 1   : step(rrd_wait);
            rcd_wait   <= do_active             ? T_RCD - 1   : step(rcd_wait);
            rcd_idle   <= !do_active && rcd_wait <= 4'd1;
            burst_idle <= !(do_read || do_write) && burst_wait <= 4'd1;
            turn_idle  <= !do_read && turn_wait <= 4'd1;
            rrd_idle   <= !do_active && rrd_wait <= 4'd1;

            if (do_active) begin
                bank_open[job_bank] <= 1'b1;
                open_row[job_bank]  <= job_row;
            end
            if (do_pre)
                bank_open[job_bank] <= 1'b0;
            if (do_pre_all)
                bank_open <= 4'd0;
        end
    end

    // ========================================================================
    // Refresh timer
    // ========================================================================
    // The timer runs freely, so refreshes average exactly one per interval
    // however long each one waits behind a burst.
    always @(posedge clk) begin
        if (rst || !ready) begin
            refresh_timer   <= REFRESH_INTERVAL[11:0] - 12'd1;
            refresh_pending <= 2'd0;
        end else begin
            if (refresh_timer == 12'd0)
                refresh_timer <= REFRESH_INTERVAL[11:0] - 12'd1;
            else
                refresh_timer <= refresh_timer - 12'd1;

            case ({refresh_timer == 12'd0, do_refresh})
                2'b10:   refresh_pending <= (refresh_pending == 2'd3) ? 2'd3 : refresh_pending + 2'd1;
                2'b01:   refresh_pending <= refresh_pending - 2'd1;
                default: ;
            endcase
        end
    end

    // ========================================================================
    // Eligibility
    // ========================================================================
    // Each flag is one cycle old when a job is chosen. It never overstates,
    // because only this controller pops a write FIFO or reserves read FIFO
    // room, and a stream is not eligible while its own job or burst runs.
    // Bank state changes only under a job, so the row hit flags are exact.
    // The head word is left out, because it comes late from the FIFO and a
    // header met by a burst is handled there. A burst is queued when a fill
    // bit at or above BURST is set, which keeps the FIFO's level subtraction
    // out of a second carry chain. The read room is taken from a registered
    // sum that can miss one burst and one push, so two bursts and a word are
    // asked for.
    integer e;

    always @(posedge clk) begin
        for (e = 0; e < 2; e = e + 1) begin
            if (rst) begin
                write_eligible[e]  <= 1'b0;
                read_eligible[e]   <= 1'b0;
                read_committed[e]  <= {(LEVEL_BITS+1){1'b0}};
                write_bank_open[e] <= 1'b0;
                write_row_hit[e]   <= 1'b0;
                read_bank_open[e]  <= 1'b0;
                read_row_hit[e]    <= 1'b0;
            end else begin
                write_eligible[e]  <= ready && !halt && write_open[e] && !write_cut[e]
                                   && write_column[e] != LINE_BURSTS && !write_busy[e]
                                   && write_fill[e][LEVEL_BITS-1:BURST_LOG2] != 0;
                read_eligible[e]   <= ready && !halt && read_open[e] && !read_full[e]
                                   && read_column[e] != LINE_BURSTS && !read_busy[e]
                                   && read_committed[e] + ROOM_WORDS <= DEPTH;
                read_committed[e]  <= {1'b0, read_fill[e]} + {1'b0, reserved[e]};
                write_bank_open[e] <= bank_open[{e[0], write_parity[e]}];
                write_row_hit[e]   <= bank_open[{e[0], write_parity[e]}]
                                   && open_row[{e[0], write_parity[e]}] == write_row[e];
                read_bank_open[e]  <= bank_open[{e[0], read_parity[e]}];
                read_row_hit[e]    <= bank_open[{e[0], read_parity[e]}]
                                   && open_row[{e[0], read_parity[e]}] == read_row[e];
            end
        end
    end

    // ========================================================================
    // Job selection
    // ========================================================================
    // Refresh first once due, then writes, then reads, each pair in turn.
    // Writes go ahead of reads because the camera side cannot wait.
    wire       write_pick = write_eligible[write_turn] ? write_turn : !write_turn;
    wire       read_pick  = read_eligible[read_turn] ? read_turn : !read_turn;
    wire       pick       = (write_eligible != 2'd0) ? write_pick : read_pick;
    wire       pick_read  = write_eligible == 2'd0;
    wire [1:0] pick_bank  = pick_read ? {read_pick, read_parity[read_pick]}
                                      : {write_pick, write_parity[write_pick]};
    wire [9:0] pick_row   = pick_read ? read_row[read_pick] : write_row[write_pick];

    reg job_valid_next;
    reg job_refresh_next;
    reg job_read_next;
    reg job_camera_next;
    reg job_take;

    always @* begin
        job_valid_next   = job_valid;
        job_refresh_next = job_refresh;
        job_read_next    = job_read;
        job_camera_next  = job_camera;
        job_take         = 1'b0;
        if (job_valid) begin
            if (do_refresh || do_read || do_write || (halt_command && !job_refresh))
                job_valid_next = 1'b0;
        end else if (ready) begin
            if (refresh_pending != 2'd0) begin
                job_valid_next   = 1'b1;
                job_refresh_next = 1'b1;
            end else if (write_eligible != 2'd0 || read_eligible != 2'd0) begin
                job_valid_next   = 1'b1;
                job_refresh_next = 1'b0;
                job_read_next    = pick_read;
                job_camera_next  = pick;
                job_take         = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            job_valid   <= 1'b0;
            job_refresh <= 1'b0;
            job_read    <= 1'b0;
            job_camera  <= 1'b0;
            job_bank    <= 2'd0;
            job_row     <= 10'd0;
            job_column  <= 6'd0;
            job_open    <= 1'b0;
            job_hit     <= 1'b0;
            write_turn  <= 1'b0;
            read_turn   <= 1'b0;
        end else begin
            job_valid   <= job_valid_next;
            job_refresh <= job_refresh_next;
            job_read    <= job_read_next;
            job_camera  <= job_camera_next;
            if (job_valid) begin
                if (do_pre) begin
                    job_open <= 1'b0;
                    job_hit  <= 1'b0;
                end
                if (do_active) begin
                    job_open <= 1'b1;
                    job_hit  <= 1'b1;
                end
            end else if (job_take) begin
                job_bank   <= pick_bank;
                job_row    <= pick_row;
                job_column <= pick_read ? read_column[read_pick] : write_column[write_pick];
                job_open   <= pick_read ? read_bank_open[read_pick] : write_bank_open[write_pick];
                job_hit    <= pick_read ? read_row_hit[read_pick] : write_row_hit[write_pick];
                if (pick_read)
                    read_turn  <= !read_pick;
                else
                    write_turn <= !write_pick;
            end
        end
    end

    // ========================================================================
    // Write beats
    // ========================================================================
    // The command leaves through one more register than the beats, so a
    // beat is popped from registered state in the cycle after the WRITE is
    // decided and still meets it at the pins. The pop looks at neither the
    // empty flag nor the head word, which come late from the FIFO: the FIFO
    // ignores a pop when empty, and a header popped in a burst (a line cut
    // short) is masked and held until the front end opens its line.
    wire        beat_source = beat_camera;
    wire [32:0] beat_head   = head[beat_source];
    wire        beat_pop    = write_burst && !beat_cut && !halt_pop;
    wire        beat_got    = beat_pop && !write_empty[beat_source];
    wire        beat_take   = beat_got && !beat_head[32];
    wire        beat_header = beat_got && beat_head[32];

    wire write_burst_next = do_write || (write_burst && beat_count != 3'd7);
    wire beat_camera_next = do_write ? job_camera : beat_camera;

    always @(posedge clk) begin
        if (rst) begin
            write_burst <= 1'b0;
            beat_count  <= 3'd0;
            beat_camera <= 1'b0;
            beat_cut    <= 1'b0;
        end else begin
            write_burst <= write_burst_next;
            beat_camera <= beat_camera_next;
            if (do_write) begin
                beat_count <= 3'd0;
                beat_cut   <= 1'b0;
            end else if (write_burst) begin
                beat_count <= beat_count + 3'd1;
                beat_cut   <= beat_cut || !beat_take;
            end
        end
    end

    integer c;

    always @(posedge clk) begin
        for (c = 0; c < 2; c = c + 1) begin
            if (rst) begin
                write_busy[c] <= 1'b0;
                read_busy[c]  <= 1'b0;
            end else begin
                write_busy[c] <= (job_valid_next && !job_refresh_next && !job_read_next && job_camera_next == c[0])
                              || (write_burst_next && beat_camera_next == c[0]);
                read_busy[c]  <= job_valid_next && !job_refresh_next && job_read_next && job_camera_next == c[0];
            end
        end
    end

    // ========================================================================
    // Stream front ends
    // ========================================================================
    // Until initialization ends every entry is drained and dropped. While
    // the search side is in reset nothing is popped, because its FIFOs are
    // being emptied.
    reg [1:0] write_front_pop;
    reg [1:0] request_front_pop;
    integer   f;

    always @* begin
        for (f = 0; f < 2; f = f + 1) begin
            write_front_pop[f]   = !ready || (!halt_pop && !write_busy[f] && !write_open[f] && !header_held[f]);
            request_front_pop[f] = !ready || (!halt_pop && !read_busy[f] && !read_open[f]);
        end
    end

    assign write_pop[0] = write_front_pop[0] || (beat_pop && !beat_source);
    assign write_pop[1] = write_front_pop[1] || (beat_pop && beat_source);
    assign request_pop  = request_front_pop;

    // A column is counted from a register the cycle after its WRITE, to keep
    // the command decision off the column enables. The burst holds
    // write_busy for eight cycles, so nothing reads the column meanwhile.
    // The beat branch and the line branch are exclusive for the same
    // reason (a burst of camera k holds write_busy[k]), so neither is
    // placed behind the other. The testbench asserts both.
    reg [1:0] write_issued;
    integer   k;

    always @(posedge clk) begin
        if (rst)
            write_issued <= 2'd0;
        else
            write_issued <= {do_write && job_camera, do_write && !job_camera};
    end

    always @(posedge clk) begin
        if (rst) begin
            write_open   <= 2'd0;
            write_cut    <= 2'd0;
            write_parity <= 2'd0;
            header_held  <= 2'd0;
            held_parity  <= 2'd0;
            read_open    <= 2'd0;
            read_parity  <= 2'd0;
            for (k = 0; k < 2; k = k + 1) begin
                write_row[k]    <= 10'd0;
                write_column[k] <= 6'd0;
                held_row[k]     <= 10'd0;
                read_row[k]     <= 10'd0;
                read_column[k]  <= 6'd0;
            end
        end else begin
            for (k = 0; k < 2; k = k + 1) begin
                // Write beats
                if (write_burst && beat_source == k[0] && !beat_take) begin
                    write_cut[k] <= 1'b1;
                    if (beat_header) begin
                        header_held[k] <= 1'b1;
                        held_parity[k] <= beat_head[10];
                        held_row[k]    <= beat_head[9:0];
                    end
                end

                // Write line
                if (!ready || halt) begin
                    write_open[k]  <= 1'b0;
                    write_cut[k]   <= 1'b0;
                    header_held[k] <= 1'b0;
                end else if (!write_busy[k]) begin
                    if (write_open[k]) begin
                        if (write_column[k] == LINE_BURSTS || write_cut[k]
                            || (!write_empty[k] && head[k][32])) begin
                            write_open[k] <= 1'b0;
                            write_cut[k]  <= 1'b0;
                        end
                    end else if (header_held[k]) begin
                        write_open[k]  <= 1'b1;
                        header_held[k] <= 1'b0;
                    end else if (!write_empty[k] && head[k][32]) begin
                        write_open[k] <= 1'b1;
                    end
                end

                // Line fields follow the next header while the line is
                // closed, so they hold its values when it opens and the open
                // decision drives no field enable.
                if (!write_open[k]) begin
                    write_parity[k] <= header_held[k] ? held_parity[k] : head[k][10];
                    write_row[k]    <= header_held[k] ? held_row[k] : head[k][9:0];
                    write_column[k] <= 6'd0;
                end else if (write_issued[k]) begin
                    write_column[k] <= write_column[k] + 6'd1;
                end

                // Read line
                if (!ready || halt) begin
                    read_open[k] <= 1'b0;
                end else if (!read_busy[k]) begin
                    if (read_open[k]) begin
                        if (read_column[k] == LINE_BURSTS)
                            read_open[k] <= 1'b0;
                    end else if (!request_empty[k]) begin
                        read_open[k]   <= 1'b1;
                        read_parity[k] <= request_entry[11*k+10];
                        read_row[k]    <= request_entry[11*k +: 10];
                        read_column[k] <= 6'd0;
                    end
                end
                if (do_read && job_camera == k[0])
                    read_column[k] <= read_column[k] + 6'd1;
            end
        end
    end

    // ========================================================================
    // Read capture
    // ========================================================================
    // A READ decided in cycle d is at the pin registers' inputs in cycle
    // d+2. Its first beat is on sdram_dq_in READ_DELAY cycles after that
    // and is pushed one cycle later.
    wire read_beat = read_beats != 4'd0;

    always @(posedge clk) begin
        if (rst || halt) begin
            read_beats       <= 4'd0;
            read_beat_camera <= 1'b0;
            capture_valid    <= {(READ_DELAY+1){1'b0}};
            capture_camera   <= {(READ_DELAY+1){1'b0}};
            read_push        <= 2'd0;
        end else begin
            if (do_read) begin
                read_beats       <= BURST;
                read_beat_camera <= job_camera;
            end else if (read_beat) begin
                read_beats <= read_beats - 4'd1;
            end
            capture_valid  <= {capture_valid[READ_DELAY-1:0], read_beat};
            capture_camera <= {capture_camera[READ_DELAY-1:0], read_beat_camera};
            read_push      <= {capture_valid[READ_DELAY] && capture_camera[READ_DELAY],
                               capture_valid[READ_DELAY] && !capture_camera[READ_DELAY]};
        end
    end

    always @(posedge clk) begin
        read_word <= sdram_dq_in;
    end

    // A burst's room is reserved one cycle after its READ, from a register,
    // to keep the command decision out of the adder. Bursts are at least
    // eight cycles apart, so the eligibility still misses one burst at most.
    reg [1:0] read_issued;
    integer   m;

    always @(posedge clk) begin
        for (m = 0; m < 2; m = m + 1) begin
            if (rst || halt) begin
                read_issued[m] <= 1'b0;
                reserved[m]    <= {LEVEL_BITS{1'b0}};
            end else begin
                read_issued[m] <= do_read && job_camera == m[0];
                reserved[m]    <= reserved[m]
                                + (read_issued[m] ? BURST_WORDS[LEVEL_BITS-1:0] : {LEVEL_BITS{1'b0}})
                                - {{(LEVEL_BITS-1){1'b0}}, read_push[m]};
            end
        end
    end

    // ========================================================================
    // Command stage and pin registers
    // ========================================================================
    always @(posedge clk) begin
        if (rst) begin
            stage_command <= CMD_NOP;
            stage_address <= 13'd0;
            stage_bank    <= 2'd0;
        end else begin
            stage_command <= command;
            stage_address <= command_address;
            stage_bank    <= command_bank;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            sdram_cs_n   <= 1'b1;
            sdram_ras_n  <= 1'b1;
            sdram_cas_n  <= 1'b1;
            sdram_we_n   <= 1'b1;
            sdram_cke    <= 1'b0;
            sdram_a      <= 13'd0;
            sdram_ba     <= 2'd0;
            sdram_dqm    <= 4'hF;
            sdram_dq_out <= 32'd0;
            sdram_dq_oe  <= 1'b0;
        end else begin
            {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= stage_command;
            sdram_cke    <= 1'b1;
            sdram_a      <= stage_address;
            sdram_ba     <= stage_bank;
            sdram_dqm    <= (write_burst && !beat_take) ? 4'hF : 4'h0;
            sdram_dq_out <= beat_head[31:0];
            sdram_dq_oe  <= write_burst;
        end
    end

endmodule

`default_nettype wire
