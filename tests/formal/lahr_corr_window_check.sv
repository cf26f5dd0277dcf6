// ===========================================================================
// lahr_corr_window_check.sv   Read half of the correlator window
// ===========================================================================

module lahr_corr_window_check (
    input logic clk,
    input logic rst_n,
    input logic search_start,
    input logic search_half,
    input logic issuing,
    input logic rd_request,
    input logic rd_half
);

    logic reset_seen;

    lahr_check_reset u_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .reset_seen (reset_seen)
    );

    // Read half of the mutant, loaded in every cycle but an accepted start
    logic mutant_half;
    logic last_half;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mutant_half <= 1'b0;
            last_half  <= 1'b0;
        end else begin
            if (issuing || !search_start) begin
                mutant_half <= search_half;
            end
            last_half <= search_half;
        end
    end

    always_comb begin
        if (reset_seen && rst_n) begin

            // Scheduler and search sequence
            assume (search_half == last_half || search_start);
            assume (!(search_start && issuing));

            // Half of the start held while issuing
            if (issuing) begin
                assert (rd_half == search_half);
            end

            // Same half on every request
            if (rd_request) begin
                assert (rd_half == mutant_half);
            end
        end
    end

endmodule

// ===========================================================================
// Binding
// ===========================================================================

bind lahr_corr_window lahr_corr_window_check u_half_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .search_start (search_start),
    .search_half  (search_half),
    .issuing      (issuing),
    .rd_request   (rd_request),
    .rd_half      (rd_half)
);
