// ===========================================================================
// lahr_corr_window.sv   Correlator sample window and segment sums
// ===========================================================================

module lahr_corr_window #(
    parameter int LANES = 10
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    input  logic          search_start,
    input  logic [2:0]    search_carrier,
    input  logic          search_half,

    output logic          rd_request,
    output logic [2:0]    rd_carrier,
    output logic          rd_half,
    output logic [7:0]    rd_address,
    input  logic          rd_valid,
    input  logic [63:0]   rd_data,

    output logic          window_enable,
    output logic          sums_valid,
    output logic [2:0]    sums_phase,
    output logic          sums_last,
    output logic [447:0]  sums_data,

    output logic          corr_valid,
    output logic [6:0]    corr_base,
    output logic [2:0]    corr_bin,
    output logic          corr_last
);

    // =======================================================================
    // Sizes
    // =======================================================================

    localparam int OFFSETS     = 96;
    localparam int PAIRS       = LANES / 2;
    localparam int GROUPS      = (OFFSETS + LANES - 1) / LANES;
    localparam int SPAN        = 29;
    localparam int PRELOAD     = SPAN - 1;
    localparam int TOTAL_WORDS = PRELOAD + PAIRS * GROUPS;
    localparam int FIRST_WORD  = 88;
    localparam int SUM_WIDTH   = 14;
    localparam int SET_WIDTH   = 16 * SUM_WIDTH;
    localparam int OPERAND_WIDTH = 8 * 22;
    localparam int LANE_DELAY  = PAIRS + 1;
    localparam int LANE_HOLD   = 12;

    // =======================================================================
    // Read requests
    // =======================================================================

    // After the preload every group issues its PAIRS words at the start of
    // an 8-cycle slot. The port latency is fixed, so the words arrive with
    // the same spacing and each group's sums reach the lanes 8 cycles apart.
    logic       issuing;
    logic [7:0] issue_count;
    logic [3:0] slot;
    logic       issue_now;

    assign issue_now = issuing && (issue_count < 8'(PRELOAD) || slot < 4'(PAIRS));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing     <= 1'b0;
            issue_count <= '0;
            slot        <= '0;
            rd_request  <= 1'b0;
            rd_carrier  <= '0;
            rd_half     <= 1'b0;
            rd_address  <= '0;
        end else begin
            rd_request <= issue_now;

            if (!issuing && search_start) begin
                issuing     <= 1'b1;
                issue_count <= '0;
                slot        <= '0;
                rd_carrier  <= search_carrier;
                rd_half     <= search_half;
            end

            if (issue_now) begin
                rd_address  <= 8'(FIRST_WORD) + issue_count;
                issue_count <= issue_count + 8'd1;
                if (issue_count == 8'(TOTAL_WORDS - 1)) begin
                    issuing <= 1'b0;
                end
            end

            if (issuing && issue_count >= 8'(PRELOAD)) begin
                slot <= (slot == 4'd7) ? 4'd0 : slot + 4'd1;
            end
        end
    end

    // Checks start at the first reset, because the state before it is
    // random and the internal reset can be high for the first edges.
    bit checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (checks_armed && rst_n) begin
            assert (!(search_start && issuing)) else $error("search_start while the correlator is reading");
        end
    end

    // =======================================================================
    // Arrivals
    // =======================================================================

    // Every arrival after the preload completes the window of one pair of
    // offsets, 2k and 2k + 1 for the k-th pair of the search.
    logic [7:0] arrival_count;
    logic [3:0] pair_slot;
    logic [4:0] pair_group;
    logic       pair_ready;
    logic       pair_first;
    logic       pair_first_group;
    logic       pair_last_group;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_count    <= '0;
            pair_slot        <= '0;
            pair_group       <= '0;
            pair_ready       <= 1'b0;
            pair_first       <= 1'b0;
            pair_first_group <= 1'b0;
            pair_last_group  <= 1'b0;
        end else begin
            pair_ready <= rd_valid && arrival_count >= 8'(PRELOAD);

            if (rd_valid) begin
                arrival_count <= (arrival_count == 8'(TOTAL_WORDS - 1)) ? 8'd0 : arrival_count + 8'd1;
            end

            if (rd_valid && arrival_count >= 8'(PRELOAD)) begin
                pair_first       <= pair_slot == 4'd0;
                pair_first_group <= pair_group == 5'd0;
                pair_last_group  <= pair_group == 5'(GROUPS - 1);
                if (pair_slot == 4'(PAIRS - 1)) begin
                    pair_slot  <= '0;
                    pair_group <= (pair_group == 5'(GROUPS - 1)) ? 5'd0 : pair_group + 5'd1;
                end else begin
                    pair_slot <= pair_slot + 4'd1;
                end
            end
        end
    end

    // =======================================================================
    // Sample window
    // =======================================================================

    logic window_clock;

    lahr_clock_gate u_window_gate (
        .clk     (clk),
        .enable  (rd_valid),
        .scan_en (scan_en),
        .gclk    (window_clock)
    );

    // Word 0 is the oldest. Word j holds samples 2j (bits 15:0) and 2j + 1
    // (bits 31:16) counted from the first training sample of the even offset.
    logic [SPAN*32-1:0] window_branch0;
    logic [SPAN*32-1:0] window_branch1;

    always_ff @(posedge window_clock) begin
        window_branch0 <= {rd_data[31:0], window_branch0[SPAN*32-1:32]};
        window_branch1 <= {rd_data[63:32], window_branch1[SPAN*32-1:32]};
    end

    // =======================================================================
    // Segment sums
    // =======================================================================

    // Sum of 256 a + 181 d rounded to 1/32, that is 8 a + 8 d / sqrt(2) to
    // 1.1e-4. The segment sums leave at eight times their scale.
    function automatic logic [SUM_WIDTH-1:0] diagonal(input logic signed [10:0] axis,
                                                      input logic signed [10:0] across);
        logic signed [20:0] total;
        total    = (21'(axis) <<< 8) + 21'(across) * 21'sd181 + 21'sd16;
        diagonal = SUM_WIDTH'(total >>> 5);
    endfunction

    // Operands of the sums S0, S1, S1 w and S2 of one offset and branch,
    // eight pairs of an axis term and a term across it. Training symbols on
    // the axes are removed by sign changes and swaps, and the diagonal ones
    // by one rotation of their sum. Pair k is in bits 22k + 21 : 22k, the
    // axis term above.
    function automatic logic [OPERAND_WIDTH-1:0] segment_operands(input logic [15*16-1:0] taps);
        logic signed [10:0] i [15];
        logic signed [10:0] q [15];
        logic signed [10:0] e0_i, e0_q, f_i, f_q, a_i, a_q;
        logic signed [10:0] d_i, d_q, e2_i, e2_q, p_i, p_q;

        for (int m = 0; m < 15; m++) begin
            i[m] = 11'(signed'(taps[16 * m +: 8]));
            q[m] = 11'(signed'(taps[16 * m + 8 +: 8]));
        end

        // Segment 0, phases 0 3 0 3 4
        e0_i = i[0] + i[2] - i[4];
        e0_q = q[0] + q[2] - q[4];
        f_i  = i[1] + i[3];
        f_q  = q[1] + q[3];

        // Segment 1, phases 5 2 1 0 3
        a_i  = i[8] + q[6];
        a_q  = q[8] - i[6];
        d_i  = i[7] - i[5] + q[9];
        d_q  = q[7] - q[5] - i[9];

        // Segment 2, phases 0 3 4 5 2
        e2_i = i[10] - i[12] + q[14];
        e2_q = q[10] - q[12] - i[14];
        p_i  = i[11] + q[13];
        p_q  = q[11] - i[13];

        segment_operands = {
            e2_q,       11'(-p_i - p_q),
            e2_i,       11'(p_q - p_i),
            d_q,        11'(a_i + a_q),
            d_i,        11'(a_i - a_q),
            a_q,        11'(d_q - d_i),
            a_i,        11'(d_i + d_q),
            e0_q,       11'(-f_i - f_q),
            e0_i,       11'(f_q - f_i)
        };
    endfunction

    // The four sums of one offset and branch from their operands
    function automatic logic [SET_WIDTH/2-1:0] segment_set(input logic [OPERAND_WIDTH-1:0] operands);
        for (int k = 0; k < 8; k++) begin
            segment_set[k * SUM_WIDTH +: SUM_WIDTH] = diagonal(signed'(operands[22 * k + 11 +: 11]),
                                                               signed'(operands[22 * k +: 11]));
        end
    endfunction

    // Taps of offset 2k + parity sit in word 2m, one half-word per parity
    logic [15*16-1:0] taps [2][2];

    always_comb begin
        for (int parity = 0; parity < 2; parity++) begin
            for (int m = 0; m < 15; m++) begin
                taps[parity][0][16 * m +: 16] = window_branch0[64 * m + 16 * parity +: 16];
                taps[parity][1][16 * m +: 16] = window_branch1[64 * m + 16 * parity +: 16];
            end
        end
    end

    // The sums take two cycles: the operands are registered on the edge
    // after the window shifts, and the sums one edge later.
    logic                       operands_clock;
    logic [4*OPERAND_WIDTH-1:0] sums_operands;

    lahr_clock_gate u_operands_gate (
        .clk     (clk),
        .enable  (pair_ready),
        .scan_en (scan_en),
        .gclk    (operands_clock)
    );

    always_ff @(posedge operands_clock) begin
        for (int parity = 0; parity < 2; parity++) begin
            for (int branch = 0; branch < 2; branch++) begin
                sums_operands[(2 * parity + branch) * OPERAND_WIDTH +: OPERAND_WIDTH] <= segment_operands(taps[parity][branch]);
            end
        end
    end

    // Controls of the pair whose operands are registered
    logic operands_ready;
    logic operands_first;
    logic operands_first_group;
    logic operands_last_group;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operands_ready       <= 1'b0;
            operands_first       <= 1'b0;
            operands_first_group <= 1'b0;
            operands_last_group  <= 1'b0;
        end else begin
            operands_ready       <= pair_ready;
            operands_first       <= pair_first;
            operands_first_group <= pair_first_group;
            operands_last_group  <= pair_last_group;
        end
    end

    logic sums_clock;

    lahr_clock_gate u_sums_gate (
        .clk     (clk),
        .enable  (operands_ready),
        .scan_en (scan_en),
        .gclk    (sums_clock)
    );

    always_ff @(posedge sums_clock) begin
        for (int set = 0; set < 4; set++) begin
            sums_data[set * SET_WIDTH / 2 +: SET_WIDTH / 2] <= segment_set(sums_operands[set * OPERAND_WIDTH +: OPERAND_WIDTH]);
        end
    end

    // =======================================================================
    // Lane controls
    // =======================================================================

    // The phase equals the pair's slot while sums are valid and runs on for
    // the lanes' bins, each group restarting it 8 cycles after the last.
    logic [3:0] hold_count;
    logic       sums_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sums_valid    <= 1'b0;
            sums_phase    <= '0;
            sums_first    <= 1'b0;
            sums_last     <= 1'b0;
            hold_count    <= '0;
            window_enable <= 1'b0;
        end else begin
            sums_valid    <= operands_ready;
            sums_phase    <= (operands_ready && operands_first) ? 3'd0 : sums_phase + 3'd1;
            sums_first    <= operands_first_group;
            sums_last     <= operands_last_group;
            hold_count    <= operands_ready ? 4'(LANE_HOLD) : hold_count - 4'(hold_count != 4'd0);
            window_enable <= operands_ready || hold_count != 4'd0;
        end
    end

    always @(posedge clk) begin
        if (checks_armed && rst_n && operands_ready && operands_first && !operands_first_group) begin
            assert (sums_phase == 3'd7) else $error("correlator group sums not 8 cycles apart");
        end
    end

    // =======================================================================
    // Metric alignment
    // =======================================================================

    // A group's first pair is on the bus at cycle t, and every lane's metric
    // of bin 0 leaves at edge t + PAIRS + 2.
    logic [LANE_DELAY-1:0] start_pipe;
    logic [LANE_DELAY-1:0] first_pipe;
    logic [LANE_DELAY-1:0] last_pipe;
    logic                  group_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_pipe <= '0;
            first_pipe <= '0;
            last_pipe  <= '0;
            group_last <= 1'b0;
            corr_valid <= 1'b0;
            corr_base  <= '0;
            corr_bin   <= '0;
            corr_last  <= 1'b0;
        end else begin
            start_pipe <= {start_pipe[LANE_DELAY-2:0], sums_valid && sums_phase == 3'd0};
            first_pipe <= {first_pipe[LANE_DELAY-2:0], sums_first};
            last_pipe  <= {last_pipe[LANE_DELAY-2:0], sums_last};

            if (start_pipe[LANE_DELAY-1]) begin
                corr_valid <= 1'b1;
                corr_bin   <= '0;
                corr_base  <= first_pipe[LANE_DELAY-1] ? 7'd0 : corr_base + 7'(LANES);
                group_last <= last_pipe[LANE_DELAY-1];
                corr_last  <= 1'b0;
            end else if (corr_valid) begin
                corr_bin   <= corr_bin + 3'd1;
                corr_valid <= corr_bin != 3'd7;
                corr_last  <= group_last && corr_bin == 3'd6;
            end
        end
    end

endmodule
