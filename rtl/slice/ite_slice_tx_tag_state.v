// ---------------------------------------------------------------------------
// ite_slice_tx_tag_state.v : per-tag connection and retry state
// ---------------------------------------------------------------------------

module ite_slice_tx_tag_state #(
    parameter OPEN_SLOTS = 8
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,
    input  wire                     scan_in,
    output wire                     scan_out,

    // Slot entries
    input  wire [OPEN_SLOTS-1:0]    slot_dirty,
    input  wire [OPEN_SLOTS-1:0]    slot_finished,
    input  wire [8*OPEN_SLOTS-1:0]  slot_itt,
    input  wire [29*OPEN_SLOTS-1:0] slot_entry,
    output wire [OPEN_SLOTS-1:0]    write_pick,

    // Clears: retire, STP slots freed or failed by a broadcast, abort
    input  wire                     retire_valid,
    input  wire [5:0]               retire_slot,
    input  wire [63:0]              clear_mask,
    input  wire                     abort_all,
    input  wire                     abort_rise,

    // Ring read of one tag, already in the clk domain
    input  wire                     read_valid,
    input  wire [5:0]               read_slot,
    output wire [63:0]              read_data,

    // Memory test port
    input  wire                     bist_en,
    input  wire                     bist_men,
    input  wire                     bist_we,
    input  wire                     bist_re,
    input  wire [5:0]               bist_addr,
    input  wire [63:0]              bist_wdata,
    output wire [63:0]              bist_rdata
);

    // -----------------------------------------------------------------------
    // Write choice
    // -----------------------------------------------------------------------

    // Order: retire, ring read, clearing sweep, final slot entries, broadcast
    // clears, other slot entries. A final entry of a tag is always written
    // before a broadcast clear of that tag, and the clear before the tag's
    // next request. The slot to write is chosen a cycle ahead, which keeps the
    // priority logic off the SRAM input path. A choice that a retire, a read
    // or the sweep holds off is simply chosen again.
    reg                  sweep_q;
    reg [5:0]            sweep_addr_q;
    reg [63:0]           pending_q;
    reg [OPEN_SLOTS-1:0] pick_q;
    reg                  pending_pick_q;
    reg                  read_pending_q;
    reg [5:0]            read_slot_q;

    wire                  read_turn      = read_pending_q & ~retire_valid;
    wire                  sweep_turn     = sweep_q & ~retire_valid & ~read_pending_q;
    wire                  slot_turn      = ~retire_valid & ~sweep_q & ~read_pending_q;
    wire [OPEN_SLOTS-1:0] picked         = pick_q & slot_dirty & {OPEN_SLOTS{slot_turn & ~pending_pick_q}};
    wire                  pending_turn   = slot_turn & pending_pick_q & (|pending_q);
    wire [OPEN_SLOTS-1:0] waiting        = slot_dirty & ~picked;
    wire [OPEN_SLOTS-1:0] finished_dirty = waiting & slot_finished;
    wire                  finished_any   = |finished_dirty;
    wire                  pending_next   = ~finished_any & (|pending_q);
    wire [OPEN_SLOTS-1:0] candidates     = finished_any ? finished_dirty : waiting;

    reg [OPEN_SLOTS-1:0] lowest;
    reg [5:0]            picked_addr;
    reg [28:0]           picked_entry;
    reg [63:0]           pending_lowest;
    reg [5:0]            pending_addr;
    reg [2:0]            pending_group;
    reg [2:0]            pending_bit;
    reg [7:0]            group_bits;
    integer              i;

    always @* begin
        lowest = {OPEN_SLOTS{1'b0}};
        for (i = OPEN_SLOTS - 1; i >= 0; i = i - 1) begin
            if (candidates[i])
                lowest = {{(OPEN_SLOTS-1){1'b0}}, 1'b1} << i;
        end

        picked_addr  = 6'd0;
        picked_entry = 29'd0;
        for (i = 0; i < OPEN_SLOTS; i = i + 1) begin
            picked_addr  = picked_addr  | ({6{picked[i]}}  & slot_itt[i*8 +: 6]);
            picked_entry = picked_entry | ({29{picked[i]}} & slot_entry[i*29 +: 29]);
        end

        // Lowest pending tag, by group of eight and then within the group
        pending_group = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (|pending_q[i*8 +: 8])
                pending_group = i[2:0];
        end

        group_bits  = pending_q[pending_group*8 +: 8];
        pending_bit = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (group_bits[i])
                pending_bit = i[2:0];
        end

        pending_addr   = {pending_group, pending_bit};
        pending_lowest = 64'd1 << pending_addr;
    end

    assign write_pick = picked;

    // -----------------------------------------------------------------------
    // Choice registers
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_q        <= 1'b1;
            sweep_addr_q   <= 6'd0;
            pending_q      <= 64'd0;
            pick_q         <= {OPEN_SLOTS{1'b0}};
            pending_pick_q <= 1'b0;
            read_pending_q <= 1'b0;
            read_slot_q    <= 6'd0;
        end else if (scan_en) begin
            {sweep_q, sweep_addr_q, pending_q, pick_q, pending_pick_q, read_pending_q, read_slot_q} <=
                {sweep_addr_q, pending_q, pick_q, pending_pick_q, read_pending_q, read_slot_q, scan_in};
        end else begin
            if (read_valid) begin
                read_pending_q <= 1'b1;
                read_slot_q    <= read_slot;
            end else if (read_turn) begin
                read_pending_q <= 1'b0;
            end

            if (abort_rise) begin
                sweep_q        <= 1'b1;
                sweep_addr_q   <= 6'd0;
                pending_q      <= 64'd0;
                pick_q         <= {OPEN_SLOTS{1'b0}};
                pending_pick_q <= 1'b0;
            end else begin
                pick_q         <= lowest;
                pending_pick_q <= pending_next;

                if (sweep_turn) begin
                    sweep_addr_q <= sweep_addr_q + 6'd1;
                    if (sweep_addr_q == 6'd63)
                        sweep_q <= 1'b0;
                end

                pending_q <= (pending_q & ~(pending_lowest & {64{pending_turn}})) | (clear_mask & {64{~abort_all}});
            end
        end
    end

    // -----------------------------------------------------------------------
    // SRAM port registers
    // -----------------------------------------------------------------------

    reg        enable_q;
    reg        write_q;
    reg [5:0]  addr_q;
    reg [28:0] data_q;
    reg        read_stage1;
    reg        read_stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q    <= 1'b0;
            write_q     <= 1'b0;
            addr_q      <= 6'd0;
            data_q      <= 29'd0;
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
        end else if (scan_en) begin
            {enable_q, write_q, addr_q, data_q, read_stage1, read_stage2} <=
                {write_q, addr_q, data_q, read_stage1, read_stage2, sweep_q};
        end else begin
            read_stage1 <= read_turn;
            read_stage2 <= read_stage1;

            if (retire_valid) begin
                enable_q <= 1'b1;
                write_q  <= 1'b1;
                addr_q   <= retire_slot;
                data_q   <= 29'd0;
            end else if (read_pending_q) begin
                enable_q <= 1'b1;
                write_q  <= 1'b0;
                addr_q   <= read_slot_q;
                data_q   <= 29'd0;
            end else if (sweep_q) begin
                enable_q <= 1'b1;
                write_q  <= 1'b1;
                addr_q   <= sweep_addr_q;
                data_q   <= 29'd0;
            end else if (pending_turn) begin
                enable_q <= 1'b1;
                write_q  <= 1'b1;
                addr_q   <= pending_addr;
                data_q   <= 29'd0;
            end else begin
                enable_q <= |picked;
                write_q  <= 1'b1;
                addr_q   <= picked_addr;
                data_q   <= picked_entry;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Memory and read capture
    // -----------------------------------------------------------------------

    wire [63:0] sram_rdata;
    wire        capture_clk;
    reg  [63:0] captured;

    ite_sram_64x64 u_sram (
        .clk        (clk),
        .en         (enable_q),
        .we         (write_q),
        .addr       (addr_q),
        .wdata      ({35'd0, data_q}),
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
            captured <= {captured[62:0], enable_q};
        else
            captured <= sram_rdata;
    end

    assign read_data  = captured;
    assign bist_rdata = sram_rdata;
    assign scan_out   = captured[63];

endmodule
