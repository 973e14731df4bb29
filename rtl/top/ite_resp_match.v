// ---------------------------------------------------------------------------
// ite_resp_match.v : response records, broadcasts and tag frees
// ---------------------------------------------------------------------------

module ite_resp_match (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         scan_in,
    output wire         scan_out,

    // Slice returns (after the clamps)
    input  wire [7:0]   ret_sent_valid,
    input  wire [47:0]  ret_sent_slot,
    input  wire [3:0]   ret_rec_valid,
    input  wire [255:0] ret_rec_data,
    input  wire [3:0]   ret_freed_valid,
    input  wire [255:0] ret_freed_mask,
    input  wire [255:0] ret_failed_mask,

    // Isolation abort of slices 2 and 3
    input  wire         abort_clear,
    output wire [3:0]   rec_arriving,
    output wire [127:0] record_free_sw,

    // Tag updates. Records free their ITTs through record_free_valid and record_free_itt,
    // which the allocator decodes beside its masks; free_set and pending_set carry the
    // freed-slot masks alone.
    output wire [3:0]   record_free_valid,
    output wire [31:0]  record_free_itt,
    output wire [255:0] free_set,
    output wire [3:0]   free_any,
    output wire [255:0] pending_set,
    output wire [255:0] quar_set,
    output wire [255:0] owed_good_set,
    output wire [255:0] owed_fail_set,
    output wire [127:0] awaiting_sw,

    // Records owing a completion, one lane per slice record port
    output wire [3:0]   rec_push,
    output wire [87:0]  rec_entry,
    output wire [3:0]   halt_push,
    output wire [31:0]  halt_target,

    // ATA status of the ERR records behind the code 2 completions owed
    input  wire         error_pending,
    input  wire [7:0]   error_target,
    output wire [7:0]   error_status,
    output wire         error_high,
    output wire         error_stop,

    // Broadcasts to the slices
    output reg  [3:0]   req_bcast_valid,
    output reg  [31:0]  req_bcast_target,
    output reg  [127:0] req_bcast_sactive,
    output reg  [7:0]   req_bcast_flags,

    output reg  [7:0]   stat_dropped
);

    // Input registers
    reg [7:0]   sent_valid;
    reg [47:0]  sent_slot;
    reg [3:0]   rec_valid;
    reg [255:0] rec_data;
    reg [3:0]   freed_valid;
    reg [255:0] freed_mask;
    reg [255:0] failed_mask;

    reg [255:0] awaiting_q;

    // Parts of the record checks, registered at the end of the check cycle
    reg [3:0]   check_ssp;
    reg [3:0]   check_awaited;
    reg [3:0]   check_clash;
    reg [3:0]   check_failure;
    reg [3:0]   check_droppable;

    // Records whose tags are freed in this cycle
    wire [3:0]  ssp_ok_now = check_ssp & check_awaited & ~check_clash;
    wire [3:0]  free_valid = ssp_ok_now | check_failure;
    reg  [31:0] free_itt;

    assign awaiting_sw = awaiting_q[255:128];

    // -----------------------------------------------------------------------
    // Record checks
    // -----------------------------------------------------------------------

    reg [3:0]  ssp_record;
    reg [3:0]  awaited;
    reg [3:0]  clash;
    reg [3:0]  delivery_fail;
    reg [3:0]  stp_record;
    reg [3:0]  droppable;
    reg [3:0]  error_lane;
    reg [87:0] entries;
    reg [3:0]  response_failed;
    reg [31:0] targets;
    reg [31:0] record_itt;
    integer j;
    integer q;

    always @* begin
        for (j = 0; j < 4; j = j + 1) begin
            // A delivery failure names only its slot, so the slice comes from the port
            if (rec_data[j*64 +: 2] == 2'd2) begin
                record_itt[j*8 +: 8] = {j[1:0], rec_data[j*64+2 +: 6]};
            end else begin
                record_itt[j*8 +: 8] = rec_data[j*64+2 +: 8];
            end
            ssp_record[j] = rec_valid[j] & (rec_data[j*64 +: 2] == 2'd0);
            // A check in the cycle of the isolation abort reads the awaiting bits of slices 2
            // and 3 as the abort leaves them, so a RESPONSE to an ITT that the abort takes is
            // dropped
            awaited[j]    = awaiting_q[rec_data[j*64+2 +: 8]] & ~(abort_clear & rec_data[j*64+9]);
            clash[j]      = 1'b0;
            // A second record of one tag in the same cycle is dropped
            for (q = 0; q < j; q = q + 1) begin
                if (rec_valid[q] && rec_data[q*64 +: 2] == 2'd0 && rec_data[q*64+2 +: 8] == rec_data[j*64+2 +: 8]) begin
                    clash[j] = 1'b1;
                end
            end
            // The awaiting bit of a tag freed in this cycle is still set
            for (q = 0; q < 4; q = q + 1) begin
                if (free_valid[q] && free_itt[q*8 +: 8] == rec_data[j*64+2 +: 8]) begin
                    clash[j] = 1'b1;
                end
            end
            delivery_fail[j] = rec_valid[j] & (rec_data[j*64 +: 2] == 2'd2);
            stp_record[j]    = rec_valid[j] & (rec_data[j*64 +: 2] == 2'd1);
            error_lane[j]    = stp_record[j] & rec_data[j*64+31];
            droppable[j]     = rec_valid[j] & ((rec_data[j*64 +: 2] == 2'd0) | (rec_data[j*64 +: 2] == 2'd3));
            // Response data with a code other than 00h or 08h fails a GOOD status
            response_failed[j] = (rec_data[j*64+18 +: 2] == 2'b01) & (rec_data[j*64+20 +: 6] != 6'h00)
                               & (rec_data[j*64+20 +: 6] != 6'h08);
            entries[j*22 +: 22] = {response_failed[j], delivery_fail[j], record_itt[j*8 +: 8],
                                   rec_data[j*64+10 +: 8], rec_data[j*64+26], rec_data[j*64+27 +: 3]};
            targets[j*8 +: 8]   = rec_data[j*64+2 +: 8];
        end
    end

    // Tags of records are freed one cycle after the checks, from the registered check parts
    wire [1023:0] record_vec;

    genvar d;

    generate
        for (d = 0; d < 4; d = d + 1) begin : g_record_decode
            ite_decoder #(
                .INDEX_WIDTH (8)
            ) u_decode (
                .enable (free_valid[d]),
                .index  (free_itt[d*8 +: 8]),
                .onehot (record_vec[d*256 +: 256])
            );
        end
    endgenerate

    wire [255:0] record_free = record_vec[255:0] | record_vec[511:256] | record_vec[767:512] | record_vec[1023:768];

    assign record_free_sw = record_free[255:128];

    // Records reach the completion unit a cycle after the checks, pushed by the AND of the
    // registered check parts, so that its entry clock gates and FIFO counts see no record
    // decode. Halts wait the same cycle to keep their order with records.
    reg [87:0] push_entry;
    reg [3:0]  push_halt;
    reg [31:0] push_target;

    assign rec_arriving = rec_valid;
    assign rec_push     = free_valid;
    assign rec_entry    = push_entry;
    assign halt_push    = push_halt;
    assign halt_target  = push_target;

    // -----------------------------------------------------------------------
    // Mask updates
    // -----------------------------------------------------------------------

    reg [255:0] freed_gated;
    reg [255:0] failed_gated;
    reg [31:0]  bcast_target_next;
    reg [127:0] bcast_sactive_next;
    reg [7:0]   bcast_flags_next;
    integer k;

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            freed_gated[k*64 +: 64]        = freed_mask[k*64 +: 64] & {64{freed_valid[k]}};
            failed_gated[k*64 +: 64]       = failed_mask[k*64 +: 64] & {64{freed_valid[k]}};
            bcast_target_next[k*8 +: 8]    = rec_data[k*64+2 +: 8];
            bcast_sactive_next[k*32 +: 32] = rec_data[k*64+32 +: 32];
            // Flags: bit 0 ERR, bit 1 BSY clear
            bcast_flags_next[k*2 +: 2]     = {rec_data[k*64+30], rec_data[k*64+31]};
        end
    end

    // Sent reports of the two phys of a slice land in that slice's tags
    wire [511:0] sent_vec;
    wire [255:0] sent_set;

    generate
        for (d = 0; d < 8; d = d + 1) begin : g_sent_decode
            ite_decoder #(
                .INDEX_WIDTH (6)
            ) u_decode (
                .enable (sent_valid[d]),
                .index  (sent_slot[d*6 +: 6]),
                .onehot (sent_vec[d*64 +: 64])
            );
        end
        for (d = 0; d < 4; d = d + 1) begin : g_sent_slice
            assign sent_set[d*64 +: 64] = sent_vec[d*128 +: 64] | sent_vec[d*128+64 +: 64];
        end
    endgenerate

    assign record_free_valid = free_valid;
    assign record_free_itt   = free_itt;
    assign free_set          = freed_gated;

    // Slices that get a record's tag back in this cycle, found without the decoded vectors.
    // Tags of the freed-slot masks are left out: the allocator sees them one cycle later in
    // its registered free mask, which keeps the 64-bit OR of each mask, spread along the
    // return registers, off the path to the allocator's free flag.
    reg [3:0] free_any_next;
    integer   y;
    integer   z;

    always @* begin
        for (y = 0; y < 4; y = y + 1) begin
            free_any_next[y] = 1'b0;
            for (z = 0; z < 4; z = z + 1) begin
                if (free_valid[z] && free_itt[z*8+6 +: 2] == y[1:0]) begin
                    free_any_next[y] = 1'b1;
                end
            end
        end
    end

    assign free_any = free_any_next;

    assign pending_set   = free_set | failed_gated;
    assign quar_set      = failed_gated;
    assign owed_good_set = freed_gated;
    assign owed_fail_set = failed_gated;

    wire [255:0] abort_mask    = {{128{abort_clear}}, 128'd0};
    wire [255:0] awaiting_next = (awaiting_q | sent_set) & ~record_free & ~pending_set & ~abort_mask;

    // Saturating drop count, counted two cycles after the checks
    reg [3:0] dropped_q;

    wire [2:0] drop_count = {2'd0, dropped_q[0]} + {2'd0, dropped_q[1]} + {2'd0, dropped_q[2]} + {2'd0, dropped_q[3]};
    wire [8:0] drop_sum   = {1'b0, stat_dropped} + {6'd0, drop_count};

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    localparam INPUTS = 8 + 48 + 4 + 256 + 4 + 256 + 256;

    wire [INPUTS-1:0] input_chain = {sent_valid, sent_slot, rec_valid, rec_data, freed_valid, freed_mask,
                                     failed_mask};

    // Port registers, nothing in front of them
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sent_valid  <= 8'd0;
            sent_slot   <= 48'd0;
            rec_valid   <= 4'd0;
            rec_data    <= 256'd0;
            freed_valid <= 4'd0;
            freed_mask  <= 256'd0;
            failed_mask <= 256'd0;
        end else if (scan_en) begin
            {sent_valid, sent_slot, rec_valid, rec_data, freed_valid, freed_mask,
             failed_mask} <= {input_chain[INPUTS-2:0], scan_in};
        end else begin
            sent_valid  <= ret_sent_valid;
            sent_slot   <= ret_sent_slot;
            rec_valid   <= ret_rec_valid;
            rec_data    <= ret_rec_data;
            freed_valid <= ret_freed_valid;
            freed_mask  <= ret_freed_mask;
            failed_mask <= ret_failed_mask;
        end
    end

    localparam STATE = 256 + 20 + 32 + 88 + 4 + 32 + 4 + 4 + 32 + 128 + 8 + 8;

    wire [STATE-1:0] state_chain = {awaiting_q, check_ssp, check_awaited, check_clash, check_failure,
                                    check_droppable, free_itt, push_entry, push_halt, push_target,
                                    dropped_q, req_bcast_valid, req_bcast_target,
                                    req_bcast_sactive, req_bcast_flags, stat_dropped};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            awaiting_q        <= 256'd0;
            check_ssp         <= 4'd0;
            check_awaited     <= 4'd0;
            check_clash       <= 4'd0;
            check_failure     <= 4'd0;
            check_droppable   <= 4'd0;
            free_itt          <= 32'd0;
            push_entry        <= 88'd0;
            push_halt         <= 4'd0;
            push_target       <= 32'd0;
            dropped_q         <= 4'd0;
            req_bcast_valid   <= 4'd0;
            req_bcast_target  <= 32'd0;
            req_bcast_sactive <= 128'd0;
            req_bcast_flags   <= 8'd0;
            stat_dropped      <= 8'd0;
        end else if (scan_en) begin
            {awaiting_q, check_ssp, check_awaited, check_clash, check_failure,
             check_droppable, free_itt, push_entry, push_halt, push_target,
             dropped_q, req_bcast_valid, req_bcast_target,
             req_bcast_sactive, req_bcast_flags, stat_dropped} <= {state_chain[STATE-2:0], input_chain[INPUTS-1]};
        end else begin
            awaiting_q       <= awaiting_next;
            check_ssp        <= ssp_record;
            check_awaited    <= awaited;
            check_clash      <= clash;
            check_failure    <= delivery_fail;
            check_droppable  <= droppable;
            free_itt         <= record_itt;
            push_entry       <= entries;
            push_halt        <= error_lane;
            push_target      <= targets;
            dropped_q        <= check_droppable & ~ssp_ok_now;
            req_bcast_valid  <= stp_record;
            stat_dropped     <= drop_sum[8] ? 8'hff : drop_sum[7:0];
            req_bcast_target  <= bcast_target_next;
            req_bcast_sactive <= bcast_sactive_next;
            req_bcast_flags   <= bcast_flags_next;
        end
    end

    // -----------------------------------------------------------------------
    // ATA status of ERR records
    // -----------------------------------------------------------------------

    // Targets and ATA status bits 7:1 of the records, from the push registers
    reg [27:0] push_status;
    integer    f;

    always @* begin
        for (f = 0; f < 4; f = f + 1) begin
            push_status[f*7 +: 7] = push_entry[f*22+5 +: 7];
        end
    end

    ite_error_status u_error_status (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .scan_in       (state_chain[STATE-1]),
        .scan_out      (scan_out),
        .err_check     (error_lane),
        .err_target    (push_target),
        .err_status    (push_status),
        .error_pending (error_pending),
        .lookup_target (error_target),
        .lookup_status (error_status),
        .table_high    (error_high),
        .table_stop    (error_stop)
    );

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
            // No slot is reported both freed and failed in one answer
            assert ((freed_gated & failed_gated) == 256'd0);
            // Records and answers never free the same tag twice in one cycle
            assert ((record_free & freed_gated) == 256'd0);
        end
    end
`endif

endmodule
