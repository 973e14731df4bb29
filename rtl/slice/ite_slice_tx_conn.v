// ---------------------------------------------------------------------------
// ite_slice_tx_conn.v : connection manager for one phy
// ---------------------------------------------------------------------------

module ite_slice_tx_conn #(
    parameter OPEN_SLOTS = 8,
    parameter PHY        = 0
) (
    input  wire                             clk,
    input  wire                             rst_n,
    input  wire                             test_mode,
    input  wire                             scan_en,
    input  wire                             scan_in,
    output wire                             scan_out,
    input  wire                             abort_all,

    // Link events, inbound connections and close
    input  wire                             phy_ev_valid,
    input  wire [2:0]                       phy_ev_code,
    input  wire                             phy_rx_valid,
    input  wire                             phy_rx_sof,
    input  wire [1:0]                       phy_rx_type,
    output wire                             phy_close,

    // Slot status and fields
    input  wire [OPEN_SLOTS-1:0]            slot_queued,
    input  wire [OPEN_SLOTS-1:0]            slot_arriving,
    input  wire [OPEN_SLOTS-1:0]            slot_phy,
    input  wire [OPEN_SLOTS-1:0]            slot_stp,
    input  wire [OPEN_SLOTS-1:0]            slot_held,
    input  wire [8*OPEN_SLOTS-1:0]          slot_target,
    input  wire [OPEN_SLOTS-1:0]            slot_target_load,
    input  wire [7:0]                       slot_target_new,
    input  wire [8*OPEN_SLOTS-1:0]          slot_itt,
    input  wire [5*OPEN_SLOTS-1:0]          slot_ncq,
    input  wire [OPEN_SLOTS*OPEN_SLOTS-1:0] slot_before,
    input  wire [OPEN_SLOTS-1:0]            slot_dropped,

    // BSY hold table and ERR lanes
    input  wire                             busy_free,
    input  wire                             lane_err,
    output reg                              busy_alloc,
    output reg                              busy_retract,
    output wire [7:0]                       busy_target,

    // Frame builder
    output reg                              frame_start,
    output reg  [1:0]                       frame_type,
    output reg  [OPEN_SLOTS-1:0]            frame_slot,
    output wire [OPEN_SLOTS-1:0]            frame_first_slot,
    output wire                             frame_first_new,
    output wire                             frame_open_stp,
    output reg                              frame_flush,
    input  wire                             frame_busy,
    input  wire                             frame_last,
    input  wire                             frame_drained,
    input  wire                             frame_passed,

    // Slot events
    output reg  [OPEN_SLOTS-1:0]            open_start,
    output reg  [OPEN_SLOTS-1:0]            open_retry,
    output reg  [OPEN_SLOTS-1:0]            open_noretry,
    output reg  [OPEN_SLOTS-1:0]            open_timeout,
    output reg  [OPEN_SLOTS-1:0]            frame_started,
    output reg  [OPEN_SLOTS-1:0]            frame_flushed,
    output reg  [OPEN_SLOTS-1:0]            frame_done,
    output wire [OPEN_SLOTS-1:0]            ack,
    output wire [OPEN_SLOTS-1:0]            nak,
    output reg                              close_fail,
    output reg  [OPEN_SLOTS-1:0]            hold_set,

    // Delivered command
    output wire                             sent_valid,
    output wire [5:0]                       sent_slot,
    output wire                             sent_stp,
    output wire [7:0]                       sent_target,
    output wire [4:0]                       sent_ncq,
    output wire [3:0]                       sent_index
);

    localparam [2:0] IDLE       = 3'd0;
    localparam [2:0] OPEN_WAIT  = 3'd1;
    localparam [2:0] ABORT_OPEN = 3'd2;
    localparam [2:0] STREAM     = 3'd3;
    localparam [2:0] STP_SEND   = 3'd4;
    localparam [2:0] CLOSING    = 3'd5;
    localparam [2:0] CLOSE_WAIT = 3'd6;

    localparam [1:0] TYPE_OPEN = 2'd0;
    localparam [1:0] TYPE_SSP  = 2'd1;
    localparam [1:0] TYPE_STP  = 2'd2;

    localparam [2:0] EV_ACCEPT   = 3'd1;
    localparam [2:0] EV_RETRY    = 3'd2;
    localparam [2:0] EV_NO_RETRY = 3'd3;
    localparam [2:0] EV_TIME_OUT = 3'd4;
    localparam [2:0] EV_ACK      = 3'd5;
    localparam [2:0] EV_NAK      = 3'd6;
    localparam [2:0] EV_CLOSED   = 3'd7;

    localparam [3:0] LAST_ENTRY = OPEN_SLOTS[3:0] - 4'd1;

    reg [2:0]              state_q;
    reg [OPEN_SLOTS-1:0]   current_q;
    reg [7:0]              conn_target_q;
    reg [OPEN_SLOTS-1:0]   same_target_q;
    reg                    conn_stp_q;
    reg [OPEN_SLOTS-1:0]   pick_q;
    reg [OPEN_SLOTS-1:0]   started_q;
    reg [4*OPEN_SLOTS-1:0] fifo_q;
    reg [3:0]              write_ptr_q;
    reg [3:0]              read_ptr_q;
    reg [3:0]              count_q;
    reg                    ev_valid_q;
    reg [2:0]              ev_code_q;
    reg                    rx_open_q;
    reg                    inbound_q;
    reg                    close_q;
    reg                    cut_q;
    reg                    first_pick_q;
    reg                    sent_valid_q;
    reg [5:0]              sent_slot_q;
    reg                    sent_stp_q;
    reg [7:0]              sent_target_q;
    reg [4:0]              sent_ncq_q;
    reg [3:0]              sent_index_q;

    // -----------------------------------------------------------------------
    // Events
    // -----------------------------------------------------------------------

    wire ev_accept   = ev_valid_q & (ev_code_q == EV_ACCEPT);
    wire ev_retry    = ev_valid_q & (ev_code_q == EV_RETRY);
    wire ev_no_retry = ev_valid_q & (ev_code_q == EV_NO_RETRY);
    wire ev_time_out = ev_valid_q & (ev_code_q == EV_TIME_OUT);
    wire ev_ack      = ev_valid_q & (ev_code_q == EV_ACK);
    wire ev_nak      = ev_valid_q & (ev_code_q == EV_NAK);
    wire ev_closed   = ev_valid_q & (ev_code_q == EV_CLOSED);
    wire ev_refused  = ev_retry | ev_no_retry | ev_time_out;

    // An inbound connection counts as closed from its close event on
    wire inbound_open = inbound_q & ~ev_closed;

    // -----------------------------------------------------------------------
    // Candidate slots
    // -----------------------------------------------------------------------

    wire [OPEN_SLOTS-1:0] mine = (PHY != 0) ? slot_phy : ~slot_phy;

    // Each slot's target is compared a cycle ahead with the values that both
    // target registers take at the next edge, which keeps the compare off the
    // stream pick. The flags hold from the first OPEN after reset on, because
    // the beat registers have no reset, and they are read only outside IDLE.
    reg [7:0]            conn_target_next;
    reg [7:0]            slot_target_next;
    reg [OPEN_SLOTS-1:0] same_target_next;
    integer              i;

    always @* begin
        for (i = 0; i < OPEN_SLOTS; i = i + 1) begin
            slot_target_next    = slot_target_load[i] ? slot_target_new : slot_target[i*8 +: 8];
            same_target_next[i] = slot_target_next == conn_target_next;
        end
    end

    wire [OPEN_SLOTS-1:0] open_candidates   = slot_queued & mine &
                                              ~(slot_stp & (slot_held | {OPEN_SLOTS{~busy_free}}));
    // A slot is arriving in the cycle before its last beat is stored and in
    // that cycle, and one started in the first of them is not picked again
    // in the second. The flags are registers, so the late pick gains no gate.
    wire [OPEN_SLOTS-1:0] stream_joins      = ~slot_stp & same_target_q;
    wire [OPEN_SLOTS-1:0] stream_eligible   = mine & stream_joins & ~started_q;
    wire [OPEN_SLOTS-1:0] stream_candidates = (slot_queued | slot_arriving) & stream_eligible;

    // Requests that the open connection cannot carry
    wire [OPEN_SLOTS-1:0] others            = open_candidates & ~stream_joins;
    wire                  others_wait       = |others;

    // Requests are taken oldest first. In a connection the pick also ranks the
    // requests that it cannot carry, and the connection takes no request
    // younger than one of them. The pick is one cycle old, so it is checked
    // against the slot state again.
    wire [OPEN_SLOTS-1:0] pick_candidates = (state_q == STREAM) ? (stream_candidates | others) : open_candidates;
    reg  [OPEN_SLOTS-1:0] pick_oldest;

    always @* begin
        for (i = 0; i < OPEN_SLOTS; i = i + 1)
            pick_oldest[i] = pick_candidates[i] & ~|(pick_candidates & slot_before[i*OPEN_SLOTS +: OPEN_SLOTS]);
    end

    // The stream pick is made a cycle ahead, and an arriving request, the
    // youngest, joins it in its own cycle when nothing older waits, so a
    // command whose last beat reaches the slice before the previous frame's
    // CRC dword passes still follows without a gap.
    wire [OPEN_SLOTS-1:0] stream_held   = pick_q & slot_queued & stream_eligible;
    wire [OPEN_SLOTS-1:0] stream_new    = slot_arriving & stream_eligible & {OPEN_SLOTS{~others_wait}};
    wire [OPEN_SLOTS-1:0] stream_select = (|stream_held) ? stream_held : stream_new;

    wire [OPEN_SLOTS-1:0] open_select   = pick_q & slot_queued;
    wire                  open_any      = |open_select;
    wire                  stream_any    = |stream_select;

    // A connection ends when no request of its target waits, or when an older
    // one that it cannot carry does. A joinable request that a stale pick
    // missed keeps it open for the next pick.
    wire                  stream_done   = others_wait | ~|stream_candidates;

    // The frame builder takes the first dword's fields from registered picks
    // and is told only whether an arriving request won the stream pick, which
    // keeps the late pick off its wide field multiplexer. The frame type and
    // the OPEN's protocol follow the state alone for the same reason, since
    // the builder reads them only with frame_start. The pick-or-current
    // choice of the first dword is a register of its own, a copy of the
    // state decode, since the choice fans out to every slot's fields.
    assign frame_first_slot = first_pick_q ? pick_q : current_q;
    assign frame_first_new  = (state_q == STREAM) & |(stream_select & stream_new);

    reg [7:0] open_target;
    reg [3:0] current_index;

    always @* begin
        open_target   = 8'd0;
        current_index = 4'd0;
        for (i = 0; i < OPEN_SLOTS; i = i + 1) begin
            open_target   = open_target | ({8{open_select[i]}} & slot_target[i*8 +: 8]);
            current_index = current_index | ({4{current_q[i]}} & i[3:0]);
        end
    end

    // -----------------------------------------------------------------------
    // Acknowledge queue
    // -----------------------------------------------------------------------

    wire [3:0]            head_index = fifo_q[read_ptr_q*4 +: 4];
    wire                  pop        = (ev_ack | ev_nak) & (count_q != 4'd0) & ~abort_all;
    reg  [OPEN_SLOTS-1:0] head;

    always @* begin
        for (i = 0; i < OPEN_SLOTS; i = i + 1)
            head[i] = head_index == i[3:0];
    end

    // Every frame is answered once the last one pops
    wire answered = (count_q == 4'd0) | ((count_q == 4'd1) & pop);

    // Commands that an ERR lane has failed send no FIS and give no sent report
    wire current_dropped = |(current_q & slot_dropped);
    wire head_dropped    = |(head & slot_dropped);

    assign ack = head & {OPEN_SLOTS{pop & ev_ack}};
    assign nak = head & {OPEN_SLOTS{pop & ev_nak}};

    reg [5:0] head_slot;
    reg       head_stp;
    reg [7:0] head_target;
    reg [4:0] head_ncq;

    always @* begin
        head_slot   = 6'd0;
        head_stp    = 1'b0;
        head_target = 8'd0;
        head_ncq    = 5'd0;
        for (i = 0; i < OPEN_SLOTS; i = i + 1) begin
            head_slot   = head_slot   | ({6{head[i]}} & slot_itt[i*8 +: 6]);
            head_stp    = head_stp    | (head[i]      & slot_stp[i]);
            head_target = head_target | ({8{head[i]}} & slot_target[i*8 +: 8]);
            head_ncq    = head_ncq    | ({5{head[i]}} & slot_ncq[i*5 +: 5]);
        end
    end

    // -----------------------------------------------------------------------
    // Connection state
    // -----------------------------------------------------------------------

    reg [2:0]            state_next;
    reg [OPEN_SLOTS-1:0] current_next;
    reg                  push;
    reg                  fifo_clear;
    reg                  close_next;
    reg                  target_load;

    always @* begin
        state_next    = state_q;
        current_next  = current_q;
        push          = 1'b0;
        fifo_clear    = 1'b0;
        close_next    = 1'b0;
        target_load   = 1'b0;
        busy_alloc    = 1'b0;
        busy_retract  = 1'b0;
        frame_start   = 1'b0;
        frame_type    = (state_q == IDLE) ? TYPE_OPEN : conn_stp_q ? TYPE_STP : TYPE_SSP;
        frame_slot    = current_q;
        frame_flush   = 1'b0;
        open_start    = {OPEN_SLOTS{1'b0}};
        open_retry    = {OPEN_SLOTS{1'b0}};
        open_noretry  = {OPEN_SLOTS{1'b0}};
        open_timeout  = {OPEN_SLOTS{1'b0}};
        frame_started = {OPEN_SLOTS{1'b0}};
        frame_flushed = {OPEN_SLOTS{1'b0}};
        frame_done    = {OPEN_SLOTS{1'b0}};
        close_fail    = 1'b0;
        hold_set      = {OPEN_SLOTS{1'b0}};

        case (state_q)
            IDLE: begin
                // No OPEN starts while an ERR lane may drop its command
                if (open_any & frame_drained & ~abort_all & ~inbound_open & ~rx_open_q & ~lane_err) begin
                    frame_start  = 1'b1;
                    frame_slot   = open_select;
                    open_start   = open_select;
                    current_next = open_select;
                    target_load  = 1'b1;
                    state_next   = OPEN_WAIT;
                end
            end

            OPEN_WAIT: begin
                // An OPEN cut short by the abort gets no answer from the link,
                // but its last dword may still pass at this edge
                if (abort_all & ~frame_drained) begin
                    frame_flush = 1'b1;
                    state_next  = ABORT_OPEN;
                end else if (abort_all) begin
                    state_next = ev_accept ? CLOSING : ev_refused ? IDLE : ABORT_OPEN;
                end else if (ev_accept & current_dropped) begin
                    frame_flushed = current_q;
                    state_next    = CLOSING;
                end else if (ev_accept) begin
                    frame_start   = 1'b1;
                    frame_started = current_q;
                    state_next    = conn_stp_q ? STP_SEND : STREAM;
                end else if (ev_retry) begin
                    open_retry = current_q;
                    state_next = IDLE;
                end else if (ev_no_retry) begin
                    open_noretry = current_q;
                    state_next   = IDLE;
                end else if (ev_time_out) begin
                    open_timeout = current_q;
                    state_next   = IDLE;
                end
            end

            ABORT_OPEN: begin
                if (ev_accept)
                    state_next = CLOSING;
                else if (ev_refused | ev_closed | cut_q)
                    state_next = IDLE;
            end

            STREAM: begin
                if (abort_all) begin
                    frame_flush = 1'b1;
                    state_next  = ev_closed ? IDLE : CLOSING;
                end else if (ev_closed) begin
                    frame_flush   = 1'b1;
                    frame_flushed = current_q & {OPEN_SLOTS{frame_busy}};
                    close_fail    = 1'b1;
                    fifo_clear    = 1'b1;
                    state_next    = IDLE;
                end else begin
                    if (frame_last) begin
                        frame_done = current_q;
                        push       = 1'b1;
                    end

                    // Next frame of the connection starts on the last dword of this one
                    if ((frame_last | ~frame_busy) & stream_any) begin
                        frame_start   = 1'b1;
                        frame_slot    = stream_select;
                        frame_started = stream_select;
                        current_next  = stream_select;
                    end else if (~frame_busy & frame_drained & answered & stream_done) begin
                        close_next = 1'b1;
                        state_next = CLOSE_WAIT;
                    end
                end
            end

            STP_SEND: begin
                if (abort_all) begin
                    frame_flush = 1'b1;
                    state_next  = ev_closed ? IDLE : CLOSING;
                end else if (ev_closed) begin
                    frame_flush   = 1'b1;
                    frame_flushed = current_q & {OPEN_SLOTS{frame_busy}};
                    close_fail    = 1'b1;
                    fifo_clear    = 1'b1;
                    busy_retract  = count_q != 4'd0;
                    state_next    = IDLE;
                end else begin
                    // From the FIS on, later commands to the device wait for its BSY clear
                    if (frame_last) begin
                        frame_done = current_q;
                        push       = 1'b1;
                        hold_set   = mine & slot_stp & same_target_q;
                        busy_alloc = 1'b1;
                    end

                    if (pop & ev_ack) begin
                        state_next = CLOSING;
                    end else if (pop & ev_nak) begin
                        busy_retract = 1'b1;
                        state_next   = CLOSING;
                    end
                end
            end

            CLOSING: begin
                if (ev_closed) begin
                    frame_flush = 1'b1;
                    close_fail  = ~abort_all;
                    fifo_clear  = 1'b1;
                    state_next  = IDLE;
                end else if (frame_drained) begin
                    close_next = 1'b1;
                    state_next = CLOSE_WAIT;
                end
            end

            CLOSE_WAIT: begin
                if (ev_closed) begin
                    close_fail = ~abort_all;
                    fifo_clear = 1'b1;
                    state_next = IDLE;
                end
            end

            default: begin
                state_next = IDLE;
            end
        endcase

        if (abort_all)
            fifo_clear = 1'b1;
    end

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    always @* begin
        conn_target_next = target_load ? open_target : conn_target_q;
    end

    wire [3:0] write_ptr_step = (write_ptr_q == LAST_ENTRY) ? 4'd0 : write_ptr_q + 4'd1;
    wire [3:0] read_ptr_step  = (read_ptr_q == LAST_ENTRY) ? 4'd0 : read_ptr_q + 4'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q       <= IDLE;
            current_q     <= {OPEN_SLOTS{1'b0}};
            conn_target_q <= 8'd0;
            same_target_q <= {OPEN_SLOTS{1'b0}};
            conn_stp_q    <= 1'b0;
            pick_q        <= {OPEN_SLOTS{1'b0}};
            started_q     <= {OPEN_SLOTS{1'b0}};
            ev_valid_q    <= 1'b0;
            ev_code_q     <= 3'd0;
            rx_open_q     <= 1'b0;
            inbound_q     <= 1'b0;
            close_q       <= 1'b0;
            cut_q         <= 1'b0;
            first_pick_q  <= 1'b1;
        end else if (scan_en) begin
            {state_q, current_q, conn_target_q, same_target_q, conn_stp_q, pick_q, started_q, ev_valid_q, ev_code_q, rx_open_q, inbound_q, close_q, cut_q, first_pick_q} <=
                {state_q[1:0], current_q, conn_target_q, same_target_q, conn_stp_q, pick_q, started_q, ev_valid_q, ev_code_q, rx_open_q, inbound_q, close_q, cut_q, first_pick_q, scan_in};
        end else begin
            state_q       <= state_next;
            first_pick_q  <= (state_next == IDLE) | (state_next == STREAM);
            current_q     <= current_next;
            pick_q        <= pick_oldest;
            started_q     <= frame_started;
            ev_valid_q    <= phy_ev_valid;
            ev_code_q     <= phy_ev_code;
            rx_open_q     <= phy_rx_valid & phy_rx_sof & (phy_rx_type == TYPE_OPEN);
            close_q       <= close_next;
            cut_q         <= frame_flush & ~frame_passed;
            same_target_q <= same_target_next;

            // Inbound and outbound connections never overlap, so a close
            // event while an inbound one is open ends the inbound one
            if (rx_open_q)
                inbound_q <= 1'b1;
            else if (ev_closed)
                inbound_q <= 1'b0;

            if (target_load) begin
                conn_target_q <= open_target;
                conn_stp_q    <= |(open_select & slot_stp);
            end
        end
    end

    reg [4*OPEN_SLOTS-1:0] fifo_written;
    integer                entry;

    // The write is spelled out per entry: the sign-off mutant check's
    // simulator reads a variable part-select write as zero beyond entry 0
    always @* begin
        fifo_written = fifo_q;
        for (entry = 0; entry < OPEN_SLOTS; entry = entry + 1)
            if (write_ptr_q == entry[3:0])
                fifo_written[entry*4 +: 4] = current_index;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_q      <= {(4*OPEN_SLOTS){1'b0}};
            write_ptr_q <= 4'd0;
            read_ptr_q  <= 4'd0;
            count_q     <= 4'd0;
        end else if (scan_en) begin
            {fifo_q, write_ptr_q, read_ptr_q, count_q} <=
                {fifo_q[4*OPEN_SLOTS-2:0], write_ptr_q, read_ptr_q, count_q, state_q[2]};
        end else if (fifo_clear) begin
            write_ptr_q <= 4'd0;
            read_ptr_q  <= 4'd0;
            count_q     <= 4'd0;
        end else begin
            if (push) begin
                fifo_q      <= fifo_written;
                write_ptr_q <= write_ptr_step;
            end

            if (pop)
                read_ptr_q <= read_ptr_step;

            if (push & ~pop)
                count_q <= count_q + 4'd1;
            else if (pop & ~push)
                count_q <= count_q - 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sent_valid_q  <= 1'b0;
            sent_slot_q   <= 6'd0;
            sent_stp_q    <= 1'b0;
            sent_target_q <= 8'd0;
            sent_ncq_q    <= 5'd0;
            sent_index_q  <= 4'd0;
        end else if (scan_en) begin
            {sent_valid_q, sent_slot_q, sent_stp_q, sent_target_q, sent_ncq_q, sent_index_q} <=
                {sent_slot_q, sent_stp_q, sent_target_q, sent_ncq_q, sent_index_q, fifo_q[4*OPEN_SLOTS-1]};
        end else begin
            sent_valid_q <= pop & ev_ack & ~head_dropped;
            if (pop & ev_ack) begin
                sent_slot_q   <= head_slot;
                sent_stp_q    <= head_stp;
                sent_target_q <= head_target;
                sent_ncq_q    <= head_ncq;
                sent_index_q  <= head_index;
            end
        end
    end

    assign scan_out       = sent_valid_q;

    assign phy_close      = close_q;
    assign busy_target    = conn_target_q;
    assign frame_open_stp = (state_q == IDLE) ? |(pick_q & slot_stp) : conn_stp_q;

    assign sent_valid     = sent_valid_q;
    assign sent_slot      = sent_slot_q;
    assign sent_stp       = sent_stp_q;
    assign sent_target    = sent_target_q;
    assign sent_ncq       = sent_ncq_q;
    assign sent_index     = sent_index_q;

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    // Scan-loaded state breaks these invariants, so they hold outside test mode only.
    // They are judged out of reset, and only once a reset has been seen at a clock
    // edge, because in gate-level simulation every register starts from a random
    // value, the reset synchronizer's too. A slot whose target was never loaded
    // reads unknown in simulation and is left out.
    integer check;

`ifndef SYNTHESIS
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
        if (reset_seen && rst_n && !scan_en && !test_mode) begin
            // The same-target flags agree with the compare that they replace
            for (check = 0; check < OPEN_SLOTS; check = check + 1)
                if (state_q != IDLE && ^slot_target[check*8 +: 8] !== 1'bx)
                    assert (same_target_q[check] == (slot_target[check*8 +: 8] == conn_target_q));
            // The first dword's choice register follows the state
            assert (first_pick_q == ((state_q == IDLE) | (state_q == STREAM)));
            // A started frame's first dword is taken from the picked slot
            assert (!frame_start || (frame_first_new ? (frame_slot & slot_arriving) == frame_slot
                                                     : frame_slot == frame_first_slot));
            // Frames of a stream are SSP frames, and an OPEN carries its slot's protocol
            assert (!frame_start || state_q != STREAM || frame_type == TYPE_SSP);
            assert (!frame_start || state_q != IDLE || frame_open_stp == |(open_select & slot_stp));
        end
    end
`endif

endmodule
