// ---------------------------------------------------------------------------
// ite_slice_tx_busy.v : STP BSY holds and broadcast lane matches
// ---------------------------------------------------------------------------

module ite_slice_tx_busy #(
    parameter OPEN_SLOTS = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire                    scan_in,
    output wire                    scan_out,
    input  wire                    abort_all,

    // Entries 0 and 1 belong to phy 0, entries 2 and 3 to phy 1
    input  wire [1:0]              alloc,
    input  wire [1:0]              retract,
    input  wire [15:0]             alloc_target,
    output wire [1:0]              has_free,
    output wire [3:0]              alloc_entry,

    // Last dword of an STP frame passing phy_tx, per phy
    input  wire [1:0]              fis_passed,

    // Broadcast lanes
    input  wire [3:0]              clear_valid,
    input  wire [3:0]              err_valid,
    input  wire [31:0]             lane_target,
    output wire [3:0]              cleared,

    // Lookup for a request being received
    input  wire [7:0]              lookup_target,
    output wire                    lookup_hit,
    output wire [1:0]              lookup_entry,

    // STP commands failed by an ERR lane
    input  wire [OPEN_SLOTS-1:0]   slot_undelivered,
    input  wire [OPEN_SLOTS-1:0]   slot_reported,
    input  wire [OPEN_SLOTS-1:0]   slot_stp,
    input  wire [8*OPEN_SLOTS-1:0] slot_target,
    input  wire [8*OPEN_SLOTS-1:0] slot_itt,
    output wire [OPEN_SLOTS-1:0]   err_drop,
    output reg  [63:0]             err_failed_mask
);

    reg [3:0]  valid_q;
    reg [31:0] target_q;
    reg [3:0]  cleared_q;
    reg [1:0]  last_q;
    reg [1:0]  passed_q;
    reg [1:0]  unsent_q;

    integer entry;
    integer lane;
    integer i;

    // -----------------------------------------------------------------------
    // BSY clear lanes against the table
    // -----------------------------------------------------------------------

    reg [3:0] clear_hit;

    always @* begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
            clear_hit[entry] = 1'b0;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (clear_valid[lane] && (lane_target[lane*8 +: 8] == target_q[entry*8 +: 8]))
                    clear_hit[entry] = 1'b1;
            end
        end
    end

    // A BSY clear counts when it reaches the slice after the FIS's last dword
    // has passed phy_tx. A lane meets the table a cycle after the port, so the
    // entry last taken for a phy ignores clears up to the cycle after the pass.
    wire [3:0] unsent = {unsent_q[1] & last_q[1], unsent_q[1] & ~last_q[1],
                         unsent_q[0] & last_q[0], unsent_q[0] & ~last_q[0]};
    wire [3:0] clear_live = clear_hit & ~unsent;

    // Allocation and retract
    wire [3:0] take;
    wire [3:0] drop;

    assign take[0] = alloc[0] & ~valid_q[0];
    assign take[1] = alloc[0] &  valid_q[0];
    assign take[2] = alloc[1] & ~valid_q[2];
    assign take[3] = alloc[1] &  valid_q[2];

    assign drop[0] = retract[0] & ~last_q[0];
    assign drop[1] = retract[0] &  last_q[0];
    assign drop[2] = retract[1] & ~last_q[1];
    assign drop[3] = retract[1] &  last_q[1];

    assign has_free[0] = ~(valid_q[0] & valid_q[1]);
    assign has_free[1] = ~(valid_q[2] & valid_q[3]);
    assign alloc_entry = {1'b1, valid_q[2], 1'b0, valid_q[0]};

    // Lookup
    wire [3:0] lookup_match;

    assign lookup_match[0] = valid_q[0] & (target_q[7:0]   == lookup_target);
    assign lookup_match[1] = valid_q[1] & (target_q[15:8]  == lookup_target);
    assign lookup_match[2] = valid_q[2] & (target_q[23:16] == lookup_target);
    assign lookup_match[3] = valid_q[3] & (target_q[31:24] == lookup_target);

    assign lookup_hit      = |lookup_match;
    assign lookup_entry[0] = lookup_match[1] | lookup_match[3];
    assign lookup_entry[1] = lookup_match[2] | lookup_match[3];

    // -----------------------------------------------------------------------
    // Table
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q   <= 4'd0;
            target_q  <= 32'd0;
            cleared_q <= 4'd0;
            last_q    <= 2'd0;
            passed_q  <= 2'd0;
            unsent_q  <= 2'd0;
        end else if (scan_en) begin
            {valid_q, target_q, cleared_q, last_q, passed_q, unsent_q} <= {valid_q[2:0], target_q, cleared_q, last_q, passed_q, unsent_q, scan_in};
        end else if (abort_all) begin
            valid_q   <= 4'd0;
            cleared_q <= 4'd0;
            passed_q  <= 2'd0;
            unsent_q  <= 2'd0;
        end else begin
            valid_q   <= (valid_q & ~clear_live & ~drop) | take;
            cleared_q <= valid_q & (clear_live | drop);
            passed_q  <= fis_passed;
            unsent_q  <= alloc | (unsent_q & ~passed_q);

            if (alloc[0])
                last_q[0] <= valid_q[0];
            if (alloc[1])
                last_q[1] <= valid_q[2];

            if (take[0])
                target_q[7:0] <= alloc_target[7:0];
            if (take[1])
                target_q[15:8] <= alloc_target[7:0];
            if (take[2])
                target_q[23:16] <= alloc_target[15:8];
            if (take[3])
                target_q[31:24] <= alloc_target[15:8];
        end
    end

    assign scan_out = valid_q[3];
    assign cleared  = cleared_q;

    // -----------------------------------------------------------------------
    // ERR lanes against the STP commands that the slice holds
    // -----------------------------------------------------------------------

    reg [OPEN_SLOTS-1:0] err_hit;

    always @* begin
        for (i = 0; i < OPEN_SLOTS; i = i + 1) begin
            err_hit[i] = 1'b0;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (err_valid[lane] && (lane_target[lane*8 +: 8] == slot_target[i*8 +: 8]))
                    err_hit[i] = 1'b1;
            end
        end
    end

    // A command whose sent report has left is failed in the mask alone, since
    // its slot may already take a new request
    assign err_drop = err_hit & slot_undelivered & slot_stp;

    wire [OPEN_SLOTS-1:0] err_reported = err_hit & slot_reported & slot_stp;

    always @* begin
        err_failed_mask = 64'd0;
        for (i = 0; i < OPEN_SLOTS; i = i + 1) begin
            if (err_drop[i] | err_reported[i])
                err_failed_mask = err_failed_mask | (64'd1 << slot_itt[i*8 +: 6]);
        end
    end

endmodule
