// ---------------------------------------------------------------------------
// ite_arbiter.v : connection grant across the eight phys
// ---------------------------------------------------------------------------

module ite_arbiter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         edge_rst_n,
    input  wire         test_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         scan_in,
    output wire         scan_out,

    // Request entry from dispatch
    input  wire         push_valid,
    input  wire [114:0] push_io,
    input  wire [7:0]   push_wide,
    output wire         room,

    // Slice state
    input  wire [7:0]   ret_credit,
    input  wire [3:0]   tag_any_next,
    input  wire [3:0]   lane_busy_next,
    input  wire [7:0]   phy_enable,
    input  wire         isolate,
    input  wire         credit_reset,
    input  wire         hold,

    // Connection starts and ends at the phy ports
    input  wire [7:0]   link_inbound,
    input  wire [7:0]   link_open,
    input  wire [7:0]   link_closed,
    input  wire [7:0]   link_refused,

    // Grant registers
    output reg          grant_valid,
    output reg  [2:0]   grant_phy,
    output wire [1:0]   grant_slice,
    output reg  [3:0]   grant_slices,
    output wire [114:0] grant_io,

    // No-path drain to the completion unit
    output wire         drain_valid,
    output wire [114:0] drain_io,
    input  wire         drain_ready
);

    // The I/O word holds stp 114, NCQ tag 113:109, retry 108:105, write 104, target 103:96,
    // LUN 95:88, opcode 87:80, length 79:64, LBA 63:32 and handle 31:0

    reg  [7:0]   req_valid;
    reg  [63:0]  req_wide;
    reg  [63:0]  req_eligible;
    wire [919:0] req_io;
    reg  [63:0]  hint;
    reg  [7:0]   last_valid;
    reg  [63:0]  last_target;
    reg  [2:0]   grant_index;
    reg  [15:0]  credit;
    reg  [7:0]   credit_in;

    assign grant_slice = grant_phy[2:1];
    assign grant_io    = req_io[grant_index*115 +: 115];

    // -----------------------------------------------------------------------
    // Eligible phys: STP goes only to the lowest enabled phy of its mask
    // -----------------------------------------------------------------------

    function [7:0] eligible;
        input [7:0] wide;
        input       stp;
        input [7:0] enable;
        reg   [7:0] usable;
        begin
            usable = wide & enable;
            if (stp) begin
                eligible = usable & (~usable + 8'd1);
            end else begin
                eligible = usable;
            end
        end
    endfunction

    // -----------------------------------------------------------------------
    // Grant
    // -----------------------------------------------------------------------

    // A slice's credit, free-tag flag and request lane are combined into one register a
    // phy, here beside the grant logic, from the next-cycle values of their sources. The
    // slice granted last cycle is excluded until its credit and tag counts have taken the
    // grant. Both registers hold one copy a phy, so each bit drives only that phy's column.
    reg  [7:0] phy_open;
    reg  [7:0] phy_granted;
    wire [7:0] phy_ok = phy_open & ~phy_granted;

    // Phy classes from each phy's connection state: a connection of ours open, being
    // opened or granted and no inbound one (join), neither (idle), no inbound one (free)
    reg  [7:0] inbound;
    reg  [7:0] connected;
    reg  [3:0] local_last;
    wire [7:0] phy_join = connected & ~inbound;
    wire [7:0] phy_idle = ~connected & ~inbound;
    wire [7:0] phy_free = ~inbound;

    // Of two phys of one slice in a class, the one that the slice was granted last drops out
    function [7:0] alternate;
        input [7:0] phys;
        input [3:0] last;
        integer     k;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                alternate[2*k]   = phys[2*k] & ~(phys[2*k+1] & ~last[k]);
                alternate[2*k+1] = phys[2*k+1] & ~(phys[2*k] & last[k]);
            end
        end
    endfunction

    wire [63:0] candidate;
    wire [63:0] preferred;
    wire [63:0] idle;
    wire [63:0] free;
    wire [7:0]  has_candidate;
    wire [7:0]  has_preferred;
    wire [7:0]  has_idle;
    wire [7:0]  has_free;
    wire [63:0] request_phy;
    wire [23:0] request_phy_index;

    genvar i;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_request
            assign candidate[i*8 +: 8] = req_eligible[i*8 +: 8] & phy_ok & {8{req_valid[i]}};
            assign preferred[i*8 +: 8] = candidate[i*8 +: 8] & hint[i*8 +: 8] & phy_join;
            assign idle[i*8 +: 8]      = alternate(candidate[i*8 +: 8] & phy_idle, local_last);
            assign free[i*8 +: 8]      = alternate(candidate[i*8 +: 8] & phy_free, local_last);
            assign has_candidate[i]    = |candidate[i*8 +: 8];
            assign has_preferred[i]    = |preferred[i*8 +: 8];
            assign has_idle[i]         = |idle[i*8 +: 8];
            assign has_free[i]         = |free[i*8 +: 8];

            // Each request's phy is chosen in parallel with the request itself: a phy whose
            // connection is to the request's target, else an idle phy, else a free one
            ite_first_set #(
                .WIDTH       (8),
                .INDEX_WIDTH (3)
            ) u_pick_phy (
                .vector (has_preferred[i] ? preferred[i*8 +: 8]
                       : (has_idle[i] ? idle[i*8 +: 8]
                       : (has_free[i] ? free[i*8 +: 8] : candidate[i*8 +: 8]))),
                .onehot (request_phy[i*8 +: 8]),
                .index  (request_phy_index[i*3 +: 3]),
                .any    ()
            );
        end
    endgenerate

    // Requests that can reuse an open connection go first, each class in turn from the pointer.
    // The four classes are searched side by side and the first class with a request is taken.
    reg  [7:0]  rr_mask;
    wire [31:0] rank = {has_candidate & ~rr_mask, has_candidate & rr_mask,
                        has_preferred & ~rr_mask, has_preferred & rr_mask};

    wire [31:0] class_onehot;
    wire [3:0]  class_any;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_class
            ite_first_set #(
                .WIDTH       (8),
                .INDEX_WIDTH (3)
            ) u_pick_request (
                .vector (rank[i*8 +: 8]),
                .onehot (class_onehot[i*8 +: 8]),
                .index  (),
                .any    (class_any[i])
            );
        end
    endgenerate

    wire       pick_any    = |has_candidate;
    wire [7:0] pick_onehot = class_any[0] ? class_onehot[7:0]
                           : (class_any[1] ? class_onehot[15:8]
                           : (class_any[2] ? class_onehot[23:16] : class_onehot[31:24]));

    // The granted phy's number is taken from each request's own search, not encoded after the pick
    reg [7:0] phy_onehot;
    reg [2:0] phy_index;
    reg [2:0] pick_index;
    reg [7:0] rr_mask_next;
    integer   o;

    always @* begin
        phy_onehot   = 8'd0;
        phy_index    = 3'd0;
        pick_index   = 3'd0;
        rr_mask_next = 8'd0;
        for (o = 0; o < 8; o = o + 1) begin
            phy_onehot      = phy_onehot | (request_phy[o*8 +: 8] & {8{pick_onehot[o]}});
            phy_index       = phy_index | (request_phy_index[o*3 +: 3] & {3{pick_onehot[o]}});
            pick_index      = pick_index | (o[2:0] & {3{pick_onehot[o]}});
            rr_mask_next[o] = |(pick_onehot & ((8'd1 << o) - 8'd1));
        end
    end

    wire phy_any = |phy_onehot;

    // -----------------------------------------------------------------------
    // Entry and drain
    // -----------------------------------------------------------------------

    wire [7:0] free_onehot;
    wire       free_any;

    ite_first_set #(
        .WIDTH       (8),
        .INDEX_WIDTH (3)
    ) u_free (
        .vector (~req_valid),
        .onehot (free_onehot),
        .index  (),
        .any    (free_any)
    );

    // Room for one more behind a push in this cycle. Both counts are registered from the
    // requests held after last cycle's push, before that cycle's grants cleared any, so room
    // may show a cycle late but never early.
    reg room_one;
    reg room_two;

    assign room = push_valid ? room_two : room_one;

    wire [7:0] no_path;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_no_path
            assign no_path[i] = req_valid[i] & (req_eligible[i*8 +: 8] == 8'd0);
        end
    endgenerate

    // A phy enable can return between the drain choice and its take, so the choice is
    // registered together with the path check of the eligibility that the next cycle holds
    reg        drain_pick_valid;
    reg  [2:0] drain_pick_index;
    wire [7:0] drain_pick_onehot = {7'd0, 1'b1} << drain_pick_index;

    assign drain_valid = drain_pick_valid;
    assign drain_io    = req_io[drain_pick_index*115 +: 115];

    wire       drain_load  = drain_valid & drain_ready;
    wire [7:0] drain_clear = drain_pick_onehot & {8{drain_load}};

    // The next choice is searched with and without the request on offer, and
    // drain_ready, which comes from the completion unit late in the cycle, selects
    // between the two results. Without an offer both searches are the same.
    wire [7:0] kept_onehot;
    wire [2:0] kept_index;
    wire       kept_any;
    wire [7:0] moved_onehot;
    wire [2:0] moved_index;
    wire       moved_any;

    ite_first_set #(
        .WIDTH       (8),
        .INDEX_WIDTH (3)
    ) u_drain_kept (
        .vector (no_path),
        .onehot (kept_onehot),
        .index  (kept_index),
        .any    (kept_any)
    );

    ite_first_set #(
        .WIDTH       (8),
        .INDEX_WIDTH (3)
    ) u_drain_moved (
        .vector (no_path & ~(drain_pick_onehot & {8{drain_valid}})),
        .onehot (moved_onehot),
        .index  (moved_index),
        .any    (moved_any)
    );

    wire [7:0] grant_clear = pick_onehot & {8{pick_any}};
    wire [7:0] push_set    = free_onehot & {8{push_valid}};

    wire [7:0] held_next     = req_valid | push_set;
    wire [7:0] open_next     = ~held_next;
    wire [7:0] open_lowest   = open_next & (~open_next + 8'd1);
    wire       room_one_next = |open_next;
    wire       room_two_next = |(open_next & ~open_lowest);

    // -----------------------------------------------------------------------
    // Control registers
    // -----------------------------------------------------------------------

    reg [63:0] eligible_next;
    reg [63:0] wide_next;
    reg [63:0] hint_next;
    reg [63:0] last_target_next;
    reg [7:0]  path_lost_next;
    integer n;
    integer p;

    always @* begin
        wide_next        = req_wide;
        last_target_next = last_target;
        for (n = 0; n < 8; n = n + 1) begin
            if (push_set[n]) begin
                wide_next[n*8 +: 8] = push_wide;
            end
            eligible_next[n*8 +: 8] = eligible(wide_next[n*8 +: 8],
                                               push_set[n] ? push_io[114] : req_io[n*115+114],
                                               phy_enable);
            path_lost_next[n]       = ((wide_next[n*8 +: 8] & phy_enable) == 8'd0);
            // A pushed slot's hint compares the new request's target, as its
            // eligibility does; the old payload may never have been written
            for (p = 0; p < 8; p = p + 1) begin
                hint_next[n*8+p] = last_valid[p] &
                                   (last_target[p*8 +: 8] == (push_set[n] ? push_io[96 +: 8] : req_io[n*115+96 +: 8]));
            end
        end
        // Open connections are learnt from the grant registers, a cycle after the grant
        for (p = 0; p < 8; p = p + 1) begin
            if (grant_valid && grant_phy == p) begin
                last_target_next[p*8 +: 8] = grant_io[103:96];
            end
        end
    end

    // Drain choice of the next cycle, with the path check of the eligibility it holds
    wire       kept_lost             = kept_any & |(kept_onehot & path_lost_next);
    wire       moved_lost            = moved_any & |(moved_onehot & path_lost_next);
    wire       drain_pick_valid_next = drain_ready ? moved_lost : kept_lost;
    wire [2:0] drain_pick_index_next = drain_ready ? moved_index : kept_index;

    wire [7:0] grant_phy_onehot = {7'd0, grant_valid} << grant_phy;

    // A close event ends the inbound connection if one is open, else ours, since the
    // two never overlap on a phy. A grant counts as ours from the grant registers on,
    // and an isolated slice has no connection of ours.
    reg  [7:0] inbound_start;
    reg  [7:0] open_start;
    reg  [7:0] closed;
    reg  [7:0] refused;

    wire [7:0] inbound_next    = inbound_start | (inbound & ~closed);
    wire [7:0] connected_next  = (grant_phy_onehot | open_start | (connected & ~refused & ~(closed & ~inbound)))
                               & {~{4{isolate}}, 4'hf};
    wire [3:0] granted_local   = {3'd0, grant_phy[0]} << grant_slice;
    wire [3:0] granted_slice   = 4'd1 << grant_slice;
    wire [3:0] local_last_next = grant_valid ? ((local_last & ~granted_slice) | granted_local) : local_last;

    reg [15:0] credit_next;
    reg [3:0]  slice_ready_next;
    integer c;

    always @* begin
        for (c = 0; c < 4; c = c + 1) begin
            credit_next[c*4 +: 4] = credit[c*4 +: 4]
                                  - {3'd0, grant_valid & (grant_slice == c[1:0])}
                                  + {2'd0, credit_in[c*2 +: 2]};
            if ((credit_reset || isolate) && c >= 2) begin
                credit_next[c*4 +: 4] = 4'd0;
            end
            slice_ready_next[c] = (credit_next[c*4 +: 4] != 4'd0) & ~hold & ~(isolate & (c >= 2));
        end
    end

    wire [3:0] slice_open_next    = slice_ready_next & tag_any_next & ~lane_busy_next;
    wire [3:0] slice_granted_next = {|phy_onehot[7:6], |phy_onehot[5:4], |phy_onehot[3:2], |phy_onehot[1:0]};

    localparam CTRL = 8 + 64 + 64 + 64 + 8 + 64 + 8 + 3 + 16 + 8 + 1 + 3 + 4 + 8 + 8 + 4 + 2 + 52;

    wire [CTRL-1:0] ctrl_chain = {req_valid, req_wide, req_eligible, hint, last_valid, last_target,
                                  rr_mask, grant_index, credit, credit_in, grant_valid, grant_phy,
                                  grant_slices, phy_open, phy_granted, drain_pick_valid, drain_pick_index,
                                  room_one, room_two, inbound_start, open_start, closed, refused,
                                  inbound, connected, local_last};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_valid     <= 8'd0;
            req_wide      <= 64'd0;
            req_eligible  <= 64'd0;
            hint          <= 64'd0;
            last_valid    <= 8'd0;
            last_target   <= 64'd0;
            rr_mask       <= 8'd0;
            grant_index   <= 3'd0;
            credit        <= 16'd0;
            credit_in     <= 8'd0;
            grant_valid   <= 1'b0;
            grant_phy     <= 3'd0;
            grant_slices  <= 4'd0;
            phy_open      <= 8'd0;
            phy_granted   <= 8'd0;
            drain_pick_valid <= 1'b0;
            drain_pick_index <= 3'd0;
            inbound_start <= 8'd0;
            open_start    <= 8'd0;
            closed        <= 8'd0;
            refused       <= 8'd0;
            inbound       <= 8'd0;
            connected     <= 8'd0;
            local_last    <= 4'd0;
        end else if (scan_en) begin
            {req_valid, req_wide, req_eligible, hint, last_valid, last_target,
             rr_mask, grant_index, credit, credit_in, grant_valid, grant_phy,
             grant_slices, phy_open, phy_granted, drain_pick_valid, drain_pick_index} <= ctrl_chain[CTRL-2:53];
            {inbound_start, open_start, closed, refused,
             inbound, connected, local_last} <= {ctrl_chain[50:0], scan_in};
        end else begin
            req_valid     <= (req_valid & ~grant_clear & ~drain_clear) | push_set;
            req_wide      <= wide_next;
            req_eligible  <= eligible_next;
            hint          <= hint_next;
            last_target   <= last_target_next;
            credit        <= credit_next;
            credit_in     <= ret_credit;
            grant_valid   <= pick_any;
            last_valid    <= last_valid | grant_phy_onehot;
            phy_open      <= {{2{slice_open_next[3]}}, {2{slice_open_next[2]}},
                              {2{slice_open_next[1]}}, {2{slice_open_next[0]}}};
            phy_granted   <= {{2{slice_granted_next[3]}}, {2{slice_granted_next[2]}},
                              {2{slice_granted_next[1]}}, {2{slice_granted_next[0]}}};
            // A copy of the granted slice for the allocator, kept off the grant's own path
            grant_slices  <= slice_granted_next;
            drain_pick_valid <= drain_pick_valid_next;
            drain_pick_index <= drain_pick_index_next;
            inbound_start <= link_inbound;
            open_start    <= link_open;
            closed        <= link_closed;
            refused       <= link_refused;
            inbound       <= inbound_next;
            connected     <= connected_next;
            local_last    <= local_last_next;
            if (pick_any) begin
                rr_mask     <= rr_mask_next;
                grant_index <= pick_index;
                grant_phy   <= phy_index;
            end
        end
    end

    // The room flags reach the attribute SRAM's port registers through dispatch, so
    // they take the clocked core reset
    always @(posedge clk or negedge test_rst_n) begin
        if (!test_rst_n) begin
            room_one <= 1'b1;
            room_two <= 1'b1;
        end else if (!edge_rst_n) begin
            room_one <= 1'b1;
            room_two <= 1'b1;
        end else if (scan_en) begin
            {room_one, room_two} <= {room_two, inbound_start[7]};
        end else begin
            room_one <= room_one_next;
            room_two <= room_two_next;
        end
    end

    // -----------------------------------------------------------------------
    // Payload banks
    // -----------------------------------------------------------------------

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_payload
            wire        payload_clk;
            wire        payload_scan_in;
            reg [114:0] payload;

            if (i == 0) begin : g_first
                assign payload_scan_in = ctrl_chain[CTRL-1];
            end else begin : g_next
                assign payload_scan_in = req_io[i*115-1];
            end

            ite_clock_gate u_payload_gate (
                .clk       (clk),
                .enable    (push_set[i]),
                .scan_en   (scan_en),
                .gated_clk (payload_clk)
            );

            always @(posedge payload_clk) begin
                if (scan_en) begin
                    payload <= {payload[113:0], payload_scan_in};
                end else begin
                    payload <= push_io;
                end
            end

            assign req_io[i*115 +: 115] = payload;
        end
    endgenerate

    assign scan_out = req_io[919];

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    // Scan-loaded state breaks these invariants, so they hold outside test mode only.
    // They are judged out of reset, and only once a reset has been seen at a clock
    // edge, because in gate-level simulation every register starts from a random
    // value, the reset synchronizer's too.
`ifndef SYNTHESIS
    reg reset_seen   = 1'b0;
    reg isolate_last = 1'b0;
    reg isolate_rose = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
        isolate_last <= isolate;
        isolate_rose <= isolate & ~isolate_last;
        if (reset_seen && rst_n && !scan_en && !test_mode) begin
            // The grant goes to a valid request on an eligible phy with credit and a free tag
            assert (!pick_any || (req_valid[pick_index] && req_eligible[pick_index*8 + phy_index]
                                  && phy_ok[phy_index]));
            assert (!pick_any || (phy_any && (phy_onehot & (phy_onehot - 8'd1)) == 8'd0));
            // Credits never underflow. The one grant without a credit is to slice 2 or 3 and
            // was picked in the cycle in which isolate rose: that pick used phy_open of the
            // cycle before, and isolate cleared the count and holds it at zero.
            assert (!grant_valid || credit[grant_slice*4 +: 4] != 4'd0 || (grant_slice[1] && isolate_rose && isolate));
            // The phys of a slice hold equal copies, and the granted copies equal the allocator's
            assert ((phy_open[7:1] & 7'h55) == (phy_open[6:0] & 7'h55));
            assert ((phy_granted[7:1] & 7'h55) == (phy_granted[6:0] & 7'h55));
            assert ({phy_granted[6], phy_granted[4], phy_granted[2], phy_granted[0]} == grant_slices);
            assert (!push_valid || free_any);
            // A phy with an inbound connection is taken only when no eligible phy is free of one
            assert (!pick_any || !inbound[phy_index] || !has_free[pick_index]);
        end
    end
`endif

endmodule
