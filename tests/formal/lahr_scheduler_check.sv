// ===========================================================================
// lahr_scheduler_check.sv   Search half held between search starts
// ===========================================================================

module lahr_scheduler_check (
    input logic clk,
    input logic rst_n,
    input logic scan_en,
    input logic search_start,
    input logic search_half
);

    logic reset_seen;

    lahr_check_reset u_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .reset_seen (reset_seen)
    );

    logic last_half;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_half <= 1'b0;
        end else begin
            last_half <= search_half;
        end
    end

    // Functional mode
    always_comb begin
        assume (!scan_en);
    end

    // Half changes only with a search start
    always_comb begin
        if (reset_seen && rst_n) begin
            assert (search_half == last_half || search_start);
        end
    end

endmodule

// ===========================================================================
// Binding
// ===========================================================================

bind lahr_scheduler lahr_scheduler_check u_half_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .search_start (search_start),
    .search_half  (search_half)
);
