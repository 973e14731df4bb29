// ---------------------------------------------------------------------------
// ite_top_mbist.v : top memory BIST and slice result collection
// ---------------------------------------------------------------------------

module ite_top_mbist (
    input  wire         clk,
    input  wire         rst_n,

    // Port control
    input  wire         mbist_start,
    output wire         mbist_done,
    output wire         mbist_fail,

    // Top SRAM BIST ports, in the core
    output wire         mbist_active,
    output wire [3:0]   mbist_bist_en,
    output wire         mbist_men,
    output wire         mbist_we,
    output wire         mbist_re,
    output wire [7:0]   mbist_addr,
    output wire [63:0]  mbist_wdata,
    input  wire [255:0] mbist_rdata,

    // Slice controllers, slices 2 and 3 after the clamps
    output wire         slice_start,
    input  wire [3:0]   slice_done,
    input  wire [3:0]   slice_fail,

    // Scan
    input  wire         scan_en,
    input  wire         scan_in,
    output wire         scan_out
);

    reg  start;
    reg  done;
    reg  fail;
    wire top_done;
    wire top_fail;
    wire engine_scan;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            start <= 1'b0;
        else if (scan_en)
            start <= scan_in;
        else
            start <= mbist_start;
    end

    // Four top SRAMs in turn, one engine
    ite_mbist #(
        .ADDR_WIDTH (8),
        .DATA_WIDTH (64),
        .MEMORIES   (4),
        .SPREAD     (1)
    ) u_engine (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (start),
        .done       (top_done),
        .fail       (top_fail),
        .bist_en    (mbist_bist_en),
        .bist_men   (mbist_men),
        .bist_we    (mbist_we),
        .bist_re    (mbist_re),
        .bist_addr  (mbist_addr),
        .bist_wdata (mbist_wdata),
        .bist_rdata (mbist_rdata),
        .scan_en    (scan_en),
        .scan_in    (start),
        .scan_out   (engine_scan)
    );

    // Results of all five controllers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            done <= 1'b0;
        else if (scan_en)
            done <= engine_scan;
        else
            done <= start & top_done & (&slice_done);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fail <= 1'b0;
        else if (scan_en)
            fail <= done;
        else
            fail <= top_fail | (|slice_fail);
    end

    assign mbist_done   = done;
    assign mbist_fail   = fail;
    assign mbist_active = start;
    assign slice_start  = start;
    assign scan_out     = fail;

endmodule
