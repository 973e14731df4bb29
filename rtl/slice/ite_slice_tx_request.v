// ---------------------------------------------------------------------------
// ite_slice_tx_request.v : request receiver and slot credit return
// ---------------------------------------------------------------------------

module ite_slice_tx_request #(
    parameter OPEN_SLOTS = 8
) (
    input  wire                             clk,
    input  wire                             rst_n,
    input  wire                             scan_en,
    input  wire                             scan_in,
    output wire                             scan_out,

    // Slice ports
    input  wire                             req_valid,
    input  wire                             req_first,
    input  wire [31:0]                      req_data,
    input  wire                             req_retire_valid,
    input  wire [5:0]                       req_retire_slot,
    input  wire                             req_abort,
    input  wire                             cfg_loaded,
    output wire [1:0]                       ret_credit,

    // Registered request
    output wire [31:0]                      data,
    output wire [4:0]                       beat,
    output wire [OPEN_SLOTS-1:0]            fill_slot,
    output wire [OPEN_SLOTS-1:0]            recv_start,
    output wire [OPEN_SLOTS-1:0]            recv_done,
    output wire [OPEN_SLOTS-1:0]            recv_arriving,
    output wire [OPEN_SLOTS*OPEN_SLOTS-1:0] slot_before,
    output wire [7:0]                       fill_target,
    output wire [23:0]                      fill_dest,
    output wire                             retire_valid,
    output wire [5:0]                       retire_slot,
    output wire                             abort_all,
    output wire                             abort_rise,

    // Slot status
    input  wire [OPEN_SLOTS-1:0]            slot_free,
    input  wire                             freed_by_write,
    input  wire                             freed_by_retire,
    input  wire [1:0]                       freed_by_ack
);

    // -----------------------------------------------------------------------
    // Port registers
    // -----------------------------------------------------------------------

    reg        valid_q;
    reg        first_q;
    reg [31:0] data_q;
    reg        retire_valid_q;
    reg [5:0]  retire_slot_q;
    reg        abort_q;

    // The abort register leaves reset set, so no credit leaves before the
    // port's own abort level has been sampled
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q        <= 1'b0;
            first_q        <= 1'b0;
            data_q         <= 32'd0;
            retire_valid_q <= 1'b0;
            retire_slot_q  <= 6'd0;
            abort_q        <= 1'b1;
        end else if (scan_en) begin
            {valid_q, first_q, data_q, retire_valid_q, retire_slot_q, abort_q} <=
                {first_q, data_q, retire_valid_q, retire_slot_q, abort_q, scan_in};
        end else begin
            valid_q        <= req_valid;
            first_q        <= req_first;
            data_q         <= req_data;
            retire_valid_q <= req_retire_valid;
            retire_slot_q  <= req_retire_slot;
            abort_q        <= req_abort;
        end
    end

    // -----------------------------------------------------------------------
    // Beat count and slot choice
    // -----------------------------------------------------------------------

    reg                  active_q;
    reg [2:0]            count_q;
    reg                  final_q;
    reg                  near_q;
    reg [OPEN_SLOTS-1:0] next_free_q;
    reg [OPEN_SLOTS-1:0] fill_q;
    reg [7:0]            target_q;
    reg [23:0]           dest_q;
    reg [1:0]            credit_q;
    reg [3:0]            announce_q;
    reg                  abort_seen_q;
    reg [3:0]            owed_q;

    localparam [3:0] SLOT_COUNT = OPEN_SLOTS[3:0];

    reg [OPEN_SLOTS-1:0] lowest_free;
    integer              i;

    always @* begin
        lowest_free = {OPEN_SLOTS{1'b0}};
        for (i = OPEN_SLOTS - 1; i >= 0; i = i - 1) begin
            if (slot_free[i])
                lowest_free = {{(OPEN_SLOTS-1){1'b0}}, 1'b1} << i;
        end
    end

    // Up to four slots are freed in a cycle and two credits leave, so the
    // rest is owed and returned in the following cycles
    wire [2:0] freed_now  = {2'd0, freed_by_write} + {2'd0, freed_by_retire} +
                            {2'd0, freed_by_ack[0]} + {2'd0, freed_by_ack[1]};
    wire [3:0] owed_total = owed_q + {1'b0, freed_now};
    wire [1:0] owed_pay   = (owed_total >= 4'd2) ? 2'd2 : owed_total[1:0];

    wire first_beat = valid_q & first_q;
    wire next_beat  = valid_q & ~first_q & active_q;
    // The last beat has a flag register of its own, which keeps the count
    // decode off the connection managers' stream pick
    wire last_beat  = next_beat & final_q;

    // Beats 3 and 4 share one too. Beats come on consecutive cycles, so from
    // beat 3 on the request completes in the next cycle unless an abort
    // intervenes, and the stream pick may take it a cycle early.
    wire near_beat  = next_beat & near_q;

    assign beat[0] = first_beat;
    assign beat[1] = next_beat & (count_q == 3'd1);
    assign beat[2] = next_beat & (count_q == 3'd2);
    assign beat[3] = next_beat & (count_q == 3'd3);
    assign beat[4] = last_beat;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q     <= 1'b0;
            count_q      <= 3'd0;
            final_q      <= 1'b0;
            near_q       <= 1'b0;
            next_free_q  <= {OPEN_SLOTS{1'b0}};
            fill_q       <= {OPEN_SLOTS{1'b0}};
            target_q     <= 8'd0;
            dest_q       <= 24'd0;
            credit_q     <= 2'd0;
            announce_q   <= SLOT_COUNT;
            abort_seen_q <= 1'b0;
            owed_q       <= 4'd0;
        end else if (scan_en) begin
            {active_q, count_q, final_q, near_q, next_free_q, fill_q, target_q, dest_q, credit_q, announce_q, abort_seen_q, owed_q} <=
                {count_q, final_q, near_q, next_free_q, fill_q, target_q, dest_q, credit_q, announce_q, abort_seen_q, owed_q, valid_q};
        end else begin
            next_free_q  <= lowest_free;
            abort_seen_q <= abort_q;

            // Every slot is announced after reset and after an abort ends,
            // and not before the held configuration words have arrived
            if (abort_q) begin
                credit_q   <= 2'd0;
                announce_q <= SLOT_COUNT;
                owed_q     <= 4'd0;
            end else if (abort_seen_q | ~cfg_loaded) begin
                credit_q <= 2'd0;
                owed_q   <= owed_total;
            end else if (announce_q >= 4'd2) begin
                credit_q   <= 2'd2;
                announce_q <= announce_q - 4'd2;
                owed_q     <= owed_total;
            end else if (announce_q == 4'd1) begin
                credit_q   <= 2'd1;
                announce_q <= 4'd0;
                owed_q     <= owed_total;
            end else begin
                credit_q <= owed_pay;
                owed_q   <= owed_total - {2'd0, owed_pay};
            end

            if (abort_q) begin
                active_q <= 1'b0;
            end else if (first_beat) begin
                active_q <= 1'b1;
                count_q  <= 3'd1;
                final_q  <= 1'b0;
                near_q   <= 1'b0;
                fill_q   <= next_free_q;
                target_q <= data_q[15:8];
            end else if (last_beat) begin
                active_q <= 1'b0;
            end else if (next_beat) begin
                count_q <= count_q + 3'd1;
                final_q <= count_q == 3'd3;
                near_q  <= count_q >= 3'd2;
            end

            // Low destination bits of the request being stored, the first
            // dword of its frame when it starts as it arrives
            if (beat[2])
                dest_q <= data_q[23:0];
        end
    end

    // -----------------------------------------------------------------------
    // Arrival order
    // -----------------------------------------------------------------------

    // One bit for each pair of slots i < j, set while slot i's request came
    // first. A request goes behind every other from its first beat on.
    localparam PAIRS = OPEN_SLOTS * (OPEN_SLOTS - 1) / 2;

    reg  [PAIRS-1:0] order_q;
    wire [PAIRS-1:0] order_next;

    genvar a;
    genvar b;
    generate
        for (a = 0; a < OPEN_SLOTS; a = a + 1) begin : g_first
            assign slot_before[a*OPEN_SLOTS + a] = 1'b0;
            for (b = a + 1; b < OPEN_SLOTS; b = b + 1) begin : g_second
                localparam PAIR = a * OPEN_SLOTS - a * (a + 1) / 2 + b - a - 1;

                assign order_next[PAIR]              = recv_start[b] | (order_q[PAIR] & ~recv_start[a]);
                assign slot_before[a*OPEN_SLOTS + b] = ~order_q[PAIR];
                assign slot_before[b*OPEN_SLOTS + a] = order_q[PAIR];
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            order_q <= {PAIRS{1'b0}};
        else if (scan_en)
            order_q <= {order_q[PAIRS-2:0], active_q};
        else
            order_q <= order_next;
    end

    assign scan_out     = order_q[PAIRS-1];

    assign data         = data_q;
    assign fill_slot    = first_beat ? next_free_q : fill_q;
    assign recv_start   = {OPEN_SLOTS{first_beat & ~abort_q}} & next_free_q;
    assign recv_done    = {OPEN_SLOTS{last_beat & ~abort_q}} & fill_q;
    assign recv_arriving = {OPEN_SLOTS{near_beat & ~abort_q}} & fill_q;
    assign fill_target  = target_q;
    assign fill_dest    = dest_q;
    assign retire_valid = retire_valid_q & ~abort_q;
    assign retire_slot  = retire_slot_q;
    assign abort_all        = abort_q;
    assign abort_rise       = abort_q & ~abort_seen_q;
    assign ret_credit   = credit_q;

endmodule
