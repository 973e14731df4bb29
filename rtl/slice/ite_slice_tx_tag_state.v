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

    // Order: retire, clearing sweep, final slot entries, broadcast clears,
    // other slot entries. A final entry of a tag is always written before a
    // broadcast clear of that tag, and the clear before the tag's next request.
    // The slot to write is chosen a cycle ahead, which keeps the priority
    // logic off the SRAM input path. A choice that a retire or the sweep
    // holds off is simply chosen again.
    reg                  sweep_q;
    reg [5:0]            sweep_addr_q;
    reg [63:0]           pending_q;
    reg [OPEN_SLOTS-1:0] pick_q;
    reg                  pending_pick_q;

    wire                  slot_turn      = ~retire_valid & ~sweep_q;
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
    // SRAM write registers
    // -----------------------------------------------------------------------

    reg        write_q;
    reg [5:0]  addr_q;
    reg [28:0] data_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_q        <= 1'b1;
            sweep_addr_q   <= 6'd0;
            pending_q      <= 64'd0;
            pick_q         <= {OPEN_SLOTS{1'b0}};
            pending_pick_q <= 1'b0;
        end else if (scan_en) begin
            {sweep_q, sweep_addr_q, pending_q, pick_q, pending_pick_q} <=
                {sweep_addr_q, pending_q, pick_q, pending_pick_q, scan_in};
        end else if (abort_rise) begin
            sweep_q        <= 1'b1;
            sweep_addr_q   <= 6'd0;
            pending_q      <= 64'd0;
            pick_q         <= {OPEN_SLOTS{1'b0}};
            pending_pick_q <= 1'b0;
        end else begin
            pick_q         <= lowest;
            pending_pick_q <= pending_next;

            if (sweep_q & ~retire_valid) begin
                sweep_addr_q <= sweep_addr_q + 6'd1;
                if (sweep_addr_q == 6'd63)
                    sweep_q <= 1'b0;
            end

            pending_q <= (pending_q & ~(pending_lowest & {64{pending_turn}})) | (clear_mask & {64{~abort_all}});
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q <= 1'b0;
            addr_q  <= 6'd0;
            data_q  <= 29'd0;
        end else if (scan_en) begin
            {write_q, addr_q, data_q} <= {addr_q, data_q, sweep_q};
        end else if (retire_valid) begin
            write_q <= 1'b1;
            addr_q  <= retire_slot;
            data_q  <= 29'd0;
        end else if (sweep_q) begin
            write_q <= 1'b1;
            addr_q  <= sweep_addr_q;
            data_q  <= 29'd0;
        end else if (pending_turn) begin
            write_q <= 1'b1;
            addr_q  <= pending_addr;
            data_q  <= 29'd0;
        end else begin
            write_q <= |picked;
            addr_q  <= picked_addr;
            data_q  <= picked_entry;
        end
    end

    assign scan_out = write_q;

    ite_sram_64x64 u_sram (
        .clk        (clk),
        .en         (write_q),
        .we         (1'b1),
        .addr       (addr_q),
        .wdata      ({35'd0, data_q}),
        .rdata      (bist_rdata),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

endmodule
