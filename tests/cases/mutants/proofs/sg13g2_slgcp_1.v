// Behavioural stand-in for the kit clock gate in ring_context. The proofs
// clock every register on clk, and ring_context_gate.vh asserts that a closed
// gate never holds back a change.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    assign GCLK = CLK;

endmodule
