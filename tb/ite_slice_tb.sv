// ---------------------------------------------------------------------------
// ite_slice_tb.sv : slice port rules checked on the slice alone
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module ite_slice_tb;

    import ite_ref_model::*;

    // =======================================================================
    // Run control
    // =======================================================================

    localparam int          OPEN_SLOTS = 10;
    localparam logic [1:0]  SLICE      = 2'd1;
    localparam logic [63:0] SOURCE     = 64'h50014380_0000AB10;
    localparam longint      WATCHDOG   = 400000;

    localparam logic [1:0]  FLAG_ERR   = 2'b01;
    localparam logic [1:0]  FLAG_BSY   = 2'b10;

    string  test_name;
    real    period_ns;
    longint cycle;
    longint ring_cycle;
    bit     finished;
    int     checks_run;
    int     checks_failed;
    string  first_failure;
    string  case_error;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "";
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.142;
    end

    function automatic void fail(input string reason);
        if (!finished) begin
            finished = 1;
            $display("BENCH FAIL test=%s cycle=%0d : %s", test_name, cycle, reason);
            $finish;
        end
    endfunction

    // String choice, free of the width padding of ?: between literals
    function automatic string pick(input bit condition, input string yes, input string no);
        if (condition)
            return yes;
        return no;
    endfunction

    // A link-layer rule broken by the slice fails the case in progress
    function automatic void protocol_error(input string what);
        if (case_error == "")
            case_error = $sformatf("cycle %0d: %s", cycle, what);
    endfunction

    function automatic void check(input string what, input bit ok, input string detail);
        string reason;
        reason = detail;
        if (case_error != "") begin
            ok     = 0;
            reason = pick(reason == "", case_error, {reason, "; ", case_error});
        end
        checks_run++;
        if (ok) begin
            $display("CHECK %s %s PASS", test_name, what);
        end
        else begin
            checks_failed++;
            $display("CHECK %s %s FAIL: %s", test_name, what, reason);
            if (first_failure == "")
                first_failure = {what, ": ", reason};
        end
        case_error = "";
    endfunction

    // =======================================================================
    // Clocks and resets
    // =======================================================================

    logic clk        = 1'b0;
    logic ring_clk   = 1'b0;
    logic rst_n      = 1'b1;
    logic ring_rst_n = 1'b1;

    initial begin
        #1;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        #3.3;
        forever #10.0 ring_clk = ~ring_clk;
    end

    // =======================================================================
    // Design under test
    // =======================================================================

    logic [1:0]   phy_tx_valid;
    logic [1:0]   phy_tx_ready      = 2'b11;
    logic [63:0]  phy_tx_data;
    logic [1:0]   phy_tx_sof;
    logic [1:0]   phy_tx_eof;
    logic [3:0]   phy_tx_type;
    logic [1:0]   phy_close;
    logic [1:0]   phy_rx_valid      = 2'b00;
    logic [1:0]   phy_rx_ready;
    logic [63:0]  phy_rx_data       = 64'h0;
    logic [1:0]   phy_rx_sof        = 2'b00;
    logic [1:0]   phy_rx_eof        = 2'b00;
    logic [3:0]   phy_rx_type       = 4'h0;
    logic [1:0]   phy_ev_valid      = 2'b00;
    logic [5:0]   phy_ev_code       = 6'd0;
    logic         req_valid         = 1'b0;
    logic         req_first         = 1'b0;
    logic [31:0]  req_data          = 32'h0;
    logic         req_retire_valid  = 1'b0;
    logic [5:0]   req_retire_slot   = 6'd0;
    logic [3:0]   req_bcast_valid   = 4'h0;
    logic [31:0]  req_bcast_target  = 32'h0;
    logic [127:0] req_bcast_sactive = 128'h0;
    logic [7:0]   req_bcast_flags   = 8'h0;
    logic         req_rec_hold      = 1'b0;
    logic         req_abort         = 1'b0;
    logic [1:0]   ret_credit;
    logic [1:0]   ret_sent_valid;
    logic [11:0]  ret_sent_slot;
    logic         ret_rec_valid;
    logic [63:0]  ret_rec_data;
    logic         ret_freed_valid;
    logic [63:0]  ret_freed_mask;
    logic [63:0]  ret_failed_mask;
    logic         ring_in_valid     = 1'b0;
    logic         ring_in_first     = 1'b0;
    logic [15:0]  ring_in_data      = 16'h0;
    logic         ring_out_valid;
    logic         ring_out_first;
    logic [15:0]  ring_out_data;
    logic [1:0]   scan_out;
    logic         mbist_done;
    logic         mbist_fail;

    ite_slice dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_rst_n),
        .phy_tx_valid      (phy_tx_valid),
        .phy_tx_ready      (phy_tx_ready),
        .phy_tx_data       (phy_tx_data),
        .phy_tx_sof        (phy_tx_sof),
        .phy_tx_eof        (phy_tx_eof),
        .phy_tx_type       (phy_tx_type),
        .phy_close         (phy_close),
        .phy_rx_valid      (phy_rx_valid),
        .phy_rx_ready      (phy_rx_ready),
        .phy_rx_data       (phy_rx_data),
        .phy_rx_sof        (phy_rx_sof),
        .phy_rx_eof        (phy_rx_eof),
        .phy_rx_type       (phy_rx_type),
        .phy_ev_valid      (phy_ev_valid),
        .phy_ev_code       (phy_ev_code),
        .req_valid         (req_valid),
        .req_first         (req_first),
        .req_data          (req_data),
        .req_retire_valid  (req_retire_valid),
        .req_retire_slot   (req_retire_slot),
        .req_bcast_valid   (req_bcast_valid),
        .req_bcast_target  (req_bcast_target),
        .req_bcast_sactive (req_bcast_sactive),
        .req_bcast_flags   (req_bcast_flags),
        .req_rec_hold      (req_rec_hold),
        .req_abort         (req_abort),
        .ret_credit        (ret_credit),
        .ret_sent_valid    (ret_sent_valid),
        .ret_sent_slot     (ret_sent_slot),
        .ret_rec_valid     (ret_rec_valid),
        .ret_rec_data      (ret_rec_data),
        .ret_freed_valid   (ret_freed_valid),
        .ret_freed_mask    (ret_freed_mask),
        .ret_failed_mask   (ret_failed_mask),
        .ring_in_valid     (ring_in_valid),
        .ring_in_first     (ring_in_first),
        .ring_in_data      (ring_in_data),
        .ring_out_valid    (ring_out_valid),
        .ring_out_first    (ring_out_first),
        .ring_out_data     (ring_out_data),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (2'b00),
        .scan_out          (scan_out),
        .mbist_start       (1'b0),
        .mbist_done        (mbist_done),
        .mbist_fail        (mbist_fail)
    );

    // =======================================================================
    // Requests of the top
    // =======================================================================

    typedef struct {
        bit          used;
        bit          stp;
        bit          phy;
        bit          load;
        logic [7:0]  target;
        logic [4:0]  ncq;
        descriptor_t desc;
        longint      first_beat;
        longint      open_offer;
        longint      accepted;
        longint      service;
        longint      frame_pass;
        longint      answered;
        longint      reported;
        longint      allowed;
        int          ahead;
        int          passed_over;
        bit          over;
    } request_t;

    request_t requests[64];
    int       request_queue[$];
    int       beat_slot;
    int       beat_index;
    int       credits;

    function automatic logic [63:0] destination(input logic [7:0] target);
        return 64'h5000C500_12340000 | {56'h0, target};
    endfunction

    function automatic void new_request(input int slot, input logic [7:0] target, input bit stp,
                                        input int ncq, input bit phy);
        request_t r;
        r             = '{default: 0};
        r.used        = 1;
        r.stp         = stp;
        r.phy         = phy;
        r.target      = target;
        r.ncq         = 5'(ncq);
        r.desc        = '{handle: 32'h0, lba: 32'h0100_0000 + 32'(slot * 32'h0001_0203) + 32'(target),
                          reserved_high: 16'h0, length: 16'h0008 + 16'(slot), reserved_low: 7'h0,
                          write: slot[0], opcode: stp ? (slot[0] ? 8'h61 : 8'h60) : (slot[0] ? 8'h8A : 8'h88),
                          lun: 8'(target[2:0]), target: target};
        r.first_beat  = -1;
        r.open_offer  = -1;
        r.accepted    = -1;
        r.service     = -1;
        r.frame_pass  = -1;
        r.answered    = -1;
        r.reported    = -1;
        requests[slot] = r;
    endfunction

    function automatic logic [31:0] request_beat(input int slot, input int beat);
        request_t r;
        r = requests[slot];
        case (beat)
            0:       return {4'b0, SLICE, r.desc.write, 4'd0, r.ncq, r.target, 6'(slot), r.stp, r.phy};
            1:       return destination(r.target) >> 32;
            2:       return destination(r.target) & 64'hFFFF_FFFF;
            3:       return r.desc.lba;
            default: return {r.desc.lun, r.desc.opcode, r.desc.length};
        endcase
    endfunction

    // =======================================================================
    // Wait bound of a request
    // =======================================================================

    // Link model delays, in cycles after the dword or event that they answer
    int accept_delay     [2];
    int ssp_answer_delay [2];
    int stp_answer_delay [2];
    int close_delay      [2];
    bit auto_accept      [2];

    // Answers of the drives and targets under load, after event 5 of a command
    localparam int BSY_CLEAR_DELAY = 24;
    localparam int SDB_DELAY       = 36;
    localparam int RESPONSE_DELAY  = 8;

    // Each request's OPEN, or its frame in a connection already open to its
    // target, is checked against a bound on its wait since its first beat,
    // which comes after its grant. Heideite-ITE ports, formats and registers,
    // section 7.4, gives the OPEN 20 cycles after the grant plus 5 for every
    // request ahead in the slice. Each request ahead may first hold the phy
    // for its own connection: its OPEN and frame, the link model's answers,
    // an idle connection of up to 16 cycles (section 4.3), for STP the
    // drive's BSY clear, and 20 more cycles to the next OPEN. Section 5.4
    // allows no wait beyond that.
    function automatic int link_time(input bit stp);
        if (stp)
            return 8 + 6 + accept_delay[0] + stp_answer_delay[0] + close_delay[0] + BSY_CLEAR_DELAY;
        return 8 + 14 + accept_delay[0] + ssp_answer_delay[0] + close_delay[0];
    endfunction

    function automatic int ahead_allowance(input bit stp);
        return 5 + link_time(stp) + 16 + 20;
    endfunction

    function automatic void note_first_beat(input int slot);
        int     ahead;
        longint allowed;
        ahead   = 0;
        allowed = 20;
        for (int s = 0; s < 64; s++) begin
            if (s != slot && requests[s].used && requests[s].first_beat >= 0 && requests[s].answered < 0) begin
                ahead++;
                allowed += ahead_allowance(requests[s].stp);
            end
        end
        requests[slot].first_beat = cycle;
        requests[slot].ahead      = ahead;
        requests[slot].allowed    = allowed;
    endfunction

    // =======================================================================
    // Plans of port inputs
    // =======================================================================

    typedef struct {
        logic [7:0]  target;
        logic [31:0] sactive;
        logic [1:0]  flags;
    } lane_t;

    typedef struct {
        bit          close;
        bit          sof;
        bit          eof;
        logic [1:0]  frame_type;
        logic [31:0] data;
    } rx_beat_t;

    int       event_plan  [longint];
    lane_t    lane_plan   [longint];
    int       retire_plan [longint];
    rx_beat_t rx_plan     [2][$];

    // Link events: one a cycle a phy, key cycle * 2 + phy
    function automatic longint post_event(input int phy, input int code, input longint at);
        longint when;
        when = (at > cycle) ? at : cycle + 1;
        while (event_plan.exists(when * 2 + phy))
            when++;
        event_plan[when * 2 + phy] = code;
        return when;
    endfunction

    // Broadcast lanes: key cycle * 4 + lane
    function automatic void post_lane_at(input longint at, input int lane, input logic [7:0] target,
                                         input logic [31:0] sactive, input logic [1:0] flags);
        if (at < cycle || at == cycle && req_bcast_valid[lane] || lane_plan.exists(at * 4 + lane))
            fail($sformatf("bench: lane %0d planned for cycle %0d in cycle %0d", lane, at, cycle));

        // the port process has driven this cycle already, so the lane goes straight to the port
        if (at == cycle) begin
            req_bcast_valid[lane]            = 1'b1;
            req_bcast_target[8*lane +: 8]    = target;
            req_bcast_sactive[32*lane +: 32] = sactive;
            req_bcast_flags[2*lane +: 2]     = flags;
            return;
        end
        lane_plan[at * 4 + lane] = '{target: target, sactive: sactive, flags: flags};
    endfunction

    function automatic longint post_lane(input longint at, input logic [7:0] target,
                                         input logic [31:0] sactive, input logic [1:0] flags);
        longint when;
        when = (at > cycle) ? at : cycle + 1;
        forever begin
            for (int lane = 0; lane < 4; lane++) begin
                if (!lane_plan.exists(when * 4 + lane)) begin
                    lane_plan[when * 4 + lane] = '{target: target, sactive: sactive, flags: flags};
                    return when;
                end
            end
            when++;
        end
    endfunction

    function automatic void post_retire(input longint at, input int slot);
        longint when;
        when = (at > cycle) ? at : cycle + 1;
        while (retire_plan.exists(when))
            when++;
        retire_plan[when] = slot;
    endfunction

    // Inbound frames, each started only in a cycle with phy_rx_ready high
    function automatic void queue_inbound(input int phy, input int frame_type, input logic [31:0] words[$]);
        foreach (words[i])
            rx_plan[phy].push_back('{close: 1'b0, sof: (i == 0), eof: (i == words.size() - 1),
                                     frame_type: 2'(frame_type), data: words[i]});
    endfunction

    function automatic void queue_inbound_close(input int phy);
        rx_plan[phy].push_back('{close: 1'b1, sof: 1'b0, eof: 1'b0, frame_type: 2'd0, data: 32'h0});
    endfunction

    function automatic void queue_inbound_open(input int phy, input logic [7:0] target, input bit stp);
        logic [31:0] words[$];
        open_frame(words, 1'b0, stp, target, SOURCE, destination(target));
        queue_inbound(phy, TYPE_OPEN, words);
    endfunction

    function automatic bit inbound_busy(input int phy);
        return rx_plan[phy].size() != 0 || rx_in_frame[phy];
    endfunction

    // =======================================================================
    // Link model and transmit checks
    // =======================================================================

    localparam int CONN_IDLE    = 0;
    localparam int CONN_OPENING = 1;
    localparam int CONN_OPEN    = 2;
    localparam int CONN_CLOSING = 3;
    localparam int CONN_INBOUND = 4;

    int          conn_state      [2];
    logic [7:0]  conn_target     [2];
    bit          conn_stp        [2];
    bit          conn_first      [2];
    longint      conn_open_offer [2];
    longint      conn_accepted   [2];
    longint      conn_closed     [2];
    longint      open_offer_last [2];
    logic [7:0]  open_target_last[2];
    longint      fis_offer_last  [2];
    longint      eof_offer_last  [2];
    longint      frame_pass_last [2];
    int          unanswered      [2][$];

    bit          rx_in_frame     [2];

    logic [31:0] tx_words        [2][$];
    bit          tx_in_frame     [2];
    int          tx_type         [2];
    longint      tx_offer        [2];
    bit          tx_eof_offered  [2];
    bit          tx_waiting      [2];
    logic [36:0] tx_held         [2];

    // Ready control: hold the EOF dword of an OPEN (stall 1) or of an STP
    // frame (stall 2) until the release cycle
    int          stall_kind      [2];
    longint      stall_release   [2];

    // Abort window, in which a cut frame and a withdrawn dword are not errors
    longint      abort_rise;
    longint      abort_fall;
    bit          abort_seen;

    function automatic bit abort_window();
        return req_abort || abort_seen && cycle <= abort_fall + 3;
    endfunction

    function automatic int find_stp_slot(input logic [7:0] target, input logic [4:0] ncq, input int phy);
        for (int s = 0; s < 64; s++)
            if (requests[s].used && requests[s].stp && requests[s].target == target
                && requests[s].ncq == ncq && requests[s].phy == phy && requests[s].first_beat >= 0
                && requests[s].frame_pass < 0)
                return s;
        return -1;
    endfunction

    function automatic void note_service(input int slot, input longint when);
        requests[slot].service = when;
        for (int s = 0; s < 64; s++)
            if (s != slot && requests[s].used && requests[s].first_beat >= 0 && requests[s].service < 0
                && requests[s].phy == requests[slot].phy && requests[s].first_beat < requests[slot].first_beat)
                requests[s].passed_over++;
        served_check(slot);
    endfunction

    function automatic void frame_passed(input int phy, input longint offer);
        logic [31:0] words[$];
        logic [31:0] expected[$];
        int          frame_type;
        int          slot;
        longint      pass;
        words      = tx_words[phy];
        frame_type = tx_type[phy];
        pass       = cycle;
        if (frame_crc(words[0:words.size() - 2]) !== words[$]) begin
            protocol_error($sformatf("phy %0d frame CRC %h expected %h", phy, words[$],
                                     frame_crc(words[0:words.size() - 2])));
            return;
        end
        case (frame_type)
            TYPE_OPEN: begin
                if (words.size() != 8) begin
                    protocol_error($sformatf("phy %0d OPEN address frame of %0d dwords", phy, words.size()));
                    return;
                end
                if (conn_state[phy] != CONN_IDLE) begin
                    protocol_error($sformatf("phy %0d OPEN in connection state %0d", phy, conn_state[phy]));
                    return;
                end
                conn_target[phy]     = words[0][7:0];
                conn_stp[phy]        = words[0][28];
                conn_first[phy]      = 1;
                conn_open_offer[phy] = offer;
                conn_accepted[phy]   = -1;
                conn_state[phy]      = CONN_OPENING;
                open_frame(expected, 1'b1, conn_stp[phy], conn_target[phy], destination(conn_target[phy]), SOURCE);
                foreach (expected[i])
                    if (words[i] !== expected[i])
                        protocol_error($sformatf("phy %0d OPEN dword %0d %h expected %h", phy, i, words[i],
                                                 expected[i]));
                if (auto_accept[phy])
                    void'(post_event(phy, EV_ACCEPT, pass + accept_delay[phy]));
            end
            TYPE_SSP: begin
                if (conn_state[phy] != CONN_OPEN || conn_stp[phy]) begin
                    protocol_error($sformatf("phy %0d SSP frame outside an SSP connection", phy));
                    return;
                end
                slot = int'(words[4][21:16]);
                if (words.size() != 14 || words[4][23:22] != SLICE || !requests[slot].used
                    || requests[slot].stp || requests[slot].first_beat < 0) begin
                    protocol_error($sformatf("phy %0d SSP frame for TAG %h, no such request", phy, words[4][31:16]));
                    return;
                end
                command_frame(expected, requests[slot].desc, {SLICE, 6'(slot)}, destination(requests[slot].target),
                              SOURCE);
                foreach (expected[i])
                    if (words[i] !== expected[i])
                        protocol_error($sformatf("phy %0d command frame of slot %0d dword %0d %h expected %h", phy,
                                                 slot, i, words[i], expected[i]));
                requests[slot].frame_pass = pass;
                requests[slot].accepted   = conn_accepted[phy];
                if (conn_first[phy]) begin
                    requests[slot].open_offer = conn_open_offer[phy];
                    note_service(slot, conn_open_offer[phy]);
                end
                else begin
                    note_service(slot, offer);
                end
                conn_first[phy] = 0;
                unanswered[phy].push_back(slot);
                void'(post_event(phy, EV_ACK, pass + ssp_answer_delay[phy]));
            end
            TYPE_STP: begin
                if (conn_state[phy] != CONN_OPEN || !conn_stp[phy] || !conn_first[phy]) begin
                    protocol_error($sformatf("phy %0d FIS outside an STP connection or a second FIS", phy));
                    return;
                end
                slot = find_stp_slot(conn_target[phy], words[3][7:3], phy);
                if (words.size() != 6 || slot < 0) begin
                    protocol_error($sformatf("phy %0d FIS for target %h NCQ tag %0d, no such request", phy,
                                             conn_target[phy], words[3][7:3]));
                    return;
                end
                h2d_fis(expected, requests[slot].desc, requests[slot].ncq);
                foreach (expected[i])
                    if (words[i] !== expected[i])
                        protocol_error($sformatf("phy %0d FIS of slot %0d dword %0d %h expected %h", phy, slot, i,
                                                 words[i], expected[i]));
                requests[slot].frame_pass = pass;
                requests[slot].accepted   = conn_accepted[phy];
                requests[slot].open_offer = conn_open_offer[phy];
                note_service(slot, conn_open_offer[phy]);
                conn_first[phy] = 0;
                unanswered[phy].push_back(slot);
                void'(post_event(phy, EV_ACK, pass + stp_answer_delay[phy]));
            end
            default: protocol_error($sformatf("phy %0d frame of type 3", phy));
        endcase
    endfunction

    function automatic void monitor_tx(input int phy);
        logic        valid;
        logic        ready;
        logic [36:0] now;
        valid = phy_tx_valid[phy];
        ready = phy_tx_ready[phy];
        now   = {phy_tx_sof[phy], phy_tx_eof[phy], phy_tx_type[2*phy +: 2], phy_tx_data[32*phy +: 32]};

        // an offered dword stays until it passes
        if (tx_waiting[phy] && (!valid || now !== tx_held[phy]) && !abort_window())
            protocol_error($sformatf("phy %0d dword withdrawn or changed before it passed", phy));

        // A frame cut by the abort is dropped, and the link layer closes
        if (abort_window() && !valid && (tx_in_frame[phy] || tx_waiting[phy])) begin
            tx_in_frame[phy]    = 0;
            tx_offer[phy]       = -1;
            tx_eof_offered[phy] = 0;
            if (conn_state[phy] != CONN_CLOSING)
                void'(post_event(phy, EV_CLOSED, cycle + close_delay[phy]));
            if (conn_state[phy] != CONN_IDLE)
                conn_state[phy] = CONN_CLOSING;
        end
        tx_waiting[phy] = valid && !ready;
        tx_held[phy]    = now;

        if (!valid)
            return;
        if (phy_tx_sof[phy] && tx_offer[phy] < 0) begin
            tx_offer[phy] = cycle;
            if (int'(phy_tx_type[2*phy +: 2]) == TYPE_OPEN) begin
                open_offer_last[phy]  = cycle;
                open_target_last[phy] = phy_tx_data[32*phy +: 8];
            end
            if (int'(phy_tx_type[2*phy +: 2]) == TYPE_STP)
                fis_offer_last[phy] = cycle;
        end
        if (phy_tx_eof[phy] && !tx_eof_offered[phy]) begin
            tx_eof_offered[phy] = 1;
            eof_offer_last[phy] = cycle;
        end
        if (!ready)
            return;

        if (phy_tx_sof[phy]) begin
            if (tx_in_frame[phy] && !abort_window())
                protocol_error($sformatf("phy %0d SOF inside a frame", phy));
            tx_in_frame[phy] = 1;
            tx_type[phy]     = int'(phy_tx_type[2*phy +: 2]);
            tx_words[phy]    = {};
        end
        else if (!tx_in_frame[phy]) begin
            protocol_error($sformatf("phy %0d dword without SOF", phy));
            return;
        end
        if (int'(phy_tx_type[2*phy +: 2]) != tx_type[phy])
            protocol_error($sformatf("phy %0d frame type changed inside a frame", phy));
        tx_words[phy].push_back(phy_tx_data[32*phy +: 32]);
        if (tx_words[phy].size() > 14) begin
            protocol_error($sformatf("phy %0d frame without EOF", phy));
            tx_in_frame[phy] = 0;
        end
        if (phy_tx_eof[phy]) begin
            tx_in_frame[phy]    = 0;
            tx_eof_offered[phy] = 0;
            if (tx_type[phy] != TYPE_OPEN)
                frame_pass_last[phy] = cycle;
            frame_passed(phy, tx_offer[phy]);
            tx_offer[phy] = -1;
        end
    endfunction

    function automatic void monitor_event(input int phy, input int code);
        int slot;
        case (code)
            EV_ACCEPT: begin
                if (conn_state[phy] != CONN_OPENING)
                    fail($sformatf("bench: accept on phy %0d without an OPEN", phy));
                conn_state[phy]    = CONN_OPEN;
                conn_accepted[phy] = cycle;
            end
            EV_ACK: begin
                if (unanswered[phy].size() == 0)
                    fail($sformatf("bench: event 5 on phy %0d with no frame", phy));
                slot = unanswered[phy].pop_front();
                requests[slot].answered = cycle;
                if (requests[slot].load)
                    load_answered(slot);
            end
            EV_CLOSED: begin
                conn_state[phy]  = CONN_IDLE;
                conn_closed[phy] = cycle;
                unanswered[phy]  = {};
            end
            default: ;
        endcase
    endfunction

    function automatic void monitor_close(input int phy);
        if (conn_state[phy] == CONN_OPEN) begin
            conn_state[phy] = CONN_CLOSING;
            void'(post_event(phy, EV_CLOSED, cycle + close_delay[phy]));
        end
        else if (!abort_window()) begin
            protocol_error($sformatf("phy %0d phy_close in connection state %0d", phy, conn_state[phy]));
        end
        else if (conn_state[phy] == CONN_OPENING) begin
            conn_state[phy] = CONN_CLOSING;
            void'(post_event(phy, EV_CLOSED, cycle + close_delay[phy]));
        end
    endfunction

    // =======================================================================
    // Logs of the slice's returns
    // =======================================================================

    typedef struct {
        longint      when;
        logic [63:0] data;
    } record_t;

    typedef struct {
        longint      when;
        logic [63:0] freed;
        logic [63:0] failed;
    } freed_t;

    record_t records[$];
    freed_t  freed_log[$];
    int      credit_total;
    longint  phy_close_last[2];

    // =======================================================================
    // Top model under load
    // =======================================================================

    bit          load_on;
    bit          load_stopped;
    bit          load_stop_on_wait;
    int          load_k;
    int          load_total;
    int          load_issued;
    int          load_done;
    int          load_outstanding;
    logic [7:0]  load_target;
    bit          load_stp;
    logic [63:0] slot_busy;
    logic [31:0] ncq_busy;
    int          other_done;

    // Longest wait against its bound, and the first request over it
    longint      worst_wait;
    longint      worst_allowed;
    string       over_text;
    logic [7:0]  second_target;
    longint      second_wait;
    longint      second_bound;
    int          over_count;

    function automatic int lowest_free_slot();
        for (int s = 0; s < 64; s++)
            if (!slot_busy[s])
                return s;
        return -1;
    endfunction

    function automatic int lowest_free_ncq();
        for (int t = 0; t < 32; t++)
            if (!ncq_busy[t])
                return t;
        return -1;
    endfunction

    function automatic int issue(input logic [7:0] target, input bit stp);
        int slot;
        int ncq;
        slot = lowest_free_slot();
        ncq  = stp ? lowest_free_ncq() : 0;
        if (slot < 0 || ncq < 0)
            return -1;
        slot_busy[slot] = 1;
        if (stp)
            ncq_busy[ncq] = 1;
        new_request(slot, target, stp, ncq, 1'b0);
        requests[slot].load = 1;
        request_queue.push_back(slot);
        return slot;
    endfunction

    function automatic void load_refill();
        int slot;
        while (load_on && !load_stopped && load_outstanding < load_k && load_issued < load_total) begin
            slot = issue(load_target, load_stp);
            if (slot < 0)
                return;
            load_outstanding++;
            load_issued++;
        end
    endfunction

    // Every command under the top model is answered as the drive or target would
    function automatic void load_answered(input int slot);
        if (requests[slot].stp) begin
            void'(post_lane(cycle + BSY_CLEAR_DELAY, requests[slot].target, 32'h0, FLAG_BSY));
            void'(post_lane(cycle + SDB_DELAY, requests[slot].target, 32'h1 << requests[slot].ncq, 2'b00));
        end
        else begin
            post_retire(cycle + RESPONSE_DELAY, slot);
        end
    endfunction

    function automatic void load_complete(input int slot);
        slot_busy[slot] = 0;
        if (requests[slot].stp)
            ncq_busy[requests[slot].ncq] = 0;
        if (requests[slot].target == load_target) begin
            load_outstanding--;
            load_done++;
        end
        else begin
            other_done++;
        end
        requests[slot].used = 0;
        load_refill();
    endfunction

    function automatic void served_check(input int slot);
        longint waited;
        if (!load_on)
            return;
        waited = requests[slot].service - requests[slot].first_beat;
        if (worst_wait < 0 || waited - requests[slot].allowed > worst_wait - worst_allowed) begin
            worst_wait    = waited;
            worst_allowed = requests[slot].allowed;
        end
        if (requests[slot].target == second_target) begin
            second_wait  = waited;
            second_bound = requests[slot].allowed;
        end
        if (waited > requests[slot].allowed) begin
            over_count++;
            if (over_text == "")
                over_text = $sformatf("slot %0d (target %h) waited %0d cycles for its %s with %0d requests ahead, bound %0d cycles; %0d later requests were served before it",
                                      slot, requests[slot].target, waited,
                                      pick(requests[slot].open_offer == requests[slot].service, "OPEN", "frame"),
                                      requests[slot].ahead, requests[slot].allowed, requests[slot].passed_over);
        end
    endfunction

    // A request 2000 cycles past its bound stops the load, so that its wait
    // ends and the run stays short. Its OPEN is known only by its frame, so an
    // OPEN under way to its target defers the stop; the wait itself is judged
    // when the frame has passed.
    localparam int LOAD_STOP_MARGIN = 2000;

    function automatic void watch_waits();
        int phy;
        if (!load_on)
            return;
        for (int s = 0; s < 64; s++) begin
            phy = requests[s].phy;
            if (requests[s].used && requests[s].first_beat >= 0 && requests[s].service < 0 && !requests[s].over
                && cycle - requests[s].first_beat > requests[s].allowed + LOAD_STOP_MARGIN
                && !(open_offer_last[phy] >= requests[s].first_beat && open_target_last[phy] == requests[s].target
                     && frame_pass_last[phy] < open_offer_last[phy])) begin
                requests[s].over = 1;
                if (load_stop_on_wait)
                    load_stopped = 1;
            end
        end
    endfunction

    // =======================================================================
    // Port process: inputs of each cycle at the falling edge
    // =======================================================================

    event cycle_start;

    function automatic void drive_inputs();
        rx_beat_t beat;
        lane_t    lane;
        longint   key;

        phy_ev_valid      = 2'b00;
        phy_ev_code       = 6'd0;
        req_valid         = 1'b0;
        req_first         = 1'b0;
        req_data          = 32'h0;
        req_retire_valid  = 1'b0;
        req_retire_slot   = 6'd0;
        req_bcast_valid   = 4'h0;
        req_bcast_target  = 32'h0;
        req_bcast_sactive = 128'h0;
        req_bcast_flags   = 8'h0;
        phy_rx_valid      = 2'b00;
        phy_rx_sof        = 2'b00;
        phy_rx_eof        = 2'b00;
        phy_rx_type       = 4'h0;
        phy_rx_data       = 64'h0;
        if (!rst_n)
            return;

        // link events
        for (int p = 0; p < 2; p++) begin
            key = cycle * 2 + p;
            if (event_plan.exists(key)) begin
                phy_ev_valid[p]      = 1'b1;
                phy_ev_code[3*p +: 3] = 3'(event_plan[key]);
                event_plan.delete(key);
            end
        end

        // broadcast lanes
        for (int j = 0; j < 4; j++) begin
            key = cycle * 4 + j;
            if (lane_plan.exists(key)) begin
                lane                        = lane_plan[key];
                req_bcast_valid[j]          = 1'b1;
                req_bcast_target[8*j +: 8]  = lane.target;
                req_bcast_sactive[32*j +: 32] = lane.sactive;
                req_bcast_flags[2*j +: 2]   = lane.flags;
                lane_plan.delete(key);
            end
        end

        // retires
        if (retire_plan.exists(cycle)) begin
            req_retire_valid = 1'b1;
            req_retire_slot  = 6'(retire_plan[cycle]);
            retire_plan.delete(cycle);
        end

        // request beats, each request against a credit
        if (beat_index == 0 && request_queue.size() > 0 && credits > 0 && !req_abort) begin
            beat_slot = request_queue.pop_front();
            credits--;
            note_first_beat(beat_slot);
            req_first = 1'b1;
        end
        if (beat_index != 0 || req_first) begin
            req_valid  = 1'b1;
            req_data   = request_beat(beat_slot, beat_index);
            beat_index = (beat_index == 4) ? 0 : beat_index + 1;
        end

        // inbound dwords
        for (int p = 0; p < 2; p++) begin
            if (rx_plan[p].size() == 0)
                continue;
            beat = rx_plan[p][0];
            if (beat.close) begin
                void'(post_event(p, EV_CLOSED, cycle + 2));
                void'(rx_plan[p].pop_front());
                continue;
            end
            if (beat.sof && !phy_rx_ready[p])
                continue;
            void'(rx_plan[p].pop_front());
            if (beat.sof && beat.frame_type == 2'(TYPE_OPEN)) begin
                if (conn_state[p] != CONN_IDLE)
                    fail($sformatf("bench: inbound OPEN on phy %0d in connection state %0d", p, conn_state[p]));
                conn_state[p] = CONN_INBOUND;
            end
            phy_rx_valid[p]        = 1'b1;
            phy_rx_sof[p]          = beat.sof;
            phy_rx_eof[p]          = beat.eof;
            phy_rx_type[2*p +: 2]  = beat.frame_type;
            phy_rx_data[32*p +: 32] = beat.data;
            rx_in_frame[p]         = !beat.eof;
        end

        // transmit ready
        for (int p = 0; p < 2; p++) begin
            phy_tx_ready[p] = 1'b1;
            if (stall_kind[p] != 0 && phy_tx_valid[p] && phy_tx_eof[p] && cycle < stall_release[p]
                && int'(phy_tx_type[2*p +: 2]) == ((stall_kind[p] == 1) ? TYPE_OPEN : TYPE_STP))
                phy_tx_ready[p] = 1'b0;
        end
    endfunction

    always @(negedge clk) begin
        cycle = cycle + 1;
        if (cycle > WATCHDOG)
            fail("watchdog: run did not finish");
        if (!finished)
            drive_inputs();
        -> cycle_start;
    end

    // =======================================================================
    // Monitor: what the slice takes and gives at each rising edge
    // =======================================================================

    always @(posedge clk) begin
        if (!finished && rst_n) begin
            credits      += int'(ret_credit);
            credit_total += int'(ret_credit);

            if (req_abort && !abort_seen) begin
                abort_seen = 1;
                abort_rise = cycle;
                abort_fall = WATCHDOG;
            end
            if (!req_abort && abort_seen && abort_fall == WATCHDOG)
                abort_fall = cycle;

            for (int p = 0; p < 2; p++)
                if (ret_sent_valid[p] && requests[ret_sent_slot[6*p +: 6]].used)
                    requests[ret_sent_slot[6*p +: 6]].reported = cycle;

            if (ret_rec_valid)
                records.push_back('{when: cycle, data: ret_rec_data});

            if (ret_freed_valid) begin
                freed_log.push_back('{when: cycle, freed: ret_freed_mask, failed: ret_failed_mask});
                if (load_on)
                    for (int s = 0; s < 64; s++)
                        if (ret_freed_mask[s] && requests[s].used && requests[s].stp)
                            load_complete(s);
            end

            if (req_retire_valid && load_on && requests[req_retire_slot].used)
                load_complete(int'(req_retire_slot));

            for (int p = 0; p < 2; p++)
                if (phy_ev_valid[p])
                    monitor_event(p, int'(phy_ev_code[3*p +: 3]));

            for (int p = 0; p < 2; p++)
                monitor_tx(p);

            for (int p = 0; p < 2; p++)
                if (phy_close[p]) begin
                    phy_close_last[p] = cycle;
                    monitor_close(p);
                end

            watch_waits();
        end
    end

    // =======================================================================
    // Sequence helpers
    // =======================================================================

    // A sequence resumes after the port process, so it sees the outputs of
    // the cycle and may still set that cycle's inputs
    task automatic tick();
        @(cycle_start);
    endtask

    task automatic wait_cycle(input longint when);
        while (cycle < when)
            tick();
    endtask

    function automatic void bench_state_clear();
        event_plan.delete();
        lane_plan.delete();
        retire_plan.delete();
        request_queue = {};
        beat_index    = 0;
        credits       = 0;
        credit_total  = 0;
        records       = {};
        freed_log     = {};
        abort_seen    = 0;
        case_error    = "";
        load_on       = 0;
        load_stopped  = 0;
        slot_busy     = 64'h0;
        ncq_busy      = 32'h0;
        for (int s = 0; s < 64; s++)
            requests[s].used = 0;
        for (int p = 0; p < 2; p++) begin
            rx_plan[p]          = {};
            rx_in_frame[p]      = 0;
            conn_state[p]       = CONN_IDLE;
            conn_closed[p]      = -1;
            unanswered[p]       = {};
            tx_words[p]         = {};
            tx_in_frame[p]      = 0;
            tx_offer[p]         = -1;
            tx_eof_offered[p]   = 0;
            tx_waiting[p]       = 0;
            open_offer_last[p]  = -1;
            fis_offer_last[p]   = -1;
            eof_offer_last[p]   = -1;
            frame_pass_last[p]  = -1;
            phy_close_last[p]   = -1;
            stall_kind[p]       = 0;
            stall_release[p]    = WATCHDOG;
            accept_delay[p]     = 3;
            ssp_answer_delay[p] = 4;
            stp_answer_delay[p] = 4;
            close_delay[p]      = 2;
            auto_accept[p]      = 1;
        end
    endfunction

    // Core reset alone, then the slice's credit announcement
    task automatic reset_slice();
        tick();
        rst_n        = 1'b0;
        req_abort    = 1'b0;
        req_rec_hold = 1'b0;
        bench_state_clear();
        repeat (4) tick();
        rst_n = 1'b1;
        for (int i = 0; i < 400 && credits < OPEN_SLOTS; i++)
            tick();
        repeat (8) tick();
        if (credits != OPEN_SLOTS)
            fail($sformatf("%0d credits announced after the core reset", credits));
    endtask

    function automatic bit link_quiet();
        return conn_state[0] == CONN_IDLE && conn_state[1] == CONN_IDLE && event_plan.size() == 0
               && lane_plan.size() == 0 && retire_plan.size() == 0 && beat_index == 0
               && request_queue.size() == 0 && !inbound_busy(0) && !inbound_busy(1);
    endfunction

    task automatic wait_quiet(input int limit);
        int quiet;
        quiet = 0;
        for (int i = 0; i < limit && quiet < 8; i++) begin
            tick();
            quiet = link_quiet() ? quiet + 1 : 0;
        end
    endtask

    // =======================================================================
    // Ring master
    // =======================================================================

    typedef struct {
        logic [15:0] header;
        logic [31:0] data;
        longint      when;
    } ring_frame_t;

    event        ring_start;
    ring_frame_t ring_returns[$];
    int          ring_beat;
    logic [15:0] ring_collect[3];
    longint      ring_header_cycle;

    always @(negedge ring_clk) begin
        ring_cycle = ring_cycle + 1;
        if (!finished && ring_rst_n) begin
            if (ring_out_valid) begin
                if (ring_out_first) begin
                    if (ring_beat != 0)
                        protocol_error("ring frame returned cut short");
                    ring_collect[0]   = ring_out_data;
                    ring_header_cycle = ring_cycle;
                    ring_beat         = 1;
                end
                else if (ring_beat == 0) begin
                    protocol_error("ring beat returned without a header");
                end
                else begin
                    ring_collect[ring_beat] = ring_out_data;
                    ring_beat++;
                    if (ring_beat == 3) begin
                        ring_returns.push_back('{header: ring_collect[0], data: {ring_collect[1], ring_collect[2]},
                                                 when: ring_header_cycle});
                        ring_beat = 0;
                    end
                end
            end
            else if (ring_beat != 0) begin
                protocol_error("gap inside a returned ring frame");
                ring_beat = 0;
            end
        end
        -> ring_start;
    end

    function automatic logic [15:0] ring_header(input int op, input bit ack, input int address);
        return {2'(op), 3'd1, ack, 10'(address)};
    endfunction

    // Frames with their headers the given number of ring cycles apart, and
    // their returns in order
    task automatic ring_exchange(input logic [15:0] headers[$], input logic [31:0] datas[$],
                                 input int spacing, output ring_frame_t returned[$]);
        logic [15:0] beats[3];
        longint      last;
        ring_returns = {};
        foreach (headers[f]) begin
            beats = '{headers[f], datas[f][31:16], datas[f][15:0]};
            for (int b = 0; b < spacing; b++) begin
                @(ring_start);
                ring_in_valid = (b < 3);
                ring_in_first = (b == 0);
                ring_in_data  = (b < 3) ? beats[b] : 16'h0;
            end
        end
        @(ring_start);
        ring_in_valid = 1'b0;
        ring_in_first = 1'b0;
        ring_in_data  = 16'h0;
        last = ring_cycle;
        while (ring_returns.size() < headers.size() && ring_cycle < last + 40)
            @(ring_start);
        returned = ring_returns;
        if (returned.size() != headers.size())
            protocol_error($sformatf("%0d of %0d ring frames returned", returned.size(), headers.size()));
        foreach (returned[f])
            if (f < headers.size() && (returned[f].header[15:14] != headers[f][15:14]
                                       || returned[f].header[13:11] != 3'd0
                                       || returned[f].header[9:0] != headers[f][9:0]))
                protocol_error($sformatf("ring return header %h for sent %h", returned[f].header, headers[f]));
    endtask

    task automatic ring_access(input int op, input bit ack_in, input int address, input logic [31:0] data,
                               output bit ack, output logic [31:0] result);
        logic [15:0] headers[$];
        logic [31:0] datas[$];
        ring_frame_t returned[$];
        headers = '{ring_header(op, ack_in, address)};
        datas   = '{data};
        ring_exchange(headers, datas, 3, returned);
        ack    = (returned.size() > 0) ? returned[0].header[10] : 1'b0;
        result = (returned.size() > 0) ? returned[0].data : 32'hx;
        if (returned.size() > 0 && op == 2 && returned[0].data !== data)
            protocol_error($sformatf("ring write data %h returned as %h", data, returned[0].data));
    endtask

    // A write takes effect for frames 16 ring cycles after its header
    task automatic ring_settle();
        repeat (20) @(ring_start);
    endtask

    task automatic ring_write_checked(input int address, input logic [31:0] data);
        bit          ack;
        logic [31:0] unused;
        ring_access(2, 1'b0, address, data, ack, unused);
        if (!ack)
            fail($sformatf("ring write of %h to slice register %h not claimed", data, address));
        ring_settle();
    endtask

    // =======================================================================
    // Sense entries
    // =======================================================================

    int sense_frames;

    function automatic void queue_sense_connection(input int phy);
        logic [31:0] sense[$];
        logic [31:0] words[$];
        sense_data(sense, sense_frames, 2);
        response_frame(words, 8'(sense_frames), SCSI_CHECK_CONDITION, sense, 8'h00, SOURCE,
                       destination(8'h60 + 8'(phy)));
        queue_inbound_open(phy, 8'h60 + 8'(phy), 1'b0);
        queue_inbound(phy, TYPE_SSP, words);
        queue_inbound_close(phy);
        sense_frames++;
    endfunction

    // Sends sense frames while a phy has phy_rx_ready high, and returns the
    // entries that their records name
    task automatic acquire_entries(output int entries[$]);
        int first_record;
        int idle;
        bit busy;
        first_record = records.size();
        idle         = 0;
        while (idle < 80) begin
            tick();
            busy = inbound_busy(0) || inbound_busy(1) || conn_state[0] != CONN_IDLE || conn_state[1] != CONN_IDLE;
            if (!busy)
                for (int p = 0; p < 2 && !busy; p++)
                    if (phy_rx_ready[p]) begin
                        queue_sense_connection(p);
                        busy = 1;
                    end
            idle = busy ? 0 : idle + 1;
            if (records.size() - first_record > 16)
                break;
        end
        entries = {};
        for (int r = first_record; r < records.size(); r++) begin
            if (records[r].data[1:0] != 2'd0 || !records[r].data[26])
                protocol_error($sformatf("sense frame record %h without a sense entry", records[r].data));
            else
                entries.push_back(int'(records[r].data[29:27]));
        end
    endtask

    function automatic string entry_list(input int entries[$]);
        string text;
        text = "";
        foreach (entries[i])
            text = {text, pick(i == 0, "", ","), $sformatf("%0d", entries[i])};
        return pick(text == "", "none", text);
    endfunction

    task automatic hold_all_entries();
        int entries[$];
        bit seen[8];
        acquire_entries(entries);
        foreach (entries[i])
            seen[entries[i]] = 1;
        foreach (seen[e])
            if (!seen[e])
                fail($sformatf("sense entries %s claimed after reset, expected all eight", entry_list(entries)));
    endtask

    // =======================================================================
    // ERR lane against the STP command under way
    // =======================================================================

    function automatic string progress(input int slot, input longint when);
        request_t r;
        r = requests[slot];
        if (r.open_offer < 0 && open_offer_last[0] > r.first_beat && open_target_last[0] == r.target)
            r.open_offer = open_offer_last[0];
        if (r.open_offer < 0 || when < r.open_offer)
            return "B's OPEN not yet offered";
        if (r.accepted < 0 || when < r.accepted)
            return "B's OPEN under way";
        if (r.frame_pass < 0 || when <= r.frame_pass)
            return "B's connection open";
        if (r.answered < 0 || when < r.answered)
            return "B's FIS sent, R_OK pending";
        if (r.reported < 0 || when <= r.reported)
            return "B's R_OK given, sent report pending";
        return $sformatf("B's sent report %0d cycles before", when - r.reported);
    endfunction


    task automatic run_err_lane();
        localparam logic [7:0] TARGET = 8'h21;
        localparam int         SLOT_A = 5;
        localparam int         SLOT_B = 12;
        string  flag_name;
        string  detail;
        bit     ok;
        longint bsy_cycle;
        longint err_cycle;
        int     lane;
        int     found;
        logic [63:0] expected;

        for (int variant = 0; variant < 2; variant++) begin
            for (int offset = 1; offset <= 44; offset++) begin
                logic [1:0] flags;
                flags     = (variant == 0) ? FLAG_ERR : (FLAG_ERR | FLAG_BSY);
                flag_name = pick(variant == 0, "ERR", "ERR+BSY_clear");
                reset_slice();
                stp_answer_delay[0] = 12;

                // command A delivered and in the command table
                new_request(SLOT_A, TARGET, 1'b1, 0, 1'b0);
                request_queue.push_back(SLOT_A);
                for (int i = 0; i < 300 && !(requests[SLOT_A].reported >= 0 && conn_state[0] == CONN_IDLE); i++)
                    tick();
                if (requests[SLOT_A].reported < 0)
                    fail("item 1 setup: command A was not delivered");
                repeat (4) tick();

                // command B behind the BSY hold, released by a BSY clear lane
                new_request(SLOT_B, TARGET, 1'b1, 1, 1'b0);
                request_queue.push_back(SLOT_B);
                for (int i = 0; i < 20 && requests[SLOT_B].first_beat < 0; i++)
                    tick();
                wait_cycle(requests[SLOT_B].first_beat + 6);
                bsy_cycle = cycle + 1;
                post_lane_at(bsy_cycle, 0, TARGET, 32'h0, FLAG_BSY);

                // ERR lane for the target
                err_cycle = bsy_cycle + offset;
                lane      = offset % 4;
                post_lane_at(err_cycle, lane, TARGET, 32'h0, flags);
                wait_cycle(err_cycle + 3);

                expected = (64'h1 << SLOT_A) | (64'h1 << SLOT_B);
                found    = -1;
                foreach (freed_log[i])
                    if (freed_log[i].when == err_cycle + 2)
                        found = i;
                ok     = 1;
                detail = "";
                if (found < 0) begin
                    ok     = 0;
                    detail = $sformatf("no ret_freed_valid at c+2 (cycle %0d)", err_cycle + 2);
                end
                else if (freed_log[found].failed !== expected) begin
                    ok     = 0;
                    detail = $sformatf("ret_failed_mask %h at c+2, expected %h (slot %0d of A %s, slot %0d of B %s)",
                                       freed_log[found].failed, expected,
                                       SLOT_A, pick(freed_log[found].failed[SLOT_A], "set", "missing"),
                                       SLOT_B, pick(freed_log[found].failed[SLOT_B], "set", "missing"));
                end
                else if (freed_log[found].freed & expected) begin
                    ok     = 0;
                    detail = $sformatf("ret_freed_mask %h frees a failed slot", freed_log[found].freed);
                end

                // every OPEN slot returned once
                wait_quiet(400);
                repeat (10) tick();
                if (ok && credits != OPEN_SLOTS) begin
                    ok     = 0;
                    detail = $sformatf("%0d OPEN-slot credits held by the top after the failure, expected %0d",
                                       credits, OPEN_SLOTS);
                end
                check($sformatf("%s lane %0d at BSY clear+%0d (c=%0d, %s)", flag_name, lane, offset,
                                         err_cycle, progress(SLOT_B, err_cycle)), ok, detail);
            end
        end
    endtask

    // =======================================================================
    // BSY clear that reaches the slice before the FIS has passed
    // =======================================================================

    task automatic run_bsy_clear();
        localparam logic [7:0] TARGET = 8'h22;
        localparam int         SLOT_A = 4;
        localparam int         SLOT_B = 7;
        localparam int         SLOT_C = 9;
        string  detail;
        string  mode;
        bit     ok;
        bit     counts;
        bit     opened;
        longint lane_cycle;
        longint last_pass;
        longint closed_at;
        int     lane_offset;
        int     phy;

        // Family 2 repeats family 0 on local phy 1, whose BSY holds are table
        // entries of their own
        for (int family = 0; family < 3; family++) begin
            for (int lead = -1; lead <= ((family == 1) ? 8 : 4); lead++) begin
                phy  = (family == 2) ? 1 : 0;
                mode = pick(family == 1, "CRC dword held by phy_tx_ready",
                            pick(family == 2, "phy 1, phy_tx_ready high", "phy_tx_ready high"));
                reset_slice();

                // A delivered, B and C queued behind its hold
                new_request(SLOT_A, TARGET, 1'b1, 0, 1'(phy));
                new_request(SLOT_B, TARGET, 1'b1, 1, 1'(phy));
                new_request(SLOT_C, TARGET, 1'b1, 2, 1'(phy));
                request_queue = '{SLOT_A, SLOT_B, SLOT_C};
                for (int i = 0; i < 300 && !(requests[SLOT_A].answered >= 0 && conn_state[phy] == CONN_IDLE); i++)
                    tick();
                if (requests[SLOT_A].answered < 0)
                    fail("item 10 setup: command A was not delivered");

                // A's BSY clear opens B
                if (family == 1) begin
                    stall_kind[phy]    = 2;
                    stall_release[phy] = WATCHDOG;
                end
                void'(post_lane(cycle + 2, TARGET, 32'h0, FLAG_BSY));
                for (int i = 0; i < 200 && (fis_offer_last[phy] < 0 || fis_offer_last[phy] <= requests[SLOT_A].frame_pass);
                     i++)
                    tick();
                if (fis_offer_last[phy] <= requests[SLOT_A].frame_pass)
                    fail("item 10 setup: B's FIS was not sent after A's BSY clear");

                // further BSY clear placed against the cycle in which B's last dword passes
                if (family != 1) begin
                    lane_cycle = fis_offer_last[phy] + 5 - lead;
                    post_lane_at(lane_cycle, 1, TARGET, 32'h0, FLAG_BSY);
                end
                else begin
                    while (eof_offer_last[phy] <= fis_offer_last[phy])
                        tick();
                    lane_cycle         = eof_offer_last[phy] + 3;
                    stall_release[phy] = lane_cycle + lead;
                    post_lane_at(lane_cycle, 1, TARGET, 32'h0, FLAG_BSY);
                end
                for (int i = 0; i < 200 && !(requests[SLOT_B].answered >= 0 && conn_state[phy] == CONN_IDLE); i++)
                    tick();
                stall_kind[phy] = 0;
                last_pass       = requests[SLOT_B].frame_pass;
                closed_at       = conn_closed[phy];
                if (last_pass < 0 || closed_at < last_pass)
                    fail("item 10 setup: B's connection did not close");
                lane_offset = int'(lane_cycle - last_pass);
                counts      = lane_cycle > last_pass;

                // C's OPEN only after a BSY clear that followed B's FIS
                wait_cycle(closed_at + 60);
                opened = open_offer_last[phy] > last_pass;
                ok     = opened == counts;
                detail = "";
                if (opened && !counts)
                    detail = $sformatf("C's OPEN offered in cycle %0d, %0d cycles after B's close, with no BSY clear after B's last dword passed in cycle %0d",
                                       open_offer_last[phy], open_offer_last[phy] - closed_at, last_pass);
                if (!opened && counts)
                    detail = $sformatf("C's OPEN not offered within 60 cycles of B's close after a BSY clear in cycle %0d, after B's last dword in cycle %0d",
                                       lane_cycle, last_pass);

                // a BSY clear after B's FIS lets C go
                if (!opened) begin
                    void'(post_lane(cycle + 1, TARGET, 32'h0, FLAG_BSY));
                    for (int i = 0; i < 60 && open_offer_last[phy] <= last_pass; i++)
                        tick();
                    if (open_offer_last[phy] <= last_pass)
                        protocol_error("C's OPEN not offered after a BSY clear that followed B's FIS");
                end
                wait_quiet(300);
                check($sformatf("%0s, BSY clear lane at E%0s%0d (E: B's last FIS dword passes)",
                                          mode, pick(lane_offset < 0, "-", "+"), (lane_offset < 0) ? -lane_offset : lane_offset),
                      ok, detail);
            end
        end
    endtask

    // =======================================================================
    // Bounded waits under load
    // =======================================================================

    task automatic run_load_case(input string what, input logic [7:0] target, input bit stp, input int k,
                                 input int total, input int other_after, input logic [7:0] other_target,
                                 input bit other_stp);
        int     other_slot;
        longint started;
        bit     ok;
        string  detail;
        string  note;
        reset_slice();
        accept_delay[0]     = 2;
        ssp_answer_delay[0] = 2;
        stp_answer_delay[0] = 2;
        close_delay[0]      = 2;
        worst_wait          = -1;
        worst_allowed       = 0;
        over_text           = "";
        over_count          = 0;
        other_done          = 0;
        load_on             = 1;
        load_stopped        = 0;
        load_stop_on_wait   = 1;
        load_k              = k;
        load_total          = total;
        load_issued         = 0;
        load_done           = 0;
        load_outstanding    = 0;
        load_target         = target;
        load_stp            = stp;
        second_target       = (other_after >= 0) ? other_target : target;
        second_wait         = -1;
        second_bound        = 0;
        if (!bound_shown)
            $display("ite_slice_tb: wait bound 20 cycles, plus %0d for each SSP and %0d for each STP request ahead",
                     ahead_allowance(1'b0), ahead_allowance(1'b1));
        bound_shown = 1;
        load_refill();

        other_slot = -1;
        started    = cycle;
        while (cycle < started + 60000) begin
            tick();
            if (other_after >= 0 && other_slot < 0 && load_done >= other_after)
                other_slot = issue(other_target, other_stp);
            if (load_outstanding == 0 && (load_stopped || load_issued == load_total)
                && (other_slot < 0 && (other_after < 0 || load_stopped) || other_done > 0))
                break;
        end

        ok     = over_count == 0;
        detail = over_text;
        if (load_outstanding != 0 || (other_slot >= 0 && other_done == 0)) begin
            ok     = 0;
            detail = {detail, pick(detail == "", "", "; "),
                      $sformatf("%0d I/O still outstanding %0d cycles after the load started", load_outstanding
                                + ((other_slot >= 0 && other_done == 0) ? 1 : 0), cycle - started)};
        end
        if (other_after >= 0 && other_slot < 0 && ok) begin
            ok     = 0;
            detail = "the I/O to the second target was never issued";
        end
        load_on = 0;
        note    = "";
        if (other_after >= 0)
            note = $sformatf(", the I/O to target %h waited %0d cycles against its bound %0d", other_target,
                             second_wait, second_bound);
        check($sformatf("%s k=%0d (%0d of %0d I/O issued%s, worst wait %0d cycles against its bound %0d%s)",
                                 what, k, load_issued, total,
                                 pick(load_stopped, $sformatf(", load stopped %0d cycles past a bound", LOAD_STOP_MARGIN), ""),
                                 worst_wait, worst_allowed, note),
              ok, detail);
        wait_quiet(2000);
    endtask

    int drive_loads[3] = '{4, 8, 12};
    bit bound_shown;
    int spacings[6]    = '{3, 4, 5, 6, 8, 16};

    task automatic run_open_wait();

        // one SATA drive on local phy 0, depth 32, answering each FIS at once
        foreach (drive_loads[i])
            run_load_case("stp_drive", 8'h40, 1'b1, drive_loads[i], 300, -1, 8'h00, 1'b0);

        // SSP target X under load and one I/O to target Y, both on local phy 0 alone
        for (int y_stp = 0; y_stp < 2; y_stp++)
            for (int k = 3; k <= 12; k++)
                run_load_case(pick(y_stp, "ssp_x_stp_y", "ssp_x_ssp_y"), 8'h30, 1'b0, k, 150, 20,
                              y_stp ? 8'h32 : 8'h31, y_stp[0]);
    endtask

    // =======================================================================
    // Records under the hold when req_abort rises
    // =======================================================================

    function automatic void queue_status_connection(input int phy, input logic [7:0] target, input bit sdb,
                                                    input logic [31:0] sactive);
        logic [31:0] words[$];
        if (sdb)
            sdb_fis(words, ATA_STATUS_GOOD, 8'h00, sactive);
        else
            d2h_fis(words, 8'h50, 8'h00);
        queue_inbound_open(phy, target, 1'b1);
        queue_inbound(phy, TYPE_STP, words);
        queue_inbound_close(phy);
    endfunction

    function automatic void queue_response_connection(input int phy, input logic [7:0] target, input logic [7:0] tag);
        logic [31:0] sense[$];
        logic [31:0] words[$];
        response_frame(words, tag, SCSI_GOOD, sense, 8'h00, SOURCE, destination(target));
        queue_inbound_open(phy, target, 1'b0);
        queue_inbound(phy, TYPE_SSP, words);
        queue_inbound_close(phy);
    endfunction

    // A status FIS record taken from behind a held RESPONSE record of its phy keeps
    // every field of Table 7-3 (ports document), and the RESPONSE record follows it
    // once the hold falls
    task automatic check_status_behind_response();
        logic [31:0] words[$];
        int          first;
        bit          ok;
        string       detail;

        reset_slice();
        tick();
        req_rec_hold = 1'b1;
        queue_response_connection(0, 8'h31, 8'h05);
        for (int i = 0; i < 200 && inbound_busy(0); i++)
            tick();
        repeat (8) tick();

        first = records.size();
        sdb_fis(words, 8'h51, 8'hA6, 32'h0000_0100);
        queue_inbound_open(0, 8'h54, 1'b1);
        queue_inbound(0, TYPE_STP, words);
        queue_inbound_close(0);
        for (int i = 0; i < 200 && inbound_busy(0); i++)
            tick();
        repeat (20) tick();

        ok     = 1;
        detail = "";
        if (records.size() != first + 1) begin
            ok     = 0;
            detail = $sformatf("%0d records under the hold, 1 expected", records.size() - first);
        end else if (records[first].data[1:0] != 2'd1 || records[first].data[9:2] != 8'h54
                     || records[first].data[17:10] != 8'h51 || records[first].data[25:18] != 8'hA6
                     || records[first].data[31] != 1'b1 || records[first].data[63:32] != 32'h0000_0100) begin
            ok     = 0;
            detail = $sformatf("status record %h, expected target 54h, status 51h, error A6h, ERR, SActive 00000100h",
                               records[first].data);
        end

        req_rec_hold = 1'b0;
        repeat (20) tick();
        if (ok && (records.size() != first + 2 || records[first+1].data[1:0] != 2'd0
                   || records[first+1].data[9:2] != 8'h05)) begin
            ok     = 0;
            detail = $sformatf("%0d records in all after the hold fell, the RESPONSE of ITT 05h expected last",
                               records.size() - first);
        end
        check("status record from behind a held RESPONSE record", ok, detail);
    endtask

    // Status FIS records pass req_rec_hold (ports document, section 7.2), so
    // those of the first kind leave before the abort; RESPONSE records wait
    // under the hold, and the abort must drop them. In both kinds no record
    // may leave from the cycle req_abort rises to 60 cycles after it falls.
    task automatic run_abort_record();
        longint hold_rise;
        longint abort_at;
        longint window_end;
        int     length;
        int     hold_fall;
        bit     ok;
        string  detail;
        int     first_after;
        string  kind_name;

        check_status_behind_response();

        for (int kind = 0; kind < 2; kind++)
        for (int length_pick = 2; length_pick <= 30; length_pick++) begin
            for (int fall_pick = 0; fall_pick < 2; fall_pick++) begin
                length    = length_pick;
                hold_fall = (fall_pick == 0) ? 1 : length - 1;
                if (fall_pick == 1 && hold_fall == 1)
                    continue;
                reset_slice();
                kind_name = (kind == 0) ? "SDB and D2H FIS" : "RESPONSE frames";

                // inbound frames on both phys under the hold
                tick();
                req_rec_hold = 1'b1;
                hold_rise    = cycle;
                if (kind == 0) begin
                    queue_status_connection(0, 8'h51, 1'b1, 32'h0000_0004);
                    queue_status_connection(1, 8'h52, 1'b0, 32'h0);
                end else begin
                    queue_response_connection(0, 8'h31, 8'h05);
                    queue_response_connection(1, 8'h32, 8'h06);
                end
                for (int i = 0; i < 200 && (inbound_busy(0) || inbound_busy(1)); i++)
                    tick();
                repeat (8) tick();

                // abort, with the hold falling inside it
                abort_at = cycle + 1;
                wait_cycle(abort_at);
                req_abort = 1'b1;
                credits   = 0;
                wait_cycle(abort_at + hold_fall);
                req_rec_hold = 1'b0;
                wait_cycle(abort_at + length);
                req_abort  = 1'b0;
                window_end = abort_at + length + 60;
                wait_cycle(window_end);

                ok     = 1;
                detail = "";
                foreach (records[r]) begin
                    if (ok && kind == 1 && records[r].when >= hold_rise + 2 && records[r].when < abort_at) begin
                        ok     = 0;
                        detail = $sformatf("RESPONSE record %h left under req_rec_hold in cycle %0d",
                                           records[r].data, records[r].when);
                    end
                    if (ok && records[r].when >= abort_at && records[r].when <= window_end) begin
                        ok     = 0;
                        detail = $sformatf("record %h on ret_rec_valid in cycle %0d, %0d cycles after req_abort fell",
                                           records[r].data, records[r].when, records[r].when - (abort_at + length));
                    end
                end

                // the record path still works after the abort
                first_after = records.size();
                queue_status_connection(0, 8'h53, 1'b1, 32'h0000_0010);
                for (int i = 0; i < 200 && inbound_busy(0); i++)
                    tick();
                repeat (20) tick();
                if (records.size() != first_after + 1 || records[$].data[9:2] != 8'h53)
                    protocol_error($sformatf("%0d records for one status FIS after the abort (last %h)", records.size() - first_after, records[$].data));
                check($sformatf("%s, req_abort for %0d cycles, req_rec_hold falling in its cycle %0d",
                                kind_name, length, hold_fall), ok, detail);
            end
        end
    endtask

    // =======================================================================
    // req_abort as the OPEN's last dword passes
    // =======================================================================

    task automatic run_abort_close();
        localparam logic [7:0] TARGET = 8'h35;
        localparam int         SLOT   = 2;
        longint held;
        longint pass_cycle;
        longint abort_at;
        longint accept_at;
        longint fall_at;
        bit     passed;
        bit     ok;
        string  detail;
        longint frame_offer;
        string  note;

        for (int rise = -3; rise <= 2; rise++) begin
            for (int answer = 1; answer <= 6; answer++) begin
                reset_slice();
                auto_accept[0]   = 0;
                stall_kind[0]    = 1;
                stall_release[0] = WATCHDOG;
                new_request(SLOT, TARGET, 1'b0, 0, 1'b0);
                request_queue.push_back(SLOT);
                for (int i = 0; i < 100 && eof_offer_last[0] < 0; i++)
                    tick();
                if (eof_offer_last[0] < 0)
                    fail("item 12 setup: no OPEN offered");

                // the OPEN's last dword passes in cycle E, req_abort rises in cycle E + rise
                held             = eof_offer_last[0];
                pass_cycle       = held + 4;
                abort_at         = pass_cycle + rise;
                stall_release[0] = pass_cycle;
                wait_cycle(abort_at);
                req_abort = 1'b1;
                credits   = 0;
                wait_cycle(pass_cycle + 1);
                passed = conn_state[0] == CONN_OPENING;
                accept_at = -1;
                if (passed)
                    accept_at = post_event(0, EV_ACCEPT, pass_cycle + answer);

                // 100 cycles of abort after the accept
                fall_at = ((accept_at > abort_at) ? accept_at : abort_at) + 100;
                frame_offer = -1;
                while (cycle < fall_at) begin
                    tick();
                    if (frame_offer < 0 && tx_offer[0] >= abort_at + 2 && phy_tx_valid[0])
                        frame_offer = cycle;
                end
                req_abort = 1'b0;

                ok     = 1;
                detail = "";
                if (passed && !(phy_close_last[0] > accept_at)) begin
                    ok     = 0;
                    detail = $sformatf("no phy_close in the %0d cycles of req_abort after the accept in cycle %0d; connection still open",
                                       fall_at - accept_at, accept_at);
                end
                if (frame_offer >= 0) begin
                    ok     = 0;
                    detail = {detail, pick(detail == "", "", "; "),
                              $sformatf("frame offered in cycle %0d while req_abort was high", frame_offer)};
                end

                // the target ends a connection left open
                repeat (4) tick();
                if (conn_state[0] == CONN_OPEN)
                    void'(post_event(0, EV_CLOSED, cycle + 1));
                wait_quiet(200);
                note = pick(passed, "", ", OPEN cut by the abort and not answered");
                check($sformatf("req_abort at E%0s%0d, event 1 at E+%0d (E: OPEN's last dword passes)%0s",
                                          pick(rise < 0, "-", "+"), (rise < 0) ? -rise : rise, answer, note),
                      ok, detail);
            end
        end
    endtask

    // =======================================================================
    // Back-to-back SENSE_RELEASE writes
    // =======================================================================

    task automatic release_case(input int entries[$], input int spacing);
        logic [15:0] headers[$];
        logic [31:0] datas[$];
        ring_frame_t returned[$];
        int          acked[$];
        int          got[$];
        bit          expect_free[8];
        bit          free_now[8];
        bit          ok;
        string       detail;

        headers = {};
        datas   = {};
        foreach (entries[i]) begin
            headers.push_back(ring_header(2, 1'b0, SLICE_SENSE_FREE));
            datas.push_back(32'(entries[i]));
        end
        ring_exchange(headers, datas, spacing, returned);
        foreach (returned[i])
            if (returned[i].header[10]) begin
                acked.push_back(entries[i]);
                expect_free[entries[i]] = 1;
            end
        ring_settle();
        acquire_entries(got);
        foreach (got[i])
            free_now[got[i]] = 1;

        ok     = 1;
        detail = "";
        for (int e = 0; e < 8; e++) begin
            if (expect_free[e] && !free_now[e]) begin
                ok     = 0;
                detail = {detail, pick(detail == "", "", "; "),
                          $sformatf("entry %0d: release returned with ack = 1, entry still held", e)};
            end
            if (free_now[e] && !expect_free[e]) begin
                ok     = 0;
                detail = {detail, pick(detail == "", "", "; "),
                          $sformatf("entry %0d freed with no acked release", e)};
            end
        end
        check($sformatf("entries %s, headers %0d ring cycles apart (acked %s, freed %s)",
                                 entry_list(entries), spacing, entry_list(acked), entry_list(got)), ok, detail);
    endtask

    task automatic run_sense_release();
        int all[$];
        reset_slice();
        hold_all_entries();
        release_case('{0, 1, 2}, 3);
        all = '{0, 1, 2, 3, 4, 5, 6, 7};
        foreach (spacings[i])
            release_case(all, spacings[i]);
    endtask

    // =======================================================================
    // Frames that reach the slice node with ack set
    // =======================================================================

    task automatic run_ring_ack();
        bit          ack;
        logic [31:0] value;
        int          got[$];
        logic [15:0] headers[$];
        logic [31:0] datas[$];
        ring_frame_t returned[$];
        bit          ok;
        string       detail;

        reset_slice();

        // a write with ack clear is performed
        ring_access(2, 1'b0, SLICE_CONFIG, 32'h0000_0005, ack, value);
        ring_settle();
        ring_access(1, 1'b0, SLICE_CONFIG, 32'h0, ack, value);
        check("CONFIG write with ack = 0, then read", ack && value == 32'h5,
              $sformatf("read returned ack %0d data %h, expected ack 1 data 00000005", ack, value));
        ring_write_checked(SLICE_CONFIG, SLICE_CONFIG_RESET);

        // held words
        ring_access(2, 1'b1, SLICE_CONFIG, 32'h0000_000A, ack, value);
        ring_settle();
        ring_access(1, 1'b0, SLICE_CONFIG, 32'h0, ack, value);
        check("CONFIG write 0000000Ah with ack = 1 passes unchanged",
              ack && value == SLICE_CONFIG_RESET,
              $sformatf("CONFIG reads %h afterwards, expected %h", value, SLICE_CONFIG_RESET));

        ring_access(2, 1'b1, SLICE_SAS_HI, 32'h0000_0000, ack, value);
        ring_settle();
        ring_access(1, 1'b0, SLICE_SAS_HI, 32'h0, ack, value);
        check("SAS_ADDR_HI write 00000000h with ack = 1 passes unchanged",
              ack && value == SOURCE[63:32],
              $sformatf("SAS_ADDR_HI reads %h afterwards, expected %h", value, SOURCE[63:32]));

        // reads
        ring_access(1, 1'b1, SLICE_ID_ADDR, 32'h5A5A_1234, ack, value);
        check("ID read with ack = 1 passes unchanged", ack && value == 32'h5A5A_1234,
              $sformatf("data beats returned as %h, sent 5A5A1234 (ack %0d)", value, ack));
        ring_access(1, 1'b1, SLICE_CONFIG, 32'h0000_00C3, ack, value);
        check("CONFIG read with ack = 1 passes unchanged", ack && value == 32'h0000_00C3,
              $sformatf("data beats returned as %h, sent 000000C3 (ack %0d)", value, ack));

        // a clk-domain write: the entry stays held
        hold_all_entries();
        ring_access(2, 1'b1, SLICE_SENSE_FREE, 32'h0000_0003, ack, value);
        ring_settle();
        acquire_entries(got);
        check("SENSE_RELEASE of entry 3 with ack = 1 passes unchanged", got.size() == 0,
              $sformatf("entries %s freed afterwards, expected none", entry_list(got)));
        ring_access(2, 1'b0, SLICE_SENSE_FREE, 32'h0000_0003, ack, value);
        ring_settle();
        acquire_entries(got);
        check("SENSE_RELEASE of entry 3 with ack = 0 frees it", ack && got.size() == 1 && got[0] == 3,
              $sformatf("write returned ack %0d, entries %s freed, expected 3", ack, entry_list(got)));
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================

    initial begin
        logic [31:0] example[$];

        // model against the FIS example of Heideite-ITE ports, formats and registers, section 6.4
        h2d_fis(example, '{handle: 32'h0, lba: 32'h0123_4567, reserved_high: 16'h0, length: 16'h0008,
                           reserved_low: 7'h0, write: 1'b1, opcode: 8'h61, lun: 8'h00, target: 8'h00}, 5'd3);
        if (example[5] !== 32'h5751_B1C5)
            fail($sformatf("model CRC of the example FIS %h", example[5]));

        bench_state_clear();
        repeat (2) tick();
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        repeat (8) @(ring_start);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        repeat (10) @(ring_start);
        ring_write_checked(SLICE_SAS_LO, SOURCE[31:0]);
        ring_write_checked(SLICE_SAS_HI, SOURCE[63:32]);

        case (test_name)
            "err_lane":      run_err_lane();
            "bsy_clear":     run_bsy_clear();
            "open_wait":     run_open_wait();
            "abort_record":  run_abort_record();
            "abort_close":   run_abort_close();
            "sense_release": run_sense_release();
            "ring_ack":      run_ring_ack();
            default:         fail($sformatf("unknown test '%s'", test_name));
        endcase

        if (checks_run == 0)
            fail("no check ran");
        if (checks_failed != 0)
            fail($sformatf("%0d of %0d checks failed; first: %s", checks_failed, checks_run, first_failure));
        if (!finished) begin
            finished = 1;
            $display("BENCH PASS");
            $finish;
        end
    end

endmodule
