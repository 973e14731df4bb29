// ---------------------------------------------------------------------------
// ite_slice_mbist.v : March C- over the two slice SRAMs
// ---------------------------------------------------------------------------

module ite_slice_mbist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_in,
    output wire        scan_out,

    // Control ports
    input  wire        mbist_start,
    output wire        mbist_done,
    output wire        mbist_fail,
    output wire        active,

    // Per-tag state SRAM, 64x64
    output wire        tag_bist_en,
    output wire        tag_bist_men,
    output wire        tag_bist_we,
    output wire        tag_bist_re,
    output wire [5:0]  tag_bist_addr,
    output wire [63:0] tag_bist_wdata,
    input  wire [63:0] tag_bist_rdata,

    // Sense buffer SRAM, 256x32
    output wire        sense_bist_en,
    output wire        sense_bist_men,
    output wire        sense_bist_we,
    output wire        sense_bist_re,
    output wire [7:0]  sense_bist_addr,
    output wire [31:0] sense_bist_wdata,
    input  wire [31:0] sense_bist_rdata
);

    reg  start;
    reg  done;
    reg  fail;

    wire tag_done;
    wire tag_fail;
    wire sense_done;
    wire sense_fail;
    wire tag_chain;
    wire sense_chain;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start <= 1'b0;
            done  <= 1'b0;
            fail  <= 1'b0;
        end else if (scan_en) begin
            {start, done, fail} <= {done, fail, scan_in};
        end else begin
            start <= mbist_start;
            done  <= sense_done;
            fail  <= tag_fail | sense_fail;
        end
    end

    // Per-tag SRAM first, then the sense buffer
    ite_mbist #(
        .ADDR_WIDTH (6),
        .DATA_WIDTH (64)
    ) u_tag (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (start),
        .done       (tag_done),
        .fail       (tag_fail),
        .bist_en    (tag_bist_en),
        .bist_men   (tag_bist_men),
        .bist_we    (tag_bist_we),
        .bist_re    (tag_bist_re),
        .bist_addr  (tag_bist_addr),
        .bist_wdata (tag_bist_wdata),
        .bist_rdata (tag_bist_rdata),
        .scan_en    (scan_en),
        .scan_in    (start),
        .scan_out   (tag_chain)
    );

    ite_mbist #(
        .ADDR_WIDTH (8),
        .DATA_WIDTH (32)
    ) u_sense (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (start & tag_done),
        .done       (sense_done),
        .fail       (sense_fail),
        .bist_en    (sense_bist_en),
        .bist_men   (sense_bist_men),
        .bist_we    (sense_bist_we),
        .bist_re    (sense_bist_re),
        .bist_addr  (sense_bist_addr),
        .bist_wdata (sense_bist_wdata),
        .bist_rdata (sense_bist_rdata),
        .scan_en    (scan_en),
        .scan_in    (tag_chain),
        .scan_out   (sense_chain)
    );

    assign mbist_done = done;
    assign mbist_fail = fail;
    assign active     = start;
    assign scan_out   = sense_chain;

endmodule
