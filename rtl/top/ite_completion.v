// ---------------------------------------------------------------------------
// ite_completion.v : completions, retries, isolation abort and quarantine
// ---------------------------------------------------------------------------

module ite_completion (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         edge_rst_n,
    input  wire         test_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         scan_in,
    output wire         scan_out,

    input  wire [3:0]   cfg_retry_limit,
    input  wire         isolate,
    input  wire         quarantine_release,
    input  wire         hold,

    // Records and answers from the response matcher
    input  wire [3:0]   rec_arriving,
    input  wire [3:0]   rec_push,
    input  wire [87:0]  rec_entry,
    input  wire [3:0]   halt_push,
    input  wire [31:0]  halt_target,
    input  wire [7:0]   error_status,
    output wire [7:0]   error_target,
    output wire         error_pending,
    input  wire [255:0] owed_good_set,
    input  wire [255:0] owed_fail_set,

    // Completions without an initiator tag
    input  wire         dsp_valid,
    input  wire [114:0] dsp_io,
    input  wire [3:0]   dsp_code,
    output wire         dsp_ready,
    input  wire         drain_valid,
    input  wire [114:0] drain_io,
    output wire         drain_ready,

    // Host completion FIFO
    input  wire         cpl_room,
    output wire         cpl_push,
    output wire [63:0]  cpl_data,

    // Re-dispatch
    input  wire         retry_busy,
    output wire         retry_push,
    output wire [114:0] retry_io,

    // Request-sender lanes waiting for a pending ITT
    input  wire [3:0]   lane_wait,
    input  wire [31:0]  lane_itt,
    input  wire         request_wait,

    // Pending-free table
    input  wire [3:0]   pf_level,
    output wire         pf_push,
    output wire [7:0]   pf_target,
    output wire [31:0]  pf_mask,
    output wire         pf_halt,

    // Context reads
    output reg          ctx_read_request,
    output reg  [7:0]   ctx_read_itt,
    input  wire         ctx_read_ack,
    input  wire [63:0]  ctx_a_rdata,
    input  wire [63:0]  ctx_b_rdata,

    // Tag state
    input  wire [127:0] free_mask_sw,
    input  wire [255:0] quarantine_mask,
    input  wire [255:0] pending_mask,
    input  wire [127:0] awaiting_sw,
    input  wire [127:0] record_free_sw,
    input  wire         lanes_sw_idle,

    // Tag updates
    output wire [255:0] free_set,
    output wire [3:0]   free_any,
    output wire [255:0] quar_set,
    output wire [255:0] pending_set,
    output wire         quar_clear_valid,
    output wire [7:0]   quar_clear_itt,
    output wire         pending_clear_valid,
    output wire [7:0]   pending_clear_itt,
    output wire         abort_clear,

    // Retire of the per-tag state in the owning slice
    output reg  [3:0]   req_retire_valid,
    output reg  [23:0]  req_retire_slot,

    output reg          rec_fifo_high,
    output reg  [3:0]   lane_high,
    output reg          stat_abort_seen,
    output reg          stat_quarantine
);

    localparam KIND_SSP     = 3'd0;
    localparam KIND_FAILURE = 3'd1;
    localparam KIND_GOOD    = 3'd2;
    localparam KIND_ERROR   = 3'd3;
    localparam KIND_ABORT   = 3'd4;
    localparam KIND_RELEASE = 3'd5;
    localparam KIND_HALT    = 3'd6;
    localparam KIND_RETRY   = 3'd7;

    // Item fields are kind 29:27, tag or target 26:19, status 18:11, sense held 10,
    // sense entry 9:7, lane 6:5, quarantined 4, context read 3, may retry 2, pending
    // cleared late 1 and response failed 0
    localparam ITEM = 30;

    reg [ITEM-1:0] rq_item;
    reg            rq_valid;
    reg [ITEM-1:0] p1_item;
    reg            p1_valid;
    reg [ITEM-1:0] p2_item;
    reg            p2_valid;
    reg [ITEM-1:0] p3_item;
    reg            p3_valid;

    // RELEASE items in rq, p1, p2 and p3, kept beside the stages so that the abort's
    // in-flight check reads four flags and not the loaded stage valids
    reg [3:0]      release_stage;

    reg [50:0]  ctx_a_q;
    reg [63:0]  ctx_b_q;

    reg [255:0] owed;
    reg [127:0] owed_abort;
    reg [15:0]  group_first;
    reg [3:0]   group_pick;
    reg         group_pick_valid;
    reg [15:0]  word_owed;
    reg [15:0]  word_abort;
    reg [15:0]  word_quar;
    reg [15:0]  word_release;
    reg [15:0]  word_parked;
    reg         taken_valid;
    reg [7:0]   taken_itt;
    reg         taken_release;
    reg [15:0]  word_skip;
    reg         cand_valid;
    reg [7:0]   cand_itt;
    reg [2:0]   cand_kind;
    reg         cand_quar;
    reg         cand_wanted;
    reg [255:0] release_set;
    reg         isolate_q;
    reg         abort_wait;
    reg [255:0] parked;
    reg         parked_any;
    reg [31:0]  entry_valid;
    reg [1:0]   lane_pointer;
    reg [11:0]  fifo_write_ptr;
    reg [31:0]  fifo_read_sel;
    reg [15:0]  fifo_count;
    reg         retry_held;
    reg         pf_push_q;
    reg [7:0]   abort_seen_group;
    reg [15:0]  release_group;
    reg [3:0]   lane_wait_q;
    reg [3:0]   wanted_excluded;
    reg [3:0]   lane_owed;
    reg [3:0]   lane_parked;

    wire [735:0] fifo_data;

    // -----------------------------------------------------------------------
    // Record FIFOs, one per lane
    // -----------------------------------------------------------------------

    wire [87:0] fifo_head;
    wire [3:0]  fifo_nonempty;
    wire [3:0]  head_live;
    wire [3:0]  head_halt;
    wire [3:0]  head_retryable;
    wire [31:0] halt_entry;
    wire [3:0]  lane_halt;
    wire [31:0] lane_halt_target;

    // A halt takes an entry of its lane's FIFO, marked by both kind bits, so that the
    // lane level counts halts as it counts records. Halts are taken from any entry ahead
    // of the records, and the entry then stays as a gap until it reaches the head.
    wire [3:0] lane_push = rec_push | halt_push;

    genvar l;
    genvar e;

    generate
        for (l = 0; l < 4; l = l + 1) begin : g_fifo
            wire [183:0] lane_data = fifo_data[l*184 +: 184];
            wire [7:0]   read_sel  = fifo_read_sel[l*8 +: 8];
            wire [7:0]   live      = entry_valid[l*8 +: 8];
            reg  [22:0]  head;
            reg  [7:0]   halt_here;
            integer      slot;

            // The read pointer is one-hot, so the head is an AND-OR of the entries
            always @* begin
                head = 23'd0;
                for (slot = 0; slot < 8; slot = slot + 1) begin
                    head            = head | (lane_data[slot*23 +: 23] & {23{read_sel[slot]}});
                    halt_here[slot] = live[slot] & lane_data[slot*23+21] & lane_data[slot*23+20];
                end
            end

            assign fifo_head[l*22 +: 22] = head[21:0];
            assign fifo_nonempty[l]      = (fifo_count[l*4 +: 4] != 4'd0);
            assign head_live[l]          = |(live & read_sel);
            assign head_halt[l]          = head[21] & head[20];
            assign head_retryable[l]     = head[22];

            // First halt of the lane
            wire [7:0] halt_onehot_lane;

            ite_first_set #(
                .WIDTH       (8),
                .INDEX_WIDTH (3)
            ) u_halt_entry (
                .vector (halt_here),
                .onehot (halt_onehot_lane),
                .index  (),
                .any    (lane_halt[l])
            );

            reg [7:0] target;
            integer   t;

            always @* begin
                target = 8'd0;
                for (t = 0; t < 8; t = t + 1) begin
                    target = target | (lane_data[t*23+12 +: 8] & {8{halt_onehot_lane[t]}});
                end
            end

            assign halt_entry[l*8 +: 8]       = halt_onehot_lane;
            assign lane_halt_target[l*8 +: 8] = target;

            // Delivery failures with reason 2 to 4, and BUSY or TASK SET FULL, may be retried
            // decided as the record is written, to keep the compare off the read path
            wire [21:0] written   = halt_push[l] ? {2'b11, halt_target[l*8 +: 8], 12'd0} : rec_entry[l*22 +: 22];
            wire        retryable = written[20] ? ((written[11:4] >= 8'd2) & (written[11:4] <= 8'd4))
                                                : ((written[11:4] == 8'h08) | (written[11:4] == 8'h28));

            for (e = 0; e < 8; e = e + 1) begin : g_entry
                wire       entry_clk;
                wire       entry_scan_in;
                reg [22:0] entry;

                if (l == 0 && e == 0) begin : g_first
                    assign entry_scan_in = scan_in;
                end else begin : g_next
                    assign entry_scan_in = fifo_data[(l*8+e)*23-1];
                end

                ite_clock_gate u_entry_gate (
                    .clk       (clk),
                    .enable    (lane_push[l] & (fifo_write_ptr[l*3 +: 3] == e)),
                    .scan_en   (scan_en),
                    .gated_clk (entry_clk)
                );

                always @(posedge entry_clk) begin
                    if (scan_en) begin
                        entry <= {entry[21:0], entry_scan_in};
                    end else begin
                        entry <= {retryable, written};
                    end
                end

                assign fifo_data[(l*8+e)*23 +: 23] = entry;
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Item selection
    // -----------------------------------------------------------------------

    wire rq_move  = rq_valid & (~rq_item[3] | ctx_read_ack);
    wire rq_free  = ~rq_valid | rq_move;
    // Frees that may still need a pending-free entry in the next cycle. They are the entries
    // in use now (pf_level counts a free in the table's entry register), a free push and a
    // take in this cycle, one from each of rq, p1 and p2, and a take and a direct completion
    // in the next cycle. p3's item leaves as this cycle's push. All of them fit in the 8
    // entries, so no free is dropped. The room is registered from this bound, which keeps
    // the adder off the takes here and in dispatch.
    wire [3:0] pf_coming_next = pf_level + {3'd0, rq_valid} + {3'd0, p1_valid} + {3'd0, p2_valid} + 4'd2;
    reg        pf_room;

    wire can_take = rq_free & ~hold & cpl_room & pf_room;

    // Dispatch's retry register is read a cycle late through retry_held, which a push
    // here also sets, so it is high whenever that register is. A retry is therefore passed
    // one cycle after dispatch takes the previous one, and the long wire from dispatch
    // ends at a register.
    wire retry_inflight = (rq_valid & rq_item[2]) | (p1_valid & p1_item[2])
                        | (p2_valid & p2_item[2]) | (p3_valid & p3_item[2]);
    wire retry_free     = ~retry_held & ~retry_inflight;

    // Retries waiting at their ITTs that no request waits for are passed only while no
    // request waits, so that every request register freed by a grant onto a pending ITT
    // is left for the retry that the granted request may wait for
    wire parked_free = retry_free & ~request_wait;

    // Halts, the lowest lane first
    wire [3:0] halt_onehot;
    wire [1:0] halt_lane;
    wire       halt_any;

    ite_first_set #(
        .WIDTH       (4),
        .INDEX_WIDTH (2)
    ) u_halt (
        .vector (lane_halt),
        .onehot (halt_onehot),
        .index  (halt_lane),
        .any    (halt_any)
    );

    reg [7:0] halt_pick_target;
    integer   ht;

    always @* begin
        halt_pick_target = 8'd0;
        for (ht = 0; ht < 4; ht = ht + 1) begin
            halt_pick_target = halt_pick_target | (lane_halt_target[ht*8 +: 8] & {8{halt_onehot[ht]}});
        end
    end

    // Record lanes in turn from the pointer. A lane is picked one-hot when it is eligible and
    // no eligible lane lies between the pointer and it, so the head is an AND-OR of the lanes
    // and no index is added to the pointer on the way to it.
    // A record never waits for the retry path: its retry waits at its ITT when dispatch is
    // busy. Halts and the gaps that they leave are not records.
    wire [3:0] lane_eligible = fifo_nonempty & head_live & ~head_halt;

    reg [15:0] lane_ahead;
    reg [3:0]  lane_onehot;
    integer    la;
    integer    lb;

    always @* begin
        for (la = 0; la < 4; la = la + 1) begin
            for (lb = 0; lb < 4; lb = lb + 1) begin
                lane_ahead[la*4+lb] = ((lb[1:0] - lane_pointer) < (la[1:0] - lane_pointer));
            end
            lane_onehot[la] = lane_eligible[la] & ~|(lane_eligible & lane_ahead[la*4 +: 4]);
        end
    end

    wire       lane_any       = |lane_eligible;
    wire [1:0] lane_pick      = {lane_onehot[3] | lane_onehot[2], lane_onehot[3] | lane_onehot[1]};
    wire       lane_retryable = |(head_retryable & lane_onehot);

    reg [21:0] lane_head;
    integer    lh;

    always @* begin
        lane_head = 22'd0;
        for (lh = 0; lh < 4; lh = lh + 1) begin
            lane_head = lane_head | (fifo_head[lh*22 +: 22] & {22{lane_onehot[lh]}});
        end
    end

    // An owed tag in quarantine failed by an NCQ error unless the abort owes it
    wire [255:0] owed_abort_all     = {owed_abort, 128'd0};
    // Releases pause while an abort waits, since a tag in release is neither free nor
    // quarantined. The pause is applied to the group summaries and the registered words,
    // which keeps abort_wait off the 256-bit masks.
    wire [255:0] release_candidates = quarantine_mask & release_set & ~owed & ~owed_abort_all & ~pending_mask;
    wire [255:0] owed_due           = owed | owed_abort_all;

    // Owed tags are found in two register stages. The first registers, as one-hot, the lowest
    // group of 16 that the summary shows, and then that group's words, and the second searches
    // the registered words. The group is picked ahead of its register, so the pick and the
    // 16-way word select behind it fall in different cycles. A tag taken in the last two
    // cycles may still show in the words, since its owed or quarantine bit clears one cycle
    // after the take, so those tags and the one in the candidate register are left out
    // through a skip mask registered with the words.

    // A group whose registered words hold no more than the tag found in them is left out of
    // the summaries, since the tags taken from it clear two cycles after their take. The
    // search then moves on to the next group. A tag found and not taken in this cycle is
    // seen again once the words hold another group.
    wire [15:0] words_group;
    wire        words_spent;

    // The groups with release candidates are registered, so that the allocator's masks end
    // at registers. The words are read from the live candidates, so a group seen a cycle
    // late costs at most one search cycle.
    reg [15:0] release_group_next;
    reg [15:0] group_any_next;
    integer    g;

    always @* begin
        for (g = 0; g < 16; g = g + 1) begin
            release_group_next[g] = |release_candidates[g*16 +: 16];
            group_any_next[g] = (|owed_due[g*16 +: 16]) | (release_group[g] & ~abort_wait)
                              | ((|parked[g*16 +: 16]) & parked_free);
        end
    end

    wire [15:0] group_onehot;
    wire [3:0]  group_next;
    wire        group_found_next;

    // The group search runs twice, with the registered words' group and without it, and
    // words_spent picks one of the results. It is the first-set search of
    // group_any_next & ~(words_spent & words_group), but the bit search behind
    // words_spent meets only the final select and not a second search.
    wire [15:0] group_first_kept;
    wire [15:0] group_first_spent;
    wire [15:0] group_first_next = words_spent ? group_first_spent : group_first_kept;

    ite_first_set #(
        .WIDTH       (16),
        .INDEX_WIDTH (4)
    ) u_group (
        .vector (group_any_next),
        .onehot (group_first_kept),
        .index  (),
        .any    ()
    );

    ite_first_set #(
        .WIDTH       (16),
        .INDEX_WIDTH (4)
    ) u_group_spent (
        .vector (group_any_next & ~words_group),
        .onehot (group_first_spent),
        .index  (),
        .any    ()
    );

    // Index of the registered group
    assign group_onehot     = group_first;
    assign group_next       = {|(group_first & 16'hff00), |(group_first & 16'hf0f0),
                               |(group_first & 16'hcccc), |(group_first & 16'haaaa)};
    assign group_found_next = |group_first;

    reg [15:0] owed_word_next;
    reg [15:0] abort_word_next;
    reg [15:0] quar_word_next;
    reg [15:0] release_word_next;
    reg [15:0] parked_word_next;
    integer    u;

    always @* begin
        owed_word_next    = 16'd0;
        abort_word_next   = 16'd0;
        quar_word_next    = 16'd0;
        release_word_next = 16'd0;
        parked_word_next  = 16'd0;
        for (u = 0; u < 16; u = u + 1) begin
            owed_word_next    = owed_word_next | (owed[u*16 +: 16] & {16{group_onehot[u]}});
            abort_word_next   = abort_word_next | (owed_abort_all[u*16 +: 16] & {16{group_onehot[u]}});
            quar_word_next    = quar_word_next | (quarantine_mask[u*16 +: 16] & {16{group_onehot[u]}});
            release_word_next = release_word_next | (release_candidates[u*16 +: 16] & {16{group_onehot[u]}});
            parked_word_next  = parked_word_next | (parked[u*16 +: 16] & {16{group_onehot[u]}});
        end
    end

    wire [3:0] group_index = group_pick;
    wire       group_found = group_pick_valid;

    wire [15:0] group_bits = (word_owed | word_abort | word_release | word_parked) & ~word_skip;

    wire [15:0] bit_onehot;
    wire [3:0]  bit_index;
    wire        bit_found;

    ite_first_set #(
        .WIDTH       (16),
        .INDEX_WIDTH (4)
    ) u_bit (
        .vector (group_bits),
        .onehot (bit_onehot),
        .index  (bit_index),
        .any    (bit_found)
    );

    assign words_spent = group_found & ~|(group_bits & ~bit_onehot);

    ite_decoder #(
        .INDEX_WIDTH (4)
    ) u_words_group (
        .enable (1'b1),
        .index  (group_index),
        .onehot (words_group)
    );

    wire [7:0] owed_itt   = {group_index, bit_index};
    wire       owed_found = group_found & bit_found;
    wire       is_owed    = |(word_owed & bit_onehot);
    wire       is_abort   = |(word_abort & bit_onehot);
    wire       is_quar    = |(word_quar & bit_onehot);
    wire       is_parked  = |(word_parked & bit_onehot);

    wire [2:0] owed_kind = is_abort ? KIND_ABORT
                         : (is_owed ? (is_quar ? KIND_ERROR : KIND_GOOD) : (is_parked ? KIND_RETRY : KIND_RELEASE));

    // An ITT that a request-sender lane waits for is taken ahead of the search, so that
    // the new request's context write follows the grant by the read alone. Its kind is
    // looked up in the masks, which the search's registers would give a few cycles later.
    // Lanes whose ITT is the candidate or is read in rq or p1 are left out, since its bits
    // clear two cycles after the take and its pending bit may clear as late as p3. A
    // waiting lane's ITT is never quarantined, because a quarantined tag is not free, and
    // one freed by an isolation abort is left to the search. The lanes left out are found
    // a cycle ahead, so that the long wires from the request sender end at registers. A
    // lane's ITT holds while it waits, and a lane counts from its second cycle of waiting.
    reg [3:0] wanted_lanes;
    integer   wl;

    always @* begin
        for (wl = 0; wl < 4; wl = wl + 1) begin
            wanted_lanes[wl] = lane_wait[wl] & lane_wait_q[wl] & ~wanted_excluded[wl];
        end
    end

    wire [3:0] wanted_onehot;
    wire       wanted_any;

    ite_first_set #(
        .WIDTH       (4),
        .INDEX_WIDTH (2)
    ) u_wanted (
        .vector (wanted_lanes),
        .onehot (wanted_onehot),
        .index  (),
        .any    (wanted_any)
    );

    reg [7:0] wanted_itt;
    integer   wi;

    always @* begin
        wanted_itt = 8'd0;
        for (wi = 0; wi < 4; wi = wi + 1) begin
            wanted_itt = wanted_itt | (lane_itt[wi*8 +: 8] & {8{wanted_onehot[wi]}});
        end
    end

    // Each lane's ITT is looked up in the masks a cycle ahead. A tag owed or parked in
    // that cycle is seen one cycle later, and one cleared then is in rq or p1 and left out.
    reg [3:0] lane_owed_next;
    reg [3:0] lane_parked_next;
    integer   lo;

    always @* begin
        for (lo = 0; lo < 4; lo = lo + 1) begin
            lane_owed_next[lo]   = owed[lane_itt[lo*8 +: 8]];
            lane_parked_next[lo] = parked[lane_itt[lo*8 +: 8]];
        end
    end

    wire       wanted_owed   = |(lane_owed & wanted_onehot);
    wire       wanted_parked = |(lane_parked & wanted_onehot);
    wire [2:0] wanted_kind   = wanted_owed ? KIND_GOOD : KIND_RETRY;
    wire       wanted_load   = wanted_any & (wanted_owed | (wanted_parked & retry_free));

    // Priority: halts, records, owed tags. A candidate that cannot be taken is replaced,
    // and its tag stays in its mask for a later search.
    wire cand_ready  = cand_valid & ~((cand_kind == KIND_RELEASE) & abort_wait)
                     & ~((cand_kind == KIND_RETRY) & ~(retry_free & (cand_wanted | ~request_wait)));
    // A halt owes no completion, so host back-pressure does not hold it
    wire take_halt   = rq_free & ~hold & pf_room & halt_any;
    wire take_record = can_take & ~halt_any & lane_any;
    wire take_owed   = can_take & ~halt_any & ~lane_any & cand_ready;
    wire take_any    = take_halt | take_record | take_owed;
    wire cand_load   = ~cand_ready | take_owed;

    // Skip mask for the next cycle's words: the tag loaded into the candidate register, the
    // present candidate (taken now or kept) and the tag taken last cycle
    wire [15:0] skip_search = bit_onehot & {16{cand_load & ~wanted_load & owed_found & (group_index == group_next)}};
    wire [15:0] skip_wanted = {15'd0, cand_load & wanted_load & (wanted_itt[7:4] == group_next)} << wanted_itt[3:0];
    wire [15:0] skip_loaded = skip_search | skip_wanted;
    wire [15:0] skip_cand   = {15'd0, cand_valid & (cand_itt[7:4] == group_next)} << cand_itt[3:0];
    wire [15:0] skip_taken  = {15'd0, taken_valid & (taken_itt[7:4] == group_next)} << taken_itt[3:0];
    wire [15:0] skip_next   = skip_loaded | skip_cand | skip_taken;

    // Lanes left out in the next cycle: those whose ITT is the next candidate, or the item
    // that rq or p1 will hold. An item in rq now is in rq or p1 then. The compares are made
    // before the selects, so the late take and load signals only pick among their results.
    reg [3:0] wanted_excluded_next;
    integer   wx;
    integer   wy;

    always @* begin : p_wanted_excluded
        reg [3:0] same_itt;
        reg [3:0] head_match;

        for (wx = 0; wx < 4; wx = wx + 1) begin
            for (wy = 0; wy < 4; wy = wy + 1) begin
                same_itt[wy]   = (lane_itt[wy*8 +: 8] == lane_itt[wx*8 +: 8]);
                head_match[wy] = (fifo_head[wy*22+12 +: 8] == lane_itt[wx*8 +: 8]);
            end
            wanted_excluded_next[wx] = (cand_valid & (lane_itt[wx*8 +: 8] == cand_itt) & (~cand_load | take_owed))
                                     | (cand_load & wanted_load & |(wanted_onehot & same_itt))
                                     | (cand_load & ~wanted_load & owed_found & (lane_itt[wx*8+4 +: 4] == group_index)
                                        & bit_onehot[lane_itt[wx*8 +: 4]])
                                     | (rq_valid & rq_item[3] & (lane_itt[wx*8 +: 8] == rq_item[26:19]))
                                     | (take_record & |(lane_onehot & head_match));
        end
    end

    reg [ITEM-1:0] new_item;

    always @* begin
        if (halt_any) begin
            new_item = {KIND_HALT, halt_pick_target, 8'd0, 1'b0, 3'd0, halt_lane, 1'b0,
                        1'b0, 1'b0, 2'd0};
        end else if (lane_any) begin
            new_item = {lane_head[20] ? KIND_FAILURE : KIND_SSP, lane_head[19:12], lane_head[11:4],
                        lane_head[3], lane_head[2:0], lane_pick, 1'b0, 1'b1, lane_retryable, 1'b0,
                        lane_head[21]};
        end else begin
            new_item = {cand_kind, cand_itt, 8'd0, 1'b0, 3'd0, 2'd0, cand_quar, 1'b1,
                        cand_kind == KIND_RETRY, 2'd0};
        end
    end

    // A halt leaves a gap in its lane, and a gap at the head is dropped
    wire [3:0]   halt_clear   = halt_onehot & {4{take_halt}};
    wire [3:0]   gap_pop      = fifo_nonempty & ~head_live;
    wire [3:0]   fifo_pop     = (lane_onehot & {4{take_record}}) | gap_pop;
    wire [255:0] owed_clear;

    ite_decoder #(
        .INDEX_WIDTH (8)
    ) u_owed_clear (
        .enable (taken_valid),
        .index  (taken_itt),
        .onehot (owed_clear)
    );

    // The retire goes out before the tag's pending bit clears, so ahead of any new request on it
    wire       retire_now  = take_record & ~lane_head[20];
    wire [3:0] retire_next;

    // Decoded by comparison, so that an unwritten FIFO entry gives no unknown retire after reset
    genvar q;

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_retire
            assign retire_next[q] = retire_now & (lane_head[19:18] == q);
        end
    endgenerate

    // A slot follows the head record of its slice whether or not the record is taken,
    // which keeps the take off the slot registers. A slice reads the slot only with its
    // valid.
    reg [23:0] retire_slot_next;
    integer    r;

    always @* begin
        for (r = 0; r < 4; r = r + 1) begin
            retire_slot_next[r*6 +: 6] = (lane_head[19:18] == r) ? lane_head[17:12] : req_retire_slot[r*6 +: 6];
        end
    end

    assign quar_clear_valid = taken_valid & taken_release;
    assign quar_clear_itt   = taken_itt;

    // -----------------------------------------------------------------------
    // Completion build (p3)
    // -----------------------------------------------------------------------

    wire [2:0] kind            = p3_item[29:27];
    wire [7:0] itt             = p3_item[26:19];
    wire [7:0] item_status     = p3_item[18:11];
    wire       quarantined     = p3_item[4];
    wire       response_failed = p3_item[0];

    wire [31:0] ctx_handle = ctx_a_q[31:0];
    wire [7:0]  ctx_target = ctx_a_q[39:32];
    wire [4:0]  ctx_ncq    = ctx_a_q[44:40];
    wire [3:0]  ctx_retry  = ctx_a_q[48:45];
    wire        ctx_write  = ctx_a_q[49];
    wire        ctx_stp    = ctx_a_q[50];

    // The status of an ATA error is looked up by the I/O's target, and the lookup's
    // register gives it with the completion word in the next cycle
    assign error_target = ctx_target;

    // Code 2 completions owed, or taken and not yet built
    wire error_staged = (rq_valid & (rq_item[29:27] == KIND_ERROR)) | (p1_valid & (p1_item[29:27] == KIND_ERROR))
                      | (p2_valid & (p2_item[29:27] == KIND_ERROR)) | (p3_valid & (p3_item[29:27] == KIND_ERROR));

    assign error_pending = (|(owed & quarantine_mask)) | error_staged;

    // A record's retry goes to dispatch only while no retry waits at its ITT and no request
    // waits for a pending ITT, and otherwise waits at its ITT, which stays pending. A retry
    // taken back from its ITT was allowed when it was first decided.
    wire retry_allowed = (kind == KIND_RETRY) | (ctx_retry < cfg_retry_limit);
    wire retry_taken   = p3_item[2] & retry_allowed;
    wire retry_path    = ~retry_held & ((kind == KIND_RETRY) | (~parked_any & ~request_wait));
    wire retry_now     = p3_valid & retry_taken & retry_path;
    wire park_now      = p3_valid & retry_taken & ~retry_path;

    reg [3:0] code;
    reg       completes;
    reg       frees_ncq;

    always @* begin
        code      = 4'd0;
        completes = 1'b1;
        frees_ncq = 1'b0;
        case (kind)
            // The codes are decided from the item's own status, so that the ATA status
            // lookup reaches only the completion's status field
            KIND_SSP: begin
                code = ((item_status == 8'd0) & ~response_failed) ? 4'd0 : 4'd1;
            end
            KIND_FAILURE: begin
                code      = (item_status == 8'd5) ? 4'd3 : 4'd5;
                frees_ncq = ~retry_taken;
            end
            KIND_GOOD: begin
                code      = 4'd0;
                frees_ncq = 1'b1;
            end
            KIND_ERROR: begin
                code = 4'd2;
            end
            KIND_ABORT: begin
                code      = 4'd3;
                frees_ncq = ~quarantined;
            end
            KIND_RELEASE: begin
                completes = 1'b0;
                frees_ncq = 1'b1;
            end
            default: begin
                completes = 1'b0;
            end
        endcase
        if (retry_taken) begin
            completes = 1'b0;
        end
    end

    wire sense_fields = (kind == KIND_SSP);
    // An owed item carries a zero status, so a code 2 word leaves the field to the lookup
    wire [7:0] cpl_status = (code >= 4'd3) ? 8'd0 : item_status;

    wire [63:0] p3_cpl = {2'd0, ctx_retry, sense_fields ? p3_item[6:5] : 2'd0,
                          sense_fields ? p3_item[9:7] : 3'd0, sense_fields & p3_item[10],
                          cpl_status, code, itt, ctx_handle};

    wire p3_pf_ncq  = p3_valid & frees_ncq & ctx_stp;
    wire p3_pf_halt = p3_valid & (kind == KIND_HALT);

    // Completions without a tag go when p3 is empty. An STP retry that completes in
    // dispatch returns the NCQ tag that it kept.
    assign dsp_ready   = ~p3_valid & cpl_room & ~hold & (pf_room | ~dsp_io[114]);
    assign drain_ready = ~p3_valid & cpl_room & pf_room & ~hold & ~dsp_valid;

    wire dsp_take   = dsp_valid & dsp_ready;
    wire drain_take = drain_valid & drain_ready;

    // A drain is taken only without a dispatch completion, so dsp_valid alone selects
    wire [3:0]  direct_retry  = dsp_valid ? dsp_io[108:105] : drain_io[108:105];
    wire [31:0] direct_handle = dsp_valid ? dsp_io[31:0] : drain_io[31:0];
    wire [3:0]  direct_code   = dsp_valid ? dsp_code : 4'd4;

    wire [63:0] direct_cpl = {2'd0, direct_retry, 2'd0, 3'd0, 1'b0, 8'd0, direct_code, 8'd0, direct_handle};

    wire        word_valid = (p3_valid & completes) | dsp_take | drain_take;
    wire        word_error = p3_valid & (kind == KIND_ERROR);
    wire [63:0] word_data  = p3_valid ? p3_cpl : direct_cpl;

    // Completion register. Every completion passes it in the order built, and a code 2
    // word takes its ATA status from the lookup's register here.
    reg        cpl_valid_q;
    reg        cpl_error_q;
    reg [63:0] cpl_word_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cpl_valid_q <= 1'b0;
            cpl_error_q <= 1'b0;
            cpl_word_q  <= 64'd0;
        end else if (scan_en) begin
            {cpl_valid_q, cpl_error_q, cpl_word_q} <= {cpl_error_q, cpl_word_q, ctx_a_q[50]};
        end else begin
            cpl_valid_q <= word_valid;
            if (word_valid) begin
                cpl_error_q <= word_error;
                cpl_word_q  <= word_data;
            end
        end
    end

    assign cpl_push = cpl_valid_q;
    assign cpl_data = {cpl_word_q[63:52], cpl_word_q[51:44] | (error_status & {8{cpl_error_q}}), cpl_word_q[43:0]};

    // An STP retry keeps its NCQ tag, which never reached the drive, so that a retry never
    // waits in dispatch for a tag
    assign retry_push = retry_now;
    assign retry_io   = {ctx_stp, ctx_ncq, ctx_retry + 4'd1, ctx_write, ctx_target, ctx_b_q[63:56],
                         ctx_b_q[55:48], ctx_b_q[47:32], ctx_b_q[31:0], ctx_handle};

    wire dsp_ncq   = dsp_take & dsp_io[114];
    wire drain_ncq = drain_take & drain_io[114];

    wire [114:0] direct_io = dsp_valid ? dsp_io : drain_io;

    assign pf_push   = p3_pf_ncq | p3_pf_halt | dsp_ncq | drain_ncq;
    assign pf_target = p3_valid ? (p3_pf_halt ? itt : ctx_target) : direct_io[103:96];
    assign pf_mask   = p3_valid ? (p3_pf_halt ? 32'd0 : (32'd1 << ctx_ncq)) : (32'd1 << direct_io[113:109]);
    assign pf_halt   = p3_pf_halt;

    // A pending bit clears in the cycle in which its context read is granted, since the
    // earliest write that the clear lets through reaches the SRAM a cycle after the read.
    // That of a record that may be retried clears at p3, once it is known whether the
    // retry waits at its ITT, and a clear that meets a p3 clear moves to its own p3.
    wire p3_clear = p3_valid & p3_item[3] & (p3_item[2] ? ~park_now : p3_item[1]);
    wire rq_clear = rq_valid & rq_item[3] & ~rq_item[2] & ctx_read_ack;
    wire rq_late  = rq_clear & p3_clear;

    assign pending_clear_valid = p3_clear | rq_clear;
    assign pending_clear_itt   = p3_clear ? itt : rq_item[26:19];

    // Retries waiting at their ITTs
    wire [255:0] park_set;

    ite_decoder #(
        .INDEX_WIDTH (8)
    ) u_park (
        .enable (park_now),
        .index  (itt),
        .onehot (park_set)
    );

    // -----------------------------------------------------------------------
    // Isolation abort of slices 2 and 3
    // -----------------------------------------------------------------------

    // Taken once no release and no request of those slices is in flight
    wire release_inflight = |release_stage;
    wire abort_now = abort_wait & ~release_inflight & lanes_sw_idle;

    // The tags that an abort would take are found without abort_now, which comes late. A
    // tag that a record frees in the abort's cycle is left to that record. The record sets
    // its pending bit as well, so the pending set keeps the tag, which keeps the record
    // decode off the path to the pending mask.
    wire [127:0] abort_held = ~free_mask_sw & ~quarantine_mask[255:128] & ~pending_mask[255:128];
    wire [127:0] abort_owed = abort_held & ~record_free_sw;
    wire [127:0] abort_set  = abort_owed & {128{abort_now}};
    wire [127:0] abort_quar = abort_set & awaiting_sw;
    wire [127:0] abort_free = abort_set & ~awaiting_sw;

    // STATUS[24] is set a cycle after the abort from these group ORs, which keeps the
    // record decode and the 128-input reduction in different cycles
    reg [7:0] abort_seen_group_next;
    integer   ag;

    always @* begin
        for (ag = 0; ag < 8; ag = ag + 1) begin
            abort_seen_group_next[ag] = abort_now & (|abort_owed[ag*16 +: 16]);
        end
    end

    wire [255:0] release_free;

    ite_decoder #(
        .INDEX_WIDTH (8)
    ) u_release_free (
        .enable (release_stage[3]),
        .index  (itt),
        .onehot (release_free)
    );

    assign free_set    = {abort_free, 128'd0} | release_free;

    // Slices that get a tag back in this cycle, found without the release decoder. Tags
    // freed by the abort are left out: their slices are isolated and take no grant, and
    // the allocator counts them a cycle later from its free mask, which keeps the pending
    // mask and the 64-bit ORs off the path to its flag.
    wire       release_now   = release_stage[3];
    wire [3:0] release_slice = {release_now & (itt[7:6] == 2'd3), release_now & (itt[7:6] == 2'd2),
                                release_now & (itt[7:6] == 2'd1), release_now & (itt[7:6] == 2'd0)};

    assign free_any = release_slice;

    wire [255:0] release_set_next = (release_set | (quarantine_mask & {256{quarantine_release}})) & ~release_free;

    // Equal to |(quarantine_mask & ~release_set_next), with the released tag looked up by
    // its index rather than through the release decoder
    wire quarantine_left = (~quarantine_release & (|(quarantine_mask & ~release_set)))
                         | (release_now & quarantine_mask[itt]);
    assign quar_set    = {abort_quar, 128'd0};
    assign pending_set = {abort_held & {128{abort_now}}, 128'd0};
    assign abort_clear = abort_now;

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    // A lane at 2 raises the record hold and stops inbound frames on its slice's phys. At
    // most 6 more entries can then arrive: the record in the slice's port register, three
    // records chosen before the slice sees the hold, and the status FIS records of frames
    // started before the stop. A delivery failure is chosen only while both phys' record
    // queues are empty, and a phy's queue and frame under way give at most 2 records, so
    // the three choices and the status records after them number at most 5. A record still
    // in the matcher's checks counts as pushed and pops are left out, so the level rises by
    // at most one a cycle and is never seen late.
    localparam [3:0] LANE_LEVEL = 4'd2;

    reg [15:0] fifo_count_next;
    integer    c;

    always @* begin
        for (c = 0; c < 4; c = c + 1) begin
            fifo_count_next[c*4 +: 4] = fifo_count[c*4 +: 4] + {3'd0, lane_push[c]} - {3'd0, fifo_pop[c]};
            lane_high[c] = (fifo_count[c*4 +: 4] + {3'd0, lane_push[c]} + {3'd0, rec_arriving[c]} >= LANE_LEVEL);
        end
    end

    wire fifo_high_next = |lane_high;

    // Live FIFO entries: set by a push, cleared by a pop or by the take of a halt
    reg [31:0] entry_valid_next;
    integer    h;
    integer    v;

    always @* begin
        for (h = 0; h < 4; h = h + 1) begin
            for (v = 0; v < 8; v = v + 1) begin
                entry_valid_next[h*8+v] = (entry_valid[h*8+v]
                                           & ~(fifo_pop[h] & fifo_read_sel[h*8+v])
                                           & ~(halt_clear[h] & halt_entry[h*8+v]))
                                        | (lane_push[h] & (fifo_write_ptr[h*3 +: 3] == v[2:0]));
            end
        end
    end

    localparam CTRL = 1 + ITEM + 1 + ITEM + 1 + ITEM + 1 + ITEM + 4 + 1 + 8 + 256 + 128 + 16 + 5 + 80 + 10 + 16 + 14 + 1 + 1 + 1
                    + 256 + 32 + 2 + 12 + 32 + 16 + 4 + 24 + 1 + 1 + 256 + 1 + 1 + 1 + 1;

    wire [CTRL-1:0] ctrl_chain = {rq_valid, rq_item, p1_valid, p1_item, p2_valid, p2_item, p3_valid, p3_item,
                                  release_stage, ctx_read_request, ctx_read_itt, owed, owed_abort, group_first, group_pick, group_pick_valid,
                                  word_owed, word_abort, word_quar, word_release, word_parked, taken_valid, taken_itt,
                                  taken_release, word_skip, cand_valid, cand_itt, cand_kind, cand_quar, cand_wanted,
                                  release_set, isolate_q, abort_wait, parked, parked_any, entry_valid, lane_pointer,
                                  fifo_write_ptr, fifo_read_sel, fifo_count, req_retire_valid, req_retire_slot,
                                  rec_fifo_high, stat_abort_seen, stat_quarantine, retry_held, pf_push_q, pf_room};

    reg [11:0] write_ptr_next;
    reg [31:0] read_sel_next;
    integer    w;

    always @* begin
        for (w = 0; w < 4; w = w + 1) begin
            write_ptr_next[w*3 +: 3] = fifo_write_ptr[w*3 +: 3] + {2'd0, lane_push[w]};
            read_sel_next[w*8 +: 8]  = fifo_pop[w] ? {fifo_read_sel[w*8 +: 7], fifo_read_sel[w*8+7]}
                                                   : fifo_read_sel[w*8 +: 8];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rq_valid         <= 1'b0;
            rq_item          <= {ITEM{1'b0}};
            p1_valid         <= 1'b0;
            p1_item          <= {ITEM{1'b0}};
            p2_valid         <= 1'b0;
            p2_item          <= {ITEM{1'b0}};
            p3_item          <= {ITEM{1'b0}};
            release_stage    <= 4'd0;
            ctx_read_request <= 1'b0;
            ctx_read_itt     <= 8'd0;
            owed             <= 256'd0;
            owed_abort       <= 128'd0;
            group_first      <= 16'd0;
            group_pick       <= 4'd0;
            group_pick_valid <= 1'b0;
            word_owed        <= 16'd0;
            word_abort       <= 16'd0;
            word_quar        <= 16'd0;
            word_release     <= 16'd0;
            word_parked      <= 16'd0;
            taken_valid      <= 1'b0;
            taken_itt        <= 8'd0;
            taken_release    <= 1'b0;
            word_skip        <= 16'd0;
            cand_valid       <= 1'b0;
            cand_itt         <= 8'd0;
            cand_kind        <= 3'd0;
            cand_quar        <= 1'b0;
            cand_wanted      <= 1'b0;
            release_set      <= 256'd0;
            isolate_q        <= 1'b0;
            abort_wait       <= 1'b0;
            parked           <= 256'd0;
            parked_any       <= 1'b0;
            entry_valid      <= 32'd0;
            lane_pointer     <= 2'd0;
            fifo_write_ptr   <= 12'd0;
            fifo_read_sel    <= {4{8'd1}};
            fifo_count       <= 16'd0;
            req_retire_valid <= 4'd0;
            req_retire_slot  <= 24'd0;
            rec_fifo_high    <= 1'b0;
            stat_abort_seen  <= 1'b0;
            stat_quarantine  <= 1'b0;
            retry_held       <= 1'b0;
            pf_push_q        <= 1'b0;
        end else if (scan_en) begin
            {rq_valid, rq_item, p1_valid, p1_item, p2_valid, p2_item} <= {rq_item, p1_valid, p1_item, p2_valid, p2_item, p3_valid};
            {p3_item,
             release_stage, ctx_read_request, ctx_read_itt, owed, owed_abort, group_first, group_pick, group_pick_valid,
             word_owed, word_abort, word_quar, word_release, word_parked, taken_valid, taken_itt,
             taken_release, word_skip, cand_valid, cand_itt, cand_kind, cand_quar, cand_wanted,
             release_set, isolate_q, abort_wait, parked, parked_any, entry_valid, lane_pointer,
             fifo_write_ptr, fifo_read_sel, fifo_count, req_retire_valid, req_retire_slot,
             rec_fifo_high, stat_abort_seen, stat_quarantine, retry_held, pf_push_q} <= ctrl_chain[CTRL-3*ITEM-6:0];
        end else begin
            // Pipeline
            if (rq_free) begin
                rq_valid <= take_any;
                release_stage[0] <= take_owed & (cand_kind == KIND_RELEASE);
                if (take_any) begin
                    rq_item          <= new_item;
                    ctx_read_itt     <= new_item[26:19];
                end
                ctx_read_request <= take_any & new_item[3];
            end
            p1_valid <= rq_move;
            p1_item  <= {rq_item[ITEM-1:2], rq_late, rq_item[0]};
            p2_valid <= p1_valid;
            p2_item  <= p1_item;
            p3_item  <= p2_item;
            release_stage[3:1] <= {release_stage[2:1], rq_move & release_stage[0]};

            // Owed tags
            owed       <= (owed | owed_good_set | owed_fail_set) & ~owed_clear;
            owed_abort <= (owed_abort | abort_set) & ~owed_clear[255:128];
            group_first      <= group_first_next;
            group_pick       <= group_next;
            group_pick_valid <= group_found_next;
            word_owed        <= owed_word_next;
            word_abort       <= abort_word_next;
            word_quar        <= quar_word_next;
            word_release     <= release_word_next & {16{~abort_wait}};
            word_parked      <= parked_word_next & {16{parked_free}};
            taken_valid      <= take_owed;
            taken_itt        <= cand_itt;
            taken_release    <= cand_kind == KIND_RELEASE;
            word_skip        <= skip_next;
            if (cand_load) begin
                cand_valid  <= wanted_load | owed_found;
                cand_itt    <= wanted_load ? wanted_itt : owed_itt;
                cand_kind   <= wanted_load ? wanted_kind : owed_kind;
                cand_quar   <= ~wanted_load & is_quar;
                cand_wanted <= wanted_load;
            end
            parked <= (parked | park_set) & ~owed_clear;

            // Registered from the mask's next value, so it equals |parked in every cycle.
            // The park is one-hot, so it is ORed in after the 256-input reduction.
            parked_any <= (|(parked & ~owed_clear)) | (park_now & ~(taken_valid & (taken_itt == itt)));

            // A RELEASE frees the tags quarantined before it, and STATUS shows it at once
            release_set     <= release_set_next;
            stat_quarantine <= quarantine_left;

            // Abort sequence
            isolate_q <= isolate;
            if (isolate && !isolate_q) begin
                abort_wait <= 1'b1;
            end else if (abort_now) begin
                abort_wait <= 1'b0;
            end
            // A RELEASE in the cycle after the abort still clears the flag, as it did
            // when the flag was set in the abort's own cycle
            if (quarantine_release) begin
                stat_abort_seen <= 1'b0;
            end else if (abort_seen_group != 8'd0) begin
                stat_abort_seen <= 1'b1;
            end

            // Record lanes
            entry_valid    <= entry_valid_next;
            if (take_record) begin
                lane_pointer <= lane_pick + 2'd1;
            end
            fifo_write_ptr <= write_ptr_next;
            fifo_read_sel  <= read_sel_next;
            fifo_count     <= fifo_count_next;
            rec_fifo_high  <= fifo_high_next;

            req_retire_valid <= retire_next;
            req_retire_slot  <= retire_slot_next;

            retry_held <= retry_busy | retry_now;
            pf_push_q  <= pf_push;
        end
    end

    // The last stage's valid and the pending-free room reach the attribute SRAM's port
    // registers through dispatch, so they take the clocked core reset
    always @(posedge clk or negedge test_rst_n) begin
        if (!test_rst_n) begin
            p3_valid <= 1'b0;
            pf_room  <= 1'b0;
        end else if (!edge_rst_n) begin
            p3_valid <= 1'b0;
            pf_room  <= 1'b0;
        end else if (scan_en) begin
            p3_valid <= p3_item[ITEM-1];
            pf_room  <= abort_seen_group[7];
        end else begin
            p3_valid <= p2_valid;
            pf_room  <= (pf_coming_next <= 4'd6);
        end
    end

    // Look-ahead registers of the abort flag, the search and the wanted lanes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abort_seen_group <= 8'd0;
            release_group    <= 16'd0;
            lane_wait_q      <= 4'd0;
            wanted_excluded  <= 4'd0;
            lane_owed        <= 4'd0;
            lane_parked      <= 4'd0;
        end else if (scan_en) begin
            {abort_seen_group, release_group, lane_wait_q, wanted_excluded, lane_owed, lane_parked}
                <= {abort_seen_group[6:0], release_group, lane_wait_q, wanted_excluded, lane_owed, lane_parked,
                    fifo_data[735]};
        end else begin
            abort_seen_group <= abort_seen_group_next;
            release_group    <= release_group_next;
            lane_wait_q      <= lane_wait;
            wanted_excluded  <= wanted_excluded_next;
            lane_owed        <= lane_owed_next;
            lane_parked      <= lane_parked_next;
        end
    end

    // SRAM output registers, nothing in front of them
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctx_a_q <= 51'd0;
            ctx_b_q <= 64'd0;
        end else if (scan_en) begin
            {ctx_a_q, ctx_b_q} <= {ctx_a_q[49:0], ctx_b_q, ctrl_chain[CTRL-1]};
        end else begin
            ctx_a_q <= ctx_a_rdata[50:0];
            ctx_b_q <= ctx_b_rdata;
        end
    end

    assign scan_out = cpl_valid_q;

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    // Scan-loaded state breaks these invariants, so they hold outside test mode only.
    // They are judged out of reset, and only once a reset has been seen at a clock
    // edge, because in gate-level simulation every register starts from a random
    // value, the reset synchronizer's too.
`ifndef SYNTHESIS
    reg       reset_seen     = 1'b0;
    reg [3:0] pf_used_before = 4'd0;

    // Flag as set in the abort's own cycle, and the check windows, which open a cycle
    // after a reset or a scan load since the look-ahead registers then hold their cycle
    reg     abort_seen_now  = 1'b0;
    reg     abort_seen_late = 1'b0;
    reg     abort_owed_late = 1'b0;
    reg     abort_check     = 1'b0;
    reg     lane_check      = 1'b0;
    integer wc;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abort_seen_now  <= 1'b0;
            abort_seen_late <= 1'b0;
            abort_owed_late <= 1'b0;
            abort_check     <= 1'b1;
            lane_check      <= 1'b0;
        end else begin
            if (abort_now && (abort_owed != 128'd0)) begin
                abort_seen_now <= 1'b1;
            end else if (quarantine_release) begin
                abort_seen_now <= 1'b0;
            end
            abort_seen_late <= abort_seen_now & ~quarantine_release;
            abort_owed_late <= abort_now && (abort_owed != 128'd0);
            if (scan_en || test_mode) begin
                abort_check <= 1'b0;
            end
            lane_check <= !scan_en && !test_mode;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
        pf_used_before <= pf_level;
        if (reset_seen && rst_n && !scan_en && !test_mode) begin
            // Record lanes never overflow, and no halt is lost: a push never lands on a
            // live entry, and a lane never gets a record and a halt in one cycle
            assert ((fifo_count[3:0] <= 4'd8) && (fifo_count[7:4] <= 4'd8)
                    && (fifo_count[11:8] <= 4'd8) && (fifo_count[15:12] <= 4'd8));
            assert ((lane_push & {|(entry_valid[31:24] & (8'd1 << fifo_write_ptr[11:9])),
                                  |(entry_valid[23:16] & (8'd1 << fifo_write_ptr[8:6])),
                                  |(entry_valid[15:8] & (8'd1 << fifo_write_ptr[5:3])),
                                  |(entry_valid[7:0] & (8'd1 << fifo_write_ptr[2:0]))}) == 4'd0);
            assert ((rec_push & halt_push) == 4'd0);
            // A retry waiting at its ITT keeps the ITT pending, and a waiting lane's owed
            // ITT is not quarantined
            assert ((parked & ~pending_mask) == 256'd0);
            assert (parked_any == |parked);
            assert (!(wanted_any && wanted_owed && quarantine_mask[wanted_itt]));
            assert (!(retry_push && retry_busy));
            // The late view of the retry register never misses it
            assert (!retry_busy || retry_held);
            // The registered room never admits more frees than the table holds. The entries
            // in use a cycle ago, the free pushed then and one free for each stage leave two
            // entries for a take and a direct completion.
            assert (!pf_room || (pf_used_before + {3'd0, pf_push_q} + {3'd0, rq_valid} + {3'd0, p1_valid}
                                 + {3'd0, p2_valid} + {3'd0, p3_valid} <= 4'd6));
            // Tags owed a completion are owed once
            assert (((owed_good_set | owed_fail_set) & (owed | owed_abort_all)) == 256'd0);
            // No record or answer frees an ITT that the abort takes in its cycle or that is
            // owed an abort completion, so no I/O gets both completions
            assert (((owed_abort | abort_set) & (record_free_sw | owed_good_set[255:128] | owed_fail_set[255:128]))
                    == 128'd0);
            // STATUS[24] is the flag of the abort's own cycle, a cycle late, except that a
            // RELEASE clears it at once
            assert (!abort_check || (stat_abort_seen == abort_seen_late));
            assert (!abort_check || ((abort_seen_group != 8'd0) == abort_owed_late));
            // The look-ahead of a waiting lane leaves out what the live compares would, and
            // its owed and parked bits are set only for tags still owed or parked
            for (wc = 0; wc < 4; wc = wc + 1) begin
                if (lane_wait[wc] && lane_wait_q[wc] && lane_check) begin
                    assert (wanted_excluded[wc]
                            == ((cand_valid && (lane_itt[wc*8 +: 8] == cand_itt))
                                || (rq_valid && rq_item[3] && (lane_itt[wc*8 +: 8] == rq_item[26:19]))
                                || (p1_valid && p1_item[3] && (lane_itt[wc*8 +: 8] == p1_item[26:19]))));
                    assert (wanted_excluded[wc] || !lane_owed[wc] || owed[lane_itt[wc*8 +: 8]]);
                    assert (wanted_excluded[wc] || !lane_parked[wc] || parked[lane_itt[wc*8 +: 8]]);
                end
            end
            // The group summary may be a cycle old, but a RELEASE is taken only for a tag
            // still quarantined and released, and a retire names the slot of its record
            assert (!(take_owed && (cand_kind == KIND_RELEASE))
                    || (quarantine_mask[cand_itt] && release_set[cand_itt]));
            for (wc = 0; wc < 4; wc = wc + 1) begin
                assert (!req_retire_valid[wc]
                        || (rq_valid && (rq_item[26:19] == {wc[1:0], req_retire_slot[wc*6 +: 6]})));
            end
            // The release flags follow the items in the stages
            assert (release_stage == {p3_valid & (p3_item[29:27] == KIND_RELEASE),
                                      p2_valid & (p2_item[29:27] == KIND_RELEASE),
                                      p1_valid & (p1_item[29:27] == KIND_RELEASE),
                                      rq_valid & (rq_item[29:27] == KIND_RELEASE)});
        end
    end

    // Lane level bounds: a lane reaches its level at no more than LANE_LEVEL, and while it
    // stays there, at most 6 entries arrive from records that it did not count. Those
    // records are pushed from the second cycle after the level is reached.
    genvar b;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_lane_check
            wire [3:0] level = fifo_count[b*4 +: 4] + {3'd0, lane_push[b]} + {3'd0, rec_arriving[b]};
            reg        high_before = 1'b0;
            reg  [1:0] age         = 2'd0;
            reg  [3:0] late        = 4'd0;

            always @(posedge clk) begin
                high_before <= lane_high[b];
                if (lane_high[b] && !high_before) begin
                    age  <= 2'd1;
                    late <= 4'd0;
                end else if (lane_high[b]) begin
                    if (age == 2'd1)
                        age <= 2'd2;
                    if (age == 2'd2 && lane_push[b])
                        late <= late + 4'd1;
                end
                if (reset_seen && rst_n && !scan_en && !test_mode) begin
                    assert (!(lane_high[b] && !high_before) || (level == LANE_LEVEL));
                    assert (late <= 4'd6);
                end
            end
        end
    endgenerate

    // Completion register: a code 2 item carries no status of its own, and the registered
    // lookup of its target found an ERR record of that target
    always @(posedge clk) begin
        if (reset_seen && rst_n && !scan_en && !test_mode) begin
            assert (!(p3_valid && kind == KIND_ERROR) || (item_status == 8'd0));
            assert (!(cpl_valid_q && cpl_error_q) || error_status[0]);
        end
    end
`endif

endmodule
