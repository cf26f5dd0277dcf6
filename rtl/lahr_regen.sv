// ===========================================================================
// lahr_regen.sv   Burst regenerator with two subtract slots
// ===========================================================================

module lahr_regen (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,

    input  logic [1:0]     regen_start,
    output logic [1:0]     regen_done,

    input  logic [2:0]     result_carrier,
    input  logic           result_half,
    input  logic [9:0]     result_tau,
    input  logic [31:0]    result_gain0,
    input  logic [31:0]    result_gain1,
    input  logic [15:0]    result_freq0,
    input  logic [15:0]    result_freq1,
    // Dibit 0 has no phase reference and is never regenerated
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [205:0]   result_dibits,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic [1:0]     sub_start,
    output logic [5:0]     sub_carrier,
    output logic [1:0]     sub_half,
    output logic [15:0]    sub_first_word,
    output logic [15:0]    sub_words,
    output logic [1:0]     sub_valid,
    output logic [127:0]   sub_data,
    input  logic [1:0]     sub_ready,
    input  logic [1:0]     sub_done
);

    localparam logic [2:0] IDLE  = 3'd0;
    localparam logic [2:0] PREP  = 3'd1;
    localparam logic [2:0] SETUP = 3'd2;
    localparam logic [2:0] RUN   = 3'd3;
    localparam logic [2:0] DRAIN = 3'd4;

    // Stages from a command to the sample register of the paths
    localparam int DEPTH = 7;

    // Symbol phase step in pi/4 units for dibit {B1, B2}
    function automatic logic [2:0] phase_step(input logic [1:0] bits);
        phase_step = {bits[1], bits[1] ^ bits[0], 1'b1};
    endfunction

    // Per-slot controls to the paths
    logic [1:0] slot_load;
    logic [1:0] slot_advance;
    logic [1:0] slot_shift;
    logic [1:0] slot_symbol_valid;
    logic [1:0] slot_symbol_first;
    logic [5:0] slot_first_phase;
    logic [3:0] slot_dibit;
    logic [1:0] slot_offset_step;
    logic [1:0] slot_offset_first;
    logic [1:0] slot_offset_bit;
    logic [1:0] slot_issue;
    logic [7:0] slot_tap_phase;
    logic [1:0] slot_in_span;
    logic [1:0] slot_even_axis;

    // Checks start at the first reset, because the state before it is
    // random and the internal reset can be high for the first edges.
    bit checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    for (genvar s = 0; s < 2; s++) begin : g_slot

        logic [2:0] state;
        logic       advance;
        logic       load;
        logic       load_clk;
        logic       pipe_clk;
        logic       port_done;

        // ===================================================================
        // Burst parameters
        // ===================================================================

        // Dibit k (1 to 102) is held in bits 2k-1:2k-2
        logic signed [9:0] tau;
        logic [203:0]      dibits;

        assign load = regen_start[s] && state == IDLE;

        lahr_clock_gate u_gate_load (
            .clk     (clk),
            .enable  (load),
            .scan_en (scan_en),
            .gclk    (load_clk)
        );

        always_ff @(posedge load_clk) begin
            tau    <= result_tau;
            dibits <= result_dibits[205:2];
        end

        // ===================================================================
        // Span of the pass
        // ===================================================================

        logic signed [7:0]  tau_sample;
        logic signed [10:0] span_start;
        logic signed [10:0] span_end;
        logic [8:0]         low_next;
        logic [8:0]         high_next;
        logic [7:0]         first_word_next;
        logic [7:0]         words_next;
        logic [8:0]         centre;
        logic [8:0]         offset_next;
        logic signed [11:0] position_next;
        logic [2:0]         first_phase_next;

        always_comb begin
            tau_sample = 8'(tau >>> 2);
            span_start = 11'(tau_sample) - 11'sd16;
            span_end   = 11'(tau_sample) + 11'sd424;
            low_next   = span_start < 11'sd0 ? 9'd0 : 9'(span_start);
            high_next  = span_end > 11'sd509 ? 9'd509 : 9'(span_end);

            first_word_next = 8'(low_next >> 1);
            words_next      = 8'(high_next >> 1) - first_word_next + 8'd1;

            // The training centre n51 is the sample nearest (tau + 816)/4,
            // with halves rounded up.
            centre      = 9'((12'(tau) + 12'sd818) >>> 2);
            offset_next = {first_word_next, 1'b0} - centre - 9'd1;

            // First sample in T/16 units from symbol 0, 4 n_first - tau
            position_next = 12'({first_word_next, 3'b000}) - 12'(tau);

            // Symbol 0 is anchored so that symbol 44 has phase 0
            first_phase_next = '0;
            for (int k = 1; k <= 44; k++) begin
                first_phase_next = first_phase_next - phase_step(dibits[2 * k - 1 -: 2]);
            end
        end

        // ===================================================================
        // Sequencer
        // ===================================================================

        lahr_clock_gate u_gate_pipe (
            .clk     (clk),
            .enable  (advance),
            .scan_en (scan_en),
            .gclk    (pipe_clk)
        );

        logic [3:0]        setup_count;
        logic [8:0]        offset;
        logic signed [8:0] symbol;
        logic [3:0]        tap_phase;
        logic              shift_pending;
        logic [8:0]        remaining;
        logic              leading;
        logic              skip_first;
        logic              skip_last;
        logic [2:1]        first_phase;
        logic [1:0]        symbol_dibit;

        // Commands to the paths, executed at the next advance
        logic              command_shift;
        logic              command_symbol_valid;
        logic              command_symbol_first;
        logic [1:0]        command_dibit;
        logic              command_offset_step;
        logic              command_offset_first;
        logic              command_offset_bit;
        logic              command_issue;
        logic [3:0]        command_tap_phase;
        logic              command_in_span;
        logic              command_even_axis;
        logic [DEPTH-1:0]  valid;

        always_comb begin
            symbol_dibit = '0;
            for (int k = 1; k <= 102; k++) begin
                if (symbol == 9'(k)) begin
                    symbol_dibit = dibits[2 * k - 1 -: 2];
                end
            end
        end

        always_ff @(posedge pipe_clk) begin
            case (state)
                PREP: begin
                    setup_count   <= '0;
                    offset        <= offset_next;
                    symbol        <= 9'((position_next >>> 4) - 12'sd4);
                    tap_phase     <= position_next[3:0];
                    shift_pending <= 1'b0;
                    remaining     <= {words_next, 1'b0};
                    leading       <= 1'b1;
                    skip_first    <= low_next[0];
                    skip_last     <= !high_next[0];
                    first_phase   <= first_phase_next[2:1];
                end
                SETUP: begin
                    setup_count <= setup_count + 4'd1;
                    offset      <= {offset[7:0], 1'b0};
                    symbol      <= symbol + 9'sd1;
                end
                RUN: begin
                    leading       <= 1'b0;
                    tap_phase     <= tap_phase + 4'd4;
                    shift_pending <= tap_phase[3:2] == 2'd3;
                    remaining     <= remaining - 9'd1;
                    if (shift_pending) begin
                        symbol <= symbol + 9'sd1;
                    end
                end
                default: begin
                end
            endcase
        end

        always_ff @(posedge pipe_clk) begin
            command_dibit        <= symbol_dibit;
            command_symbol_valid <= symbol >= 9'sd0 && symbol <= 9'sd102;
            command_symbol_first <= symbol == 9'sd0;
            command_offset_first <= setup_count == 4'd0;
            command_offset_bit   <= offset[8];
            command_tap_phase    <= tap_phase;
            command_in_span      <= !(leading && skip_first) && !(remaining == 9'd1 && skip_last);
            command_even_axis    <= shift_pending ? ~symbol[0] : symbol[0];
        end

        // These stay on the free clock, so that a reset clears them while
        // the gated clock is stopped.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                command_shift       <= 1'b0;
                command_offset_step <= 1'b0;
                command_issue       <= 1'b0;
                valid               <= '0;
            end else if (advance) begin
                command_shift       <= state == SETUP || (state == RUN && shift_pending);
                command_offset_step <= state == SETUP;
                command_issue       <= state == RUN;
                valid               <= {valid[DEPTH-2:0], command_issue};
            end
        end

        // ===================================================================
        // Slot control
        // ===================================================================

        logic       done;
        logic       start;
        logic [2:0] carrier;
        logic       half;
        logic [5:0] first_word;
        logic [7:0] words;

        // Both paths of the slot and its sequencer move together
        assign advance = state != IDLE && (!valid[DEPTH-1] || sub_ready[s]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                state      <= IDLE;
                port_done  <= 1'b0;
                done       <= 1'b0;
                start      <= 1'b0;
                carrier    <= '0;
                half       <= 1'b0;
                first_word <= '0;
                words      <= '0;
            end else begin
                done  <= 1'b0;
                start <= 1'b0;

                case (state)
                    IDLE: begin
                        if (regen_start[s]) begin
                            state     <= PREP;
                            port_done <= 1'b0;
                            carrier   <= result_carrier;
                            half      <= result_half;
                        end
                    end
                    PREP: begin
                        state      <= SETUP;
                        start      <= 1'b1;
                        first_word <= first_word_next[5:0];
                        words      <= words_next;
                    end
                    SETUP: begin
                        if (setup_count == 4'd8) begin
                            state <= RUN;
                        end
                    end
                    RUN: begin
                        if (advance && remaining == 9'd1) begin
                            state <= DRAIN;
                        end
                    end
                    default: begin
                        if (!command_issue && valid == '0 && (port_done || sub_done[s])) begin
                            state <= IDLE;
                            done  <= 1'b1;
                        end
                    end
                endcase

                if (state != IDLE && sub_done[s]) begin
                    port_done <= 1'b1;
                end
            end
        end

        always @(posedge clk) begin
            if (checks_armed && rst_n && regen_start[s]) begin
                assert (state == IDLE) else $error("regen_start to busy regenerator slot %0d", s);
            end
        end

        assign regen_done[s]              = done;
        assign sub_start[s]               = start;
        assign sub_carrier[3 * s +: 3]    = carrier;
        assign sub_half[s]                = half;
        assign sub_first_word[8 * s +: 8] = {2'b00, first_word};
        assign sub_words[8 * s +: 8]      = words;
        assign sub_valid[s]               = valid[DEPTH-1];

        assign slot_load[s]              = load;
        assign slot_advance[s]           = advance;
        assign slot_shift[s]             = command_shift;
        assign slot_symbol_valid[s]      = command_symbol_valid;
        assign slot_symbol_first[s]      = command_symbol_first;
        assign slot_first_phase[3*s +: 3] = {first_phase, 1'b0};
        assign slot_dibit[2*s +: 2]      = command_dibit;
        assign slot_offset_step[s]       = command_offset_step;
        assign slot_offset_first[s]      = command_offset_first;
        assign slot_offset_bit[s]        = command_offset_bit;
        assign slot_issue[s]             = command_issue;
        assign slot_tap_phase[4*s +: 4]  = command_tap_phase;
        assign slot_in_span[s]           = command_in_span;
        assign slot_even_axis[s]         = command_even_axis;

    end

    // =======================================================================
    // Datapaths, path p = 2 * slot + branch
    // =======================================================================

    for (genvar p = 0; p < 4; p++) begin : g_path
        localparam int SLOT = p / 2;

        lahr_regen_path u_path (
            .clk          (clk),
            .scan_en      (scan_en),
            .load         (slot_load[SLOT]),
            .gain         (p % 2 == 0 ? result_gain0 : result_gain1),
            .frequency    (p % 2 == 0 ? result_freq0 : result_freq1),
            .advance      (slot_advance[SLOT]),
            .shift        (slot_shift[SLOT]),
            .symbol_valid (slot_symbol_valid[SLOT]),
            .symbol_first (slot_symbol_first[SLOT]),
            .first_phase  (slot_first_phase[3 * SLOT +: 3]),
            .dibit        (slot_dibit[2 * SLOT +: 2]),
            .offset_step  (slot_offset_step[SLOT]),
            .offset_first (slot_offset_first[SLOT]),
            .offset_bit   (slot_offset_bit[SLOT]),
            .issue        (slot_issue[SLOT]),
            .tap_phase    (slot_tap_phase[4 * SLOT +: 4]),
            .in_span      (slot_in_span[SLOT]),
            .even_axis    (slot_even_axis[SLOT]),
            .sample       (sub_data[32 * p +: 32])
        );
    end

endmodule
