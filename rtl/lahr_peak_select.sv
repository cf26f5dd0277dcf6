// ===========================================================================
// lahr_peak_select.sv   Peak selection, noise floor and candidate lists
// ===========================================================================

module lahr_peak_select #(
    parameter int LANES = 10
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic                  search_start,
    input  logic [2:0]            search_carrier,
    input  logic                  search_bank,
    input  logic                  search_last_allowed,
    input  logic [7:0]            search_threshold,
    input  logic [6:0]            search_radius,
    input  logic [3:0]            cancel_valid,
    input  logic [27:0]           cancel_offset,
    input  logic [11:0]           cancel_bin,

    input  logic                  corr_valid,
    input  logic [6:0]            corr_base,
    input  logic [2:0]            corr_bin,
    input  logic                  corr_last,
    input  logic [LANES*24-1:0]   corr_metric,

    output logic                  search_done,
    output logic [5:0]            search_count,
    output logic [23:0]           search_floor,

    input  logic                  list_request,
    input  logic                  list_bank,
    input  logic [7:0]            list_address,
    output logic                  list_valid,
    output logic [31:0]           list_data
);

    localparam int OFFSETS = 96;
    localparam int GROUPS  = (OFFSETS + LANES - 1) / LANES;
    localparam int LEAVES  = 8;
    localparam int BRANCHES = OFFSETS / LEAVES;

    typedef enum logic [2:0] {
        IDLE,
        COLLECT,
        MEAN,
        LIMIT,
        PICK,
        MERGE,
        DECIDE,
        FINISH
    } state_t;

    state_t state;

    // =======================================================================
    // Search parameters
    // =======================================================================

    logic [2:0]   carrier;
    logic         bank;
    logic         last_allowed;
    logic [7:0]   threshold;
    logic [6:0]   radius;
    logic [3:0]   cut_valid;
    logic [27:0]  cut_offset;
    logic [11:0]  cut_bin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier      <= '0;
            bank         <= 1'b0;
            last_allowed <= 1'b0;
            threshold    <= '0;
            radius       <= '0;
            cut_valid    <= '0;
            cut_offset   <= '0;
            cut_bin      <= '0;
        end else if (search_start) begin
            carrier      <= search_carrier;
            bank         <= search_bank;
            last_allowed <= search_last_allowed;
            threshold    <= search_threshold;
            radius       <= search_radius;
            cut_valid    <= cancel_valid;
            cut_offset   <= cancel_offset;
            cut_bin      <= cancel_bin;
        end
    end

    // =======================================================================
    // Best bin per offset
    // =======================================================================

    logic [23:0]  lane_best   [LANES];
    logic [2:0]   lane_bin    [LANES];
    logic [23:0]  final_best  [LANES];
    logic [2:0]   final_bin   [LANES];
    logic         lane_clock;

    lahr_clock_gate u_lane_gate (
        .clk     (clk),
        .enable  (corr_valid),
        .scan_en (scan_en),
        .gclk    (lane_clock)
    );

    // A tie keeps the lower bin, which arrived first.
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            if (corr_bin == 3'd0 || corr_metric[24*l +: 24] > lane_best[l]) begin
                final_best[l] = corr_metric[24*l +: 24];
                final_bin[l]  = corr_bin;
            end else begin
                final_best[l] = lane_best[l];
                final_bin[l]  = lane_bin[l];
            end
        end
    end

    always_ff @(posedge lane_clock) begin
        for (int l = 0; l < LANES; l++) begin
            lane_best[l] <= final_best[l];
            lane_bin[l]  <= final_bin[l];
        end
    end

    // =======================================================================
    // Offset store
    // =======================================================================

    // Offset o always comes from lane o % LANES in group o / LANES, so each
    // entry has one fixed source and each group its own clock gate.
    logic [23:0]  stored_metric [OFFSETS];
    logic [2:0]   stored_bin    [OFFSETS];
    logic         group_write   [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic group_clock;

        assign group_write[g] = corr_valid && corr_bin == 3'd7 && corr_base == 7'(g * LANES);

        lahr_clock_gate u_group_gate (
            .clk     (clk),
            .enable  (group_write[g]),
            .scan_en (scan_en),
            .gclk    (group_clock)
        );

        for (genvar l = 0; l < LANES; l++) begin : g_entry
            if (g * LANES + l < OFFSETS) begin : g_used
                logic [23:0] entry_metric;
                logic [2:0]  entry_bin;

                always_ff @(posedge group_clock) begin
                    entry_metric <= final_best[l];
                    entry_bin    <= final_bin[l];
                end

                assign stored_metric[g * LANES + l] = entry_metric;
                assign stored_bin[g * LANES + l]    = entry_bin;
            end
        end
    end

    // =======================================================================
    // Search mean
    // =======================================================================

    logic [27:0]  group_sum;
    logic [27:0]  group_sum_q;
    logic         group_sum_valid;
    logic [33:0]  total;
    logic [23:0]  mean;

    always_comb begin
        group_sum = '0;
        for (int l = 0; l < LANES; l++) begin
            group_sum = group_sum + 28'(corr_metric[24*l +: 24]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_sum_q     <= '0;
            group_sum_valid <= 1'b0;
        end else begin
            group_sum_q     <= corr_valid ? group_sum : '0;
            group_sum_valid <= corr_valid;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total <= '0;
        end else if (search_start) begin
            total <= '0;
        end else if (group_sum_valid) begin
            total <= total + 34'(group_sum_q);
        end
    end

    // Mean of 768 metrics as total * 85 / 2^16
    logic [23:0]  scaled_total;

    assign scaled_total = 24'(((41'(total) << 6) + (41'(total) << 4) + (41'(total) << 2) + 41'(total)) >> 16);

    // =======================================================================
    // Running floor per carrier
    // =======================================================================

    logic [23:0]  floor_value [8];
    logic [7:0]   floor_valid;
    logic [23:0]  floor_used;
    logic [31:0]  limit;
    logic         floor_update;
    logic signed [25:0] floor_step;

    assign floor_step = (26'(signed'({2'b00, mean})) - 26'(signed'({2'b00, floor_value[carrier]}))) >>> 2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 8; c++) begin
                floor_value[c] <= '0;
            end
            floor_valid <= '0;
        end else if (floor_update) begin
            if (floor_valid[carrier]) begin
                floor_value[carrier] <= 24'(26'(signed'({2'b00, floor_value[carrier]})) + floor_step);
            end else begin
                floor_value[carrier] <= mean;
            end
            floor_valid[carrier] <= 1'b1;
        end
    end

    // =======================================================================
    // Selection
    // =======================================================================

    // Candidates are taken in falling order of metric, lower offset first on
    // a tie. An offset is the largest within RADIUS exactly when no offset
    // taken before it lies within RADIUS, so the taken mask does the test.
    logic [OFFSETS-1:0] taken;
    logic [5:0]         count;

    logic               branch_valid  [BRANCHES];
    logic [6:0]         branch_offset [BRANCHES];
    logic [23:0]        branch_metric [BRANCHES];

    logic               leaf_valid_q  [BRANCHES];
    logic [6:0]         leaf_offset_q [BRANCHES];
    logic [23:0]        leaf_metric_q [BRANCHES];

    always_comb begin
        for (int b = 0; b < BRANCHES; b++) begin
            branch_valid[b]  = 1'b0;
            branch_offset[b] = '0;
            branch_metric[b] = '0;
            for (int i = 0; i < LEAVES; i++) begin
                if (!taken[b * LEAVES + i]
                        && (!branch_valid[b] || stored_metric[b * LEAVES + i] > branch_metric[b])) begin
                    branch_valid[b]  = 1'b1;
                    branch_offset[b] = 7'(b * LEAVES + i);
                    branch_metric[b] = stored_metric[b * LEAVES + i];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < BRANCHES; b++) begin
            leaf_valid_q[b]  <= branch_valid[b];
            leaf_offset_q[b] <= branch_offset[b];
            leaf_metric_q[b] <= branch_metric[b];
        end
    end

    logic               best_valid;
    logic [6:0]         best_offset;
    logic [23:0]        best_metric;
    logic               pick_valid;
    logic [6:0]         pick_offset;
    logic [23:0]        pick_metric;
    logic [2:0]         pick_bin;

    always_comb begin
        best_valid  = 1'b0;
        best_offset = '0;
        best_metric = '0;
        for (int b = 0; b < BRANCHES; b++) begin
            if (leaf_valid_q[b] && (!best_valid || leaf_metric_q[b] > best_metric)) begin
                best_valid  = 1'b1;
                best_offset = leaf_offset_q[b];
                best_metric = leaf_metric_q[b];
            end
        end
    end

    always_ff @(posedge clk) begin
        pick_valid  <= best_valid;
        pick_offset <= best_offset;
        pick_metric <= best_metric;
        pick_bin    <= stored_bin[best_offset];
    end

    // Neighbour and cancelled-burst tests
    logic               near_taken;
    logic               near_cancelled;
    logic               above_limit;
    logic               listed;

    always_comb begin
        near_taken = 1'b0;
        for (int p = 0; p < OFFSETS; p++) begin
            if (taken[p]) begin
                if (8'(p) >= 8'(pick_offset)) begin
                    near_taken = near_taken | (8'(p) - 8'(pick_offset) <= 8'(radius));
                end else begin
                    near_taken = near_taken | (8'(pick_offset) - 8'(p) <= 8'(radius));
                end
            end
        end
    end

    always_comb begin
        near_cancelled = 1'b0;
        for (int i = 0; i < 4; i++) begin
            logic [6:0] other;
            logic [2:0] bin_distance;
            logic       close;
            other        = cut_offset[7*i +: 7];
            bin_distance = pick_bin - cut_bin[3*i +: 3];
            if (other >= pick_offset) begin
                close = other - pick_offset <= radius;
            end else begin
                close = pick_offset - other <= radius;
            end
            if (cut_valid[i] && close && (bin_distance == 3'd0 || bin_distance == 3'd1 || bin_distance == 3'd7)) begin
                near_cancelled = 1'b1;
            end
        end
    end

    assign above_limit = {4'd0, pick_metric, 4'd0} > limit;
    assign listed      = pick_valid && above_limit && !near_taken && !near_cancelled;

    // =======================================================================
    // Control
    // =======================================================================

    logic         list_write;
    logic [7:0]   write_address;
    logic [31:0]  write_data;

    assign list_write    = state == DECIDE && listed;
    assign write_address = {carrier, count[4:0]};
    assign write_data    = {pick_metric[23:2], pick_offset, pick_bin};
    assign floor_update  = state == FINISH && (count == 6'd0 || last_allowed);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            taken        <= '0;
            count        <= '0;
            mean         <= '0;
            floor_used   <= '0;
            limit        <= '0;
            search_done  <= 1'b0;
            search_count <= '0;
            search_floor <= '0;
        end else begin
            search_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (search_start) begin
                        state <= COLLECT;
                    end
                end
                COLLECT: begin
                    taken <= '0;
                    count <= '0;
                    if (corr_valid && corr_last) begin
                        state <= MEAN;
                    end
                end
                MEAN: begin
                    mean  <= scaled_total;
                    state <= LIMIT;
                end
                LIMIT: begin
                    floor_used <= floor_valid[carrier] ? floor_value[carrier] : mean;
                    limit      <= 32'(floor_valid[carrier] ? floor_value[carrier] : mean) * 32'(threshold);
                    state      <= PICK;
                end
                PICK: begin
                    state <= MERGE;
                end
                MERGE: begin
                    state <= DECIDE;
                end
                DECIDE: begin
                    if (!pick_valid || !above_limit) begin
                        state <= FINISH;
                    end else begin
                        taken[pick_offset] <= 1'b1;
                        if (listed) begin
                            count <= count + 6'd1;
                        end
                        if (listed && count == 6'd31) begin
                            state <= FINISH;
                        end else begin
                            state <= PICK;
                        end
                    end
                end
                FINISH: begin
                    search_done  <= 1'b1;
                    search_count <= count;
                    search_floor <= floor_used;
                    state        <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // =======================================================================
    // List banks
    // =======================================================================

    // An estimator read waits for any cycle without a list write.
    logic         read_pending;
    logic         read_bank;
    logic [7:0]   read_address;
    logic         read_issue;
    logic [1:0]   read_capture;
    logic [31:0]  bank_data [2];
    logic [31:0]  bank_read [2];
    logic [1:0]   bank_captured;

    assign read_issue = read_pending && !list_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_bank    <= 1'b0;
            read_address <= '0;
        end else if (list_request) begin
            read_pending <= 1'b1;
            read_bank    <= list_bank;
            read_address <= list_address;
        end else if (read_issue) begin
            read_pending <= 1'b0;
        end
    end

    for (genvar n = 0; n < 2; n++) begin : g_bank
        logic write_here;
        logic read_here;

        assign write_here = list_write && bank == 1'(n);
        assign read_here  = read_issue && read_bank == 1'(n);

        lahr_sram_256x32 u_list_bank (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (write_here || read_here),
            .write      (write_here),
            .address    (write_here ? write_address : read_address),
            .write_data (write_data),
            .read_data  (bank_read[n])
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_capture[n] <= 1'b0;
            end else begin
                read_capture[n] <= read_here;
            end
        end

        always_ff @(posedge clk) begin
            if (read_capture[n]) begin
                bank_data[n] <= bank_read[n];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_captured <= '0;
            list_valid    <= 1'b0;
            list_data     <= '0;
        end else begin
            bank_captured <= read_capture;
            list_valid    <= |bank_captured;
            if (|bank_captured) begin
                list_data <= bank_captured[1] ? bank_data[1] : bank_data[0];
            end
        end
    end

endmodule
