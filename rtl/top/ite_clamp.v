// ---------------------------------------------------------------------------
// ite_clamp.v : isolation cells on a switched slice's outputs
// ---------------------------------------------------------------------------

module ite_clamp #(
    parameter             WIDTH = 1,
    parameter [WIDTH-1:0] HIGH  = {WIDTH{1'b0}}
) (
    input  wire             clamp,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    wire open = ~clamp;

    // Bits marked in HIGH clamp to 1, the others to 0
    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
            if (HIGH[i]) begin : g_or
                sg13g2_or2_1 u_cell (
                    .A (data_in[i]),
                    .B (clamp),
                    .X (data_out[i])
                );
            end else begin : g_and
                sg13g2_and2_1 u_cell (
                    .A (data_in[i]),
                    .B (open),
                    .X (data_out[i])
                );
            end
        end
    endgenerate

endmodule
