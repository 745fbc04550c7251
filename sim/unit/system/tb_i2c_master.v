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
    // Bus timing monitor
    // ------------------------------------------------------------------------
    // Every limit is the Standard-mode figure of the I2C-bus specification and
    // user manual, section 6.1, judged on scl and sda as resolved above. Times
    // are whole picoseconds, so a figure that lands exactly on its limit
    // compares exactly. The lines switch in zero time, so rise and fall
    // times, spike suppression and the electrical figures are not judged.
    //
    // Data figures are kept apart for the master and the head. The head's
    // hold and valid times are those of the model (HOLD_NS after SCL falls),
    // and its setup time also rests on the master's low phase. The master
    // sets its own low phase, so its valid time is bounded by its setup
    // time and not by tVD;DAT, which the specification sets for a device
    // that does not stretch SCL. SDA set ahead of a STOP or a repeated START
    // is judged as data.
    localparam integer HD_STA        = 0,
                       SU_STA        = 1,
                       SU_STO        = 2,
                       BUF           = 3,
                       LOW           = 4,
                       HIGH          = 5,
                       PERIOD        = 6,
                       MASTER_SU_DAT = 7,
                       MASTER_HD_DAT = 8,
                       HEAD_SU_DAT   = 9,
                       HEAD_HD_DAT   = 10,
                       HEAD_VD_DAT   = 11,
                       FIGURES       = 12;

    string  figure_label [0:FIGURES-1];
    longint limit        [0:FIGURES-1];
    bit     is_maximum   [0:FIGURES-1];
    longint figure_min   [0:FIGURES-1];
    longint figure_max   [0:FIGURES-1];
    integer figure_count [0:FIGURES-1];

    // Limits
    initial begin
        figure_label[HD_STA]        = "tHD;STA";  limit[HD_STA]        = 4_000_000;
        figure_label[SU_STA]        = "tSU;STA";  limit[SU_STA]        = 4_700_000;
        figure_label[SU_STO]        = "tSU;STO";  limit[SU_STO]        = 4_000_000;
        figure_label[BUF]           = "tBUF";     limit[BUF]           = 4_700_000;
        figure_label[LOW]           = "tLOW";     limit[LOW]           = 4_700_000;
        figure_label[HIGH]          = "tHIGH";    limit[HIGH]          = 4_000_000;
        figure_label[PERIOD]        = "period";   limit[PERIOD]        = 10_000_000;
        figure_label[MASTER_SU_DAT] = "tSU;DAT";  limit[MASTER_SU_DAT] = 250_000;
        figure_label[MASTER_HD_DAT] = "tHD;DAT";  limit[MASTER_HD_DAT] = 0;
        figure_label[HEAD_SU_DAT]   = "tSU;DAT";  limit[HEAD_SU_DAT]   = 250_000;
        figure_label[HEAD_HD_DAT]   = "tHD;DAT";  limit[HEAD_HD_DAT]   = 0;
        figure_label[HEAD_VD_DAT]   = "tVD;DAT";  limit[HEAD_VD_DAT]   = 3_450_000;  // and tVD;ACK
        for (int figure = 0; figure < FIGURES; figure = figure + 1)
            is_maximum[figure] = figure == HEAD_VD_DAT;
    end

    function automatic longint now_ps;
        now_ps = longint'($realtime * 1000.0);
    endfunction

    function automatic real us(input longint picoseconds);
        us = picoseconds / 1.0e6;
    endfunction

    // Figures are kept per test, and a test also fails on any limit missed
    // while it runs
    bit test_open = 1'b0;

    task automatic bus_test_begin(input string name);
        begin
            test_begin(name);
            for (int figure = 0; figure < FIGURES; figure = figure + 1)
                figure_count[figure] = 0;
            test_open = 1'b1;
        end
    endtask

    function automatic string figure_text(input integer first, input integer last);
        string text;
        begin
            text = "";
            for (int figure = first; figure <= last; figure = figure + 1)
                if (figure_count[figure] == 0)
                    text = {text, $sformatf("  %s -", figure_label[figure])};
                else
                    text = {text, $sformatf("  %s %0.3f/%0.3f", figure_label[figure],
                                            us(figure_min[figure]), us(figure_max[figure]))};
            figure_text = text;
        end
    endfunction

    task automatic bus_test_end;
        begin
            $display("  timing in us, min/max:%s", figure_text(HD_STA, PERIOD));
            $display("  master data%s, head data%s", figure_text(MASTER_SU_DAT, MASTER_HD_DAT),
                     figure_text(HEAD_SU_DAT, HEAD_VD_DAT));
            test_open = 1'b0;
            test_end;
        end
    endtask

    task automatic judge(input integer figure, input longint measured, input longint at, input string note);
        bit    met;
        string owner;
        string text;
        begin
            if (figure_count[figure] == 0 || measured < figure_min[figure])
                figure_min[figure] = measured;
            if (figure_count[figure] == 0 || measured > figure_max[figure])
                figure_max[figure] = measured;
            figure_count[figure] = figure_count[figure] + 1;

            met = is_maximum[figure] ? measured <= limit[figure] : measured >= limit[figure];
            if (met) begin
                if (test_open)
                    check(1'b1, "");
            end else begin
                if (figure == PERIOD)
                    text = $sformatf("SCL period %0.3f us (fSCL %0.2f kHz) from %0.3f us%s, Standard-mode fSCL <= 100 kHz",
                                     us(measured), 1.0e9 / measured, us(at), note);
                else begin
                    owner = figure >= HEAD_SU_DAT ? "head " : figure >= MASTER_SU_DAT ? "master " : "";
                    text  = $sformatf("%s%s %0.3f us at %0.3f us%s, Standard-mode %s %0.3f us", owner, figure_label[figure],
                                      us(measured), us(at), note, is_maximum[figure] ? "<=" : ">=", us(limit[figure]));
                end

                // A miss between tests counts as a failed test of its own
                if (test_open) begin
                    check(1'b0, text);
                end else begin
                    $display("  FAIL between tests at %0t: %s", $time, text);
                    tests_failed = tests_failed + 1;
                end
            end
        end
    endtask

    // Line and driver state as last taken
    localparam integer MASTER = 0, HEAD = 1, FAULT = 2, RESET = 3;

    reg     scl_level   = 1'b1;
    reg     sda_level   = 1'b1;
    reg     master_pull = 1'b0;
    reg     fault_pull  = 1'b0;
    reg     reset_level = 1'b1;
    reg     busy_level  = 1'b0;
    longint master_moved = -1;
    longint fault_moved  = -1;

    // Bus events, -1 for none
    longint scl_rose     = -1;
    longint scl_fell     = -1;
    longint period_rise  = -1;
    longint period_fall  = -1;
    longint stop_time    = -1;
    longint start_time   = -1;
    longint data_moved   = -1;
    integer data_driver  = MASTER;
    longint hold_broken  = -1;
    integer hold_figure  = MASTER_HD_DAT;
    bit     bus_free     = 1'b1;
    bit     high_has_condition = 1'b0;

    // Transfer followed from a START made by the master
    bit     followed     = 1'b0;
    bit     recovering   = 1'b0;
    integer clocks       = 0;
    bit     reading      = 1'b0;
    bit     nacked       = 1'b0;
    bit     master_sends = 1'b1;

    task automatic close_hold(input longint phase_end, input string note);
        if (hold_broken >= 0) begin
            judge(hold_figure, hold_broken - phase_end, hold_broken, note);
            hold_broken = -1;
        end
    endtask

    task automatic on_scl_fall(input longint now);
        begin
            scl_level = 1'b0;
            // A high phase that holds a START or STOP is judged by its setup
            // and hold figures instead
            if (scl_rose >= 0 && !high_has_condition)
                judge(HIGH, now - scl_rose, scl_rose, "");
            if (start_time >= 0)
                judge(HD_STA, now - start_time, start_time, "");
            start_time = -1;
            close_hold(now, ", SDA moved while SCL was high");
            if (period_fall >= 0)
                judge(PERIOD, now - period_fall, period_fall, "");
            period_fall = now;
            scl_fell    = now;
            data_moved  = -1;
        end
    endtask

    task automatic on_scl_rise(input longint now);
        integer bit_number;
        integer byte_number;
        begin
            scl_level = 1'b1;

            // A release by the reset ends a phase that the reset cut short,
            // which is not judged, and no period runs across it. A low phase
            // that a head stretches is judged like any other, because tLOW and
            // the period have only a minimum.
            if (!rst) begin
                if (scl_fell >= 0)
                    judge(LOW, now - scl_fell, scl_fell, "");
                if (data_moved >= 0)
                    judge(data_driver == MASTER ? MASTER_SU_DAT : HEAD_SU_DAT, now - data_moved, data_moved, "");
                if (period_rise >= 0)
                    judge(PERIOD, now - period_rise, period_rise, "");
                period_rise = now;
            end else begin
                period_rise = -1;
                period_fall = -1;
            end
            scl_rose   = now;
            data_moved = -1;
            high_has_condition = 1'b0;

            // Who sends on this clock
            if (followed) begin
                clocks      = clocks + 1;
                bit_number  = (clocks - 1) % 9;
                byte_number = (clocks - 1) / 9;
                if (bit_number == 8)
                    master_sends = reading && byte_number > 0;
                else
                    master_sends = byte_number == 0 || !(reading && !nacked);
                if (byte_number == 0 && bit_number == 7)
                    reading = sda;
                if (bit_number == 8)
                    nacked = sda;
            end
        end
    endtask

    task automatic start_or_stop(input longint now);
        begin
            high_has_condition = 1'b1;

            // A START after a STOP is judged by tBUF, and by tSU;STA only when
            // SCL rose again after the STOP
            if (!sda) begin
                if (bus_free && stop_time >= 0)
                    judge(BUF, now - stop_time, now, "");
                if (scl_rose >= 0 && scl_rose > stop_time)
                    judge(SU_STA, now - scl_rose, now, "");
                bus_free     = 1'b0;
                start_time   = now;
                followed     = 1'b1;
                recovering   = 1'b0;
                clocks       = 0;
                reading      = 1'b0;
                nacked       = 1'b0;
                master_sends = 1'b1;
            // No clock runs on a free bus, so no period spans a STOP
            end else begin
                if (scl_rose >= 0)
                    judge(SU_STO, now - scl_rose, now, "");
                bus_free    = 1'b1;
                stop_time   = now;
                start_time  = -1;
                followed    = 1'b0;
                period_rise = -1;
                period_fall = -1;
            end
        end
    endtask

    task automatic on_sda_change(input longint now);
        integer driver;
        longint hold;
        begin
            sda_level = sda;
            if (rst)
                driver = RESET;
            else if (fault_moved == now)
                driver = FAULT;
            else if (master_moved == now)
                driver = MASTER;
            else
                driver = HEAD;

            // SDA released by a reset or by a master that gave up is not data
            if (!scl_level) begin
                if ((driver == MASTER && busy) || driver == HEAD) begin
                    hold = now - scl_fell;
                    judge(driver == MASTER ? MASTER_HD_DAT : HEAD_HD_DAT, hold, now, "");
                    if (driver == HEAD)
                        judge(HEAD_VD_DAT, hold, now, "");
                    data_moved  = now;
                    data_driver = driver;
                end else begin
                    data_moved = -1;
                end

            // While SCL is high only the master may move SDA, and within a
            // followed transfer only after a byte and on its own clock. The
            // recovery and the STOP attempts after a head held SDA may come on
            // any clock.
            end else if (driver == MASTER) begin
                if (!followed || recovering || (master_sends && clocks % 9 == 1 && clocks > 1)) begin
                    start_or_stop(now);
                end else begin
                    hold_broken = now;
                    hold_figure = MASTER_HD_DAT;
                    followed    = 1'b0;
                end
            end else if (driver == HEAD) begin
                hold_broken = now;
                hold_figure = HEAD_HD_DAT;
                followed    = 1'b0;

            // A START or STOP made by the reset or by the bench's head fault
            // marks the bus busy or free but is not timed, because the master
            // did not make it
            end else begin
                high_has_condition = 1'b1;
                followed = 1'b0;
                if (!sda) begin
                    bus_free   = 1'b0;
                end else begin
                    bus_free    = 1'b1;
                    stop_time   = now;
                    period_rise = -1;
                    period_fall = -1;
                end
            end
        end
    endtask

    always @(scl or sda or sda_low or target_sda_low or target.hold_sda or rst or busy) begin : monitor
        longint now;
        now = now_ps();

        // Drivers first, since each line follows its drivers
        if (sda_low !== master_pull) begin
            master_pull  = sda_low;
            master_moved = now;
        end
        if (target.hold_sda !== fault_pull) begin
            fault_pull  = target.hold_sda;
            fault_moved = now;
        end

        // A reset or a transfer given up ends what was followed. A START that
        // the reset cuts before SCL falls has no hold figure.
        if (rst && !reset_level) begin
            close_hold(now, ", SDA moved while SCL was high, and the reset came before SCL fell");
            start_time  = -1;
            followed    = 1'b0;
            period_rise = -1;
            period_fall = -1;
        end
        reset_level = rst;
        if (busy_level && !busy)
            followed = 1'b0;
        busy_level = busy;

        // Edges in the order SCL fall, SDA, SCL rise when they meet
        if (now > 0) begin
            if (scl === 1'b0 && scl_level)
                on_scl_fall(now);
            if ((sda === 1'b0 || sda === 1'b1) && sda !== sda_level)
                on_sda_change(now);
            if (scl === 1'b1 && !scl_level)
                on_scl_rise(now);

            // A head holding SDA low on a clock the master sends. A STOP attempt
            // that it defeats makes no STOP at the pins and has no figure. The
            // head's driver is read, not sda, because sda lags the master's
            // release within the time step.
            if (followed && scl_level && master_sends && !sda_low && target_sda_low)
                recovering = 1'b1;
        end
    end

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

        bus_test_begin("idle_after_reset");
        check(!busy && !nack && scl && sda, "idle with both lines released");
        bus_test_end;

        // write: START, address, register, data, STOP
        bus_test_begin("write_transaction");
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
        bus_test_end;

        // at most nine recovery pulses and a STOP before the first transaction
        bus_test_begin("bus_recovery_before_first");
        check(rises >= 27 + 1 && rises <= 27 + 9 + 2,
              $sformatf("first transaction took %0d SCL pulses, expected 28 and at most 10 of recovery", rises));
        bus_test_end;

        // read: START, address, register, repeated START, address, byte, NACK, STOP
        bus_test_begin("read_transaction");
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
        check(figure_count[HD_STA] == 2 && figure_count[SU_STA] == 1 && figure_count[SU_STO] == 1
              && figure_count[BUF] == 1,
              $sformatf("monitor timed %0d START holds, %0d repeated START setups, %0d STOP setups and %0d bus frees, expected 2, 1, 1 and 1",
                        figure_count[HD_STA], figure_count[SU_STA], figure_count[SU_STO], figure_count[BUF]));
        for (int figure = 0; figure < FIGURES; figure = figure + 1)
            check(figure_count[figure] > 0, $sformatf("monitor took no %s in a read", figure_label[figure]));
        bus_test_end;

        // a device that does not answer
        bus_test_begin("nack_on_address");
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
        bus_test_end;

        // a command while busy is ignored
        bus_test_begin("command_while_busy");
        issue({8'h77, 8'h30, DEVICE, 1'b0});
        repeat (1000) @(posedge clk);
        issue({8'h88, 8'h31, DEVICE, 1'b0});
        wait_done(rises, duration);
        repeat (100) @(posedge clk);
        check(!busy, "second command did not start after the first");
        check(target.registers[8'h30] == 8'h77 && target.registers[8'h31] == (8'h31 ^ 8'h5A), "only the first command ran");
        bus_test_end;

        // a head that holds SCL low: the master gives up after 1 ms
        bus_test_begin("stretch_timeout");
        issue({8'h99, 8'h32, DEVICE, 1'b0});
        repeat (3000) @(posedge clk);
        @(negedge scl);
        #500 stuck_scl_low = 1'b1;
        #2_000_000;
        check(!busy, "master still busy 2 ms into a stretched clock");
        check(nack, "nack set after the stretch timeout");
        stuck_scl_low = 1'b0;
        repeat (100) @(posedge clk);
        bus_test_end;

        // reset mid-transaction, then a command in the first cycle after it
        bus_test_begin("reset_mid_transaction");
        // clean bus first, inside the test so its edges are timed
        @(posedge clk);
        #1 rst = 1'b1;
        stuck_scl_low = 1'b0;
        repeat (3) @(posedge clk);
        #1 rst = 1'b0;
        repeat (100) @(posedge clk);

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
        bus_test_end;


        // reset of the master with a head part way into a write
        bus_test_begin("reset_after_register_byte");
        reset_after_eighth_bit(1);
        bus_test_end;

        bus_test_begin("reset_after_data_byte");
        reset_after_eighth_bit(2);
        bus_test_end;

        // stretch beyond the 1 ms limit while the head acknowledges
        bus_test_begin("stretch_at_register_ack_1100us");
        stretch_past_limit(1, 1100.0);
        bus_test_end;

        bus_test_begin("stretch_at_register_ack_1300us");
        stretch_past_limit(1, 1300.0);
        bus_test_end;

        bus_test_begin("stretch_at_data_ack_1100us");
        stretch_past_limit(2, 1100.0);
        bus_test_end;

        bus_test_begin("stretch_at_data_ack_1300us");
        stretch_past_limit(2, 1300.0);
        bus_test_end;

        // a head that holds SDA low for good: a bounded failure, then recovery
        // once it lets go
        bus_test_begin("sda_held_low");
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
        bus_test_end;

        report;
    end

    initial begin
        #300_000_000;
        $display("time-out");
        $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
        $fatal(1, "time-out");
    end

endmodule
