// ===========================================================================
// lahr_reset_sync.sv   Two-stage reset synchroniser with test bypass
// ===========================================================================

module lahr_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic stage_first;
    logic stage_second;

    // Synchroniser stages
    always_ff @(posedge clk) begin
        stage_first  <= rst_in_n;
        stage_second <= stage_first;
    end

    // Test mode bypass
    // The multiplexer is a library cell that synthesis keeps, because a
    // merged bypass lets the reset port reach the resets past the stages.
    sg13g2_mux2_1 u_cell (
        .X  (rst_out_n),
        .A0 (stage_second),
        .A1 (rst_in_n),
        .S  (test_mode)
    );

endmodule
