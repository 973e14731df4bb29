// ---------------------------------------------------------------------------
// ite_clock_gate.v : latch-based clock gate with scan enable
// ---------------------------------------------------------------------------

module ite_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_en),
        .GCLK (gated_clk)
    );

endmodule
