// ---------------------------------------------------------------------------
// ite_sync.v : two-stage synchronizer for level signals
// ---------------------------------------------------------------------------

module ite_sync #(
    parameter WIDTH       = 1,
    parameter RESET_VALUE = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             scan_in,
    output wire             scan_out,
    input  wire [WIDTH-1:0] async_in,
    output wire [WIDTH-1:0] sync_out
);

    reg  [WIDTH-1:0] stage1;
    reg  [WIDTH-1:0] stage2;
    localparam [WIDTH-1:0] LSB = 1;

    wire [WIDTH-1:0] shifted = (stage2 << 1) | (LSB & {WIDTH{scan_in}});

    // First stage stays off the scan chain
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage1 <= RESET_VALUE[WIDTH-1:0];
        else
            stage1 <= async_in;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage2 <= RESET_VALUE[WIDTH-1:0];
        else if (scan_en)
            stage2 <= shifted;
        else
            stage2 <= stage1;
    end

    assign sync_out = stage2;
    assign scan_out = stage2[WIDTH-1];

endmodule
