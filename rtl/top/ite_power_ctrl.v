// ---------------------------------------------------------------------------
// ite_power_ctrl.v : POWER register, ring bypass and slice resets
// ---------------------------------------------------------------------------

module ite_power_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        test_mode,

    // POWER writes and state, clk domain
    input  wire        power_wr_valid,
    input  wire [9:0]  power_wr_data,
    output wire [9:0]  power_state,
    output wire        isolate,
    output wire        hold,
    output wire [7:0]  phy_enable,
    output wire [3:0]  slice_rst_n,

    // Clamp enables of slices 2 and 3, one register per clamp group
    output wire [1:0]  clamp_phy,
    output wire [1:0]  clamp_ret,
    output wire [1:0]  clamp_test,

    // Ring beats entering slice 2, and the bypass
    input  wire        segment_valid,
    input  wire        segment_first,
    output wire        ring_bypass,

    // Scan
    input  wire        scan_en,
    input  wire        scan_in,
    output wire        scan_out,
    input  wire        ring_scan_in,
    output wire        ring_scan_out
);

    // {phy enable[7:0], hold slices 2 and 3 in reset, isolate slices 2 and 3}
    localparam [9:0] POWER_RESET = {8'h0F, 1'b1, 1'b1};

    // Beats entering slice 2 leave slice 3 this many cycles later
    localparam       SEGMENT_DELAY = 2;

    // =======================================================================
    // POWER register, reset by rst_n only
    // =======================================================================

    reg  [9:0] power;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            power <= POWER_RESET;
        else if (scan_en)
            power <= {power[8:0], scan_in};
        else if (power_wr_valid)
            power <= power_wr_data;
    end

    assign power_state = power;
    assign isolate     = power[0];
    assign hold        = power[1];
    assign phy_enable  = power[9:2];

    // =======================================================================
    // Clamp enables
    // =======================================================================

    // One copy of the isolate bit per clamp group, placed beside its clamps, so that the
    // enable tree starts there. A slice held in reset is clamped as well. The copies load
    // at the edge of the core's copy, one cycle after POWER[0] or POWER[1]. Their separate
    // scan inputs keep synthesis from merging them.
    reg  [1:0] isolate_phy;
    reg  [1:0] isolate_ret;
    reg  [1:0] isolate_test;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            isolate_phy  <= 2'b11;
            isolate_ret  <= 2'b11;
            isolate_test <= 2'b11;
        end else if (scan_en) begin
            {isolate_test, isolate_ret, isolate_phy} <= {isolate_test[0], isolate_ret, isolate_phy, power[9]};
        end else begin
            isolate_phy  <= {2{power[0] | power[1]}};
            isolate_ret  <= {2{power[0] | power[1]}};
            isolate_test <= {2{power[0] | power[1]}};
        end
    end

    // Test mode holds every clamp open
    assign clamp_phy  = isolate_phy & ~{2{test_mode}};
    assign clamp_ret  = isolate_ret & ~{2{test_mode}};
    assign clamp_test = isolate_test & ~{2{test_mode}};

    // =======================================================================
    // Slice resets
    // =======================================================================

    // The clear of a slice reaches its outputs on untimed paths, so slices 2 and 3 enter
    // reset one cycle after all their clk-domain clamps have closed, and no top register
    // takes an output of theirs while it clears. The release needs no such order, because
    // their outputs hold their reset values until their own reset synchronizers release.
    reg  [1:0] reset_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reset_hold <= 2'b11;
        else if (scan_en)
            reset_hold <= {reset_hold[0], isolate_test[1]};
        else
            reset_hold <= {2{power[1]}} & isolate_phy & isolate_ret & isolate_test;
    end

    // Test mode hands the reset of slices 2 and 3 back to the port
    assign slice_rst_n[1:0] = {2{rst_n}};
    assign slice_rst_n[3:2] = {2{rst_n}} & (~reset_hold | {2{test_mode}});
    assign scan_out         = reset_hold[1];

    // =======================================================================
    // Ring bypass
    // =======================================================================

    reg  [SEGMENT_DELAY-1:0] in_flight;
    reg  [1:0]               beat;
    reg                      bypass;

    wire                     isolate_ring;
    wire                     isolate_scan;
    wire                     segment_idle = ~segment_valid & ~(|in_flight) & (beat == 2'd0);

    ite_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1)
    ) u_isolate_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .scan_en  (scan_en),
        .scan_in  (ring_scan_in),
        .scan_out (isolate_scan),
        .async_in (power[0]),
        .sync_out (isolate_ring)
    );

    // Beats still inside slices 2 and 3
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            in_flight <= {SEGMENT_DELAY{1'b0}};
        else if (scan_en)
            in_flight <= {in_flight[SEGMENT_DELAY-2:0], isolate_scan};
        else
            in_flight <= {in_flight[SEGMENT_DELAY-2:0], segment_valid};
    end

    // Position in the frame entering slice 2
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            beat <= 2'd0;
        else if (scan_en)
            beat <= {beat[0], in_flight[SEGMENT_DELAY-1]};
        else if (segment_valid & segment_first)
            beat <= 2'd1;
        else if (segment_valid)
            beat <= (beat == 2'd1) ? 2'd2 : 2'd0;
    end

    // The bypass follows the isolate bit only while no frame is in slices 2
    // and 3 and none is half way in. It resets to bypassed, so a powered-off
    // slice is never in the ring path after a ring reset.
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            bypass <= 1'b1;
        else if (scan_en)
            bypass <= beat[1];
        else if (segment_idle)
            bypass <= isolate_ring;
    end

    assign ring_bypass   = bypass;
    assign ring_scan_out = bypass;

endmodule
