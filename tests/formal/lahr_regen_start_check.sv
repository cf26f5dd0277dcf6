// ===========================================================================
// lahr_regen_start_check.sv   Slot starts from the scheduler and estimator
// ===========================================================================

module lahr_regen_start_check #(
    parameter int CARRIERS = 8
) (
    input logic       clk,
    input logic       rst_n,
    input logic       scan_en,
    input logic [1:0] regen_start,
    input logic [1:0] regen_done,
    input logic [2:0] result_carrier,
    input logic       estimate_start,
    input logic       estimate_done,
    input logic [2:0] estimate_carrier
);

    // Scheduler phases as the scheduler numbers them
    localparam logic [2:0] ESTIMATING  = 3'd4;
    localparam logic [2:0] REGEN_WAIT  = 3'd5;
    localparam logic [2:0] SUBTRACTING = 3'd6;

    logic reset_seen;

    lahr_check_reset u_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .reset_seen (reset_seen)
    );

    always_comb begin
        assume (!scan_en);
    end

    // =======================================================================
    // Estimator
    // =======================================================================

    // Signals inside the units are named upward from the binding in the top
    logic estimator_running;

    assign estimator_running = u_estimator.state != u_estimator.IDLE;

    always_comb begin
        if (reset_seen && rst_n) begin

            assert (u_estimator.state <= u_estimator.FINISH);

            // Busy from the grant to the done pulse
            assert (u_scheduler.estimator_busy == (u_scheduler.estimator_load || estimate_start
                                                   || estimator_running || estimate_done));
            assert ($countones({u_scheduler.estimator_load, estimate_start, estimator_running, estimate_done}) <= 1);

            // Carrier of the running estimate and of its result
            if (estimator_running || estimate_done) begin
                assert (u_estimator.rd_carrier == estimate_carrier);
            end
            if (estimate_done) begin
                assert (result_carrier == estimate_carrier);
            end
        end
    end

    // =======================================================================
    // Scheduler phases
    // =======================================================================

    for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier_phase
        always_comb begin
            if (reset_seen && rst_n) begin

                assert (u_scheduler.phase[c] <= SUBTRACTING);

                // One estimate at a time
                if (u_scheduler.phase[c] == ESTIMATING) begin
                    assert (u_scheduler.estimator_last == 3'(c) && u_scheduler.estimator_busy);
                    if (!u_scheduler.estimator_load) begin
                        assert (estimate_carrier == 3'(c));
                    end
                end

                // The waiting carrier is the last estimated
                if (u_scheduler.phase[c] == REGEN_WAIT) begin
                    assert (estimate_carrier == 3'(c) && result_carrier == 3'(c));
                    assert (!u_scheduler.estimator_busy);
                end

                // One slot per subtracting carrier
                if (u_scheduler.phase[c] == SUBTRACTING) begin
                    assert ((u_scheduler.slot_busy[0] && u_scheduler.slot_carrier[0] == 3'(c))
                            != (u_scheduler.slot_busy[1] && u_scheduler.slot_carrier[1] == 3'(c)));
                end
            end
        end
    end

    // =======================================================================
    // Regenerator slots
    // =======================================================================

    logic [1:0][2:0] state;
    logic [1:0][2:0] carrier;

    for (genvar s = 0; s < 2; s++) begin : g_slot
        assign state[s]   = u_regen.g_slot[s].state;
        assign carrier[s] = u_regen.g_slot[s].carrier;

        always_comb begin
            if (reset_seen && rst_n) begin
                assert (state[s] <= u_regen.DRAIN);

                // Scheduler's copy of the slot
                assert (u_scheduler.slot_busy[s] == (state[s] != u_regen.IDLE || regen_start[s] || regen_done[s]));
                if (regen_start[s] || regen_done[s]) begin
                    assert (state[s] == u_regen.IDLE && !(regen_start[s] && regen_done[s]));
                end
                if (state[s] != u_regen.IDLE) begin
                    assert (carrier[s] == u_scheduler.slot_carrier[s]);
                end
                if (u_scheduler.slot_busy[s]) begin
                    assert (u_scheduler.phase[u_scheduler.slot_carrier[s]] == SUBTRACTING);
                end
                if (regen_start[s]) begin
                    assert (result_carrier == u_scheduler.slot_carrier[s]);
                end
            end
        end
    end

    // One slot started at a time, never on the carrier of the other slot
    always_comb begin
        if (reset_seen && rst_n) begin
            assert (!(regen_start[0] && regen_start[1]));
            for (int s = 0; s < 2; s++) begin
                if (regen_start[s] && state[s] == u_regen.IDLE && state[1 - s] != u_regen.IDLE) begin
                    assert (result_carrier != carrier[1 - s]);
                end
            end
        end
    end

endmodule

// ===========================================================================
// Binding
// ===========================================================================

bind lahr_rad lahr_regen_start_check #(
    .CARRIERS (CARRIERS)
) u_regen_start_check (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .regen_start      (regen_start),
    .regen_done       (regen_done),
    .result_carrier   (result_carrier),
    .estimate_start   (estimate_start),
    .estimate_done    (estimate_done),
    .estimate_carrier (estimate_carrier)
);
