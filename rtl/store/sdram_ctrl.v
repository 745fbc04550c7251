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

    // Interface test result
    output reg                     test_done,
    output reg                     test_pass,
    output reg  [31:0]             test_dq_fail,
    output reg  [3:0]              test_dqm_fail,
    output reg  [12:0]             test_address_fail,
    output reg  [1:0]              test_bank_fail,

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
    localparam [5:0]          LINE_BURSTS = 6'd61;
    localparam [5:0]          CHECK_BURST = 6'd60;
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
    localparam [2:0] INIT_TEST      = 3'd5;
    localparam [2:0] INIT_DONE      = 3'd6;

    function [3:0] step(input [3:0] current);
        step = (current == 4'd0) ? 4'd0 : current - 4'd1;
    endfunction

    // Count at most one in the next cycle
    function clear_next(input load, input [3:0] value, input [3:0] current);
        clear_next = load ? value <= 4'd1 : current <= 4'd2;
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
    reg  [3:0]  act_clear;
    reg  [3:0]  pre_clear;
    reg         rcd_clear;
    reg         burst_clear;
    reg         turn_clear;
    reg         rrd_clear;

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
    reg         beat_live;
    reg         beat_check;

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
    // decoded from the job and burst registers, which keeps the job choice
    // out of their cones. Only register inputs and the request pops use them.
    wire [1:0] write_busy;
    wire [1:0] read_busy;
    wire [1:0] job_data = {2{job_valid && !job_refresh}} & {job_camera, !job_camera};

    assign write_busy = (job_data & {2{!job_read}}) | ({2{write_burst}} & {beat_camera, !beat_camera});
    assign read_busy  = job_data & {2{job_read}};

    // ========================================================================
    // Command decision
    // ========================================================================
    // Every command is decided a cycle ahead into an issue flag, so the
    // command and all that it loads start at a register. The decision
    // assumes that nothing is issued in the current cycle. That holds
    // whenever it matters, because a command either ends its job or loads
    // a wait of two cycles or more, so a cycle with a command decides
    // nothing. A job therefore issues nothing in its first cycle. Each
    // clear flag says that its count is at most one, so the wait is over in
    // the next cycle unless a command reloads it.
    //
    // A halt that the command would meet is taken into the flag as well, so
    // no gate follows the issue register. It comes from the abort that loads
    // the halt. The part that all data decisions share is kept as a net of
    // its own, so that synthesis builds each decision beside it and not as
    // one chain. A data job is only taken while ready, which falls only with
    // the sys reset that clears the job, so ready is left out of it.
    reg issue_active;
    reg issue_pre;
    reg issue_read;
    reg issue_write;
    reg issue_pre_all;
    reg issue_refresh;
    reg issue_mode;

    wire data_quiet     = !(issue_active || issue_pre || issue_read || issue_write);
    wire refresh_next   = ready && job_valid && job_refresh && !issue_pre_all && !issue_refresh;
    wire init_quiet     = !(issue_refresh || issue_mode);
    wire init_refresh   = init_state == INIT_REFRESH_1 || init_state == INIT_REFRESH_2;
    wire all_act_clear  = &act_clear;
    wire open_pre_clear = &(~bank_open | pre_clear);
    wire rw_clear       = burst_clear && rcd_clear;

    (* keep *) wire data_next = job_valid && !job_refresh && !halt_command && data_quiet;

    always @(posedge clk) begin
        if (rst) begin
            issue_active  <= 1'b0;
            issue_pre     <= 1'b0;
            issue_read    <= 1'b0;
            issue_write   <= 1'b0;
            issue_pre_all <= 1'b0;
            issue_refresh <= 1'b0;
            issue_mode    <= 1'b0;
        end else begin
            issue_active  <= data_next && !abort && !job_hit && !job_open && act_clear[job_bank] && rrd_clear;
            issue_pre     <= data_next && !abort && !job_hit && job_open && pre_clear[job_bank];
            issue_read    <= data_next && !abort && job_hit && job_read && rw_clear;
            issue_write   <= data_next && !abort && job_hit && !job_read && rw_clear && turn_clear;
            issue_pre_all <= ready ? refresh_next && bank_open != 4'd0 && open_pre_clear
                                   : init_state == INIT_WAITING && init_count == 16'd0;
            issue_refresh <= ready ? refresh_next && bank_open == 4'd0 && all_act_clear
                                   : init_quiet && init_refresh && all_act_clear;
            issue_mode    <= !ready && init_quiet && init_state == INIT_MODE && all_act_clear;
        end
    end

    wire do_active  = issue_active;
    wire do_pre     = issue_pre;
    wire do_read    = issue_read;
    wire do_write   = issue_write;
    wire do_pre_all = issue_pre_all;
    wire do_refresh = issue_refresh;
    wire do_mode    = issue_mode;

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
    // Interface test
    // ========================================================================
    // The test runs between the mode register load and ready, while the
    // command decision issues nothing, and drives the command stage and the
    // data pins itself. Each access opens its row, moves one burst and closes
    // the row within a slot of TEST_SLOT cycles. In slot cycle c the ACTIVE
    // is loaded at 1, the READ or WRITE at 4, the PRECHARGE at 14 and write
    // beat i at 5+i, so they leave as the data path's commands and beats
    // would. Read beat i is in read_word at 8+READ_DELAY+i and is folded into
    // the result three cycles later, before the slot ends.
    localparam       TEST_SLOT     = READ_DELAY + 19;
    localparam [4:0] TEST_LAST     = TEST_SLOT - 1;
    localparam [4:0] WRITE_START   = 5'd4;
    localparam [4:0] WRITE_END     = 5'd12;
    localparam [4:0] READ_START    = 6 + READ_DELAY;
    localparam [4:0] CAPTURE_START = 7 + READ_DELAY;
    localparam [4:0] CAPTURE_END   = 15 + READ_DELAY;

    localparam [1:0] PHASE_DQ      = 2'd0;
    localparam [1:0] PHASE_DQM     = 2'd1;
    localparam [1:0] PHASE_ADDRESS = 2'd2;

    reg        test_run;
    reg [4:0]  test_cycle;
    reg [1:0]  test_phase;
    reg        test_read;
    reg [4:0]  test_index;
    reg [2:0]  pattern_beat;
    reg        write_window;
    reg        test_capture;

    reg [3:0]  test_command;
    reg [12:0] test_address;
    reg [1:0]  test_bank;
    reg [31:0] test_pattern;
    reg [3:0]  test_dqm;
    reg        test_oe;

    // Access of the current slot
    reg [1:0]  access_bank;
    reg [12:0] access_row;
    reg [5:0]  access_column;
    reg [1:0]  access_lane;
    reg        access_masked;
    reg [12:0] access_line;
    reg [1:0]  access_bank_line;

    // Result pipeline
    reg [31:0] test_diff;
    reg        test_compare;
    reg [23:0] address_diff;
    reg        address_wrong;
    reg        address_tagged;
    reg        address_compare;
    reg [31:0] dq_fail;
    reg [3:0]  dqm_fail;
    reg [12:0] address_fail;
    reg [1:0]  bank_fail;

    wire access_end = test_phase == PHASE_DQ  ? test_index == 5'd7
                    : test_phase == PHASE_DQM ? test_index == (test_read ? 5'd3 : 5'd7)
                    :                           test_index == 5'd21;
    wire slot_end   = test_run && test_cycle == TEST_LAST;
    wire test_end   = slot_end && test_phase == PHASE_ADDRESS && test_read && test_index == 5'd21;

    // Word of beat j: walking one and zero, byte lanes, or the address itself
    function [31:0] test_word(input [2:0] j);
        reg [5:0] bit_index;
        begin
            bit_index = {access_column[2:0], j};
            case (test_phase)
                PHASE_DQ:  test_word = {32{bit_index[5]}} ^ (32'd1 << bit_index[4:0]);
                PHASE_DQM: test_word = test_read ? 32'hFF << {access_lane, 3'd0} : {32{!access_masked}};
                default:   test_word = {8'hA5, access_bank, access_row, access_column, j};
            endcase
        end
    endfunction

    // Slot and access counters
    always @(posedge clk) begin
        if (rst) begin
            test_run   <= 1'b0;
            test_cycle <= 5'd0;
            test_phase <= PHASE_DQ;
            test_read  <= 1'b0;
            test_index <= 5'd0;
        end else begin
            test_run   <= do_mode || (test_run && !test_end);
            test_cycle <= (!test_run || slot_end) ? 5'd0 : test_cycle + 5'd1;
            if (slot_end) begin
                test_index <= access_end ? 5'd0 : test_index + 5'd1;
                if (access_end) begin
                    test_read <= !test_read;
                    if (test_read)
                        test_phase <= test_phase + 2'd1;
                end
            end
        end
    end

    // Access fields, loaded in slot cycle 0
    integer t;

    always @(posedge clk) begin
        if (test_cycle == 5'd0) begin
            access_bank      <= 2'd0;
            access_row       <= 13'd0;
            access_column    <= 6'd16;
            access_lane      <= test_read ? test_index[1:0] : test_index[2:1];
            access_masked    <= test_phase == PHASE_DQM && !test_read && test_index[0];
            access_line      <= 13'd0;
            access_bank_line <= 2'd0;
            case (test_phase)
                PHASE_DQ:  access_column <= {3'd0, test_index[2:0]};
                PHASE_DQM: access_column <= {4'd1, test_read ? test_index[1:0] : test_index[2:1]};
                default: begin
                    for (t = 0; t < 13; t = t + 1) begin
                        access_row[t]  <= test_index == t[4:0] + 5'd1;
                        access_line[t] <= test_index == t[4:0] + 5'd1
                                       || (t >= 3 && t <= 8 && test_index == t[4:0] + 5'd11);
                    end
                    for (t = 0; t < 6; t = t + 1)
                        access_column[t] <= (t == 4) ^ (test_index == t[4:0] + 5'd14);
                    access_bank      <= {test_index == 5'd21, test_index == 5'd20};
                    access_bank_line <= {test_index == 5'd21, test_index == 5'd20};
                end
            endcase
        end
    end

    // Commands, write beats and the expected read beats
    // One pattern register serves both, holding write beat i in slot cycle
    // 6+i and the word expected with read beat i.
    always @(posedge clk) begin
        if (rst || !test_run) begin
            test_command <= CMD_NOP;
            test_address <= 13'd0;
            test_bank    <= 2'd0;
            test_dqm     <= 4'd0;
            test_oe      <= 1'b0;
            write_window <= 1'b0;
            test_capture <= 1'b0;
        end else begin
            test_command <= test_cycle == 5'd1  ? CMD_ACTIVE
                          : test_cycle == 5'd4  ? (test_read ? CMD_READ : CMD_WRITE)
                          : test_cycle == 5'd14 ? CMD_PRE
                          :                       CMD_NOP;
            test_address <= test_cycle == 5'd1 ? access_row
                          : test_cycle == 5'd4 ? {4'd0, access_column, 3'd0}
                          :                      13'd0;
            test_bank    <= (test_cycle == 5'd1 || test_cycle == 5'd4 || test_cycle == 5'd14)
                          ? access_bank : 2'd0;
            write_window <= (test_cycle == WRITE_START && !test_read) || (write_window && test_cycle != WRITE_END);
            test_capture <= (test_cycle == CAPTURE_START && test_read) || (test_capture && test_cycle != CAPTURE_END);
            test_oe      <= write_window;
            test_dqm     <= (write_window && access_masked) ? 4'd1 << access_lane : 4'd0;
        end
    end

    always @(posedge clk) begin
        pattern_beat <= test_cycle == (test_read ? READ_START : WRITE_START) ? 3'd0 : pattern_beat + 3'd1;
        test_pattern <= test_word(pattern_beat);
    end

    // Read beats against the expected words
    // A DQ line found failing is left out of the later phases, so one bad
    // line is not reported again as a DQM or address failure.
    integer lane;

    always @(posedge clk) begin
        if (rst) begin
            test_compare    <= 1'b0;
            address_compare <= 1'b0;
            dq_fail         <= 32'd0;
            dqm_fail        <= 4'd0;
            address_fail    <= 13'd0;
            bank_fail       <= 2'd0;
        end else begin
            test_compare <= test_capture;
            test_diff    <= (read_word ^ test_pattern) & ~(test_phase == PHASE_DQ ? 32'd0 : dq_fail);

            address_compare <= test_compare && test_phase == PHASE_ADDRESS;
            address_diff    <= test_diff[23:0];
            address_wrong   <= test_diff != 32'd0;
            address_tagged  <= test_diff[31:24] == 8'd0;

            if (test_compare && test_phase == PHASE_DQ)
                dq_fail <= dq_fail | test_diff;
            if (test_compare && test_phase == PHASE_DQM)
                for (lane = 0; lane < 4; lane = lane + 1)
                    dqm_fail[lane] <= dqm_fail[lane] || test_diff[8*lane +: 8] != 8'd0;

            // A word that holds an address names the lines it differs in,
            // any other wrong word the line that its access was made for
            if (address_compare && address_wrong) begin
                if (address_tagged) begin
                    address_fail <= address_fail | address_diff[21:9] | {4'd0, address_diff[8:0]};
                    bank_fail    <= bank_fail | address_diff[23:22];
                end else begin
                    address_fail <= address_fail | access_line;
                    bank_fail    <= bank_fail | access_bank_line;
                end
            end
        end
    end

    // Result, set once when the test ends
    always @(posedge clk) begin
        if (rst) begin
            test_done         <= 1'b0;
            test_pass         <= 1'b0;
            test_dq_fail      <= 32'd0;
            test_dqm_fail     <= 4'd0;
            test_address_fail <= 13'd0;
            test_bank_fail    <= 2'd0;
        end else if (test_end) begin
            test_done         <= 1'b1;
            test_pass         <= {dq_fail, dqm_fail, address_fail, bank_fail} == 51'd0;
            test_dq_fail      <= dq_fail;
            test_dqm_fail     <= dqm_fail;
            test_address_fail <= address_fail;
            test_bank_fail    <= bank_fail;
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
                INIT_MODE: if (do_mode) init_state <= INIT_TEST;
                INIT_TEST: begin
                    if (test_end) begin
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
    // is issued, and a registered clear flag follows each counter. A load
    // replaces the count. That is safe for these timings, because tRC is
    // no more than tRAS + tRP and every later wait on a bank outlasts what
    // is left of the earlier one. One tRCD count serves all banks, because
    // the READ or WRITE after an ACTIVE belongs to the job that opened it.
    //
    // The loads are kept as nets of their own, so that synthesis does not
    // fold the bank decode into every counter bit.
    (* keep *) reg [3:0] act_load;
    (* keep *) reg [3:0] pre_load;
    reg [3:0] act_value [0:3];
    reg [3:0] pre_value [0:3];
    integer   bank;
    integer   b;

    always @* begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            act_load[bank]  = (do_active && job_bank == bank[1:0]) || (do_pre && job_bank == bank[1:0])
                           || do_pre_all || do_refresh || do_mode;
            pre_load[bank]  = (do_active || do_read || do_write) && job_bank == bank[1:0];
            act_value[bank] = issue_active  ? T_RC - 1
                            : issue_refresh ? T_RFC - 1
                            : issue_mode    ? T_MRD - 1
                            :                 T_RP - 1;
            pre_value[bank] = issue_active  ? T_RAS - 1
                            : issue_read    ? BURST - 1
                            :                 BURST + T_WR - 1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            bank_open  <= 4'd0;
            burst_wait <= 4'd0;
            turn_wait  <= 4'd0;
            rrd_wait   <= 4'd0;
            act_clear   <= 4'hF;
            pre_clear   <= 4'hF;
            rcd_clear   <= 1'b1;
            rcd_wait    <= 4'd0;
            burst_clear <= 1'b1;
            turn_clear  <= 1'b1;
            rrd_clear   <= 1'b1;
            for (b = 0; b < 4; b = b + 1) begin
                open_row[b] <= 10'd0;
                act_wait[b] <= 4'd0;
                pre_wait[b] <= 4'd0;
            end
        end else begin
            for (b = 0; b < 4; b = b + 1) begin
                act_wait[b]  <= act_load[b] ? act_value[b] : step(act_wait[b]);
                pre_wait[b]  <= pre_load[b] ? pre_value[b] : step(pre_wait[b]);
                act_clear[b] <= clear_next(act_load[b], act_value[b], act_wait[b]);
                pre_clear[b] <= clear_next(pre_load[b], pre_value[b], pre_wait[b]);
            end

            burst_wait  <= (do_read || do_write) ? BURST - 1   : step(burst_wait);
            turn_wait   <= do_read               ? CAS + BURST : step(turn_wait);
            rrd_wait    <= do_active             ? T_RRD - 1   : step(rrd_wait);
            rcd_wait    <= do_active             ? T_RCD - 1   : step(rcd_wait);
            burst_clear <= clear_next(do_read || do_write, BURST - 1, burst_wait);
            turn_clear  <= clear_next(do_read, CAS + BURST, turn_wait);
            rrd_clear   <= clear_next(do_active, T_RRD - 1, rrd_wait);
            rcd_clear   <= clear_next(do_active, T_RCD - 1, rcd_wait);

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
    // Bank state changes only under a job, and never in the cycle before a
    // job ends, so the row hit flags are exact.
    //
    // The head word is left out, because it comes late from the FIFO and a
    // header met by a burst is handled there. Eight queued words are judged a
    // cycle earlier still, into write_queued, from the FIFO's level less the
    // word popped in that cycle, so that the level's carry chain ends at a
    // register. A word that arrives meanwhile is seen a cycle later. The test
    // uses fill bits rather than a subtraction, to keep a second carry chain
    // out. The check burst needs one entry, which the empty flag shows. The
    // read room is taken from a registered sum that can miss one burst and
    // one push, so two bursts and a word are asked for.
    //
    // Both banks of a camera are compared and the parity picks one, which
    // keeps the bank mux out of the row compare.
    function row_hit(input camera, input parity, input [9:0] row);
        row_hit = bank_open[{camera, parity}] && open_row[{camera, parity}] == row;
    endfunction

    reg  [1:0] write_queued;
    wire [1:0] write_popped = write_pop & ~write_empty;

    integer e;

    always @(posedge clk) begin
        for (e = 0; e < 2; e = e + 1) begin
            if (rst) begin
                write_eligible[e]  <= 1'b0;
                write_queued[e]    <= 1'b0;
                read_eligible[e]   <= 1'b0;
                read_committed[e]  <= {(LEVEL_BITS+1){1'b0}};
                write_bank_open[e] <= 1'b0;
                write_row_hit[e]   <= 1'b0;
                read_bank_open[e]  <= 1'b0;
                read_row_hit[e]    <= 1'b0;
            end else begin
                write_eligible[e]  <= ready && !halt && write_open[e] && !write_cut[e]
                                   && write_column[e] != LINE_BURSTS && !write_busy[e]
                                   && (write_queued[e] || (write_column[e] == CHECK_BURST && !write_empty[e]));
                write_queued[e]    <= write_popped[e]
                                    ? write_fill[e][LEVEL_BITS-1:BURST_LOG2+1] != 0
                                      || (write_fill[e][BURST_LOG2] && write_fill[e][BURST_LOG2-1:0] != 0)
                                    : write_fill[e][LEVEL_BITS-1:BURST_LOG2] != 0;
                read_eligible[e]   <= ready && !halt && read_open[e] && !read_full[e]
                                   && read_column[e] != LINE_BURSTS && !read_busy[e]
                                   && read_committed[e] + ROOM_WORDS <= DEPTH;
                read_committed[e]  <= {1'b0, read_fill[e]} + {1'b0, reserved[e]};
                write_bank_open[e] <= bank_open[{e[0], write_parity[e]}];
                write_row_hit[e]   <= write_parity[e] ? row_hit(e[0], 1'b1, write_row[e])
                                                      : row_hit(e[0], 1'b0, write_row[e]);
                read_bank_open[e]  <= bank_open[{e[0], read_parity[e]}];
                read_row_hit[e]    <= read_parity[e] ? row_hit(e[0], 1'b1, read_row[e])
                                                     : row_hit(e[0], 1'b0, read_row[e]);
            end
        end
    end

    // ========================================================================
    // Job selection
    // ========================================================================
    // Refresh first once due, then writes, then reads, each pair in turn.
    // Writes go ahead of reads because the camera side cannot wait. The next
    // job is taken in the cycle in which the last one issues its READ, WRITE
    // or REFRESH, so that its first command can still come two cycles after
    // that one. The refresh being issued is still counted as due in that
    // cycle, so a second one is taken only if more than one is due.
    wire       write_pick  = write_eligible[write_turn] ? write_turn : !write_turn;
    wire       read_pick   = read_eligible[read_turn] ? read_turn : !read_turn;
    wire       pick        = (write_eligible != 2'd0) ? write_pick : read_pick;
    wire       pick_read   = write_eligible == 2'd0;
    wire [1:0] pick_bank   = pick_read ? {read_pick, read_parity[read_pick]}
                                       : {write_pick, write_parity[write_pick]};
    wire [9:0] pick_row    = pick_read ? read_row[read_pick] : write_row[write_pick];

    wire job_free     = !job_valid || (!halt_command && (issue_read || issue_write || issue_refresh));
    wire refresh_due  = refresh_pending[1] || (refresh_pending[0] && !issue_refresh);
    wire take_refresh = ready && job_free && refresh_due;
    wire job_take     = ready && job_free && !refresh_due && (write_eligible != 2'd0 || read_eligible != 2'd0);

    // The job holds until its last command or, for a data job, a halt. The
    // fields of the next job are loaded whenever the current one does not
    // hold, taken or not, so that their enables stay off the job choice.
    wire job_hold = job_valid && (job_refresh ? !issue_refresh
                                              : !(halt_command || issue_read || issue_write));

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
            job_valid <= job_hold || take_refresh || job_take;
            if (!job_hold)
                job_refresh <= !job_take;

            if (job_take) begin
                if (pick_read)
                    read_turn  <= !read_pick;
                else
                    write_turn <= !write_pick;
            end

            if (!job_hold) begin
                job_read   <= pick_read;
                job_camera <= pick;
                job_bank   <= pick_bank;
                job_row    <= pick_row;
                job_column <= pick_read ? read_column[read_pick] : write_column[write_pick];
                job_open   <= pick_read ? read_bank_open[read_pick] : write_bank_open[write_pick];
                job_hit    <= pick_read ? read_row_hit[read_pick] : write_row_hit[write_pick];
            end else if (do_pre) begin
                job_open <= 1'b0;
                job_hit  <= 1'b0;
            end else if (do_active) begin
                job_open <= 1'b1;
                job_hit  <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Write beats
    // ========================================================================
    // The command leaves through one more register than the beats, so a
    // beat is popped from registered state in the cycle after the WRITE is
    // issued and still meets it at the pins. The pop looks at neither the
    // empty flag nor the head word, which come late from the FIFO: the FIFO
    // ignores a pop when empty, and a header popped in a burst (a line cut
    // short) is masked and held until the front end opens its line.
    // The check burst (burst 60 of a line) pops its first beat only and
    // masks the other seven, so column 480 alone is written.
    //
    // Whether the next beat pops (the burst runs, no beat of it has been
    // refused or masked and no halt comes) is decided a cycle ahead into
    // beat_live, so the pop, the cut and the mask start at a register.
    wire        beat_source = beat_camera;
    wire [32:0] beat_head   = head[beat_source];
    wire        beat_pop    = beat_live;
    wire        beat_got    = beat_pop && !write_empty[beat_source];
    wire        beat_take   = beat_got && !beat_head[32];
    wire        beat_header = beat_got && beat_head[32];

    wire beat_last        = beat_count == 3'd7;
    wire write_burst_next = do_write || (write_burst && !beat_last);
    wire beat_camera_next = do_write ? job_camera : beat_camera;

    always @(posedge clk) begin
        if (rst) begin
            write_burst <= 1'b0;
            beat_count  <= 3'd0;
            beat_camera <= 1'b0;
            beat_live   <= 1'b0;
            beat_check  <= 1'b0;
        end else begin
            write_burst <= write_burst_next;
            beat_camera <= beat_camera_next;
            beat_live   <= !abort && (do_write || (!beat_last && beat_take && !beat_check));
            if (do_write) begin
                beat_count <= 3'd0;
                beat_check <= job_column == CHECK_BURST;
            end else if (write_burst) begin
                beat_count <= beat_count + 3'd1;
            end
        end
    end

    // ========================================================================
    // Stream front ends
    // ========================================================================
    // Until initialization ends every entry is drained and dropped. While
    // the search side is in reset nothing is popped, because its FIFOs are
    // being emptied.
    //
    // A write FIFO is popped from flags armed a cycle ahead, so its read
    // enable is one gate from registers. The front end is armed only while
    // its stream is neither busy nor eligible, because only an eligible
    // stream can become busy. That can hold a pop back by a cycle, only when
    // a line closes on a header while still eligible, and never adds one.
    // The testbench compares the pops with their decoded form.
    //
    // A request FIFO is popped likewise, while its read line is closed and
    // its stream idle, from a flag armed when neither the stream is busy
    // or eligible nor a line stays open into the next cycle.
    reg [1:0] front_armed;
    reg [1:0] beat_armed;
    reg [1:0] request_armed;
    integer   f;

    wire [1:0] header_at_head = ~write_empty & {head[1][32], head[0][32]};
    wire [1:0] line_full      = {write_column[1] == LINE_BURSTS, write_column[0] == LINE_BURSTS};
    wire [1:0] line_close     = line_full | write_cut | header_at_head;

    always @(posedge clk) begin
        for (f = 0; f < 2; f = f + 1) begin
            if (rst) begin
                front_armed[f]   <= 1'b0;
                beat_armed[f]    <= 1'b0;
                request_armed[f] <= 1'b0;
            end else begin
                front_armed[f]   <= !write_busy[f] && !write_eligible[f]
                                 && (!ready || halt || (!header_held[f]
                                     && (write_open[f] ? line_close[f] : !header_at_head[f])));
                beat_armed[f]    <= do_write ? job_camera == f[0]
                                             : beat_armed[f] && !beat_last && beat_take && !beat_check;
                request_armed[f] <= !read_busy[f] && !read_eligible[f]
                                 && (!ready || halt || (read_open[f] ? read_column[f] == LINE_BURSTS
                                                                     : request_empty[f]));
            end
        end
    end

    assign write_pop   = {2{!ready}} | ({2{!halt_pop}} & (front_armed | beat_armed));
    assign request_pop = {2{!ready}} | ({2{!halt_pop}} & request_armed);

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
                        if (line_close[k]) begin
                            write_open[k] <= 1'b0;
                            write_cut[k]  <= 1'b0;
                        end
                    end else if (header_held[k]) begin
                        write_open[k]  <= 1'b1;
                        header_held[k] <= 1'b0;
                    end else if (header_at_head[k]) begin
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
    // A READ issued in cycle d is at the pin registers' inputs in cycle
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
            stage_command <= command & test_command;
            stage_address <= command_address | test_address;
            stage_bank    <= command_bank | test_bank;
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
            sdram_dqm    <= ((write_burst && !beat_take) ? 4'hF : 4'h0) | test_dqm;
            sdram_dq_out <= test_oe ? test_pattern : beat_head[31:0];
            sdram_dq_oe  <= write_burst || test_oe;
        end
    end

endmodule

`default_nettype wire
