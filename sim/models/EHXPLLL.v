// ============================================================================
// EHXPLLL.v : behavioural ECP5 PLL with free-run on lost input
// ============================================================================
`timescale 1ps/1fs

module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED",

    // Model settings, not ECP5 attributes
    parameter MODEL_LOCK_CYCLES = 64,      // stable reference cycles before LOCK
    parameter real MODEL_FREE_RATIO = 1.2  // free-running VCO period against nominal
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // ------------------------------------------------------------------------
    // Divider and phase setup
    // ------------------------------------------------------------------------
    localparam integer FEEDBACK_DIV = (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV  :
                                      (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
                                      (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;
    localparam integer VCO_PER_PFD  = CLKFB_DIV * FEEDBACK_DIV;

    // Phase in eighths of a VCO period, CPHASE = DIV - 1 being no shift
    localparam integer SHIFT_OP  = (CLKOP_CPHASE  - (CLKOP_DIV  - 1)) * 8 + CLKOP_FPHASE;
    localparam integer SHIFT_OS  = (CLKOS_CPHASE  - (CLKOS_DIV  - 1)) * 8 + CLKOS_FPHASE;
    localparam integer SHIFT_OS2 = (CLKOS2_CPHASE - (CLKOS2_DIV - 1)) * 8 + CLKOS2_FPHASE;
    localparam integer SHIFT_OS3 = (CLKOS3_CPHASE - (CLKOS3_DIV - 1)) * 8 + CLKOS3_FPHASE;

    // CLKOP follows the reference, the others are delayed against it
    localparam integer OFFSET_OP  = 0;
    localparam integer OFFSET_OS  = (SHIFT_OS  - SHIFT_OP + 8 * 64 * CLKOS_DIV)  % (8 * CLKOS_DIV);
    localparam integer OFFSET_OS2 = (SHIFT_OS2 - SHIFT_OP + 8 * 64 * CLKOS2_DIV) % (8 * CLKOS2_DIV);
    localparam integer OFFSET_OS3 = (SHIFT_OS3 - SHIFT_OP + 8 * 64 * CLKOS3_DIV) % (8 * CLKOS3_DIV);

    // ------------------------------------------------------------------------
    // Reference tracking
    // ------------------------------------------------------------------------
    real              pfd_last;
    real              pfd_period;
    real              eighth;          // VCO period / 8, ps
    real              anchor_time;
    reg signed [63:0] anchor_index;    // VCO eighths at anchor_time
    reg               running;
    reg               free_running;
    integer           stable;
    integer           input_count;
    integer           epoch;           // steps when the anchor is rebased
    real              period_now;

    initial begin
        LOCK         = 1'b0;
        running      = 1'b0;
        free_running = 1'b0;
        stable       = 0;
        input_count  = 0;
        pfd_last     = -1.0;
        pfd_period   = 0.0;
        eighth       = 1.0;
        anchor_time  = 0.0;
        anchor_index = 64'sd0;
        epoch        = 0;
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            LOCK         = 1'b0;
            running      = 1'b0;
            free_running = 1'b0;
            stable       = 0;
            input_count  = 0;
            pfd_last     = -1.0;
        end else begin
            input_count = input_count + 1;
            if (input_count >= CLKI_DIV) begin
                input_count = 0;

                // Stability of the measured reference period
                if (pfd_last >= 0.0) begin
                    period_now = $realtime - pfd_last;
                    if (pfd_period > 0.0 && period_now > 0.995 * pfd_period
                                         && period_now < 1.005 * pfd_period)
                        stable = stable + 1;
                    else begin
                        stable = 0;
                        LOCK   = 1'b0;
                    end
                    pfd_period = period_now;
                end
                pfd_last = $realtime;

                // Outputs follow the reference once two periods agree
                if (stable >= 2) begin
                    eighth       = pfd_period / (8.0 * VCO_PER_PFD);
                    if (running && !free_running)
                        anchor_index = anchor_index + 8 * VCO_PER_PFD;
                    else begin
                        anchor_index = 64'sd0;
                        epoch        = epoch + 1;
                    end
                    anchor_time  = $realtime;
                    free_running = 1'b0;
                    running      = 1'b1;
                end
                if (stable >= MODEL_LOCK_CYCLES)
                    LOCK = 1'b1;
            end
        end
    end

    // Lost reference: keep running at a wrong rate and drop LOCK
    real silence;

    always begin
        if (running === 1'b1 && free_running === 1'b0 && pfd_period > 0.0) begin
            #(pfd_period);
            silence = $realtime - pfd_last;
            if (running && !free_running && silence > 3.0 * pfd_period) begin
                anchor_index = anchor_index + $rtoi(silence / eighth);
                anchor_time  = pfd_last + $rtoi(silence / eighth) * eighth;
                eighth       = eighth * MODEL_FREE_RATIO;
                free_running = 1'b1;
                LOCK         = 1'b0;
                stable       = 0;
            end
        end else begin
            #(10000.0);
        end
    end

    // ------------------------------------------------------------------------
    // Output generators
    // ------------------------------------------------------------------------
    reg [3:0] clock_out;

    initial clock_out = 4'b0000;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : output_clock
            localparam integer DIV    = (k == 0) ? CLKOP_DIV : (k == 1) ? CLKOS_DIV :
                                        (k == 2) ? CLKOS2_DIV : CLKOS3_DIV;
            localparam integer OFFSET = (k == 0) ? OFFSET_OP : (k == 1) ? OFFSET_OS :
                                        (k == 2) ? OFFSET_OS2 : OFFSET_OS3;
            localparam ENABLE         = (k == 0) ? CLKOP_ENABLE : (k == 1) ? CLKOS_ENABLE :
                                        (k == 2) ? CLKOS2_ENABLE : CLKOS3_ENABLE;
            localparam integer HALF   = 4 * DIV;

            reg signed [63:0] next_index;
            reg signed [63:0] position;
            reg signed [63:0] remainder;
            integer           own_epoch;
            real              edge_time;

            initial own_epoch = -1;

            if (ENABLE == "ENABLED") begin : enabled
                always begin
                    if (running !== 1'b1) begin
                        clock_out[k] = 1'b0;
                        own_epoch    = -1;
                        wait (running === 1'b1);
                    end else if (own_epoch !== epoch) begin
                        // first edge after the present position of the new anchor
                        own_epoch  = epoch;
                        position   = anchor_index + $rtoi(($realtime - anchor_time) / eighth);
                        remainder  = (position - OFFSET) % HALF;
                        if (remainder < 0)
                            remainder = remainder + HALF;
                        next_index = position - remainder + HALF;
                    end else begin
                        edge_time = anchor_time + (next_index - anchor_index) * eighth;
                        if (edge_time > $realtime)
                            #(edge_time - $realtime);
                        if (running && own_epoch == epoch) begin
                            clock_out[k] = (((next_index - OFFSET + 2048 * HALF) / HALF) % 2) == 0;
                            next_index   = next_index + HALF;
                        end
                    end
                end
            end
        end
    endgenerate

    assign CLKOP    = clock_out[0];
    assign CLKOS    = clock_out[1];
    assign CLKOS2   = clock_out[2];
    assign CLKOS3   = clock_out[3];
    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

endmodule
