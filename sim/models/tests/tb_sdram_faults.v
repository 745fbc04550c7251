// ============================================================================
// tb_sdram_faults.v : pin faults and stored-word faults of the SDRAM model
// ============================================================================
`timescale 1ps/1fs

module tb_sdram_faults;

    localparam real PERIOD = 8000.0;
    localparam real SAMPLE = 4600.0;
    localparam real LATE   = 25.0e6;    // after the faults timed at 20 us

    reg         clk;
    reg  [3:0]  command;          // {cs_n, ras_n, cas_n, we_n}
    reg  [1:0]  ba;
    reg  [12:0] a;
    reg  [3:0]  dqm;
    reg  [31:0] dq_out;
    reg         dq_oe;
    wire [31:0] dq;

    assign dq = dq_oe ? dq_out : 32'bz;

    sdram_model #(
        .INIT_WAIT_CYCLES (100),
        .INIT_REFRESHES   (8),
        .ROWS_STORED      (16),
        .SPARE_ROWS       (16)
    ) sdram (
        .clk   (clk),
        .cke   (1'b1),
        .cs_n  (command[3]),
        .ras_n (command[2]),
        .cas_n (command[1]),
        .we_n  (command[0]),
        .ba    (ba),
        .a     (a),
        .dqm   (dqm),
        .dq    (dq)
    );

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2.0) clk = !clk;
    end

    localparam [3:0] NOP = 4'b0111, ACTIVE = 4'b0011, READ = 4'b0101, WRITE = 4'b0100,
                     PRECHARGE = 4'b0010, REFRESH = 4'b0001, MODE = 4'b0000;

    // ------------------------------------------------------------------------
    // Commands and bursts, one row opened and closed per burst
    // ------------------------------------------------------------------------
    task issue;
        input [3:0]  kind;
        input [1:0]  bank;
        input [12:0] address;
        begin
            @(negedge clk);
            command = kind;
            ba      = bank;
            a       = address;
        end
    endtask

    task idle;
        input integer cycles;
        integer n;
        begin
            for (n = 0; n < cycles; n = n + 1)
                issue(NOP, 2'd0, 13'd0);
        end
    endtask

    reg [31:0] burst [0:7];
    reg [31:0] seen  [0:7];
    integer    beat;

    task write_burst;
        input [1:0]  bank;
        input [12:0] row;
        input [8:0]  column;
        input [3:0]  mask;
        begin
            issue(ACTIVE, bank, row);
            idle(2);
            issue(WRITE, bank, {4'd0, column});
            for (beat = 0; beat < 8; beat = beat + 1) begin
                if (beat > 0)
                    issue(NOP, 2'd0, 13'd0);
                dq_oe  = 1'b1;
                dq_out = burst[beat];
                dqm    = mask;
            end
            issue(NOP, 2'd0, 13'd0);
            dq_oe = 1'b0;
            dqm   = 4'h0;
            idle(2);
            issue(PRECHARGE, bank, 13'd0);
            idle(3);
        end
    endtask

    task read_burst;
        input [1:0]  bank;
        input [12:0] row;
        input [8:0]  column;
        begin
            issue(ACTIVE, bank, row);
            idle(2);
            issue(READ, bank, {4'd0, column});
            issue(NOP, 2'd0, 13'd0);
            @(posedge clk);
            @(posedge clk);
            for (beat = 0; beat < 8; beat = beat + 1) begin
                @(posedge clk);
                #(SAMPLE) seen[beat] = dq;
            end
            idle(1);
            issue(PRECHARGE, bank, 13'd0);
            idle(3);
        end
    endtask

    function [31:0] pattern;
        input integer seed;
        input integer index;
        reg [31:0]    h;
        begin
            h = seed * 32'h9E3779B1 + index * 32'h85EBCA77;
            h = h ^ (h >> 15);
            h = h * 32'h2C1B3C6D;
            pattern = h ^ (h >> 12);
        end
    endfunction

    // Beat 1 inverts beat 0, so every line carries both levels
    task fill;
        input integer seed;
        begin
            for (beat = 0; beat < 8; beat = beat + 1)
                burst[beat] = (beat == 1) ? ~pattern(seed, 0) : pattern(seed, beat);
        end
    endtask

    // ------------------------------------------------------------------------
    // Expected read-back
    // ------------------------------------------------------------------------
    reg [8*16-1:0] step;
    reg [8*16-1:0] effect;
    integer        line;
    integer        other;
    reg            column_lines;
    integer        errors;

    task compare;
        input [31:0]     wanted;
        input integer    index;
        input [8*24-1:0] name;
        begin
            if (seen[index] !== wanted) begin
                errors = errors + 1;
                $display("FAIL %0s word %0d: read %h, expected %h", name, index, seen[index], wanted);
            end
        end
    endtask

    function [31:0] with_lane;
        input [31:0] word;
        input [31:0] lane_source;
        input integer lane;
        reg   [31:0] lane_bits;
        begin
            lane_bits = 32'hFF << (8 * lane);
            with_lane = (word & ~lane_bits) | (lane_source & lane_bits);
        end
    endfunction

    // A test address: the base with one line inverted
    reg [1:0]  address_bank;
    reg [12:0] address_row;
    reg [8:0]  address_column;

    task test_address;
        input integer which;
        begin
            address_bank   = 2'd0;
            address_row    = 13'd0;
            address_column = 9'd128;
            if (which >= 13)
                address_bank = 2'd1 << (which - 13);
            else if (which >= 0 && column_lines)
                address_column = 9'd128 ^ (9'd1 << which);
            else if (which >= 0)
                address_row = 13'd1 << which;
        end
    endtask

    reg [31:0] first  [0:7];
    reg [31:0] second [0:7];
    reg [31:0] third  [0:7];
    reg [31:0] wanted;
    integer    j;

    initial begin
        if (!$value$plusargs("step=%s", step))
            step = "dq";
        if (!$value$plusargs("expect=%s", effect))
            effect = "none";
        if (!$value$plusargs("sdram_line=%d", line))
            line = 0;
        if (!$value$plusargs("sdram_other=%d", other))
            other = line;
        column_lines = $test$plusargs("column_lines");
        if ($test$plusargs("bank_lines")) begin
            line  = line + 13;
            other = other + 13;
        end
        errors  = 0;
        command = NOP;
        ba      = 2'd0;
        a       = 13'd0;
        dqm     = 4'hF;
        dq_out  = 32'd0;
        dq_oe   = 1'b0;

        // Initialization
        idle(110);
        issue(PRECHARGE, 2'd0, 13'h0400);
        idle(3);
        for (j = 0; j < 8; j = j + 1) begin
            issue(REFRESH, 2'd0, 13'd0);
            idle(9);
        end
        issue(MODE, 2'd0, 13'h033);
        idle(2);

        // DQ lines: one burst written and read
        if (step == "dq") begin
            fill(1);
            write_burst(2'd0, 13'd0, 9'd0, 4'h0);
            read_burst(2'd0, 13'd0, 9'd0);
            for (j = 0; j < 8; j = j + 1) begin
                wanted = burst[j];
                case (effect)
                    "dq_stuck0": wanted[line] = 1'b0;
                    "dq_stuck1": wanted[line] = 1'b1;
                    "dq_and": begin
                        wanted[line]  = burst[j][line] & burst[j][other];
                        wanted[other] = wanted[line];
                    end
                    "dq_or": begin
                        wanted[line]  = burst[j][line] | burst[j][other];
                        wanted[other] = wanted[line];
                    end
                    "dq_open": wanted[line] = burst[7][line];
                    default: ;
                endcase
                compare(wanted, j, "dq step");
            end
        end

        // DQM lines: a full write, then one with lane LINE masked
        if (step == "dqm") begin
            fill(2);
            for (j = 0; j < 8; j = j + 1)
                first[j] = burst[j];
            write_burst(2'd0, 13'd0, 9'd8, 4'h0);
            fill(3);
            write_burst(2'd0, 13'd0, 9'd8, 4'd1 << line);
            read_burst(2'd0, 13'd0, 9'd8);
            for (j = 0; j < 8; j = j + 1) begin
                case (effect)
                    "dqm_stuck0": wanted = burst[j];
                    "dqm_stuck1": wanted = with_lane(burst[j], burst[7], line);
                    default:      wanted = with_lane(burst[j], first[j], line);
                endcase
                compare(wanted, j, "dqm step");
                // a lane stuck high is never written
                seen[j] = sdram.memory[8 + j];
                case (effect)
                    "dqm_stuck0": wanted = burst[j];
                    "dqm_stuck1": wanted = with_lane(burst[j], 32'd0, line);
                    default:      wanted = with_lane(burst[j], first[j], line);
                endcase
                compare(wanted, j, "dqm step, stored word");
            end
        end

        // Address and bank lines: the base, then one address per line
        if (step == "address") begin
            fill(4);
            for (j = 0; j < 8; j = j + 1)
                first[j] = burst[j];
            test_address(-1);
            write_burst(address_bank, address_row, address_column, 4'h0);
            fill(5);
            for (j = 0; j < 8; j = j + 1)
                second[j] = burst[j];
            test_address(line);
            write_burst(address_bank, address_row, address_column, 4'h0);
            fill(6);
            for (j = 0; j < 8; j = j + 1)
                third[j] = burst[j];
            if (other != line) begin
                test_address(other);
                write_burst(address_bank, address_row, address_column, 4'h0);
            end

            test_address(-1);
            read_burst(address_bank, address_row, address_column);
            for (j = 0; j < 8; j = j + 1) begin
                case (effect)
                    "address_stuck0", "address_stuck1", "bank_stuck0", "bank_stuck1": wanted = second[j];
                    "address_and", "bank_and": wanted = third[j];
                    default: wanted = first[j];
                endcase
                compare(wanted, j, "address step, base");
            end
            test_address(line);
            read_burst(address_bank, address_row, address_column);
            for (j = 0; j < 8; j = j + 1) begin
                case (effect)
                    "address_and", "address_or", "bank_and", "bank_or": wanted = third[j];
                    default: wanted = second[j];
                endcase
                compare(wanted, j, "address step, first line");
            end
            if (other != line) begin
                test_address(other);
                read_burst(address_bank, address_row, address_column);
                for (j = 0; j < 8; j = j + 1)
                    compare(third[j], j, "address step, second line");
            end
        end

        // A3 bridged to BA0: the ACTIVE opens bank 1, the WRITE and READ
        // meet bank 0 without an open row and are not answered
        if (step == "unopened") begin
            fill(14);
            write_burst(2'd0, 13'd8, 9'd0, 4'h0);
            read_burst(2'd0, 13'd8, 9'd0);
            for (j = 0; j < 8; j = j + 1)
                compare(effect == "unopened" ? burst[7] : burst[j], j, "bank without an open row");
        end

        // A bank line that fails later: BA1 stuck at 0 from 20 us
        if (step == "remap") begin
            fill(7);
            write_burst(2'd2, 13'd1, 9'd0, 4'h0);
            for (j = 0; j < 8; j = j + 1)
                first[j] = burst[j];
            fill(8);
            write_burst(2'd0, 13'd1, 9'd0, 4'h0);
            for (j = 0; j < 8; j = j + 1)
                second[j] = burst[j];
            while ($realtime < LATE)
                idle(1);
            read_burst(2'd2, 13'd1, 9'd0);
            for (j = 0; j < 8; j = j + 1)
                compare(effect == "remap" ? second[j] : first[j], j, "remap, bank 2 read");
            fill(9);
            write_burst(2'd3, 13'd1, 9'd0, 4'h0);
            read_burst(2'd1, 13'd1, 9'd0);
            for (j = 0; j < 8; j = j + 1)
                compare(effect == "remap" ? burst[j] : 32'd0, j, "remap, bank 3 write");
        end

        // A stored bit flipped at 20 us: bank 0, row 3, column 16, bit 9
        if (step == "flip") begin
            fill(10);
            write_burst(2'd0, 13'd3, 9'd16, 4'h0);
            while ($realtime < LATE)
                idle(1);
            read_burst(2'd0, 13'd3, 9'd16);
            for (j = 0; j < 8; j = j + 1)
                compare(burst[j] ^ ((effect == "flip" && j == 0) ? 32'h200 : 32'd0), j, "flip");
        end

        // The first write burst to bank 0, row 4, column 8 after 20 us dropped
        if (step == "drop") begin
            fill(11);
            write_burst(2'd0, 13'd4, 9'd8, 4'h0);
            for (j = 0; j < 8; j = j + 1)
                first[j] = burst[j];
            while ($realtime < LATE)
                idle(1);
            fill(12);
            write_burst(2'd0, 13'd4, 9'd8, 4'h0);
            read_burst(2'd0, 13'd4, 9'd8);
            for (j = 0; j < 8; j = j + 1)
                compare(effect == "drop" ? first[j] : burst[j], j, "drop, first burst");
            fill(13);
            write_burst(2'd0, 13'd4, 9'd8, 4'h0);
            read_burst(2'd0, 13'd4, 9'd8);
            for (j = 0; j < 8; j = j + 1)
                compare(burst[j], j, "drop, second burst");
        end

        idle(4);
        if (errors == 0 && sdram.errors == 0)
            $display("PASS sdram fault step %0s, expected %0s", step, effect);
        else
            $display("FAIL sdram fault step %0s, expected %0s: %0d words, %0d model errors", step, effect,
                     errors, sdram.errors);
        $finish;
    end

endmodule
