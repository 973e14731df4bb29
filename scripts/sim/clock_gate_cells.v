// ---------------------------------------------------------------------------
// clock_gate_cells.v : two-state models of the kit's clock gates
// ---------------------------------------------------------------------------

// Yosys reads no model of these cells from the Liberty, since their function
// is a state table. The latch is open while CLK is low, as in the cell.

module sg13g2_lgcp_1 (
    input  wire CLK,
    input  wire GATE,
    output wire GCLK
);

    reg enable_latch;

    always_latch begin
        if (!CLK)
            enable_latch = GATE;
    end

    assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latch;

    always_latch begin
        if (!CLK)
            enable_latch = GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
