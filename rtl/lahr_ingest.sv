// ===========================================================================
// lahr_ingest.sv   Sample ingest and per-stream packing
// ===========================================================================

module lahr_ingest (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [31:0]  s_tdata,
    input  logic [3:0]   s_tdest,
    input  logic         s_tlast,
    input  logic         s_tvalid,
    output logic         s_tready,

    output logic [1:0]   wr_valid,
    output logic [3:0]   wr_carrier,
    output logic [1:0]   wr_branch,
    output logic [1:0]   wr_part,
    output logic [17:0]  wr_address,
    output logic [63:0]  wr_data,
    input  logic [7:0]   wr_ready,

    output logic [7:0]   slot_ready,
    output logic [7:0]   slot_half,
    input  logic [15:0]  busy_half,

    output logic [7:0]   event_skipped,
    output logic [7:0]   event_overrun,
    output logic [15:0]  event_tlast_error
);

    localparam int          STREAMS     = 16;
    localparam int          CARRIERS    = 8;
    localparam int          ROW_STREAMS = 8;
    localparam logic [8:0]  LAST_SAMPLE = 9'd509;

    // ========================================================================
    // Beat register
    // ========================================================================

    logic         beat_valid;
    logic [3:0]   beat_stream;
    logic         beat_last;
    logic [31:0]  beat_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= s_tvalid & s_tready;
        end
    end

    always_ff @(posedge clk) begin
        beat_stream <= s_tdest;
        beat_last   <= s_tlast;
        beat_data   <= s_tdata;
    end

    // ========================================================================
    // State
    // ========================================================================

    // Per stream
    logic [STREAMS-1:0][8:0]    sample_count;
    logic [STREAMS-1:0][63:0]   hold_data;
    logic [STREAMS-1:0][8:0]    hold_address;
    logic [STREAMS-1:0]         hold_valid;
    logic [STREAMS-1:0]         ended;

    // Per carrier
    logic [CARRIERS-1:0]        drop;
    logic [CARRIERS-1:0]        half;
    logic [CARRIERS-1:0]        pending;
    logic [CARRIERS-1:0]        outstanding;
    logic [CARRIERS-1:0]        outstanding_half;

    // Row buses
    logic [1:0][2:0]            row_select;

    // ========================================================================
    // Beat decisions
    // ========================================================================

    logic [2:0]   beat_carrier;
    logic [3:0]   other_stream;
    logic [8:0]   sample;
    logic         carrier_drop;
    logic         fill_half;
    logic         self_ended;
    logic         other_ended;
    logic         take_normal;
    logic         is_overrun;
    logic         is_tlast_error;
    logic         is_good_end;
    logic         is_store;
    logic         is_word;
    logic         is_both_end;
    logic         is_drop_beat;
    logic         is_exit;

    always_comb begin
        beat_carrier = beat_stream[3:1];
        other_stream = {beat_carrier, ~beat_stream[0]};
        sample       = sample_count[beat_stream];
        carrier_drop = drop[beat_carrier];
        fill_half    = half[beat_carrier];
        self_ended   = ended[beat_stream];
        other_ended  = ended[other_stream];

        take_normal    = beat_valid & ~carrier_drop;
        is_overrun     = take_normal & (sample == 9'd0) & busy_half[{beat_carrier, fill_half}];
        is_tlast_error = take_normal & ~is_overrun
                         & (self_ended
                            | (beat_last & (sample != LAST_SAMPLE))
                            | (~beat_last & (sample > LAST_SAMPLE)));
        is_store       = take_normal & ~is_overrun & ~is_tlast_error;
        is_good_end    = is_store & beat_last;
        is_word        = is_store & sample[0];
        is_both_end    = is_good_end & other_ended;

        // A beat that starts dropping also counts as a drop beat, so an error
        // beat with tlast, or a branch that had already ended, can close the
        // skipped subslot at once.
        is_drop_beat = (beat_valid & carrier_drop) | is_overrun | is_tlast_error;
        is_exit      = is_drop_beat & beat_last & other_ended;
    end

    // ========================================================================
    // Row bus selection
    // ========================================================================

    logic [1:0]                 row_start;
    logic [1:0][2:0]            row_pick;
    logic [STREAMS-1:0]         hold_free;
    logic [CARRIERS-1:0]        word_start;
    logic [CARRIERS-1:0]        beat_zero;
    logic [CARRIERS-1:0]        start_half;

    always_comb begin
        hold_free  = '0;
        word_start = '0;
        beat_zero  = '0;
        start_half = '0;
        for (int r = 0; r < 2; r++) begin
            logic [ROW_STREAMS-1:0] eligible;
            row_start[r] = 1'b0;
            row_pick[r]  = '0;
            for (int i = 0; i < ROW_STREAMS; i++) begin
                eligible[i] = hold_valid[ROW_STREAMS*r + i] & wr_ready[4*r + i/2];
            end

            // Round robin after the last stream served
            for (int k = 1; k <= ROW_STREAMS; k++) begin
                logic [2:0] index;
                index = row_select[r] + 3'(k);
                if (!row_start[r] && eligible[index]) begin
                    row_start[r] = 1'b1;
                    row_pick[r]  = index;
                end
            end

            if (wr_valid[r] && !wr_part[r]) begin
                row_start[r] = 1'b0;
                hold_free[{1'(r), row_select[r]}] = 1'b1;
                beat_zero[{1'(r), row_select[r][2:1]}] = 1'b1;
            end
            if (row_start[r]) begin
                word_start[{1'(r), row_pick[r][2:1]}] = 1'b1;
                start_half[{1'(r), row_pick[r][2:1]}] = hold_address[{1'(r), row_pick[r]}][8];
            end
        end
    end

    // ========================================================================
    // Next state
    // ========================================================================

    logic [STREAMS-1:0][8:0]    sample_count_next;
    logic [STREAMS-1:0]         hold_valid_next;
    logic [STREAMS-1:0]         ended_next;
    logic [STREAMS-1:0]         pack_even_next;
    logic [CARRIERS-1:0]        drop_next;
    logic [CARRIERS-1:0]        half_next;
    logic [CARRIERS-1:0]        pending_next;
    logic [CARRIERS-1:0]        handover;
    logic [CARRIERS-1:0]        old_half;

    always_comb begin
        sample_count_next = sample_count;
        hold_valid_next   = hold_valid & ~hold_free;
        ended_next        = ended;
        drop_next         = drop;
        half_next         = half;

        // Selected stream
        if (is_store) begin
            sample_count_next[beat_stream] = sample + 9'd1;
        end
        if (is_word) begin
            hold_valid_next[beat_stream] = 1'b1;
        end
        if (is_good_end) begin
            ended_next[beat_stream] = 1'b1;
        end
        if (is_drop_beat) begin
            ended_next[beat_stream]  = beat_last;
            drop_next[beat_carrier]  = 1'b1;
        end

        // Subslot boundary of the carrier
        if (is_both_end || is_exit) begin
            sample_count_next[{beat_carrier, 1'b0}] = '0;
            sample_count_next[{beat_carrier, 1'b1}] = '0;
            ended_next[{beat_carrier, 1'b0}]        = 1'b0;
            ended_next[{beat_carrier, 1'b1}]        = 1'b0;
        end
        if (is_both_end) begin
            half_next[beat_carrier] = ~fill_half;
        end
        if (is_exit) begin
            drop_next[beat_carrier] = 1'b0;
        end

        // Handover once the old half's last words are in the buffers
        for (int c = 0; c < CARRIERS; c++) begin
            logic old_in_hold;
            old_half[c]  = ~half[c];
            old_in_hold  = (hold_valid[2*c]     & (hold_address[2*c][8]     == old_half[c]))
                         | (hold_valid[2*c + 1] & (hold_address[2*c + 1][8] == old_half[c]));
            handover[c]  = pending[c] & ~old_in_hold
                         & ~(outstanding[c] & (outstanding_half[c] == old_half[c]));
            pending_next[c] = pending[c] & ~handover[c];
        end
        if (is_both_end) begin
            pending_next[beat_carrier] = 1'b1;
        end

        for (int s = 0; s < STREAMS; s++) begin
            pack_even_next[s] = sample_count_next[s][0] & ~drop_next[s/2];
        end
    end

    // ========================================================================
    // Control registers
    // ========================================================================

    logic danger;

    always_comb begin
        danger = |(hold_valid_next & pack_even_next)
               | (s_tvalid & s_tready & hold_valid_next[s_tdest]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count     <= '0;
            hold_valid       <= '0;
            ended            <= '0;
            drop             <= '1;
            half             <= '0;
            pending          <= '0;
            s_tready         <= 1'b0;
        end else begin
            sample_count     <= sample_count_next;
            hold_valid       <= hold_valid_next;
            ended            <= ended_next;
            drop             <= drop_next;
            half             <= half_next;
            pending          <= pending_next;
            s_tready         <= ~danger;
        end
    end

    // ========================================================================
    // Packing and hold
    // ========================================================================

    // Each stream's registers load on a gated clock, which saves a hold
    // multiplexer on every one of their 1,680 bits.
    for (genvar s = 0; s < STREAMS; s++) begin : g_stream
        logic        pack_clock;
        logic        hold_clock;
        logic [31:0] pack;
        logic [63:0] word;
        logic [8:0]  address;

        lahr_clock_gate u_pack_gate (
            .clk     (clk),
            .enable  (beat_valid & (beat_stream == 4'(s))),
            .scan_en (scan_en),
            .gclk    (pack_clock)
        );

        lahr_clock_gate u_hold_gate (
            .clk     (clk),
            .enable  (is_word & (beat_stream == 4'(s))),
            .scan_en (scan_en),
            .gclk    (hold_clock)
        );

        always_ff @(posedge pack_clock) begin
            pack <= beat_data;
        end

        always_ff @(posedge hold_clock) begin
            word    <= {beat_data, pack};
            address <= {fill_half, sample[8:1]};
        end

        assign hold_data[s]    = word;
        assign hold_address[s] = address;
    end

    // ========================================================================
    // Row buses
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid         <= '0;
            wr_part          <= '0;
            row_select       <= '0;
            outstanding      <= '0;
            outstanding_half <= '0;
        end else begin
            for (int r = 0; r < 2; r++) begin
                if (wr_valid[r] && !wr_part[r]) begin
                    wr_part[r] <= 1'b1;
                end else begin
                    wr_valid[r] <= row_start[r];
                    wr_part[r]  <= 1'b0;
                    if (row_start[r]) begin
                        row_select[r] <= row_pick[r];
                    end
                end
            end

            // The port drops wr_ready one cycle after beat 0, so a high
            // wr_ready outside that beat means every word it took is written.
            for (int c = 0; c < CARRIERS; c++) begin
                if (word_start[c]) begin
                    outstanding[c]      <= 1'b1;
                    outstanding_half[c] <= start_half[c];
                end else if (wr_ready[c] && !beat_zero[c]) begin
                    outstanding[c]      <= 1'b0;
                end
            end
        end
    end

    // Bus data loads every cycle, so that the idle value needs no hold
    always_ff @(posedge clk) begin
        for (int r = 0; r < 2; r++) begin
            logic [2:0]  index;
            logic [63:0] selected;
            logic        second_beat;
            second_beat = wr_valid[r] & ~wr_part[r];
            index       = second_beat ? row_select[r] : row_pick[r];
            selected    = hold_data[{1'(r), index}];
            wr_address[9*r +: 9]  <= hold_address[{1'(r), index}];
            wr_data[32*r +: 32]   <= second_beat ? selected[63:32] : selected[31:0];
            wr_carrier[2*r +: 2]  <= index[2:1];
            wr_branch[r]          <= index[0];
        end
    end

    // ========================================================================
    // Handover and events
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_ready        <= '0;
            slot_half         <= '0;
            event_skipped     <= '0;
            event_overrun     <= '0;
            event_tlast_error <= '0;
        end else begin
            slot_ready        <= handover;
            slot_half         <= (slot_half & ~handover) | (old_half & handover);
            event_skipped     <= '0;
            event_overrun     <= '0;
            event_tlast_error <= '0;
            if (is_exit) begin
                event_skipped[beat_carrier] <= 1'b1;
            end
            if (is_overrun) begin
                event_overrun[beat_carrier] <= 1'b1;
            end
            if (is_tlast_error) begin
                event_tlast_error[beat_stream] <= 1'b1;
            end
        end
    end

endmodule
