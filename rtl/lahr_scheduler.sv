// ===========================================================================
// lahr_scheduler.sv   Per-carrier sequencing of the shared engines
// ===========================================================================

module lahr_scheduler (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [3:0]   cfg_shift,
    input  logic [7:0]   cfg_threshold,
    input  logic [6:0]   cfg_radius,
    input  logic [2:0]   cfg_max_cancel,

    input  logic [7:0]   slot_ready,
    input  logic [7:0]   slot_half,
    output logic [15:0]  busy_half,
    output logic [31:0]  port_shift,

    output logic         search_start,
    output logic [2:0]   search_carrier,
    output logic         search_half,
    output logic         search_bank,
    output logic         search_last_allowed,
    output logic [7:0]   search_threshold,
    output logic [6:0]   search_radius,
    output logic [3:0]   cancel_valid,
    output logic [27:0]  cancel_offset,
    output logic [11:0]  cancel_bin,
    input  logic         search_done,
    input  logic [5:0]   search_count,
    input  logic [23:0]  search_floor,

    output logic         estimate_start,
    output logic [2:0]   estimate_carrier,
    output logic         estimate_half,
    output logic         estimate_bank,
    output logic         estimate_cancel,
    output logic [2:0]   estimate_index,
    output logic [15:0]  estimate_subslot,
    output logic [5:0]   estimate_count,
    output logic [23:0]  estimate_floor,
    input  logic         estimate_done,
    input  logic [6:0]   result_offset,
    input  logic [2:0]   result_bin,

    output logic [1:0]   regen_start,
    input  logic [1:0]   regen_done,

    output logic [7:0]   event_processed,
    output logic [7:0]   event_detected,
    output logic [7:0]   carrier_busy
);

    localparam int CARRIERS = 8;

    typedef enum logic [2:0] {
        IDLE,
        SEARCH_WAIT,
        SEARCHING,
        ESTIMATE_WAIT,
        ESTIMATING,
        REGEN_WAIT,
        SUBTRACTING
    } phase_t;

    // =======================================================================
    // Per-carrier state
    // =======================================================================

    phase_t       phase        [CARRIERS];
    logic         half         [CARRIERS];
    logic         list_bank    [CARRIERS];
    logic [2:0]   cancels      [CARRIERS];
    logic [2:0]   detections   [CARRIERS];
    logic [5:0]   count        [CARRIERS];
    logic [23:0]  floor_level  [CARRIERS];
    logic [27:0]  cut_offset   [CARRIERS];
    logic [11:0]  cut_bin      [CARRIERS];
    logic [15:0]  subslot      [CARRIERS];
    logic [7:0]   threshold    [CARRIERS];
    logic [6:0]   radius       [CARRIERS];
    logic [2:0]   max_cancel   [CARRIERS];

    // Engine ownership
    logic         corr_busy;
    logic [2:0]   corr_last;
    logic         estimator_busy;
    logic [2:0]   estimator_last;
    logic [1:0]   slot_busy;
    logic [2:0]   slot_carrier [2];

    // =======================================================================
    // Arbitration
    // =======================================================================

    function automatic logic [2:0] next_in_turn(input logic [7:0] request, input logic [2:0] last);
        logic [2:0] candidate;
        logic       found;
        next_in_turn = last;
        found        = 1'b0;
        for (int step = 1; step <= CARRIERS; step++) begin
            candidate = last + 3'(step);
            if (request[candidate] && !found) begin
                next_in_turn = candidate;
                found        = 1'b1;
            end
        end
    endfunction

    logic [7:0]   search_wait;
    logic [7:0]   estimate_wait;
    logic         regen_waiting;
    logic         corr_grant;
    logic [2:0]   corr_pick;
    logic         corr_load;
    logic         estimator_grant;
    logic [2:0]   estimator_pick;
    logic         estimator_load;
    logic         regen_grant;
    logic         regen_slot;

    always_comb begin
        regen_waiting = 1'b0;
        for (int c = 0; c < CARRIERS; c++) begin
            search_wait[c]   = phase[c] == SEARCH_WAIT;
            estimate_wait[c] = phase[c] == ESTIMATE_WAIT;
            regen_waiting    = regen_waiting | (phase[c] == REGEN_WAIT);
        end
    end

    assign corr_pick      = next_in_turn(search_wait, corr_last);
    assign corr_grant     = ~corr_busy & (|search_wait);
    assign estimator_pick = next_in_turn(estimate_wait, estimator_last);

    // A finished estimate waiting for a slot holds the result bundle, so no
    // new estimate starts until the waiting carrier has its slot.
    assign estimator_grant = ~estimator_busy & ~regen_waiting & (|estimate_wait);

    // At most one carrier waits for a slot, and it is the last one estimated.
    assign regen_grant = regen_waiting & ~(&slot_busy);
    assign regen_slot  = slot_busy[0];

    // =======================================================================
    // Next state per carrier
    // =======================================================================

    logic [7:0]   ending;
    logic [7:0]   starting;
    logic [15:0]  held_next;
    phase_t       phase_next   [CARRIERS];

    always_comb begin
        for (int c = 0; c < CARRIERS; c++) begin
            ending[c] = 1'b0;
            phase_next[c] = phase[c];

            case (phase[c])
                SEARCH_WAIT:
                    if (corr_grant && corr_pick == 3'(c)) begin
                        phase_next[c] = SEARCHING;
                    end
                SEARCHING:
                    if (search_done) begin
                        if (search_count == '0) begin
                            ending[c] = 1'b1;
                        end else begin
                            phase_next[c] = ESTIMATE_WAIT;
                        end
                    end
                ESTIMATE_WAIT:
                    if (estimator_grant && estimator_pick == 3'(c)) begin
                        phase_next[c] = ESTIMATING;
                    end
                ESTIMATING:
                    if (estimate_done) begin
                        if (estimate_cancel) begin
                            phase_next[c] = REGEN_WAIT;
                        end else begin
                            ending[c] = 1'b1;
                        end
                    end
                REGEN_WAIT:
                    if (regen_grant) begin
                        phase_next[c] = SUBTRACTING;
                    end
                SUBTRACTING:
                    if ((regen_done[0] && slot_carrier[0] == 3'(c)) || (regen_done[1] && slot_carrier[1] == 3'(c))) begin
                        phase_next[c] = SEARCH_WAIT;
                    end
                default: ;
            endcase

            // Halves held: released at the end, taken at slot_ready
            held_next[2*c +: 2] = busy_half[2*c +: 2];
            if (ending[c]) begin
                held_next[2*c + int'(half[c])] = 1'b0;
            end
            if (slot_ready[c]) begin
                held_next[2*c + int'(slot_half[c])] = 1'b1;
            end

            starting[c] = (phase[c] == IDLE || ending[c]) && (|held_next[2*c +: 2]);
            if (starting[c]) begin
                phase_next[c] = SEARCH_WAIT;
            end else if (ending[c]) begin
                phase_next[c] = IDLE;
            end
        end
    end

    // =======================================================================
    // Carrier control registers
    // =======================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < CARRIERS; c++) begin
                phase[c]      <= IDLE;
                half[c]       <= 1'b0;
                list_bank[c]  <= 1'b0;
                cancels[c]    <= '0;
                detections[c] <= '0;
            end
            busy_half       <= '0;
            carrier_busy    <= '0;
            event_processed <= '0;
            event_detected  <= '0;
        end else begin
            busy_half <= held_next;

            for (int c = 0; c < CARRIERS; c++) begin
                phase[c]           <= phase_next[c];
                carrier_busy[c]    <= phase_next[c] != IDLE;
                event_processed[c] <= ending[c];
                event_detected[c]  <= estimate_done && phase[c] == ESTIMATING;

                if (starting[c]) begin
                    half[c]       <= held_next[2*c + 1];
                    list_bank[c]  <= 1'b1;
                    cancels[c]    <= '0;
                    detections[c] <= '0;
                end

                // Searches alternate between the list banks
                if (corr_load && corr_last == 3'(c)) begin
                    list_bank[c] <= ~list_bank[c];
                end

                if (estimator_load && estimator_last == 3'(c)) begin
                    detections[c] <= detections[c] + 3'd1;
                end

                if (phase[c] == REGEN_WAIT && regen_grant) begin
                    cancels[c] <= cancels[c] + 3'd1;
                end
            end
        end
    end

    // =======================================================================
    // Carrier data registers
    // =======================================================================

    for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
        logic         start_clock;
        logic         search_clock;
        logic         cut_clock;
        logic         end_clock;
        logic [7:0]   copy_threshold;
        logic [6:0]   copy_radius;
        logic [2:0]   copy_max_cancel;
        logic [3:0]   copy_shift;
        logic [5:0]   last_count;
        logic [23:0]  last_floor;
        logic [27:0]  kept_offset;
        logic [11:0]  kept_bin;
        logic [15:0]  subslot_number;

        lahr_clock_gate u_start_gate (
            .clk     (clk),
            .enable  (starting[c]),
            .scan_en (scan_en),
            .gclk    (start_clock)
        );

        lahr_clock_gate u_search_gate (
            .clk     (clk),
            .enable  (phase[c] == SEARCHING && search_done),
            .scan_en (scan_en),
            .gclk    (search_clock)
        );

        lahr_clock_gate u_cut_gate (
            .clk     (clk),
            .enable  (phase[c] == REGEN_WAIT && regen_grant),
            .scan_en (scan_en),
            .gclk    (cut_clock)
        );

        // The gate is held open in reset, so that subslot_number is cleared
        // also where the internal reset is low from the first edge on and
        // never falls.
        lahr_clock_gate u_end_gate (
            .clk     (clk),
            .enable  (ending[c] | ~rst_n),
            .scan_en (scan_en),
            .gclk    (end_clock)
        );

        // Configuration copy at the subslot start
        always_ff @(posedge start_clock or negedge rst_n) begin
            if (!rst_n) begin
                copy_threshold  <= '0;
                copy_radius     <= '0;
                copy_max_cancel <= '0;
                copy_shift      <= '0;
            end else begin
                copy_threshold  <= cfg_threshold;
                copy_radius     <= cfg_radius;
                copy_max_cancel <= cfg_max_cancel;
                copy_shift      <= cfg_shift;
            end
        end

        // Count and floor of the last search
        always_ff @(posedge search_clock or negedge rst_n) begin
            if (!rst_n) begin
                last_count <= '0;
                last_floor <= '0;
            end else begin
                last_count <= search_count;
                last_floor <= search_floor;
            end
        end

        // Cancelled bursts, newest in entry 0, so entries 0 to cancels-1
        // are the valid ones
        always_ff @(posedge cut_clock or negedge rst_n) begin
            if (!rst_n) begin
                kept_offset <= '0;
                kept_bin    <= '0;
            end else begin
                kept_offset <= {kept_offset[20:0], result_offset};
                kept_bin    <= {kept_bin[8:0], result_bin};
            end
        end

        always_ff @(posedge end_clock or negedge rst_n) begin
            if (!rst_n) begin
                subslot_number <= '0;
            end else begin
                subslot_number <= subslot_number + 16'd1;
            end
        end

        assign threshold[c]         = copy_threshold;
        assign radius[c]            = copy_radius;
        assign max_cancel[c]        = copy_max_cancel;
        assign port_shift[4*c +: 4] = copy_shift;
        assign count[c]             = last_count;
        assign floor_level[c]       = last_floor;
        assign cut_offset[c]        = kept_offset;
        assign cut_bin[c]           = kept_bin;
        assign subslot[c]           = subslot_number;
    end

    // =======================================================================
    // Engine registers
    // =======================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_busy      <= 1'b0;
            corr_last      <= 3'd7;
            estimator_busy <= 1'b0;
            estimator_last <= 3'd7;
            slot_busy      <= '0;
            slot_carrier[0] <= '0;
            slot_carrier[1] <= '0;
            corr_load      <= 1'b0;
            estimator_load <= 1'b0;
            search_start   <= 1'b0;
            estimate_start <= 1'b0;
            regen_start    <= '0;
        end else begin
            corr_load      <= corr_grant;
            estimator_load <= estimator_grant;
            search_start   <= corr_load;
            estimate_start <= estimator_load;
            regen_start    <= '0;

            if (corr_grant) begin
                corr_busy <= 1'b1;
                corr_last <= corr_pick;
            end else if (search_done) begin
                corr_busy <= 1'b0;
            end

            if (estimator_grant) begin
                estimator_busy <= 1'b1;
                estimator_last <= estimator_pick;
            end else if (estimate_done) begin
                estimator_busy <= 1'b0;
            end

            for (int s = 0; s < 2; s++) begin
                if (regen_grant && regen_slot == 1'(s)) begin
                    slot_busy[s]    <= 1'b1;
                    slot_carrier[s] <= estimate_carrier;
                    regen_start[s]  <= 1'b1;
                end else if (regen_done[s]) begin
                    slot_busy[s] <= 1'b0;
                end
            end
        end
    end

    // =======================================================================
    // Search and estimate commands
    // =======================================================================

    // Commands are loaded the cycle after the grant, from the registered
    // pick, which keeps the round robin and the carrier select apart.

    logic         search_clock;
    logic         estimate_clock;

    lahr_clock_gate u_search_gate (
        .clk     (clk),
        .enable  (corr_load),
        .scan_en (scan_en),
        .gclk    (search_clock)
    );

    lahr_clock_gate u_estimate_gate (
        .clk     (clk),
        .enable  (estimator_load),
        .scan_en (scan_en),
        .gclk    (estimate_clock)
    );

    always_ff @(posedge search_clock or negedge rst_n) begin
        if (!rst_n) begin
            search_carrier      <= '0;
            search_half         <= 1'b0;
            search_bank         <= 1'b0;
            search_last_allowed <= 1'b0;
            search_threshold    <= '0;
            search_radius       <= '0;
            cancel_valid        <= '0;
            cancel_offset       <= '0;
            cancel_bin          <= '0;
        end else begin
            search_carrier      <= corr_last;
            search_half         <= half[corr_last];
            search_bank         <= ~list_bank[corr_last];
            search_last_allowed <= cancels[corr_last] >= max_cancel[corr_last];
            search_threshold    <= threshold[corr_last];
            search_radius       <= radius[corr_last];
            for (int i = 0; i < 4; i++) begin
                cancel_valid[i] <= cancels[corr_last] > 3'(i);
            end
            cancel_offset       <= cut_offset[corr_last];
            cancel_bin          <= cut_bin[corr_last];
        end
    end

    always_ff @(posedge estimate_clock or negedge rst_n) begin
        if (!rst_n) begin
            estimate_carrier <= '0;
            estimate_half    <= 1'b0;
            estimate_bank    <= 1'b0;
            estimate_cancel  <= 1'b0;
            estimate_index   <= '0;
            estimate_subslot <= '0;
            estimate_count   <= '0;
            estimate_floor   <= '0;
        end else begin
            estimate_carrier <= estimator_last;
            estimate_half    <= half[estimator_last];
            estimate_bank    <= list_bank[estimator_last];
            estimate_cancel  <= cancels[estimator_last] < max_cancel[estimator_last];
            estimate_index   <= detections[estimator_last];
            estimate_subslot <= subslot[estimator_last];
            estimate_count   <= count[estimator_last];
            estimate_floor   <= floor_level[estimator_last];
        end
    end

endmodule
