// ---------------------------------------------------------------------------
// ite_slice_matcher.v : NCQ command table and broadcast match
// ---------------------------------------------------------------------------

module ite_slice_matcher (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         scan_in,
    output wire         scan_out,

    // Broadcast lanes from the top
    input  wire [3:0]   req_bcast_valid,
    input  wire [31:0]  req_bcast_target,
    input  wire [127:0] req_bcast_sactive,
    input  wire [7:0]   req_bcast_flags,

    // Retire and abort from the top
    input  wire         req_retire_valid,
    input  wire [5:0]   req_retire_slot,
    input  wire         req_abort,

    // Delivered STP commands from the transmit side
    input  wire [1:0]   sent_valid,
    input  wire [11:0]  sent_slot,
    input  wire [1:0]   sent_stp,
    input  wire [15:0]  sent_target,
    input  wire [9:0]   sent_ncq,

    // Lanes to the transmit side, and the queued commands it drops
    output wire [3:0]   bsy_clear_valid,
    output wire [3:0]   err_valid,
    output wire [31:0]  bsy_clear_target,
    input  wire [63:0]  err_failed_mask,
    output wire [63:0]  tag_clear_mask,
    output wire         sent_parked,

    // Freed and failed slots to the top
    output wire         ret_freed_valid,
    output wire [63:0]  ret_freed_mask,
    output wire [63:0]  ret_failed_mask,

    // Registered abort level for the receive side
    output wire         abort_level
);

    // -----------------------------------------------------------------------
    // Broadcast and retire registers
    // -----------------------------------------------------------------------

    reg  [3:0]   lane_valid;
    reg  [31:0]  lane_target;
    reg  [127:0] lane_sactive;
    reg  [7:0]   lane_flags;
    reg          retire_valid;
    reg  [5:0]   retire_slot;
    reg          abort;

    // The transmit side reads its own copy of the lane registers, which
    // keeps the command table's compare fanout off its ERR-lane drops
    reg  [3:0]   copy_valid;
    reg  [31:0]  copy_target;
    reg  [7:0]   copy_flags;
    reg          copy_abort;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid   <= 4'd0;
            lane_target  <= 32'd0;
            lane_sactive <= 128'd0;
            lane_flags   <= 8'd0;
            retire_valid <= 1'b0;
            retire_slot  <= 6'd0;
            abort        <= 1'b0;
            copy_valid   <= 4'd0;
            copy_target  <= 32'd0;
            copy_flags   <= 8'd0;
            copy_abort   <= 1'b0;
        end else if (scan_en) begin
            {lane_valid, lane_target, lane_sactive, lane_flags, retire_valid, retire_slot, abort, copy_valid, copy_target, copy_flags, copy_abort} <=
            {lane_valid[2:0], lane_target, lane_sactive, lane_flags, retire_valid, retire_slot, abort, copy_valid, copy_target, copy_flags, copy_abort, scan_in};
        end else begin
            lane_valid   <= req_bcast_valid;
            lane_target  <= req_bcast_target;
            lane_sactive <= req_bcast_sactive;
            lane_flags   <= req_bcast_flags;
            retire_valid <= req_retire_valid;
            retire_slot  <= req_retire_slot;
            abort        <= req_abort;
            copy_valid   <= req_bcast_valid;
            copy_target  <= req_bcast_target;
            copy_flags   <= req_bcast_flags;
            copy_abort   <= req_abort;
        end
    end

    // Lane decode, with broadcasts ignored during an abort
    wire [3:0] lane_live  = lane_valid & {4{~abort}};
    wire [3:0] lane_error = lane_live & {lane_flags[6], lane_flags[4], lane_flags[2], lane_flags[0]};
    wire [3:0] lane_good  = lane_live & ~lane_error;

    // The same decode on the copy, for the transmit side
    wire [3:0] copy_live = copy_valid & {4{~copy_abort}};

    assign bsy_clear_valid  = copy_live & {copy_flags[7], copy_flags[5], copy_flags[3], copy_flags[1]};
    assign err_valid        = copy_live & {copy_flags[6], copy_flags[4], copy_flags[2], copy_flags[0]};
    assign bsy_clear_target = copy_target;

    // -----------------------------------------------------------------------
    // Table fill
    // -----------------------------------------------------------------------

    // One entry is filled a cycle. When both phys report in the same cycle,
    // phy 1 waits in a spare register. A phy reports an STP command at most
    // every other cycle, since it waits for BSY clear between commands, so
    // the spare is always free again when needed.
    wire       sent0 = sent_valid[0] & sent_stp[0];
    wire       sent1 = sent_valid[1] & sent_stp[1];
    reg        spare_valid;
    reg  [5:0] spare_slot;
    reg  [7:0] spare_target;
    reg  [4:0] spare_ncq;

    wire       fill_valid  = sent0 | spare_valid | sent1;
    wire [5:0] fill_slot   = sent0 ? sent_slot[5:0] : (spare_valid ? spare_slot : sent_slot[11:6]);
    wire [7:0] fill_target = sent0 ? sent_target[7:0] : (spare_valid ? spare_target : sent_target[15:8]);
    wire [4:0] fill_ncq    = sent0 ? sent_ncq[4:0] : (spare_valid ? spare_ncq : sent_ncq[9:5]);
    wire       park        = sent1 & (sent0 | spare_valid);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_valid  <= 1'b0;
            spare_slot   <= 6'd0;
            spare_target <= 8'd0;
            spare_ncq    <= 5'd0;
        end else if (scan_en) begin
            {spare_valid, spare_slot, spare_target, spare_ncq} <= {spare_slot, spare_target, spare_ncq, lane_valid[3]};
        end else begin
            spare_valid <= ~abort & (park | (spare_valid & sent0));
            if (park) begin
                spare_slot   <= sent_slot[11:6];
                spare_target <= sent_target[15:8];
                spare_ncq    <= sent_ncq[9:5];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Command table and match
    // -----------------------------------------------------------------------

    reg  [63:0]  entry_valid;
    wire [63:0]  freed;
    wire [63:0]  failed;
    wire [64:0]  table_chain;
    wire [63:0]  filled;

    assign table_chain[0] = spare_valid;

    genvar e;
    generate
        for (e = 0; e < 64; e = e + 1) begin : g_entry
            localparam [5:0] SLOT = e;

            wire       fill = fill_valid & (fill_slot == SLOT);
            wire       gated_clk;
            reg  [7:0] target;
            reg  [4:0] ncq;
            wire [3:0] target_hit;
            wire [3:0] tag_hit;

            ite_clock_gate u_gate (
                .clk       (clk),
                .enable    (fill),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (scan_en) begin
                    {target, ncq} <= {target[6:0], ncq, table_chain[e]};
                end else begin
                    target <= fill_target;
                    ncq    <= fill_ncq;
                end
            end

            assign target_hit[0] = (target == lane_target[7:0]);
            assign target_hit[1] = (target == lane_target[15:8]);
            assign target_hit[2] = (target == lane_target[23:16]);
            assign target_hit[3] = (target == lane_target[31:24]);
            assign tag_hit[0]    = lane_sactive[{2'd0, ncq}];
            assign tag_hit[1]    = lane_sactive[{2'd1, ncq}];
            assign tag_hit[2]    = lane_sactive[{2'd2, ncq}];
            assign tag_hit[3]    = lane_sactive[{2'd3, ncq}];

            // Lanes of one cycle come from frames that ended at most a cycle apart, and
            // an SDB FIS then completes its commands ahead of an ERR lane of the target
            assign freed[e]         = entry_valid[e] & |(lane_good & target_hit & tag_hit);
            assign failed[e]        = entry_valid[e] & |(lane_error & target_hit) & ~freed[e];
            assign filled[e]        = fill;
            assign table_chain[e+1] = target[7];
        end
    endgenerate

    // An entry stays until a lane completes or fails it; a retire or an
    // abort also drops it, since the slot is then returned by other means.
    // The abort clears the whole table, with any entry filled while it is high.
    wire [63:0] retired = {64{retire_valid}} & (64'd1 << retire_slot);
    wire [63:0] cleared = freed | failed | retired;

    reg         freed_valid;
    reg  [63:0] freed_mask;
    reg  [63:0] failed_mask;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 64'd0;
            freed_valid <= 1'b0;
            freed_mask  <= 64'd0;
            failed_mask <= 64'd0;
        end else if (scan_en) begin
            {entry_valid, freed_valid, freed_mask, failed_mask} <= {entry_valid[62:0], freed_valid, freed_mask, failed_mask, table_chain[64]};
        end else begin
            // The transmit side fails a report on its way in, and the report
            // is then not entered, also when it waited in the spare
            entry_valid <= abort ? 64'd0
                                 : (entry_valid & ~cleared) | (filled & ~err_failed_mask & ~failed_mask);
            freed_valid <= |lane_live;
            freed_mask  <= freed;
            failed_mask <= failed | err_failed_mask;
        end
    end

    assign ret_freed_valid = freed_valid;
    assign ret_freed_mask  = freed_mask;
    assign ret_failed_mask = failed_mask;
    assign tag_clear_mask  = freed_mask | failed_mask;
    assign sent_parked     = spare_valid;
    assign abort_level     = abort;
    assign scan_out        = entry_valid[63];

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    // Scan-loaded state breaks this, so it holds outside test mode only.
    // It is judged out of reset, and only once a reset has been seen at a clock
    // edge, because in gate-level simulation every register starts from a random
    // value, the reset synchronizer's too.
`ifndef SYNTHESIS
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
        if (reset_seen && rst_n && !scan_en && !test_mode) begin
            // The transmit side's copy agrees with the lane registers
            assert ({copy_valid, copy_target, copy_flags, copy_abort} == {lane_valid, lane_target, lane_flags, abort});
        end
    end
`endif

endmodule
