// ===========================================================================
// lahr_tb_stream.svh   Sample source, record monitor and checker
// ===========================================================================

    // =======================================================================
    // Case files
    // =======================================================================

    localparam int SAMPLES       = 510;
    localparam int SAMPLE_WORDS  = 262144;
    localparam int EXPECT_WORDS  = 8192;
    localparam int RECORD_WORDS  = 48;
    localparam int SUBSLOT_WORDS = 8;
    localparam int MAX_SUBSLOTS  = 32;

    logic [31:0] sample_memory [SAMPLE_WORDS];
    logic [31:0] expect_memory [EXPECT_WORDS];
    int case_subslots;
    int case_records;

    task automatic load_case(input string name);
        $readmemh({"tests/cases/", name, ".samples.hex"}, sample_memory);
        $readmemh({"tests/cases/", name, ".expect.hex"}, expect_memory);
        if (expect_memory[0] !== 32'h4C52_0001)
            fail({"case file format of ", name});
        case_subslots = int'(expect_memory[1]);
        case_records  = int'(expect_memory[2]);
        if (int'(expect_memory[3]) > SAMPLE_WORDS || case_subslots > MAX_SUBSLOTS)
            fail({"case too large: ", name});
    endtask

    function automatic logic [31:0] subslot_word(input int subslot, input int index);
        return expect_memory[4 + SUBSLOT_WORDS * subslot + index];
    endfunction

    function automatic logic [7:0] subslot_mask(input int subslot);
        return subslot_word(subslot, 0)[7:0];
    endfunction

    function automatic logic [31:0] subslot_config(input int subslot);
        return subslot_word(subslot, 1);
    endfunction

    function automatic int count_low(input int subslot, input int carrier);
        return int'(subslot_word(subslot, 4) >> (4 * carrier)) & 15;
    endfunction

    function automatic int count_high(input int subslot, input int carrier);
        return int'(subslot_word(subslot, 5) >> (4 * carrier)) & 15;
    endfunction

    function automatic int record_base(input int record);
        return 4 + SUBSLOT_WORDS * case_subslots + RECORD_WORDS * record;
    endfunction

    function automatic int find_record(input int subslot, input int carrier, input int index);
        for (int r = 0; r < case_records; r++) begin
            int base = record_base(r);
            if (int'(expect_memory[base]) == carrier && int'(expect_memory[base + 1]) == subslot
                    && int'(expect_memory[base + 2]) == index)
                return r;
        end
        return -1;
    endfunction

    // Sample n of stream b of carrier c in a subslot, as stored by the model
    function automatic logic [31:0] sample_of(input int subslot, input int carrier,
                                              input int branch, input int n);
        int position = 0;
        logic [7:0] mask = subslot_mask(subslot);
        for (int c = 0; c < carrier; c++)
            position += int'(mask[c]);
        return sample_memory[int'(subslot_word(subslot, 2)) + (2 * position + branch) * SAMPLES + n];
    endfunction

    // =======================================================================
    // Sample source
    // =======================================================================

    longint last_beat_cycle [MAX_SUBSLOTS];
    longint beats_sent = 0;

    // Called at a drive point; keeps tvalid high across beats and returns
    // at the drive point after the edge that took the beat.
    task automatic stream_beat(input int stream, input logic [31:0] data, input bit last);
        bit taken;
        s_axis_tdata  = data;
        s_axis_tdest  = 4'(stream);
        s_axis_tlast  = last;
        s_axis_tvalid = 1'b1;
        do begin
            taken = s_axis_tready;
            core_tick();
        end while (!taken);
        beats_sent++;
    endtask

    task automatic stream_idle();
        s_axis_tvalid = 1'b0;
        s_axis_tlast  = 1'b0;
    endtask

    // One beat with tlast on every stream ends the drop that follows a
    // core reset.
    task automatic sync_streams(input logic [7:0] carriers = 8'hFF);
        core_tick();
        for (int s = 0; s < 16; s++)
            if (carriers[s / 2])
                stream_beat(s, 32'h0, 1'b1);
        stream_idle();
        for (int c = 0; c < 8; c++)
            if (carriers[c])
                tally_skipped[c]++;
    endtask

    localparam int ORDER_INTERLEAVED = 0;
    localparam int ORDER_STREAMS     = 1;

    // Feeds the carriers of one case subslot from sample first to sample
    // last; the subslot is counted as processed when it reaches sample 509.
    task automatic feed_subslot(input int subslot, input int order = ORDER_INTERLEAVED,
                                input int first = 0, input int last = SAMPLES - 1,
                                input bit count = 1);
        logic [7:0] mask = subslot_mask(subslot);
        core_tick();
        if (order == ORDER_INTERLEAVED) begin
            for (int n = first; n <= last; n++)
                for (int c = 0; c < 8; c++)
                    if (mask[c])
                        for (int b = 0; b < 2; b++)
                            stream_beat(2 * c + b, sample_of(subslot, c, b, n), n == SAMPLES - 1);
        end else begin
            for (int c = 0; c < 8; c++)
                if (mask[c])
                    for (int b = 0; b < 2; b++)
                        for (int n = first; n <= last; n++)
                            stream_beat(2 * c + b, sample_of(subslot, c, b, n), n == SAMPLES - 1);
        end
        stream_idle();
        if (last == SAMPLES - 1) begin
            last_beat_cycle[subslot] = cycle;
            if (count)
                for (int c = 0; c < 8; c++)
                    if (mask[c])
                        note_processed(c, subslot);
        end
    endtask

    // =======================================================================
    // Subslot bookkeeping
    // =======================================================================

    // The n-th subslot that carrier c processed since the core reset came
    // from case subslot slot_case[c][n].
    int record_partial = 0;
    int slot_case [8][64];
    int slot_count [8];
    int seq_next;
    int seq_last;
    bit expect_no_gaps = 1'b1;

    task automatic note_processed(input int carrier, input int subslot);
        slot_case[carrier][slot_count[carrier]] = subslot;
        slot_count[carrier]++;
        tally_processed[carrier]++;
    endtask

    task automatic core_reset_bookkeeping();
        for (int c = 0; c < 8; c++)
            slot_count[c] = 0;
        seq_next = 0;
        seq_last = -1;
        clear_tallies();
        record_partial = 0;
    endtask

    // =======================================================================
    // Record monitor
    // =======================================================================

    logic [63:0] record_beats [8];
    int  records_seen   = 0;
    int  records_exact  = 0;
    int  records_loose  = 0;
    int  received [MAX_SUBSLOTS][8];
    longint last_record_cycle [MAX_SUBSLOTS];
    int  record_taus  [MAX_SUBSLOTS][8][8];
    int  record_bins  [MAX_SUBSLOTS][8][8];
    int  record_metric [MAX_SUBSLOTS][8][8];
    int  record_floor [MAX_SUBSLOTS][8][8];
    bit  record_cancelled [MAX_SUBSLOTS][8][8];
    int  seq_seen [$];

    task automatic clear_received();
        for (int j = 0; j < MAX_SUBSLOTS; j++) begin
            last_record_cycle[j] = 0;
            last_beat_cycle[j] = 0;
            for (int c = 0; c < 8; c++)
                received[j][c] = 0;
        end
        seq_seen.delete();
    endtask

    // The receiver is reset with rst_core_n and drops a cut record.
    always begin
        check_point();
        if (core_low_edges >= 1 || core_held) begin
            record_partial = 0;
        end else if (m_axis_tvalid && m_axis_tready) begin
            if (record_partial < 8)
                record_beats[record_partial] = m_axis_tdata;
            if (m_axis_tlast !== (record_partial == 7))
                fail($sformatf("m_axis_tlast %0d on beat %0d", m_axis_tlast, record_partial));
            record_partial++;
            if (m_axis_tlast) begin
                if (record_partial == 8)
                    check_record();
                record_partial = 0;
            end
        end
    end

    function automatic int signed_field(input logic [31:0] value, input int bits);
        logic [31:0] extended = value;
        if (value[bits - 1])
            extended = value | ~((32'd1 << bits) - 1);
        return int'(extended);
    endfunction

    function automatic bit in_range(input int value, input int low, input int high);
        return value >= low && value <= high;
    endfunction

    function automatic int bin_distance(input int a, input int b);
        int d = (a - b + 8) % 8;
        return d > 4 ? 8 - d : d;
    endfunction

    // =======================================================================
    // Record checker
    // =======================================================================

    task automatic check_record();
        logic [63:0] beat0 = record_beats[0];
        logic [63:0] beat1 = record_beats[1];
        logic [63:0] beat2 = record_beats[2];
        logic [63:0] beat3 = record_beats[3];
        logic [255:0] dibits = {record_beats[7], record_beats[6], record_beats[5], record_beats[4]};
        int sequence_number = int'(beat0[59:44]);
        int carrier   = int'(beat0[43:41]);
        bit cancelled = !beat0[40];
        int index     = int'(beat0[39:37]);
        int count     = int'(beat0[36:31]);
        int number    = int'(beat0[30:15]);
        int tau       = signed_field(32'(beat1[63:54]), 10);
        int bin       = int'(beat1[53:51]);
        int metric    = int'(beat1[47:24]);
        int floor     = int'(beat1[23:0]);
        int subslot;
        int max_cancel;
        int record;
        string where;

        records_seen++;
        where = $sformatf("record seq %0d carrier %0d subslot %0d index %0d", sequence_number,
                          carrier, number, index);

        // framing
        if (beat0[63:60] != 4'd8)
            fail({where, ": length not 8"});
        if (beat0[14:0] != 0 || beat1[50:48] != 0 || beat3[31:0] != 0 || dibits[255:206] != 0
                || dibits[1:0] != 0)
            fail({where, ": bits that must be 0 are set"});
        if (sequence_number <= seq_last)
            fail($sformatf("%s: sequence after %0d", where, seq_last));
        else if (expect_no_gaps && sequence_number != seq_last + 1)
            fail($sformatf("%s: sequence gap after %0d", where, seq_last));
        seq_last = sequence_number;
        seq_seen.push_back(sequence_number);

        // which subslot the bench fed
        if (number >= slot_count[carrier]) begin
            fail({where, ": no such subslot was fed since the core reset"});
            return;
        end
        subslot = slot_case[carrier][number];
        max_cancel = int'(subslot_config(subslot)[26:24]);
        last_record_cycle[subslot] = cycle;
        if (index != received[subslot][carrier] && expect_no_gaps)
            fail($sformatf("%s: expected index %0d", where, received[subslot][carrier]));
        if (index > 7) return;
        received[subslot][carrier]++;
        if (received[subslot][carrier] > count_high(subslot, carrier))
            fail($sformatf("%s: more than %0d records", where, count_high(subslot, carrier)));

        // rules that hold for every record
        if (cancelled != (index < max_cancel))
            fail($sformatf("%s: not_cancelled %0d with MAX_CANCEL %0d", where, !cancelled, max_cancel));
        if (index > max_cancel)
            fail($sformatf("%s: index above MAX_CANCEL %0d", where, max_cancel));
        if (count < 1 || count > 32)
            fail($sformatf("%s: candidate count %0d", where, count));
        if (tau < -2 || tau > 382)
            fail($sformatf("%s: tau %0d", where, tau));
        record_taus[subslot][carrier][index]      = tau;
        record_bins[subslot][carrier][index]      = bin;
        record_metric[subslot][carrier][index]    = metric;
        record_floor[subslot][carrier][index]     = floor;
        record_cancelled[subslot][carrier][index] = cancelled;
        for (int i = 0; i < index; i++) begin
            int radius = int'(subslot_config(subslot)[22:16]);
            if (record_cancelled[subslot][carrier][i] && bin_distance(bin, record_bins[subslot][carrier][i]) <= 1
                    && (tau - record_taus[subslot][carrier][i] < 4 * radius)
                    && (record_taus[subslot][carrier][i] - tau < 4 * radius))
                fail($sformatf("%s: tau %0d bin %0d repeats cancelled record %0d (tau %0d bin %0d)",
                               where, tau, bin, i, record_taus[subslot][carrier][i],
                               record_bins[subslot][carrier][i]));
            if (number > 0 && floor != record_floor[subslot][carrier][i])
                fail($sformatf("%s: floor %0d differs from record %0d (%0d) of one subslot",
                               where, floor, i, record_floor[subslot][carrier][i]));
        end

        // against the model
        record = find_record(subslot, carrier, index);
        if (record < 0) begin
            if (index >= count_low(subslot, carrier) && count_low(subslot, carrier) != count_high(subslot, carrier))
                return;
            fail({where, ": the model makes no such record"});
            return;
        end
        check_model_fields(record, where, count, tau, bin, metric, floor, beat2, beat3, dibits);
    endtask

    task automatic check_model_fields(input int record, input string where, input int count,
                                      input int tau, input int bin, input int metric,
                                      input int floor, input logic [63:0] beat2,
                                      input logic [63:0] beat3, input logic [255:0] dibits);
        int base = record_base(record);
        bit loose = expect_memory[base + 3][1];
        bit clean = !expect_memory[base + 3][2];
        bit held  = expect_memory[base + 3][3];
        logic [255:0] expected_dibits;
        logic [255:0] mask;
        int gain [4];
        int freq [2];

        // A held record is checked against its burst even where the model
        // leaves the head of the search open.
        if (loose) begin
            records_loose++;
            $display("[%0d] %s: loose, tau %0d bin %0d metric %0d floor %0d (model tau %0d)", cycle,
                     where, tau, bin, metric, floor, signed_field(expect_memory[base + 40], 32));
            if (!held)
                return;
        end else begin
            records_exact++;
            if (!in_range(count, int'(expect_memory[base + 4]), int'(expect_memory[base + 5])))
                fail($sformatf("%s: count %0d, model %0d..%0d", where, count, expect_memory[base + 4],
                               expect_memory[base + 5]));
            if (bin != int'(expect_memory[base + 8]))
                fail($sformatf("%s: bin %0d, model %0d", where, bin, expect_memory[base + 8]));
            if (!in_range(metric, int'(expect_memory[base + 10]), int'(expect_memory[base + 11])))
                fail($sformatf("%s: metric %0d, model %0d..%0d", where, metric, expect_memory[base + 10],
                               expect_memory[base + 11]));
            if (!in_range(floor, int'(expect_memory[base + 12]), int'(expect_memory[base + 13])))
                fail($sformatf("%s: floor %0d, model %0d..%0d", where, floor, expect_memory[base + 12],
                               expect_memory[base + 13]));
        end
        if (!in_range(tau, signed_field(expect_memory[base + 6], 32), signed_field(expect_memory[base + 7], 32)))
            fail($sformatf("%s: tau %0d, expected %0d..%0d", where, tau,
                           signed_field(expect_memory[base + 6], 32), signed_field(expect_memory[base + 7], 32)));
        if (!clean)
            return;

        // a clean record against its transmitted burst
        gain[0] = signed_field(32'(beat2[15:0]), 16);
        gain[1] = signed_field(32'(beat2[31:16]), 16);
        gain[2] = signed_field(32'(beat2[47:32]), 16);
        gain[3] = signed_field(32'(beat2[63:48]), 16);
        for (int g = 0; g < 4; g++) begin
            int expected = signed_field(expect_memory[base + 14 + g], 32);
            int tolerance = int'(expect_memory[base + 18 + g / 2]);
            if (!in_range(gain[g], expected - tolerance, expected + tolerance))
                fail($sformatf("%s: gain %0d %s %0d, burst %0d +- %0d", where, g / 2,
                               (g % 2) ? "Q" : "I", gain[g], expected, tolerance));
        end
        freq[0] = signed_field(32'(beat3[47:32]), 16);
        freq[1] = signed_field(32'(beat3[63:48]), 16);
        for (int b = 0; b < 2; b++) begin
            int expected = signed_field(expect_memory[base + 20 + b], 32);
            int tolerance = int'(expect_memory[base + 22 + b]);
            if (!in_range(freq[b], expected - tolerance, expected + tolerance))
                fail($sformatf("%s: frequency %0d %0d, burst %0d +- %0d", where, b, freq[b],
                               expected, tolerance));
        end
        for (int w = 0; w < 8; w++) begin
            expected_dibits[32 * w +: 32] = expect_memory[base + 24 + w];
            mask[32 * w +: 32]            = expect_memory[base + 32 + w];
        end
        if (((dibits ^ expected_dibits) & mask) != 0) begin
            int wrong = 0;
            for (int k = 0; k < 103; k++)
                if (((dibits[2 * k +: 2] ^ expected_dibits[2 * k +: 2]) & mask[2 * k +: 2]) != 0)
                    wrong++;
            fail($sformatf("%s: %0d dibits differ from the burst", where, wrong));
        end
    endtask

    // =======================================================================
    // Waiting
    // =======================================================================

    // Waits until no carrier in mask is busy and, if asked, the FIFO is
    // empty; STATUS is read a few times in a row to skip a handover gap.
    task automatic wait_idle(input logic [7:0] carriers = 8'hFF, input bit fifo_empty = 1);
        logic [31:0] status;
        int quiet = 0;
        repeat (40) core_tick();
        while (quiet < 3) begin
            reg_read(REG_STATUS, status);
            if ((status[7:0] & carriers) == 0 && (!fifo_empty || !status[8]))
                quiet++;
            else
                quiet = 0;
            repeat (20) core_tick();
        end
    endtask

    task automatic check_counts(input int first, input int last);
        for (int j = first; j <= last; j++)
            for (int c = 0; c < 8; c++)
                if (subslot_mask(j)[c]) begin
                    if (!in_range(received[j][c], count_low(j, c), count_high(j, c)))
                        fail($sformatf("subslot %0d carrier %0d: %0d records, model %0d..%0d", j, c,
                                       received[j][c], count_low(j, c), count_high(j, c)));
                    tally_detected[c] += received[j][c];
                    tally_sent += received[j][c];
                end
    endtask
