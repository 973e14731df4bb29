// ---------------------------------------------------------------------------
// ite_core_reset_sync.v : core reset synchronizer with a clocked output
// ---------------------------------------------------------------------------

module ite_core_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire sync_rst_n,
    output wire edge_rst_n,
    output wire test_rst_n
);

    reg stage1;
    reg stage2;
    reg edge_stage1;
    reg edge_stage2;

    // Asynchronous assert
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage1 <= 1'b0;
        else
            stage1 <= 1'b1;
    end

    // The release waits for edge_stage1, so that both outputs release at the same edge
    // and the registers on the clocked output are cleared before the rest of the core
    // runs. This delays only a pulse of rst_n that covers no rising edge of clk.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage2 <= 1'b0;
        else
            stage2 <= stage1 & edge_stage1;
    end

    // Clocked assert and release. A pulse of rst_n between two edges is taken from
    // stage1, which stays low until the next edge.
    always @(posedge clk)
        edge_stage1 <= rst_n & (stage1 | ~edge_stage1);

    always @(posedge clk)
        edge_stage2 <= edge_stage1;

    // Test mode hands reset control to the port. The registers on the clocked output
    // take it as a synchronous reset, and test_rst_n clears them at once in test mode,
    // as the core reset clears the rest.
    assign sync_rst_n = test_mode ? rst_n : stage2;
    assign edge_rst_n = test_mode ? rst_n : edge_stage2;
    assign test_rst_n = test_mode ? rst_n : 1'b1;

endmodule
