// ===========================================================================
// lahr_tb_runs.svh   Testbench runs
// ===========================================================================

    localparam int RECORD_BUDGET = 14400;

    // =======================================================================
    // Common steps
    // =======================================================================

    task automatic core_reset(input int cycles = 8);
        core_tick();
        rst_core_n = 1'b0;
        repeat (cycles) core_tick();
        rst_core_n = 1'b1;
        core_reset_bookkeeping();
    endtask

    task automatic reg_reset(input int cycles = 8);
        reg_tick();
        rst_reg_n = 1'b0;
        repeat (cycles) reg_tick();
        rst_reg_n = 1'b1;
    endtask

    task automatic start_run(input string name);
        load_case(name);
        clear_received();
        core_reset_bookkeeping();
        rst_core_n = 1'b0;
        rst_reg_n  = 1'b0;
        repeat (16) core_tick();
        rst_core_n = 1'b1;
        rst_reg_n  = 1'b1;

        // Beats count only once the first reset has cleared the core.
        m_axis_tready = 1'b1;
        repeat (8) core_tick();
        check_defaults();
        reg_write(REG_IRQ_ENABLE, 32'h7);
        sync_streams();
    endtask

    task automatic wait_records(input int subslot, input int at_least, input int limit = 30000);
        for (int c = 0; c < 8; c++)
            if (subslot_mask(subslot)[c])
                while (received[subslot][c] < at_least) begin
                    core_tick();
                    limit--;
                    if (limit == 0) begin
                        fail($sformatf("no record of subslot %0d from carrier %0d", subslot, c));
                        return;
                    end
                end
    endtask

    task automatic check_irq(input logic [2:0] expected);
        logic [31:0] status;
        reg_read(REG_IRQ_STATUS, status);
        if ((status[2:0] & expected) != expected)
            fail($sformatf("IRQ_STATUS 0x%0h, expected bits 0x%0h set", status, expected));
        reg_tick();
        if (irq !== (status[2:0] != 0))
            fail("irq does not follow IRQ_STATUS and IRQ_ENABLE");
        reg_write(REG_IRQ_STATUS, 32'h7);
        reg_expect(REG_IRQ_STATUS, 32'h0);
        repeat (2) reg_tick();
        if (irq !== 1'b0)
            fail("irq stays high after IRQ_STATUS is cleared");
    endtask

    // Cancellation depth of a burst alone: the rescan's head, wherever it
    // lies, is at least 15 dB under the burst's first metric.
    task automatic check_depth(input int subslot, input int carrier);
        real ratio;
        if (received[subslot][carrier] != 2) begin
            fail($sformatf("depth subslot %0d carrier %0d: %0d records, expected 2", subslot, carrier,
                           received[subslot][carrier]));
            return;
        end
        ratio = real'(record_metric[subslot][carrier][0])
                / real'(record_metric[subslot][carrier][1] > 0 ? record_metric[subslot][carrier][1] : 1);
        $display("[%0d] subslot %0d carrier %0d: cancellation depth %0.1f dB (metric %0d, rescan head %0d)",
                 cycle, subslot, carrier, 10.0 * $log10(ratio), record_metric[subslot][carrier][0],
                 record_metric[subslot][carrier][1]);
        if (ratio < 31.62)
            fail($sformatf("carrier %0d: cancellation depth below 15 dB", carrier));
    endtask

    // Every carrier of the storm ends on a not_cancelled record, so the
    // latency figure covers MAX_CANCEL + 1 estimates per carrier.
    task automatic check_storm_count(input int subslot);
        int expected = 8 * (int'(subslot_config(subslot)[26:24]) + 1);
        int made = 0;
        for (int c = 0; c < 8; c++)
            made += received[subslot][c];
        $display("[%0d] storm subslot %0d: %0d records, expected %0d", cycle, subslot, made, expected);
        if (made != expected)
            fail($sformatf("storm subslot %0d made %0d records, not %0d", subslot, made, expected));
    endtask

    function automatic longint latency(input int subslot);
        return last_record_cycle[subslot] - last_beat_cycle[subslot];
    endfunction

    // =======================================================================
    // storm: every carrier's subslot carries four overlapping bursts
    // =======================================================================

    task automatic run_storm();
        start_run("storm");

        // the noise-only subslot sets every carrier's floor
        feed_subslot(0);
        wait_idle();
        feed_subslot(1);
        wait_idle();
        check_counts(0, 1);
        check_counters();
        check_irq(3'b101);
        check_storm_count(1);
        if (last_record_cycle[1] == 0) begin
            fail("the storm subslot made no record");
        end else begin
            $display("FIGURE record_latency_cycles %0d", latency(1));
            if (latency(1) > RECORD_BUDGET)
                fail($sformatf("records of the storm subslot took %0d cycles, above %0d", latency(1),
                               RECORD_BUDGET));
        end
    endtask

    // =======================================================================
    // config: a write during a storm takes effect from the next subslot
    // =======================================================================

    task automatic run_config();
        start_run("config");
        feed_subslot(0);
        wait_idle();
        feed_subslot(1);
        wait_records(1, 1);
        write_config(subslot_config(2));
        feed_subslot(2);
        wait_idle();
        check_counts(0, 2);
        check_counters();
        write_config(subslot_config(0));
    endtask

    // =======================================================================
    // amplitude: range ends, a dead branch, colliding bursts past full scale
    // =======================================================================

    task automatic run_amplitude();
        start_run("amplitude");
        write_config(subslot_config(0));
        feed_subslot(0);
        wait_idle();

        // carrier 4 drops samples while carrier 0 takes its subslot
        write_config(subslot_config(1));
        core_tick();
        stream_beat(8, 32'h0, 1'b1);
        stream_idle();
        tally_tlast_err[8]++;
        feed_subslot(1);
        core_tick();
        stream_beat(9, 32'h0, 1'b1);
        stream_idle();
        tally_skipped[4]++;
        wait_idle();

        write_config(subslot_config(2));
        feed_subslot(2);
        wait_idle();

        // Carrier 5 repeats its first subslot, which leaves its floor as it
        // is, and reaches subslot number 32, so its record sets bit 5.
        for (int repeat_count = 0; repeat_count < 31; repeat_count++) begin
            core_tick();
            for (int n = 0; n < SAMPLES; n++)
                for (int b = 0; b < 2; b++)
                    stream_beat(10 + b, sample_of(2, 5, b, n), n == SAMPLES - 1);
            stream_idle();
            note_processed(5, 2);
        end
        wait_idle();

        write_config(subslot_config(3));
        feed_subslot(3);
        wait_idle();
        write_config(subslot_config(2));
        check_counts(0, case_subslots - 1);
        check_counters();
        if (records_exact < 7)
            fail($sformatf("%0d records held to the model's fields, expected 7", records_exact));
    endtask

    // =======================================================================
    // timing: fine timing over every SHIFT's amplitude range
    // =======================================================================

    // A round that the case marks for a core reset starts with one. The
    // counters restart with it, so they are checked after every round.
    task automatic run_timing();
        int exact_before = records_exact;
        start_run("timing");
        for (int j = 0; j < case_subslots; j++) begin
            if (subslot_word(j, 0)[8]) begin
                core_reset();
                sync_streams();
            end
            write_config(subslot_config(j));
            feed_subslot(j);
            wait_idle();
            check_counts(j, j);
            check_counters();
        end
        if (records_exact - exact_before != 8 * case_subslots)
            fail($sformatf("%0d timing records held to the model's fields, expected %0d",
                           records_exact - exact_before, 8 * case_subslots));
    endtask

    // =======================================================================
    // tready_low: the record stream is held back through two storms
    // =======================================================================

    task automatic run_tready_low();
        logic [31:0] dropped;
        logic [31:0] status;
        int made;
        start_run("tready_low");
        m_axis_tready = 1'b0;
        for (int j = 0; j < case_subslots; j++) begin
            feed_subslot(j);
            wait_idle(8'hFF, 0);
        end
        reg_read(REG_STATUS, status);
        if (!status[8])
            fail("STATUS shows an empty record FIFO with records held back");
        reg_expect(REG_RECORDS_SENT, 32'd0);
        reg_read(REG_RECORDS_DROPPED, dropped);
        check_irq(3'b111);

        expect_no_gaps = 1'b0;
        m_axis_tready = 1'b1;
        wait_idle();
        made = records_seen + int'(dropped);
        $display("[%0d] %0d records made, %0d sent, %0d dropped", cycle, made, records_seen, dropped);
        if (dropped == 0)
            fail("no record was dropped; the storms did not fill the FIFO");
        else if (records_seen != 32)
            fail($sformatf("%0d whole records kept while the FIFO was full, not 32", records_seen));
        foreach (seq_seen[i])
            if (seq_seen[i] != i)
                fail($sformatf("record %0d sent with sequence %0d; the first records made must be kept",
                               i, seq_seen[i]));
        for (int j = 0; j < case_subslots; j++)
            for (int c = 0; c < 8; c++) begin
                tally_sent += received[j][c];
                if (received[j][c] > count_high(j, c))
                    fail($sformatf("subslot %0d carrier %0d: %0d records", j, c, received[j][c]));
            end
        tally_dropped = int'(dropped);
        check_counters(0);
        reg_expect(REG_RECORDS_DROPPED, dropped);
    endtask

    // =======================================================================
    // cancel: collisions, five bursts, offsets 0 and 95, per-carrier floors
    // =======================================================================

    task automatic run_cancel();
        int depth_ok;
        start_run("cancel");
        for (int j = 0; j < 4; j++) begin
            write_config(subslot_config(j));
            feed_subslot(j);
            wait_idle();
        end
        write_config(subslot_config(0));
        check_counts(0, 3);
        check_counters();

        check_depth(2, 0);

        // With the threshold at 1/16 of the floor every search lists a
        // candidate, so five bursts give four cancellations and a fifth record.
        if (received[3][1] != 5)
            fail($sformatf("five bursts: %0d records, expected 5", received[3][1]));
        if (received[1][4] < 1)
            fail("the weak burst beside the storm carrier was not found");
    endtask

    // =======================================================================
    // depth: a burst alone at 30 dB for SHIFT 0, 3, 5 and 8
    // =======================================================================

    task automatic run_depth();
        start_run("depth");
        for (int j = 0; j < case_subslots; j++) begin
            write_config(subslot_config(j));
            feed_subslot(j);
            wait_idle();
        end
        check_counts(0, case_subslots - 1);
        check_counters();

        for (int j = 0; j < case_subslots; j++)
            for (int c = 0; c < 8; c++)
                if (subslot_mask(j)[c])
                    check_depth(j, c);
    endtask

    // =======================================================================
    // training: a clean burst on every carrier, three times
    // =======================================================================

    // The registers stay at their reset values. Every carrier's first record
    // is held to its burst's timing, gain, frequency and dibits.
    task automatic run_training();
        start_run("training");
        for (int j = 0; j < case_subslots; j++) begin
            feed_subslot(j);
            wait_idle();
        end
        check_counts(0, case_subslots - 1);
        check_counters();
    endtask

    // =======================================================================
    // boundary: a weak burst's depth, peaks just beyond RADIUS, back-pressure
    // =======================================================================

    bit record_stalls = 1'b0;

    // The receiver takes a beat in about half of the cycles.
    task automatic start_record_stalls();
        record_stalls = 1'b1;
        fork
            while (record_stalls) begin
                m_axis_tready = ($urandom_range(1) != 0);
                core_tick();
            end
        join_none
    endtask

    task automatic stop_record_stalls();
        record_stalls = 1'b0;
        core_tick();
        m_axis_tready = 1'b1;
    endtask

    task automatic run_boundary();
        start_run("boundary");

        // both records of the weak burst wait for the receiver
        m_axis_tready = 1'b0;
        write_config(subslot_config(0));
        feed_subslot(0);
        wait_idle(8'hFF, 0);
        start_record_stalls();
        wait_idle();

        write_config(subslot_config(1));
        feed_subslot(1);
        wait_idle();
        stop_record_stalls();
        check_counts(0, 1);
        check_counters();
        check_depth(0, 7);
        if (records_exact < 5)
            fail($sformatf("%0d records held to the model's fields, expected 5", records_exact));
    endtask

    // =======================================================================
    // core_reset: core reset alone in mid-subslot and mid-record
    // =======================================================================

    task automatic run_core_reset();
        logic [31:0] data;
        logic [1:0]  response;
        int beats_out;
        start_run("core_reset");

        // one COMMAND write: the toggle is left odd
        reg_write(REG_COMMAND, 32'd1);
        clear_tallies();
        check_counters_zero();

        feed_subslot(0);
        wait_idle();
        check_counts(0, 0);
        check_counters();

        // records of subslot 1 wait in the FIFO; three beats leave
        m_axis_tready = 1'b0;
        feed_subslot(1);
        wait_idle(8'h03, 0);
        beats_out = 0;
        m_axis_tready = 1'b1;
        for (int wait_cycles = 0; beats_out < 3 && wait_cycles < 1000; wait_cycles++) begin
            if (m_axis_tvalid)
                beats_out++;
            if (beats_out == 3)
                m_axis_tready = 1'b0;
            core_tick();
        end
        m_axis_tready = 1'b0;
        if (beats_out < 3)
            fail("no record waited to be cut by the core reset");

        // subslot 2 stops at sample 299
        feed_subslot(2, ORDER_INTERLEAVED, 0, 299, 0);

        core_tick();
        rst_core_n = 1'b0;
        repeat (10) core_tick();
        rst_core_n = 1'b1;
        core_reset_bookkeeping();

        // an access on every port in the first cycle after the reset
        m_axis_tready = 1'b1;
        fork
            begin
                stream_beat(0, sample_of(2, 0, 0, 300), 1'b0);
                stream_idle();
            end
            begin
                axil_read(REG_SKIPPED, data, response);
                if (!((response == SLVERR && data == 0) || (response == OKAY && data <= 1)))
                    fail($sformatf("SKIPPED read after the core reset: 0x%0h response %0d", data, response));
            end
        join

        // the rest of subslot 2 ends the drop on carriers 0 and 1
        for (int n = 300; n < SAMPLES; n++)
            for (int c = 0; c < 2; c++)
                for (int b = 0; b < 2; b++)
                    if (!(n == 300 && c == 0 && b == 0))
                        stream_beat(2 * c + b, sample_of(2, c, b, n), n == SAMPLES - 1);
        stream_idle();
        tally_skipped[0]++;
        tally_skipped[1]++;
        sync_streams(8'hFC);
        repeat (20) core_tick();
        check_counters();

        for (int j = 3; j < 5; j++) begin
            feed_subslot(j);
            wait_idle();
        end
        check_counts(3, 4);
        check_counters();

        // a second COMMAND write leaves the toggle even
        reg_write(REG_COMMAND, 32'd1);
        clear_tallies();
        check_counters_zero();
        core_reset();
        repeat (4) core_tick();
        sync_streams();
        repeat (20) core_tick();
        check_counters();
    endtask

    // =======================================================================
    // reg_reset: register reset alone during AXI4-Lite transfers
    // =======================================================================

    // Holds the named valids until each is taken, from a drive point.
    task automatic wait_handshake(input bit address, input bit data, input bit read = 0);
        bit address_open = address;
        bit data_open = data;
        bit read_open = read;
        while (address_open || data_open || read_open) begin
            bit address_taken = address_open && s_axil_awready;
            bit data_taken = data_open && s_axil_wready;
            bit read_taken = read_open && s_axil_arready;
            reg_tick();
            if (address_taken) begin
                address_open = 0;
                s_axil_awvalid = 1'b0;
            end
            if (data_taken) begin
                data_open = 0;
                s_axil_wvalid = 1'b0;
            end
            if (read_taken) begin
                read_open = 0;
                s_axil_arvalid = 1'b0;
            end
        end
    endtask

    task automatic register_map_checks();
        logic [31:0] data;
        logic [1:0]  response;
        logic [31:0] old_value;

        reg_write(REG_SHIFT, 32'd15);
        reg_expect(REG_SHIFT, 32'd8);
        reg_write(REG_MAX_CANCEL, 32'd7);
        reg_expect(REG_MAX_CANCEL, 32'd4);
        reg_write(REG_RADIUS, 32'hFF);
        reg_expect(REG_RADIUS, 32'h7F);
        reg_write(REG_THRESHOLD, 32'h1FF);
        reg_expect(REG_THRESHOLD, 32'hFF);

        // byte lanes, errors and write-only reads
        axil_write(REG_SHIFT, 32'd3, 4'b1110, response);
        if (response !== OKAY)
            fail("write without byte lane 0 not OKAY");
        reg_expect(REG_SHIFT, 32'd8);
        reg_write(REG_ID, 32'd0, SLVERR);
        reg_write(12'h108, 32'd0, SLVERR);
        reg_expect(12'h108, 32'd0, SLVERR);
        reg_expect(12'hFFC, 32'd0, SLVERR);
        reg_expect(REG_COMMAND, 32'd0);

        // data after the address, then data before it
        axil_write(REG_SHIFT, 32'd5, 4'hF, response, 3);
        reg_expect(REG_SHIFT, 32'd5);
        reg_tick();
        s_axil_wdata  = 32'd4;
        s_axil_wstrb  = 4'hF;
        s_axil_wvalid = 1'b1;
        wait_handshake(0, 1);
        repeat (2) reg_tick();
        s_axil_awaddr  = REG_SHIFT;
        s_axil_awvalid = 1'b1;
        wait_handshake(1, 0);
        while (!s_axil_bvalid)
            reg_tick();
        if (s_axil_bresp !== OKAY)
            fail("write with data first not OKAY");
        reg_tick();
        reg_expect(REG_SHIFT, 32'd4);

        // a write and a read of one register accepted in one cycle
        old_value = 32'd4;
        fork
            begin
                axil_write(REG_SHIFT, 32'd7, 4'hF, response);
            end
            begin
                axil_read(REG_SHIFT, data, response);
                if (data != old_value && data != 32'd7)
                    fail($sformatf("read beside a write of SHIFT returned %0d", data));
            end
        join
        reg_expect(REG_SHIFT, 32'd7);

        write_config(32'h0408_8006);
    endtask

    task automatic run_reg_reset();
        logic [31:0] data;
        logic [1:0]  response;
        start_run("reg_reset");
        register_map_checks();

        // COMMAND clears every counter; the toggle is left odd
        reg_write(REG_COMMAND, 32'd1);
        clear_tallies();
        check_counters_zero();
        feed_subslot(0);
        wait_idle();
        check_counts(0, 0);
        check_counters();

        // reset while a write response waits
        reg_tick();
        s_axil_bready  = 1'b0;
        s_axil_awaddr  = REG_IRQ_ENABLE;
        s_axil_wdata   = 32'h1;
        s_axil_wstrb   = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid  = 1'b1;
        wait_handshake(1, 1);
        while (!s_axil_bvalid)
            reg_tick();
        reg_reset();
        s_axil_bready = 1'b1;
        reg_expect(REG_SHIFT, 32'd6);
        check_defaults();
        check_counters();

        // reset while a read response waits, during a subslot kept at
        // MAX_CANCEL 0
        reg_write(REG_MAX_CANCEL, 32'd0);
        feed_subslot(1);
        do reg_read(REG_STATUS, data); while (!data[2]);
        reg_tick();
        s_axil_rready  = 1'b0;
        s_axil_araddr  = REG_THRESHOLD;
        s_axil_arvalid = 1'b1;
        wait_handshake(0, 0, 1);
        while (!s_axil_rvalid)
            reg_tick();
        reg_reset();
        s_axil_rready = 1'b1;
        reg_expect(REG_MAX_CANCEL, 32'd4);
        wait_idle();
        check_counts(1, 1);
        check_counters();
        reg_write(REG_IRQ_ENABLE, 32'h7);

        // two COMMAND writes leave the toggle even
        reg_write(REG_COMMAND, 32'd1);
        reg_write(REG_COMMAND, 32'd1);
        clear_tallies();
        check_counters_zero();
        feed_subslot(2);
        wait_idle();
        check_counts(2, 2);
        check_counters();

        // reset after a write address without its data
        reg_tick();
        s_axil_awaddr  = REG_RADIUS;
        s_axil_awvalid = 1'b1;
        wait_handshake(1, 0);
        reg_reset();
        reg_write(REG_SHIFT, 32'd7);
        reg_expect(REG_SHIFT, 32'd7);
        reg_expect(REG_RADIUS, 32'd8);
        check_counters();
        reg_write(REG_SHIFT, 32'd6);

        // COMMAND is refused while the core is in reset
        core_tick();
        rst_core_n = 1'b0;
        repeat (4) core_tick();
        axil_write(REG_COMMAND, 32'd1, 4'hF, response);
        if (response !== SLVERR)
            fail("COMMAND accepted while the core is in reset");
        reg_expect(REG_PROCESSED + 12'd8, 32'd0, SLVERR);
        rst_core_n = 1'b1;
        core_reset_bookkeeping();
        repeat (4) core_tick();
        sync_streams();
        repeat (20) core_tick();
        check_counters();
    endtask

    // =======================================================================
    // reset_min: both resets at their minimum length, in each clock phase
    // =======================================================================

    bit random_traffic = 1'b0;

    // Beats to every carrier but carrier 5, and register reads, with
    // random content; a held valid is dropped only by a reset.
    task automatic run_random_traffic();
        fork
            while (random_traffic) begin
                bit taken = s_axis_tvalid && s_axis_tready;
                core_tick();
                if (!s_axis_tvalid || taken || !rst_core_n) begin
                    int stream;
                    do stream = int'($urandom_range(15)); while (stream / 2 == 5);
                    s_axis_tvalid = rst_core_n && ($urandom_range(3) != 0);
                    s_axis_tdest  = 4'(stream);
                    s_axis_tdata  = $urandom;
                    s_axis_tlast  = ($urandom_range(7) == 0);
                end
                m_axis_tready = ($urandom_range(1) != 0);
            end
            while (random_traffic) begin
                bit taken = s_axil_arvalid && s_axil_arready;
                reg_tick();
                if (!s_axil_arvalid || taken || !rst_reg_n) begin
                    s_axil_arvalid = rst_reg_n && ($urandom_range(2) == 0);
                    s_axil_araddr  = 12'($urandom_range(16'h108)) & 12'hFFC;
                end
                s_axil_rready = ($urandom_range(1) != 0);
            end
        join_none
    endtask

    task automatic stop_random_traffic();
        random_traffic = 1'b0;
        repeat (2) reg_tick();
        s_axis_tvalid  = 1'b0;
        s_axis_tlast   = 1'b0;
        s_axil_arvalid = 1'b0;
        m_axis_tready  = 1'b1;
        s_axil_rready  = 1'b1;
        repeat (2) reg_tick();
    endtask

    task automatic run_reset_min();
        start_run("reset_min");
        for (int j = 0; j < case_subslots; j++) begin
            int kind = int'(subslot_word(j, 0)[9:8]);
            int phase = j % 2;
            random_traffic = 1'b1;
            run_random_traffic();
            repeat (50 + $urandom_range(250)) core_tick();

            // Each reset edge comes before a clk_core edge that is, or is
            // not, a clk_reg rising edge; the register reset is released in
            // the other phase, and a core reset beside it some cycles later.
            do core_tick(); while (clk_reg != (phase != 0));
            if (kind & 1) rst_core_n = 1'b0;
            if (kind & 2) rst_reg_n = 1'b0;
            if (kind & 2) begin
                repeat (8) reg_tick();
                if (phase == 0)
                    core_tick();
                rst_reg_n = 1'b1;
            end
            if (kind & 1) begin
                repeat (kind == 3 ? j : 8) core_tick();
                rst_core_n = 1'b1;
            end
            stop_random_traffic();
            if (kind == 1)
                $display("[%0d] core reset in phase %0d", cycle, phase);
            else if (kind == 2)
                $display("[%0d] register reset in phase %0d", cycle, phase);
            else
                $display("[%0d] both resets in phase %0d", cycle, phase);
            if (kind & 1) begin
                core_reset_bookkeeping();
                expect_no_gaps = 1'b1;
                sync_streams();
            end
            if (kind & 2) begin
                check_defaults(0);
                reg_write(REG_IRQ_ENABLE, 32'h7);
            end
            feed_subslot(j);
            wait_idle();
            check_counts(j, j);
            if (kind & 1)
                check_counters();
        end
    endtask

    // =======================================================================
    // ingest: short, long and one-sided subslots, overrun, tlast errors
    // =======================================================================

    task automatic run_ingest();
        logic [31:0] status;
        start_run("ingest");
        feed_subslot(0);
        wait_idle();

        // short subslot on carrier 7: tlast on sample 299 of both branches
        core_tick();
        for (int n = 0; n < 300; n++)
            for (int b = 0; b < 2; b++)
                stream_beat(14 + b, sample_of(1, 7, b, n), n == 299);
        stream_idle();
        tally_tlast_err[14]++;
        tally_skipped[7]++;
        feed_subslot(1);
        wait_idle();

        // long subslot: a 511th sample without tlast
        core_tick();
        for (int n = 0; n < 511; n++)
            for (int b = 0; b < 2; b++)
                stream_beat(14 + b, sample_of(1, 7, b, n % SAMPLES), 1'b0);
        stream_beat(14, 32'h0, 1'b1);
        stream_beat(15, 32'h0, 1'b1);
        stream_idle();
        tally_tlast_err[14]++;
        tally_skipped[7]++;

        // one-sided: branch 0 ends and goes on before branch 1 has ended
        core_tick();
        for (int n = 0; n < SAMPLES; n++)
            stream_beat(14, sample_of(1, 7, 0, n), n == SAMPLES - 1);
        for (int n = 0; n < 200; n++)
            stream_beat(15, sample_of(1, 7, 1, n), 1'b0);
        stream_beat(14, sample_of(1, 7, 0, 0), 1'b0);
        for (int n = 200; n < SAMPLES; n++)
            stream_beat(15, sample_of(1, 7, 1, n), n == SAMPLES - 1);
        stream_beat(14, 32'h0, 1'b1);
        stream_idle();
        tally_tlast_err[14]++;
        tally_skipped[7]++;
        wait_idle();
        check_counts(0, 1);
        check_counters();

        // subslot 3 follows subslot 2 stream by stream, 510 beats in a row
        // to one stream during subtract passes; a third subslot then
        // finds its half still held
        feed_subslot(2);
        feed_subslot(3, ORDER_STREAMS);
        reg_read(REG_STATUS, status);
        if (!status[6])
            fail("carrier 6 finished its collision subslot before the overrun could be made");
        feed_subslot(3, ORDER_STREAMS, 0, SAMPLES - 1, 0);
        tally_overruns[6]++;
        tally_skipped[6]++;
        wait_idle();
        feed_subslot(4);
        wait_idle();
        check_counts(2, 4);
        check_counters();

        // tlast errors on all 16 streams, eight in consecutive cycles twice
        core_tick();
        for (int s = 0; s < 16; s += 2) stream_beat(s, 32'h0, 1'b1);
        for (int s = 1; s < 16; s += 2) stream_beat(s, 32'h0, 1'b1);
        for (int s = 1; s < 16; s += 2) stream_beat(s, 32'h0, 1'b1);
        for (int s = 0; s < 16; s += 2) stream_beat(s, 32'h0, 1'b1);
        stream_idle();
        for (int s = 0; s < 16; s++)
            tally_tlast_err[s]++;
        for (int c = 0; c < 8; c++)
            tally_skipped[c] += 2;
        repeat (20) core_tick();
        check_counters();
        check_irq(3'b101);

        reg_write(REG_COMMAND, 32'd1);
        check_counters_zero();
    endtask

    // =======================================================================
    // overlap: a subslot handed over while the one before is processed
    // =======================================================================

    task automatic run_overlap();
        logic [31:0] status;
        start_run("overlap");
        feed_subslot(0);

        // Subslot 1 follows two carriers at a time from carrier 7 down.
        // Carriers 7 and 6 are handed half 1 before their rescan of half 0,
        // because the correlator serves every carrier's first search before
        // any rescan.
        for (int pair = 3; pair >= 0; pair--) begin
            for (int n = 0; n < SAMPLES; n++)
                for (int s = 4 * pair + 3; s >= 4 * pair; s--)
                    if (!(n == SAMPLES - 1 && s % 2 == 1))
                        stream_beat(s, sample_of(1, s / 2, s % 2, n), n == SAMPLES - 1);
            stream_idle();
            if (pair == 3) begin
                reg_read(REG_STATUS, status);
                if (status[7:6] != 2'b11)
                    fail("carriers 7 and 6 finished subslot 0 before subslot 1 was handed over");
            end
            core_tick();
            for (int c = 2 * pair + 1; c >= 2 * pair; c--) begin
                stream_beat(2 * c + 1, sample_of(1, c, 1, SAMPLES - 1), 1'b1);
                note_processed(c, 1);
            end
            stream_idle();
        end
        last_beat_cycle[1] = cycle;

        wait_idle();
        check_counts(0, 1);
        check_counters();
        check_irq(3'b101);
    endtask
