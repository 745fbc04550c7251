// ============================================================================
// clock_monitor.v : camera word clock check and camera reset
// ============================================================================
`default_nettype none

module clock_monitor #(
    parameter WINDOW_CYCLES = 500,
    parameter MIN_EDGES     = 396,
    parameter MAX_EDGES     = 404,
    parameter GOOD_WORDS    = 1000
) (
    input  wire reg_clk,
    // Lint waiver: reg_rst is also the asynchronous clear of the word clock
    // edge counter, whose clock may be absent.
    /* verilator lint_off SYNCASYNCNET */
    input  wire reg_rst,
    /* verilator lint_on SYNCASYNCNET */
    input  wire reg_arst,        // reg reset ahead of its copy, asynchronous
    input  wire soft_reset,      // reg domain level

    // camera side
    input  wire word_clk,
    input  wire pll_lock,        // asynchronous
    input  wire pattern_lost,    // word_clk domain level
    output reg  phy_stop,
    output reg  phy_reset,
    output wire camera_rst,      // word_clk domain

    // status, reg domain
    /* verilator lint_off PROCASSINIT */
    output reg  camera_down = 1'b1,
    /* verilator lint_on PROCASSINIT */
    output reg  clock_lost,
    output reg  loss_event
);

    // Word clock edge counter
    // Cleared only by the reg reset, asynchronously, so that it runs through
    // every camera domain reset and starts even without a word clock.
    reg [11:0] edge_count;
    reg [11:0] edge_gray;

    always @(posedge word_clk or posedge reg_rst) begin
        if (reg_rst) begin
            edge_count <= 12'd0;
            edge_gray  <= 12'd0;
        end else begin
            edge_count <= edge_count + 12'd1;
            edge_gray  <= (edge_count + 12'd1) ^ ((edge_count + 12'd1) >> 1);
        end
    end

    // Edge count into reg
    // The Gray to binary conversion is split over two cycles to keep the
    // XOR chain short.
    (* async_reg = "true" *) reg [11:0] gray_meta;
    (* async_reg = "true" *) reg [11:0] gray_sync;
    reg [5:0]  upper_binary;
    reg [5:0]  lower_gray;
    reg [11:0] edges_now;
    integer    i;
    reg [5:0]  upper_next;
    reg [5:0]  lower_next;

    always @(*) begin
        upper_next[5] = gray_sync[11];
        for (i = 4; i >= 0; i = i - 1)
            upper_next[i] = upper_next[i+1] ^ gray_sync[i+6];
        lower_next[5] = upper_binary[0] ^ lower_gray[5];
        for (i = 4; i >= 0; i = i - 1)
            lower_next[i] = lower_next[i+1] ^ lower_gray[i];
    end

    always @(posedge reg_clk) begin
        if (reg_rst) begin
            gray_meta    <= 12'd0;
            gray_sync    <= 12'd0;
            upper_binary <= 6'd0;
            lower_gray   <= 6'd0;
            edges_now    <= 12'd0;
        end else begin
            gray_meta    <= edge_gray;
            gray_sync    <= gray_meta;
            upper_binary <= upper_next;
            lower_gray   <= gray_sync[5:0];
            edges_now    <= {upper_binary, lower_next};
        end
    end

    // Lock and pattern into reg
    wire lock_sync;
    wire pattern_lost_sync;

    sync_bit #(.STAGES(2)) lock_stage (
        .clk (reg_clk),
        .rst (reg_rst),
        .d   (pll_lock),
        .q   (lock_sync)
    );

    sync_bit #(.STAGES(2)) pattern_stage (
        .clk (reg_clk),
        .rst (reg_rst),
        .d   (pattern_lost),
        .q   (pattern_lost_sync)
    );

    // 10 us windows
    reg [10:0] window_timer;
    reg [11:0] edges_last;
    reg        window_end;
    reg        window_armed;
    reg        window_good;
    reg [8:0]  window_edges;
    wire [11:0] edges_delta = edges_now - edges_last;

    always @(posedge reg_clk) begin
        if (reg_rst) begin
            window_timer <= 11'd0;
            edges_last   <= 12'd0;
            window_end   <= 1'b0;
            window_armed <= 1'b0;
            window_good  <= 1'b0;
            window_edges <= 9'd0;
        end else begin
            window_end <= 1'b0;
            if (window_timer == WINDOW_CYCLES[10:0] - 11'd1) begin
                window_timer <= 11'd0;
                edges_last   <= edges_now;
                window_armed <= 1'b1;
                window_end   <= window_armed;
                window_edges <= edges_delta[8:0];
                window_good  <= (edges_delta >= MIN_EDGES[11:0])
                             && (edges_delta <= MAX_EDGES[11:0]);
            end else begin
                window_timer <= window_timer + 11'd1;
            end
        end
    end

    // Loss and release
    reg [10:0] good_words;
    wire       good_enough = (good_words >= GOOD_WORDS[10:0]);

    always @(posedge reg_clk) begin
        if (reg_rst) begin
            clock_lost  <= 1'b1;
            loss_event  <= 1'b0;
            good_words  <= 11'd0;
        end else begin
            loss_event  <= 1'b0;

            if (clock_lost) begin
                if (!lock_sync || (window_end && !window_good))
                    good_words <= 11'd0;
                else if (window_end && !good_enough)
                    good_words <= good_words + {2'b00, window_edges};
                else if (good_enough)
                    clock_lost <= 1'b0;
            end else if (!lock_sync || pattern_lost_sync || (window_end && !window_good)) begin
                clock_lost <= 1'b1;
                loss_event <= 1'b1;
                good_words <= 11'd0;
            end
        end
    end

    // Camera down
    // Set by the reg reset directly, because reg_clk stops when the
    // lower-left PLL loses its lock and its copy would never arrive.
    always @(posedge reg_clk or posedge reg_arst) begin
        if (reg_arst)
            camera_down <= 1'b1;
        else if (reg_rst)
            camera_down <= 1'b1;
        else
            camera_down <= clock_lost || soft_reset;
    end

    // Camera domain reset
    reset_sync camera_reset (
        .clk  (word_clk),
        .arst (camera_down),
        .rst  (camera_rst)
    );

    // Deserializer start after lock
    // The dividers and IDDRs leave reset while the edge clock is stopped, so
    // the word clock and every IDDR start on the same edge.
    reg [5:0] phy_step;

    always @(posedge reg_clk) begin
        if (reg_rst || !lock_sync) begin
            phy_step  <= 6'd0;
            phy_stop  <= 1'b0;
            phy_reset <= 1'b1;
        end else begin
            if (phy_step != 6'd63)
                phy_step <= phy_step + 6'd1;
            if (phy_step == 6'd16)
                phy_stop <= 1'b1;
            if (phy_step == 6'd32)
                phy_reset <= 1'b0;
            if (phy_step == 6'd48)
                phy_stop <= 1'b0;
        end
    end

endmodule

`default_nettype wire
