// ===========================================================================
// lahr_corr_search_check.sv   Correlator searches from start to done
// ===========================================================================

module lahr_corr_search_check #(
    parameter int CARRIERS = 8
) (
    input logic       clk,
    input logic       rst_n,
    input logic       scan_en,
    input logic       search_start,
    input logic       search_done,
    input logic [1:0] regen_start,
    input logic [1:0] regen_done
);

    // =======================================================================
    // Search timeline
    // =======================================================================

    // Window sizes for LANES = 6
    localparam int PRELOAD = 28;
    localparam int PAIRS   = 3;
    localparam int GROUPS  = 16;
    localparam int TOTAL   = PRELOAD + PAIRS * GROUPS;
    localparam int SLOT    = 8;

    // Scheduler and peak selector states as the units number them
    localparam logic [2:0] SEARCHING   = 3'd2;
    localparam logic [2:0] SUBTRACTING = 3'd6;
    localparam logic [2:0] IDLE        = 3'd0;
    localparam logic [2:0] COLLECT     = 3'd1;
    localparam logic [2:0] SCAN        = 3'd2;
    localparam logic [2:0] DRAIN       = 3'd3;
    localparam logic [2:0] WRITE       = 3'd4;

    // Cycle of the search, 1 in the first cycle after search_start. Every
    // step of a search has a fixed cycle up to the scan, because no read of
    // the window waits or is lost.
    localparam int LAST_AGE     = 511;
    localparam int FIRST_METRIC = PRELOAD + 1 + 13;
    localparam int LAST_METRIC  = FIRST_METRIC + SLOT * (GROUPS - 1) + 7;
    localparam int FLUSH        = LAST_METRIC + 1;
    localparam int SCAN_START   = FLUSH + 14;
    localparam int DRAIN_START  = SCAN_START + 96;

    logic       reset_seen;
    logic [8:0] elapsed;
    logic [9:0] age;

    lahr_check_reset u_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .reset_seen (reset_seen)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            elapsed <= '0;
        end else if (search_start) begin
            elapsed <= 9'd1;
        end else if (elapsed != '0 && elapsed != 9'(LAST_AGE)) begin
            elapsed <= elapsed + 9'd1;
        end
    end

    assign age = {1'b0, elapsed};

    // A cycle before the search wraps to 512 or above
    function automatic logic [9:0] back(input logic [9:0] cycle, input int steps);
        back = cycle - 10'(steps);
    endfunction

    // Words issued before a cycle of the search
    function automatic logic [6:0] issued(input logic [9:0] cycle);
        logic [8:0] after;
        logic [7:0] words;
        if (cycle[9] || cycle <= 10'd1) begin
            issued = '0;
        end else if (cycle <= 10'(PRELOAD + 1)) begin
            issued = 7'(cycle - 10'd1);
        end else begin
            after  = 9'(cycle - 10'(PRELOAD + 1));
            words  = 8'(PRELOAD) + 8'(after[8:3]) * 8'(PAIRS) + ((after[2:0] < 3'(PAIRS)) ? 8'(after[2:0]) : 8'(PAIRS));
            issued = (words < 8'(TOTAL)) ? 7'(words) : 7'(TOTAL);
        end
    endfunction

    function automatic logic issue_at(input logic [9:0] cycle);
        issue_at = issued(cycle + 10'd1) != issued(cycle);
    endfunction

    // A word issued in cycle j is a pair of the sums from cycle j + 8 on,
    // in the group and slot of its issue.
    function automatic logic pair_at(input logic [9:0] cycle);
        pair_at = issue_at(cycle) && !cycle[9] && cycle > 10'(PRELOAD);
    endfunction

    function automatic logic [2:0] pair_slot_of(input logic [9:0] cycle);
        pair_slot_of = 3'(cycle - 10'(PRELOAD + 1));
    endfunction

    function automatic logic [5:0] pair_group_of(input logic [9:0] cycle);
        logic [9:0] after;
        after         = cycle - 10'(PRELOAD + 1);
        pair_group_of = after[8:3];
    endfunction

    // =======================================================================
    // Proved elsewhere
    // =======================================================================

    logic [1:0][2:0] slot_state;
    logic [1:0][2:0] slot_carrier;
    logic [1:0]      slot_active;

    for (genvar s = 0; s < 2; s++) begin : g_slot
        assign slot_state[s]   = u_regen.g_slot[s].state;
        assign slot_carrier[s] = u_regen.g_slot[s].carrier;
        assign slot_active[s]  = (slot_state[s] == u_regen.SETUP && !u_regen.g_slot[s].start)
                               || slot_state[s] == u_regen.RUN || slot_state[s] == u_regen.DRAIN;

        // Proof slot_start
        always_comb begin
            if (reset_seen && rst_n) begin
                assume (u_scheduler.slot_busy[s] == (slot_state[s] != u_regen.IDLE || regen_start[s] || regen_done[s]));
                if (slot_state[s] != u_regen.IDLE) begin
                    assume (slot_carrier[s] == u_scheduler.slot_carrier[s]);
                end
                if (u_scheduler.slot_busy[s]) begin
                    assume (u_scheduler.phase[u_scheduler.slot_carrier[s]] == SUBTRACTING);
                end
            end
        end
    end

    // Functional mode
    always_comb begin
        assume (!scan_en);
    end

    // =======================================================================
    // Buffer ports
    // =======================================================================

    logic [CARRIERS-1:0] request_stage;
    logic [CARRIERS-1:0] access_stage;
    logic [CARRIERS-1:0] capture_stage;
    logic [CARRIERS-1:0] return_stage;

    for (genvar c = 0; c < CARRIERS; c++) begin : g_port
        logic pass_on;

        // Correlator reads in the port's pipeline
        assign request_stage[c] = g_carrier[c].u_port.request_valid && g_carrier[c].u_port.request_reduce;
        assign access_stage[c]  = g_carrier[c].u_port.access_read && g_carrier[c].u_port.access_engine
                                  && g_carrier[c].u_port.access_reduce;
        assign capture_stage[c] = g_carrier[c].u_port.capture_valid && g_carrier[c].u_port.capture_engine
                                  && g_carrier[c].u_port.capture_reduce;
        assign return_stage[c]  = g_carrier[c].u_port.rd_reduced;

        assign pass_on = (slot_active[0] && slot_carrier[0] == 3'(c)) || (slot_active[1] && slot_carrier[1] == 3'(c));

        always_comb begin
            if (reset_seen && rst_n) begin

                // Proof port_done, whose idle port owes no write-back
                if (!pass_on) begin
                    assume (!g_carrier[c].u_port.result_valid);
                end

                // Reads of the search, each 4 cycles from request to return
                assert (request_stage[c] == (u_corr_window.rd_carrier == 3'(c) && issue_at(back(age, 2))));
                assert (access_stage[c] == (u_corr_window.rd_carrier == 3'(c) && issue_at(back(age, 3))));
                assert (capture_stage[c] == (u_corr_window.rd_carrier == 3'(c) && issue_at(back(age, 4))));
                assert (return_stage[c] == (u_corr_window.rd_carrier == 3'(c) && issue_at(back(age, 5))));

                // Returns
                if (g_carrier[c].u_port.rd_reduced) begin
                    assert (g_carrier[c].u_port.rd_valid);
                end

                // No correlator read meets a write-back
                if (request_stage[c]) begin
                    assert (!g_carrier[c].u_port.result_valid);
                end
            end
        end
    end

    // =======================================================================
    // Scheduler
    // =======================================================================

    logic [2:0] peak_state;

    assign peak_state = u_peak_select.state;

    always_comb begin
        if (reset_seen && rst_n) begin

            // Busy from the grant to the done pulse
            assert (u_scheduler.corr_busy == (u_scheduler.corr_load || search_start
                                              || peak_state != IDLE || search_done));
            if (u_scheduler.corr_load || search_start) begin
                assert (peak_state == IDLE && !search_done && !(u_scheduler.corr_load && search_start));
                assert (age == 0 || age >= DRAIN_START + 1);
            end
            if (search_done) begin
                assert (peak_state == IDLE && age >= DRAIN_START + 1);
            end

            // Carrier of the search
            if (u_scheduler.corr_busy && !u_scheduler.corr_load) begin
                assert (u_scheduler.search_carrier == u_scheduler.corr_last);
            end
            if (peak_state != IDLE) begin
                assert (u_corr_window.rd_carrier == u_scheduler.corr_last);
            end
        end
    end

    for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier_phase
        always_comb begin
            if (reset_seen && rst_n) begin
                assert ((u_scheduler.phase[c] == SEARCHING) == (u_scheduler.corr_busy && u_scheduler.corr_last == 3'(c)));
            end
        end
    end

    // =======================================================================
    // Correlator window
    // =======================================================================

    always_comb begin
        if (reset_seen && rst_n) begin

            // Requests
            assert (u_corr_window.issuing == (age != '0 && issued(age) != 7'(TOTAL)));
            assert (u_corr_window.issue_count == 8'(issued(age)));
            if (u_corr_window.issuing) begin
                assert (u_corr_window.slot == (age <= 10'(PRELOAD + 1) ? 4'd0 : 4'(pair_slot_of(age))));
            end
            assert (u_corr_window.rd_request == issue_at(back(age, 1)));

            // Arrivals
            assert (u_corr_window.arrival_count == (issued(back(age, 5)) == 7'(TOTAL) ? 8'd0 : 8'(issued(back(age, 5)))));
            assert (u_corr_window.pair_slot < 4'(PAIRS) && u_corr_window.pair_group < 5'(GROUPS));
            if (u_corr_window.arrival_count < 8'(PRELOAD)) begin
                assert (u_corr_window.pair_slot == '0 && u_corr_window.pair_group == '0);
            end else begin
                assert (u_corr_window.arrival_count - 8'(PRELOAD)
                        == 8'(u_corr_window.pair_group) * 8'(PAIRS) + 8'(u_corr_window.pair_slot));
            end

            // Pairs and their sums
            assert (u_corr_window.pair_ready == pair_at(back(age, 6)));
            if (u_corr_window.pair_ready) begin
                assert (u_corr_window.pair_first == (pair_slot_of(back(age, 6)) == 3'd0));
                assert (u_corr_window.pair_last_group == (pair_group_of(back(age, 6)) == 6'(GROUPS - 1)));
            end
            assert (u_corr_window.operands_ready == pair_at(back(age, 7)));
            if (u_corr_window.operands_ready) begin
                assert (u_corr_window.operands_first == (pair_slot_of(back(age, 7)) == 3'd0));
                assert (u_corr_window.operands_last_group == (pair_group_of(back(age, 7)) == 6'(GROUPS - 1)));
            end
            assert (u_corr_window.sums_valid == pair_at(back(age, 8)));
            if (u_corr_window.sums_valid) begin
                assert (u_corr_window.sums_phase == pair_slot_of(back(age, 8)));
                assert (u_corr_window.sums_last == (pair_group_of(back(age, 8)) == 6'(GROUPS - 1)));
            end
            for (int stage = 0; stage < PAIRS + 1; stage++) begin
                assert (u_corr_window.start_pipe[stage] == (pair_at(back(age, 9 + stage)) && pair_slot_of(back(age, 9 + stage)) == 3'd0));
                if (u_corr_window.start_pipe[stage]) begin
                    assert (u_corr_window.last_pipe[stage] == (pair_group_of(back(age, 9 + stage)) == 6'(GROUPS - 1)));
                end
            end

            // Metrics
            assert (u_corr_window.corr_valid == (age >= FIRST_METRIC && age <= LAST_METRIC));
            if (u_corr_window.corr_valid) begin
                assert (u_corr_window.corr_bin == 3'(age - 10'(FIRST_METRIC)));
                assert (u_corr_window.group_last == (age >= 10'(FIRST_METRIC + SLOT * (GROUPS - 1))));
                assert (u_corr_window.corr_last == (u_corr_window.group_last && u_corr_window.corr_bin == 3'd7));
            end
        end
    end

    // =======================================================================
    // Peak selector
    // =======================================================================

    always_comb begin
        if (reset_seen && rst_n) begin

            // Forward pass
            assert (u_peak_select.flush == (age == FLUSH));
            assert (u_peak_select.head_valid == (age >= FIRST_METRIC + 1 && age <= FLUSH));
            assert (u_peak_select.pass_active == (age >= FIRST_METRIC + SLOT + 1 && age <= FLUSH + PAIRS
                                                  && 3'(age - 10'(FIRST_METRIC + SLOT + 1)) < 3'(PAIRS)));
            if (u_peak_select.pass_active) begin
                assert (u_peak_select.pass_step == 2'(age - 10'(FIRST_METRIC + SLOT + 1)));
                assert (u_peak_select.pass_last == (age > FLUSH));
            end
            assert (u_peak_select.pass_finish == (age == FLUSH + PAIRS + 1));
            assert (u_peak_select.pass_done == (age >= FLUSH + PAIRS + 2));

            // Noise floor product
            assert (u_peak_select.total_last == (age == FLUSH + 1));
            assert (u_peak_select.sum_ready == (age == FLUSH + 2));
            assert (u_peak_select.times_5_ready == (age == FLUSH + 3));
            assert (u_peak_select.mean_ready == (age == FLUSH + 4));
            assert (u_peak_select.product_steps == (age >= 10'(FLUSH + 5) && age < 10'(SCAN_START - 1) ? 4'(10'(SCAN_START - 1) - age) : 4'd0));
            assert (u_peak_select.product_done == (age >= SCAN_START - 1));

            // States
            if (age == 0) begin
                assert (peak_state == IDLE);
            end else if (age < SCAN_START) begin
                assert (peak_state == COLLECT);
            end else if (age < DRAIN_START) begin
                assert (peak_state == SCAN && u_peak_select.scan_offset == 7'(age - 10'(SCAN_START)));
            end else begin
                assert (peak_state == DRAIN || peak_state == WRITE || peak_state == IDLE);
            end

            // No search starts while the window reads
            if (search_start) begin
                assert (!u_corr_window.issuing);
            end
        end
    end

endmodule

// ===========================================================================
// Binding
// ===========================================================================

bind lahr_rad lahr_corr_search_check #(
    .CARRIERS (CARRIERS)
) u_corr_search_check (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .search_start (search_start),
    .search_done  (search_done),
    .regen_start  (regen_start),
    .regen_done   (regen_done)
);
