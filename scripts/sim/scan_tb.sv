// ---------------------------------------------------------------------------
// scan_tb.sv : shift test of the ten scan chains of ite_top
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

    `include "ite_top_dut.svh"

    localparam int CHAINS = 10;
    localparam int EXTRA  = 128;

    int max_length;
    int flush;
    int expected [CHAINS];
    string expect_text;

    // Optional lengths to match, for a netlist against its RTL
    initial begin
        if (!$value$plusargs("max_length=%d", max_length))
            max_length = 16384;
        if (!$value$plusargs("flush=%d", flush))
            flush = 0;
        for (int c = 0; c < CHAINS; c++)
            expected[c] = -1;
        if ($value$plusargs("expect=%s", expect_text))
            if ($sscanf(expect_text, "%d,%d,%d,%d,%d,%d,%d,%d,%d,%d", expected[0], expected[1], expected[2],
                        expected[3], expected[4], expected[5], expected[6], expected[7], expected[8],
                        expected[9]) != CHAINS) begin
                $display("ERROR +expect needs %0d lengths: %s", CHAINS, expect_text);
                failed++;
            end
    end

    // =======================================================================
    // Shift clocks
    // =======================================================================
    // Both clocks run at 25 MHz in phase, as a tester drives them in shift.

    initial begin
        clk      = 1'b0;
        ring_clk = 1'b0;
        #5;
        forever begin
            #20;
            clk      = ~clk;
            ring_clk = ~ring_clk;
        end
    end

    // Pseudo-random bit k of chain c, recomputed when it leaves the chain
    function automatic bit random_bit(input int chain, input int k);
        bit [31:0] x;
        x = 32'h9E37_79B9 * (chain + 1) ^ (k * 32'h85EB_CA6B);
        x = x ^ (x >> 15);
        x = x * 32'h2C1B_3C6D;
        x = x ^ (x >> 12);
        return x[7];
    endfunction

    // =======================================================================
    // Sequence
    // =======================================================================

    int length [CHAINS];
    bit found [CHAINS];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    int pending;

    // Bit 0 of every chain is the marker (1); bits 1 on are random. The
    // registers start unknown, so the first 1 at scan_out is the marker,
    // and the random bits follow it out one a shift.
    function automatic bit chain_bit(input int chain, input int k);
        return (k == 0) ? 1'b1 : random_bit(chain, k);
    endfunction

    initial begin
        drive_idle();
        drive_phys_idle();
        test_mode  = 1'b1;
        scan_en    = 1'b1;
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        for (int c = 0; c < CHAINS; c++)
            first_mismatch[c] = -1;

        repeat (4) @(negedge clk);

        // A two-state simulator starts the registers at arbitrary values,
        // so zeros are shifted in first and the marker follows them
        scan_in = '0;
        repeat (flush) @(negedge clk);

        pending = CHAINS;
        for (int t = 0; t <= 2 * max_length + EXTRA && pending > 0; t++) begin
            for (int c = 0; c < CHAINS; c++)
                scan_in[c] = (!found[c] || t <= length[c] + EXTRA) ? chain_bit(c, t) : 1'b0;
            #1;

            // Shift count t: scan_out shows bit t - length
            pending = 0;
            for (int c = 0; c < CHAINS; c++) begin
                if (!found[c] && scan_out[c] === 1'b1) begin
                    found[c]  = 1'b1;
                    length[c] = t;
                end else if (found[c] && compared[c] < length[c] + EXTRA) begin
                    compared[c]++;
                    if (scan_out[c] !== chain_bit(c, t - length[c])) begin
                        mismatches[c]++;
                        if (first_mismatch[c] < 0)
                            first_mismatch[c] = t - length[c];
                    end
                end
                if ((!found[c] && t < max_length) || (found[c] && compared[c] < length[c] + EXTRA))
                    pending++;
            end
            if (t % 4096 == 4095) begin
                $display("INFO %0d shifts done", t + 1);
                $fflush();
            end
            @(negedge clk);
        end

        for (int c = 0; c < CHAINS; c++) begin
            check(found[c] && length[c] > 0,
                  $sformatf("chain %0d: marker seen after %0d shifts (limit %0d)",
                            c, found[c] ? length[c] : -1, max_length));
            if (found[c] && length[c] > 0) begin
                if (mismatches[c] == 0 && compared[c] == length[c] + EXTRA)
                    check(1'b1, $sformatf("chain %0d: %0d random bits unchanged after %0d shifts",
                                          c, compared[c], length[c]));
                else
                    check(1'b0, $sformatf("chain %0d: %0d of %0d random bits wrong after %0d shifts, first at bit %0d",
                                          c, mismatches[c], compared[c], length[c], first_mismatch[c]));
            end
        end

        for (int c = 0; c < CHAINS; c++)
            if (expected[c] >= 0)
                check(found[c] && length[c] == expected[c],
                      $sformatf("chain %0d: length %0d as in the RTL (%0d)", c, found[c] ? length[c] : -1, expected[c]));

        // The four slices are one block, so their chains match
        check(length[2] == length[4] && length[4] == length[6] && length[6] == length[8],
              $sformatf("slice clk chains of equal length (%0d %0d %0d %0d)",
                        length[2], length[4], length[6], length[8]));
        check(length[3] == length[5] && length[5] == length[7] && length[7] == length[9],
              $sformatf("slice ring_clk chains of equal length (%0d %0d %0d %0d)",
                        length[3], length[5], length[7], length[9]));

        for (int c = 0; c < CHAINS; c++)
            $display("INFO chain %0d length %0d", c, length[c]);
        summary();
        $finish;
    end

    // Watchdog
    initial begin
        #(40.0 * (3 * 16384 + 1000) * 4);
        $display("ERROR watchdog: run did not finish");
        failed++;
        summary();
        $finish;
    end

endmodule
