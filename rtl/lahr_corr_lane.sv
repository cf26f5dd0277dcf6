// ===========================================================================
// lahr_corr_lane.sv   Training correlation of one offset
// ===========================================================================

module lahr_corr_lane #(
    parameter int LANE  = 0,
    parameter int LANES = 10
) (
    input  logic          clk,
    input  logic          scan_en,
    input  logic          window_enable,
    input  logic          sums_valid,
    input  logic [2:0]    sums_phase,
    // Every lane sees both offsets of the pair and keeps its own, and only
    // lanes that can fall beyond offset 95 use the group end.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic          sums_last,
    input  logic [447:0]  sums_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [23:0]   metric
);

    // =======================================================================
    // Sizes
    // =======================================================================

    localparam int OFFSETS   = 96;
    localparam int PAIRS     = LANES / 2;
    localparam int GROUPS    = (OFFSETS + LANES - 1) / LANES;
    localparam int SLOT      = LANE / 2;
    localparam int PARITY    = LANE % 2;
    localparam int DESKEW    = PAIRS - 1 - SLOT;
    localparam int SUM_WIDTH = 14;
    localparam int SET_WIDTH = 8 * SUM_WIDTH;
    localparam bit DROPS     = (GROUPS - 1) * LANES + LANE >= OFFSETS;

    // =======================================================================
    // Clock gates
    // =======================================================================

    logic capture;
    logic capture_clock;
    logic lane_clock;

    assign capture = sums_valid && sums_phase == 3'(SLOT);

    lahr_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (capture),
        .scan_en (scan_en),
        .gclk    (capture_clock)
    );

    lahr_clock_gate u_lane_gate (
        .clk     (clk),
        .enable  (window_enable),
        .scan_en (scan_en),
        .gclk    (lane_clock)
    );

    // =======================================================================
    // Segment sums of this offset
    // =======================================================================

    // Per branch: S0, S1, S1 w and S2, each as x then y, at eight times scale
    logic [2*SET_WIDTH-1:0] sums;

    always_ff @(posedge capture_clock) begin
        sums <= sums_data[PARITY * 2 * SET_WIDTH +: 2 * SET_WIDTH];
    end

    // =======================================================================
    // Bin combination
    // =======================================================================

    // Component of a term turned by j^turn, as a one's complement and its
    // carry, so that the negation folds into the three-input sum.
    function automatic logic [SUM_WIDTH:0] turn_x(input logic [SUM_WIDTH-1:0] x,
                                                  input logic [SUM_WIDTH-1:0] y,
                                                  input logic [1:0]           turn);
        logic [SUM_WIDTH-1:0] source;
        logic                 negate;
        source = turn[0] ? y : x;
        negate = turn[0] ^ turn[1];
        turn_x = {negate, source ^ {SUM_WIDTH{negate}}};
    endfunction

    function automatic logic [SUM_WIDTH:0] turn_y(input logic [SUM_WIDTH-1:0] x,
                                                  input logic [SUM_WIDTH-1:0] y,
                                                  input logic [1:0]           turn);
        logic [SUM_WIDTH-1:0] source;
        logic                 negate;
        source = turn[0] ? x : y;
        negate = turn[1];
        turn_y = {negate, source ^ {SUM_WIDTH{negate}}};
    endfunction

    function automatic logic signed [15:0] add_three(input logic [SUM_WIDTH-1:0] first,
                                                     input logic [SUM_WIDTH:0]   second,
                                                     input logic [SUM_WIDTH:0]   third);
        add_three = 16'(signed'(first))
                  + 16'(signed'(second[SUM_WIDTH-1:0])) + 16'(second[SUM_WIDTH])
                  + 16'(signed'(third[SUM_WIDTH-1:0])) + 16'(third[SUM_WIDTH]);
    endfunction

    // Bin k: Z = S0 + S1 w^k + S2 j^k, with S1 w^k taken from S1 on even
    // bins and from S1 w on odd ones.
    logic [2:0]         bin;
    logic signed [15:0] next_z_x [2];
    logic signed [15:0] next_z_y [2];

    assign bin = sums_phase - 3'(SLOT + 1);

    always_comb begin
        logic [SUM_WIDTH-1:0] s0_x, s0_y, s1_x, s1_y, s2_x, s2_y;
        logic [SUM_WIDTH:0]   middle_x, middle_y, last_x, last_y;

        for (int branch = 0; branch < 2; branch++) begin
            s0_x = sums[(8 * branch + 0) * SUM_WIDTH +: SUM_WIDTH];
            s0_y = sums[(8 * branch + 1) * SUM_WIDTH +: SUM_WIDTH];
            s1_x = sums[(8 * branch + 2 + 2 * bin[0]) * SUM_WIDTH +: SUM_WIDTH];
            s1_y = sums[(8 * branch + 3 + 2 * bin[0]) * SUM_WIDTH +: SUM_WIDTH];
            s2_x = sums[(8 * branch + 6) * SUM_WIDTH +: SUM_WIDTH];
            s2_y = sums[(8 * branch + 7) * SUM_WIDTH +: SUM_WIDTH];

            middle_x = turn_x(s1_x, s1_y, bin[2:1]);
            middle_y = turn_y(s1_x, s1_y, bin[2:1]);
            last_x   = turn_x(s2_x, s2_y, bin[1:0]);
            last_y   = turn_y(s2_x, s2_y, bin[1:0]);

            next_z_x[branch] = add_three(s0_x, middle_x, last_x);
            next_z_y[branch] = add_three(s0_y, middle_y, last_y);
        end
    end

    // =======================================================================
    // Pipeline
    // =======================================================================

    logic signed [15:0] z_x [2];
    logic signed [15:0] z_y [2];
    // The six low bits are rounded off.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [29:0]        power_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [23:0]        aligned [DESKEW + 1];

    // |Z| stays below 8 x 15 x 128 sqrt(2), so the rounded sum of both
    // branches never reaches the 24-bit limit.
    assign power_sum = 30'(z_x[0] * z_x[0]) + 30'(z_y[0] * z_y[0])
                     + 30'(z_x[1] * z_x[1]) + 30'(z_y[1] * z_y[1]) + 30'd32;

    always_ff @(posedge lane_clock) begin
        z_x <= next_z_x;
        z_y <= next_z_y;
    end

    // Offsets of 96 and above occur only in the last group of some lanes
    if (DROPS) begin : g_drop
        logic drop;
        logic drop_z;

        always_ff @(posedge capture_clock) begin
            drop <= sums_last;
        end

        always_ff @(posedge lane_clock) begin
            drop_z     <= drop;
            aligned[0] <= drop_z ? 24'd0 : power_sum[29:6];
        end
    end else begin : g_keep
        always_ff @(posedge lane_clock) begin
            aligned[0] <= power_sum[29:6];
        end
    end

    // Lanes take their sums up to PAIRS - 1 cycles apart, and the early ones
    // wait here so that every metric of a bin leaves in the same cycle.
    always_ff @(posedge lane_clock) begin
        for (int stage = 1; stage <= DESKEW; stage++) begin
            aligned[stage] <= aligned[stage - 1];
        end
    end

    assign metric = aligned[DESKEW];

endmodule
