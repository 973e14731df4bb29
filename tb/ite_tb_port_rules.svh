// ---------------------------------------------------------------------------
// ite_tb_port_rules.svh : directed checks of completion, wait and reset rules
// ---------------------------------------------------------------------------

    // =======================================================================
    // Check control
    // =======================================================================

    int     check_count;
    int     check_failures;
    string  check_label;
    string  check_verdict;
    longint check_start;

    task automatic check_begin(input string label);
        check_label   = label;
        check_verdict = "";
        bench_fault    = "";
        check_start   = cycle;
        check_running  = 1;
    endtask

    // A verdict of the check itself is printed ahead of a bench check that failed on the way
    function automatic void check_fails(input string reason);
        if (check_verdict == "")
            check_verdict = $sformatf("cycle %0d: %s", cycle, reason);
    endfunction

    function automatic bit check_failed();
        return check_verdict != "" || bench_fault != "";
    endfunction

    task automatic check_report();
        check_running = 0;
        check_count++;
        if (!check_failed()) begin
            $display("CHECK %s cycles=%0d PASS", check_label, cycle - check_start);
        end
        else begin
            check_failures++;
            $display("CHECK %s cycles=%0d FAIL: %s", check_label, cycle - check_start,
                     (check_verdict != "") ? check_verdict : bench_fault);
        end
    endtask

    task automatic check_end();
        check_report();
        restart_engine();
    endtask

    // Every check starts from an idle engine after a core reset alone, with all four slices powered
    task automatic restart_engine();
        cpl_ready_percent = 100;
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        cpl_previous_stall = 0;
        tx_previous_stall  = 8'h00;
        lose_in_flight();
        power_word        = TOP_POWER_RESET;
        power_word_old    = TOP_POWER_RESET;
        accept_delay      = 2;
        ack_delay         = 2;
        /*verilator unroll_disable*/
        for (int t = 0; t < target_count; t++) begin
            target_hold[t]     = 0;
            target_d2h_hold[t] = 0;
        end
        wait_cycles(4);
        @(negedge clk);
        rst_n = 1'b1;
        wait_ring(40);
        power_up_all();
    endtask

    // =======================================================================
    // Helpers
    // =======================================================================

    function automatic int open_ios(int ids[$]);
        int count;
        count = 0;
        foreach (ids[i])
            if (io_state[ids[i]] != IO_COMPLETED)
                count++;
        return count;
    endfunction

    task automatic wait_ios(input int ids[$], input int limit, input string what);
        longint start;
        start = cycle;
        while (open_ios(ids) > 0) begin
            if (cycle - start > limit) begin
                int first;
                first = -1;
                foreach (ids[i])
                    if (first < 0 && io_state[ids[i]] != IO_COMPLETED)
                        first = ids[i];
                check_fails($sformatf("%0d of %0d I/O %s not completed in %0d cycles, first I/O %0d (target %0d, command frames %0d)",
                                      open_ios(ids), ids.size(), what, limit, first, io_desc[first].target,
                                      io_frames[first]));
                return;
            end
            wait_cycles(8);
        end
    endtask

    task automatic wait_delivered(input int ids[$], input int limit, input string what);
        longint start;
        int     waiting;
        start = cycle;
        do begin
            waiting = 0;
            foreach (ids[i])
                if (!io_outstanding[ids[i]])
                    waiting++;
            if (waiting > 0 && cycle - start > limit) begin
                check_fails($sformatf("%0d of %0d %s commands not delivered in %0d cycles", waiting,
                                      ids.size(), what, limit));
                return;
            end
            if (waiting > 0)
                wait_cycles(8);
        end while (waiting > 0);
    endtask

    // held frames of one kind of a target back to the link
    task automatic release_kind(input int target, input int kind);
        InboundFrame keep[$];
        foreach (held_frames[i]) begin
            if (held_frames[i].target == target && held_frames[i].kind == kind) begin
                held_frames[i].due = cycle;
                pending_frames.push_back(held_frames[i]);
            end
            else begin
                keep.push_back(held_frames[i]);
            end
        end
        held_frames = keep;
    endtask

    // One frame of a target on a chosen phy, in an inbound connection of its own, once
    // the phy is idle. Its last dword passes 8 + frame length - 1 cycles after it starts.
    task automatic send_inbound(input int phy, input InboundFrame frame);
        logic [31:0] words[$];
        longint      start;
        start = cycle;
        while (rx_active[phy] || conn_state[phy] != CONN_IDLE || tx_in_frame[phy] || events[phy].size() > 0) begin
            if (cycle - start > 2000) begin
                check_fails($sformatf("phy %0d not idle for an inbound frame of target %0d", phy, frame.target));
                return;
            end
            wait_cycles(1);
        end
        frame.delivered = -1;
        open_frame(words, 1'b0, targets[frame.target].stp, 8'(frame.target), slice_address[phy / 2],
                   targets[frame.target].address);
        push_words(phy, words, TYPE_OPEN, 1'b0, null);
        push_words(phy, frame.words, targets[frame.target].stp ? TYPE_STP : TYPE_SSP, 1'b0, frame);
        rx_active[phy]   = 1;
        rx_closing[phy]  = 0;
        rx_open_end[phy] = -1;
        rx_target[phy]   = frame.target;
    endtask

    task automatic wait_frame_delivered(input InboundFrame frame, input int limit);
        longint start;
        start = cycle;
        while (frame.delivered < 0) begin
            if (cycle - start > limit) begin
                check_fails($sformatf("inbound frame of target %0d not taken in %0d cycles", frame.target, limit));
                return;
            end
            wait_cycles(1);
        end
    endtask

    function automatic InboundFrame error_sdb(int target);
        InboundFrame frame;
        frame         = make_frame(target, KIND_SDB, -1);
        frame.status  = ATA_STATUS_ERROR;
        frame.error   = ATA_ERROR_ABORT;
        frame.sactive = 32'h0;
        sdb_fis(frame.words, frame.status, frame.error, frame.sactive);
        return frame;
    endfunction

    // =======================================================================
    // Slice clk chains after rst_n alone in test mode
    // =======================================================================

    // The four slices are one design, and in test mode rst_n reaches their flops
    // directly, so rst_n alone leaves their clk chains holding the same bits. The chains
    // are filled with ones first, so a register that rst_n misses in one slice unloads a
    // one there. The pulse falls between two clk edges, since a missed register would
    // otherwise shift in its neighbour's reset value. The check runs before the setup,
    // because the shift also scrambles the ring domain and may write the target tables,
    // and it ends with both resets as at power-up.
    task automatic check_clk_chain_reset();
        localparam int MOST   = 8192;
        localparam int MARKER = 64;
        logic [MARKER-1:0] marker;
        logic [MARKER-1:0] window[4];
        logic [MOST-1:0]   unload[4];
        int                length[4];
        int                found;

        // scan shift at 25 MHz, the ring clock slow
        @(negedge clk);
        test_mode = 1'b1;
        scan_en   = 1'b1;
        clk_half  = 20.0;
        ring_half = 200.0;

        // A marker and then ones go in, and a chain's length is found when the marker
        // comes out. A few more ones then fill the chain.
        marker = {1'b1, 31'($urandom), 32'($urandom)};
        found  = 0;
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) begin
            length[k] = -1;
            window[k] = '0;
        end
        /*verilator unroll_disable*/
        for (int t = 0; t < MOST + MARKER && found < 4; t++) begin
            @(negedge clk);
            /*verilator unroll_disable*/
            for (int k = 0; k < 4; k++) begin
                window[k] = {window[k][MARKER-2:0], scan_out[2 + 2 * k]};
                if (length[k] < 0 && t >= MARKER - 1 && window[k] == marker) begin
                    length[k] = t - (MARKER - 1);
                    found++;
                end
                scan_in[2 + 2 * k] = (t < MARKER) ? marker[MARKER - 1 - t] : 1'b1;
            end
        end
        if (found < 4 || length[1] != length[0] || length[2] != length[0] || length[3] != length[0])
            check_fails($sformatf("slice clk chain lengths %0d, %0d, %0d and %0d", length[0], length[1],
                                  length[2], length[3]));
        wait_cycles(8);

        // rst_n alone, then the unload
        if (check_verdict == "") begin
            @(negedge clk);
            rst_n = 1'b0;
            #(clk_half / 2.0);
            rst_n = 1'b1;
            /*verilator unroll_disable*/
            for (int t = 0; t < length[0]; t++) begin
                /*verilator unroll_disable*/
                for (int k = 0; k < 4; k++)
                    unload[k][t] = scan_out[2 + 2 * k];
                @(negedge clk);
            end
            /*verilator unroll_disable*/
            for (int t = 0; t < length[0]; t++)
                if (unload[1][t] !== unload[0][t] || unload[2][t] !== unload[0][t] || unload[3][t] !== unload[0][t]) begin
                    check_fails($sformatf("slice clk chains right after rst_n: bit %0d from the output reads %b, %b, %b and %b in slices 0 to 3",
                                          t, unload[0][t], unload[1][t], unload[2][t], unload[3][t]));
                    break;
                end
        end

        // both resets end the test mode
        @(negedge clk);
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        wait_cycles(2);
        test_mode          = 1'b0;
        scan_en            = 1'b0;
        scan_in            = 10'h0;
        clk_half           = period_ns / 2.0;
        ring_half          = 10.0;
        cpl_previous_stall = 0;
        tx_previous_stall  = 8'h00;
        apply_power_on_reset();
    endtask

    // =======================================================================
    // POWER[1] alone, twice, then traffic on phy 4
    // =======================================================================

    localparam int POWER_TARGET = 60;

    task automatic check_power_hold_credit();
        int ids[$];
        /*verilator unroll_disable*/
        for (int i = 0; i < 2; i++) begin
            write_power(32'h0000_FF02);
            wait_cycles(200);
            write_power(32'h0000_FF00);
            wait_cycles(200);
        end
        /*verilator unroll_disable*/
        for (int i = 0; i < 30; i++)
            ids.push_back(issue(POWER_TARGET));
        wait_ios(ids, 3000, "to the target on phy 4 after two POWER[1] pulses");
    endtask

    // =======================================================================
    // Retries while the request registers and record lanes are full
    // =======================================================================

    localparam int WIDE_SSP_TARGET = 61;
    localparam int PHY0_SSP_TARGET = 62;

    // An SSP target on phys 0 and 1 answers 6 commands with BUSY while a drive homed on
    // phy 0 holds its first BSY clear, so its other commands fill the OPEN slots of
    // slice 0 and the request registers.
    task automatic check_busy_retry_stp();
        int ssp_ids[$];
        int stp_ids[$];
        int all_ids[$];
        int drive;
        drive = 63;
        define_target(drive, 1, 8'h01, 32);
        target_hold[WIDE_SSP_TARGET] = 1;
        /*verilator unroll_disable*/
        for (int i = 0; i < 6; i++) begin
            int id;
            id = new_io(WIDE_SSP_TARGET, $urandom_range(0, 255));
            io_busy_left[id] = 1;
            submit(id);
            ssp_ids.push_back(id);
        end
        wait_delivered(ssp_ids, 2000, "SSP");
        if (check_verdict != "")
            return;

        target_hold[drive]     = 1;
        target_d2h_hold[drive] = 1;
        /*verilator unroll_disable*/
        for (int i = 0; i < 30; i++)
            stp_ids.push_back(issue(drive));
        wait_cycles(600);
        if (outstanding_count() != 7)
            check_fails($sformatf("%0d commands delivered before the BUSY answers, expected 7", outstanding_count()));

        target_hold[WIDE_SSP_TARGET] = 0;
        release_held(WIDE_SSP_TARGET);
        wait_cycles(300);
        target_d2h_hold[drive] = 0;
        release_kind(drive, KIND_D2H);
        wait_cycles(300);
        target_hold[drive] = 0;
        release_held(drive);
        all_ids = ssp_ids;
        foreach (stp_ids[i])
            all_ids.push_back(stp_ids[i]);
        wait_ios(all_ids, 6000, "after the BUSY answers and the BSY clear");
    endtask

    // 76 descriptors to one SSP target on phy 0: all 64 ITTs of slice 0 await their
    // responses and more requests for the slice wait. The first 14 answers are BUSY.
    task automatic check_busy_retry_tags();
        int ids[$];
        int busy;
        target_hold[PHY0_SSP_TARGET] = 1;
        /*verilator unroll_disable*/
        for (int i = 0; i < 76; i++)
            ids.push_back(issue(PHY0_SSP_TARGET));
        begin
            longint start;
            start = cycle;
            while (outstanding_count() < 64) begin
                if (cycle - start > 4000) begin
                    check_fails($sformatf("only %0d commands delivered, expected 64", outstanding_count()));
                    return;
                end
                wait_cycles(8);
            end
        end
        wait_cycles(200);

        // answers leave in the order held, so the first 14 are made BUSY
        busy = 0;
        foreach (held_frames[i])
            if (held_frames[i].kind == KIND_RESPONSE && busy < 14) begin
                held_frames[i].busy = 1;
                io_busy_planned[held_frames[i].io] = 1;
                busy++;
            end
        target_hold[PHY0_SSP_TARGET] = 0;
        release_held(PHY0_SSP_TARGET);
        wait_ios(ids, 6000, "after 14 BUSY answers with every ITT of slice 0 in use");
    endtask

    // =======================================================================
    // SDB of one command before the ERR of the next, records held back
    // =======================================================================

    localparam int HOLD_SSP_FIRST = 64;

    task automatic check_sdb_before_err();
        int          drive;
        int          first;
        int          second;
        int          fillers[$];
        InboundFrame sdb;
        InboundFrame d2h;
        longint      start;
        drive = 68;
        define_target(drive, 1, 8'h82, 8);
        target_hold[drive] = 1;
        first = issue(drive);
        start = cycle;
        while (!io_outstanding[first] || target_busy[drive]) begin
            if (cycle - start > 2000) begin
                check_fails("first command not delivered with its BSY clear");
                return;
            end
            wait_cycles(4);
        end
        target_d2h_hold[drive] = 1;
        second = issue(drive);
        start = cycle;
        while (!io_outstanding[second]) begin
            if (cycle - start > 2000) begin
                check_fails("second command not delivered");
                return;
            end
            wait_cycles(4);
        end

        // the first command's SDB is kept, the drive's other answers are replaced
        sdb = null;
        foreach (held_frames[i])
            if (held_frames[i].kind == KIND_SDB && held_frames[i].io == first)
                sdb = held_frames[i];
        if (sdb == null) begin
            check_fails("no held SDB of the first command");
            return;
        end
        drop_held(drive);
        sdb_fis(sdb.words, sdb.status, sdb.error, sdb.sactive);
        io_ncq_error[second]  = 1;
        io_ncq_status[second] = ATA_STATUS_ERROR;

        // 40 SSP answers on slices 1 and 2 that the host does not take: the top holds
        // back the records of every slice
        cpl_ready_percent = 0;
        /*verilator unroll_disable*/
        for (int i = 0; i < 40; i++)
            fillers.push_back(issue(HOLD_SSP_FIRST + i % 2));
        begin
            int answered;
            int previous;
            int still;
            previous = -1;
            still    = 0;
            while (still < 200) begin
                answered = 0;
                foreach (fillers[i])
                    if (io_answered[fillers[i]])
                        answered++;
                still    = (answered == previous && answered > 0) ? still + 8 : 0;
                previous = answered;
                wait_cycles(8);
            end
        end

        // SDB ends at phy 7, the ERR D2H 43 cycles later at phy 1
        send_inbound(7, sdb);
        wait_frame_delivered(sdb, 500);
        if (check_verdict != "")
            return;
        d2h = make_frame(drive, KIND_D2H, -1);
        d2h.status = ATA_STATUS_ERROR;
        d2h.error  = ATA_ERROR_ABORT;
        d2h_fis(d2h.words, d2h.status, d2h.error);
        while (cycle < sdb.delivered + 43 - 13)
            wait_cycles(1);
        send_inbound(1, d2h);
        wait_frame_delivered(d2h, 500);
        if (check_verdict != "")
            return;
        wait_cycles(100);
        cpl_ready_percent = 100;
        fillers.push_back(first);
        fillers.push_back(second);
        wait_ios(fillers, 3000, "with the SDB and the ERR D2H");
        if (open_ios(fillers) > 0)
            return;
        if (io_cpl_code[first] != CODE_GOOD)
            check_fails($sformatf("command completed by the SDB %0d cycles before the ERR: code %0d status %h, expected code 0",
                                  d2h.delivered - sdb.delivered, io_cpl_code[first], io_cpl_status[first]));
        if (io_cpl_code[second] != CODE_ATA || io_cpl_status[second] != ATA_STATUS_ERROR)
            check_fails($sformatf("command failed by the ERR: code %0d status %h, expected code 2 status 41h",
                                  io_cpl_code[second], io_cpl_status[second]));
    endtask

    // =======================================================================
    // Bounded waits for the OPEN of one phy
    // =======================================================================

    // Most cycles from a descriptor's acceptance to its command frame: 32 to its
    // request at the slice (5.4), 20 from the grant to the OPEN (7.4), and for each
    // request sent to the slice ahead of it 5 cycles (7.4) and that request's exchange
    // at the link. At most OPEN_SLOTS_MAX - 1 requests are ahead in the slice. One
    // exchange with this link model takes under 100 cycles: OPEN, frame, answer and
    // close, the drive's D2H and SDB connections, the 9-cycle STP record path (7.4)
    // and the next 20-cycle OPEN budget.
    localparam int EXCHANGE_CYCLES = 100;
    localparam int WAIT_BOUND      = QUEUE_LATENCY + GRANT_TO_OPEN
                                   + (OPEN_SLOTS_MAX - 1) * (REQUEST_BEATS + EXCHANGE_CYCLES);

    function automatic void check_wait_bound(int ids[$]);
        foreach (ids[i]) begin
            int id;
            id = ids[i];
            if (io_state[id] == IO_ACCEPTED && io_frames[id] == 0 && cycle - io_accept_cycle[id] > WAIT_BOUND) begin
                int later;
                later = 0;
                foreach (ids[j])
                    if (ids[j] > id && io_frames[ids[j]] > 0)
                        later++;
                check_fails($sformatf("I/O %0d to target %0d accepted at cycle %0d not sent after %0d cycles while %0d later I/O were sent, bound %0d",
                                      id, io_desc[id].target, io_accept_cycle[id], cycle - io_accept_cycle[id],
                                      later, WAIT_BOUND));
                return;
            end
        end
    endfunction

    task automatic wait_bounded(input int ids[$], input int limit, input string what);
        longint start;
        start = cycle;
        while (open_ios(ids) > 0 && check_verdict == "") begin
            check_wait_bound(ids);
            if (cycle - start > limit)
                check_fails($sformatf("%0d of %0d I/O %s not completed in %0d cycles", open_ios(ids), ids.size(),
                                      what, limit));
            wait_cycles(4);
        end
    endtask

    // One drive homed on phy 0, depth 32, answering each FIS at once with its D2H and
    // SDB, and a window of I/O kept outstanding
    task automatic check_open_wait_drive(input int window, input int total);
        int drive;
        int ids[$];
        drive = 69;
        define_target(drive, 1, 8'h01, 32);
        target_bsy_delay[drive] = 1;
        target_delay[drive]     = 2;
        /*verilator unroll_disable*/
        for (int i = 0; i < total && check_verdict == ""; i++) begin
            while (in_flight() >= window && check_verdict == "") begin
                check_wait_bound(ids);
                wait_cycles(2);
            end
            if (check_verdict == "")
                ids.push_back(issue(drive));
        end
        wait_bounded(ids, 4000, "to the drive");
    endtask

    // One I/O to a second target of phy 0 while an SSP target there keeps a window
    // of I/O outstanding and answers at once
    task automatic check_open_wait_second(input int window);
        int busy_target;
        int other;
        int ids[$];
        int probe;
        busy_target = PHY0_SSP_TARGET;
        other       = 70;
        define_target(other, 0, 8'h01, 1);
        target_delay[busy_target] = 1;
        probe = -1;
        /*verilator unroll_disable*/
        for (int i = 0; i < 400 && check_verdict == ""; i++) begin
            while (in_flight() >= window && check_verdict == "") begin
                check_wait_bound(ids);
                wait_cycles(2);
            end
            if (check_verdict != "")
                break;
            ids.push_back(issue(busy_target));
            if (i == 20) begin
                probe = issue(other);
                ids.push_back(probe);
            end
            if (probe >= 0 && io_state[probe] == IO_COMPLETED)
                break;
        end
        wait_bounded(ids, 4000, "of the two targets");
        target_delay[busy_target] = response_delay;
    endtask

    // =======================================================================
    // ERR records of three drives held back and released together
    // =======================================================================

    localparam int FILL_SSP_FIRST = 73;

    // Drives 0 and 1 are reachable only through phy 2, drive 2 only through phy 0. Their
    // ERR FISes arrive while the host takes no completion and the top holds back the
    // records, so slices 0 and 1 send them in the same cycle once the host takes
    // completions again, and slice 1 sends its second one a cycle later.
    task automatic check_err_halts(input int commands);
        int          drives[3];
        int          phys[3];
        int          ids[$];
        int          fillers[$];
        int          probes[$];
        InboundFrame errors[3];
        longint      start;
        drives = '{71, 72, 76};
        phys   = '{2, 2, 0};
        foreach (drives[d]) begin
            define_target(drives[d], 1, 8'(1 << phys[d]), 32);
            target_hold[drives[d]] = 1;
        end
        /*verilator unroll_disable*/
        for (int i = 0; i < 3 * commands; i++)
            ids.push_back(issue(drives[i % 3]));
        wait_delivered(ids, 4000, "STP");
        start = cycle;
        while (target_busy[drives[0]] || target_busy[drives[1]] || target_busy[drives[2]]) begin
            if (cycle - start > 1000) begin
                check_fails("drives still busy after their last command");
                break;
            end
            wait_cycles(4);
        end
        if (check_verdict != "")
            return;

        // SSP answers on slices 2 and 3 fill the completion FIFO and the record lanes
        cpl_ready_percent = 0;
        /*verilator unroll_disable*/
        for (int i = 0; i < 40; i++)
            fillers.push_back(issue(FILL_SSP_FIRST + i % 2));
        wait_cycles(600);

        // the drives' ERR FISes, while the records are held
        foreach (drives[d]) begin
            drop_held(drives[d]);
            target_ncq_out[drives[d]] = 0;
            target_busy[drives[d]]    = 0;
        end
        foreach (ids[i]) begin
            io_ncq_error[ids[i]]  = 1;
            io_ncq_status[ids[i]] = ATA_STATUS_ERROR;
        end
        foreach (drives[d]) begin
            errors[d] = error_sdb(drives[d]);
            send_inbound(phys[d], errors[d]);
            wait_frame_delivered(errors[d], 1000);
        end
        if (check_verdict != "")
            return;
        wait_cycles(100);
        cpl_ready_percent = 100;
        foreach (fillers[i])
            ids.push_back(fillers[i]);
        wait_ios(ids, 4000, "after the ERR FISes");
        if (open_ios(ids) > 0)
            return;

        // every drive halted, so a later I/O to each completes in dispatch with code 6
        wait_cycles(100);
        foreach (drives[d]) begin
            targets[drives[d]].halted = 1;
            probes.push_back(issue(drives[d]));
        end
        wait_ios(probes, 2000, "to the halted drives");
        foreach (drives[d])
            if (io_state[probes[d]] == IO_COMPLETED
                && (io_cpl_code[probes[d]] != CODE_HALTED || io_frames[probes[d]] > 0))
                check_fails($sformatf("target %0d not halted: new I/O completed with code %0d after %0d command frames",
                                      drives[d], io_cpl_code[probes[d]], io_frames[probes[d]]));
    endtask

    // =======================================================================
    // ERR records of 36 drives while the host takes no completion
    // =======================================================================

    // Drives 80h to A3h, drive i on phy i mod 8 alone, each hold one command answered
    // by R_OK and a BSY clear. The host then takes no completion, 24 SSP I/O to target
    // A4h (wide port FFh) are answered, and 800 cycles after they start each drive
    // sends an SDB with ERR and a status of its own, one every 1 to 12 cycles. With 24
    // SSP answers held, the phys that carry them still take the drives' SDBs, so the
    // top takes all 36 ERR records while completions are held. The host takes
    // completions again 1500 cycles after the SDBs start. No completion may be lost
    // (5.1), and each code 2 completion carries its own drive's status (7.4).
    localparam int FLOOD_DRIVES  = 36;
    localparam int FLOOD_FIRST   = 8'h80;
    localparam int FLOOD_SSP     = 8'hA4;
    localparam int FLOOD_SSP_IOS = 24;

    // The drives share the low address word, so each takes three table writes
    task automatic define_flood_drives();
        logic [31:0] low;
        low = $urandom;
        ring_write(0, TOP_TGT_ADDR_LO, low);
        /*verilator unroll_disable*/
        for (int i = 0; i < FLOOD_DRIVES; i++) begin
            int index;
            index = FLOOD_FIRST + i;
            targets[index] = '{valid: 1, stp: 1, wide_mask: 8'(1 << (i % 8)), rate: 2'($urandom_range(0, 3)),
                               ncq_depth: 8, address: {8'h50, 8'(index), 16'($urandom), low}, halted: 0};
            target_policy[index]      = POLICY_ACCEPT;
            target_reject_left[index] = 0;
            target_delay[index]       = response_delay;
            target_bsy_delay[index]   = 4;
            target_answer_mode[index] = ANSWER_SAME;
            target_hold[index]        = 1;
            target_d2h_hold[index]    = 0;
            ring_write(0, TOP_TGT_INDEX, 32'(index));
            ring_write(0, TOP_TGT_ADDR_HI, targets[index].address[63:32]);
            ring_write(0, TOP_TGT_ATTR, attribute_word(targets[index], 1'b0));
        end
    endtask

    task automatic check_err_flood();
        int          drive_ids[$];
        int          ssp_ids[$];
        int          all_ids[$];
        InboundFrame errors[$];
        longint      start;
        longint      due;
        define_flood_drives();
        define_target(FLOOD_SSP, 0, 8'hFF, 1);
        /*verilator unroll_disable*/
        for (int i = 0; i < FLOOD_DRIVES; i++)
            drive_ids.push_back(issue(FLOOD_FIRST + i));
        wait_delivered(drive_ids, 4000, "STP");
        start = cycle;
        while (check_verdict == "") begin
            int busy;
            busy = 0;
            /*verilator unroll_disable*/
            for (int i = 0; i < FLOOD_DRIVES; i++)
                busy += target_busy[FLOOD_FIRST + i];
            if (busy == 0)
                break;
            if (cycle - start > 2000)
                check_fails($sformatf("%0d drives still busy after their command", busy));
            wait_cycles(8);
        end
        if (check_verdict != "")
            return;

        // completions held, SSP answers taken. The top may stop inbound frames
        // while its record queues fill (ports document, section 4.1), so the
        // answers that it does not take wait at the link.
        cpl_ready_percent = 0;
        start = cycle;
        /*verilator unroll_disable*/
        for (int i = 0; i < FLOOD_SSP_IOS; i++)
            ssp_ids.push_back(issue(FLOOD_SSP));
        begin
            int answered;
            answered = 0;
            while (cycle - start <= 3000) begin
                answered = 0;
                foreach (ssp_ids[i])
                    answered += io_answered[ssp_ids[i]];
                if (answered == ssp_ids.size())
                    break;
                wait_cycles(8);
            end
            $display("ite_tb: err_flood: %0d of %0d SSP I/O answered while completions were held", answered, ssp_ids.size());
        end
        while (cycle < start + 800)
            wait_cycles(8);

        // one SDB with ERR a drive, statuses 7Fh down to 39h
        foreach (drive_ids[i]) begin
            int drive;
            drive = FLOOD_FIRST + i;
            drop_held(drive);
            target_ncq_out[drive]       = 0;
            target_busy[drive]          = 0;
            io_ncq_error[drive_ids[i]]  = 1;
            io_ncq_status[drive_ids[i]] = 8'h7F - 8'(2 * i);
        end
        due = cycle;
        /*verilator unroll_disable*/
        for (int i = 0; i < FLOOD_DRIVES; i++) begin
            InboundFrame frame;
            due += $urandom_range(1, 12);
            frame           = make_frame(FLOOD_FIRST + i, KIND_SDB, i % 8);
            frame.status    = 8'h7F - 8'(2 * i);
            frame.error     = ATA_ERROR_ABORT;
            frame.due       = due;
            frame.delivered = -1;
            sdb_fis(frame.words, frame.status, frame.error, frame.sactive);
            pending_frames.push_back(frame);
            errors.push_back(frame);
        end
        wait_cycles(1500);
        begin
            int taken;
            taken = 0;
            foreach (errors[i])
                taken += (errors[i].delivered >= 0);
            $display("ite_tb: err_flood: %0d of %0d SDBs taken while completions were held", taken, errors.size());
        end
        cpl_ready_percent = 100;
        all_ids = {drive_ids, ssp_ids};
        wait_ios(all_ids, 4000, "after the ERR flood");
    endtask

    // =======================================================================
    // Initial setup and order of the checks
    // =======================================================================

    task automatic test_port_rules();
        watchdog_limit = 60000;
        response_delay = 12;

        check_begin("clk_chain_reset");
        check_clk_chain_reset();
        check_report();

        basic_setup(1);
        define_target(POWER_TARGET, 0, 8'h10, 1);
        define_target(WIDE_SSP_TARGET, 0, 8'h03, 1);
        define_target(PHY0_SSP_TARGET, 0, 8'h01, 1);
        /*verilator unroll_disable*/
        for (int i = 0; i < 2; i++) begin
            define_target(HOLD_SSP_FIRST + i, 0, 8'(1 << (2 + 2 * i)), 1);
            define_target(FILL_SSP_FIRST + i, 0, 8'(1 << (4 + 2 * i)), 1);
        end

        check_begin("power_hold_credit");
        check_power_hold_credit();
        check_end();

        check_begin("busy_retry case=stp_hold");
        check_busy_retry_stp();
        check_end();

        check_begin("busy_retry case=all_tags");
        check_busy_retry_tags();
        check_end();

        check_begin("sdb_before_err");
        check_sdb_before_err();
        check_end();

        check_begin("open_wait case=drive");
        check_open_wait_drive(4, 60);
        check_end();

        check_begin("open_wait case=second_target");
        check_open_wait_second(6);
        check_end();

        // An RTL assertion that stops the run may fire in these, so they come last
        check_begin("err_halts");
        check_err_halts(6);
        check_end();

        check_begin("err_flood");
        check_err_flood();
        check_end();

        $display("ite_tb: %0d of %0d checks passed", check_count - check_failures, check_count);
        if (check_failures > 0)
            fail($sformatf("%0d of %0d checks failed", check_failures, check_count));
    endtask

