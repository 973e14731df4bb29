// ---------------------------------------------------------------------------
// ite_sram_64x64.v : single-port 64x64 SRAM with BIST port
// ---------------------------------------------------------------------------

module ite_sram_64x64 (
    input  wire          clk,
    input  wire          en,
    input  wire          we,
    input  wire [5:0]    addr,
    input  wire [63:0]   wdata,
    output wire [63:0]   rdata,

    input  wire          bist_en,
    input  wire          bist_men,
    input  wire          bist_we,
    input  wire          bist_re,
    input  wire [5:0]    bist_addr,
    input  wire [63:0]   bist_wdata
);

    // A_DLY is tied high as the macro datasheet asks
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (en & we),
        .A_REN       (en & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_we),
        .A_BIST_REN  (bist_re),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wdata),
        .A_BIST_BM   ({64{1'b1}})
    );

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    // The macro's functional pins change only at a rising edge of clk. A pin that
    // changes between edges, as under an asynchronous clear, can fall inside the
    // macro's setup or hold window and write a row other than the addressed one.
    // A change while clk is high is at the edge if the edge process has not run yet
    // in that time step or has just run in it. The check starts at the first edge,
    // so the pins' first values after power-up pass.
`ifndef SYNTHESIS
    wire [72:0] pins = {en, en & we, en & ~we, addr, wdata};
    realtime   edge_time = 0.0;
    reg        edge_seen = 1'b0;
    reg        low_seen  = 1'b0;

    always @(posedge clk) begin
        edge_time = $realtime;
        edge_seen = 1'b1;
        low_seen  = 1'b0;
    end

    always @(negedge clk)
        low_seen = 1'b1;

    always @(pins)
        assert (!edge_seen || (clk && (low_seen || $realtime == edge_time)));
`endif

endmodule
