// ---------------------------------------------------------------------------
// ite_tag_alloc.v : initiator tag free, quarantine and pending masks
// ---------------------------------------------------------------------------

module ite_tag_alloc (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         scan_in,
    output wire         scan_out,

    // Grant registers of the arbiter
    input  wire         grant_valid,
    input  wire [1:0]   grant_slice,
    input  wire [3:0]   grant_slices,

    // Allocation in the cycle after the grant; pending when no other tag of the slice is free
    output wire [7:0]   alloc_itt,
    output wire         alloc_pending,

    // Mask updates; a record's ITT comes as its index and is decoded here
    input  wire [3:0]   record_free_valid,
    input  wire [31:0]  record_free_itt,
    input  wire [255:0] free_set,
    input  wire [3:0]   free_any,
    input  wire [255:0] quar_set,
    input  wire         quar_clear_valid,
    input  wire [7:0]   quar_clear_itt,
    input  wire [255:0] pending_set,
    input  wire         pending_clear_valid,
    input  wire [7:0]   pending_clear_itt,

    // State; the free flags of the next cycle are registered in the arbiter
    output wire [3:0]   tag_any_next,
    output wire [127:0] free_mask_sw,
    output wire [255:0] quarantine_mask,
    output wire [255:0] pending_mask,
    output reg  [8:0]   outstanding_sw
);

    reg [255:0] free_q;
    reg [255:0] quar_q;
    reg [255:0] pend_q;

    assign free_mask_sw    = free_q[255:128];
    assign quarantine_mask = quar_q;
    assign pending_mask    = pend_q;

    // -----------------------------------------------------------------------
    // Allocation
    // -----------------------------------------------------------------------

    // Each slice's pick is chosen a cycle ahead from the registered masks and held one-hot.
    // The search runs with and without the slice's own pick, and an allocation in the cycle
    // selects the search without it. A tag freed in that cycle is not missed, since it
    // reaches a grant register no earlier than one cycle after the free. The slot number is
    // encoded only for the granted slice, in the allocation cycle.
    reg  [255:0] pick_onehot_q;
    reg  [3:0]   pick_pending_q;

    wire [255:0] alloc_vec;
    wire [255:0] pick_onehot_next;
    wire [3:0]   pick_any;
    wire [3:0]   pick_pending_next;

    genvar a;

    generate
        for (a = 0; a < 4; a = a + 1) begin : g_pick
            wire allocating = grant_slices[a];

            wire [63:0] own_pick = pick_onehot_q[a*64 +: 64];
            wire [63:0] ready    = free_q[a*64 +: 64] & ~pend_q[a*64 +: 64];

            assign alloc_vec[a*64 +: 64] = own_pick & {64{allocating}};

            // A free tag whose completion is still owed is taken only when no other is free,
            // so ready tags sit below the other free tags in each search
            wire [127:0] kept_in  = {free_q[a*64 +: 64], ready};
            wire [127:0] moved_in = {free_q[a*64 +: 64] & ~own_pick, ready & ~own_pick};
            wire [127:0] kept_onehot;
            wire [127:0] moved_onehot;
            wire         kept_any;
            wire         moved_any;

            ite_first_set #(
                .WIDTH       (128),
                .INDEX_WIDTH (7)
            ) u_kept (
                .vector (kept_in),
                .onehot (kept_onehot),
                .index  (),
                .any    (kept_any)
            );

            ite_first_set #(
                .WIDTH       (128),
                .INDEX_WIDTH (7)
            ) u_moved (
                .vector (moved_in),
                .onehot (moved_onehot),
                .index  (),
                .any    (moved_any)
            );

            wire [63:0] kept_pick  = kept_onehot[127:64] | kept_onehot[63:0];
            wire [63:0] moved_pick = moved_onehot[127:64] | moved_onehot[63:0];

            assign pick_onehot_next[a*64 +: 64] = allocating ? moved_pick : kept_pick;
            assign pick_any[a]                  = allocating ? moved_any : kept_any;
            assign pick_pending_next[a]         = allocating ? ~|(ready & ~own_pick) : ~|ready;
        end
    endgenerate

    // Slot of the granted slice's pick. Every slice's pick is encoded from its register
    // while the grant's slice arrives, which then selects six bits and not 64.
    wire [23:0] pick_slots;

    generate
        for (a = 0; a < 4; a = a + 1) begin : g_slot
            reg [5:0] encoded;
            integer   slot;

            always @* begin
                encoded = 6'd0;
                for (slot = 0; slot < 64; slot = slot + 1) begin
                    if (pick_onehot_q[a*64 + slot]) begin
                        encoded = encoded | slot[5:0];
                    end
                end
            end

            assign pick_slots[a*6 +: 6] = encoded;
        end
    endgenerate

    wire [5:0] pick_slot = pick_slots[grant_slice*6 +: 6];

    // The granted slice held a free tag when its pick was made
    reg [3:0] pick_valid;

    wire [255:0] pending_clear_vec;
    wire [255:0] quar_clear_vec;

    ite_decoder #(
        .INDEX_WIDTH (8)
    ) u_pending_clear (
        .enable (pending_clear_valid),
        .index  (pending_clear_itt),
        .onehot (pending_clear_vec)
    );

    ite_decoder #(
        .INDEX_WIDTH (8)
    ) u_quar_clear (
        .enable (quar_clear_valid),
        .index  (quar_clear_itt),
        .onehot (quar_clear_vec)
    );

    assign alloc_itt     = {grant_slice, pick_slot};
    assign alloc_pending = pick_pending_q[grant_slice];

    // Records' ITTs, decoded beside the masks from the matcher's registered checks, so that
    // 36 wires and not two 256-bit vectors cross from the matcher. The matcher decodes
    // them again for its own awaiting mask.
    wire [1023:0] record_vec;

    generate
        for (a = 0; a < 4; a = a + 1) begin : g_record_decode
            ite_decoder #(
                .INDEX_WIDTH (8)
            ) u_decode (
                .enable (record_free_valid[a]),
                .index  (record_free_itt[a*8 +: 8]),
                .onehot (record_vec[a*256 +: 256])
            );
        end
    endgenerate

    wire [255:0] record_free = record_vec[255:0] | record_vec[511:256] | record_vec[767:512] | record_vec[1023:768];

    // -----------------------------------------------------------------------
    // Masks
    // -----------------------------------------------------------------------

    wire [255:0] free_next    = (free_q & ~alloc_vec) | free_set | record_free;
    wire [255:0] quar_next    = (quar_q | quar_set) & ~quar_clear_vec;
    wire [255:0] pending_next = (pend_q | pending_set | record_free) & ~pending_clear_vec;

    // A slice keeps a free tag after an allocation if it held two. This is found from
    // the registered mask in parallel with the allocation itself. Tags that records and
    // completions free in the cycle come in as one bit a slice from their sources, which
    // keeps the wide OR of the decoded free vectors off this path. Tags of the slices'
    // freed-slot masks are counted a cycle later, from the free mask.

    genvar s;

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slice
            reg [63:0] any_level;
            reg [63:0] two_level;
            integer    w;
            integer    x;

            always @* begin
                any_level = free_q[s*64 +: 64];
                two_level = 64'd0;
                for (w = 1; w < 64; w = w * 2) begin
                    for (x = 0; x < 64; x = x + 2 * w) begin
                        two_level[x] = two_level[x] | two_level[x+w] | (any_level[x] & any_level[x+w]);
                        any_level[x] = any_level[x] | any_level[x+w];
                    end
                end
            end

            wire allocating = grant_slices[s];
            wire kept       = allocating ? two_level[0] : any_level[0];

            assign tag_any_next[s] = kept | free_any[s];
        end
    endgenerate

    // Outstanding count of slices 2 and 3, three register stages
    wire [127:0] busy_sw = ~free_q[255:128] & ~quar_q[255:128];

    reg [63:0] group_count;
    reg [23:0] quarter_count;

    reg [63:0] group_count_next;
    integer g;
    integer k;

    always @* begin
        group_count_next = 64'd0;
        for (g = 0; g < 16; g = g + 1) begin
            for (k = 0; k < 8; k = k + 1) begin
                group_count_next[g*4 +: 4] = group_count_next[g*4 +: 4] + {3'd0, busy_sw[g*8+k]};
            end
        end
    end

    wire [23:0] quarter_count_next;

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_quarter
            assign quarter_count_next[s*6 +: 6] = {2'd0, group_count[s*16 +: 4]}
                                                + {2'd0, group_count[s*16+4 +: 4]}
                                                + {2'd0, group_count[s*16+8 +: 4]}
                                                + {2'd0, group_count[s*16+12 +: 4]};
        end
    endgenerate

    wire [8:0] outstanding_next = {3'd0, quarter_count[5:0]}
                                + {3'd0, quarter_count[11:6]}
                                + {3'd0, quarter_count[17:12]}
                                + {3'd0, quarter_count[23:18]};

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    localparam CHAIN = 256 * 3 + 256 + 4 + 4 + 9 + 64 + 24;

    wire [CHAIN-1:0] chain = {free_q, quar_q, pend_q, pick_onehot_q, pick_valid, pick_pending_q, outstanding_sw,
                              group_count, quarter_count};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_q          <= {256{1'b1}};
            quar_q          <= 256'd0;
            pend_q          <= 256'd0;
            pick_onehot_q   <= {4{64'd1}};
            pick_valid      <= 4'hf;
            pick_pending_q  <= 4'h0;
            outstanding_sw  <= 9'd0;
            group_count     <= 64'd0;
            quarter_count   <= 24'd0;
        end else if (scan_en) begin
            {free_q, quar_q, pend_q, pick_onehot_q, pick_valid, pick_pending_q, outstanding_sw,
             group_count, quarter_count} <= {chain[CHAIN-2:0], scan_in};
        end else begin
            free_q          <= free_next;
            quar_q          <= quar_next;
            pend_q          <= pending_next;
            pick_onehot_q   <= pick_onehot_next;
            pick_valid      <= pick_any;
            pick_pending_q  <= pick_pending_next;
            outstanding_sw  <= outstanding_next;
            group_count     <= group_count_next;
            quarter_count   <= quarter_count_next;
        end
    end

    assign scan_out = chain[CHAIN-1];

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    // Scan-loaded state breaks these invariants, so they hold outside test mode only.
    // They are judged out of reset, and only once a reset has been seen at a clock
    // edge, because in gate-level simulation every register starts from a random
    // value, the reset synchronizer's too.
`ifndef SYNTHESIS
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
        if (reset_seen && rst_n && !scan_en && !test_mode) begin
            // The grant's slice always holds a free tag
            assert (!grant_valid || pick_valid[grant_slice]);
            // The allocator's copy of the granted slice agrees with the grant registers
            assert (grant_slices == ({3'd0, grant_valid} << grant_slice));
            // No tag is freed while it is free, or allocated twice
            assert (((free_set | record_free) & free_q) == 256'd0);
            assert (((free_set | record_free) & alloc_vec) == 256'd0);
            assert ((free_set & record_free) == 256'd0);
            assert ((quar_set & free_q) == 256'd0);
            // A per-slice free bit names only a slice that gets a tag back
            assert ((free_any & ~{|{free_set[255:192], record_free[255:192]}, |{free_set[191:128], record_free[191:128]},
                                  |{free_set[127:64], record_free[127:64]}, |{free_set[63:0], record_free[63:0]}}) == 4'd0);
        end
    end
`endif

endmodule
