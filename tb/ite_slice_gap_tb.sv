// ---------------------------------------------------------------------------
// ite_slice_gap_tb.sv : slice command gap at each request phase
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module ite_slice_gap_tb;

    import ite_ref_model::*;

    // =======================================================================
    // Run control
    // =======================================================================

    localparam int          FRAMES      = 6;
    localparam int          OPEN_SLOTS  = 10;
    localparam logic [1:0]  SLICE       = 2'd2;
    localparam logic [7:0]  TARGET      = 8'h05;
    localparam logic [63:0] DESTINATION = 64'h5000C500_12345678;
    localparam logic [63:0] SOURCE      = 64'h50014380_0000AB10;
    localparam int          ACK_DELAY   = 6;

    // Cycles by which the last beat of request n+1 comes before the cycle in
    // which frame n's CRC dword passes
    int lead[FRAMES - 1] = '{4, 3, 2, 1, 0};

    real    period_ns;
    longint cycle;
    bit     finished;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.142;
    end

    function automatic void fail(input string reason);
        if (!finished) begin
            finished = 1;
            $display("BENCH FAIL cycle=%0d : %s", cycle, reason);
            $finish;
        end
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

    always @(negedge clk)
        cycle <= cycle + 1;

    always @(negedge clk)
        if (cycle > 3000)
            fail("watchdog: run did not finish");

    // =======================================================================
    // Design under test
    // =======================================================================

    logic [1:0]   phy_tx_valid;
    logic [1:0]   phy_tx_ready = 2'b11;
    logic [63:0]  phy_tx_data;
    logic [1:0]   phy_tx_sof;
    logic [1:0]   phy_tx_eof;
    logic [3:0]   phy_tx_type;
    logic [1:0]   phy_close;
    logic [1:0]   phy_rx_ready;
    logic [1:0]   phy_ev_valid = 2'b00;
    logic [5:0]   phy_ev_code  = 6'd0;
    logic         req_valid    = 1'b0;
    logic         req_first    = 1'b0;
    logic [31:0]  req_data     = 32'h0;
    logic [1:0]   ret_credit;
    logic [1:0]   ret_sent_valid;
    logic [11:0]  ret_sent_slot;
    logic         ret_rec_valid;
    logic [63:0]  ret_rec_data;
    logic         ret_freed_valid;
    logic [63:0]  ret_freed_mask;
    logic [63:0]  ret_failed_mask;
    logic         ring_in_valid = 1'b0;
    logic         ring_in_first = 1'b0;
    logic [15:0]  ring_in_data  = 16'h0;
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
        .phy_rx_valid      (2'b00),
        .phy_rx_ready      (phy_rx_ready),
        .phy_rx_data       (64'h0),
        .phy_rx_sof        (2'b00),
        .phy_rx_eof        (2'b00),
        .phy_rx_type       (4'h0),
        .phy_ev_valid      (phy_ev_valid),
        .phy_ev_code       (phy_ev_code),
        .req_valid         (req_valid),
        .req_first         (req_first),
        .req_data          (req_data),
        .req_retire_valid  (1'b0),
        .req_retire_slot   (6'd0),
        .req_bcast_valid   (4'h0),
        .req_bcast_target  (32'h0),
        .req_bcast_sactive (128'h0),
        .req_bcast_flags   (8'h0),
        .req_rec_hold      (1'b0),
        .req_abort         (1'b0),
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
    // Requests
    // =======================================================================

    descriptor_t request[FRAMES];
    logic [5:0]  request_slot[FRAMES];
    logic [33:0] beat_plan[longint];

    // Beat n is on the port in cycle last - 4 + n
    task automatic plan_request(input int n, input longint last);
        descriptor_t d;
        d = request[n];
        beat_plan[last - 4] = {2'b11, 4'b0, SLICE, d.write, 4'd0, 5'd0, TARGET,
                               request_slot[n], 1'b0, 1'b0};
        beat_plan[last - 3] = {2'b10, DESTINATION[63:32]};
        beat_plan[last - 2] = {2'b10, DESTINATION[31:0]};
        beat_plan[last - 1] = {2'b10, d.lba};
        beat_plan[last]     = {2'b10, d.lun, d.opcode, d.length};
    endtask

    // =======================================================================
    // Link model of local phy 0
    // =======================================================================

    logic [31:0] words[$];
    int          frame_type;
    bit          in_frame;
    bit          connection_open;
    bit          closed;
    int          frames_seen;
    longint      sof_cycle;
    longint      eof_cycle[FRAMES];
    longint      sof_expected;
    int          credits;
    int          sent_count;
    int          event_code[longint];

    task automatic check_frame();
        logic [31:0] expected[$];
        string       name;
        if (frame_crc(words[0:words.size() - 2]) !== words[$])
            fail($sformatf("frame CRC %h expected %h", words[$], frame_crc(words[0:words.size() - 2])));
        if (frame_type == TYPE_OPEN) begin
            if (connection_open || frames_seen > 0)
                fail("second OPEN address frame");
            open_frame(expected, 1'b1, 1'b0, TARGET, DESTINATION, SOURCE);
            name = "OPEN address frame";
            event_code[cycle + 3] = EV_ACCEPT;
        end
        else begin
            if (!connection_open)
                fail("command frame outside the connection");
            if (frames_seen == FRAMES)
                fail("command frame beyond the requests");
            command_frame(expected, request[frames_seen], {SLICE, request_slot[frames_seen]},
                          DESTINATION, SOURCE);
            name = $sformatf("command frame %0d", frames_seen);
            eof_cycle[frames_seen] = cycle;
            if (cycle != sof_cycle + 13)
                fail($sformatf("frame %0d took %0d cycles, so its follower was not placed", frames_seen,
                               cycle - sof_cycle + 1));
            event_code[cycle + ACK_DELAY] = EV_ACK;
            frames_seen++;
        end
        if (words.size() != expected.size())
            fail($sformatf("%s of %0d dwords", name, words.size()));
        foreach (expected[i])
            if (words[i] !== expected[i])
                fail($sformatf("%s dword %0d %h expected %h", name, i, words[i], expected[i]));
    endtask

    task automatic start_frame();
        int n;
        n = frames_seen;
        sof_cycle = cycle;
        if (frame_type != TYPE_SSP)
            return;
        if (n > 0) begin
            $display("ite_slice_gap_tb: last beat %0d cycles before E, next SOF at E+%0d", lead[n - 1],
                     cycle - eof_cycle[n - 1]);
            if (cycle != sof_expected)
                fail($sformatf("frame %0d: last beat %0d cycles before the CRC dword at %0d, SOF at %0d, expected %0d",
                               n, lead[n - 1], eof_cycle[n - 1], cycle, sof_expected));
        end

        // next request against this frame's CRC dword, 13 cycles on
        if (n + 1 < FRAMES) begin
            plan_request(n + 1, cycle + 13 - lead[n]);
            sof_expected = cycle + 13 + ((lead[n] > 0) ? 1 : 2);
        end
    endtask

    // Inputs driven at the falling edge belong to the cycle in progress, and
    // outputs seen there are that cycle's
    always @(negedge clk) begin
        if (!finished && rst_n) begin
            credits += int'(ret_credit);
            if (phy_tx_valid[1] || phy_close[1])
                fail("traffic on local phy 1");
            if (ret_rec_valid || ret_freed_valid)
                fail("record with no inbound frame");

            // sent reports, in frame order
            if (ret_sent_valid[0]) begin
                if (ret_sent_slot[5:0] != request_slot[sent_count])
                    fail($sformatf("sent report of slot %0d, expected %0d", ret_sent_slot[5:0],
                                   request_slot[sent_count]));
                sent_count++;
            end

            // outbound dwords
            if (phy_tx_valid[0]) begin
                if (phy_tx_sof[0] == in_frame)
                    fail("SOF out of place");
                if (phy_tx_sof[0]) begin
                    in_frame   = 1;
                    frame_type = int'(phy_tx_type[1:0]);
                    words      = {};
                    start_frame();
                end
                if (int'(phy_tx_type[1:0]) != frame_type)
                    fail("type changed inside a frame");
                words.push_back(phy_tx_data[31:0]);
                if (words.size() > 14)
                    fail("frame without EOF");
                if (phy_tx_eof[0]) begin
                    in_frame = 0;
                    check_frame();
                end
            end

            // close
            if (phy_close[0]) begin
                if (!connection_open || frames_seen < FRAMES || sent_count < FRAMES)
                    fail("close before every frame was answered");
                connection_open = 0;
                closed          = 1;
                event_code[cycle + 2] = EV_CLOSED;
            end

            // link event of this cycle
            phy_ev_valid = 2'b00;
            phy_ev_code  = 6'd0;
            if (event_code.exists(cycle)) begin
                phy_ev_valid[0]  = 1'b1;
                phy_ev_code[2:0] = 3'(event_code[cycle]);
                if (event_code[cycle] == EV_ACCEPT)
                    connection_open = 1;
            end

            // request beat of this cycle
            {req_valid, req_first, req_data} = beat_plan.exists(cycle) ? beat_plan[cycle] : 34'h0;
        end
    end

    // =======================================================================
    // Ring writes
    // =======================================================================

    task automatic ring_write(input logic [9:0] address, input logic [31:0] data);
        logic [15:0] beats[3];
        beats = '{{2'd2, 3'd1, 1'b0, address}, data[31:16], data[15:0]};
        foreach (beats[i]) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_first = (i == 0);
            ring_in_data  = beats[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_first = 1'b0;
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================

    initial begin
        logic [31:0] example[$];

        // model against the frame example of the ports document
        command_frame(example, '{handle: 32'h0, lba: 32'h00AB_CDEF, reserved_high: 16'h0,
                                 length: 16'h0010, reserved_low: 7'h0, write: 1'b0,
                                 opcode: 8'h88, lun: 8'h02, target: 8'h00},
                      8'h47, 64'h0000_0000_0034_5678, 64'h0000_0000_0000_AB10);
        if (example[13] !== 32'h639B_609C)
            fail($sformatf("model CRC of the example frame %h", example[13]));

        foreach (request[n]) begin
            request[n] = '{handle: 32'h0, lba: 32'h0100_0000 + 32'(n * 32'h0001_0203),
                           reserved_high: 16'h0, length: 16'h0008 + 16'(n), reserved_low: 7'h0,
                           write: n[0], opcode: n[0] ? 8'h8A : 8'h88, lun: 8'(n + 1), target: TARGET};
            request_slot[n] = 6'(17 + 5 * n);
        end

        // reset
        repeat (2) @(negedge clk);
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        repeat (8) @(negedge ring_clk);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;

        // source address, then the credit announcement
        repeat (10) @(negedge ring_clk);
        ring_write(10'h002, SOURCE[31:0]);
        ring_write(10'h003, SOURCE[63:32]);
        repeat (40) @(negedge ring_clk);
        if (credits != OPEN_SLOTS)
            fail($sformatf("%0d credits announced", credits));

        // first request opens the connection, each frame's SOF places the next
        @(negedge clk);
        plan_request(0, cycle + 6);
        wait (closed);
        repeat (20) @(negedge clk);
        if (credits != OPEN_SLOTS + FRAMES)
            fail($sformatf("%0d credits returned for %0d frames", credits - OPEN_SLOTS, FRAMES));
        if (frames_seen != FRAMES || sent_count != FRAMES)
            fail($sformatf("%0d frames and %0d sent reports for %0d requests", frames_seen,
                           sent_count, FRAMES));
        $display("BENCH PASS");
        finished = 1;
        $finish;
    end

endmodule
