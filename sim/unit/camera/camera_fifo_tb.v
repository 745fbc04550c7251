// ============================================================================
// camera_fifo_tb.v : camera FIFO read reset testbench
// ============================================================================
`timescale 1ps/1ps
`default_nettype none

module camera_fifo_tb;

    parameter DEPTH_LOG2 = 11;

    localparam PTR   = DEPTH_LOG2 + 1;
    localparam DEPTH = 1 << DEPTH_LOG2;

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------
    reg [8*32-1:0] test;
    integer seed;
    integer write_period;       // ps
    integer read_period;        // ps
    integer resets;             // read resets in the run
    integer reset_max;          // longest read reset, search cycles
    integer pop_percent;
    integer stall_percent;      // chance that the reader stalls for a while
    integer line_max;           // records per line, 2 or more
    integer tear_window;        // ps before a camera edge in which a capture tears
    integer reg_resets;         // read resets that come with a reg reset

    initial begin
        if (!$value$plusargs("test=%s", test))           test          = "fifo";
        if (!$value$plusargs("seed=%d", seed))           seed          = 1;
        if (!$value$plusargs("write_period=%d", write_period)) write_period = 25000;
        if (!$value$plusargs("read_period=%d", read_period))   read_period  = 11112;
        if (!$value$plusargs("resets=%d", resets))       resets        = 40;
        if (!$value$plusargs("reset_max=%d", reset_max)) reset_max     = 300;
        if (!$value$plusargs("pop=%d", pop_percent))     pop_percent   = 90;
        if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
        if (!$value$plusargs("line_max=%d", line_max))   line_max      = 1282;
        if (!$value$plusargs("tear=%d", tear_window))    tear_window   = 2000;
        if (!$value$plusargs("reg_resets=%d", reg_resets)) reg_resets  = 0;
    end

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;

    initial begin
        #7000;
        forever #(write_period / 2) wr_clk = ~wr_clk;
    end

    initial forever #(read_period / 2) rd_clk = ~rd_clk;

    reg wr_init        = 1'b1;
    reg wr_init_recent = 1'b0;
    reg wr_rst         = 1'b1;
    reg reset_request = 1'b1;
    reg rd_rst        = 1'b1;

    always @(posedge rd_clk)
        rd_rst <= reset_request;

    // ------------------------------------------------------------------------
    // FIFO
    // ------------------------------------------------------------------------
    reg         wr_en     = 1'b0;
    reg         wr_commit = 1'b0;
    wire [17:0] wr_data;
    reg         rd_pop    = 1'b0;
    wire [17:0] rd_data;
    wire        rd_valid;
    wire        rd_empty;

    camera_fifo #(.DEPTH_LOG2(DEPTH_LOG2)) fifo (
        .wr_clk    (wr_clk),
        .wr_init   (wr_init),
        .wr_rst    (wr_rst),
        .wr_en     (wr_en),
        .wr_data   (wr_data),
        .wr_commit (wr_commit),
        .rd_clk    (rd_clk),
        .rd_rst    (rd_rst),
        .rd_pop    (rd_pop),
        .rd_data   (rd_data),
        .rd_valid  (rd_valid),
        .rd_empty  (rd_empty)
    );

    function [PTR-1:0] to_binary(input [PTR-1:0] gray);
        integer i;
        begin
            for (i = 0; i < PTR; i = i + 1)
                to_binary[i] = ^(gray >> i);
        end
    endfunction

    function integer ones(input [PTR-1:0] bits);
        integer i;
        begin
            ones = 0;
            for (i = 0; i < PTR; i = i + 1)
                ones = ones + bits[i];
        end
    endfunction

    integer errors = 0;

    task fail(input [8*96-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR %0s (t=%0t)", message, $time);
        end
    endtask

    // ------------------------------------------------------------------------
    // Write positions counted over laps
    // ------------------------------------------------------------------------
    // Every record carries the position that it is stored at, so that the
    // reader sees a lost, repeated or stale record. A reg reset clears the
    // pointers and restarts the count.
    reg  [31:0] write_before  = 32'd0;
    reg  [31:0] commit_before = 32'd0;

    wire [PTR-1:0] write_step  = fifo.write_pointer - write_before[PTR-1:0];
    wire [PTR-1:0] commit_step = fifo.commit_pointer - commit_before[PTR-1:0];
    wire [31:0]    write_lap   = write_before + {{(32-PTR){write_step[PTR-1]}}, write_step};
    wire [31:0]    commit_lap  = commit_before + {{(32-PTR){1'b0}}, commit_step};

    assign wr_data = write_lap[17:0];

    always @(posedge wr_clk or posedge wr_init) begin
        if (wr_init) begin
            write_before  <= 32'd0;
            commit_before <= 32'd0;
        end else begin
            write_before  <= write_lap;
            commit_before <= commit_lap;
        end
    end

    // ------------------------------------------------------------------------
    // Camera writer
    // ------------------------------------------------------------------------
    // Lines of 2 to line_max records, at most one record per camera cycle,
    // with short gaps inside a line and longer ones between lines.
    integer line_left = 0;
    integer gap       = 0;
    reg     writing   = 1'b1;

    always @(posedge wr_clk) begin
        wr_en     <= 1'b0;
        wr_commit <= 1'b0;
        if (wr_rst || wr_init || (!writing && line_left == 0)) begin
            line_left <= 0;
            gap       <= 20;
        end else if (gap != 0) begin
            gap <= gap - 1;
        end else if (line_left == 0) begin
            line_left <= 2 + {$random(seed)} % (line_max - 1);
        end else if ({$random(seed)} % 8 != 0) begin
            wr_en     <= 1'b1;
            wr_commit <= (line_left == 1);
            line_left <= line_left - 1;
            if (line_left == 1)
                gap <= 10 + {$random(seed)} % 200;
        end
    end

    // ------------------------------------------------------------------------
    // Torn capture of the read code
    // ------------------------------------------------------------------------
    // When the read code changed less than tear_window before a camera edge,
    // the first synchronizer stage is set after the edge to a mix of the old
    // and the new code. The mix is chosen, where one exists, so that the
    // write side would see the FIFO full, and otherwise at random.
    reg  [PTR-1:0] gray_now   = {PTR{1'b0}};
    reg  [PTR-1:0] gray_old   = {PTR{1'b0}};
    time           gray_time  = 0;
    integer        tears      = 0;
    integer        aimed      = 0;

    always @(fifo.read_gray) begin
        gray_old  = gray_now;
        gray_now  = fifo.read_gray;
        gray_time = $time;
        if (ones(gray_now ^ gray_old) > 1 && !wr_rst)
            fail("read code changed in more than one bit while the camera side runs");
    end

    function [PTR-1:0] mix_of(input [PTR-1:0] old_code, input [PTR-1:0] new_code,
                              input integer choice);
        integer i, n;
        begin
            mix_of = old_code;
            n = 0;
            for (i = 0; i < PTR; i = i + 1)
                if (old_code[i] != new_code[i]) begin
                    if (choice[n])
                        mix_of[i] = new_code[i];
                    n = n + 1;
                end
        end
    endfunction

    integer        choice, choices, step;
    reg [PTR-1:0]  mix;
    reg            found;

    always @(posedge wr_clk) begin
        if (tear_window > 0 && gray_time != 0 && $time - gray_time < tear_window
                && gray_now != gray_old && !wr_init) begin
            #1;
            choices = 1 << ones(gray_now ^ gray_old);
            found   = 1'b0;
            for (choice = 0; choice < choices && !found; choice = choice + 1)
                for (step = 0; step < 4; step = step + 1)
                    if (!found && ((fifo.write_pointer + step - to_binary(mix_of(gray_old, gray_now, choice)))
                            & (2 * DEPTH - 1)) == DEPTH) begin
                        found = 1'b1;
                        mix   = mix_of(gray_old, gray_now, choice);
                    end
            if (!found)
                mix = mix_of(gray_old, gray_now, {$random(seed)} % choices);
            else
                aimed = aimed + 1;
            fifo.read_gray_meta = mix;
            tears = tears + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Read pointer seen by the write side
    // ------------------------------------------------------------------------
    // The write side may only see values that the read pointer has held. The
    // last 16 are kept, well over the four camera cycles of the synchronizer.
    reg [PTR-1:0] held [0:15];
    integer       held_count = 0;
    integer       slot;

    always @(fifo.read_pointer) begin
        for (slot = 15; slot > 0; slot = slot - 1)
            held[slot] = held[slot - 1];
        held[0] = fifo.read_pointer;
        if (held_count < 16)
            held_count = held_count + 1;
    end

    reg seen_held;
    integer full_refusals = 0;

    always @(posedge wr_clk) begin
        if (!wr_init && !wr_rst) begin
            seen_held = 1'b0;
            for (slot = 0; slot < held_count; slot = slot + 1)
                if (held[slot] == fifo.read_seen)
                    seen_held = 1'b1;
            if (!seen_held)
                fail("write side sees a read pointer that was never held");
            if (wr_en && fifo.full && !fifo.dropping) begin
                full_refusals = full_refusals + 1;
                if (stall_percent == 0)
                    fail("record refused as full while the reader keeps up");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reader
    // ------------------------------------------------------------------------
    integer stall_left = 0;

    always @(posedge rd_clk) begin
        if (stall_left != 0) begin
            stall_left <= stall_left - 1;
            rd_pop     <= 1'b0;
        end else if (stall_percent != 0 && {$random(seed)} % 10000 < stall_percent) begin
            stall_left <= {$random(seed)} % 6000;
            rd_pop     <= 1'b0;
        end else begin
            rd_pop <= ({$random(seed)} % 100) < pop_percent;
        end
    end

    // Words shown
    // A new word is one that rd_data did not hold at the edge before. The
    // first word after a read reset must be the one at the skip target, and
    // every later word the one after the word before it. Words shown between
    // a reg reset and the read reset that comes with it are from before the
    // reg reset, and are not held against the cleared commit.
    reg         retained = 1'b0;
    reg         cleared  = 1'b0;
    reg         fresh    = 1'b1;
    reg  [17:0] last_word;
    reg  [31:0] target_lap;
    reg         target_known = 1'b0;
    integer     words = 0;

    wire        new_word = rd_valid && !retained;
    wire [17:0] behind   = commit_lap[17:0] - rd_data;

    always @(posedge rd_clk) begin
        retained <= rd_valid && !rd_pop && !rd_rst;
        if (wr_init)
            cleared <= 1'b1;
        else if (rd_rst)
            cleared <= 1'b0;
        if (rd_rst) begin
            fresh        <= 1'b1;
            target_known <= 1'b0;
        end else if (new_word) begin
            words = words + 1;
            if (!cleared && (behind == 0 || behind > DEPTH + 2))
                fail("word not committed or overwritten");
            if (fresh && !target_known)
                fail("word shown before the skip target is known");
            if (fresh && target_known && rd_data != target_lap[17:0])
                fail("first word after a read reset not at the skip target");
            if (!fresh && rd_data != last_word + 18'd1)
                fail("word out of order");
            fresh     <= 1'b0;
            last_word <= rd_data;
        end
    end

    // ------------------------------------------------------------------------
    // Skip after a read reset
    // ------------------------------------------------------------------------
    // Counted in search cycles from the first edge without the reset (1).
    // While the skip goes on the FIFO shows empty. It ends after at most
    // max(N, 2) + 1 cycles, N being the entries from the read pointer at
    // that edge to the target. The target lies between the commits of the
    // edges three before the last reset edge and one after it.
    reg  [31:0]    commit_history [0:7];
    integer        age;
    reg            reset_before = 1'b1;
    reg            measuring    = 1'b0;
    integer        since        = 0;
    integer        skip_max     = 0;
    integer        skip_longest = 0;
    integer        held_longest = 0;
    integer        skips        = 0;
    integer        skips_cut    = 0;
    reg  [PTR-1:0] pointer_at_release;
    reg  [31:0]    early_commit, late_commit;
    reg            exempt;
    reg  [PTR-1:0] target;
    integer        entries;

    always @(posedge rd_clk) begin
        for (age = 7; age > 0; age = age - 1)
            commit_history[age] <= commit_history[age - 1];
        commit_history[0] <= commit_lap;
        reset_before <= rd_rst;

        if (rd_rst) begin
            measuring <= 1'b0;
            if (measuring)
                skips_cut = skips_cut + 1;
            if (rd_valid && reset_before)
                fail("word shown during a read reset");
        end else if (reset_before) begin
            measuring          <= 1'b1;
            since              =  1;
            pointer_at_release =  fifo.read_pointer;
            early_commit       =  commit_history[3];
            late_commit        =  commit_lap;
            exempt             =  wr_init_recent;
        end else if (measuring) begin
            since = since + 1;
        end

        if (!rd_rst && (measuring || reset_before)) begin
            if (fifo.skipping || fifo.reload) begin
                if (rd_valid || !rd_empty)
                    fail("FIFO not empty during its skip");
            end else begin
                target  = to_binary(fifo.target_gray);
                entries = (target - pointer_at_release) & (2 * DEPTH - 1);
                skip_max = (entries > 2 ? entries : 2) + 1;
                if (since > skip_max)
                    fail("skip longer than its bound");
                if (entries > held_longest)
                    held_longest = entries;
                if (since > skip_longest)
                    skip_longest = since;
                target_lap = late_commit - ((late_commit[PTR-1:0] - target) & (2 * DEPTH - 1));
                if (!exempt && (target_lap < early_commit || target_lap > late_commit))
                    fail("skip target outside the commits around the reset end");
                target_known <= 1'b1;
                skips         = skips + 1;
                measuring    <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer reset_number;
    integer cycles;

    task search_cycles(input integer count);
        begin
            repeat (count) @(posedge rd_clk);
        end
    endtask

    initial begin
        #100000;
        wr_init = 1'b0;
        search_cycles(10);
        reset_request = 1'b0;
        #1000000;
        wr_rst = 1'b0;

        for (reset_number = 0; reset_number < resets; reset_number = reset_number + 1) begin
            search_cycles(200 + {$random(seed)} % 8000);

            // Read reset alone, or with a reg reset that clears the write
            // side and holds the camera domain for 40 us
            if (reset_number < reg_resets) begin
                @(posedge rd_clk);
                wr_init        = 1'b1;
                wr_rst         = 1'b1;
                wr_init_recent = 1'b1;
                reset_request <= 1'b1;
                search_cycles(5);
                wr_init = 1'b0;
                search_cycles(3);
                reset_request <= 1'b0;
                #40000000;
                @(posedge wr_clk);
                wr_rst = 1'b0;
                search_cycles(200);
                wr_init_recent = 1'b0;
            end else begin
                @(posedge rd_clk);
                reset_request <= 1'b1;
                cycles = 1 + {$random(seed)} % reset_max;
                search_cycles(cycles);
                reset_request <= 1'b0;
            end
        end

        // Drain, then every committed record must have been read
        search_cycles(10000);
        writing = 1'b0;
        search_cycles(20000);
        if (fresh || last_word + 18'd1 != commit_lap[17:0])
            fail("committed records left unread");
        $display("%0d read resets, %0d skips and %0d cut by the next reset, %0d words",
                 resets, skips, skips_cut, words);
        $display("%0d torn captures (%0d aimed at full), %0d records refused as full",
                 tears, aimed, full_refusals);
        $display("longest skip %0d cycles, most entries skipped after a reset end %0d", skip_longest, held_longest);
        if (skips + skips_cut != resets + 1)
            fail("a read reset ended without its skip");
        if (words < 1000)
            fail("too few words read");
        if (errors == 0)
            $display("PASS %0s", test);
        else
            $display("FAIL %0s with %0d errors", test, errors);
        $finish;
    end

endmodule

`default_nettype wire
