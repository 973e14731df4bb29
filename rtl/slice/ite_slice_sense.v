// ---------------------------------------------------------------------------
// ite_slice_sense.v : sense buffer with entry allocation
// ---------------------------------------------------------------------------

module ite_slice_sense (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_in,
    output wire        scan_out,

    // Write buffer heads of both receive paths
    input  wire [1:0]  write_valid,
    input  wire [15:0] write_addr,
    input  wire [63:0] write_data,
    output wire [1:0]  write_pop,

    // Abort level, which frees every entry
    input  wire        abort,

    // Entry reservations of both receive paths
    output wire [1:0]  reserve_valid,
    output wire [5:0]  reserve_entry,
    input  wire [1:0]  reserve_take,

    // Ring requests, already in the clk domain
    input  wire        fetch_valid,
    input  wire [7:0]  fetch_addr,
    output wire [31:0] fetch_data,
    input  wire        release_valid,
    input  wire [2:0]  release_entry,

    // Memory test port
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_we,
    input  wire        bist_re,
    input  wire [7:0]  bist_addr,
    input  wire [31:0] bist_wdata,
    output wire [31:0] bist_rdata
);

    // -----------------------------------------------------------------------
    // Entry allocation
    // -----------------------------------------------------------------------

    reg  [7:0] held;
    reg  [1:0] reserved;
    reg  [2:0] entry0;
    reg  [2:0] entry1;

    wire [7:0] reserved_mask = ({8{reserved[0]}} & (8'd1 << entry0)) |
                               ({8{reserved[1]}} & (8'd1 << entry1));
    wire [7:0] free          = ~held & ~reserved_mask;

    // Path 0 takes the lowest free entry and path 1 the highest, so the two
    // refills collide only when a single entry is left.
    reg  [2:0] lowest;
    reg  [2:0] highest;
    integer    i;

    always @(*) begin
        lowest  = 3'd0;
        highest = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (free[i])
                lowest = i[2:0];
        end
        for (i = 0; i < 8; i = i + 1) begin
            if (free[i])
                highest = i[2:0];
        end
    end

    wire       any_free = |free;
    wire       refill0  = ~reserved[0] & any_free;
    wire       refill1  = ~reserved[1] & any_free & ~(refill0 & (lowest == highest));
    wire [7:0] taken    = ({8{reserve_take[0] & reserved[0]}} & (8'd1 << entry0)) |
                          ({8{reserve_take[1] & reserved[1]}} & (8'd1 << entry1));
    wire [7:0] released = {8{release_valid}} & (8'd1 << release_entry);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held     <= 8'd0;
            reserved <= 2'd0;
            entry0   <= 3'd0;
            entry1   <= 3'd0;
        end else if (scan_en) begin
            {held, reserved, entry0, entry1} <= {held[6:0], reserved, entry0, entry1, scan_in};
        end else begin
            held <= abort ? 8'd0 : (held & ~released) | taken;
            if (reserve_take[0])
                reserved[0] <= 1'b0;
            else if (refill0) begin
                reserved[0] <= 1'b1;
                entry0      <= lowest;
            end
            if (reserve_take[1])
                reserved[1] <= 1'b0;
            else if (refill1) begin
                reserved[1] <= 1'b1;
                entry1      <= highest;
            end
        end
    end

    assign reserve_valid = reserved;
    assign reserve_entry = {entry1, entry0};

    // -----------------------------------------------------------------------
    // SRAM port arbitration
    // -----------------------------------------------------------------------

    // A ring fetch goes ahead of buffered writes, which bounds its latency.
    // The receive paths leave room in their buffers for the stolen cycles.
    reg        fetch_pending;
    reg  [7:0] fetch_held;
    reg        prefer1;
    reg        sram_en;
    reg        sram_we;
    reg  [7:0] sram_addr;
    reg [31:0] sram_wdata;
    reg        read_stage1;
    reg        read_stage2;

    wire       grant_read = fetch_pending & ~bist_en;
    wire       grant1     = ~bist_en & ~fetch_pending & write_valid[1] & (~write_valid[0] | prefer1);
    wire       grant0     = ~bist_en & ~fetch_pending & write_valid[0] & ~grant1;
    wire       port_scan_in = held[7];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_pending <= 1'b0;
            fetch_held    <= 8'd0;
            prefer1       <= 1'b0;
            sram_en       <= 1'b0;
            sram_we       <= 1'b0;
            sram_addr     <= 8'd0;
            sram_wdata    <= 32'd0;
            read_stage1   <= 1'b0;
            read_stage2   <= 1'b0;
        end else if (scan_en) begin
            {fetch_pending, fetch_held, prefer1, sram_en, sram_we, sram_addr, sram_wdata, read_stage1, read_stage2} <=
            {fetch_held, prefer1, sram_en, sram_we, sram_addr, sram_wdata, read_stage1, read_stage2, port_scan_in};
        end else begin
            if (fetch_valid) begin
                fetch_pending <= 1'b1;
                fetch_held    <= fetch_addr;
            end else if (grant_read) begin
                fetch_pending <= 1'b0;
            end
            if (grant0)
                prefer1 <= 1'b1;
            else if (grant1)
                prefer1 <= 1'b0;
            sram_en     <= grant_read | grant0 | grant1;
            sram_we     <= grant0 | grant1;
            sram_addr   <= grant_read ? fetch_held : (grant1 ? write_addr[15:8] : write_addr[7:0]);
            sram_wdata  <= grant1 ? write_data[63:32] : write_data[31:0];
            read_stage1 <= grant_read;
            read_stage2 <= read_stage1;
        end
    end

    assign write_pop = {grant1, grant0};

    // -----------------------------------------------------------------------
    // Memory and read capture
    // -----------------------------------------------------------------------

    wire [31:0] sram_rdata;
    wire        capture_clk;
    reg  [31:0] fetched;

    ite_sram_256x32 u_sram (
        .clk        (clk),
        .en         (sram_en),
        .we         (sram_we),
        .addr       (sram_addr),
        .wdata      (sram_wdata),
        .rdata      (sram_rdata),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    // Capture register sits at the macro edge with no logic but the scan mux
    ite_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (read_stage2),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk) begin
        if (scan_en)
            fetched <= {fetched[30:0], fetch_pending};
        else
            fetched <= sram_rdata;
    end

    assign fetch_data = fetched;
    assign bist_rdata = sram_rdata;
    assign scan_out   = fetched[31];

endmodule
