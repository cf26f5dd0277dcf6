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
    assign rst_out_n = test_mode ? rst_in_n : stage_second;

endmodule
