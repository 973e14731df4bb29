// ---------------------------------------------------------------------------
// ite_error_status.v : ATA status of the ERR records behind code 2
// ---------------------------------------------------------------------------

module ite_error_status (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_in,
    output wire        scan_out,

    // ERR records of the four record lanes in their check cycle, and their
    // targets and ATA status bits 7:1 registered from that cycle
    input  wire [3:0]  err_check,
    input  wire [31:0] err_target,
    input  wire [27:0] err_status,

    // Code 2 completions owed or in the completion pipeline
    input  wire        error_pending,

    // Status for the target of the completion being built, registered, so it
    // answers the target of the previous cycle
    input  wire [7:0]  lookup_target,
    output wire [7:0]  lookup_status,

    // Hold request for the record ports, and stop request for inbound frames
    output wire        table_high,
    output wire        table_stop
);

    // The hold rises in the check cycle of the first record kept and stays until the
    // table empties. Status FIS records pass the hold, so the table is bounded by
    // stopping inbound frames at the phy ports instead, from the cycle after 5 or more
    // ERR records are kept, being appended or in their check cycle. Up to 20 more can
    // then arrive: one in each slice's port register and two for each phy in its record
    // queue or under way. The sum rises by at most 4 a cycle, so it is at most 8 when
    // the stop is asked for, and 8 + 20 fills the 28 entries.
    localparam       ENTRIES    = 28;
    localparam [4:0] LIMIT      = 5'd28;
    localparam [5:0] STOP_LEVEL = 6'd5;

    // The failed masks of a broadcast reach the owed and quarantine masks 3 cycles
    // after its records are written here. The table empties only once that time has
    // passed with no new record and no code 2 completion owed or being built.
    localparam [2:0] QUIET = 3'd7;

    // Entry fields: target 14:7, ATA status bits 7:1 in 6:0. Bit 0, ERR, is set in
    // every record kept.
    localparam WIDTH = 15;

    reg  [3:0] lane_valid;
    reg  [4:0] count;
    reg  [2:0] quiet;
    reg  [7:0] lookup_q;

    wire appending = |lane_valid;
    wire settled   = (quiet == 3'd0) & ~appending & ~error_pending;

    assign table_high = (|err_check) | appending | (count != 5'd0);

    wire [2:0] appending_count = {2'd0, lane_valid[0]} + {2'd0, lane_valid[1]}
                               + {2'd0, lane_valid[2]} + {2'd0, lane_valid[3]};
    wire [2:0] checking_count  = {2'd0, err_check[0]} + {2'd0, err_check[1]}
                               + {2'd0, err_check[2]} + {2'd0, err_check[3]};
    wire [5:0] kept            = {1'b0, count} + {3'd0, appending_count} + {3'd0, checking_count};

    assign table_stop = (kept >= STOP_LEVEL);

    // -----------------------------------------------------------------------
    // Append
    // -----------------------------------------------------------------------

    // Records are appended in lane order after the last entry, so a later ERR
    // record of a target lies above its earlier ones
    reg [23:0] place;
    reg [5:0]  added;
    integer    j;

    always @* begin
        added = 6'd0;
        for (j = 0; j < 4; j = j + 1) begin
            place[j*6 +: 6] = {1'b0, count} + added;
            added           = added + {5'd0, lane_valid[j]};
        end
    end

    wire [5:0] count_sum  = {1'b0, count} + added;
    wire       full       = (count_sum > ENTRIES);
    wire [4:0] count_next = settled ? 5'd0 : (full ? LIMIT : count_sum[4:0]);

    // -----------------------------------------------------------------------
    // Entries
    // -----------------------------------------------------------------------

    wire [ENTRIES*WIDTH-1:0] bank;
    wire [ENTRIES:0]         chain;
    wire [ENTRIES-1:0]       match;

    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            wire [3:0]       hit;
            wire             gated_clk;
            reg  [WIDTH-1:0] entry;

            assign hit[0] = lane_valid[0] & (place[0*6 +: 6] == e);
            assign hit[1] = lane_valid[1] & (place[1*6 +: 6] == e);
            assign hit[2] = lane_valid[2] & (place[2*6 +: 6] == e);
            assign hit[3] = lane_valid[3] & (place[3*6 +: 6] == e);

            ite_clock_gate u_gate (
                .clk       (clk),
                .enable    (|hit),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (scan_en) begin
                    entry <= {entry[WIDTH-2:0], chain[e]};
                end else begin
                    entry <= ({WIDTH{hit[0]}} & {err_target[7:0],   err_status[6:0]})
                           | ({WIDTH{hit[1]}} & {err_target[15:8],  err_status[13:7]})
                           | ({WIDTH{hit[2]}} & {err_target[23:16], err_status[20:14]})
                           | ({WIDTH{hit[3]}} & {err_target[31:24], err_status[27:21]});
                end
            end

            assign bank[e*WIDTH +: WIDTH] = entry;
            assign chain[e+1]             = entry[WIDTH-1];
            assign match[e]               = (count > e) & (entry[14:7] == lookup_target);
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Lookup
    // -----------------------------------------------------------------------

    // The newest entry of the target is taken, by a tree of 32 leaves in which the
    // upper half wins wherever it matches. A priority chain over the 28 entries put
    // about 20 gates between the context register and the completion FIFO (run r51's
    // placed top, -5.0 ns at the slow corner). The result is registered here, and the
    // completion unit puts it into the completion word in the next cycle, so that the
    // tree and the word's path into the completion FIFO fall in different cycles.
    localparam LEAVES = 32;

    wire [2*LEAVES-1:0]   node_any;
    wire [2*LEAVES*7-1:0] node_status;

    genvar n;
    generate
        for (n = 0; n < LEAVES; n = n + 1) begin : g_leaf
            if (n < ENTRIES) begin : g_entry_leaf
                assign node_any[LEAVES+n]             = match[n];
                assign node_status[(LEAVES+n)*7 +: 7] = bank[n*WIDTH +: 7] & {7{match[n]}};
            end else begin : g_empty_leaf
                assign node_any[LEAVES+n]             = 1'b0;
                assign node_status[(LEAVES+n)*7 +: 7] = 7'd0;
            end
        end

        for (n = 1; n < LEAVES; n = n + 1) begin : g_node
            assign node_any[n]           = node_any[2*n] | node_any[2*n+1];
            assign node_status[n*7 +: 7] = node_any[2*n+1] ? node_status[(2*n+1)*7 +: 7] : node_status[(2*n)*7 +: 7];
        end
    endgenerate

    assign node_any[0]      = 1'b0;
    assign node_status[6:0] = 7'd0;

    wire [7:0] lookup_next = {node_status[7 +: 7], node_any[1]};

    assign lookup_status = lookup_q;

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid <= 4'd0;
            count      <= 5'd0;
            quiet      <= 3'd0;
            lookup_q   <= 8'd0;
        end else if (scan_en) begin
            {lane_valid, count, quiet, lookup_q} <= {lane_valid[2:0], count, quiet, lookup_q, chain[ENTRIES]};
        end else begin
            lane_valid <= err_check;
            count      <= count_next;
            lookup_q   <= lookup_next;
            if (appending)
                quiet <= QUIET;
            else if (quiet != 3'd0)
                quiet <= quiet - 3'd1;
        end
    end

    assign chain[0] = scan_in;
    assign scan_out = lane_valid[3];

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    // Scan-loaded state breaks this, so it holds outside scan shift only. It is
    // judged once a reset has been seen at a clock edge, because in gate-level
    // simulation every register starts from a random value.
`ifndef SYNTHESIS
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
        if (reset_seen && rst_n && !scan_en) begin
            // The table never overflows
            assert (!full);
        end
    end

    // Stop bounds: the sum is at most 8 when the stop is asked for, and while it is asked
    // for, at most 20 ERR records reach their check cycle that the sum did not count
    reg       stop_before = 1'b0;
    reg [5:0] late        = 6'd0;

    always @(posedge clk) begin
        stop_before <= table_stop;
        if (table_stop && !stop_before)
            late <= 6'd0;
        else if (table_stop)
            late <= late + {3'd0, checking_count};
        if (reset_seen && rst_n && !scan_en) begin
            assert (!(table_stop && !stop_before) || (kept <= STOP_LEVEL + 6'd3));
            assert (late <= 6'd20);
        end
    end
`endif

endmodule
