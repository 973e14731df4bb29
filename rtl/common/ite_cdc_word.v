// ---------------------------------------------------------------------------
// ite_cdc_word.v : held word crossing with request and acknowledge
// ---------------------------------------------------------------------------

module ite_cdc_word #(
    parameter             WIDTH       = 32,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}},
    parameter             RESEND      = 1,
    parameter             MIRROR      = 0
) (
    // Source side
    input  wire             src_clk,
    input  wire             src_rst_n,
    input  wire             src_load,
    input  wire [WIDTH-1:0] src_data,
    output wire [WIDTH-1:0] src_word,
    output wire             src_pending,

    // Destination side
    input  wire             dst_clk,
    input  wire             dst_rst_n,
    input  wire             dst_reload,
    input  wire             dst_hold,
    output wire [WIDTH-1:0] dst_word,
    output wire             dst_update,

    // Scan, one chain per side
    input  wire             scan_en,
    input  wire             src_scan_in,
    output wire             src_scan_out,
    input  wire             dst_scan_in,
    output wire             dst_scan_out
);

    // =======================================================================
    // Source side
    // =======================================================================

    wire [WIDTH-1:0] held;
    wire             held_scan;
    reg  [WIDTH-1:0] transfer;
    reg              request;
    reg              pending;
    reg  [3:0]       src_count;

    wire             acknowledge;
    wire             acknowledge_scan;
    wire             reload_wanted;
    wire             reload_scan;
    wire             src_started = &src_count;
    wire             idle        = src_started & ~request & ~acknowledge;
    wire             send        = idle & (pending | src_load);

    // Scan shift vector, whose top bit is left over
    /* verilator lint_off UNUSEDSIGNAL */
    wire [WIDTH:0]   transfer_shift = {transfer, held_scan};
    /* verilator lint_on UNUSEDSIGNAL */

    // Held value, left out of a mirror, which loads every cycle
    generate
        if (MIRROR == 0) begin : g_held
            reg  [WIDTH-1:0] value;

            /* verilator lint_off UNUSEDSIGNAL */
            wire [WIDTH:0]   value_shift = {value, src_scan_in};
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge src_clk or negedge src_rst_n) begin
                if (!src_rst_n)
                    value <= RESET_VALUE;
                else if (scan_en)
                    value <= value_shift[WIDTH-1:0];
                else if (src_load)
                    value <= src_data;
            end

            assign held      = value;
            assign held_scan = value[WIDTH-1];
        end else begin : g_mirror
            assign held      = src_data;
            assign held_scan = src_scan_in;
        end
    endgenerate

    // The transfer register has no reset so that a source reset never
    // changes a word that the destination may be sampling.
    always @(posedge src_clk) begin
        if (scan_en)
            transfer <= transfer_shift[WIDTH-1:0];
        else if (send)
            transfer <= src_load ? src_data : held;
    end

    // Four-phase request
    always @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n)
            request <= 1'b0;
        else if (scan_en)
            request <= transfer[WIDTH-1];
        else if (request & acknowledge)
            request <= 1'b0;
        else if (send)
            request <= 1'b1;
    end

    // Word waiting to be sent
    always @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n)
            pending <= (RESEND != 0);
        else if (scan_en)
            pending <= request;
        else
            pending <= (pending | src_load | reload_wanted) & ~send;
    end

    // After reset the source holds the request low for 15 cycles. A request
    // cut short by the reset is then seen low by the destination, and its
    // acknowledge has come back, for a destination clock up to four times
    // slower.
    always @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n)
            src_count <= 4'd0;
        else if (scan_en)
            src_count <= {src_count[2:0], pending};
        else if (!src_started)
            src_count <= src_count + 4'd1;
    end

    // =======================================================================
    // Destination side
    // =======================================================================

    reg  [WIDTH-1:0] word;
    reg              seen;
    reg              update;
    reg  [1:0]       dst_count;

    wire             request_sync;
    wire             request_scan;
    wire             dst_scan_last;
    wire             dst_started = &dst_count;
    wire             take        = dst_started & request_sync & ~seen & ~dst_hold;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [WIDTH:0]   word_shift  = {word, dst_scan_in};
    /* verilator lint_on UNUSEDSIGNAL */

    ite_sync u_request_sync (
        .clk      (dst_clk),
        .rst_n    (dst_rst_n),
        .scan_en  (scan_en),
        .scan_in  (dst_count[1]),
        .scan_out (request_scan),
        .async_in (request),
        .sync_out (request_sync)
    );

    // Captured word
    always @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n)
            word <= RESET_VALUE;
        else if (scan_en)
            word <= word_shift[WIDTH-1:0];
        else if (take)
            word <= transfer;
    end

    // Until the destination has started, requests are acknowledged and
    // dropped, so a word sent before its reset is never taken.
    always @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n)
            seen <= 1'b0;
        else if (scan_en)
            seen <= word[WIDTH-1];
        else if (!dst_started)
            seen <= request_sync;
        else
            seen <= request_sync & (seen | ~dst_hold);
    end

    always @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n)
            update <= 1'b0;
        else if (scan_en)
            update <= seen;
        else
            update <= take;
    end

    always @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n)
            dst_count <= 2'd0;
        else if (scan_en)
            dst_count <= {dst_count[0], update};
        else if (!dst_started)
            dst_count <= dst_count + 2'd1;
    end

    // =======================================================================
    // Acknowledge back to the source
    // =======================================================================

    ite_sync u_acknowledge_sync (
        .clk      (src_clk),
        .rst_n    (src_rst_n),
        .scan_en  (scan_en),
        .scan_in  (src_count[3]),
        .scan_out (acknowledge_scan),
        .async_in (seen),
        .sync_out (acknowledge)
    );

    // =======================================================================
    // Reload request
    // =======================================================================

    generate
        if (RESEND != 0) begin : g_reload
            reg  wanted;

            // The destination wants a copy from its reset, or from a reload,
            // until it takes a word. A level and not a toggle, so that no
            // reset can hide the request from the source.
            always @(posedge dst_clk or negedge dst_rst_n) begin
                if (!dst_rst_n)
                    wanted <= 1'b1;
                else if (scan_en)
                    wanted <= request_scan;
                else if (dst_reload)
                    wanted <= 1'b1;
                else if (take)
                    wanted <= 1'b0;
            end

            ite_sync u_reload_sync (
                .clk      (src_clk),
                .rst_n    (src_rst_n),
                .scan_en  (scan_en),
                .scan_in  (acknowledge_scan),
                .scan_out (reload_scan),
                .async_in (wanted),
                .sync_out (reload_wanted)
            );

            assign dst_scan_last = wanted;
            assign src_scan_out  = reload_scan;
        end else begin : g_no_reload
            // A command crossing is never sent again
            /* verilator lint_off UNUSEDSIGNAL */
            wire unused_reload = dst_reload;
            /* verilator lint_on UNUSEDSIGNAL */

            assign dst_scan_last = request_scan;
            assign reload_wanted = 1'b0;
            assign reload_scan   = acknowledge_scan;
            assign src_scan_out  = reload_scan;
        end
    endgenerate

    // =======================================================================
    // Outputs
    // =======================================================================

    assign src_word     = held;
    assign src_pending  = pending;
    assign dst_word     = word;
    assign dst_update   = update;
    assign dst_scan_out = dst_scan_last;

endmodule
