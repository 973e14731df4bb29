// ---------------------------------------------------------------------------
// ite_slice_tx_fail.v : delivery failure records from failed slots
// ---------------------------------------------------------------------------

module ite_slice_tx_fail #(
    parameter OPEN_SLOTS = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire                    scan_in,
    output wire                    scan_out,
    input  wire                    abort_all,

    input  wire [OPEN_SLOTS-1:0]   slot_failed,
    input  wire [8*OPEN_SLOTS-1:0] slot_itt,
    input  wire [3*OPEN_SLOTS-1:0] slot_reason,
    output wire [OPEN_SLOTS-1:0]   taken,

    output wire                    fail_valid,
    output wire [5:0]              fail_slot,
    output wire [7:0]              fail_reason,
    input  wire                    fail_ready
);

    reg                  valid_q;
    reg [OPEN_SLOTS-1:0] pick_q;
    reg [5:0]            slot_q;
    reg [2:0]            reason_q;

    // Lowest failed slot
    reg [OPEN_SLOTS-1:0] lowest;
    reg [5:0]            lowest_slot;
    reg [2:0]            lowest_reason;
    integer              i;

    always @* begin
        lowest = {OPEN_SLOTS{1'b0}};
        for (i = OPEN_SLOTS - 1; i >= 0; i = i - 1) begin
            if (slot_failed[i])
                lowest = {{(OPEN_SLOTS-1){1'b0}}, 1'b1} << i;
        end

        lowest_slot   = 6'd0;
        lowest_reason = 3'd0;
        for (i = 0; i < OPEN_SLOTS; i = i + 1) begin
            lowest_slot   = lowest_slot   | ({6{lowest[i]}} & slot_itt[i*8 +: 6]);
            lowest_reason = lowest_reason | ({3{lowest[i]}} & slot_reason[i*3 +: 3]);
        end
    end

    wire accept = valid_q & fail_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q  <= 1'b0;
            pick_q   <= {OPEN_SLOTS{1'b0}};
            slot_q   <= 6'd0;
            reason_q <= 3'd0;
        end else if (scan_en) begin
            {valid_q, pick_q, slot_q, reason_q} <= {pick_q, slot_q, reason_q, scan_in};
        end else if (abort_all) begin
            valid_q <= 1'b0;
        end else if (accept) begin
            valid_q <= 1'b0;
        end else if (~valid_q) begin
            valid_q  <= |slot_failed;
            pick_q   <= lowest;
            slot_q   <= lowest_slot;
            reason_q <= lowest_reason;
        end
    end

    assign scan_out    = valid_q;

    assign taken       = pick_q & {OPEN_SLOTS{accept & ~abort_all}};
    assign fail_valid  = valid_q;
    assign fail_slot   = slot_q;
    assign fail_reason = {5'd0, reason_q};

endmodule
