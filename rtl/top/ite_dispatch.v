// ---------------------------------------------------------------------------
// ite_dispatch.v : target lookup, NCQ tag allocation and entry
// ---------------------------------------------------------------------------

module ite_dispatch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         edge_rst_n,
    input  wire         test_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         scan_in,
    output wire         scan_out,

    // Host descriptor head
    input  wire         desc_valid,
    input  wire [127:0] desc_data,
    output reg          desc_take,

    // Re-dispatch of retried I/O
    input  wire         retry_push,
    input  wire [114:0] retry_io,
    output wire         retry_busy,

    // Target table writes
    input  wire         tbl_wr_valid,
    output wire         tbl_wr_ready,
    input  wire         tbl_wr_sel,
    input  wire [7:0]   tbl_wr_index,
    input  wire [63:0]  tbl_wr_data,
    output wire         sas_wr_valid,
    output wire [7:0]   sas_wr_index,
    output wire [63:0]  sas_wr_data,
    input  wire         sas_wr_ready,

    input  wire [7:0]   phy_enable,
    input  wire         hold,
    input  wire         request_wait,

    // Target attribute SRAM
    output reg          attr_en,
    output reg          attr_we,
    output reg  [7:0]   attr_addr,
    output wire [63:0]  attr_wdata,
    input  wire [63:0]  attr_rdata,

    // Request entry into the arbiter
    output wire         push_valid,
    output wire [114:0] push_io,
    output wire [7:0]   push_wide,
    input  wire         room,

    // Completion at dispatch (no path, halted target)
    output wire         dcpl_valid,
    output wire [114:0] dcpl_io,
    output wire [3:0]   dcpl_code,
    input  wire         dcpl_ready,

    // Pending-free table entry
    input  wire         pf_push,
    input  wire [7:0]   pf_target,
    input  wire [31:0]  pf_mask,
    input  wire         pf_halt,
    output wire [3:0]   pf_level,
    output reg          table_high
);

    localparam VERDICT_NONE     = 2'd0;
    localparam VERDICT_GO       = 2'd1;
    localparam VERDICT_COMPLETE = 2'd2;
    localparam VERDICT_WAIT     = 2'd3;

    // The pipeline keeps ncq_free in bits 49:18 of the attribute word and the attribute
    // bits in 17:0 (halted 17, NCQ depth minus one 16:12, rate 11:10, wide mask 9:2, stp 1, valid 0)

    reg  [1:0]   phase;
    reg  [3:0]   phase_onehot;
    reg          op_valid;
    reg          op_table;
    reg  [114:0] op_io;
    reg          retry_valid;
    reg  [114:0] retry_data;
    reg          table_valid;
    reg          table_sel;
    reg  [7:0]   table_index;
    reg  [63:0]  table_data;
    reg          free_op_valid;
    reg  [7:0]   free_op_target;
    reg  [31:0]  free_op_mask;
    reg          free_op_halt;
    reg  [2:0]   hist_valid;
    reg  [23:0]  hist_target;
    reg  [149:0] hist_word;
    reg  [31:0]  hist_clear;
    reg  [49:0]  attr_q;
    reg  [1:0]   verdict;
    reg          verdict_halted;
    reg          verdict_stp;
    reg  [7:0]   verdict_wide;
    reg  [7:0]   pf_valid;
    reg  [63:0]  pf_targets;
    reg  [255:0] pf_masks;
    reg  [7:0]   pf_halts;
    reg          pf_in_valid;
    reg  [7:0]   pf_in_target;
    reg  [31:0]  pf_in_mask;
    reg          pf_in_halt;
    reg          forward_hit;
    reg  [49:0]  forward_word;
    reg  [31:0]  pf_hits_q;
    reg  [7:0]   alloc_clear_q;
    reg  [31:0]  alloc_onehot_q;
    reg          push_due;

    // Frame cycles from a one-hot copy of the phase, which spares the decode on the paths
    // that every cycle's enables start
    wire phase_select = phase_onehot[3];
    wire phase_drain  = phase_onehot[0];
    wire phase_dwrite = phase_onehot[1];
    wire phase_modify = phase_onehot[2];
    wire phase_free   = phase_onehot[3];

    // -----------------------------------------------------------------------
    // Forwarding from unwritten results, newest first
    // -----------------------------------------------------------------------

    function [49:0] forward;
        input [7:0]   target;
        input [2:0]   valid;
        input [23:0]  targets;
        input [149:0] words;
        input [49:0]  memory;
        begin
            if (valid[0] && targets[7:0] == target) begin
                forward = words[49:0];
            end else if (valid[1] && targets[15:8] == target) begin
                forward = words[99:50];
            end else if (valid[2] && targets[23:16] == target) begin
                forward = words[149:100];
            end else begin
                forward = memory;
            end
        end
    endfunction

    // -----------------------------------------------------------------------
    // Dispatch modify (phase 2)
    // -----------------------------------------------------------------------

    // The dispatch's NCQ tag is cleared from its result word a cycle late, in phase 3, when
    // the word is forwarded to the free and moves on in the history. The search in phase 2
    // then feeds only registers.
    wire [49:0]  hist_newest = {hist_word[49:18] & ~(hist_clear & {32{phase_free}}), hist_word[17:0]};
    wire [149:0] history     = {hist_word[149:50], hist_newest};

    // The target, the result history and the table entries of the frame's I/O are settled
    // in phase 1, so its forwarded word and table hits are registered there. A free that
    // enters the table in phase 1 stays in the table for a later frame.
    wire [7:0]  op_target = op_io[103:96];
    wire [2:0]  history_hit;

    assign history_hit[0] = hist_valid[0] & (hist_target[7:0] == op_target);
    assign history_hit[1] = hist_valid[1] & (hist_target[15:8] == op_target);
    assign history_hit[2] = hist_valid[2] & (hist_target[23:16] == op_target);

    wire [49:0] forward_word_next = history_hit[0] ? history[49:0]
                                  : (history_hit[1] ? history[99:50] : history[149:100]);

    wire [49:0] op_word = forward_hit ? forward_word : attr_q;

    reg [31:0] pf_hits;
    reg [7:0]  pf_match_op;
    integer e;

    // A free in the entry register is searched as if it stood in the table
    wire pf_in_match_op = pf_in_valid & (pf_in_target == op_target);

    always @* begin
        pf_hits = pf_in_mask & {32{pf_in_match_op}};
        for (e = 0; e < 8; e = e + 1) begin
            pf_match_op[e] = pf_valid[e] & (pf_targets[e*8 +: 8] == op_target);
            if (pf_match_op[e]) begin
                pf_hits = pf_hits | pf_masks[e*32 +: 32];
            end
        end
    end

    // NCQ tag searches of the read and the forwarded word run side by side, so the
    // forwarding choice comes after them
    wire [31:0] ncq_read_onehot;
    wire        ncq_read_any;
    wire [31:0] ncq_forward_onehot;
    wire        ncq_forward_any;

    ite_first_set #(
        .WIDTH       (32),
        .INDEX_WIDTH (5)
    ) u_ncq_read (
        .vector (attr_q[49:18] | pf_hits_q),
        .onehot (ncq_read_onehot),
        .index  (),
        .any    (ncq_read_any)
    );

    ite_first_set #(
        .WIDTH       (32),
        .INDEX_WIDTH (5)
    ) u_ncq_forward (
        .vector (forward_word[49:18] | pf_hits_q),
        .onehot (ncq_forward_onehot),
        .index  (),
        .any    (ncq_forward_any)
    );

    wire [31:0] ncq_onehot = forward_hit ? ncq_forward_onehot : ncq_read_onehot;
    wire        ncq_any    = forward_hit ? ncq_forward_any : ncq_read_any;

    wire op_stp     = op_word[1];
    // An STP retry brings the NCQ tag of its failed attempt
    wire op_tagged  = op_io[114];
    wire op_no_path = ~op_word[0] | ((op_word[9:2] & phy_enable) == 8'd0);
    // A halt still waiting in the table, its entry register or the free operation counts already
    wire op_halted  = op_word[17]
                    | (|(pf_match_op & pf_halts))
                    | (pf_in_match_op & pf_in_halt)
                    | (free_op_valid & free_op_halt & (free_op_target == op_target));

    reg [1:0] verdict_next;

    always @* begin
        if (!op_valid || op_table) begin
            verdict_next = VERDICT_NONE;
        end else if (op_no_path || op_halted) begin
            verdict_next = VERDICT_COMPLETE;
        end else if (op_stp && !op_tagged && !ncq_any) begin
            verdict_next = VERDICT_WAIT;
        end else begin
            verdict_next = VERDICT_GO;
        end
    end

    wire ncq_taken = (verdict_next == VERDICT_GO) & op_stp & ~op_tagged;

    // A table write replaces the word: NCQ tags below the depth all free
    wire [32:0] depth_ones = (33'd2 << op_io[16:12]) - 33'd1;
    wire [49:0] table_word = {depth_ones[31:0], op_io[17:0]};

    wire        dispatch_result_valid = op_valid & (op_table | ncq_taken);
    wire [49:0] dispatch_result_word  = op_table ? table_word : op_word;
    wire [31:0] dispatch_result_clear = ncq_onehot & {32{~op_table}};

    // -----------------------------------------------------------------------
    // Free modify (phase 3)
    // -----------------------------------------------------------------------

    wire [49:0] free_word = forward(free_op_target, hist_valid, hist_target, history, attr_q);

    wire [49:0] free_result_word = {free_word[49:18] | free_op_mask,
                                    free_word[17] | free_op_halt,
                                    free_word[16:0]};

    // -----------------------------------------------------------------------
    // Selection for the next frame (phase 3)
    // -----------------------------------------------------------------------

    wire op_release = ~op_valid
                    | op_table
                    | (verdict == VERDICT_GO)
                    | (verdict == VERDICT_NONE)
                    | ((verdict == VERDICT_COMPLETE) & dcpl_ready);

    // A retry waiting behind an STP I/O that has no NCQ tag trades places with it, because
    // the requests that hold the tag may wait for a retry that can reach dispatch only after
    // this one. No descriptor is taken while a request waits for a pending ITT, so that the
    // request register freed by its grant goes to a retry that it may wait for.
    wire take_swap  = phase_select & ~op_release & (verdict == VERDICT_WAIT) & ~hold & retry_valid;
    wire take_retry = phase_select & op_release & ~hold & retry_valid & room;
    wire take_table = phase_select & op_release & ~hold & ~take_retry & table_valid & table_sel;
    wire take_desc  = phase_select & op_release & ~hold & ~take_retry & ~take_table & desc_valid & room
                    & ~request_wait;
    wire op_load    = take_swap | take_retry | take_table | take_desc;

    wire [114:0] desc_io = {1'b0, 5'd0, 4'd0, desc_data[24], desc_data[7:0], desc_data[15:8],
                            desc_data[23:16], desc_data[47:32], desc_data[95:64], desc_data[127:96]};
    wire [114:0] table_io = {11'd0, table_index, 78'd0, table_data[17:0]};

    wire [114:0] op_io_next = (take_swap | take_retry) ? retry_data : (take_table ? table_io : desc_io);

    wire op_valid_next = phase_select ? (op_load | (op_valid & ~op_release)) : op_valid;
    wire op_read_next  = op_valid_next & ~(op_load ? take_table : op_table);
    wire [7:0] op_target_next = op_load ? op_io_next[103:96] : op_target;

    // Outputs of the verdict (phase 3). The NCQ tag number is encoded here from the registered
    // one-hot search result, which keeps the encoder off the search in phase 2.
    reg [4:0] verdict_ncq;
    integer   b;

    always @* begin
        verdict_ncq = 5'd0;
        for (b = 0; b < 32; b = b + 1) begin
            verdict_ncq = verdict_ncq | (b[4:0] & {5{alloc_onehot_q[b]}});
        end
    end

    // The push is registered from the verdict's next value, so the arbiter's entry logic
    // starts at one register
    assign push_valid = push_due;
    assign push_io    = {verdict_stp, op_tagged ? op_io[113:109] : verdict_ncq, op_io[108:0]};
    assign push_wide  = verdict_wide;

    assign dcpl_valid = phase_select & op_valid & (verdict == VERDICT_COMPLETE);
    assign dcpl_io    = op_io;
    assign dcpl_code  = verdict_halted ? 4'd6 : 4'd4;

    assign retry_busy   = retry_valid;
    assign tbl_wr_ready = ~table_valid;
    assign sas_wr_valid = table_valid & ~table_sel;
    assign sas_wr_index = table_index;
    assign sas_wr_data  = table_data;

    // -----------------------------------------------------------------------
    // Pending-free table
    // -----------------------------------------------------------------------

    wire [7:0] drain_onehot;
    wire [2:0] drain_index;
    wire       drain_any;

    ite_first_set #(
        .WIDTH       (8),
        .INDEX_WIDTH (3)
    ) u_drain (
        .vector (pf_valid),
        .onehot (drain_onehot),
        .index  (drain_index),
        .any    (drain_any)
    );

    wire       drain_now   = phase_drain & drain_any & ~hold;
    wire [7:0] drain_clear = drain_onehot & {8{drain_now}};

    reg [7:0] insert_match;
    integer m;

    always @* begin
        for (m = 0; m < 8; m = m + 1) begin
            insert_match[m] = pf_valid[m] & ~drain_clear[m] & (pf_targets[m*8 +: 8] == pf_in_target);
        end
    end

    wire [7:0] match_onehot;
    wire       match_any;
    wire [7:0] empty_onehot;
    wire       empty_any;

    ite_first_set #(
        .WIDTH       (8),
        .INDEX_WIDTH (3)
    ) u_match (
        .vector (insert_match),
        .onehot (match_onehot),
        .index  (),
        .any    (match_any)
    );

    ite_first_set #(
        .WIDTH       (8),
        .INDEX_WIDTH (3)
    ) u_empty (
        .vector (~pf_valid),
        .onehot (empty_onehot),
        .index  (),
        .any    (empty_any)
    );

    wire [7:0] insert_merge = match_onehot & {8{pf_in_valid & match_any}};
    wire [7:0] insert_new   = empty_onehot & {8{pf_in_valid & ~match_any}};
    // The allocated tag leaves its table entry in phase 3, before the next drain in phase 0
    wire [7:0] alloc_clear  = pf_match_op & {8{phase_modify & ncq_taken}};

    reg [7:0]   pf_valid_next;
    reg [63:0]  pf_targets_next;
    reg [255:0] pf_masks_next;
    reg [7:0]   pf_halts_next;
    integer t;

    always @* begin
        for (t = 0; t < 8; t = t + 1) begin
            pf_valid_next[t]          = (pf_valid[t] & ~drain_clear[t]) | insert_new[t];
            pf_targets_next[t*8 +: 8] = insert_new[t] ? pf_in_target : pf_targets[t*8 +: 8];
            pf_halts_next[t]          = insert_new[t] ? pf_in_halt : (pf_halts[t] | (insert_merge[t] & pf_in_halt));
            if (insert_new[t]) begin
                pf_masks_next[t*32 +: 32] = pf_in_mask;
            end else if (insert_merge[t]) begin
                pf_masks_next[t*32 +: 32] = (pf_masks[t*32 +: 32] | pf_in_mask) & ~(alloc_onehot_q & {32{alloc_clear_q[t]}});
            end else begin
                pf_masks_next[t*32 +: 32] = pf_masks[t*32 +: 32] & ~(alloc_onehot_q & {32{alloc_clear_q[t]}});
            end
        end
    end

    // A free in the entry register counts as an entry in use
    reg [3:0] pf_used;
    integer u;

    always @* begin
        pf_used = {3'd0, pf_in_valid};
        for (u = 0; u < 8; u = u + 1) begin
            pf_used = pf_used + {3'd0, pf_valid[u]};
        end
    end

    // The completion unit registers its room from the count in use now
    assign pf_level = pf_used;

    // -----------------------------------------------------------------------
    // Control registers
    // -----------------------------------------------------------------------

    localparam CTRL = 183 + 1 + 50 + 32 + 8 + 32 + 42 + 4 - 12;

    wire [CTRL-1:0] ctrl_chain = {phase, phase_onehot, op_valid, op_table, retry_valid, table_valid, verdict,
                                  verdict_halted, verdict_stp, verdict_wide, hist_valid,
                                  hist_target, pf_valid, pf_targets, pf_halts, table_high,
                                  free_op_valid, free_op_halt,
                                  free_op_target, table_sel, free_op_mask, forward_hit, forward_word, pf_hits_q,
                                  alloc_clear_q, alloc_onehot_q, pf_in_valid, pf_in_target, pf_in_mask,
                                  pf_in_halt, desc_take, push_due};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict_halted <= 1'b0;
            verdict_stp    <= 1'b0;
            verdict_wide   <= 8'd0;
            pf_halts       <= 8'd0;
            table_high     <= 1'b0;
            free_op_valid  <= 1'b0;
            free_op_halt   <= 1'b0;
            free_op_target <= 8'd0;
            free_op_mask   <= 32'd0;
            forward_hit    <= 1'b0;
            forward_word   <= 50'd0;
            pf_hits_q      <= 32'd0;
            alloc_clear_q  <= 8'd0;
            alloc_onehot_q <= 32'd0;
            pf_in_valid    <= 1'b0;
            pf_in_target   <= 8'd0;
            pf_in_mask     <= 32'd0;
            pf_in_halt     <= 1'b0;
            desc_take      <= 1'b0;
        end else if (scan_en) begin
            {verdict_halted, verdict_stp, verdict_wide} <= {verdict_stp, verdict_wide, hist_valid[2]};
            {pf_halts, table_high, free_op_valid, free_op_halt,
             free_op_target} <= {pf_halts[6:0], table_high, free_op_valid, free_op_halt, free_op_target, table_sel};
            {free_op_mask, forward_hit, forward_word, pf_hits_q,
             alloc_clear_q, alloc_onehot_q, pf_in_valid, pf_in_target, pf_in_mask,
             pf_in_halt, desc_take} <= {free_op_mask[30:0], forward_hit, forward_word, pf_hits_q,
                                        alloc_clear_q, alloc_onehot_q, pf_in_valid, pf_in_target, pf_in_mask,
                                        pf_in_halt, desc_take, push_due};
        end else begin
            // Modify inputs settled in phase 1, table clear of the allocated tag
            if (phase_dwrite) begin
                forward_hit  <= |history_hit;
                forward_word <= forward_word_next;
                pf_hits_q    <= pf_hits;
            end
            alloc_clear_q  <= alloc_clear;
            alloc_onehot_q <= ncq_onehot;

            // The skid buffer pops a taken descriptor a cycle late, from this register. The
            // frame's I/O has been loaded from it by then, and the next take is a frame later.
            desc_take <= take_desc;

            // Verdict flags
            if (phase_modify) begin
                verdict_halted <= ~op_no_path;
                verdict_stp    <= op_stp;
                verdict_wide   <= op_word[9:2];
            end

            // Free operation taken from the table
            if (phase_drain) begin
                free_op_valid  <= drain_now;
                free_op_target <= pf_targets[drain_index*8 +: 8];
                free_op_mask   <= pf_masks[drain_index*32 +: 32];
                free_op_halt   <= pf_halts[drain_index];
            end

            // Frees enter the table a cycle after the completion unit presents them
            pf_in_valid  <= pf_push;
            pf_in_target <= pf_target;
            pf_in_mask   <= pf_mask;
            pf_in_halt   <= pf_halt;

            pf_halts   <= pf_halts_next;
            table_high <= (pf_used >= 4'd5);
        end
    end

    // The frame phase, the operation, the result history and the pending-free targets
    // reach the attribute SRAM's port registers, so they take the clocked core reset
    always @(posedge clk or negedge test_rst_n) begin
        if (!test_rst_n) begin
            phase        <= 2'd0;
            phase_onehot <= 4'b0001;
            op_valid     <= 1'b0;
            op_table     <= 1'b0;
            retry_valid  <= 1'b0;
            table_valid  <= 1'b0;
            verdict      <= VERDICT_NONE;
            hist_valid   <= 3'd0;
            hist_target  <= 24'd0;
            pf_valid     <= 8'd0;
            pf_targets   <= 64'd0;
            table_sel    <= 1'b0;
            push_due     <= 1'b0;
        end else if (!edge_rst_n) begin
            phase        <= 2'd0;
            phase_onehot <= 4'b0001;
            op_valid     <= 1'b0;
            op_table     <= 1'b0;
            retry_valid  <= 1'b0;
            table_valid  <= 1'b0;
            verdict      <= VERDICT_NONE;
            hist_valid   <= 3'd0;
            hist_target  <= 24'd0;
            pf_valid     <= 8'd0;
            pf_targets   <= 64'd0;
            table_sel    <= 1'b0;
            push_due     <= 1'b0;
        end else if (scan_en) begin
            {phase, phase_onehot, op_valid, op_table, retry_valid, table_valid,
             verdict} <= {phase[0], phase_onehot, op_valid, op_table, retry_valid, table_valid, verdict, verdict_halted};
            {hist_valid, hist_target, pf_valid, pf_targets} <= {hist_valid[1:0], hist_target, pf_valid, pf_targets, pf_halts[7]};
            table_sel <= free_op_mask[31];
            push_due  <= attr_en;
        end else begin
            phase        <= phase + 2'd1;
            phase_onehot <= {phase_onehot[2:0], phase_onehot[3]};

            // Frame operation
            op_valid <= op_valid_next;
            if (op_load) begin
                op_table <= take_table;
            end

            if (retry_push) begin
                retry_valid <= 1'b1;
            end else if (take_retry) begin
                retry_valid <= 1'b0;
            end

            if (tbl_wr_valid && !table_valid) begin
                table_valid <= 1'b1;
                table_sel   <= tbl_wr_sel;
            end else if (take_table || (sas_wr_valid && sas_wr_ready)) begin
                table_valid <= 1'b0;
            end

            // Verdict and result history
            if (phase_modify) begin
                verdict     <= verdict_next;
                hist_valid  <= {hist_valid[1:0], dispatch_result_valid};
                hist_target <= {hist_target[15:0], op_target};
            end else if (phase_free) begin
                hist_valid  <= {hist_valid[1:0], free_op_valid};
                hist_target <= {hist_target[15:0], free_op_target};
            end
            push_due <= phase_modify & (verdict_next == VERDICT_GO);

            pf_valid   <= pf_valid_next;
            pf_targets <= pf_targets_next;
        end
    end

    // Attribute SRAM slots: dispatch read, free read, dispatch write, free write.
    // Read data arrives registered, so each result is written in the next frame's
    // slot, and the three newest unwritten results are forwarded to every modify.
    reg       attr_en_next;
    reg       attr_we_next;
    reg [7:0] attr_addr_next;

    always @* begin
        case (phase)
            2'd3: begin
                attr_en_next   = op_read_next & ~hold;
                attr_we_next   = 1'b0;
                attr_addr_next = op_target_next;
            end
            2'd0: begin
                attr_en_next   = drain_now;
                attr_we_next   = 1'b0;
                attr_addr_next = pf_targets[drain_index*8 +: 8];
            end
            2'd1: begin
                attr_en_next   = hist_valid[1];
                attr_we_next   = 1'b1;
                attr_addr_next = hist_target[15:8];
            end
            default: begin
                attr_en_next   = hist_valid[0];
                attr_we_next   = 1'b1;
                attr_addr_next = hist_target[7:0];
            end
        endcase
    end

    // Attribute SRAM port registers have no reset, and their inputs come from registers
    // on the clocked core reset, so that the assertion of rst_n never moves the address
    // or the write enable of an access between clk edges. The enable falls at the fourth
    // edge after the assertion.
    always @(posedge clk) begin
        if (scan_en) begin
            {attr_en, attr_addr, attr_we} <= {attr_addr, attr_we, scan_in};
        end else begin
            attr_en   <= attr_en_next;
            attr_we   <= attr_we_next;
            attr_addr <= attr_addr_next;
        end
    end

    // -----------------------------------------------------------------------
    // Data registers
    // -----------------------------------------------------------------------

    // SRAM output register, nothing in front of it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            attr_q <= 50'd0;
        end else if (scan_en) begin
            attr_q <= {attr_q[48:0], ctrl_chain[CTRL-1]};
        end else begin
            attr_q <= {attr_rdata[63:32], attr_rdata[17:0]};
        end
    end

    wire [49:0] hist_push_word = phase_modify ? dispatch_result_word : free_result_word;
    wire        hist_shift     = phase_modify | phase_free;

    wire hist_clk;

    ite_clock_gate u_hist_gate (
        .clk       (clk),
        .enable    (hist_shift),
        .scan_en   (scan_en),
        .gated_clk (hist_clk)
    );

    always @(posedge hist_clk) begin
        if (scan_en) begin
            hist_word  <= {hist_word[148:0], attr_q[49]};
            hist_clear <= {hist_clear[30:0], hist_word[149]};
        end else begin
            hist_word  <= {history[99:0], hist_push_word};
            hist_clear <= dispatch_result_clear;
        end
    end

    wire [49:0] write_word = phase_dwrite ? history[99:50] : history[49:0];
    wire        write_load = phase_dwrite | phase_modify;

    reg  [49:0] write_bits;
    wire        write_clk;

    assign attr_wdata = {write_bits[49:18], 14'd0, write_bits[17:0]};

    ite_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_load),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge write_clk) begin
        if (scan_en) begin
            write_bits <= {write_bits[48:0], hist_clear[31]};
        end else begin
            write_bits <= write_word;
        end
    end

    wire op_clk;

    ite_clock_gate u_op_gate (
        .clk       (clk),
        .enable    (op_load),
        .scan_en   (scan_en),
        .gated_clk (op_clk)
    );

    always @(posedge op_clk) begin
        if (scan_en) begin
            op_io <= {op_io[113:0], write_bits[49]};
        end else begin
            op_io <= op_io_next;
        end
    end

    wire retry_clk;

    ite_clock_gate u_retry_gate (
        .clk       (clk),
        .enable    (retry_push | take_swap),
        .scan_en   (scan_en),
        .gated_clk (retry_clk)
    );

    always @(posedge retry_clk) begin
        if (scan_en) begin
            retry_data <= {retry_data[113:0], op_io[114]};
        end else if (take_swap) begin
            retry_data <= op_io;
        end else begin
            retry_data <= retry_io;
        end
    end

    wire table_clk;

    ite_clock_gate u_table_gate (
        .clk       (clk),
        .enable    (tbl_wr_valid & ~table_valid),
        .scan_en   (scan_en),
        .gated_clk (table_clk)
    );

    always @(posedge table_clk) begin
        if (scan_en) begin
            {table_index, table_data} <= {table_index[6:0], table_data, retry_data[114]};
        end else begin
            table_index <= tbl_wr_index;
            table_data  <= tbl_wr_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pf_masks <= 256'd0;
        end else if (scan_en) begin
            pf_masks <= {pf_masks[254:0], table_index[7]};
        end else begin
            pf_masks <= pf_masks_next;
        end
    end

    assign scan_out = pf_masks[255];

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
            // No free is lost: a table entry is always found
            assert (!pf_in_valid || match_any || empty_any);
            assert (!(retry_push && retry_valid));
            // An allocated NCQ tag is never waiting in the table as well as in memory
            assert (!(phase_modify && ncq_taken) || ((op_word[49:18] & pf_hits_q) == 32'd0));
            // The one-hot phase agrees with the phase count
            assert (phase_onehot == (4'd1 << phase));
            // A descriptor take never meets the late pop of the one before it
            assert (!(take_desc && desc_take));
            // The registered push follows the verdict of the frame's select cycle
            assert (push_due == (phase_select & op_valid & (verdict == VERDICT_GO)));
        end
    end

    // The next values of the attribute SRAM's port registers change only at a rising
    // edge of clk, as the macro pins do in its wrapper. A change between edges, as from
    // an asynchronous clear in their fan-in, can fall inside the registers' setup window
    // and take part of an access into a table that is kept through rst_n. The check
    // starts at the eighth edge, and holds outside test mode, where the port resets
    // drive the flops and scan and MBIST void the table.
    wire [60:0] port_next  = {attr_en_next, attr_we_next, attr_addr_next, write_word, write_load};
    realtime    edge_time  = 0.0;
    reg  [3:0]  edge_count = 4'd0;
    reg         low_seen   = 1'b0;

    always @(posedge clk) begin
        edge_time = $realtime;
        if (edge_count != 4'd8)
            edge_count = edge_count + 4'd1;
        low_seen = 1'b0;
    end

    always @(negedge clk)
        low_seen = 1'b1;

    always @(port_next)
        assert (test_mode || edge_count != 4'd8 || (clk && (low_seen || $realtime == edge_time)));

    // The same holds for the inputs of the registers that hand a ring commit towards the
    // target tables: the set input of table_valid and the enable of their clock gate, and
    // the inputs of table_sel, table_index and table_data. Their fan-in, from the ring's
    // crossings on, takes the clocked core reset (ports document, 8.3).
    wire [73:0] hand_next = {tbl_wr_valid & ~table_valid, tbl_wr_sel, tbl_wr_index, tbl_wr_data};

    always @(hand_next)
        assert (test_mode || edge_count != 4'd8 || (clk && (low_seen || $realtime == edge_time)));
`endif

endmodule
