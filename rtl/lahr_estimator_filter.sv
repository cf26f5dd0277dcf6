// ===========================================================================
// lahr_estimator_filter.sv   Pulse matched filter of one branch
// ===========================================================================

module lahr_estimator_filter (
    input  logic               clk,
    input  logic               engine_clk,
    input  logic               rst_n,
    input  logic               word_valid,
    input  logic [63:0]        word,
    input  logic               first_half,
    input  logic               second_half,
    input  logic signed [2:0]  fine_timing,
    input  logic [3:0]         shift,
    output logic               out_valid,
    output logic signed [15:0] out_i,
    output logic signed [15:0] out_q
);

    `include "lahr_pulse_table.svh"

    // =======================================================================
    // Scaling to 7 bits
    // =======================================================================

    // Samples are scaled by 2^-shift with rounding to nearest, which keeps
    // the burst near 20 steps. Truncation would add a DC offset that shows
    // up as a frequency error on weak branches.
    function automatic logic [6:0] scale(input logic [15:0] sample, input logic [3:0] amount);
        logic signed [16:0] doubled;
        logic               above;
        logic               below;
        doubled = $signed({sample, 1'b0}) >>> amount;
        above   = !doubled[16] && (|doubled[15:7] || &doubled[6:0]);
        below   = doubled[16] && (!(&doubled[15:8]) || (!doubled[7] && !(&doubled[6:0])));
        if (above) begin
            scale = 7'h3f;
        end else if (below) begin
            scale = 7'h40;
        end else begin
            scale = 7'((doubled[8:0] + 9'd1) >> 1);
        end
    endfunction

    // =======================================================================
    // Sample window
    // =======================================================================

    // window[n] is the word that arrived n words before the latest, as
    // {odd Q, odd I, even Q, even I} of 7 bits each.
    logic [5:0][27:0] window;
    logic [5:0][27:0] window_next;
    logic             event_first;
    logic             event_second;

    assign window_next = word_valid ? {window[4:0],
                                       scale(word[63:48], shift), scale(word[47:32], shift),
                                       scale(word[31:16], shift), scale(word[15:0], shift)}
                                    : window;

    always_ff @(posedge engine_clk) begin
        window <= window_next;
    end

    // Half-symbol events, one cycle behind the words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_first  <= 1'b0;
            event_second <= 1'b0;
        end else begin
            event_first  <= first_half;
            event_second <= second_half;
        end
    end

    // =======================================================================
    // Taps
    // =======================================================================

    // Taps at 1.0 = 32, rounded from the table.
    function automatic int tap(input logic [6:0] index);
        return (int'(pulse_tap(index)) + 16) >>> 5;
    endfunction

    // Multiplier i serves the taps at m = -(8 - i) in the first half of a
    // symbol and m = +(8 - i) in the second, table indices 4(8 - i) - 2 to
    // 4(8 - i) + 2, and is made just wide enough for them.
    function automatic logic [6:0] tap_index(input int distance, input int timing, input logic first);
        if (distance == 0) begin
            return 7'(timing < 0 ? -timing : timing);
        end else if (first) begin
            return 7'(4 * distance + timing);
        end else begin
            return 7'(4 * distance - timing);
        end
    endfunction

    function automatic int coefficient_bits(input int distance);
        int low;
        int high;
        int value;
        int bits;
        low  = 0;
        high = 0;
        for (int timing = -2; timing <= 2; timing++) begin
            value = tap(tap_index(distance, timing, 1'b1));
            low   = value < low ? value : low;
            high  = value > high ? value : high;
        end
        bits = 1;
        while (-(1 << (bits - 1)) > low || (1 << (bits - 1)) - 1 < high) begin
            bits++;
        end
        return bits;
    endfunction

    // =======================================================================
    // Products and group sums
    // =======================================================================

    logic                  stage1_valid;
    logic                  stage1_first;
    logic [1:0][2:0][15:0] stage1_group;

    // Taps are set with the event, one cycle ahead of their products.
    for (genvar i = 0; i < 9; i++) begin : g_coefficient
        localparam int BITS = coefficient_bits(8 - i);

        logic signed [BITS - 1:0] coefficient;

        always_ff @(posedge engine_clk) begin
            if (i == 8 && !first_half) begin
                coefficient <= '0;
            end else begin
                coefficient <= BITS'(tap(tap_index(8 - i, int'(fine_timing), first_half)));
            end
        end
    end

    // Each multiplier's sample is picked from the window as it is loaded,
    // which keeps the half-symbol select off the multiply path.
    for (genvar part = 0; part < 2; part++) begin : g_part
        for (genvar i = 0; i < 9; i++) begin : g_tap
            logic signed [6:0]  sample;
            logic signed [14:0] product;

            always_ff @(posedge engine_clk) begin
                if (first_half || i == 8) begin
                    sample <= window_next[5 - i / 2][14 * (i % 2) + 7 * part +: 7];
                end else begin
                    sample <= window_next[(i + 1) / 2][14 * (i % 2) + 7 * part +: 7];
                end
            end

            assign product = sample * g_coefficient[i].coefficient;
        end

        // Three products a group
        for (genvar group = 0; group < 3; group++) begin : g_group
            always_ff @(posedge engine_clk) begin
                stage1_group[part][group] <= 16'(g_tap[3 * group].product)
                                           + 16'(g_tap[3 * group + 1].product)
                                           + 16'(g_tap[3 * group + 2].product);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_first <= 1'b0;
        end else begin
            stage1_valid <= event_first | event_second;
            stage1_first <= event_first;
        end
    end

    // =======================================================================
    // Half sums and symbol output
    // =======================================================================

    logic             stage2_valid;
    logic             stage2_first;
    logic [1:0][15:0] stage2_sum;
    logic [1:0][15:0] first_newer;
    logic [1:0][15:0] first_older;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage2_first <= 1'b0;
            out_valid    <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_first <= stage1_first;
            out_valid    <= stage2_valid & ~stage2_first;
        end
    end

    // The first half of symbol k is ready two first halves before its
    // second half, so first-half sums wait in a two-entry queue.
    always_ff @(posedge engine_clk) begin
        for (int part = 0; part < 2; part++) begin
            stage2_sum[part] <= stage1_group[part][0] + stage1_group[part][1] + stage1_group[part][2];

            if (stage2_valid && stage2_first) begin
                first_newer[part] <= stage2_sum[part];
                first_older[part] <= first_newer[part];
            end
        end

        if (stage2_valid && !stage2_first) begin
            out_i <= first_older[0] + stage2_sum[0];
            out_q <= first_older[1] + stage2_sum[1];
        end
    end

endmodule
