// ============================================================================
// tb_i2c_master.v : i2c_master against an I2C target model
// ============================================================================
`timescale 1ns / 1ps

module tb_i2c_master;

    `include "tb_check.vh"

    reg clk = 1'b0;
    always #10 clk = ~clk;

    reg         rst = 1'b1;
    reg         start = 1'b0;
    reg  [23:0] command = 24'd0;
    wire        busy;
    wire        nack;
    wire [7:0]  read_data;
    wire        scl_release;
    wire        sda_release;
    wire        scl_low = !scl_release;
    wire        sda_low = !sda_release;

    // open-drain lines with pull-ups
    reg  stuck_scl_low = 1'b0;
    wire target_scl_low;
    wire target_sda_low;
    wire scl = !(scl_low || target_scl_low || stuck_scl_low);
    wire sda = !(sda_low || target_sda_low);

    i2c_master dut (
        .clk       (clk),
        .rst       (rst),
        .pin_rst   (rst),
        .start     (start),
        .command   (command),
        .busy      (busy),
        .nack      (nack),
        .read_data (read_data),
        .scl_release (scl_release),
        .sda_release (sda_release),
        .scl_in    (scl),
        .sda_in    (sda)
    );

    localparam [6:0] DEVICE = 7'h3C;

    i2c_target_model #(.ADDRESS(DEVICE)) target (
        .scl     (scl),
        .sda     (sda),
        .scl_low (target_scl_low),
        .sda_low (target_sda_low)
    );

    integer scl_rises = 0;

    always @(posedge scl) scl_rises = scl_rises + 1;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------
    task automatic issue(input [23:0] word);
        begin
            @(posedge clk);
            #1;
            command = word;
            start = 1'b1;
            @(posedge clk);
            #1 start = 1'b0;
        end
    endtask

    // Wait for the transaction to end, return its length in SCL rising edges
    task automatic wait_done(output integer rises, output real duration_us);
        integer first;
        realtime began;
        begin
            first = scl_rises;
            began = $realtime;
            wait (busy);
            while (busy && $realtime - began < 5_000_000.0)
                @(posedge clk);
            rises = scl_rises - first;
            duration_us = ($realtime - began) / 1000.0;
            check(!busy, "transaction did not end within 5 ms");
        end
    endtask

    // ------------------------------------------------------------------------
    // Recovery helpers
    // ------------------------------------------------------------------------
    localparam [7:0] REGISTER         = 8'd174;
    localparam [7:0] DATA             = 8'd63;
    localparam real  COMMAND_BOUND_US = 20_000.0;

    reg [7:0] saved [0:255];

    task automatic save_registers;
        integer index;
        for (index = 0; index < 256; index = index + 1)
            saved[index] = target.registers[index];
    endtask

    // Every register but written, and cut_register when it holds cut_data,
    // must keep its saved value
    task automatic check_other_registers(input [7:0] written, input bit cut_may_land,
                                         input [7:0] cut_register, input [7:0] cut_data);
        integer index;
        integer changed;
        string  list;
        begin
            changed = 0;
            list = "";
            for (index = 0; index < 256; index = index + 1) begin
                if (index == written || (cut_may_land && index == cut_register && target.registers[index] == cut_data))
                    continue;
                if (target.registers[index] != saved[index]) begin
                    changed = changed + 1;
                    if (changed <= 6)
                        list = {list, $sformatf(" %0d: %0d to %0d", index, saved[index], target.registers[index])};
                end
            end
            check(changed == 0, $sformatf("%0d other registers changed:%s", changed, list));
        end
    endtask

    // Command issued once I2C_STATUS[0] reads 0, then its end within bound_us
    task automatic command_and_wait(input [23:0] word, input real bound_us, output bit ended);
        realtime began;
        integer  cycles;
        begin
            began = $realtime;
            while (busy && $realtime - began < bound_us * 1000.0)
                @(posedge clk);
            issue(word);
            cycles = 0;
            while (!busy && cycles < 4) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            check(busy, "command not taken by an idle master");
            while (busy && $realtime - began < bound_us * 1000.0)
                @(posedge clk);
            ended = !busy;
            check(ended, $sformatf("command %h did not end within %0.0f us", word, bound_us));
        end
    endtask

    function automatic bit ends_with(input string text, input string tail);
        ends_with = text.len() >= tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
    endfunction

    // The last transaction seen by the target, from its START or repeated START
    function automatic bit target_saw(input string expected);
        target_saw = ends_with(target.last_transaction, {" Sr ", expected}) || target.last_transaction == {"S ", expected};
    endfunction

    // After a disturbance: a write of REGISTER, a second one only if the first
    // reported a failure, and a read
    task automatic write_and_read_after(input bit cut_may_land, input [7:0] cut_register, input [7:0] cut_data);
        bit    ended;
        string write_seen;
        string read_seen;
        begin
            write_seen = $sformatf("%02x+ %02x+ %02x+ P", {DEVICE, 1'b0}, REGISTER, DATA);
            read_seen  = $sformatf("%02x+ %02x+ Sr %02x+ r%02x- P", {DEVICE, 1'b0}, REGISTER, {DEVICE, 1'b1}, DATA);

            command_and_wait({DATA, REGISTER, DEVICE, 1'b0}, COMMAND_BOUND_US, ended);
            check(nack || target.registers[REGISTER] == DATA,
                  $sformatf("register %0d holds %0d after a write of %0d, I2C_STATUS[1] clear",
                            REGISTER, target.registers[REGISTER], DATA));
            check(nack || target_saw(write_seen),
                  $sformatf("target saw \"%s\" for a write reported good", target.last_transaction));
            check_other_registers(REGISTER, cut_may_land, cut_register, cut_data);

            if (nack) begin
                command_and_wait({DATA, REGISTER, DEVICE, 1'b0}, COMMAND_BOUND_US, ended);
                check(!nack && target.registers[REGISTER] == DATA,
                      $sformatf("write after a reported failure: I2C_STATUS[1] %b, register %0d holds %0d",
                                nack, REGISTER, target.registers[REGISTER]));
                check_other_registers(REGISTER, cut_may_land, cut_register, cut_data);
            end

            command_and_wait({8'h00, REGISTER, DEVICE, 1'b1}, COMMAND_BOUND_US, ended);
            check(!nack && read_data == DATA,
                  $sformatf("read of register %0d gave %0d with I2C_STATUS[1] %b, expected %0d",
                            REGISTER, read_data, nack, DATA));
            check(target_saw(read_seen), $sformatf("target saw \"%s\" for the read", target.last_transaction));
            check(scl && sda, "lines released at the end");
        end
    endtask

    // Master reset and a restarted head, so each case starts on an idle bus
    task automatic fresh_bus;
        begin
            @(posedge clk);
            #1 rst = 1'b1;
            stuck_scl_low = 1'b0;
            target.power_cycle;
            repeat (3) @(posedge clk);
            #1 rst = 1'b0;
            #300_000;
            check(!busy && scl && sda, "idle bus before the case");
        end
    endtask

    // Reset asserted with SCL high after bit 8 of byte (1 register, 2 data),
    // which is 1, so releasing the lines makes no STOP
    task automatic reset_after_eighth_bit(input integer byte_number);
        localparam [7:0] CUT_REGISTER = 8'h51;
        localparam [7:0] CUT_DATA     = 8'h37;
        realtime began;
        begin
            fresh_bus;
            save_registers;
            issue({CUT_DATA, CUT_REGISTER, DEVICE, 1'b0});
            began = $realtime;
            while (!(target.state == target.WRITE && target.byte_index == byte_number && target.bits == 8)
                   && $realtime - began < 2_000_000.0)
                @(posedge clk);
            #1000;
            check(scl && sda && target.bits == 8, "SCL and SDA high after bit 8 at the cut");
            #1 rst = 1'b1;
            #1000;
            @(posedge clk);
            #1 rst = 1'b0;
            write_and_read_after(byte_number == 2, CUT_REGISTER, CUT_DATA);
        end
    endtask

    // The target stretches SCL at its acknowledge of byte (1 register, 2 data)
    // past the master's 1 ms limit
    task automatic stretch_past_limit(input integer byte_number, input real stretch_us);
        localparam [7:0] CUT_REGISTER = 8'h70;
        localparam [7:0] CUT_DATA     = 8'h19;
        realtime began;
        realtime reported;
        begin
            fresh_bus;
            save_registers;
            target.stretch_byte  = byte_number;
            target.stretch_ns    = stretch_us * 1000.0;
            target.stretch_began = 0;
            issue({CUT_DATA, CUT_REGISTER, DEVICE, 1'b0});
            began = $realtime;
            while (!nack && $realtime - began < 5_000_000.0)
                @(posedge clk);
            reported = $realtime;
            target.stretch_byte = -1;
            check(target.stretch_began > 0, "target did not stretch");
            check(nack, "stretch timeout not reported in I2C_STATUS[1]");
            check(reported - target.stretch_began <= 1_020_000.0,
                  $sformatf("timeout reported %0.1f us into the stretch", (reported - target.stretch_began) / 1000.0));
            while (busy && $realtime - began < 5_000_000.0)
                @(posedge clk);
            check(!busy, "I2C_STATUS[0] still set 5 ms after the command");
            write_and_read_after(byte_number == 2, CUT_REGISTER, CUT_DATA);
        end
    endtask

    integer rises;
    bit     ended;
    real    duration;
    realtime rise_time;
    realtime previous_rise;
    real    period_min = 1.0e9;
    reg     measure_period = 1'b0;

    integer bit_periods = 0;

    always @(posedge scl) begin
        if (measure_period && previous_rise > 0) begin
            if ($realtime - previous_rise < period_min) period_min = $realtime - previous_rise;
            if ($realtime - previous_rise >= 9900.0 && $realtime - previous_rise <= 10100.0)
                bit_periods = bit_periods + 1;
        end
        previous_rise = $realtime;
    end

    initial begin
        previous_rise = 0;
        repeat (4) @(posedge clk);
        #1 rst = 1'b0;
        repeat (10) @(posedge clk);

        test_begin("idle_after_reset");
        check(!busy && !nack && scl && sda, "idle with both lines released");
        test_end;

        // write: START, address, register, data, STOP
        test_begin("write_transaction");
        issue({8'hA7, 8'h21, DEVICE, 1'b0});
        #1;
        check(busy, "busy from the start");
        // Periods are measured between rises inside the transaction only; the
        // pull-up's rise at power-up is not a clock period
        previous_rise  = 0;
        measure_period = 1'b1;
        wait_done(rises, duration);
        measure_period = 1'b0;
        check(target.registers[8'h21] == 8'hA7, $sformatf("register 0x21 holds %h", target.registers[8'h21]));
        check(!nack, "no nack on an acknowledged write");
        check(target.writes_done == 1, "one write seen by the target");
        // The first transaction after reset may carry up to nine recovery
        // pulses and a STOP ahead of its own 297.4 us
        check(duration >= 292.0 && duration <= 435.0,
              $sformatf("write took %0.1f us, expected 297.4 and at most 137.2 of recovery", duration));
        check(period_min >= 9900.0 && bit_periods >= 27,
              $sformatf("SCL period from %0.0f ns, %0d bit periods within 1%% of 10 us", period_min, bit_periods));
        check(scl && sda, "lines released after STOP");
        test_end;

        // at most nine recovery pulses and a STOP before the first transaction
        test_begin("bus_recovery_before_first");
        check(rises >= 27 + 1 && rises <= 27 + 9 + 2,
              $sformatf("first transaction took %0d SCL pulses, expected 28 and at most 10 of recovery", rises));
        test_end;

        // read: START, address, register, repeated START, address, byte, NACK, STOP
        test_begin("read_transaction");
        target.registers[8'h42] = 8'hC3;
        target.reads_done = 0;
        target.master_acks = 0;
        issue({8'h00, 8'h42, DEVICE, 1'b1});
        wait_done(rises, duration);
        check(read_data == 8'hC3, $sformatf("read data %h, expected c3", read_data));
        check(!nack, "no nack on a good read");
        check(target.reads_done == 1, "one read seen by the target");
        check(target.master_acks == 0, "master ends the read byte with a NACK");
        check(duration >= 397.0 && duration <= 412.0, $sformatf("read took %0.1f us, expected 402.3", duration));
        check(rises == 38, $sformatf("read took %0.0f SCL rising edges, expected 38 plus STOP", rises));
        test_end;

        // a device that does not answer
        test_begin("nack_on_address");
        target.writes_done = 0;
        issue({8'h55, 8'h10, 7'h12, 1'b0});
        wait_done(rises, duration);
        check(nack, "nack set for an unanswered address");
        check(target.writes_done == 0, "no write reached the target");
        check(duration < 120.0, $sformatf("STOP not sent at once: %0.1f us", duration));
        check(scl && sda, "lines released after the nack");
        // nack clears when the next transaction starts
        issue({8'h66, 8'h11, DEVICE, 1'b0});
        #1;
        check(!nack, "nack cleared at the next start");
        wait_done(rises, duration);
        check(!nack && target.registers[8'h11] == 8'h66, "write after a nack");
        test_end;

        // a command while busy is ignored
        test_begin("command_while_busy");
        issue({8'h77, 8'h30, DEVICE, 1'b0});
        repeat (1000) @(posedge clk);
        issue({8'h88, 8'h31, DEVICE, 1'b0});
        wait_done(rises, duration);
        repeat (100) @(posedge clk);
        check(!busy, "second command did not start after the first");
        check(target.registers[8'h30] == 8'h77 && target.registers[8'h31] == (8'h31 ^ 8'h5A), "only the first command ran");
        test_end;

        // a head that holds SCL low: the master gives up after 1 ms
        test_begin("stretch_timeout");
        issue({8'h99, 8'h32, DEVICE, 1'b0});
        repeat (3000) @(posedge clk);
        @(negedge scl);
        #500 stuck_scl_low = 1'b1;
        #2_000_000;
        check(!busy, "master still busy 2 ms into a stretched clock");
        check(nack, "nack set after the stretch timeout");
        stuck_scl_low = 1'b0;
        repeat (100) @(posedge clk);
        test_end;

        // clean bus for the next test
        @(posedge clk);
        #1 rst = 1'b1;
        stuck_scl_low = 1'b0;
        repeat (3) @(posedge clk);
        #1 rst = 1'b0;
        repeat (100) @(posedge clk);

        // reset mid-transaction, then a command in the first cycle after it
        test_begin("reset_mid_transaction");
        // cut while the head acknowledges, so it is left holding SDA low
        issue({8'hAB, 8'h40, DEVICE, 1'b0});
        wait (target.sda_low);
        #1000;
        @(posedge clk);
        #1 rst = 1'b1;
        repeat (3) @(posedge clk);
        #1;
        check(!busy && !scl_low && !sda_low, "master releases both lines in reset");
        rst = 1'b0;
        command = {8'hCD, 8'h41, DEVICE, 1'b0};
        start = 1'b1;
        @(posedge clk);
        #1 start = 1'b0;
        check(busy, "command taken in the first cycle after reset");
        wait_done(rises, duration);
        check(target.registers[8'h41] == 8'hCD, $sformatf("register 0x41 holds %h after the reset", target.registers[8'h41]));
        test_end;


        // reset of the master with a head part way into a write
        test_begin("reset_after_register_byte");
        reset_after_eighth_bit(1);
        test_end;

        test_begin("reset_after_data_byte");
        reset_after_eighth_bit(2);
        test_end;

        // stretch beyond the 1 ms limit while the head acknowledges
        test_begin("stretch_at_register_ack_1100us");
        stretch_past_limit(1, 1100.0);
        test_end;

        test_begin("stretch_at_register_ack_1300us");
        stretch_past_limit(1, 1300.0);
        test_end;

        test_begin("stretch_at_data_ack_1100us");
        stretch_past_limit(2, 1100.0);
        test_end;

        test_begin("stretch_at_data_ack_1300us");
        stretch_past_limit(2, 1300.0);
        test_end;

        // a head that holds SDA low for good: a bounded failure, then recovery
        // once it lets go
        test_begin("sda_held_low");
        fresh_bus;
        save_registers;
        target.hold_sda = 1'b1;
        command_and_wait({8'h2B, 8'h0C, DEVICE, 1'b0}, COMMAND_BOUND_US, ended);
        check(nack, "write on a bus with SDA held low ended with I2C_STATUS[1] clear");
        check_other_registers(8'h0C, 1'b0, 8'h00, 8'h00);
        check(target.registers[8'h0C] == saved[8'h0C], "register written with SDA held low");
        target.hold_sda = 1'b0;
        #100_000;
        write_and_read_after(1'b0, 8'h00, 8'h00);
        test_end;

        report;
    end

    initial begin
        #300_000_000;
        $display("time-out");
        $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
        $fatal(1, "time-out");
    end

endmodule
