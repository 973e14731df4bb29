// ---------------------------------------------------------------------------
// ite_sram_256x32.v : single-port 256x32 SRAM with BIST port
// ---------------------------------------------------------------------------

module ite_sram_256x32 #(
    parameter KEPT = 0
) (
    input  wire          clk,
    input  wire          en,
    input  wire          we,
    input  wire [7:0]    addr,
    input  wire [31:0]   wdata,
    output wire [31:0]   rdata,

    input  wire          bist_en,
    input  wire          bist_men,
    input  wire          bist_we,
    input  wire          bist_re,
    input  wire [7:0]    bist_addr,
    input  wire [31:0]   bist_wdata
);

    // A_DLY is tied high as the macro datasheet asks
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (en & we),
        .A_REN       (en & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_we),
        .A_BIST_REN  (bist_re),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wdata),
        .A_BIST_BM   ({32{1'b1}})
    );

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    // The macro's functional pins change only at a rising edge of clk, because a
    // change between edges, as from an asynchronous clear, can fall inside its setup
    // or hold window and write another row. A change with clk high is at the edge when
    // it comes in the edge's time step, before or after the edge process has run there.
    // The check starts at the eighth edge, so that a power-on reset that comes a few
    // edges after the clock starts passes, while the macro's contents are undefined.
    // Only a table whose contents are kept through the core reset (KEPT) is checked,
    // since every other macro's contents are void once rst_n is asserted.
`ifndef SYNTHESIS
    wire [42:0] pins = {en, en & we, en & ~we, addr, wdata};
    realtime   edge_time  = 0.0;
    reg  [3:0] edge_count = 4'd0;
    reg        low_seen   = 1'b0;

    always @(posedge clk) begin
        edge_time = $realtime;
        if (edge_count != 4'd8)
            edge_count = edge_count + 4'd1;
        low_seen = 1'b0;
    end

    always @(negedge clk)
        low_seen = 1'b1;

    always @(pins)
        assert (!KEPT || edge_count != 4'd8 || (clk && (low_seen || $realtime == edge_time)));
`endif

endmodule
