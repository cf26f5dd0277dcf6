// ===========================================================================
// lahr_estimator_solve.sv   Training sums, fine timing, gain and frequency
// ===========================================================================

module lahr_estimator_solve (
    input  logic               clk,
    input  logic               engine_clk,
    input  logic               rst_n,
    input  logic               clear,
    input  logic               timing_add,
    input  logic               timing_upper,
    input  logic               timing_centre,
    input  logic [127:0]       timing_data,
    input  logic [2:0]         timing_rotation,
    input  logic               train_add,
    input  logic [1:0]         train_segment,
    input  logic [2:0]         train_rotation,
    input  logic [63:0]        train_symbols,
    input  logic               timing_start,
    input  logic               gain_start,
    output logic               timing_done,
    output logic               gain_done,
    output logic signed [2:0]  fine_timing,
    output logic [7:0]         shift,
    output logic [63:0]        gain,
    output logic [31:0]        frequency
);

    // =======================================================================
    // Constants
    // =======================================================================

    localparam logic signed [17:0] CORDIC_GAIN  = 18'sd107922;   // 2^16 * K, 14 iterations
    localparam logic signed [17:0] SQUARE_SCALE = 18'sd10112;    // (8 pi / 2^16)^2 * 2^20
    localparam logic signed [17:0] GAIN_BASE    = 18'sd21377;    // gain scale at zero frequency
    localparam logic signed [17:0] GAIN_LINEAR  = 18'sd21209;    // its growth with psi^2
    localparam logic signed [17:0] GAIN_SQUARE  = 18'sd24021;    // its growth with psi^4
    localparam logic signed [17:0] QUARTER_TURN = 18'sd52429;    // pi/2 in units of 40 pi / 2^22

    localparam logic [6:0] TIMING_LAST = 7'd16;
    localparam logic [6:0] GAIN_LAST   = 7'd106;

    function automatic logic signed [17:0] arctangent(input logic [3:0] index);
        case (index)
            4'd0:    arctangent = 18'sd26214;
            4'd1:    arctangent = 18'sd15475;
            4'd2:    arctangent = 18'sd8177;
            4'd3:    arctangent = 18'sd4151;
            4'd4:    arctangent = 18'sd2083;
            4'd5:    arctangent = 18'sd1043;
            4'd6:    arctangent = 18'sd521;
            4'd7:    arctangent = 18'sd261;
            4'd8:    arctangent = 18'sd130;
            4'd9:    arctangent = 18'sd65;
            4'd10:   arctangent = 18'sd33;
            4'd11:   arctangent = 18'sd16;
            4'd12:   arctangent = 18'sd8;
            4'd13:   arctangent = 18'sd4;
            default: arctangent = 18'sd0;
        endcase
    endfunction

    // =======================================================================
    // Programs
    // =======================================================================

    logic       timing_run;
    logic       gain_run;
    logic [6:0] step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timing_run  <= 1'b0;
            gain_run    <= 1'b0;
            timing_done <= 1'b0;
            gain_done   <= 1'b0;
            step        <= 7'd0;
        end else begin
            timing_done <= timing_run && step == TIMING_LAST;
            gain_done   <= gain_run && step == GAIN_LAST;
            if (timing_start || gain_start) begin
                timing_run <= timing_start;
                gain_run   <= gain_start;
                step       <= 7'd0;
            end else if ((timing_run && step == TIMING_LAST) || (gain_run && step == GAIN_LAST)) begin
                timing_run <= 1'b0;
                gain_run   <= 1'b0;
            end else if (timing_run || gain_run) begin
                step <= step + 7'd1;
            end
        end
    end

    // =======================================================================
    // Training sums
    // =======================================================================

    // Each sum holds one branch's correlation at one offset (timing) or over
    // one segment (training). Diagonal reference symbols are removed by
    // (1 + j) times a quarter turn, so they weigh sqrt(2) against the axis
    // symbols, which the gain scale allows for.
    logic signed [20:0] sum_i [2][3];
    logic signed [20:0] sum_q [2][3];

    // Slot 3 is never used, so it reads as slot 2.
    function automatic logic signed [20:0] pick(input logic signed [20:0] slot0, input logic signed [20:0] slot1,
                                               input logic signed [20:0] slot2, input logic [1:0] slot);
        if (slot == 2'd0) begin
            pick = slot0;
        end else if (slot == 2'd1) begin
            pick = slot1;
        end else begin
            pick = slot2;
        end
    endfunction

    // A sample turned by q quarter turns, and for a diagonal symbol also
    // taken times (1 + j), adds to each part of a sum as +-a +-b with a and
    // b its own I and Q, and the negations ride on the adder's carry.
    function automatic logic signed [20:0] turned_sum(input logic signed [20:0] total,
                                                     input logic [15:0] first, input logic first_negative,
                                                     input logic [15:0] second, input logic second_negative,
                                                     input logic second_used);
        logic signed [20:0] first_term;
        logic signed [20:0] second_term;
        first_term  = 21'(signed'(first)) ^ {21{first_negative}};
        second_term = second_used ? 21'(signed'(second)) ^ {21{second_negative}} : 21'sd0;
        turned_sum  = total + first_term + second_term
                    + 21'(first_negative) + 21'(second_used && second_negative);
    endfunction

    // One adder per branch and part serves the even sample (any slot),
    // another the odd sample (slot 1 only).
    logic             even_add;
    logic [1:0]       even_slot;
    logic [2:0]       rotation;
    logic             odd_turn;
    logic             diagonal;
    logic             negate_i;
    logic             negate_q;
    logic [1:0][20:0] even_total_i;
    logic [1:0][20:0] even_total_q;
    logic [1:0][20:0] odd_total_i;
    logic [1:0][20:0] odd_total_q;

    assign even_add  = train_add || timing_add;
    assign even_slot = train_add ? train_segment : (timing_upper ? 2'd2 : 2'd0);
    assign rotation  = train_add ? train_rotation : timing_rotation;
    assign odd_turn  = rotation[1];
    assign diagonal  = rotation[0];
    assign negate_i  = rotation[2] ^ rotation[1];
    assign negate_q  = rotation[2];

    // I takes +-(odd turn ? Q : I), and for a diagonal also -+(odd turn ? I : Q).
    // Q takes +-(odd turn ? I : Q), and for a diagonal also +-(odd turn ? Q : I).
    for (genvar branch = 0; branch < 2; branch++) begin : g_add
        logic [15:0] even_i;
        logic [15:0] even_q;
        logic [15:0] odd_i;
        logic [15:0] odd_q;
        logic [20:0] even_sum_i;
        logic [20:0] even_sum_q;

        assign even_sum_i = pick(sum_i[branch][0], sum_i[branch][1], sum_i[branch][2], even_slot);
        assign even_sum_q = pick(sum_q[branch][0], sum_q[branch][1], sum_q[branch][2], even_slot);

        assign even_i = train_add ? 16'($signed(train_symbols[32 * branch +: 16]) >>> 1)
                                  : timing_data[64 * branch +: 16];
        assign even_q = train_add ? 16'($signed(train_symbols[32 * branch + 16 +: 16]) >>> 1)
                                  : timing_data[64 * branch + 16 +: 16];
        assign odd_i  = timing_data[64 * branch + 32 +: 16];
        assign odd_q  = timing_data[64 * branch + 48 +: 16];

        assign even_total_i[branch] = turned_sum(even_sum_i,
                                                 odd_turn ? even_q : even_i, negate_i,
                                                 odd_turn ? even_i : even_q, ~negate_q, diagonal);
        assign even_total_q[branch] = turned_sum(even_sum_q,
                                                 odd_turn ? even_i : even_q, negate_q,
                                                 odd_turn ? even_q : even_i, negate_i, diagonal);
        assign odd_total_i[branch]  = turned_sum(sum_i[branch][1],
                                                 odd_turn ? odd_q : odd_i, negate_i,
                                                 odd_turn ? odd_i : odd_q, ~negate_q, diagonal);
        assign odd_total_q[branch]  = turned_sum(sum_q[branch][1],
                                                 odd_turn ? odd_i : odd_q, negate_q,
                                                 odd_turn ? odd_q : odd_i, negate_i, diagonal);
    end

    // Sum registers
    always_ff @(posedge engine_clk) begin
        for (int branch = 0; branch < 2; branch++) begin
            for (int slot = 0; slot < 3; slot++) begin
                if (clear) begin
                    sum_i[branch][slot] <= 21'sd0;
                    sum_q[branch][slot] <= 21'sd0;
                end else if (even_add && even_slot == 2'(slot)) begin
                    sum_i[branch][slot] <= even_total_i[branch];
                    sum_q[branch][slot] <= even_total_q[branch];
                end else if (timing_centre && slot == 1) begin
                    sum_i[branch][slot] <= odd_total_i[branch];
                    sum_q[branch][slot] <= odd_total_q[branch];
                end
            end
        end
    end

    // =======================================================================
    // Timing sum size
    // =======================================================================

    // The timing squares take every sum shifted by the fewest places (0 to 3)
    // that bring the largest of them within the 18-bit operand, so that
    // small bursts keep every bit of their metrics. The sums stand still
    // while the timing program runs.
    logic [19:17] size_bits;
    logic [1:0]   timing_shift;

    always_comb begin
        size_bits = 3'd0;
        for (int branch = 0; branch < 2; branch++) begin
            for (int slot = 0; slot < 3; slot++) begin
                size_bits = size_bits | (sum_i[branch][slot][19:17] ^ {3{sum_i[branch][slot][20]}})
                                      | (sum_q[branch][slot][19:17] ^ {3{sum_q[branch][slot][20]}});
            end
        end
        timing_shift = size_bits[19] ? 2'd3 : size_bits[18] ? 2'd2 : size_bits[17] ? 2'd1 : 2'd0;
    end

    // =======================================================================
    // Multiplier
    // =======================================================================

    // Operands are registered at the issue step, two partial products one
    // step later and their sum the step after, so a result is taken three
    // steps after it is issued and can be issued again one step after that.
    logic signed [19:0] operand_a;
    logic signed [17:0] operand_b;
    logic signed [28:0] product_low;
    logic signed [28:0] product_high;
    logic signed [37:0] product;
    logic signed [19:0] product_upper;

    logic               read_branch;
    logic [1:0]         read_slot_a;
    logic [1:0]         read_slot_b;
    logic               read_q_a;
    logic               read_q_b;
    logic signed [20:0] read_a;
    logic signed [17:0] read_b;

    logic signed [19:0] combined_i [2];
    logic signed [19:0] combined_q [2];
    logic signed [17:0] scale [2];
    logic signed [19:0] frequency_square;
    logic signed [17:0] psi_square;
    logic signed [17:0] psi_term;
    logic signed [13:0] quarter_frequency;

    // Read ports on the sums. The timing program squares slot step[3:2] of
    // branch step[1]. The gain program forms S1 conj(S0) + S2 conj(S1) of
    // branch step[3], then K S1.
    always_comb begin
        read_branch = step[3];
        read_slot_a = 2'd1;
        read_slot_b = 2'd0;
        read_q_a    = 1'b0;
        read_q_b    = 1'b0;
        if (timing_run) begin
            read_branch = step[1];
            read_slot_a = step[3:2];
            read_q_a    = step[0];
        end else if (step >= 7'd16) begin
            read_branch = step[1];
            read_q_a    = step[0];
        end else begin
            read_slot_a = step[2] ? 2'd2 : 2'd1;
            read_slot_b = step[2] ? 2'd1 : 2'd0;
            read_q_a    = step[1] ^ step[0];
            read_q_b    = step[0];
        end
        if (read_q_a) begin
            read_a = pick(sum_q[read_branch][0], sum_q[read_branch][1], sum_q[read_branch][2], read_slot_a);
        end else begin
            read_a = pick(sum_i[read_branch][0], sum_i[read_branch][1], sum_i[read_branch][2], read_slot_a);
        end
        if (read_q_b) begin
            read_b = 18'(pick(sum_q[read_branch][0], sum_q[read_branch][1], sum_q[read_branch][2], read_slot_b));
        end else begin
            read_b = 18'(pick(sum_i[read_branch][0], sum_i[read_branch][1], sum_i[read_branch][2], read_slot_b));
        end
    end

    assign product_upper     = product[35:16];
    assign quarter_frequency = 14'($signed(step >= 7'd72 ? frequency[31:16] : frequency[15:0]) >>> 2);

    // Operand select by step
    always_ff @(posedge engine_clk) begin
        operand_a <= 20'sd0;
        operand_b <= 18'sd0;

        if (timing_run && step < 7'd12) begin
            operand_a <= 20'(read_a >>> timing_shift);
            operand_b <= 18'(read_a >>> timing_shift);
        end

        if (gain_run) begin
            case (step)
                7'd0, 7'd1, 7'd2, 7'd3, 7'd4, 7'd5, 7'd6, 7'd7,
                7'd8, 7'd9, 7'd10, 7'd11, 7'd12, 7'd13, 7'd14, 7'd15: begin
                    operand_a <= 20'(read_a);
                    operand_b <= read_b;
                end
                7'd16, 7'd17, 7'd18, 7'd19: begin
                    operand_a <= 20'(read_a);
                    operand_b <= CORDIC_GAIN;
                end
                7'd27, 7'd72: begin
                    operand_a <= 20'(quarter_frequency);
                    operand_b <= 18'(quarter_frequency);
                end
                7'd31, 7'd76: begin
                    operand_a <= frequency_square;
                    operand_b <= SQUARE_SCALE;
                end
                7'd35, 7'd80: begin
                    operand_a <= 20'(psi_square);
                    operand_b <= GAIN_SQUARE;
                end
                7'd39, 7'd84: begin
                    operand_a <= 20'(GAIN_LINEAR + psi_term);
                    operand_b <= psi_square;
                end
                7'd57, 7'd58, 7'd102, 7'd103: begin
                    operand_a <= step[0] ^ step[6] ? combined_i[step[6]] : combined_q[step[6]];
                    operand_b <= scale[step[6]];
                end
                default: ;
            endcase
        end

        // Two partial products, then their sum
        product_low  <= operand_a * $signed({1'b0, operand_b[8:0]});
        product_high <= operand_a * $signed(operand_b[17:9]);
        product      <= (38'(product_high) <<< 9) + 38'(product_low);
    end

    // =======================================================================
    // Fine timing
    // =======================================================================

    logic [28:0]        energy [2];
    logic signed [37:0] slope;
    logic signed [38:0] curvature;
    logic [1:0]         metric_slot;
    logic               energy_branch;
    logic [28:0]        energy_sum;
    logic [28:0]        energy_square;
    logic signed [38:0] square_value;
    logic               slope_negative;

    // The parabola through the three metrics peaks at 2 * slope / curvature
    // quarter samples, and rounding it takes two comparisons.
    function automatic logic signed [2:0] peak(input logic negative, input logic signed [37:0] size_of_slope,
                                               input logic signed [38:0] curvature_value);
        logic [39:0] magnitude;
        logic [39:0] curve;
        logic [1:0]  size;
        magnitude = 40'(size_of_slope) << 2;
        curve     = 40'(curvature_value);
        if (curvature_value <= 0) begin
            size = size_of_slope == 0 ? 2'd0 : 2'd2;
        end else if (magnitude >= curve + (curve << 1)) begin
            size = 2'd2;
        end else if (magnitude >= curve) begin
            size = 2'd1;
        end else begin
            size = 2'd0;
        end
        peak = negative ? -3'(size) : 3'(size);
    endfunction

    // The filter input is scaled by 2^-shift so that the burst sits near 20
    // steps of 7 bits whatever the branch's amplitude.
    function automatic logic [3:0] scale_shift(input logic [28:0] value);
        logic [5:0] length;
        logic [5:0] half;
        length = 6'd0;
        for (int bit_index = 0; bit_index < 29; bit_index++) begin
            if (value[bit_index]) begin
                length = 6'(bit_index + 1);
            end
        end
        half = (length + 6'd4) >> 1;
        scale_shift = half < 6'd5 ? 4'd0 : half > 6'd20 ? 4'd15 : 4'(half - 6'd5);
    endfunction

    // The square issued at step n (slot n >> 2, branch n[1]) arrives at
    // step n + 3. slope = m2 - m0 and curvature = 2 m1 - m0 - m2 are summed
    // directly. The energy is kept at 2^-12 of the unshifted squares
    // whatever the timing shift.
    assign metric_slot   = 2'((step - 7'd3) >> 2);
    assign energy_branch = step >= 7'd9;
    assign energy_square = 29'(product >> (4'd12 - {1'b0, timing_shift, 1'b0}));
    assign energy_sum    = (step[0] ? 29'd0 : energy[energy_branch]) + energy_square;
    assign square_value  = 39'(product);

    always_ff @(posedge engine_clk) begin
        if (timing_run) begin
            if (step == 7'd3) begin
                slope     <= -38'(square_value);
                curvature <= -square_value;
            end else if (step > 7'd3 && step <= 7'd14) begin
                case (metric_slot)
                    2'd0: begin
                        slope     <= slope - 38'(square_value);
                        curvature <= curvature - square_value;
                    end
                    2'd1: curvature <= curvature + (square_value <<< 1);
                    default: begin
                        slope     <= slope + 38'(square_value);
                        curvature <= curvature - square_value;
                    end
                endcase
            end
            if (step >= 7'd7 && step <= 7'd10) begin
                energy[energy_branch] <= energy_sum;
            end
            if (step == 7'd15) begin
                slope_negative <= slope[37];
                slope          <= slope[37] ? -slope : slope;
            end
            if (step == TIMING_LAST) begin
                fine_timing <= peak(slope_negative, slope, curvature);
                shift       <= {scale_shift(energy[1]), scale_shift(energy[0])};
            end
        end
    end

    // =======================================================================
    // Frequency difference products and gain scale
    // =======================================================================

    // The products of steps 0 to 15 arrive at 3 to 18, for each branch in
    // the order +re, +re, +im, -im, +re, +re, +im, -im of
    // S1 conj(S0) + S2 conj(S1).
    logic signed [33:0] difference_i;
    logic signed [33:0] difference_q;
    logic signed [33:0] difference_old;
    logic signed [33:0] difference_new;
    logic [2:0]         difference_term;

    assign difference_term = 3'(step - 7'd3);
    assign difference_old  = difference_term == 3'd0 || difference_term == 3'd2 ? 34'sd0 :
                             difference_term[1] ? difference_q : difference_i;
    assign difference_new  = difference_term == 3'd3 || difference_term == 3'd7 ? difference_old - 34'(product)
                                                                                : difference_old + 34'(product);

    // Difference products and the gain scale chain
    always_ff @(posedge engine_clk) begin
        if (gain_run) begin
            if (step >= 7'd3 && step < 7'd19) begin
                if (difference_term[1]) begin
                    difference_q <= difference_new;
                end else begin
                    difference_i <= difference_new;
                end
            end

            case (step)
                7'd30, 7'd75: frequency_square <= 20'(product);
                7'd34, 7'd79: psi_square       <= 18'(product >>> 16);
                7'd38, 7'd83: psi_term         <= 18'(product >>> 16);
                7'd42, 7'd87: scale[step[6]]   <= GAIN_BASE + 18'(product >>> 16);
                default:      ;
            endcase
        end
    end

    // =======================================================================
    // CORDIC
    // =======================================================================

    // A vectoring pass on a branch's difference product gives the angle and
    // records its decisions. Two replays turn the outer segment sums by the
    // same angle, the first one conjugated so that it turns the other way.
    // The decisions circulate in one register, which a replay turns once
    // round, and the branches take their passes one after the other.
    logic signed [21:0] cordic_x;
    logic signed [21:0] cordic_y;
    logic signed [17:0] cordic_z;
    logic [13:0]        directions;
    logic [1:0]         pre_rotation;
    logic               vectoring;
    logic [3:0]         iteration;
    logic signed [17:0] angle_step;
    logic               load;
    logic               load_vector;
    logic               load_outer;
    logic               load_branch;
    logic signed [21:0] load_x;
    logic signed [21:0] load_y;
    logic [1:0]         load_pre;
    logic               turn_down;
    logic signed [21:0] shifted_x;
    logic signed [21:0] shifted_y;

    function automatic logic signed [21:0] clip(input logic signed [33:0] value);
        logic signed [33:0] shifted;
        shifted = value >>> 10;
        if (shifted > 34'sd524287) begin
            clip = 22'sd524287;
        end else if (shifted < -34'sd524287) begin
            clip = -22'sd524287;
        end else begin
            clip = 22'(shifted);
        end
    endfunction

    // Passes start at steps 11, 26 and 41 for branch 0, 56, 71 and 86 for
    // branch 1, and each ends 15 steps later.
    assign load        = gain_run && (step == 7'd11 || step == 7'd26 || step == 7'd41 ||
                                      step == 7'd56 || step == 7'd71 || step == 7'd86);
    assign load_vector = step == 7'd11 || step == 7'd56;
    assign load_outer  = step == 7'd26 || step == 7'd71;
    assign load_branch = step >= 7'd56;

    always_comb begin
        if (load_vector) begin
            load_x = clip(difference_i);
            load_y = clip(difference_q);
        end else if (load_outer) begin
            load_x = 22'(sum_i[load_branch][2]);
            load_y = 22'(sum_q[load_branch][2]);
        end else begin
            load_x = 22'(sum_i[load_branch][0]);
            load_y = -22'(sum_q[load_branch][0]);
        end

        if (!load_vector) begin
            load_pre = pre_rotation;
        end else if (load_x >= 0) begin
            load_pre = 2'd0;
        end else if (load_y >= 0) begin
            load_pre = 2'd1;
        end else begin
            load_pre = 2'd2;
        end
    end

    assign turn_down = vectoring ? cordic_y >= 0 : directions[0];
    assign shifted_x = cordic_x >>> iteration;
    assign shifted_y = cordic_y >>> iteration;

    // Load with pre-rotation, then iterate
    always_ff @(posedge engine_clk) begin
        if (load) begin
            case (load_pre)
                2'd1: begin
                    cordic_x <= load_y;
                    cordic_y <= -load_x;
                    cordic_z <= QUARTER_TURN;
                end
                2'd2: begin
                    cordic_x <= -load_y;
                    cordic_y <= load_x;
                    cordic_z <= -QUARTER_TURN;
                end
                default: begin
                    cordic_x <= load_x;
                    cordic_y <= load_y;
                    cordic_z <= 18'sd0;
                end
            endcase
            pre_rotation <= load_pre;
            vectoring    <= load_vector;
            iteration    <= 4'd0;
            angle_step   <= arctangent(4'd0);
        end else if (gain_run) begin
            if (turn_down) begin
                cordic_x <= cordic_x + shifted_y;
                cordic_y <= cordic_y - shifted_x;
                cordic_z <= cordic_z + angle_step;
            end else begin
                cordic_x <= cordic_x - shifted_y;
                cordic_y <= cordic_y + shifted_x;
                cordic_z <= cordic_z - angle_step;
            end
            directions <= {vectoring ? turn_down : directions[0], directions[13:1]};
            iteration  <= iteration + 4'd1;
            angle_step <= arctangent(iteration + 4'd1);
        end
    end

    // =======================================================================
    // Frequency and gain
    // =======================================================================

    // combined starts as K S1 and takes the replayed outer segments, S2
    // turned back and then the conjugate of conj(S0) turned back.
    logic               combine_branch;
    logic signed [19:0] combine_i;
    logic signed [19:0] combine_q;
    logic [3:0]         round_places;
    logic [15:0]        rounded;

    assign combine_branch = step >= 7'd57;
    assign combine_i      = combined_i[combine_branch] + 20'(cordic_x);
    assign combine_q      = step == 7'd56 || step == 7'd101 ? combined_q[combine_branch] - 20'(cordic_y)
                                                            : combined_q[combine_branch] + 20'(cordic_y);

    // Round to nearest at 2^(25 - shift) and saturate to 16 bits. The shift
    // is taken 15 - shift places after a fixed 9, and only the 17 bits that
    // survive are incremented.
    always_ff @(posedge engine_clk) begin
        round_places <= 4'd15 - (step >= 7'd62 ? shift[7:4] : shift[3:0]);
    end

    always_comb begin
        logic signed [37:0] shifted;
        logic               above;
        logic               below;
        shifted = (product >>> 9) >>> round_places;
        above   = !shifted[37] && (|shifted[36:16] || &shifted[15:0]);
        below   = shifted[37] && (!(&shifted[36:17]) || (!shifted[16] && !(&shifted[15:0])));
        if (above) begin
            rounded = 16'h7fff;
        end else if (below) begin
            rounded = 16'h8000;
        end else begin
            rounded = 16'((shifted[16:0] + 17'd1) >> 1);
        end
    end

    // Gain program results
    always_ff @(posedge engine_clk) begin
        if (gain_run) begin
            case (step)
                7'd19, 7'd21: combined_i[~step[1]] <= product_upper;
                7'd20, 7'd22: combined_q[step[1]] <= product_upper;
                7'd41, 7'd56, 7'd86, 7'd101: begin
                    combined_i[combine_branch] <= combine_i;
                    combined_q[combine_branch] <= combine_q;
                end
                7'd26: frequency[15:0] <= 16'((cordic_z + 18'sd32) >>> 6);
                7'd71: frequency[31:16] <= 16'((cordic_z + 18'sd32) >>> 6);
                7'd60: gain[15:0] <= rounded;
                7'd61: gain[31:16] <= rounded;
                7'd105: gain[47:32] <= rounded;
                7'd106: gain[63:48] <= rounded;
                default: ;
            endcase
        end
    end

endmodule
