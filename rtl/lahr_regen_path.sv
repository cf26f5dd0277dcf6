// ===========================================================================
// lahr_regen_path.sv   Regenerator datapath for one branch
// ===========================================================================

module lahr_regen_path (
    input  logic        clk,
    input  logic        scan_en,

    input  logic        load,
    input  logic [31:0] gain,
    input  logic [15:0] frequency,

    input  logic        advance,
    input  logic        shift,
    input  logic        symbol_valid,
    input  logic        symbol_first,
    input  logic [2:0]  first_phase,
    input  logic [1:0]  dibit,
    input  logic        offset_step,
    input  logic        offset_first,
    input  logic        offset_bit,
    input  logic        issue,
    input  logic [3:0]  tap_phase,
    input  logic        in_span,
    input  logic        even_axis,

    output logic [31:0] sample
);

    `include "lahr_pulse_table.svh"

    // =======================================================================
    // Tables
    // =======================================================================

    // Pulse taps of window position j (symbol k0 + j - 4) for the 16 phases
    // r, at index |r - 16(j - 4)|.  Axis symbols take the tap times sqrt(2)
    // (181/128) so that diagonal symbols need no scaling, and the rotator
    // table carries the matching 1/sqrt(2).
    function automatic logic [191:0] tap_column(input int position, input logic axis);
        logic signed [11:0] tap;
        logic signed [19:0] scaled;

        tap_column = '0;
        for (int phase = 0; phase < 16; phase++) begin
            if (position <= 4) begin
                tap = pulse_tap(7'(16 * (4 - position) + phase));
            end else begin
                tap = pulse_tap(7'(16 * (position - 4) - phase));
            end
            scaled = 20'(tap) * 20'sd181 + 20'sd64;
            tap_column[12 * phase +: 12] = axis ? 12'(scaled >>> 7) : tap;
        end
    endfunction

    // Symbol phase step in pi/4 units for dibit {B1, B2}
    function automatic logic [2:0] phase_step(input logic [1:0] bits);
        phase_step = {bits[1], bits[1] ^ bits[0], 1'b1};
    endfunction

    // First octant of the rotator: {sin, cos} of (index + 0.5) * 2pi/1024,
    // scaled by 1024/sqrt(2) and rounded
    function automatic logic [21:0] rotator_entry(input logic [6:0] index);
        case (index)
            7'd0  : rotator_entry = {11'sd2  , 11'sd724};
            7'd1  : rotator_entry = {11'sd7  , 11'sd724};
            7'd2  : rotator_entry = {11'sd11 , 11'sd724};
            7'd3  : rotator_entry = {11'sd16 , 11'sd724};
            7'd4  : rotator_entry = {11'sd20 , 11'sd724};
            7'd5  : rotator_entry = {11'sd24 , 11'sd724};
            7'd6  : rotator_entry = {11'sd29 , 11'sd724};
            7'd7  : rotator_entry = {11'sd33 , 11'sd723};
            7'd8  : rotator_entry = {11'sd38 , 11'sd723};
            7'd9  : rotator_entry = {11'sd42 , 11'sd723};
            7'd10 : rotator_entry = {11'sd47 , 11'sd723};
            7'd11 : rotator_entry = {11'sd51 , 11'sd722};
            7'd12 : rotator_entry = {11'sd55 , 11'sd722};
            7'd13 : rotator_entry = {11'sd60 , 11'sd722};
            7'd14 : rotator_entry = {11'sd64 , 11'sd721};
            7'd15 : rotator_entry = {11'sd69 , 11'sd721};
            7'd16 : rotator_entry = {11'sd73 , 11'sd720};
            7'd17 : rotator_entry = {11'sd78 , 11'sd720};
            7'd18 : rotator_entry = {11'sd82 , 11'sd719};
            7'd19 : rotator_entry = {11'sd86 , 11'sd719};
            7'd20 : rotator_entry = {11'sd91 , 11'sd718};
            7'd21 : rotator_entry = {11'sd95 , 11'sd718};
            7'd22 : rotator_entry = {11'sd100, 11'sd717};
            7'd23 : rotator_entry = {11'sd104, 11'sd717};
            7'd24 : rotator_entry = {11'sd108, 11'sd716};
            7'd25 : rotator_entry = {11'sd113, 11'sd715};
            7'd26 : rotator_entry = {11'sd117, 11'sd715};
            7'd27 : rotator_entry = {11'sd122, 11'sd714};
            7'd28 : rotator_entry = {11'sd126, 11'sd713};
            7'd29 : rotator_entry = {11'sd130, 11'sd712};
            7'd30 : rotator_entry = {11'sd135, 11'sd711};
            7'd31 : rotator_entry = {11'sd139, 11'sd711};
            7'd32 : rotator_entry = {11'sd143, 11'sd710};
            7'd33 : rotator_entry = {11'sd148, 11'sd709};
            7'd34 : rotator_entry = {11'sd152, 11'sd708};
            7'd35 : rotator_entry = {11'sd156, 11'sd707};
            7'd36 : rotator_entry = {11'sd161, 11'sd706};
            7'd37 : rotator_entry = {11'sd165, 11'sd705};
            7'd38 : rotator_entry = {11'sd169, 11'sd704};
            7'd39 : rotator_entry = {11'sd174, 11'sd703};
            7'd40 : rotator_entry = {11'sd178, 11'sd702};
            7'd41 : rotator_entry = {11'sd182, 11'sd701};
            7'd42 : rotator_entry = {11'sd187, 11'sd700};
            7'd43 : rotator_entry = {11'sd191, 11'sd698};
            7'd44 : rotator_entry = {11'sd195, 11'sd697};
            7'd45 : rotator_entry = {11'sd200, 11'sd696};
            7'd46 : rotator_entry = {11'sd204, 11'sd695};
            7'd47 : rotator_entry = {11'sd208, 11'sd694};
            7'd48 : rotator_entry = {11'sd212, 11'sd692};
            7'd49 : rotator_entry = {11'sd217, 11'sd691};
            7'd50 : rotator_entry = {11'sd221, 11'sd690};
            7'd51 : rotator_entry = {11'sd225, 11'sd688};
            7'd52 : rotator_entry = {11'sd229, 11'sd687};
            7'd53 : rotator_entry = {11'sd233, 11'sd685};
            7'd54 : rotator_entry = {11'sd238, 11'sd684};
            7'd55 : rotator_entry = {11'sd242, 11'sd682};
            7'd56 : rotator_entry = {11'sd246, 11'sd681};
            7'd57 : rotator_entry = {11'sd250, 11'sd679};
            7'd58 : rotator_entry = {11'sd254, 11'sd678};
            7'd59 : rotator_entry = {11'sd259, 11'sd676};
            7'd60 : rotator_entry = {11'sd263, 11'sd675};
            7'd61 : rotator_entry = {11'sd267, 11'sd673};
            7'd62 : rotator_entry = {11'sd271, 11'sd671};
            7'd63 : rotator_entry = {11'sd275, 11'sd670};
            7'd64 : rotator_entry = {11'sd279, 11'sd668};
            7'd65 : rotator_entry = {11'sd283, 11'sd666};
            7'd66 : rotator_entry = {11'sd287, 11'sd665};
            7'd67 : rotator_entry = {11'sd291, 11'sd663};
            7'd68 : rotator_entry = {11'sd295, 11'sd661};
            7'd69 : rotator_entry = {11'sd300, 11'sd659};
            7'd70 : rotator_entry = {11'sd304, 11'sd657};
            7'd71 : rotator_entry = {11'sd308, 11'sd656};
            7'd72 : rotator_entry = {11'sd312, 11'sd654};
            7'd73 : rotator_entry = {11'sd316, 11'sd652};
            7'd74 : rotator_entry = {11'sd320, 11'sd650};
            7'd75 : rotator_entry = {11'sd324, 11'sd648};
            7'd76 : rotator_entry = {11'sd328, 11'sd646};
            7'd77 : rotator_entry = {11'sd331, 11'sd644};
            7'd78 : rotator_entry = {11'sd335, 11'sd642};
            7'd79 : rotator_entry = {11'sd339, 11'sd640};
            7'd80 : rotator_entry = {11'sd343, 11'sd638};
            7'd81 : rotator_entry = {11'sd347, 11'sd635};
            7'd82 : rotator_entry = {11'sd351, 11'sd633};
            7'd83 : rotator_entry = {11'sd355, 11'sd631};
            7'd84 : rotator_entry = {11'sd359, 11'sd629};
            7'd85 : rotator_entry = {11'sd363, 11'sd627};
            7'd86 : rotator_entry = {11'sd367, 11'sd624};
            7'd87 : rotator_entry = {11'sd370, 11'sd622};
            7'd88 : rotator_entry = {11'sd374, 11'sd620};
            7'd89 : rotator_entry = {11'sd378, 11'sd618};
            7'd90 : rotator_entry = {11'sd382, 11'sd615};
            7'd91 : rotator_entry = {11'sd386, 11'sd613};
            7'd92 : rotator_entry = {11'sd389, 11'sd611};
            7'd93 : rotator_entry = {11'sd393, 11'sd608};
            7'd94 : rotator_entry = {11'sd397, 11'sd606};
            7'd95 : rotator_entry = {11'sd400, 11'sd603};
            7'd96 : rotator_entry = {11'sd404, 11'sd601};
            7'd97 : rotator_entry = {11'sd408, 11'sd598};
            7'd98 : rotator_entry = {11'sd411, 11'sd596};
            7'd99 : rotator_entry = {11'sd415, 11'sd593};
            7'd100: rotator_entry = {11'sd419, 11'sd591};
            7'd101: rotator_entry = {11'sd422, 11'sd588};
            7'd102: rotator_entry = {11'sd426, 11'sd586};
            7'd103: rotator_entry = {11'sd430, 11'sd583};
            7'd104: rotator_entry = {11'sd433, 11'sd580};
            7'd105: rotator_entry = {11'sd437, 11'sd578};
            7'd106: rotator_entry = {11'sd440, 11'sd575};
            7'd107: rotator_entry = {11'sd444, 11'sd572};
            7'd108: rotator_entry = {11'sd447, 11'sd569};
            7'd109: rotator_entry = {11'sd451, 11'sd567};
            7'd110: rotator_entry = {11'sd454, 11'sd564};
            7'd111: rotator_entry = {11'sd458, 11'sd561};
            7'd112: rotator_entry = {11'sd461, 11'sd558};
            7'd113: rotator_entry = {11'sd464, 11'sd555};
            7'd114: rotator_entry = {11'sd468, 11'sd553};
            7'd115: rotator_entry = {11'sd471, 11'sd550};
            7'd116: rotator_entry = {11'sd475, 11'sd547};
            7'd117: rotator_entry = {11'sd478, 11'sd544};
            7'd118: rotator_entry = {11'sd481, 11'sd541};
            7'd119: rotator_entry = {11'sd485, 11'sd538};
            7'd120: rotator_entry = {11'sd488, 11'sd535};
            7'd121: rotator_entry = {11'sd491, 11'sd532};
            7'd122: rotator_entry = {11'sd494, 11'sd529};
            7'd123: rotator_entry = {11'sd498, 11'sd526};
            7'd124: rotator_entry = {11'sd501, 11'sd523};
            7'd125: rotator_entry = {11'sd504, 11'sd520};
            7'd126: rotator_entry = {11'sd507, 11'sd517};
            7'd127: rotator_entry = {11'sd510, 11'sd514};
            default: rotator_entry = '0;
        endcase
    endfunction

    // =======================================================================
    // Clock gates
    // =======================================================================

    logic load_clk;
    logic pipe_clk;

    lahr_clock_gate u_gate_load (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (load_clk)
    );

    lahr_clock_gate u_gate_pipe (
        .clk     (clk),
        .enable  (advance),
        .scan_en (scan_en),
        .gclk    (pipe_clk)
    );

    // =======================================================================
    // Burst parameters
    // =======================================================================

    logic signed [15:0] gain_i;
    logic signed [16:0] gain_difference;
    logic signed [16:0] gain_sum;
    logic        [15:0] step;

    always_ff @(posedge load_clk) begin
        gain_i          <= gain[15:0];
        gain_difference <= 17'(signed'(gain[31:16])) - 17'(signed'(gain[15:0]));
        gain_sum        <= 17'(signed'(gain[31:16])) + 17'(signed'(gain[15:0]));
        step            <= frequency;
    end

    // =======================================================================
    // Stage 0: symbol window and rotation phase
    // =======================================================================

    // Entry {valid, phase}: phase in pi/4 units, oldest symbol in entry 0
    logic [8:0][3:0] window;
    logic [3:0]      entering;
    logic [15:0]     phase_base;
    logic [15:0]     phase_addend;
    logic [15:0]     phase;
    logic [3:0]      tap_phase_0;
    logic            in_span_0;
    logic            even_axis_0;

    always_comb begin
        if (!symbol_valid) begin
            entering = 4'b0000;
        end else if (symbol_first) begin
            entering = {1'b1, first_phase};
        end else begin
            entering = {1'b1, window[8][2:0] + phase_step(dibit)};
        end
    end

    always_ff @(posedge pipe_clk) begin
        if (shift) begin
            window <= {entering, window[8:1]};
        end
    end

    // The start phase, step * (n_first - n51 - 1), is built by Horner steps
    // over the offset bits, the first of weight -256.  Each issued sample
    // then adds one step, so stage 0 holds the phase of its own sample.
    always_comb begin
        if (offset_step && offset_first) begin
            phase_base = '0;
        end else if (offset_step) begin
            phase_base = {phase[14:0], 1'b0};
        end else begin
            phase_base = phase;
        end

        if (offset_step && !offset_bit) begin
            phase_addend = '0;
        end else if (offset_step && offset_first) begin
            phase_addend = -step;
        end else if (offset_step || issue) begin
            phase_addend = step;
        end else begin
            phase_addend = '0;
        end
    end

    always_ff @(posedge pipe_clk) begin
        phase       <= phase_base + phase_addend;
        tap_phase_0 <= tap_phase;
        in_span_0   <= in_span;
        even_axis_0 <= even_axis;
    end

    // =======================================================================
    // Stage 1: pulse shaping and rotator
    // =======================================================================

    logic [8:0][11:0]   taps;
    logic signed [11:0] shaped_i_sum;
    logic signed [11:0] shaped_q_sum;
    logic signed [11:0] shaped_i_1;
    logic signed [11:0] shaped_q_1;

    for (genvar j = 0; j < 9; j++) begin : g_tap
        localparam logic [191:0] PLAIN_TAPS = tap_column(j, 1'b0);
        localparam logic [191:0] AXIS_TAPS  = tap_column(j, 1'b1);

        logic axis;

        assign axis    = ((j % 2) == 0) == even_axis_0;
        assign taps[j] = axis ? AXIS_TAPS[12 * tap_phase_0 +: 12] : PLAIN_TAPS[12 * tap_phase_0 +: 12];
    end

    // A symbol at phase q contributes cos(q pi/4) and sin(q pi/4) times its
    // tap, each +1, -1 or 0 for axis and diagonal symbols alike.  Negative
    // terms are inverted and their ones are added as one extra operand.
    always_comb begin
        logic [8:0]  real_used;
        logic [8:0]  real_negative;
        logic [8:0]  imag_used;
        logic [8:0]  imag_negative;
        logic [3:0]  real_ones;
        logic [3:0]  imag_ones;

        for (int j = 0; j < 9; j++) begin
            real_used[j]     = window[j][3] && in_span_0 && window[j][1:0] != 2'd2;
            real_negative[j] = window[j][2:0] inside {3'd3, 3'd4, 3'd5};
            imag_used[j]     = window[j][3] && in_span_0 && window[j][1:0] != 2'd0;
            imag_negative[j] = window[j][2];
        end

        real_ones    = '0;
        imag_ones    = '0;
        shaped_i_sum = '0;
        shaped_q_sum = '0;
        for (int j = 0; j < 9; j++) begin
            real_ones = real_ones + 4'(real_used[j] && real_negative[j]);
            imag_ones = imag_ones + 4'(imag_used[j] && imag_negative[j]);
            shaped_i_sum = shaped_i_sum + (real_used[j] ? (taps[j] ^ {12{real_negative[j]}}) : 12'd0);
            shaped_q_sum = shaped_q_sum + (imag_used[j] ? (taps[j] ^ {12{imag_negative[j]}}) : 12'd0);
        end
        shaped_i_sum = shaped_i_sum + 12'(real_ones);
        shaped_q_sum = shaped_q_sum + 12'(imag_ones);
    end

    always_ff @(posedge pipe_clk) begin
        shaped_i_1 <= shaped_i_sum;
        shaped_q_1 <= shaped_q_sum;
    end

    // Odd octants read the table backwards and negate the sine, then the
    // quadrant turns the result by a multiple of pi/2.
    logic [2:0]         octant;
    logic [1:0]         quadrant;
    logic [21:0]        entry;
    logic signed [10:0] table_cos;
    logic signed [10:0] table_sin;
    logic signed [10:0] rotator_cos;
    logic signed [10:0] rotator_sin;

    always_comb begin
        octant    = phase[15:13];
        quadrant  = 2'(({1'b0, octant} + 4'd1) >> 1);
        entry     = rotator_entry(phase[12:6] ^ {7{octant[0]}});
        table_cos = entry[10:0];
        table_sin = octant[0] ? -entry[21:11] : entry[21:11];
    end

    always_ff @(posedge pipe_clk) begin
        case (quadrant)
            2'd0: begin
                rotator_cos <= table_cos;
                rotator_sin <= table_sin;
            end
            2'd1: begin
                rotator_cos <= -table_sin;
                rotator_sin <= table_cos;
            end
            2'd2: begin
                rotator_cos <= -table_cos;
                rotator_sin <= -table_sin;
            end
            default: begin
                rotator_cos <= table_sin;
                rotator_sin <= -table_cos;
            end
        endcase
    end

    // =======================================================================
    // Stage 2: operand sums
    // =======================================================================

    logic signed [11:0] shaped_i;
    logic signed [11:0] shaped_q;
    logic signed [12:0] shaped_s;
    logic signed [10:0] rotator_c;
    logic signed [11:0] rotator_d_minus_c;
    logic signed [11:0] rotator_c_plus_d;

    always_ff @(posedge pipe_clk) begin
        shaped_i          <= shaped_i_1;
        shaped_q          <= shaped_q_1;
        shaped_s          <= 13'(shaped_i_1) + 13'(shaped_q_1);
        rotator_c         <= rotator_cos;
        rotator_d_minus_c <= 12'(rotator_sin) - 12'(rotator_cos);
        rotator_c_plus_d  <= 12'(rotator_cos) + 12'(rotator_sin);
    end

    // =======================================================================
    // Stage 3: rotation products
    // =======================================================================

    // Complex product with three multipliers:
    // re = c(u_i + u_q) - u_q(c + d), im = c(u_i + u_q) + u_i(d - c).
    // The products drop 6 bits that lie far below the rounding point.
    logic signed [15:0] rotated_common;
    logic signed [15:0] rotated_real;
    logic signed [15:0] rotated_imag;

    always_ff @(posedge pipe_clk) begin
        rotated_common <= 16'(24'(rotator_c * shaped_s) >>> 6);
        rotated_real   <= 16'(24'(shaped_q * rotator_c_plus_d) >>> 6);
        rotated_imag   <= 16'(24'(shaped_i * rotator_d_minus_c) >>> 6);
    end

    // =======================================================================
    // Stage 4: rotated samples
    // =======================================================================

    logic signed [10:0] rotated_i;
    logic signed [10:0] rotated_q;
    logic signed [10:0] rotated_s;

    always_ff @(posedge pipe_clk) begin
        rotated_i <= 11'((17'(rotated_common) - 17'(rotated_real) + 17'sd16) >>> 5);
        rotated_q <= 11'((17'(rotated_common) + 17'(rotated_imag) + 17'sd16) >>> 5);
        rotated_s <= 11'(((18'(rotated_common) <<< 1) + 18'(rotated_imag) - 18'(rotated_real) + 18'sd16) >>> 5);
    end

    // =======================================================================
    // Stage 5: gain products
    // =======================================================================

    logic signed [20:0] gained_common;
    logic signed [21:0] gained_real;
    logic signed [21:0] gained_imag;

    always_ff @(posedge pipe_clk) begin
        gained_common <= 21'(27'(gain_i * rotated_s) >>> 6);
        gained_real   <= 22'(28'(rotated_q * gain_sum) >>> 6);
        gained_imag   <= 22'(28'(rotated_i * gain_difference) >>> 6);
    end

    // =======================================================================
    // Stage 6: rounding and saturation
    // =======================================================================

    function automatic logic [15:0] saturate(input logic signed [19:0] value);
        if (value > 20'sd32767) begin
            saturate = 16'h7FFF;
        end else if (value < -20'sd32768) begin
            saturate = 16'h8000;
        end else begin
            saturate = value[15:0];
        end
    endfunction

    always_ff @(posedge pipe_clk) begin
        sample[15:0]  <= saturate(20'((23'(gained_common) - 23'(gained_real) + 23'sd4) >>> 3));
        sample[31:16] <= saturate(20'((23'(gained_common) + 23'(gained_imag) + 23'sd4) >>> 3));
    end

endmodule
