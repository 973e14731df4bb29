// ---------------------------------------------------------------------------
// ite_req_sender.v : context write and request beats to the slices
// ---------------------------------------------------------------------------

module ite_req_sender (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         edge_rst_n,
    input  wire         test_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         scan_in,
    output wire         scan_out,

    // Grant registers and allocation
    input  wire         grant_valid,
    input  wire [2:0]   grant_phy,
    input  wire [114:0] grant_io,
    input  wire [7:0]   alloc_itt,
    input  wire         alloc_pending,
    input  wire [255:0] pending_mask,
    output reg  [3:0]   lane_busy_next,
    output wire [3:0]   lane_idle,

    // Lanes waiting for a pending ITT
    output wire [3:0]   lane_wait,
    output reg  [31:0]  lane_itt,
    output reg          request_wait,

    // Context interlock
    input  wire         pending_clear_valid,
    input  wire [7:0]   pending_clear_itt,

    // Context reads of the completion unit
    input  wire         ctx_read_request,
    input  wire [7:0]   ctx_read_itt,
    output wire         ctx_read_ack,

    // Target SAS address writes
    input  wire         sas_wr_valid,
    input  wire [7:0]   sas_wr_index,
    input  wire [63:0]  sas_wr_data,
    output wire         sas_wr_ready,

    input  wire         hold,
    input  wire         hold_read,

    // Context SRAMs (A and B share address and control)
    output reg          ctx_en,
    output reg          ctx_we,
    output reg  [7:0]   ctx_addr,
    output wire [63:0]  ctx_a_wdata,
    output reg  [63:0]  ctx_b_wdata,

    // Target SAS address SRAM
    output reg          sas_en,
    output reg          sas_we,
    output reg  [7:0]   sas_addr,
    output reg  [63:0]  sas_wdata,
    input  wire [63:0]  sas_rdata,

    // Request beats
    output wire [3:0]   req_valid,
    output wire [3:0]   req_first,
    output wire [127:0] req_data
);

    localparam STATE_IDLE  = 3'd0;
    localparam STATE_WAIT  = 3'd1;
    localparam STATE_READ  = 3'd2;
    localparam STATE_BEAT0 = 3'd3;
    localparam STATE_BEAT1 = 3'd4;
    localparam STATE_BEAT2 = 3'd5;
    localparam STATE_BEAT3 = 3'd6;
    localparam STATE_BEAT4 = 3'd7;

    reg  [11:0]  lane_state;
    reg  [3:0]   lane_phy;
    reg          check_valid;
    reg  [1:0]   check_lane;
    reg  [7:0]   check_itt;
    reg          check_wait;
    reg  [3:0]   lane_pending;
    wire [459:0] lane_io;
    reg  [63:0]  sas_q;
    reg  [31:0]  sas_low;
    reg  [50:0]  ctx_a_bits;

    assign ctx_a_wdata = {13'd0, ctx_a_bits};

    wire [3:0] lane_chain_out;

    wire [1:0] grant_slice = grant_phy[2:1];
    wire [3:0] lane_load   = {3'd0, grant_valid} << grant_slice;

    // -----------------------------------------------------------------------
    // Context write selection: one lane a cycle
    // -----------------------------------------------------------------------

    wire [3:0] lane_waiting;
    wire [3:0] lane_ready;

    genvar s;

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_ready
            assign lane_idle[s]    = (lane_state[s*3 +: 3] == STATE_IDLE);
            assign lane_waiting[s] = (lane_state[s*3 +: 3] == STATE_WAIT) & ~lane_pending[s];
            assign lane_ready[s]   = lane_waiting[s] & ~hold;
            // In its check cycle a lane's pending bit is not yet looked up, and the
            // allocator's view of its pick stands in
            wire [1:0] lane_number = s;

            assign lane_wait[s]    = (lane_state[s*3 +: 3] == STATE_WAIT) & lane_pending[s]
                                   & ~(check_valid & (check_lane == lane_number) & ~check_wait);
        end
    endgenerate

    wire [3:0] write_onehot;
    wire [1:0] write_lane;
    wire       write_any;

    ite_first_set #(
        .WIDTH       (4),
        .INDEX_WIDTH (2)
    ) u_write (
        .vector (lane_ready),
        .onehot (write_onehot),
        .index  (write_lane),
        .any    (write_any)
    );

    wire [114:0] write_io  = lane_io[write_lane*115 +: 115];
    wire [7:0]   write_itt = lane_itt[write_lane*8 +: 8];

    // The context read grant equals ~write_any & ~hold, since hold_read and hold are copies
    // of one bit. It is built from the waiting lanes and hold_read alone, so that the hold
    // of the lanes is not on the completion unit's path.
    assign ctx_read_ack = ctx_read_request & ~(|lane_waiting) & ~hold_read;
    assign sas_wr_ready = ~write_any & ~hold;

    // -----------------------------------------------------------------------
    // Context interlock: a lane loaded last cycle looks up its tag's pending bit
    // -----------------------------------------------------------------------

    wire       check_pending = pending_mask[check_itt]
                             & ~(pending_clear_valid & (pending_clear_itt == check_itt));

    // -----------------------------------------------------------------------
    // Lane state
    // -----------------------------------------------------------------------

    reg [11:0] lane_state_next;
    reg [3:0]  lane_pending_next;
    integer n;

    always @* begin
        for (n = 0; n < 4; n = n + 1) begin
            lane_state_next[n*3 +: 3] = lane_state[n*3 +: 3];
            lane_pending_next[n]      = lane_pending[n]
                                      & ~(pending_clear_valid & (pending_clear_itt == lane_itt[n*8 +: 8]))
                                      & ~(check_valid & (check_lane == n[1:0]) & ~check_pending);
            case (lane_state[n*3 +: 3])
                STATE_IDLE: begin
                    if (lane_load[n]) begin
                        lane_state_next[n*3 +: 3] = STATE_WAIT;
                        lane_pending_next[n]      = 1'b1;
                    end
                end
                STATE_WAIT: begin
                    if (write_onehot[n]) begin
                        lane_state_next[n*3 +: 3] = STATE_READ;
                    end
                end
                STATE_READ: begin
                    lane_state_next[n*3 +: 3] = STATE_BEAT0;
                end
                STATE_BEAT0: begin
                    lane_state_next[n*3 +: 3] = STATE_BEAT1;
                end
                STATE_BEAT1: begin
                    lane_state_next[n*3 +: 3] = STATE_BEAT2;
                end
                STATE_BEAT2: begin
                    lane_state_next[n*3 +: 3] = STATE_BEAT3;
                end
                STATE_BEAT3: begin
                    lane_state_next[n*3 +: 3] = STATE_BEAT4;
                end
                default: begin
                    lane_state_next[n*3 +: 3] = STATE_IDLE;
                end
            endcase
            // A new grant may come once the last beat is on its way
            lane_busy_next[n] = (lane_state_next[n*3 +: 3] != STATE_IDLE)
                              & (lane_state_next[n*3 +: 3] != STATE_BEAT4);
        end
    end

    reg [3:0]  lane_phy_next;
    reg [31:0] lane_itt_next;
    integer    r;

    always @* begin
        for (r = 0; r < 4; r = r + 1) begin
            lane_phy_next[r]        = lane_load[r] ? grant_phy[0] : lane_phy[r];
            lane_itt_next[r*8 +: 8] = lane_load[r] ? alloc_itt : lane_itt[r*8 +: 8];
        end
    end

    // -----------------------------------------------------------------------
    // Control registers
    // -----------------------------------------------------------------------

    // A request waits for a pending ITT from the cycle after its grant, known then from
    // the allocator's pick, until its pending bit clears
    reg [3:0] still_waiting;
    integer   k;

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            still_waiting[k] = (lane_state[k*3 +: 3] == STATE_WAIT) & lane_pending_next[k];
        end
    end

    wire request_wait_next = (grant_valid & alloc_pending) | (|still_waiting);

    localparam CTRL = 12 + 4 + 32 + 4 + 1 + 1 + 8 + 1 + 2 + 8 + 1 + 1;

    wire [CTRL-1:0] ctrl_chain = {lane_state, lane_phy, lane_itt, lane_pending,
                                  ctx_en, ctx_we, ctx_addr, check_valid, check_lane, check_itt,
                                  check_wait, request_wait};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_phy     <= 4'd0;
            lane_itt     <= 32'd0;
            ctx_en       <= 1'b0;
            ctx_we       <= 1'b0;
            ctx_addr     <= 8'd0;
            check_valid  <= 1'b0;
            check_lane   <= 2'd0;
            check_itt    <= 8'd0;
            check_wait   <= 1'b0;
        end else if (scan_en) begin
            {lane_phy, lane_itt} <= {lane_phy[2:0], lane_itt, lane_pending[3]};
            {ctx_en, ctx_we, ctx_addr, check_valid, check_lane, check_itt,
             check_wait} <= {ctx_we, ctx_addr, check_valid, check_lane, check_itt, check_wait, request_wait};
        end else begin
            lane_phy     <= lane_phy_next;
            lane_itt     <= lane_itt_next;
            check_valid  <= grant_valid;
            check_lane   <= grant_slice;
            // The tag that lane check_lane takes with the grant, kept off the lane mux
            check_itt    <= alloc_itt;
            check_wait   <= alloc_pending;

            // Context port: lane write first, then a completion read
            ctx_en   <= write_any | ctx_read_ack;
            ctx_we   <= write_any;
            ctx_addr <= write_any ? write_itt : ctx_read_itt;
        end
    end

    // The lane states, pending bits and request wait reach the SAS address SRAM's port
    // registers, and through dispatch the attribute SRAM's, so they take the clocked
    // core reset
    always @(posedge clk or negedge test_rst_n) begin
        if (!test_rst_n) begin
            lane_state   <= 12'd0;
            lane_pending <= 4'd0;
            request_wait <= 1'b0;
        end else if (!edge_rst_n) begin
            lane_state   <= 12'd0;
            lane_pending <= 4'd0;
            request_wait <= 1'b0;
        end else if (scan_en) begin
            lane_state   <= {lane_state[10:0], lane_phy[3]};
            lane_pending <= {lane_pending[2:0], ctx_en};
            request_wait <= sas_en;
        end else begin
            lane_state   <= lane_state_next;
            lane_pending <= lane_pending_next;
            request_wait <= request_wait_next;
        end
    end

    // SAS address port: lane read first, then a table write
    wire       sas_en_next   = write_any | (sas_wr_valid & ~hold);
    wire       sas_we_next   = ~write_any;
    wire [7:0] sas_addr_next = write_any ? write_io[103:96] : sas_wr_index;

    // The port registers have no reset, and their inputs come from registers on the
    // clocked core reset, so that the assertion of rst_n never moves the address or the
    // write enable of an access between clk edges. The enable falls at the fourth edge
    // after the assertion.
    always @(posedge clk) begin
        if (scan_en) begin
            {sas_en, sas_we, sas_addr} <= {sas_we, sas_addr, scan_in};
        end else begin
            sas_en   <= sas_en_next;
            sas_we   <= sas_we_next;
            sas_addr <= sas_addr_next;
        end
    end

    // -----------------------------------------------------------------------
    // Write data banks
    // -----------------------------------------------------------------------

    wire write_clk;

    ite_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_any),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    // Context words
    always @(posedge write_clk) begin
        if (scan_en) begin
            {ctx_a_bits, ctx_b_wdata} <= {ctx_a_bits[49:0], ctx_b_wdata, ctrl_chain[CTRL-1]};
        end else begin
            ctx_a_bits  <= {write_io[114], write_io[104], write_io[108:105], write_io[113:109],
                            write_io[103:96], write_io[31:0]};
            ctx_b_wdata <= {write_io[95:88], write_io[87:80], write_io[79:64], write_io[63:32]};
        end
    end

    wire sas_clk;
    wire sas_load = sas_wr_valid & sas_wr_ready;

    ite_clock_gate u_sas_gate (
        .clk       (clk),
        .enable    (sas_load),
        .scan_en   (scan_en),
        .gated_clk (sas_clk)
    );

    always @(posedge sas_clk) begin
        if (scan_en) begin
            sas_wdata <= {sas_wdata[62:0], ctx_a_bits[50]};
        end else begin
            sas_wdata <= sas_wr_data;
        end
    end

    // SRAM output register, nothing in front of it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sas_q <= 64'd0;
        end else if (scan_en) begin
            sas_q <= {sas_q[62:0], sas_wdata[63]};
        end else begin
            sas_q <= sas_rdata;
        end
    end

    // Low address word for beat 2, shared because only one lane at a time is in beat 1
    wire [3:0] lane_in_beat1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sas_low <= 32'd0;
        end else if (scan_en) begin
            sas_low <= {sas_low[30:0], sas_q[63]};
        end else if (|lane_in_beat1) begin
            sas_low <= sas_q[31:0];
        end
    end

    // -----------------------------------------------------------------------
    // Lanes
    // -----------------------------------------------------------------------

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_lane
            wire        io_clk;
            wire        beat_clk;
            wire        lane_scan_in;
            reg [114:0] io;
            reg         beat_valid;
            reg         beat_first;
            reg [31:0]  beat_data;

            wire [2:0] state = lane_state[s*3 +: 3];

            if (s == 0) begin : g_first
                assign lane_scan_in = sas_low[31];
            end else begin : g_next
                assign lane_scan_in = lane_chain_out[s-1];
            end

            ite_clock_gate u_io_gate (
                .clk       (clk),
                .enable    (lane_load[s]),
                .scan_en   (scan_en),
                .gated_clk (io_clk)
            );

            always @(posedge io_clk) begin
                if (scan_en) begin
                    io <= {io[113:0], lane_scan_in};
                end else begin
                    io <= grant_io;
                end
            end

            assign lane_io[s*115 +: 115] = io;

            // Beat 0: slice, write, retry, NCQ tag, target, slot, stp, local phy
            wire [31:0] beat0 = {4'd0, lane_itt[s*8 + 6 +: 2], io[104], io[108:105], io[113:109], io[103:96],
                                 lane_itt[s*8 +: 6], io[114], lane_phy[s]};

            wire beat_load = (state == STATE_BEAT0) | (state == STATE_BEAT1) | (state == STATE_BEAT2)
                           | (state == STATE_BEAT3) | (state == STATE_BEAT4);

            ite_clock_gate u_beat_gate (
                .clk       (clk),
                .enable    (beat_load),
                .scan_en   (scan_en),
                .gated_clk (beat_clk)
            );

            always @(posedge beat_clk) begin
                if (scan_en) begin
                    beat_data <= {beat_data[30:0], beat_valid};
                end else begin
                    case (state)
                        STATE_BEAT0: beat_data <= beat0;
                        STATE_BEAT1: beat_data <= sas_q[63:32];
                        STATE_BEAT2: beat_data <= sas_low;
                        STATE_BEAT3: beat_data <= io[63:32];
                        default:     beat_data <= {io[95:88], io[87:80], io[79:64]};
                    endcase
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    beat_valid <= 1'b0;
                    beat_first <= 1'b0;
                end else if (scan_en) begin
                    {beat_valid, beat_first} <= {beat_first, io[114]};
                end else begin
                    beat_valid <= beat_load;
                    beat_first <= (state == STATE_BEAT0);
                end
            end

            assign lane_in_beat1[s]     = (state == STATE_BEAT1);
            assign lane_chain_out[s]    = beat_data[31];
            assign req_valid[s]         = beat_valid;
            assign req_first[s]         = beat_first;
            assign req_data[s*32 +: 32] = beat_data;
        end
    endgenerate

    assign scan_out = lane_chain_out[3];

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
            // A grant finds its lane idle
            assert (!grant_valid || lane_state[grant_slice*3 +: 3] == STATE_IDLE);
            // Both copies of the hold agree
            assert (hold_read == hold);
        end
    end

    // The next values of the SAS address SRAM's port registers change only at a rising
    // edge of clk, as the macro pins do in its wrapper. A change between edges, as from
    // an asynchronous clear in their fan-in, can fall inside the registers' setup window
    // and take part of an access into a table that is kept through rst_n. The check
    // starts at the eighth edge, and holds outside test mode, where the port resets
    // drive the flops and scan and MBIST void the table.
    wire [74:0] port_next  = {sas_en_next, sas_we_next, sas_addr_next, sas_wr_data, sas_load};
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
`endif

endmodule
