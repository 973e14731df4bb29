// ---------------------------------------------------------------------------
// ite_reset_sync.v : reset synchronizer, asynchronous assert
// ---------------------------------------------------------------------------

module ite_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire sync_rst_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage1 <= 1'b0;
        else
            stage1 <= 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage2 <= 1'b0;
        else
            stage2 <= stage1;
    end

    // Test mode hands reset control to the port
    assign sync_rst_n = test_mode ? rst_n : stage2;

endmodule
