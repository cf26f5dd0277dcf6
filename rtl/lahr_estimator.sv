// ===========================================================================
// lahr_estimator.sv   Burst timing, gain, frequency and decisions
// ===========================================================================

module lahr_estimator (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         estimate_start,
    input  logic [2:0]   estimate_carrier,
    input  logic         estimate_half,
    input  logic         estimate_bank,
    input  logic         estimate_cancel,
    input  logic [2:0]   estimate_index,
    input  logic [15:0]  estimate_subslot,
    input  logic [5:0]   estimate_count,
    input  logic [23:0]  estimate_floor,
    output logic         estimate_done,

    output logic         list_request,
    output logic         list_bank,
    output logic [7:0]   list_address,
    input  logic         list_valid,
    input  logic [31:0]  list_data,

    output logic         rd_request,
    output logic [2:0]   rd_carrier,
    output logic         rd_half,
    output logic [7:0]   rd_address,
    input  logic         rd_valid,
    input  logic [127:0] rd_data,

    output logic [2:0]   result_carrier,
    output logic         result_half,
    output logic         result_cancel,
    output logic [2:0]   result_index,
    output logic [15:0]  result_subslot,
    output logic [5:0]   result_count,
    output logic [6:0]   result_offset,
    output logic [2:0]   result_bin,
    output logic [23:0]  result_metric,
    output logic [23:0]  result_floor,
    output logic [9:0]   result_tau,
    output logic [31:0]  result_gain0,
    output logic [31:0]  result_gain1,
    output logic [15:0]  result_freq0,
    output logic [15:0]  result_freq1,
    output logic [205:0] result_dibits
);

    // =======================================================================
    // Constants
    // =======================================================================

    localparam logic [2:0] IDLE        = 3'd0;
    localparam logic [2:0] LIST        = 3'd1;
    localparam logic [2:0] READ_TIMING = 3'd2;
    localparam logic [2:0] TIMING      = 3'd3;
    localparam logic [2:0] READ_BURST  = 3'd4;
    localparam logic [2:0] FINISH      = 3'd5;

    localparam logic [7:0] TIMING_WORDS = 8'd31;
    localparam logic [7:0] BURST_WORDS  = 8'd214;
    localparam logic [6:0] DIBITS       = 7'd102;

    // Phase of the training reference t(q) in units of pi/4.
    function automatic logic [2:0] training_phase(input logic [3:0] q);
        case (q)
            4'd1, 4'd3, 4'd9, 4'd11: training_phase = 3'd3;
            4'd4, 4'd12:             training_phase = 3'd4;
            4'd5, 4'd13:             training_phase = 3'd5;
            4'd6, 4'd14:             training_phase = 3'd2;
            4'd7:                    training_phase = 3'd1;
            default:                 training_phase = 3'd0;
        endcase
    endfunction

    function automatic logic [1:0] segment(input logic [3:0] q);
        if (q < 4'd5) begin
            segment = 2'd0;
        end else if (q < 4'd10) begin
            segment = 2'd1;
        end else begin
            segment = 2'd2;
        end
    endfunction

    // Decisions are turned back by the frequency of the candidate's bin,
    // -bin * pi/20 per symbol, through its tangent at 1.0 = 32.
    function automatic logic signed [5:0] bin_tangent(input logic [2:0] bin_number);
        case (bin_number)
            3'd1:    bin_tangent = -6'sd5;
            3'd2:    bin_tangent = -6'sd10;
            3'd3:    bin_tangent = -6'sd16;
            3'd4:    bin_tangent = -6'sd23;
            3'd5:    bin_tangent = 6'sd16;
            3'd6:    bin_tangent = 6'sd10;
            3'd7:    bin_tangent = 6'sd5;
            default: bin_tangent = 6'sd0;
        endcase
    endfunction

    // =======================================================================
    // Clock gates
    // =======================================================================

    // The engine's registers are clocked only while an estimate runs, and
    // the result registers only in the cycle that loads them.
    logic [2:0] state;
    logic       finish;
    logic       engine_clk;
    logic       result_clk;

    lahr_clock_gate u_clock_gate_engine (
        .clk     (clk),
        .enable  (state != IDLE || estimate_start),
        .scan_en (scan_en),
        .gclk    (engine_clk)
    );

    lahr_clock_gate u_clock_gate_result (
        .clk     (clk),
        .enable  (finish),
        .scan_en (scan_en),
        .gclk    (result_clk)
    );

    // =======================================================================
    // Request capture
    // =======================================================================

    logic        start;
    logic        entry;
    logic        cancel;
    logic [2:0]  index;
    logic [15:0] subslot;
    logic [5:0]  count;
    logic [23:0] floor_level;
    logic [6:0]  offset;
    logic [2:0]  bin;
    logic [21:0] metric;

    assign start = state == IDLE && estimate_start;
    assign entry = state == LIST && list_valid;

    always_ff @(posedge engine_clk) begin
        if (start) begin
            cancel      <= estimate_cancel;
            index       <= estimate_index;
            subslot     <= estimate_subslot;
            count       <= estimate_count;
            floor_level <= estimate_floor;
        end
        if (entry) begin
            offset <= list_data[9:3];
            bin    <= list_data[2:0];
            metric <= list_data[31:10];
        end
    end

    // =======================================================================
    // Read requests
    // =======================================================================

    logic              timing_end;
    logic              gain_done;
    logic [6:0]        dibits_left;
    logic signed [9:0] read_word;
    logic [7:0]        read_left;
    logic              burst_phase;
    logic              odd_start;
    logic signed [9:0] timing_base;
    logic signed [9:0] burst_base;

    // The timing read starts at sample o + 175 and the burst read at o - 8,
    // which lies up to four words below the half.
    assign timing_base = 10'((9'd175 + 9'(list_data[9:3])) >> 1);
    assign burst_base  = $signed(10'(offset) - 10'd8) >>> 1;
    assign finish      = state == FINISH && gain_done && dibits_left == 7'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            estimate_done <= 1'b0;
            list_request  <= 1'b0;
            list_bank     <= 1'b0;
            list_address  <= 8'd0;
            rd_request    <= 1'b0;
            rd_carrier    <= 3'd0;
            rd_half       <= 1'b0;
            rd_address    <= 8'd0;
            read_word     <= 10'sd0;
            read_left     <= 8'd0;
            burst_phase   <= 1'b0;
            odd_start     <= 1'b0;
        end else begin
            estimate_done <= finish;
            list_request  <= start;
            rd_request    <= 1'b0;

            case (state)
                IDLE: begin
                    if (estimate_start) begin
                        state        <= LIST;
                        list_bank    <= estimate_bank;
                        list_address <= {estimate_carrier, 5'd0};
                        rd_carrier   <= estimate_carrier;
                        rd_half      <= estimate_half;
                    end
                end

                LIST: begin
                    if (list_valid) begin
                        state       <= READ_TIMING;
                        read_word   <= timing_base;
                        read_left   <= TIMING_WORDS;
                        burst_phase <= 1'b0;
                        odd_start   <= ~list_data[3];
                    end
                end

                READ_TIMING, READ_BURST: begin
                    rd_request <= 1'b1;
                    rd_address <= read_word < 0 ? 8'd0 : read_word > 10'sd255 ? 8'd255 : read_word[7:0];
                    read_word  <= read_word + 10'sd1;
                    read_left  <= read_left - 8'd1;
                    if (read_left == 8'd1) begin
                        state <= state == READ_TIMING ? TIMING : FINISH;
                    end
                end

                TIMING: begin
                    if (timing_end) begin
                        state       <= READ_BURST;
                        read_word   <= burst_base;
                        read_left   <= BURST_WORDS;
                        burst_phase <= 1'b1;
                        odd_start   <= offset[0];
                    end
                end

                FINISH: begin
                    if (finish) begin
                        state <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // =======================================================================
    // Read returns
    // =======================================================================

    // Words outside samples 0 to 509 of the half are taken as zero. A read
    // that starts on an odd sample is re-paired so that every word handed on
    // starts on the even position of the burst's own grid.
    logic signed [9:0] return_word;
    logic [7:0]        return_left;
    logic              first_word;
    logic              in_valid;
    logic              in_last;
    logic [7:0]        word_count;
    logic              clip;
    logic [127:0]      in_data;
    logic [63:0]       odd_hold;
    logic              word_valid;
    logic [1:0][63:0]  word;

    assign clip = return_word < 0 || return_word > 10'sd254;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_word <= 10'sd0;
            return_left <= 8'd0;
            in_valid    <= 1'b0;
            in_last     <= 1'b0;
            first_word  <= 1'b0;
            word_count  <= 8'd0;
        end else begin
            in_valid <= rd_valid;
            in_last  <= rd_valid && return_left == 8'd1;

            if (entry || timing_end) begin
                return_word <= entry ? timing_base : burst_base;
                return_left <= entry ? TIMING_WORDS : BURST_WORDS;
                first_word  <= 1'b1;
                word_count  <= 8'd0;
            end else begin
                if (rd_valid) begin
                    return_word <= return_word + 10'sd1;
                    return_left <= return_left - 8'd1;
                end
                if (in_valid) begin
                    first_word <= 1'b0;
                end
                if (word_valid) begin
                    word_count <= word_count + 8'd1;
                end
            end
        end
    end

    // Returned words and the odd halves of the one before
    always_ff @(posedge engine_clk) begin
        if (rd_valid) begin
            in_data <= clip ? 128'd0 : rd_data;
        end
        if (in_valid) begin
            odd_hold <= {in_data[127:96], in_data[63:32]};
        end
    end

    assign word_valid = in_valid && !(odd_start && first_word);

    for (genvar branch = 0; branch < 2; branch++) begin : g_word
        assign word[branch] = odd_start ? {in_data[64 * branch +: 32], odd_hold[32 * branch +: 32]}
                                        : in_data[64 * branch +: 64];
    end

    // =======================================================================
    // Matched filters and measurement
    // =======================================================================

    logic              timing_words;
    logic [3:0]        timing_symbol;
    logic              timing_start;
    logic              gain_start;
    logic              gain_end;
    logic              first_half;
    logic              second_half;
    logic [1:0]        filter_valid;
    logic              symbol_valid;
    logic [1:0][15:0]  symbol_i;
    logic [1:0][15:0]  symbol_q;
    logic [6:0]        symbol_count;
    logic [3:0]        train_symbol;
    logic              train_valid;
    logic signed [2:0] fine_timing;
    logic [1:0][3:0]   shift;
    logic [63:0]       gain;
    logic [31:0]       frequency;
    logic              held_valid;
    logic [1:0][63:0]  held_word;
    logic              held_first;
    logic              held_second;
    logic              held_timing;
    logic              held_upper;
    logic              held_start;
    logic [2:0]        held_rotation;

    assign timing_words  = word_valid && !burst_phase && word_count < 8'd30;
    assign timing_symbol = word_count[4:1];
    assign timing_start  = state == TIMING && in_valid && in_last;
    assign first_half    = word_valid && burst_phase && word_count[0] && word_count >= 8'd5 && word_count <= 8'd211;
    assign second_half   = word_valid && burst_phase && !word_count[0] && word_count >= 8'd8 && word_count <= 8'd212;
    assign symbol_valid  = &filter_valid;
    assign train_symbol  = 4'(symbol_count - 7'd44);
    assign train_valid   = symbol_valid && symbol_count >= 7'd44 && symbol_count <= 7'd58;
    assign gain_start    = symbol_valid && symbol_count == 7'd58;

    // Words and their controls are registered once more before the filters
    // and the sums.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid  <= 1'b0;
            held_first  <= 1'b0;
            held_second <= 1'b0;
            held_timing <= 1'b0;
            held_start  <= 1'b0;
        end else begin
            held_valid  <= word_valid && burst_phase;
            held_first  <= first_half;
            held_second <= second_half;
            held_timing <= timing_words;
            held_start  <= timing_start;
        end
    end

    always_ff @(posedge engine_clk) begin
        held_word     <= word;
        held_upper    <= word_count[0];
        held_rotation <= 3'(bin * 3'(segment(timing_symbol))) - training_phase(timing_symbol);
    end

    // Symbol count and gain program state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_count <= 7'd0;
            gain_done    <= 1'b0;
        end else begin
            if (timing_end) begin
                symbol_count <= 7'd0;
            end else if (symbol_valid) begin
                symbol_count <= symbol_count + 7'd1;
            end
            if (start) begin
                gain_done <= 1'b0;
            end else if (gain_end) begin
                gain_done <= 1'b1;
            end
        end
    end

    for (genvar branch = 0; branch < 2; branch++) begin : g_branch
        lahr_estimator_filter u_filter (
            .clk          (clk),
            .engine_clk   (engine_clk),
            .rst_n        (rst_n),
            .word_valid   (held_valid),
            .word         (held_word[branch]),
            .first_half   (held_first),
            .second_half  (held_second),
            .fine_timing  (fine_timing),
            .shift        (shift[branch]),
            .out_valid    (filter_valid[branch]),
            .out_i        (symbol_i[branch]),
            .out_q        (symbol_q[branch])
        );
    end

    lahr_estimator_solve u_solve (
        .clk             (clk),
        .engine_clk      (engine_clk),
        .rst_n           (rst_n),
        .clear           (entry || timing_end),
        .timing_add      (held_timing),
        .timing_upper    (held_upper),
        .timing_centre   (held_timing && !held_upper),
        .timing_data     (held_word),
        .timing_rotation (held_rotation),
        .train_add       (train_valid),
        .train_segment   (segment(train_symbol)),
        .train_rotation  (-training_phase(train_symbol)),
        .train_symbols   ({symbol_q[1], symbol_i[1], symbol_q[0], symbol_i[0]}),
        .timing_start    (held_start),
        .gain_start      (gain_start),
        .timing_done     (timing_end),
        .gain_done       (gain_end),
        .fine_timing     (fine_timing),
        .shift           (shift),
        .gain            (gain),
        .frequency       (frequency)
    );

    // =======================================================================
    // Decisions
    // =======================================================================

    // A symbol arrives at most every second cycle, so each multiplier pair
    // takes the real part in one cycle and the imaginary part in the next.
    // The narrowed symbols are kept with the stronger branch (the larger
    // scale shift) in index 1.
    logic               decide_real;
    logic               decide_imag;
    logic               decide_sum;
    logic               decide_turn;
    logic               weak_branch;
    logic [3:0]         weight;
    logic [1:0][5:0]    current_i;
    logic [1:0][5:0]    current_q;
    logic [1:0][5:0]    previous_i;
    logic [1:0][5:0]    previous_q;
    logic [1:0][12:0]   product_real;
    logic [1:0][12:0]   product_imag;
    logic signed [7:0]  sum_real;
    logic signed [7:0]  sum_imag;
    logic [203:0]       dibits;
    logic [3:0]         shift_difference;
    logic signed [5:0]  tangent;
    logic signed [13:0] real_turned;
    logic signed [13:0] imag_turned;

    assign shift_difference = shift[0] > shift[1] ? shift[0] - shift[1] : shift[1] - shift[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decide_real <= 1'b0;
            decide_imag <= 1'b0;
            decide_sum  <= 1'b0;
            decide_turn <= 1'b0;
            dibits_left <= 7'd0;
        end else begin
            decide_real <= symbol_valid && symbol_count != 7'd0;
            decide_imag <= decide_real;
            decide_sum  <= decide_imag;
            decide_turn <= decide_sum;
            if (start) begin
                dibits_left <= DIBITS;
            end else if (decide_turn) begin
                dibits_left <= dibits_left - 7'd1;
            end
        end
    end

    // Each branch was scaled by 2^-shift before the filter, so the products
    // of the weaker branch are taken down by twice the difference, which
    // keeps the sum weighted by signal power. Past 12 places a product is
    // only its sign, so the weight stops there.
    always_ff @(posedge engine_clk) begin
        if (timing_end) begin
            weak_branch <= shift[0] > shift[1];
            weight      <= shift_difference > 4'd6 ? 4'd12 : {shift_difference[2:0], 1'b0};
        end
    end

    function automatic logic [5:0] narrow(input logic [15:0] value);
        logic signed [15:0] shifted;
        shifted = $signed(value) >>> 7;
        if (shifted > 16'sd31) begin
            narrow = 6'h1f;
        end else if (shifted < -16'sd32) begin
            narrow = 6'h20;
        end else begin
            narrow = shifted[5:0];
        end
    endfunction

    always_ff @(posedge engine_clk) begin
        if (symbol_valid) begin
            current_i  <= {narrow(symbol_i[~weak_branch]), narrow(symbol_i[weak_branch])};
            current_q  <= {narrow(symbol_q[~weak_branch]), narrow(symbol_q[weak_branch])};
            previous_i <= current_i;
            previous_q <= current_q;
        end
    end

    for (genvar rank = 0; rank < 2; rank++) begin : g_difference
        logic signed [5:0]  first_factor;
        logic signed [5:0]  second_factor;
        logic signed [11:0] cross_i;
        logic signed [11:0] cross_q;

        assign first_factor  = decide_real ? current_i[rank] : current_q[rank];
        assign second_factor = decide_real ? current_q[rank] : current_i[rank];
        assign cross_i       = first_factor * $signed(previous_i[rank]);
        assign cross_q       = second_factor * $signed(previous_q[rank]);

        always_ff @(posedge engine_clk) begin
            if (decide_real) begin
                product_real[rank] <= 13'(cross_i) + 13'(cross_q);
            end
            if (decide_imag) begin
                product_imag[rank] <= 13'(cross_i) - 13'(cross_q);
            end
        end
    end

    function automatic logic signed [7:0] combine(input logic [12:0] dominant, input logic [12:0] other,
                                                  input logic [3:0] places);
        logic signed [13:0] total;
        logic signed [13:0] scaled;
        total  = 14'($signed(dominant)) + 14'($signed(other) >>> places);
        scaled = total >>> 4;
        if (scaled > 14'sd127) begin
            combine = 8'sd127;
        end else if (scaled < -14'sd128) begin
            combine = -8'sd128;
        end else begin
            combine = scaled[7:0];
        end
    endfunction

    assign tangent     = bin_tangent(bin);
    assign real_turned = 14'(sum_real) * 14'sd32 + 14'(sum_imag) * 14'(tangent);
    assign imag_turned = 14'(sum_imag) * 14'sd32 - 14'(sum_real) * 14'(tangent);

    // The 102 decisions refill every bit, so dibits needs no clear.  It is
    // the result itself and holds from finish until the next estimate's
    // first decision, which is long after the record is written and the
    // regenerator has loaded it.
    always_ff @(posedge engine_clk) begin
        if (decide_sum) begin
            sum_real <= combine(product_real[1], product_real[0], weight);
            sum_imag <= combine(product_imag[1], product_imag[0], weight);
        end
        if (decide_turn) begin
            dibits <= {imag_turned < 0, real_turned < 0, dibits[203:2]};
        end
    end

    // =======================================================================
    // Result
    // =======================================================================

    // Loaded in the cycle of finish, held until the next estimate_done
    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_carrier <= 3'd0;
            result_half    <= 1'b0;
            result_cancel  <= 1'b0;
            result_index   <= 3'd0;
            result_subslot <= 16'd0;
            result_count   <= 6'd0;
            result_offset  <= 7'd0;
            result_bin     <= 3'd0;
            result_metric  <= 24'd0;
            result_floor   <= 24'd0;
            result_tau     <= 10'd0;
            result_gain0   <= 32'd0;
            result_gain1   <= 32'd0;
            result_freq0   <= 16'd0;
            result_freq1   <= 16'd0;
        end else begin
            result_carrier <= rd_carrier;
            result_half    <= rd_half;
            result_cancel  <= cancel;
            result_index   <= index;
            result_subslot <= subslot;
            result_count   <= count;
            result_offset  <= offset;
            result_bin     <= bin;
            result_metric  <= {metric, 2'b00};
            result_floor   <= floor_level;
            result_tau     <= {1'b0, offset, 2'b00} + 10'(fine_timing);
            result_gain0   <= gain[31:0];
            result_gain1   <= gain[63:32];
            result_freq0   <= frequency[15:0];
            result_freq1   <= frequency[31:16];
        end
    end

    // Dibit 0 is not decided
    assign result_dibits = {dibits, 2'b00};

endmodule
