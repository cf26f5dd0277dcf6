// ===========================================================================
// lahr_check_reset.sv   First reset seen by a proof's checker
// ===========================================================================

module lahr_check_reset (
    input  logic clk,
    input  logic rst_n,
    output logic reset_seen
);

    // Registers start at random values, so the properties hold from the
    // first reset on.
    logic seen = 1'b0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen <= 1'b1;
        end else begin
            seen <= seen;
        end
    end

    assign reset_seen = seen;

endmodule
