// ===========================================================================
// lahr_regen_port_check.sv   Subtract pass count between slots and ports
// ===========================================================================

module lahr_regen_port_check #(
    parameter int CARRIERS = 8
) (
    input logic       clk,
    input logic       rst_n,
    input logic       scan_en,
    input logic [1:0] regen_start,
    input logic [2:0] result_carrier,
    input logic [1:0] sub_done
);

    logic reset_seen;

    lahr_check_reset u_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .reset_seen (reset_seen)
    );

    // =======================================================================
    // Slots
    // =======================================================================

    // Signals inside the units are named upward from the binding in the top
    logic [1:0][2:0] state;
    logic [1:0][2:0] carrier;
    logic [1:0]      active;
    logic [1:0][9:0] samples_left;

    for (genvar s = 0; s < 2; s++) begin : g_slot
        assign state[s]   = u_regen.g_slot[s].state;
        assign carrier[s] = u_regen.g_slot[s].carrier;

        // Pass loaded into the port, samples not yet taken by it
        assign active[s] = (state[s] == u_regen.SETUP && !u_regen.g_slot[s].start)
                         || state[s] == u_regen.RUN || state[s] == u_regen.DRAIN;
        assign samples_left[s] = 10'(u_regen.g_slot[s].remaining) + 10'($countones(u_regen.g_slot[s].valid))
                               + 10'(u_regen.g_slot[s].command_issue);

        always_comb begin
            if (reset_seen && rst_n) begin

                // Slot pipeline
                assert (state[s] <= u_regen.DRAIN);
                if (state[s] == u_regen.IDLE || state[s] == u_regen.PREP || state[s] == u_regen.SETUP) begin
                    assert (u_regen.g_slot[s].valid == '0 && !u_regen.g_slot[s].command_issue);
                end
                if (state[s] == u_regen.SETUP) begin
                    assert (u_regen.g_slot[s].remaining == {u_regen.g_slot[s].words, 1'b0});
                    assert (u_regen.g_slot[s].words != '0);
                end
                if (u_regen.g_slot[s].start) begin
                    assert (state[s] == u_regen.SETUP);
                end
                if (state[s] == u_regen.RUN) begin
                    assert (u_regen.g_slot[s].remaining != '0);
                end
                if (state[s] == u_regen.DRAIN) begin
                    assert (u_regen.g_slot[s].remaining == '0);
                end

                // Port done only at a drained slot
                if (sub_done[s] && state[s] != u_regen.IDLE) begin
                    assert (state[s] == u_regen.DRAIN && !u_regen.g_slot[s].command_issue
                            && u_regen.g_slot[s].valid == '0);
                end
                if (u_regen.g_slot[s].port_done) begin
                    assert (state[s] == u_regen.IDLE);
                end
            end
        end
    end

    // =======================================================================
    // Scheduler and estimator
    // =======================================================================

    // One slot started at a time, never on the carrier of the other slot
    always_comb begin
        assume (!scan_en);
        if (reset_seen && rst_n) begin
            assume (!(regen_start[0] && regen_start[1]));
            for (int s = 0; s < 2; s++) begin
                if (regen_start[s] && state[s] == u_regen.IDLE && state[1 - s] != u_regen.IDLE) begin
                    assume (result_carrier != carrier[1 - s]);
                end
            end

            // Busy slots on different carriers
            if (state[0] != u_regen.IDLE && state[1] != u_regen.IDLE) begin
                assert (carrier[0] != carrier[1]);
            end
        end
    end

    // =======================================================================
    // Buffer ports
    // =======================================================================

    for (genvar c = 0; c < CARRIERS; c++) begin : g_port
        logic       pass_on;
        logic [9:0] slot_samples;
        logic [9:0] port_samples;
        logic [8:0] owed_writes;
        logic       port_idle;

        always_comb begin
            pass_on      = 1'b0;
            slot_samples = '0;
            for (int s = 0; s < 2; s++) begin
                if (active[s] && carrier[s] == 3'(c)) begin
                    pass_on      = 1'b1;
                    slot_samples = samples_left[s];
                end
            end

            port_samples = {1'b0, g_carrier[c].u_port.collect_left, 1'b0}
                         - 10'(g_carrier[c].u_port.collect_count == 2'd1);
            owed_writes  = 9'(g_carrier[c].u_port.collect_left)
                         + 9'(g_carrier[c].u_port.collect_count == 2'd2)
                         + 9'(g_carrier[c].u_port.access_read && !g_carrier[c].u_port.access_engine)
                         + 9'(g_carrier[c].u_port.capture_valid && !g_carrier[c].u_port.capture_engine)
                         + 9'(g_carrier[c].u_port.result_valid);
            port_idle    = !g_carrier[c].u_port.pass_active && !g_carrier[c].u_port.sub_done
                         && !g_carrier[c].u_port.sub_ready && g_carrier[c].u_port.collect_count == '0
                         && owed_writes == '0 && g_carrier[c].u_port.writes_left == '0;
        end

        always_comb begin
            if (reset_seen && rst_n) begin

                // Port idle outside a pass
                if (!pass_on) begin
                    assert (port_idle);
                end

                // Port counts follow the slot
                if (pass_on) begin
                    assert (g_carrier[c].u_port.pass_active || g_carrier[c].u_port.sub_done);
                    assert (port_samples == slot_samples);
                    assert (9'(g_carrier[c].u_port.writes_left) == owed_writes);
                end
                assert (g_carrier[c].u_port.collect_count != 2'd3);
                if (g_carrier[c].u_port.collect_count == 2'd1) begin
                    assert (g_carrier[c].u_port.collect_left != '0);
                end
                if (g_carrier[c].u_port.sub_ready && g_carrier[c].u_port.collect_count == 2'd2) begin
                    assert (g_carrier[c].u_port.grant_subtract);
                end
                if (g_carrier[c].u_port.pass_active) begin
                    assert (g_carrier[c].u_port.writes_left != '0);
                end
                if (g_carrier[c].u_port.sub_done) begin
                    assert (!g_carrier[c].u_port.pass_active && g_carrier[c].u_port.writes_left == '0);
                end
            end
        end
    end

endmodule

// ===========================================================================
// Binding
// ===========================================================================

bind lahr_rad lahr_regen_port_check #(
    .CARRIERS (CARRIERS)
) u_regen_port_check (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .regen_start    (regen_start),
    .result_carrier (result_carrier),
    .sub_done       (sub_done)
);
