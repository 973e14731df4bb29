// ---------------------------------------------------------------------------
// ite_mbist.v : March C- engine for SRAMs tested in turn
// ---------------------------------------------------------------------------

module ite_mbist #(
    parameter ADDR_WIDTH = 8,
    parameter DATA_WIDTH = 64,
    parameter MEMORIES   = 1,
    parameter READ_STAGES = 0,
    // Memories far apart: the write word comes from two registers, and each memory's
    // read word is compared in a register of its own before the fail flag
    parameter SPREAD      = 0
) (
    input  wire                  clk,
    input  wire                  rst_n,

    // Control
    input  wire                  start,
    output wire                  done,
    output wire                  fail,

    // SRAM BIST ports, one enable and one read word per memory
    output wire [MEMORIES-1:0]            bist_en,
    output wire                           bist_men,
    output wire                           bist_we,
    output wire                           bist_re,
    output wire [ADDR_WIDTH-1:0]          bist_addr,
    output wire [DATA_WIDTH-1:0]          bist_wdata,
    input  wire [MEMORIES*DATA_WIDTH-1:0] bist_rdata,

    // Scan
    input  wire                  scan_en,
    input  wire                  scan_in,
    output wire                  scan_out
);

    // Data backgrounds: all zeros, all ones, alternating columns
    localparam [DATA_WIDTH-1:0] COLUMNS         = {(DATA_WIDTH/2){2'b01}};
    localparam [1:0]            LAST_BACKGROUND = 2'd2;
    localparam [2:0]            LAST_ELEMENT    = 3'd5;
    localparam [MEMORIES-1:0]   FIRST_MEMORY    = 1;

    reg  [MEMORIES-1:0]   select;
    reg                   running;
    reg                   finishing;
    reg                   done_flag;
    reg                   fail_flag;
    reg  [1:0]            background;
    reg  [2:0]            element;
    reg                   phase;
    reg  [ADDR_WIDTH-1:0] address;

    reg  [MEMORIES-1:0]   issue_en;
    reg                   issue_men;
    reg                   issue_we;
    reg                   issue_re;
    reg  [ADDR_WIDTH-1:0] issue_addr;
    wire [DATA_WIDTH-1:0] issue_wdata;
    reg  [2:0]            issue_expect;

    reg                   read_1;
    reg  [2:0]            expect_1;
    reg  [MEMORIES-1:0]   select_1;
    reg                   read_2;
    reg  [2:0]            expect_2;
    reg  [MEMORIES-1:0]   select_2;

    // =======================================================================
    // March C- sequence
    // =======================================================================
    // element 0  up    w0
    // element 1  up    r0 w1
    // element 2  up    r1 w0
    // element 3  down  r0 w1
    // element 4  down  r1 w0
    // element 5  up    r0

    wire                  two_ops      = (element != 3'd0) & (element != LAST_ELEMENT);
    wire                  is_write     = (element == 3'd0) | phase;
    wire                  op_value     = is_write ? element[0] : ~element[0];
    wire                  going_down   = (element == 3'd3) | (element == 3'd4);
    wire                  last_address = going_down ? (address == {ADDR_WIDTH{1'b0}}) : (&address);
    wire                  element_end  = (~two_ops | phase) & last_address;
    wire                  memory_end   = element_end & (element == LAST_ELEMENT) & (background == LAST_BACKGROUND);
    wire                  last_op      = memory_end & select[MEMORIES-1];
    wire [2:0]            next_element = (element == LAST_ELEMENT) ? 3'd0 : element + 3'd1;
    wire                  next_down    = (next_element == 3'd3) | (next_element == 3'd4);
    wire                  launch       = start & ~running & ~finishing & ~done_flag;
    wire                  late_busy;
    wire                  pipe_empty   = ~issue_men & ~read_1 & ~late_busy & ~read_2;

    wire [DATA_WIDTH-1:0] write_word   = ((background == 2'd2) ? COLUMNS : {DATA_WIDTH{background[0]}})
                                         ^ {DATA_WIDTH{op_value}};
    wire [DATA_WIDTH-1:0] expect_word  = ((expect_2[2:1] == 2'd2) ? COLUMNS : {DATA_WIDTH{expect_2[1]}})
                                         ^ {DATA_WIDTH{expect_2[0]}};
    // Scan shift vectors, whose top bits are left over
    /* verilator lint_off UNUSEDSIGNAL */
    wire [MEMORIES:0]     select_shift   = {select, scan_in};
    wire [MEMORIES:0]     issue_en_shift = {issue_en, address[ADDR_WIDTH-1]};
    wire [MEMORIES:0]     select_1_shift = {select_1, expect_1[2]};
    wire [MEMORIES:0]     select_2_shift = {select_2, expect_2[2]};
    /* verilator lint_on UNUSEDSIGNAL */

    wire                  mismatch;
    wire                  capture_scan;
    wire                  write_scan;

    // =======================================================================
    // Run control
    // =======================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            running <= 1'b0;
        else if (scan_en)
            running <= select[MEMORIES-1];
        else if (!start)
            running <= 1'b0;
        else if (launch)
            running <= 1'b1;
        else if (running & last_op)
            running <= 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            finishing <= 1'b0;
        else if (scan_en)
            finishing <= running;
        else if (!start)
            finishing <= 1'b0;
        else if (running & last_op)
            finishing <= 1'b1;
        else if (pipe_empty)
            finishing <= 1'b0;
    end

    // Done holds until start falls
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            done_flag <= 1'b0;
        else if (scan_en)
            done_flag <= finishing;
        else if (!start)
            done_flag <= 1'b0;
        else if (finishing & pipe_empty)
            done_flag <= 1'b1;
    end

    // Fail holds until the next run
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fail_flag <= 1'b0;
        else if (scan_en)
            fail_flag <= done_flag;
        else if (launch)
            fail_flag <= 1'b0;
        else if (mismatch)
            fail_flag <= 1'b1;
    end

    // =======================================================================
    // Position in the test
    // =======================================================================

    // Memory under test, one-hot
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            select <= FIRST_MEMORY;
        else if (scan_en)
            select <= select_shift[MEMORIES-1:0];
        else if (launch)
            select <= FIRST_MEMORY;
        else if (running & memory_end & ~last_op)
            select <= select << 1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            background <= 2'd0;
        else if (scan_en)
            background <= {background[0], fail_flag};
        else if (launch)
            background <= 2'd0;
        else if (running & memory_end)
            background <= 2'd0;
        else if (running & element_end & (element == LAST_ELEMENT))
            background <= background + 2'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            element <= 3'd0;
        else if (scan_en)
            element <= {element[1:0], background[1]};
        else if (launch)
            element <= 3'd0;
        else if (running & element_end)
            element <= next_element;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phase <= 1'b0;
        else if (scan_en)
            phase <= element[2];
        else if (launch)
            phase <= 1'b0;
        else if (running)
            phase <= two_ops & ~phase;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            address <= {ADDR_WIDTH{1'b0}};
        else if (scan_en)
            address <= {address[ADDR_WIDTH-2:0], phase};
        else if (launch)
            address <= {ADDR_WIDTH{1'b0}};
        else if (running & element_end)
            address <= {ADDR_WIDTH{next_down}};
        else if (running & (~two_ops | phase))
            address <= going_down ? address - 1'b1 : address + 1'b1;
    end

    // =======================================================================
    // BIST port registers
    // =======================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            issue_en <= {MEMORIES{1'b0}};
        else if (scan_en)
            issue_en <= issue_en_shift[MEMORIES-1:0];
        else
            issue_en <= (running | finishing) ? select : {MEMORIES{1'b0}};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            issue_men <= 1'b0;
        else if (scan_en)
            issue_men <= issue_en[MEMORIES-1];
        else
            issue_men <= running;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            issue_we <= 1'b0;
        else if (scan_en)
            issue_we <= issue_men;
        else
            issue_we <= running & is_write;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            issue_re <= 1'b0;
        else if (scan_en)
            issue_re <= issue_we;
        else
            issue_re <= running & ~is_write;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            issue_addr <= {ADDR_WIDTH{1'b0}};
        else if (scan_en)
            issue_addr <= {issue_addr[ADDR_WIDTH-2:0], issue_re};
        else if (running)
            issue_addr <= address;
    end

    generate
        if (SPREAD == 0) begin : g_word
            reg [DATA_WIDTH-1:0] word;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    word <= {DATA_WIDTH{1'b0}};
                else if (scan_en)
                    word <= {word[DATA_WIDTH-2:0], issue_addr[ADDR_WIDTH-1]};
                else if (running)
                    word <= write_word;
            end

            assign issue_wdata = word;
            assign write_scan  = word[DATA_WIDTH-1];
        end else begin : g_pair
            // Every background repeats every two bits, so one register holds the even bits
            // and one the odd bits. Both load in every cycle: the word matters only while
            // running, and then it equals the one-register form.
            reg [1:0] pair;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    pair <= 2'd0;
                else if (scan_en)
                    pair <= {pair[0], issue_addr[ADDR_WIDTH-1]};
                else
                    pair <= write_word[1:0];
            end

            assign issue_wdata = {(DATA_WIDTH/2){pair}};
            assign write_scan  = pair[1];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            issue_expect <= 3'd0;
        else if (scan_en)
            issue_expect <= {issue_expect[1:0], write_scan};
        else if (running)
            issue_expect <= {background, op_value};
    end

    // =======================================================================
    // Read check
    // =======================================================================
    // The macro samples the BIST port one cycle after issue; its output is
    // captured with no logic but the scan mux in front, and compared a
    // cycle later.

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_1 <= 1'b0;
        else if (scan_en)
            read_1 <= issue_expect[2];
        else
            read_1 <= issue_re;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            expect_1 <= 3'd0;
        else if (scan_en)
            expect_1 <= {expect_1[1:0], read_1};
        else
            expect_1 <= issue_expect;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            select_1 <= {MEMORIES{1'b0}};
        else if (scan_en)
            select_1 <= select_1_shift[MEMORIES-1:0];
        else
            select_1 <= issue_en;
    end

    // Registers that the level places between the macro and bist_rdata
    // are matched here, so the check meets the captured word.
    localparam LANE = 4 + MEMORIES;

    wire [LANE-1:0] early = {read_1, expect_1, select_1};
    wire [LANE-1:0] late;
    wire            late_scan;

    generate
        if (READ_STAGES == 0) begin : g_direct
            assign late      = early;
            assign late_busy = 1'b0;
            assign late_scan = select_1[MEMORIES-1];
        end else begin : g_delay
            reg  [READ_STAGES*LANE-1:0] line;
            wire [READ_STAGES-1:0]      line_read;

            /* verilator lint_off UNUSEDSIGNAL */
            wire [READ_STAGES*LANE:0]     line_shift = {line, select_1[MEMORIES-1]};
            wire [(READ_STAGES+1)*LANE-1:0] line_next = {line, early};
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    line <= {(READ_STAGES*LANE){1'b0}};
                else if (scan_en)
                    line <= line_shift[READ_STAGES*LANE-1:0];
                else
                    line <= line_next[READ_STAGES*LANE-1:0];
            end

            genvar s;
            for (s = 0; s < READ_STAGES; s = s + 1) begin : g_stage
                assign line_read[s] = line[s*LANE + LANE-1];
            end

            assign late      = line[READ_STAGES*LANE-1 -: LANE];
            assign late_busy = |line_read;
            assign late_scan = line[READ_STAGES*LANE-1];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_2 <= 1'b0;
        else if (scan_en)
            read_2 <= late_scan;
        else
            read_2 <= late[LANE-1];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            expect_2 <= 3'd0;
        else if (scan_en)
            expect_2 <= {expect_2[1:0], read_2};
        else
            expect_2 <= late[LANE-2 -: 3];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            select_2 <= {MEMORIES{1'b0}};
        else if (scan_en)
            select_2 <= select_2_shift[MEMORIES-1:0];
        else
            select_2 <= late[MEMORIES-1:0];
    end

    // One capture register per memory
    wire [MEMORIES*DATA_WIDTH-1:0] captures;
    wire [MEMORIES:0]              capture_chain;

    assign capture_chain[0] = select_2[MEMORIES-1];

    genvar m;
    generate
        for (m = 0; m < MEMORIES; m = m + 1) begin : g_capture
            reg [DATA_WIDTH-1:0] capture;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    capture <= {DATA_WIDTH{1'b0}};
                else if (scan_en)
                    capture <= {capture[DATA_WIDTH-2:0], capture_chain[m]};
                else
                    capture <= bist_rdata[m*DATA_WIDTH +: DATA_WIDTH];
            end

            assign capture_chain[m+1]                   = capture[DATA_WIDTH-1];
            assign captures[m*DATA_WIDTH +: DATA_WIDTH] = capture;
        end

        if (SPREAD == 0) begin : g_check
            // The memory under test is selected after the capture registers
            wire [MEMORIES*DATA_WIDTH-1:0] selected;

            for (m = 0; m < MEMORIES; m = m + 1) begin : g_select
                if (m == 0) begin : g_first
                    assign selected[DATA_WIDTH-1:0] = captures[DATA_WIDTH-1:0] & {DATA_WIDTH{select_2[0]}};
                end else begin : g_next
                    assign selected[m*DATA_WIDTH +: DATA_WIDTH] = selected[(m-1)*DATA_WIDTH +: DATA_WIDTH]
                                                                 | (captures[m*DATA_WIDTH +: DATA_WIDTH]
                                                                    & {DATA_WIDTH{select_2[m]}});
                end
            end

            assign mismatch     = read_2 & (|(selected[(MEMORIES-1)*DATA_WIDTH +: DATA_WIDTH] ^ expect_word));
            assign capture_scan = capture_chain[MEMORIES];
        end else begin : g_split_check
            // Each memory's word is compared beside its capture register, and the fail flag
            // takes the results a cycle later, together with the done flag
            wire [MEMORIES-1:0] differs;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [MEMORIES:0]   differs_shift = {differs, capture_chain[MEMORIES]};
            /* verilator lint_on UNUSEDSIGNAL */

            for (m = 0; m < MEMORIES; m = m + 1) begin : g_compare
                reg differ;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        differ <= 1'b0;
                    else if (scan_en)
                        differ <= differs_shift[m];
                    else
                        differ <= read_2 & select_2[m] & (|(captures[m*DATA_WIDTH +: DATA_WIDTH] ^ expect_word));
                end

                assign differs[m] = differ;
            end

            assign mismatch     = |differs;
            assign capture_scan = differs[MEMORIES-1];
        end
    endgenerate

    // =======================================================================
    // Outputs
    // =======================================================================

    assign done       = done_flag;
    assign fail       = fail_flag;
    assign bist_en    = issue_en;
    assign bist_men   = issue_men;
    assign bist_we    = issue_we;
    assign bist_re    = issue_re;
    assign bist_addr  = issue_addr;
    assign bist_wdata = issue_wdata;
    assign scan_out   = capture_scan;

endmodule
