// ---------------------------------------------------------------------------
// ite_slice_records.v : return record selection and hold
// ---------------------------------------------------------------------------

module ite_slice_records (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_in,
    output wire        scan_out,

    // Hold from the top, abort level
    input  wire        req_rec_hold,
    input  wire        abort,

    // Record queue heads of both receive paths, and the records behind them
    input  wire [1:0]  path_valid,
    input  wire [127:0] path_data,
    output wire [1:0]  path_pop,
    input  wire [1:0]  second_valid,
    input  wire [127:0] second_data,
    output wire [1:0]  second_pop,

    // Delivery failures from the transmit side
    input  wire        fail_valid,
    input  wire [5:0]  fail_slot,
    input  wire [7:0]  fail_reason,
    output wire        fail_ready,

    // Record port
    output wire        ret_rec_valid,
    output wire [63:0] ret_rec_data
);

    localparam [1:0] KIND_STATUS  = 2'd1;
    localparam [1:0] KIND_FAILURE = 2'd2;

    reg        hold;
    reg        record_valid;
    reg [63:0] record_data;

    // Status FIS records pass the hold and go ahead of RESPONSE records, so that
    // every one leaves at most a cycle after its frame's record is built and the
    // top broadcasts them in the order their frames ended at the ports. One
    // waiting behind a held RESPONSE record is taken from behind it.
    wire [1:0]  head_status   = path_valid & {path_data[65:64] == KIND_STATUS, path_data[1:0] == KIND_STATUS};
    wire [1:0]  second_status = second_valid & {second_data[65:64] == KIND_STATUS, second_data[1:0] == KIND_STATUS};
    wire [1:0]  status_ready  = head_status | second_status;
    wire        status0       = ~abort & status_ready[0];
    wire        status1       = ~abort & ~status_ready[0] & status_ready[1];
    wire        status_any    = status0 | status1;
    wire [63:0] status_data0  = head_status[0] ? path_data[63:0] : second_data[63:0];
    wire [63:0] status_data1  = head_status[1] ? path_data[127:64] : second_data[127:64];

    // Otherwise phy 0 goes first, phy 1 waits a cycle, failures take any free cycle.
    // The slice field of a failure record is left zero for the top to fill.
    wire        stop         = hold | abort | status_any;
    wire        take0        = ~stop & path_valid[0];
    wire        take1        = ~stop & ~path_valid[0] & path_valid[1];
    wire        failure_slot = ~stop & ~path_valid[0] & ~path_valid[1];
    wire        take_failure = failure_slot & fail_valid;
    wire [63:0] failure      = {32'd0, 6'd0, 8'd0, fail_reason, 2'b00, fail_slot, KIND_FAILURE};
    wire [63:0] chosen       = status0 ? status_data0 :
                               status1 ? status_data1 :
                               take0   ? path_data[63:0] :
                               take1   ? path_data[127:64] : failure;
    wire        take_any     = status_any | take0 | take1 | take_failure;

    // Hold is sampled straight from the port, so at most two records that it
    // stops leave after it rises: the one in the port register and the one
    // being chosen.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold         <= 1'b0;
            record_valid <= 1'b0;
            record_data  <= 64'd0;
        end else if (scan_en) begin
            {hold, record_valid, record_data} <= {record_valid, record_data, scan_in};
        end else begin
            hold         <= req_rec_hold;
            record_valid <= take_any;
            if (take_any)
                record_data <= chosen;
        end
    end

    assign path_pop      = {take1 | (status1 & head_status[1]), take0 | (status0 & head_status[0])};
    assign second_pop    = {status1 & ~head_status[1], status0 & ~head_status[0]};
    assign fail_ready    = failure_slot;
    assign ret_rec_valid = record_valid;
    assign ret_rec_data  = record_data;
    assign scan_out      = hold;

endmodule
