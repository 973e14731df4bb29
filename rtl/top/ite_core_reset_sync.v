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

    // Asynchronous assert, release through two stages. rst_n reaches these two flops
    // only, and stage1 feeds stage2 alone.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Clocked copy of the synchronized reset. stage2 falls between clk edges at the
    // assertion of rst_n, so two stages sample it; edge_rst_n then asserts and releases
    // only at clk edges. stage2 stays low for at least one edge after any pulse of
    // rst_n, however short, so every assertion reaches the clocked output.
    always @(posedge clk) begin
        edge_stage1 <= stage2;
        edge_stage2 <= edge_stage1;
    end

    // The core reset asserts with stage2 and releases with edge_stage2, so both outputs
    // release at the same edge and the registers on the clocked output are cleared
    // before the rest of the core runs.
    wire core_release = stage2 & edge_stage2;

    // Test mode hands reset control to the port. The registers on the clocked output
    // take it as a synchronous reset, and test_rst_n clears them at once in test mode,
    // as the core reset clears the rest.
    assign sync_rst_n = test_mode ? rst_n : core_release;
    assign edge_rst_n = test_mode ? rst_n : edge_stage2;
    assign test_rst_n = test_mode ? rst_n : 1'b1;

endmodule
