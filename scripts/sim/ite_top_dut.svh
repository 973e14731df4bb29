// ---------------------------------------------------------------------------
// ite_top_dut.svh : ite_top instance and port signals for own checks
// ---------------------------------------------------------------------------

    // Clocks and resets
    logic         clk;
    logic         rst_n;
    logic         ring_clk;
    logic         ring_rst_n;

    // Host
    logic         host_desc_valid;
    wire          host_desc_ready;
    logic [127:0] host_desc_data;
    wire          host_cpl_valid;
    logic         host_cpl_ready;
    wire  [63:0]  host_cpl_data;

    // Phys
    wire  [7:0]   phy_tx_valid;
    logic [7:0]   phy_tx_ready;
    wire  [255:0] phy_tx_data;
    wire  [7:0]   phy_tx_sof;
    wire  [7:0]   phy_tx_eof;
    wire  [15:0]  phy_tx_type;
    wire  [7:0]   phy_close;
    logic [7:0]   phy_rx_valid;
    wire  [7:0]   phy_rx_ready;
    logic [255:0] phy_rx_data;
    logic [7:0]   phy_rx_sof;
    logic [7:0]   phy_rx_eof;
    logic [15:0]  phy_rx_type;
    logic [7:0]   phy_ev_valid;
    logic [23:0]  phy_ev_code;

    // Ring
    logic         ring_in_valid;
    logic         ring_in_first;
    logic [15:0]  ring_in_data;
    wire          ring_out_valid;
    wire          ring_out_first;
    wire  [15:0]  ring_out_data;

    // Test
    logic         test_mode;
    logic         scan_en;
    logic [9:0]   scan_in;
    wire  [9:0]   scan_out;
    logic         mbist_start;
    wire          mbist_done;
    wire          mbist_fail;

    ite_top dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .host_desc_valid (host_desc_valid),
        .host_desc_ready (host_desc_ready),
        .host_desc_data  (host_desc_data),
        .host_cpl_valid  (host_cpl_valid),
        .host_cpl_ready  (host_cpl_ready),
        .host_cpl_data   (host_cpl_data),
        .phy_tx_valid    (phy_tx_valid),
        .phy_tx_ready    (phy_tx_ready),
        .phy_tx_data     (phy_tx_data),
        .phy_tx_sof      (phy_tx_sof),
        .phy_tx_eof      (phy_tx_eof),
        .phy_tx_type     (phy_tx_type),
        .phy_close       (phy_close),
        .phy_rx_valid    (phy_rx_valid),
        .phy_rx_ready    (phy_rx_ready),
        .phy_rx_data     (phy_rx_data),
        .phy_rx_sof      (phy_rx_sof),
        .phy_rx_eof      (phy_rx_eof),
        .phy_rx_type     (phy_rx_type),
        .phy_ev_valid    (phy_ev_valid),
        .phy_ev_code     (phy_ev_code),
        .ring_in_valid   (ring_in_valid),
        .ring_in_first   (ring_in_first),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_first  (ring_out_first),
        .ring_out_data   (ring_out_data),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .mbist_start     (mbist_start),
        .mbist_done      (mbist_done),
        .mbist_fail      (mbist_fail)
    );

    // Counted results
    int passed;
    int failed;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
            $display("PASS %s", what);
        end else begin
            failed++;
            $display("FAIL %s", what);
        end
    endtask

    task automatic summary();
        $display("BENCH %0d passed, %0d failed", passed, failed);
    endtask

    // Idle values on every input but the phys
    task automatic drive_idle();
        host_desc_valid = 1'b0;
        host_desc_data  = '0;
        host_cpl_ready  = 1'b1;
        ring_in_valid   = 1'b0;
        ring_in_first   = 1'b0;
        ring_in_data    = '0;
        test_mode       = 1'b0;
        scan_en         = 1'b0;
        scan_in         = '0;
        mbist_start     = 1'b0;
    endtask

`ifndef PHYS_FROM_LINK_MODELS
    task automatic drive_phys_idle();
        phy_tx_ready = '0;
        phy_rx_valid = '0;
        phy_rx_data  = '0;
        phy_rx_sof   = '0;
        phy_rx_eof   = '0;
        phy_rx_type  = '0;
        phy_ev_valid = '0;
        phy_ev_code  = '0;
    endtask
`endif
