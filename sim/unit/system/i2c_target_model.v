// ============================================================================
// i2c_target_model.v : I2C target with 256 auto-increment registers
// ============================================================================
`timescale 1ns / 1ps

module i2c_target_model #(
    parameter [6:0] ADDRESS = 7'h3C,
    parameter real  HOLD_NS = 300.0
) (
    input  wire scl,
    input  wire sda,
    output wire scl_low,
    output wire sda_low
);

    // ------------------------------------------------------------------------
    // Registers and bench controls
    // ------------------------------------------------------------------------
    reg [7:0] registers [0:255];
    reg [7:0] pointer = 8'd0;

    // Stretch SCL at the acknowledge of byte stretch_byte (0 is the address)
    integer  stretch_byte = -1;
    real     stretch_ns   = 0.0;
    realtime stretch_began = 0;

    // A faulty target that holds SDA low for good
    reg hold_sda = 1'b0;

    reg drive_scl = 1'b0;
    reg drive_sda = 1'b0;

    assign scl_low = drive_scl;
    assign sda_low = drive_sda || hold_sda;

    integer index;
    initial
        for (index = 0; index < 256; index = index + 1)
            registers[index] = index ^ 8'h5A;

    // ------------------------------------------------------------------------
    // Records for the bench
    // ------------------------------------------------------------------------
    integer starts      = 0;
    integer stops       = 0;
    integer writes_done = 0;    // data bytes stored
    integer reads_done  = 0;    // data bytes sent
    integer master_acks = 0;    // read bytes that the master acknowledged
    integer acks_sent   = 0;
    integer cut_bytes   = 0;    // START or STOP with two or more bits of a byte taken

    // Every transaction as text: S, Sr, P, each byte with + (ACK) or - (NACK),
    // read bytes marked r, and a cut byte with its bit count
    string transaction      = "";
    string last_transaction = "";

    // ------------------------------------------------------------------------
    // Byte state, restarted only at START and STOP
    // ------------------------------------------------------------------------
    localparam integer IDLE         = 0,
                       ADDRESS_BYTE = 1,
                       WRITE        = 2,
                       READ         = 3,
                       IGNORE       = 4;

    integer   state      = IDLE;
    integer   position   = -1;   // clock within the nine of a byte, -1 before the first fall
    integer   bits       = 0;    // bits taken of the current byte
    integer   byte_index = 0;    // bytes since the START, 0 is the address
    reg [7:0] shift      = 8'd0;
    reg [7:0] outgoing   = 8'd0;
    reg       acknowledging = 1'b0;

    // Power cycle of the head, registers back to their reset values
    task automatic power_cycle;
        integer index;
        begin
            for (index = 0; index < 256; index = index + 1)
                registers[index] = index ^ 8'h5A;
            pointer       = 8'd0;
            state         = IDLE;
            position      = -1;
            bits          = 0;
            acknowledging = 1'b0;
            transaction   = "";
            stretch_byte  = -1;
            hold_sda      = 1'b0;
            drive_scl     = 1'b0;
            drive_sda     = 1'b0;
        end
    endtask

    task automatic note_cut;
        if (state != IDLE && state != IGNORE && (bits >= 2 || position == 8)) begin
            cut_bytes   = cut_bytes + 1;
            transaction = {transaction, $sformatf(" cut@%0d", position == 8 ? 9 : bits)};
        end
    endtask

    // START and STOP
    always @(negedge sda) if (scl && $realtime > 0) begin
        starts = starts + 1;
        note_cut;
        if (state == IDLE)
            transaction = "S";
        else
            transaction = {transaction, " Sr"};
        state      = ADDRESS_BYTE;
        position   = -1;
        bits       = 0;
        byte_index = 0;
        shift      = 8'd0;
        acknowledging = 1'b0;
        drive_sda <= 1'b0;
    end

    always @(posedge sda) if (scl && $realtime > 0) begin
        stops = stops + 1;
        note_cut;
        last_transaction = {transaction, " P"};
        transaction = "";
        state      = IDLE;
        position   = -1;
        bits       = 0;
        acknowledging = 1'b0;
        drive_sda <= 1'b0;
    end

    // Sample on rising SCL
    always @(posedge scl) begin
        if ((state == ADDRESS_BYTE || state == WRITE) && position >= 0 && position < 8) begin
            shift = {shift[6:0], sda};
            bits  = bits + 1;
            if (bits == 8) begin
                if (state == ADDRESS_BYTE) begin
                    acknowledging = shift[7:1] == ADDRESS;
                    transaction = {transaction, $sformatf(" %02x%s", shift, acknowledging ? "+" : "-")};
                end else begin
                    // The first byte after the address sets the pointer. A data byte
                    // is stored as soon as its eighth bit is in, ahead of the
                    // acknowledge, as a head that holds the whole byte may do.
                    acknowledging = 1'b1;
                    if (byte_index == 1) begin
                        pointer = shift;
                    end else begin
                        registers[pointer] = shift;
                        pointer     = pointer + 1'b1;
                        writes_done = writes_done + 1;
                    end
                    transaction = {transaction, $sformatf(" %02x+", shift)};
                end
            end
        end else if (state == READ && position >= 0 && position < 8) begin
            bits = bits + 1;
        end else if (state == READ && position == 8) begin
            reads_done = reads_done + 1;
            pointer    = pointer + 1'b1;
            transaction = {transaction, $sformatf(" r%02x%s", outgoing, sda ? "-" : "+")};
            if (!sda) begin
                master_acks = master_acks + 1;
                outgoing    = registers[pointer];
            end else begin
                state = IGNORE;
            end
        end
    end

    // Drive after falling SCL, HOLD_NS later
    always @(negedge scl) begin
        if (state != IDLE && state != IGNORE && position == -1) begin
            position = 0;
        end else if (state != IDLE && state != IGNORE) begin
            position = (position == 8) ? 0 : position + 1;

            if (position == 8) begin
                // Acknowledge window
                if (state == READ) begin
                    drive_sda <= #(HOLD_NS) 1'b0;
                end else if (acknowledging) begin
                    acks_sent = acks_sent + 1;
                    drive_sda <= #(HOLD_NS) 1'b1;
                    if (byte_index == stretch_byte) begin
                        stretch_began = $realtime + HOLD_NS;
                        drive_scl <= #(HOLD_NS) 1'b1;
                        drive_scl <= #(HOLD_NS + stretch_ns) 1'b0;
                    end
                end else begin
                    state = IGNORE;
                end
            end else if (position == 0) begin
                // Next byte
                if (state == ADDRESS_BYTE) begin
                    state    = shift[0] ? READ : WRITE;
                    outgoing = registers[pointer];
                end
                byte_index    = byte_index + 1;
                bits          = 0;
                acknowledging = 1'b0;
                if (state == READ)
                    drive_sda <= #(HOLD_NS) !outgoing[7];
                else
                    drive_sda <= #(HOLD_NS) 1'b0;
            end else if (state == READ) begin
                drive_sda <= #(HOLD_NS) !outgoing[7 - position];
            end
        end else if (drive_sda) begin
            drive_sda <= #(HOLD_NS) 1'b0;
        end
    end

endmodule
