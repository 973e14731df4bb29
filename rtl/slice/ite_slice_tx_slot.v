// ---------------------------------------------------------------------------
// ite_slice_tx_slot.v : one OPEN slot, request fields and state
// ---------------------------------------------------------------------------

module ite_slice_tx_slot (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         scan_in,
    output wire         scan_out,

    // Request beats
    input  wire [31:0]  req_data,
    input  wire [4:0]   load_beat,
    input  wire         recv_start,
    input  wire         recv_done,
    input  wire         recv_hold,
    input  wire [1:0]   recv_hold_entry,

    // Connection events
    input  wire         open_start,
    input  wire         open_retry,
    input  wire         open_noretry,
    input  wire         open_timeout,
    input  wire         frame_start,
    input  wire         frame_done,
    input  wire         frame_flush,
    input  wire         ack,
    input  wire         nak,
    input  wire         close_fail,
    input  wire         err_drop,
    input  wire         hold_set,
    input  wire [1:0]   hold_entry,
    input  wire [3:0]   busy_clear,
    input  wire [3:0]   reject_limit,

    // Release
    input  wire         fail_taken,
    input  wire         write_pick,
    input  wire         retire_valid,
    input  wire [5:0]   retire_slot,
    input  wire         abort_all,

    // Request fields
    output wire [7:0]   itt,
    output wire         phy,
    output wire         stp,
    output wire         write,
    output wire [7:0]   target,
    output wire [4:0]   ncq,
    output wire [63:0]  dest,
    output wire [31:0]  lba,
    output wire [7:0]   lun,
    output wire [7:0]   opcode,
    output wire [15:0]  length,

    // Status
    output wire         free,
    output wire         queued,
    output wire         undelivered,
    output wire         dropped,
    output wire         failed,
    output wire         held,
    output wire         dirty,
    output wire         finished,
    output wire [2:0]   reason,
    output wire [28:0]  entry,
    output wire         freed_by_write,
    output wire         freed_by_retire,
    output wire         freed_by_ack
);

    localparam [2:0] FREE    = 3'd0;
    localparam [2:0] FILL    = 3'd1;
    localparam [2:0] QUEUED  = 3'd2;
    localparam [2:0] OPENING = 3'd3;
    localparam [2:0] SENDING = 3'd4;
    localparam [2:0] SENT    = 3'd5;
    localparam [2:0] FAILED  = 3'd6;
    localparam [2:0] DONE    = 3'd7;

    localparam [2:0] REASON_NO_RETRY  = 3'd1;
    localparam [2:0] REASON_EXHAUSTED = 3'd2;
    localparam [2:0] REASON_TIME_OUT  = 3'd3;
    localparam [2:0] REASON_NAK       = 3'd4;

    // -----------------------------------------------------------------------
    // Request fields, one gated bank per beat
    // -----------------------------------------------------------------------

    wire [4:0]  beat_clk;
    reg  [27:0] beat0_q;
    reg  [31:0] beat1_q;
    reg  [31:0] beat2_q;
    reg  [31:0] beat3_q;
    reg  [31:0] beat4_q;

    genvar beat;
    generate
        for (beat = 0; beat < 5; beat = beat + 1) begin : g_gate
            ite_clock_gate u_gate (
                .clk       (clk),
                .enable    (load_beat[beat]),
                .scan_en   (scan_en),
                .gated_clk (beat_clk[beat])
            );
        end
    endgenerate

    always @(posedge beat_clk[0]) begin
        if (scan_en)
            beat0_q <= {beat0_q[26:0], scan_in};
        else
            beat0_q <= req_data[27:0];
    end

    always @(posedge beat_clk[1]) begin
        if (scan_en)
            beat1_q <= {beat1_q[30:0], beat0_q[27]};
        else
            beat1_q <= req_data;
    end

    always @(posedge beat_clk[2]) begin
        if (scan_en)
            beat2_q <= {beat2_q[30:0], beat1_q[31]};
        else
            beat2_q <= req_data;
    end

    always @(posedge beat_clk[3]) begin
        if (scan_en)
            beat3_q <= {beat3_q[30:0], beat2_q[31]};
        else
            beat3_q <= req_data;
    end

    always @(posedge beat_clk[4]) begin
        if (scan_en)
            beat4_q <= {beat4_q[30:0], beat3_q[31]};
        else
            beat4_q <= req_data;
    end

    // Beat 0 bits 27:26 carry the slice number, the upper ITT bits of the TAG
    assign phy    = beat0_q[0];
    assign stp    = beat0_q[1];
    assign itt    = {beat0_q[27:26], beat0_q[7:2]};
    assign target = beat0_q[15:8];
    assign ncq    = beat0_q[20:16];
    assign write  = beat0_q[25];
    assign dest   = {beat1_q, beat2_q};
    assign lba    = beat3_q;
    assign lun    = beat4_q[31:24];
    assign opcode = beat4_q[23:16];
    assign length = beat4_q[15:0];

    // -----------------------------------------------------------------------
    // Slot state
    // -----------------------------------------------------------------------

    reg [2:0] state_q;
    reg [3:0] reject_q;
    reg [2:0] reason_q;
    reg       held_q;
    reg [1:0] held_entry_q;
    reg       dirty_q;
    reg       clear_q;

    reg [2:0] state_next;
    reg [3:0] reject_next;
    reg [2:0] reason_next;
    reg       held_next;
    reg [1:0] held_entry_next;
    reg       dirty_next;
    reg       clear_next;

    wire retire_hit = retire_valid & (retire_slot == beat0_q[7:2]) & (state_q == DONE);
    wire exhausted  = reject_q >= reject_limit;

    always @* begin
        state_next      = state_q;
        reject_next     = reject_q;
        reason_next     = reason_q;
        held_next       = held_q;
        held_entry_next = held_entry_q;
        dirty_next      = dirty_q;
        clear_next      = clear_q;

        // Writer takes the entry as it stands this cycle
        if (write_pick) begin
            dirty_next = 1'b0;
            if (state_q == DONE)
                state_next = FREE;
        end

        if (recv_start) begin
            state_next  = FILL;
            reject_next = 4'd0;
            reason_next = 3'd0;
            dirty_next  = 1'b0;
            clear_next  = 1'b0;
        end else if (recv_done) begin
            // A frame may start a cycle before the last beat is stored
            if (frame_start | ((state_q == SENDING) & ~frame_flush))
                state_next = SENDING;
            else
                state_next = QUEUED;
            dirty_next = 1'b1;
        end else if (open_start) begin
            state_next = OPENING;
            dirty_next = 1'b1;
        end else if (open_retry) begin
            dirty_next = 1'b1;
            if (exhausted) begin
                state_next  = FAILED;
                reason_next = REASON_EXHAUSTED;
            end else begin
                state_next  = QUEUED;
                reject_next = reject_q + 4'd1;
            end
        end else if (open_noretry) begin
            state_next  = FAILED;
            reason_next = REASON_NO_RETRY;
            dirty_next  = 1'b1;
        end else if (open_timeout) begin
            state_next  = FAILED;
            reason_next = REASON_TIME_OUT;
            dirty_next  = 1'b1;
        end else if (frame_start) begin
            state_next = SENDING;
            dirty_next = 1'b1;
        end else if (frame_flush) begin
            state_next = QUEUED;
            dirty_next = 1'b1;
        end else if (frame_done) begin
            state_next = SENT;
            dirty_next = 1'b1;
        end else if (ack) begin
            // The OPEN slot is returned at the ACK itself
            state_next = FREE;
            dirty_next = 1'b1;
        end else if (nak | (close_fail & (state_q == SENT))) begin
            state_next  = FAILED;
            reason_next = REASON_NAK;
            dirty_next  = 1'b1;
        end else if (fail_taken) begin
            state_next = DONE;
            clear_next = 1'b1;
            dirty_next = 1'b1;
        end else if (retire_hit) begin
            state_next = FREE;
            dirty_next = 1'b0;
        end

        // An ERR lane fails the command at once. One whose OPEN or FIS is under
        // way stays with its connection until the link answers, and then ends
        // in DONE where it would be queued again or give a failure record.
        if (err_drop) begin
            clear_next = 1'b1;
            dirty_next = 1'b1;
        end

        if (clear_next & ((state_next == QUEUED) | (state_next == FAILED)))
            state_next = DONE;

        // A new request clears a stale hold, a new hold beats an old clear
        if (recv_start) begin
            held_next = 1'b0;
        end else if (hold_set) begin
            held_next       = 1'b1;
            held_entry_next = hold_entry;
        end else if (recv_done) begin
            held_next       = recv_hold;
            held_entry_next = recv_hold_entry;
        end else if (busy_clear[held_entry_q]) begin
            held_next = 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q      <= FREE;
            reject_q     <= 4'd0;
            reason_q     <= 3'd0;
            held_q       <= 1'b0;
            held_entry_q <= 2'd0;
            dirty_q      <= 1'b0;
            clear_q      <= 1'b0;
        end else if (scan_en) begin
            {state_q, reject_q, reason_q, held_q, held_entry_q, dirty_q, clear_q} <=
                {state_q[1:0], reject_q, reason_q, held_q, held_entry_q, dirty_q, clear_q, beat4_q[31]};
        end else if (abort_all) begin
            state_q      <= FREE;
            reject_q     <= 4'd0;
            reason_q     <= 3'd0;
            held_q       <= 1'b0;
            held_entry_q <= 2'd0;
            dirty_q      <= 1'b0;
            clear_q      <= 1'b0;
        end else begin
            state_q      <= state_next;
            reject_q     <= reject_next;
            reason_q     <= reason_next;
            held_q       <= held_next;
            held_entry_q <= held_entry_next;
            dirty_q      <= dirty_next;
            clear_q      <= clear_next;
        end
    end

    assign scan_out = state_q[2];

    // -----------------------------------------------------------------------
    // Status and per-tag entry
    // -----------------------------------------------------------------------

    assign free            = state_q == FREE;
    assign queued          = state_q == QUEUED;
    assign undelivered     = ((state_q == QUEUED) | (state_q == OPENING) | (state_q == SENDING) | (state_q == SENT)) & ~clear_q;
    assign dropped         = clear_q;
    assign failed          = state_q == FAILED;
    assign held            = held_q;
    assign dirty           = dirty_q;
    assign finished        = dirty_q & (state_q == DONE);
    assign reason          = reason_q;
    assign freed_by_write  = write_pick & (state_q == DONE);
    assign freed_by_retire = retire_hit;
    // An ACK meets none of the events ahead of it above, so its free is taken
    // from the ACK alone, which keeps the OPEN and stream picks off the credit
    // return (checked in the transmit side)
    assign freed_by_ack    = ack;

    // A failed or dropped command leaves its entry cleared
    assign entry = clear_q ? 29'd0 : {phy, stp, ncq, target, beat0_q[24:21], reject_q, reason_q, state_q};

endmodule
