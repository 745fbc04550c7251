// ============================================================================
// tb_async_fifo.v : async_fifo across unrelated clocks and resets
// ============================================================================
`timescale 1ps / 1ps

module tb_async_fifo #(
    parameter WIDTH        = 32,    // 32 or more
    parameter DEPTH_LOG2   = 4,
    parameter FETCH_ON_POP = 1
);

    `include "tb_check.vh"

    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam PROBE = 31;          // data bit marking a first-cycle probe write

    // Read latency of the design, in edges of the far clock
    localparam FIRST_WORD_EDGES = 6;    // write edge to rd_empty low and rd_level 1
    localparam FREED_EDGES      = 4;    // pop to wr_level down and wr_full low

    // ------------------------------------------------------------------------
    // Clocks from plusargs, in ps
    // ------------------------------------------------------------------------
    real wr_period = 25000.0;
    real rd_period = 11111.0;
    reg  wr_clk = 1'b0;
    reg  rd_clk = 1'b0;

    initial begin
        if (!$value$plusargs("wr_period=%f", wr_period)) wr_period = 25000.0;
        if (!$value$plusargs("rd_period=%f", rd_period)) rd_period = 11111.0;
        $display("write clock %0.3f MHz, read clock %0.3f MHz", 1.0e6 / wr_period, 1.0e6 / rd_period);
        #(wr_period * 0.37);
        forever #(wr_period / 2.0) wr_clk = ~wr_clk;
    end

    initial begin
        #(rd_period * 0.71);
        forever #(rd_period / 2.0) rd_clk = ~rd_clk;
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    reg                  wr_rst = 1'b1;
    reg                  wr_en = 1'b0;
    reg  [WIDTH-1:0]     wr_data = {WIDTH{1'b0}};
    wire                 wr_full;
    wire [DEPTH_LOG2:0]  wr_level;
    wire                 wr_reset;
    reg                  rd_rst = 1'b1;
    reg                  rd_en = 1'b0;
    wire [WIDTH-1:0]     rd_data;
    wire                 rd_empty;
    wire [DEPTH_LOG2:0]  rd_level;
    wire                 rd_reset;

    async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .FETCH_ON_POP(FETCH_ON_POP)) dut (
        .wr_clk   (wr_clk),
        .wr_rst   (wr_rst),
        .wr_en    (wr_en),
        .wr_data  (wr_data),
        .wr_full  (wr_full),
        .wr_level (wr_level),
        .wr_reset (wr_reset),
        .rd_clk   (rd_clk),
        .rd_rst   (rd_rst),
        .rd_en    (rd_en),
        .rd_data  (rd_data),
        .rd_empty (rd_empty),
        .rd_level (rd_level),
        .rd_reset (rd_reset)
    );

    // ------------------------------------------------------------------------
    // Entry content
    // ------------------------------------------------------------------------
    // Sequence in bits 15 to 0, the probe mark in bit 31, and a hash of the
    // sequence in every other bit, so that each bit of every block is used.
    function automatic [WIDTH-1:0] entry(input integer number, input bit probe);
        reg [31:0] low;
        reg [31:0] high;
        begin
            low          = 32'h85EBCA6B * (number + 1);
            high         = 32'h9E3779B9 * number;
            entry        = {high, low};
            entry[15:0]  = number[15:0];
            entry[PROBE] = probe;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Traffic control
    // ------------------------------------------------------------------------
    integer write_percent = 0;      // chance of wr_en per cycle
    integer read_percent  = 0;      // chance of rd_en per cycle
    integer write_limit   = 0;      // stop offering after this many accepts
    reg     check_levels  = 1'b0;

    // Scoreboard
    integer next_seq        = 0;    // sequence of the next accepted write
    integer expected_seq    = 0;    // sequence of the next read
    integer reads           = 0;
    integer writes          = 0;
    integer floor_seq       = 0;    // first sequence after the latest reset seen by the writer
    integer read_floor      = 0;    // least sequence legal to read now
    reg     accepted_probe  [0:65535];
    reg     reset_floor     [0:65535];
    reg     wr_reset_before = 1'b1;
    reg     rd_reset_before = 1'b1;
    integer wr_rst_cycles   = 0;    // write cycles since rd_rst rose
    integer rd_rst_cycles   = 0;
    integer probes_offered  = 0;
    integer probes_accepted = 0;
    reg     wr_rst_sampled  = 1'b0;
    reg     rd_rst_sampled  = 1'b0;
    reg     wr_rst_earlier  = 1'b0;     // sampled two edges ago
    reg     rd_rst_earlier  = 1'b0;
    integer wr_far_bound;
    integer rd_far_bound;

    // Latency monitors
    // A monitor is armed by the next transfer and counts edges of the far
    // clock after it. Values sampled at an edge are those of the cycle that
    // the edge ends, so the change shows one edge after the one that made
    // it. An edge at the instant of the transfer is not counted, because the
    // far side samples the old pointer there.
    localparam IDLE = 0, ARMED = 1, COUNTING = 2;
    integer  word_state   = IDLE;   // first-word monitor, armed for the next write
    realtime word_since   = 0.0;
    integer  word_edges   = 0;
    integer  word_result  = -1;     // read edges until rd_empty fell
    integer  free_state   = IDLE;   // free-entry monitor, armed for the next pop
    realtime free_since   = 0.0;
    integer  free_edges   = 0;
    integer  free_level   = 0;      // wr_level before the pop is seen
    integer  free_result  = -1;     // write edges until wr_level fell
    reg      fresh_read   = 1'b0;   // no pop yet since the read side left reset
    integer  fresh_seq    = -1;     // first entry popped after it
    integer  fresh_write  = -1;     // first entry written after the write side left reset

    initial begin
        #1;
        wr_far_bound = 4 + $rtoi(2.0 * rd_period / wr_period + 0.999);
        rd_far_bound = 4 + $rtoi(2.0 * wr_period / rd_period + 0.999);
    end

    // ------------------------------------------------------------------------
    // Flag timing
    // ------------------------------------------------------------------------
    // Every output must change only on an edge of its own clock. A change at
    // any other time means a combinational path from a reset or an input.
    realtime wr_edge_time = -1.0;
    realtime rd_edge_time = -1.0;
    integer  write_flag_changes = 0;
    integer  read_flag_changes  = 0;
    integer  stray_changes      = 0;

    always @(posedge wr_clk) wr_edge_time = $realtime;
    always @(posedge rd_clk) rd_edge_time = $realtime;

    always @(wr_full or wr_reset or wr_level) begin
        if (wr_edge_time >= 0.0) begin
            if ($realtime == wr_edge_time) begin
                write_flag_changes = write_flag_changes + 1;
            end else begin
                stray_changes = stray_changes + 1;
                if (stray_changes <= 8)
                    $display("  stray write-side flag change at %0t", $realtime);
            end
        end
    end

    always @(rd_empty or rd_reset or rd_level or rd_data) begin
        if (rd_edge_time >= 0.0) begin
            if ($realtime == rd_edge_time) begin
                read_flag_changes = read_flag_changes + 1;
            end else begin
                stray_changes = stray_changes + 1;
                if (stray_changes <= 8)
                    $display("  stray read-side flag change at %0t", $realtime);
            end
        end
    end

    integer index;
    initial
        for (index = 0; index < 65536; index = index + 1) begin
            accepted_probe[index] = 1'b0;
            reset_floor[index]    = 1'b0;
        end

    // Writer
    integer write_occupancy;
    always @(posedge wr_clk) begin
        write_occupancy = next_seq - expected_seq;
        if (!wr_reset && wr_reset_before)
            fresh_write = -1;
        if (wr_en && !wr_full) begin
            check(wr_data == entry(next_seq, wr_data[PROBE]), "writer sequence");
            accepted_probe[next_seq] = wr_data[PROBE];
            if (wr_data[PROBE])
                probes_accepted = probes_accepted + 1;
            if (word_state == ARMED) begin
                word_state = COUNTING;
                word_since = $realtime;
            end
            if (fresh_write < 0)
                fresh_write = next_seq;
            next_seq = next_seq + 1;
            writes   = writes + 1;
        end

        if (free_state == COUNTING && $realtime > free_since) begin
            free_edges = free_edges + 1;
            if (wr_level < free_level) begin
                free_result = free_edges - 1;
                free_state  = IDLE;
            end
        end

        // own reset shows in the registered flags two edges later, one for
        // the FIFO's copy of its reset input and one for its registered state
        if (wr_rst_earlier)
            check(wr_full && wr_reset, "wr_full low two edges after wr_rst was sampled");
        wr_rst_earlier = wr_rst_sampled;
        wr_rst_sampled = wr_rst;

        // far reset: two far cycles for the copy and the registered hold,
        // then three own cycles
        if (rd_rst) begin
            wr_rst_cycles = wr_rst_cycles + 1;
            if (wr_rst_cycles > wr_far_bound)
                check(wr_full && wr_reset, "wr_full low while rd_rst is high");
        end else begin
            wr_rst_cycles = 0;
        end

        if (wr_reset && !wr_reset_before) begin
            floor_seq = next_seq;
            reset_floor[next_seq] = 1'b1;
        end
        wr_reset_before = wr_reset;

        if (check_levels && !wr_reset) begin
            check(wr_level <= DEPTH, "wr_level above depth");
            check(wr_level >= write_occupancy,
                  $sformatf("wr_level %0d below occupancy %0d", wr_level, write_occupancy));
            check(wr_full == (wr_level == DEPTH), "wr_full disagrees with wr_level");
        end

        // inputs change just after the edge, so every simulator orders them alike
        #1;
        if (writes < write_limit && ($urandom % 100) < write_percent) begin
            wr_en   = 1'b1;
            wr_data = entry(next_seq, 1'b0);
        end else begin
            wr_en   = 1'b0;
            wr_data = ~entry(next_seq, 1'b0);
        end
    end

    // Reader
    integer seq;
    integer read_occupancy;
    always @(posedge rd_clk) begin
        read_occupancy = next_seq - expected_seq;
        if (rd_en && !rd_empty) begin
            seq   = rd_data[15:0];
            reads = reads + 1;
            if (free_state == ARMED) begin
                free_state = COUNTING;
                free_since = $realtime;
            end
            if (fresh_read) begin
                fresh_read = 1'b0;
                fresh_seq  = seq;
            end
            if (seq == expected_seq) begin
                expected_seq = seq + 1;
            end else if (seq > expected_seq && reset_floor[seq]) begin
                // entries before a reset may be lost, never those after it
                expected_seq = seq + 1;
            end else begin
                check(1'b0, $sformatf("read sequence %0d, expected %0d", seq, expected_seq));
                if (seq >= expected_seq)
                    expected_seq = seq + 1;
            end
            check(seq >= read_floor, $sformatf("stale entry %0d read after reset (floor %0d)", seq, read_floor));
            check(seq < next_seq, $sformatf("entry %0d read before it was written", seq));
            check(rd_data[PROBE] == accepted_probe[seq], "probe bit disagrees with the accepted write");
            check(rd_data == entry(seq, accepted_probe[seq]), "read data corrupted");
        end

        if (rd_rst_earlier)
            check(rd_empty && rd_reset, "rd_empty low two edges after rd_rst was sampled");
        rd_rst_earlier = rd_rst_sampled;
        rd_rst_sampled = rd_rst;

        if (wr_rst) begin
            rd_rst_cycles = rd_rst_cycles + 1;
            if (rd_rst_cycles > rd_far_bound)
                check(rd_empty && rd_reset, "rd_empty low while wr_rst is high");
        end else begin
            rd_rst_cycles = 0;
        end

        if (!rd_reset && rd_reset_before) begin
            read_floor = floor_seq;
            fresh_read = 1'b1;
        end
        rd_reset_before = rd_reset;

        if (word_state == COUNTING && $realtime > word_since) begin
            word_edges = word_edges + 1;
            if (!rd_empty) begin
                word_result = word_edges - 1;
                word_state  = IDLE;
                check(rd_level == 1, $sformatf("rd_level %0d with the first word", rd_level));
            end
        end

        if (check_levels && !rd_reset) begin
            check(rd_level <= DEPTH, "rd_level above depth");
            check(rd_level <= read_occupancy,
                  $sformatf("rd_level %0d above occupancy %0d", rd_level, read_occupancy));
            // FETCH_ON_POP 0 leaves the output stage empty for a cycle after
            // two pops in a row, while rd_level still counts the next word
            if (FETCH_ON_POP)
                check(rd_empty == (rd_level == 0), "rd_empty disagrees with rd_level");
            else
                check(rd_empty || rd_level != 0, "a word shown at rd_level 0");
        end

        #1;
        rd_en = ($urandom % 100) < read_percent;
    end

    // ------------------------------------------------------------------------
    // Reset helpers
    // ------------------------------------------------------------------------
    // Both sides must take transfers again within 1 us of the reset ending
    reg check_release = 1'b1;
    task automatic check_recovery(input string what);
        realtime released;
        begin
            released = $realtime;
            while ((wr_reset || rd_reset) && $realtime - released < 1_000_000)
                #(1000);
            if (check_release)
                check(!wr_reset && !rd_reset,
                      $sformatf("%s: FIFO still in reset %0t ps after release", what, $realtime - released));
        end
    endtask

    task automatic pulse_write_reset(input integer cycles, input bit probe);
        begin
            @(posedge wr_clk);
            #1 wr_rst = 1'b1;
            repeat (cycles) @(posedge wr_clk);
            // after the writer's own drive, so the probe lands in the first cycle
            #2 wr_rst = 1'b0;
            if (probe) begin
                wr_en   = 1'b1;
                wr_data = entry(next_seq, 1'b1);
                probes_offered = probes_offered + 1;
            end
            @(posedge wr_clk);
            check_recovery("write reset");
        end
    endtask

    task automatic pulse_read_reset(input integer cycles, input bit probe);
        begin
            @(posedge rd_clk);
            #1 rd_rst = 1'b1;
            repeat (cycles) @(posedge rd_clk);
            #2 rd_rst = 1'b0;
            if (probe)
                rd_en = 1'b1;
            @(posedge rd_clk);
            check_recovery("read reset");
        end
    endtask

    // Entries still owed to the reader; those before the latest reset may be lost
    function automatic integer unread;
        unread = next_seq - (expected_seq > floor_seq ? expected_seq : floor_seq);
    endfunction

    // Stop offering, let the reader take everything, and check the count
    task automatic drain(input string what);
        integer guard;
        begin
            write_limit  = writes;
            read_percent = 100;
            guard = 0;
            while ((unread() != 0 || !rd_empty) && guard < 2000) begin
                @(posedge rd_clk);
                guard = guard + 1;
            end
            repeat (12) @(posedge rd_clk);
            check(unread() == 0,
                  $sformatf("%s: %0d entries written after the last reset not read", what, unread()));
            check(rd_empty, $sformatf("%s: not empty after drain", what));
        end
    endtask

    // ------------------------------------------------------------------------
    // Monitor and first-cycle helpers
    // ------------------------------------------------------------------------
    integer accepted;       // sequence of the write that write_one offers

    // Offers one write and waits up to LIMIT write cycles for it to be taken
    task automatic write_one(input integer limit, input string what);
        integer waited;
        begin
            accepted    = next_seq;
            write_limit = writes + 1;
            waited      = 0;
            while (next_seq == accepted && waited < limit) begin
                @(posedge wr_clk);
                waited = waited + 1;
            end
            check(next_seq == accepted + 1, what);
        end
    endtask

    // Waits for the first-word monitor (0) or the free-entry monitor (1)
    task automatic wait_for_monitor(input bit free);
        integer guard;
        begin
            guard = 0;
            while ((free ? free_result : word_result) < 0 && guard < 200) begin
                @(posedge wr_clk);
                guard = guard + 1;
            end
            check((free ? free_result : word_result) >= 0, "latency monitor never saw the change");
        end
    endtask

    // Waits for one side's reset view to rise and fall, up to the edge that
    // ends its first cycle out of reset
    task automatic pass_reset_view(input bit read_side);
        integer guard;
        begin
            guard = 0;
            while (guard < 2000 && (guard == 0 || (read_side ? !rd_reset : !wr_reset))) begin
                if (read_side) @(posedge rd_clk); else @(posedge wr_clk);
                guard = guard + 1;
            end
            while (guard < 2000 && (read_side ? rd_reset : wr_reset)) begin
                if (read_side) @(posedge rd_clk); else @(posedge wr_clk);
                guard = guard + 1;
            end
            check(guard < 2000, $sformatf("%0s side never went through its reset", read_side ? "read" : "write"));
        end
    endtask

    // The first write cycle after the write side's reset view ends takes the
    // write offered in it
    task automatic check_first_write;
        begin
            pass_reset_view(1'b0);
            check(wr_en && !wr_full && wr_level == 0,
                  $sformatf("first write cycle after reset: wr_en %0d, wr_full %0d, wr_level %0d",
                            wr_en, wr_full, wr_level));
            #1;
            check(fresh_write == next_seq - 1, "write in the first cycle after reset not taken");
        end
    endtask

    // The first read cycle after the read side's reset view ends shows an
    // empty FIFO, and its pop takes nothing. The first entry popped after it
    // is the first one written after the reset.
    task automatic check_first_read;
        integer guard;
        integer reads_before;
        begin
            pass_reset_view(1'b1);
            reads_before = reads;
            check(rd_en && rd_empty && rd_level == 0,
                  $sformatf("first read cycle after reset: rd_en %0d, rd_empty %0d, rd_level %0d",
                            rd_en, rd_empty, rd_level));
            #1;
            check(reads == reads_before, "a pop taken in the first cycle after reset");
            guard = 0;
            while (fresh_read && guard < 2000) begin
                @(posedge rd_clk);
                guard = guard + 1;
            end
            #1;
            check(!fresh_read && fresh_seq == fresh_write,
                  $sformatf("first entry popped after reset %0d, first written %0d", fresh_seq, fresh_write));
        end
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------
    integer cycle;
    integer round;
    integer first_pop;
    integer pop_cycles;

    initial begin
        // reset of both sides
        test_begin("reset_both");
        repeat (4) @(posedge wr_clk);
        repeat (4) @(posedge rd_clk);
        check(wr_full, "wr_full low in reset");
        check(rd_empty, "rd_empty low in reset");
        #1 wr_rst = 1'b0;
        @(posedge rd_clk);
        #1 rd_rst = 1'b0;
        repeat (80) @(posedge wr_clk);
        repeat (80) @(posedge rd_clk);
        check(!wr_full, "wr_full after reset");
        check(rd_empty, "rd_empty after reset");
        check(wr_level == 0 && rd_level == 0, "levels after reset");
        check(!wr_reset && !rd_reset, "reset flags after reset");
        test_end;

        // full and empty, levels settle
        test_begin("fill_and_drain");
        check_levels  = 1'b1;
        read_percent  = 0;
        write_percent = 100;
        write_limit   = DEPTH + 1000;
        repeat (DEPTH + 20) @(posedge wr_clk);
        check(writes == DEPTH, $sformatf("accepted %0d writes into a depth of %0d", writes, DEPTH));
        check(wr_full, "wr_full after filling");
        check(wr_level == DEPTH, $sformatf("wr_level %0d when full", wr_level));
        write_percent = 0;
        repeat (10) @(posedge rd_clk);
        check(rd_level == DEPTH, $sformatf("rd_level %0d when full", rd_level));
        check(!rd_empty && rd_data[15:0] == 0, "head entry when full");
        read_percent = 100;
        repeat ((FETCH_ON_POP ? DEPTH : DEPTH * 3 / 2) + 4) @(posedge rd_clk);
        check(expected_seq == DEPTH, $sformatf("read %0d of %0d", expected_seq, DEPTH));
        check(rd_empty && rd_level == 0, "empty after reading all");
        repeat (10) @(posedge wr_clk);
        check(wr_level == 0 && !wr_full, "write side sees the FIFO empty");
        test_end;

        // one word into an empty FIFO, then its pop back to the writer
        test_begin("first_word_latency");
        write_limit   = writes;
        read_percent  = 0;
        write_percent = 100;
        for (round = 0; round < 24; round = round + 1) begin
            repeat (8 + ($urandom % 13)) @(posedge wr_clk);
            word_result = -1;
            word_edges  = 0;
            word_state  = ARMED;
            write_one(100, "single write into the empty FIFO taken");
            wait_for_monitor(1'b0);
            check(word_result == FIRST_WORD_EDGES,
                  $sformatf("word %0d shown %0d read edges after its write, not %0d",
                            accepted, word_result, FIRST_WORD_EDGES));
            repeat ($urandom % 5) @(posedge rd_clk);
            check(!rd_empty && rd_data == entry(accepted, 1'b0), "head holds the word");
            free_result  = -1;
            free_edges   = 0;
            free_level   = 1;
            free_state   = ARMED;
            read_percent = 100;
            cycle = 0;
            while (expected_seq != accepted + 1 && cycle < 100) begin
                @(posedge rd_clk);
                cycle = cycle + 1;
            end
            read_percent = 0;
            check(expected_seq == accepted + 1, $sformatf("word %0d not popped", accepted));
            wait_for_monitor(1'b1);
            check(free_result == FREED_EDGES,
                  $sformatf("pop of word %0d seen by the writer %0d write edges later, not %0d",
                            accepted, free_result, FREED_EDGES));
        end
        test_end;

        // pops in every cycle from a full FIFO, and the first entry freed
        test_begin("back_to_back_pops");
        write_limit   = writes + DEPTH;
        write_percent = 100;
        read_percent  = 0;
        cycle = 0;
        while (!(rd_level == DEPTH && wr_full) && cycle < 4 * DEPTH + 100) begin
            @(posedge rd_clk);
            cycle = cycle + 1;
        end
        check(rd_level == DEPTH && wr_full, "FIFO full before the pops");
        first_pop   = expected_seq;
        free_result = -1;
        free_edges  = 0;
        free_level  = DEPTH;
        free_state  = ARMED;
        @(posedge rd_clk);
        #1;
        read_percent = 100;
        rd_en        = 1'b1;
        pop_cycles   = 0;
        while (expected_seq < first_pop + DEPTH && pop_cycles < 4 * DEPTH) begin
            @(posedge rd_clk);
            pop_cycles = pop_cycles + 1;
            #1;
        end
        // FETCH_ON_POP 0 moves two words in three cycles
        check(pop_cycles == (FETCH_ON_POP ? DEPTH : DEPTH * 3 / 2 - 1),
              $sformatf("%0d pops took %0d read cycles", DEPTH, pop_cycles));
        wait_for_monitor(1'b1);
        check(free_result == FREED_EDGES,
              $sformatf("first pop from full freed an entry %0d write edges later, not %0d",
                        free_result, FREED_EDGES));
        read_percent = 0;
        repeat (20) @(posedge wr_clk);
        check(rd_empty && rd_level == 0 && wr_level == 0 && !wr_full, "empty after the pops");
        test_end;

        // random traffic without resets
        test_begin("random_traffic");
        write_limit = writes + 4000;
        for (round = 0; round < 8; round = round + 1) begin
            write_percent = 10 + ($urandom % 91);
            read_percent  = 10 + ($urandom % 91);
            fork
                repeat (400) @(posedge wr_clk);
                repeat (400) @(posedge rd_clk);
            join
        end
        drain("random_traffic");
        check(reads >= 1000, $sformatf("only %0d reads", reads));
        test_end;
        check_levels = 1'b0;

        // write side reset alone, mid-traffic, with a write in the first cycle after
        test_begin("write_reset_mid_traffic");
        write_limit = writes + 100000;
        for (round = 0; round < 24; round = round + 1) begin
            write_percent = 50 + ($urandom % 51);
            read_percent  = 30 + ($urandom % 71);
            repeat (20 + ($urandom % 60)) @(posedge wr_clk);
            pulse_write_reset((round % 4 == 0) ? 1 : 1 + ($urandom % 20), 1'b1);
        end
        repeat (200) @(posedge wr_clk);
        drain("write_reset_mid_traffic");
        test_end;

        // read side reset alone, mid-traffic, with a read in the first cycle after
        test_begin("read_reset_mid_traffic");
        write_limit = writes + 100000;
        for (round = 0; round < 24; round = round + 1) begin
            write_percent = 50 + ($urandom % 51);
            read_percent  = 30 + ($urandom % 71);
            repeat (20 + ($urandom % 60)) @(posedge rd_clk);
            pulse_read_reset((round % 4 == 0) ? 1 : 1 + ($urandom % 20), 1'b1);
        end
        repeat (200) @(posedge rd_clk);
        drain("read_reset_mid_traffic");
        test_end;

        // first cycle after reset with the FIFO full of old entries
        test_begin("reset_when_full");
        write_limit   = writes + 100000;
        read_percent  = 0;
        write_percent = 100;
        repeat (DEPTH + 40) @(posedge wr_clk);
        check(wr_full, "full before the read reset");
        write_percent = 0;
        pulse_read_reset(3, 1'b0);
        repeat (20) @(posedge rd_clk);
        check(rd_empty && rd_level == 0, "a reset of the read side empties the FIFO");
        check(!wr_full && wr_level == 0, "write side sees the FIFO empty after a read reset");
        write_percent = 100;
        repeat (DEPTH + 40) @(posedge wr_clk);
        check(wr_full, "full before the write reset");
        write_percent = 0;
        pulse_write_reset(2, 1'b0);
        repeat (20) @(posedge rd_clk);
        check(rd_empty && rd_level == 0, "a reset of the write side empties the FIFO");
        check(!wr_full && wr_level == 0, "write side sees the FIFO empty after a write reset");
        drain("reset_when_full");
        test_end;

        // transfers offered in every cycle through each reset alone
        test_begin("first_cycle_after_reset");
        write_limit   = writes + 100000;
        write_percent = 100;
        read_percent  = 100;
        for (round = 0; round < 24; round = round + 1) begin
            repeat (10 + ($urandom % 40)) @(posedge wr_clk);
            fork
                if (round % 3 == 1)
                    pulse_read_reset(1 + ($urandom % 6), 1'b0);
                else
                    pulse_write_reset(1 + ($urandom % 6), 1'b0);
                check_first_write;
                check_first_read;
            join
        end
        drain("first_cycle_after_reset");
        test_end;

        // both sides reset at random, overlapping
        test_begin("overlapping_resets");
        write_limit   = writes + 100000;
        check_release = 1'b0;
        fork
            for (round = 0; round < 16; round = round + 1) begin
                write_percent = 40 + ($urandom % 61);
                repeat (10 + ($urandom % 90)) @(posedge wr_clk);
                pulse_write_reset(1 + ($urandom % 8), 1'b1);
            end
            begin : read_side
                integer read_round;
                for (read_round = 0; read_round < 16; read_round = read_round + 1) begin
                    read_percent = 40 + ($urandom % 61);
                    repeat (10 + ($urandom % 90)) @(posedge rd_clk);
                    pulse_read_reset(1 + ($urandom % 8), 1'b1);
                end
            end
        join
        repeat (200) @(posedge wr_clk);
        drain("overlapping_resets");
        check_release = 1'b1;
        test_end;

        // a write offered through the far reset is taken in the first free cycle
        test_begin("first_write_after_read_reset");
        drain("first_write_after_read_reset, before");
        write_limit   = writes;
        write_percent = 100;
        read_percent  = 100;
        for (round = 0; round < 8; round = round + 1) begin
            @(posedge rd_clk);
            #1 rd_rst = 1'b1;
            repeat (1 + round * 3) @(posedge rd_clk);
            #2 rd_rst = 1'b0;
            while (!wr_full)
                @(posedge wr_clk);
            write_one(400, "write taken after the read reset");
            cycle = 0;
            while (expected_seq <= accepted && cycle < 200) begin
                @(posedge rd_clk);
                cycle = cycle + 1;
            end
            check(expected_seq == accepted + 1 && reads > 0,
                  $sformatf("entry %0d offered through read reset %0d read back", accepted, round));
            repeat (4) @(posedge rd_clk);
            check(rd_empty, "nothing refused during the reset appears");
        end
        write_percent = 0;
        drain("first_write_after_read_reset");
        test_end;

        test_begin("registered_flags");
        check(write_flag_changes > 100 && read_flag_changes > 100,
              $sformatf("flag changes seen: write %0d, read %0d", write_flag_changes, read_flag_changes));
        check(stray_changes == 0, $sformatf("%0d flag changes away from a clock edge", stray_changes));
        test_end;

        $display("writes %0d, reads %0d, first-cycle writes offered %0d, taken %0d",
                 writes, reads, probes_offered, probes_accepted);
        report;
    end

    initial begin
        #(400_000_000 + DEPTH * 400_000);
        $display("time-out");
        $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
        $fatal(1, "time-out");
    end

endmodule
