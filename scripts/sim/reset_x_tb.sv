// ---------------------------------------------------------------------------
// reset_x_tb.sv : control outputs known after reset and scan flush
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef SLICE_SCOPE_0
`define SLICE_SCOPE_0 dut.g_slice[0].u_slice
`endif
`ifndef SLICE_SCOPE_1
`define SLICE_SCOPE_1 dut.g_slice[1].u_slice
`endif
`ifndef SLICE_SCOPE_2
`define SLICE_SCOPE_2 dut.g_slice[2].u_slice
`endif
`ifndef SLICE_SCOPE_3
`define SLICE_SCOPE_3 dut.g_slice[3].u_slice
`endif

// Valid and control pins between the top and one slice
`define SLICE_CONTROLS(scope) {scope .req_valid, scope .req_first, scope .req_retire_valid, \
    scope .req_bcast_valid, scope .req_rec_hold, scope .req_abort, scope .ret_credit, \
    scope .ret_sent_valid, scope .ret_rec_valid, scope .ret_freed_valid}

`define SLICE_SHOW(index, scope) \
    if (unknown[11 + index] && first_cycle[11 + index] == watch_cycle) \
        $display("INFO slice %0d: req_valid %b req_first %b req_retire_valid %b req_bcast_valid %b req_rec_hold %b req_abort %b ret_credit %b ret_sent_valid %b ret_rec_valid %b ret_freed_valid %b", \
                 index, scope .req_valid, scope .req_first, scope .req_retire_valid, scope .req_bcast_valid, \
                 scope .req_rec_hold, scope .req_abort, scope .ret_credit, scope .ret_sent_valid, \
                 scope .ret_rec_valid, scope .ret_freed_valid);

module reset_x_tb;

    `include "ite_top_dut.svh"

    int  settle_cycles;
    int  window_cycles;
    int  flush_cycles;
    real clk_half;
    real ring_half;

    initial begin
        if (!$value$plusargs("settle=%d", settle_cycles))
            settle_cycles = 64;
        if (!$value$plusargs("window=%d", window_cycles))
            window_cycles = 64;
        if (!$value$plusargs("flush=%d", flush_cycles))
            flush_cycles = 16384;
        clk_half  = 3.571;
        ring_half = 10.0;
    end

    // =======================================================================
    // Clocks
    // =======================================================================

    initial begin
        clk = 1'b0;
        #1;
        forever #(clk_half) clk = ~clk;
    end

    // Ring clock starts at an unrelated phase
    initial begin
        ring_clk = 1'b0;
        #4.3;
        forever #(ring_half) ring_clk = ~ring_clk;
    end

    // =======================================================================
    // Watch of the control outputs
    // =======================================================================

    localparam int OUTPUTS = 15;

    string names [OUTPUTS] = '{"host_desc_ready", "host_cpl_valid", "phy_tx_valid", "phy_tx_sof",
                               "phy_tx_eof", "phy_close", "phy_rx_ready", "ring_out_valid",
                               "ring_out_first", "mbist_done", "mbist_fail",
                               "slice 0 req and ret controls", "slice 1 req and ret controls",
                               "slice 2 req and ret controls", "slice 3 req and ret controls"};

    bit  watching;
    bit  unknown [OUTPUTS];
    int  first_cycle [OUTPUTS];
    int  watch_cycle;

    task automatic note(input int index, input bit is_unknown);
        if (is_unknown && !unknown[index]) begin
            unknown[index]     = 1'b1;
            first_cycle[index] = watch_cycle;
        end
    endtask

    always @(negedge clk) begin
        if (watching) begin
            note(0,  $isunknown(host_desc_ready));
            note(1,  $isunknown(host_cpl_valid));
            note(2,  $isunknown(phy_tx_valid));
            note(3,  $isunknown(phy_tx_sof));
            note(4,  $isunknown(phy_tx_eof));
            note(5,  $isunknown(phy_close));
            note(6,  $isunknown(phy_rx_ready));
            note(9,  $isunknown(mbist_done));
            note(10, $isunknown(mbist_fail));

            // Reduction XOR: Icarus reports every concatenation as unknown to $isunknown
            note(11, (^`SLICE_CONTROLS(`SLICE_SCOPE_0)) === 1'bx);
            note(12, (^`SLICE_CONTROLS(`SLICE_SCOPE_1)) === 1'bx);
            note(13, (^`SLICE_CONTROLS(`SLICE_SCOPE_2)) === 1'bx);
            note(14, (^`SLICE_CONTROLS(`SLICE_SCOPE_3)) === 1'bx);
            `SLICE_SHOW(0, `SLICE_SCOPE_0)
            `SLICE_SHOW(1, `SLICE_SCOPE_1)
            `SLICE_SHOW(2, `SLICE_SCOPE_2)
            `SLICE_SHOW(3, `SLICE_SCOPE_3)
            watch_cycle++;
        end
    end

    always @(negedge ring_clk) begin
        if (watching) begin
            note(7, $isunknown(ring_out_valid));
            note(8, $isunknown(ring_out_first));
        end
    end

    task automatic report_window(input string phase);
        for (int i = 0; i < OUTPUTS; i++)
            if (unknown[i])
                check(1'b0, $sformatf("%s: %s known (unknown from cycle %0d of the window)",
                                      phase, names[i], first_cycle[i]));
            else
                check(1'b1, $sformatf("%s: %s known", phase, names[i]));
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================

    initial begin
        drive_idle();
        drive_phys_idle();
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;

        // Both resets applied together, released apart
        repeat (8) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        repeat (settle_cycles) @(posedge clk);
        $display("INFO functional window: clk cycles %0d to %0d after the release of rst_n",
                 settle_cycles, settle_cycles + window_cycles);
        watching = 1'b1;
        repeat (window_cycles) @(posedge clk);
        @(negedge clk);
        watching = 1'b0;
        report_window("functional");

        // Scan flush: zeros into every chain at the shift rate
        @(negedge clk);
        test_mode = 1'b1;
        scan_en   = 1'b1;
        scan_in   = '0;
        clk_half  = 20.0;
        ring_half = 20.0;
        repeat (flush_cycles) @(posedge ring_clk);
        repeat (4) @(posedge clk);

        begin
            bit [9:0] unknown_bits;
            unknown_bits = '0;
            for (int cycle = 0; cycle < 16; cycle++) begin
                @(negedge ring_clk);
                for (int k = 0; k < 10; k++)
                    if ($isunknown(scan_out[k]))
                        unknown_bits[k] = 1'b1;
            end
            for (int k = 0; k < 10; k++)
                check(!unknown_bits[k], $sformatf("test mode after a flush of %0d cycles: scan_out[%0d] known",
                                                  flush_cycles, k));
        end

        summary();
        $finish;
    end

    // Watchdog
    initial begin
        #(5.0e6);
        $display("ERROR watchdog: run did not finish");
        failed++;
        summary();
        $finish;
    end

endmodule
