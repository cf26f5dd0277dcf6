// ===========================================================================
// lahr_peak_select.sv   Peak selection and candidate lists
// ===========================================================================

module lahr_peak_select #(
    parameter int LANES = 10
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic                 search_start,
    input  logic [2:0]           search_carrier,
    input  logic                 search_bank,
    input  logic                 search_last_allowed,
    input  logic [7:0]           search_threshold,
    input  logic [6:0]           search_radius,
    input  logic [3:0]           cancel_valid,
    input  logic [27:0]          cancel_offset,
    input  logic [11:0]          cancel_bin,

    input  logic                 corr_valid,
    input  logic [6:0]           corr_base,
    input  logic [2:0]           corr_bin,
    input  logic                 corr_last,
    input  logic [LANES*24-1:0]  corr_metric,

    output logic                 search_done,
    output logic [5:0]           search_count,
    output logic [23:0]          search_floor,

    input  logic                 list_request,
    input  logic                 list_bank,
    input  logic [7:0]           list_address,
    output logic                 list_valid,
    output logic [31:0]          list_data
);

    localparam int OFFSETS = 96;
    localparam int GROUPS  = (OFFSETS + LANES - 1) / LANES;
    localparam int PAIRS   = LANES / 2;
    localparam int QUADS   = (LANES + 3) / 4;
    localparam int ENTRIES = 32;
    localparam int PAIR_BITS = LANES > 8 ? 3 : 2;
    localparam int LANE_BITS = PAIR_BITS + 1;

    localparam logic [PAIR_BITS-1:0] LAST_PAIR = PAIR_BITS'(PAIRS - 1);
    localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

    localparam logic [2:0] IDLE    = 3'd0;
    localparam logic [2:0] COLLECT = 3'd1;
    localparam logic [2:0] SCAN    = 3'd2;
    localparam logic [2:0] DRAIN   = 3'd3;
    localparam logic [2:0] WRITE   = 3'd4;

    logic [2:0] state;
    logic       scan_active;
    logic       finish;

    assign scan_active = state == SCAN;

    // =======================================================================
    // Search command
    // =======================================================================

    logic        command_clock;
    logic [2:0]  carrier;
    logic        bank;
    logic        last_allowed;
    logic [7:0]  threshold;
    logic [6:0]  radius;
    logic [3:0]  cancelled_valid;
    logic [27:0] cancelled_offset;
    logic [11:0] cancelled_bin;
    logic        radius_zero;

    lahr_clock_gate u_command_gate (
        .clk     (clk),
        .enable  (search_start),
        .scan_en (scan_en),
        .gclk    (command_clock)
    );

    always_ff @(posedge command_clock) begin
        carrier          <= search_carrier;
        bank             <= search_bank;
        last_allowed     <= search_last_allowed;
        threshold        <= search_threshold;
        radius           <= search_radius;
        cancelled_valid  <= cancel_valid;
        cancelled_offset <= cancel_offset;
        cancelled_bin    <= cancel_bin;
    end

    assign radius_zero = radius == 7'd0;

    // =======================================================================
    // Best bin per offset
    // =======================================================================

    logic        group_start;
    logic [23:0] lane_metric [LANES];
    logic [23:0] head_metric [LANES];
    logic [2:0]  head_bin    [LANES];

    assign group_start = corr_valid && corr_bin == 3'd0;

    for (genvar l = 0; l < LANES; l++) begin : g_head
        logic        load;
        logic        head_clock;
        logic [23:0] metric;
        logic [2:0]  best_bin;

        assign lane_metric[l] = corr_metric[24*l +: 24];
        assign load           = corr_valid && (corr_bin == 3'd0 || lane_metric[l] > metric);

        lahr_clock_gate u_gate (
            .clk     (clk),
            .enable  (load),
            .scan_en (scan_en),
            .gclk    (head_clock)
        );

        always_ff @(posedge head_clock) begin
            metric   <= lane_metric[l];
            best_bin <= corr_bin;
        end

        assign head_metric[l] = metric;
        assign head_bin[l]    = best_bin;
    end

    // =======================================================================
    // Offset store
    // =======================================================================

    // Lane l of every stage holds offset l of one group.  All stages shift
    // together, at each group's first bin and once more after the last, so
    // that stage GROUPS then holds group 0.  The scan reads stage GROUPS only.

    logic        flush;
    logic        scan_shift;
    logic        store_shift;
    logic        store_clock;
    logic [6:0]  head_base;
    logic [6:0]  stage_base;
    logic [23:0] stage_metric [1:GROUPS][LANES];
    logic [2:0]  stage_bin    [1:GROUPS][LANES];

    assign store_shift = group_start || flush || scan_shift;

    lahr_clock_gate u_store_gate (
        .clk     (clk),
        .enable  (store_shift),
        .scan_en (scan_en),
        .gclk    (store_clock)
    );

    always_ff @(posedge store_clock) begin
        stage_base <= head_base;
        for (int l = 0; l < LANES; l++) begin
            stage_metric[1][l] <= head_metric[l];
            stage_bin[1][l]    <= head_bin[l];
            for (int s = 2; s <= GROUPS; s++) begin
                stage_metric[s][l] <= stage_metric[s-1][l];
                stage_bin[s][l]    <= stage_bin[s-1][l];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (group_start) begin
            head_base <= corr_base;
        end
    end

    // Read rows padded to a power of two, so that no lane index can pass
    // the end of a stage
    logic [23:0] first_metric [2**LANE_BITS];
    logic [23:0] last_metric  [2**LANE_BITS];
    logic [2:0]  last_bin     [2**LANE_BITS];

    for (genvar l = 0; l < 2**LANE_BITS; l++) begin : g_row
        if (l < LANES) begin : g_lane
            assign first_metric[l] = stage_metric[1][l];
            assign last_metric[l]  = stage_metric[GROUPS][l];
            assign last_bin[l]     = stage_bin[GROUPS][l];
        end else begin : g_pad
            assign first_metric[l] = '0;
            assign last_metric[l]  = '0;
            assign last_bin[l]     = '0;
        end
    end

    // =======================================================================
    // Forward peak pass
    // =======================================================================

    // Stage 1 is walked two offsets a cycle while it holds a finished group.
    // One pending offset is kept.  A larger offset in_reach RADIUS replaces
    // it, and one that outlasts RADIUS later offsets is marked tentative, so
    // every mark beats its right neighbours.  The scan then checks the left
    // neighbours.  With RADIUS 0 the marks are not used.

    logic        head_valid;
    logic        pass_active;
    logic [PAIR_BITS-1:0] pass_step;
    logic        pass_last;
    logic        pass_finish;
    logic        pass_done;
    logic        pending_valid;
    logic [6:0]  pending_offset;
    logic [23:0] pending_metric;

    logic [6:0]  pair_offset;
    logic [23:0] even_metric;
    logic [23:0] odd_metric;
    logic        pair_step;
    logic [6:0]  distance;
    logic        in_reach;
    logic        at_edge;
    logic        even_wins;
    logic        odd_wins_even;
    logic        odd_wins_pending;
    logic        restart;
    logic        take_even;
    logic        take_odd;
    logic        pending_emit;

    assign pair_offset      = stage_base + 7'({pass_step, 1'b0});
    assign even_metric      = first_metric[{pass_step, 1'b0}];
    assign odd_metric       = first_metric[{pass_step, 1'b1}];
    assign pair_step        = pass_active && pair_offset < 7'(OFFSETS);

    assign distance         = pair_offset - pending_offset;
    assign in_reach           = distance <= radius;
    assign at_edge          = distance == radius;
    assign even_wins        = even_metric > pending_metric;
    assign odd_wins_even    = odd_metric > even_metric;
    assign odd_wins_pending = odd_metric > pending_metric;

    assign restart          = !pending_valid || !in_reach || even_wins;
    assign take_even        = restart && !odd_wins_even;
    assign take_odd         = restart ? odd_wins_even : at_edge || odd_wins_pending;
    assign pending_emit     = pending_valid
                              && ((pair_step && (!in_reach || (at_edge && !even_wins))) || pass_finish);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid    <= 1'b0;
            flush         <= 1'b0;
            pass_active   <= 1'b0;
            pass_step     <= '0;
            pass_last     <= 1'b0;
            pass_finish   <= 1'b0;
            pass_done     <= 1'b0;
            pending_valid <= 1'b0;
        end else begin
            flush       <= corr_valid && corr_last;
            pass_finish <= pass_active && pass_last && pass_step == LAST_PAIR;

            if (search_start || flush) begin
                head_valid <= 1'b0;
            end else if (group_start) begin
                head_valid <= 1'b1;
            end

            if ((group_start || flush) && head_valid) begin
                pass_active <= 1'b1;
                pass_step   <= '0;
                pass_last   <= flush;
            end else if (pass_active) begin
                if (pass_step == LAST_PAIR) begin
                    pass_active <= 1'b0;
                    pass_step   <= '0;
                end else begin
                    pass_step <= pass_step + 1'b1;
                end
            end

            if (search_start) begin
                pass_done <= 1'b0;
            end else if (pass_finish) begin
                pass_done <= 1'b1;
            end

            if (search_start) begin
                pending_valid <= 1'b0;
            end else if (pair_step) begin
                pending_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pair_step && (take_even || take_odd)) begin
            pending_offset <= {pair_offset[6:1], take_odd};
            pending_metric <= take_odd ? odd_metric : even_metric;
        end
    end

    // Marks shift toward bit 0 during the scan, so bit 0 belongs to the
    // offset being read and bit RADIUS to the mark whose left window opens.
    logic [OFFSETS-1:0] tentative;
    logic [127:0]       tentative_wide;
    logic               window_opens;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tentative <= '0;
        end else if (scan_active) begin
            tentative <= {1'b0, tentative[OFFSETS-1:1]};
        end else if (pending_emit) begin
            tentative <= tentative | (OFFSETS'(1) << pending_offset);
        end
    end

    assign tentative_wide = {{(128 - OFFSETS){1'b0}}, tentative};
    assign window_opens   = !radius_zero && tentative_wide[radius];

    // =======================================================================
    // Search mean
    // =======================================================================

    logic [23:0] padded_metric [QUADS*4];
    logic [25:0] quad_sum      [4];
    logic        sum_clock;
    logic        total_clock;
    logic        total_valid;
    logic        total_last;
    logic        accumulate;
    logic [27:0] group_total;
    logic [33:0] metric_sum;
    logic        sum_ready;
    logic [35:0] sum_times_5;
    logic        times_5_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [39:0] sum_times_85;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [23:0] mean;
    logic        mean_ready;

    for (genvar i = 0; i < QUADS * 4; i++) begin : g_pad
        if (i < LANES) begin : g_lane
            assign padded_metric[i] = lane_metric[i];
        end else begin : g_zero
            assign padded_metric[i] = '0;
        end
    end

    for (genvar q = QUADS; q < 4; q++) begin : g_quad_zero
        assign quad_sum[q] = '0;
    end

    lahr_clock_gate u_sum_gate (
        .clk     (clk),
        .enable  (corr_valid),
        .scan_en (scan_en),
        .gclk    (sum_clock)
    );

    lahr_clock_gate u_total_gate (
        .clk     (clk),
        .enable  (total_valid),
        .scan_en (scan_en),
        .gclk    (total_clock)
    );

    for (genvar q = 0; q < QUADS; q++) begin : g_quad
        logic [25:0] sum;

        always_ff @(posedge sum_clock) begin
            sum <= (26'(padded_metric[4*q])     + 26'(padded_metric[4*q + 1]))
                 + (26'(padded_metric[4*q + 2]) + 26'(padded_metric[4*q + 3]));
        end

        assign quad_sum[q] = sum;
    end

    always_ff @(posedge total_clock) begin
        group_total <= (28'(quad_sum[0]) + 28'(quad_sum[1])) + (28'(quad_sum[2]) + 28'(quad_sum[3]));
    end

    assign sum_times_85 = {sum_times_5, 4'd0} + 40'(sum_times_5);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_valid   <= 1'b0;
            total_last    <= 1'b0;
            accumulate    <= 1'b0;
            sum_ready     <= 1'b0;
            times_5_ready <= 1'b0;
            mean_ready    <= 1'b0;
        end else begin
            total_valid   <= corr_valid;
            total_last    <= flush;
            accumulate    <= total_valid;
            sum_ready     <= total_last;
            times_5_ready <= sum_ready;
            mean_ready    <= times_5_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (search_start) begin
            metric_sum <= '0;
        end else if (accumulate) begin
            metric_sum <= metric_sum + 34'(group_total);
        end

        if (sum_ready) begin
            sum_times_5 <= {metric_sum, 2'd0} + 36'(metric_sum);
        end

        if (times_5_ready) begin
            mean <= sum_times_85[39:16];
        end
    end

    // =======================================================================
    // Noise floor and threshold
    // =======================================================================

    logic [7:0]  floor_valid;
    logic [23:0] floor_value [8];
    logic        floor_update;
    logic [23:0] floor_used;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0] floor_difference;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [23:0] floor_next;
    logic [31:0] product;
    logic [7:0]  threshold_bits;
    logic [3:0]  product_steps;
    logic        product_done;
    logic [5:0]  list_count;

    // An invalid floor was used as the mean itself, so the same step loads it
    assign floor_difference = 25'(mean) - 25'(floor_used);
    assign floor_next       = floor_used + {{2{floor_difference[24]}}, floor_difference[23:2]};
    assign floor_update     = finish && (list_count == 6'd0 || last_allowed);

    for (genvar c = 0; c < 8; c++) begin : g_floor
        logic        floor_clock;
        logic [23:0] value;

        lahr_clock_gate u_gate (
            .clk     (clk),
            .enable  (floor_update && carrier == 3'(c)),
            .scan_en (scan_en),
            .gclk    (floor_clock)
        );

        always_ff @(posedge floor_clock) begin
            value <= floor_next;
        end

        assign floor_value[c] = value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            floor_valid   <= '0;
            product_steps <= 4'd0;
            product_done  <= 1'b0;
        end else begin
            if (floor_update) begin
                floor_valid[carrier] <= 1'b1;
            end

            if (search_start) begin
                product_done <= 1'b0;
            end else if (product_steps == 4'd1) begin
                product_done <= 1'b1;
            end

            if (mean_ready) begin
                product_steps <= 4'd8;
            end else if (product_steps != 4'd0) begin
                product_steps <= product_steps - 4'd1;
            end
        end
    end

    // FLOOR * THRESHOLD, one threshold bit a cycle from the top
    always_ff @(posedge clk) begin
        if (mean_ready) begin
            floor_used     <= floor_valid[carrier] ? floor_value[carrier] : mean;
            product        <= '0;
            threshold_bits <= threshold;
        end else if (product_steps != 4'd0) begin
            product        <= {product[30:0], 1'b0} + (threshold_bits[7] ? 32'(floor_used) : 32'd0);
            threshold_bits <= {threshold_bits[6:0], 1'b0};
        end
    end

    // =======================================================================
    // Scan
    // =======================================================================

    logic [6:0]  scan_offset;
    logic [LANE_BITS-1:0] scan_lane;
    logic        check_valid;
    logic [23:0] check_metric;
    logic [2:0]  check_bin;
    logic [6:0]  check_offset;
    logic        check_tentative;
    logic        check_opens;
    logic        window_valid;
    logic [23:0] window_max;
    logic        peak;
    logic        above;
    logic [3:0]  near;
    logic        candidate_valid;
    logic [23:0] candidate_metric;
    logic [6:0]  candidate_offset;
    logic [2:0]  candidate_bin;

    assign scan_shift = scan_active && scan_lane == LAST_LANE;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            scan_offset     <= 7'd0;
            scan_lane       <= '0;
            check_valid     <= 1'b0;
            window_valid    <= 1'b0;
            candidate_valid <= 1'b0;
        end else begin
            check_valid     <= scan_active;
            candidate_valid <= check_valid && peak && above && ~|near;

            case (state)
                IDLE: begin
                    if (search_start) begin
                        state <= COLLECT;
                    end
                end
                COLLECT: begin
                    scan_offset <= 7'd0;
                    scan_lane   <= '0;
                    if (pass_done && product_done) begin
                        state <= SCAN;
                    end
                end
                SCAN: begin
                    scan_offset <= scan_offset + 7'd1;
                    scan_lane   <= scan_shift ? '0 : scan_lane + 1'b1;
                    if (scan_offset == 7'(OFFSETS - 1)) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (!check_valid && !candidate_valid) begin
                        state <= WRITE;
                    end
                end
                WRITE: begin
                    state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase

            if (check_valid) begin
                if (check_tentative) begin
                    window_valid <= 1'b0;
                end else if (check_opens) begin
                    window_valid <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (scan_active) begin
            check_metric    <= last_metric[scan_lane];
            check_bin       <= last_bin[scan_lane];
            check_offset    <= scan_offset;
            check_tentative <= radius_zero || tentative[0];
            check_opens     <= window_opens;
        end

        if (check_valid && (check_opens || (window_valid && check_metric > window_max))) begin
            window_max <= check_metric;
        end

        candidate_metric <= check_metric;
        candidate_offset <= check_offset;
        candidate_bin    <= check_bin;
    end

    // A marked offset must also beat every offset of its left window
    assign peak  = check_tentative && (!window_valid || check_metric > window_max);
    assign above = {4'd0, check_metric, 4'd0} > product;

    for (genvar i = 0; i < 4; i++) begin : g_cancelled
        logic [6:0] offset;
        logic [6:0] gap;
        logic [2:0] bin_gap;

        assign offset  = cancelled_offset[7*i +: 7];
        assign gap     = check_offset >= offset ? check_offset - offset : offset - check_offset;
        assign bin_gap = check_bin - cancelled_bin[3*i +: 3];
        assign near[i] = cancelled_valid[i] && gap <= radius
                         && (bin_gap == 3'd0 || bin_gap == 3'd1 || bin_gap == 3'd7);
    end

    // =======================================================================
    // Head entry
    // =======================================================================

    // Candidates arrive in offset order, so a later one takes the head only
    // with a larger metric and the lower offset wins a tie.

    logic        entry_load;
    logic        entry_clock;
    logic [23:0] entry_metric;
    logic [6:0]  entry_offset;
    logic [2:0]  entry_bin;

    assign entry_load = candidate_valid && (list_count == 6'd0 || candidate_metric > entry_metric);

    lahr_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (entry_load),
        .scan_en (scan_en),
        .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
        entry_metric <= candidate_metric;
        entry_offset <= candidate_offset;
        entry_bin    <= candidate_bin;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_count <= 6'd0;
        end else if (search_start) begin
            list_count <= 6'd0;
        end else if (candidate_valid && list_count != 6'(ENTRIES)) begin
            list_count <= list_count + 6'd1;
        end
    end

    // =======================================================================
    // List banks
    // =======================================================================

    logic        write_wanted;
    logic        write_go;
    logic        read_accept;
    logic        read_pending;
    logic        read_bank;
    logic [7:0]  read_address;
    logic        read_conflict;
    logic        read_go;
    logic [1:0]  bank_enable;
    logic [1:0]  bank_write;
    logic [7:0]  bank_address [2];
    logic [31:0] bank_data;
    logic [31:0] bank_read_data [2];
    logic [1:0]  read_issued;
    logic [1:0]  read_captured;
    logic [31:0] captured_data [2];

    // A request held until list_valid is taken once
    assign read_accept   = list_request && !read_pending && ~|read_issued && ~|read_captured && !list_valid;

    // The write phase is one cycle, so a read that meets it on its bank
    // waits exactly that cycle.
    assign write_wanted  = state == WRITE && list_count != 6'd0;
    assign read_conflict = read_pending && write_wanted && read_bank == bank;
    assign write_go      = write_wanted;
    assign read_go       = read_pending && !read_conflict;
    assign finish        = state == WRITE;

    assign bank_data = {entry_metric[23:2], entry_offset, entry_bin};

    for (genvar n = 0; n < 2; n++) begin : g_bank
        logic        capture_clock;
        logic [31:0] data;

        assign bank_write[n]   = write_go && bank == 1'(n);
        assign bank_enable[n]  = bank_write[n] || (read_go && read_bank == 1'(n));
        assign bank_address[n] = bank_write[n] ? {carrier, 5'd0} : read_address;

        lahr_clock_gate u_capture_gate (
            .clk     (clk),
            .enable  (read_issued[n]),
            .scan_en (scan_en),
            .gclk    (capture_clock)
        );

        always_ff @(posedge capture_clock) begin
            data <= bank_read_data[n];
        end

        assign captured_data[n] = data;
    end

    lahr_sram_256x32 u_list_bank0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (bank_data),
        .read_data  (bank_read_data[0])
    );

    lahr_sram_256x32 u_list_bank1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (bank_data),
        .read_data  (bank_read_data[1])
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending  <= 1'b0;
            read_issued   <= 2'b00;
            read_captured <= 2'b00;
            list_valid    <= 1'b0;
        end else begin
            if (read_accept) begin
                read_pending <= 1'b1;
            end else if (read_go) begin
                read_pending <= 1'b0;
            end

            read_issued[0] <= read_go && !read_bank;
            read_issued[1] <= read_go && read_bank;
            read_captured  <= read_issued;
            list_valid     <= |read_captured;
        end
    end

    always_ff @(posedge clk) begin
        if (read_accept) begin
            read_bank    <= list_bank;
            read_address <= list_address;
        end

        if (|read_captured) begin
            list_data <= read_captured[1] ? captured_data[1] : captured_data[0];
        end
    end

    // =======================================================================
    // Result
    // =======================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_done  <= 1'b0;
            search_count <= 6'd0;
            search_floor <= 24'd0;
        end else begin
            search_done <= finish;
            if (finish) begin
                search_count <= list_count;
                search_floor <= floor_used;
            end
        end
    end

endmodule
