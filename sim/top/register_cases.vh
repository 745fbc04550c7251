// ============================================================================
// register_cases.vh : register map, MDIO, I2C faults and bad command frames
// ============================================================================

    // ------------------------------------------------------------------------
    // Reset value, write back and read again
    // ------------------------------------------------------------------------
    // Each rw register is written with its reset value, so the unit keeps the
    // configuration that the model and the PHY models expect.
    reg [8*48-1:0] case_name;

    task rewrite_register;
        input [15:0] address;
        input [31:0] reset_value;
        begin
            $sformat(case_name, "reset value %h", address);
            expect_read(1'b0, address, reset_value, 32'hFFFFFFFF, case_name);
            $sformat(case_name, "write %h", address);
            expect_write(1'b1, address, reset_value, case_name);
            $sformat(case_name, "read back %h", address);
            expect_read(1'b0, address, reset_value, 32'hFFFFFFFF, case_name);
        end
    endtask

    // ------------------------------------------------------------------------
    // Last command frame of port A, altered and sent again
    // ------------------------------------------------------------------------
    // The PHY model keeps its last frame, preamble and FCS included. A
    // preamble byte is spoiled with the FCS left good, or a destination MAC
    // byte with the FCS made good again.
    integer    frame_index;
    reg [31:0] frame_crc;

    function [31:0] crc_step(input [31:0] crc, input [7:0] data);
        integer bit_index;
        begin
            crc_step = crc;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                crc_step = (crc_step >> 1) ^ ((crc_step[0] ^ data[bit_index]) ? 32'hEDB88320 : 32'h0);
        end
    endfunction

    task resend_altered;
        input spoil_preamble;
        begin
            wait (!phy_a.tx_request && !phy_a.tx_busy);
            if (spoil_preamble) begin
                phy_a.tx_bytes[3] = 8'h5A;
            end else begin
                phy_a.tx_bytes[8 + 5] = phy_a.tx_bytes[8 + 5] ^ 8'h01;
                frame_crc = 32'hFFFFFFFF;
                for (frame_index = 8; frame_index < phy_a.tx_length - 4; frame_index = frame_index + 1)
                    frame_crc = crc_step(frame_crc, phy_a.tx_bytes[frame_index]);
                frame_crc = ~frame_crc;
                for (frame_index = 0; frame_index < 4; frame_index = frame_index + 1)
                    phy_a.tx_bytes[phy_a.tx_length - 4 + frame_index] = frame_crc[8 * frame_index +: 8];
            end
            phy_a.tx_request = 1'b1;
            wait (!phy_a.tx_request && !phy_a.tx_busy);
        end
    endtask

    // ------------------------------------------------------------------------
    // MDIO frame on one port
    // ------------------------------------------------------------------------
    // No PHY model answers MDIO, so a read returns the pull-up level.
    task mdio_frame;
        input [15:0] base;
        input [31:0] command;
        input [31:0] wanted_status;
        begin
            $sformat(case_name, "MDIO_COMMAND %h", command);
            expect_write(1'b0, base + 16'h001C, command, case_name);
            $sformat(case_name, "MDIO busy %h", base);
            expect_read(1'b1, base + 16'h0020, 32'd1, 32'd1, case_name);
            $sformat(case_name, "MDIO_COMMAND back %h", base);
            expect_read(1'b0, base + 16'h001C, command, 32'hFFFFFFFF, case_name);
            #(40.0e6);
            $sformat(case_name, "MDIO done %h", base);
            expect_read(1'b0, base + 16'h0020, wanted_status, 32'hFFFF0001, case_name);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer    port_index;
    integer    replies_before;
    integer    burst_index;
    reg [15:0] burst_sequence;
    reg [15:0] port_base;

    task register_cases;
        begin
            // Global and port registers
            expect_read(1'b1, 16'h001C, 32'h0000000F, 32'hFFFFFFFF, "STATUS, every PLL locked");
            rewrite_register(16'h0010, 32'h00000001);
            rewrite_register(16'h0014, 32'h00000002);
            for (port_index = 0; port_index < 2; port_index = port_index + 1) begin
                port_base = port_index ? 16'h0400 : 16'h0300;
                rewrite_register(port_base + 16'h00, 32'h00000252);
                rewrite_register(port_base + 16'h04, 32'h46000000 + port_index);
                rewrite_register(port_base + 16'h08, 32'hC0A8010A + port_index);
                rewrite_register(port_base + 16'h0C, 32'h0000FFFF);
                rewrite_register(port_base + 16'h10, 32'hFFFFFFFF);
                rewrite_register(port_base + 16'h14, 32'hFFFFFFFF);
                rewrite_register(port_base + 16'h18, 32'hC350C351);
                rewrite_register(port_base + 16'h30, 32'h00000000);
            end
            read_register(1'b0, 16'h0134, result, status);
            check(status == 8'd1 && result == 32'd0, "unmapped camera offset", {status, result[23:0]}, 32'h01000000);

            // Interface-test result is read only
            read_register(1'b0, 16'h0020, result, status);
            expect_write(1'b1, 16'h0020, ~result, "write to STORE_TEST");
            expect_read(1'b0, 16'h0020, result, 32'hFFFFFFFF, "STORE_TEST unchanged by a write");
            read_register(1'b1, 16'h0434, result, status);
            check(status == 8'd1 && result == 32'd0, "unmapped port offset", {status, result[23:0]}, 32'h01000000);

            // MDIO write and read on each port
            mdio_frame(16'h0300, 32'h1234_0001, 32'h0000_0000);
            mdio_frame(16'h0400, 32'h0000_0421, 32'hFFFF_0000);

            // I2C address that no head answers
            expect_write(1'b0, 16'h0124, 32'h8000_00A0, "I2C write to an absent device");
            #(300.0e6);
            expect_read(1'b1, 16'h0128, 32'h0000_0002, 32'h0000_0003, "I2C NACK, not busy");

            // Camera B's SCL held low past the stretch limit (1 ms) ends the
            // transaction with a NACK while the line is still held
            expect_write(1'b0, 16'h0224, 32'h8000_00A0, "I2C write, SCL to be held");
            #(50.0e6);
            force cam_b_scl = 1'b0;
            #(1100.0e6);
            expect_read(1'b1, 16'h0228, 32'h0000_0002, 32'h0000_0003, "I2C stretch timeout");
            release cam_b_scl;

            // Altered commands: neither is answered, only the bad preamble
            // is an error. The counter is then cleared by a write.
            expect_write(1'b1, 16'h032C, 32'd0, "clear RX_ERRORS A");
            expect_read(1'b1, 16'h032C, 32'd0, 32'hFFFFFFFF, "RX_ERRORS A cleared");
            expect_read(1'b0, 16'h0018, 32'd0, 32'h00000000, "command to alter");
            replies_before = phy_a.replies;
            resend_altered(1'b0);
            #(20.0e6);
            check(phy_a.replies == replies_before, "no reply to another MAC", phy_a.replies, replies_before);
            expect_read(1'b1, 16'h032C, 32'd0, 32'hFFFFFFFF, "RX_ERRORS A, another MAC");
            expect_read(1'b0, 16'h0018, 32'd0, 32'h00000000, "command to alter");
            replies_before = phy_a.replies;
            resend_altered(1'b1);
            #(20.0e6);
            check(phy_a.replies == replies_before, "no reply to a bad preamble", phy_a.replies, replies_before);
            expect_read(1'b1, 16'h032C, 32'd1, 32'hFFFFFFFF, "RX_ERRORS A, bad preamble");
            expect_write(1'b1, 16'h032C, 32'd0, "clear RX_ERRORS A again");

            // Six reads back to back while a flow datagram leaves port A. The
            // first reply waits behind the datagram, so later commands find
            // the port busy, and each is either answered or dropped and
            // counted.
            wait_period(3, 300.0);
            @(posedge eth_a_tx_ctl);
            replies_before = phy_a.replies;
            burst_sequence = 16'hB000;
            for (burst_index = 0; burst_index < 6; burst_index = burst_index + 1) begin
                phy_a.send_command(burst_sequence, 8'd1, 16'h0018, 32'd0, 1'b0);
                burst_sequence = burst_sequence + 16'd1;
            end
            #(100.0e6);
            read_register(1'b1, 16'h032C, result, status);
            $display("@@BURST replies %0d, dropped %0d", phy_a.replies - replies_before, result);
            check(status == 8'd0 && result >= 32'd1 && phy_a.replies - replies_before + result == 6,
                  "command burst, dropped ones counted", result, 32'd1);
        end
    endtask
