// ===========================================================================
// sg13g2_slgcp_1.v   Behavioural model of the latch clock gate
// ===========================================================================

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latch;

    // Latch open while CLK is low
    always_latch begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
