// ===========================================================================
// lahr_tb_axil.svh   AXI4-Lite master and register checks
// ===========================================================================

    // =======================================================================
    // Register map
    // =======================================================================

    localparam logic [11:0] REG_ID              = 12'h000;
    localparam logic [11:0] REG_INFO            = 12'h004;
    localparam logic [11:0] REG_SHIFT           = 12'h010;
    localparam logic [11:0] REG_THRESHOLD       = 12'h014;
    localparam logic [11:0] REG_RADIUS          = 12'h018;
    localparam logic [11:0] REG_MAX_CANCEL      = 12'h01C;
    localparam logic [11:0] REG_COMMAND         = 12'h020;
    localparam logic [11:0] REG_IRQ_ENABLE      = 12'h024;
    localparam logic [11:0] REG_IRQ_STATUS      = 12'h028;
    localparam logic [11:0] REG_STATUS          = 12'h02C;
    localparam logic [11:0] REG_SKIPPED         = 12'h040;
    localparam logic [11:0] REG_PROCESSED       = 12'h060;
    localparam logic [11:0] REG_DETECTED        = 12'h080;
    localparam logic [11:0] REG_TLAST_ERR       = 12'h0A0;
    localparam logic [11:0] REG_OVERRUNS        = 12'h0E0;
    localparam logic [11:0] REG_RECORDS_SENT    = 12'h100;
    localparam logic [11:0] REG_RECORDS_DROPPED = 12'h104;

    localparam int          SCAN_REG_CHAIN = 7;

    localparam logic [1:0]  OKAY   = 2'b00;
    localparam logic [1:0]  SLVERR = 2'b10;

    localparam logic [31:0] ID_VALUE = 32'h4C52_4144;

    // =======================================================================
    // Transfers
    // =======================================================================

    // Address and data are offered together unless split is set, in which
    // case the data follows the address handshake by split cycles.
    task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [1:0] response,
                              input int split = 0);
        bit address_done = 0;
        bit data_done = 0;
        int wait_data = 0;
        reg_tick();
        s_axil_awaddr  = address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata   = data;
        s_axil_wstrb   = strobe;
        s_axil_wvalid  = (split == 0);
        s_axil_bready  = 1'b1;
        while (!(address_done && data_done)) begin
            bit address_taken = s_axil_awvalid && s_axil_awready;
            bit data_taken = s_axil_wvalid && s_axil_wready;
            reg_tick();
            if (address_taken) begin
                address_done = 1;
                s_axil_awvalid = 1'b0;
                wait_data = split;
            end
            if (data_taken) begin
                data_done = 1;
                s_axil_wvalid = 1'b0;
            end
            if (address_done && !data_done && !s_axil_wvalid) begin
                wait_data--;
                if (wait_data <= 0)
                    s_axil_wvalid = 1'b1;
            end
        end
        while (!s_axil_bvalid)
            reg_tick();
        response = s_axil_bresp;
        reg_tick();
    endtask

    task automatic axil_read(input logic [11:0] address, output logic [31:0] data,
                             output logic [1:0] response);
        bit taken;
        reg_tick();
        s_axil_araddr  = address;
        s_axil_arvalid = 1'b1;
        s_axil_rready  = 1'b1;
        do begin
            taken = s_axil_arready;
            reg_tick();
        end while (!taken);
        s_axil_arvalid = 1'b0;
        while (!s_axil_rvalid)
            reg_tick();
        data = s_axil_rdata;
        response = s_axil_rresp;
        reg_tick();
    endtask

    // =======================================================================
    // Checked accesses
    // =======================================================================

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [1:0] expected = OKAY);
        logic [1:0] response;
        axil_write(address, data, 4'hF, response);
        if (response !== expected)
            fail($sformatf("write 0x%03h: response %0d, expected %0d", address, response, expected));
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                              input logic [1:0] expected_response = OKAY);
        logic [31:0] data;
        logic [1:0]  response;
        axil_read(address, data, response);
        if (response !== expected_response || data !== expected)
            fail($sformatf("read 0x%03h: 0x%08h response %0d, expected 0x%08h response %0d",
                           address, data, response, expected, expected_response));
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        logic [1:0] response;
        axil_read(address, data, response);
        if (response !== OKAY)
            fail($sformatf("read 0x%03h: response %0d", address, response));
    endtask

    task automatic write_config(input logic [31:0] packed_config);
        reg_write(REG_SHIFT,      32'(packed_config[7:0]));
        reg_write(REG_THRESHOLD,  32'(packed_config[15:8]));
        reg_write(REG_RADIUS,     32'(packed_config[23:16]));
        reg_write(REG_MAX_CANCEL, 32'(packed_config[31:24]));
    endtask

    // IRQ_STATUS is left out where events may land after the reset.
    task automatic check_defaults(input bit with_status = 1);
        logic [31:0] info;
        reg_expect(REG_ID, ID_VALUE);
        reg_read(REG_INFO, info);
        if (info[31:16] !== 16'h0010 || info[15:8] !== 8'd8 || info[7:0] < 6 || info[7:0] > 16
                || info[0] !== 1'b0)
            fail($sformatf("INFO 0x%08h", info));
        reg_expect(REG_SHIFT,      32'd6);
        reg_expect(REG_THRESHOLD,  32'h80);
        reg_expect(REG_RADIUS,     32'd8);
        reg_expect(REG_MAX_CANCEL, 32'd4);
        reg_expect(REG_IRQ_ENABLE, 32'd0);
        if (with_status)
            reg_expect(REG_IRQ_STATUS, 32'd0);
    endtask

    // =======================================================================
    // Counters
    // =======================================================================

    int tally_skipped   [8];
    int tally_processed [8];
    int tally_detected  [8];
    int tally_overruns  [8];
    int tally_tlast_err [16];
    int tally_sent;
    int tally_dropped;

    task automatic clear_tallies();
        for (int c = 0; c < 8; c++) begin
            tally_skipped[c]   = 0;
            tally_processed[c] = 0;
            tally_detected[c]  = 0;
            tally_overruns[c]  = 0;
        end
        for (int s = 0; s < 16; s++)
            tally_tlast_err[s] = 0;
        tally_sent    = 0;
        tally_dropped = 0;
    endtask

    // Detected counts are compared only where every made record is seen.
    task automatic check_counters(input bit with_detected = 1);
        for (int c = 0; c < 8; c++) begin
            reg_expect(REG_SKIPPED   + 12'(4 * c), 32'(tally_skipped[c]));
            reg_expect(REG_PROCESSED + 12'(4 * c), 32'(tally_processed[c]));
            reg_expect(REG_OVERRUNS  + 12'(4 * c), 32'(tally_overruns[c]));
            if (with_detected)
                reg_expect(REG_DETECTED + 12'(4 * c), 32'(tally_detected[c]));
        end
        for (int s = 0; s < 16; s++)
            reg_expect(REG_TLAST_ERR + 12'(4 * s), 32'(tally_tlast_err[s]));
        reg_expect(REG_RECORDS_SENT, 32'(tally_sent));
        if (with_detected)
            reg_expect(REG_RECORDS_DROPPED, 32'(tally_dropped));
    endtask

    task automatic check_counters_zero();
        clear_tallies();
        check_counters(1);
    endtask

    // =======================================================================
    // Reset-domain handshake monitor
    // =======================================================================

    // Counted once a cycle of each clock, between its rising edges: the
    // internal reset follows the port by two rising edges of its clock, and
    // the ready and valid outputs are registers behind it, so they are low
    // from the third count after the port falls to the third after it rises.
    int core_low_edges  = 0;
    int core_high_edges = 100;
    int reg_low_edges   = 0;
    int reg_high_edges  = 100;
    bit core_held       = 1'b0;
    bit reg_held        = 1'b0;

    always begin
        check_point();
        core_low_edges  = rst_core_n ? 0 : core_low_edges + 1;
        core_high_edges = rst_core_n ? core_high_edges + 1 : 0;
        if (core_low_edges >= 3)
            core_held = 1'b1;
        else if (core_high_edges > 3)
            core_held = 1'b0;
        if (core_held) begin
            if (s_axis_tready !== 1'b0)
                fail("s_axis_tready high while the core is in reset");
            if (m_axis_tvalid !== 1'b0)
                fail("m_axis_tvalid high while the core is in reset");
        end
    end

    always begin
        reg_check_point();
        reg_low_edges  = rst_reg_n ? 0 : reg_low_edges + 1;
        reg_high_edges = rst_reg_n ? reg_high_edges + 1 : 0;
        if (reg_low_edges >= 3)
            reg_held = 1'b1;
        else if (reg_high_edges > 3)
            reg_held = 1'b0;
        if (reg_held) begin
            if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0
                    || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0 || irq !== 1'b0)
                fail($sformatf("AXI4-Lite handshake or irq high while the register domain is in reset (%b%b%b%b%b%b)",
                               s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
                               s_axil_rvalid, irq));
        end
    end

    // =======================================================================
    // Port protocol
    // =======================================================================

    // A response needs a transfer of its own that is still open; the
    // register reset closes every open transfer on both sides.
    int writes_open = 0;
    int reads_open  = 0;

    always begin
        reg_check_point();
        if (!rst_reg_n) begin
            writes_open = 0;
            reads_open  = 0;
        end else begin
            if (s_axil_bvalid && s_axil_bready) begin
                if (writes_open == 0)
                    fail("write response without an open write");
                else
                    writes_open--;
            end
            if (s_axil_rvalid && s_axil_rready) begin
                if (reads_open == 0)
                    fail("read response without an open read");
                else
                    reads_open--;
            end
            if (s_axil_awvalid && s_axil_awready)
                writes_open++;
            if (s_axil_arvalid && s_axil_arready)
                reads_open++;
        end
    end

    logic [63:0] m_axis_hold_data;
    logic        m_axis_hold_last;
    logic        m_axis_stalled = 1'b0;

    // A valid beat must hold until it is taken, unless the core is reset.
    always begin
        check_point();
        if (m_axis_stalled && !core_held && core_low_edges == 0) begin
            if (!m_axis_tvalid || m_axis_tdata !== m_axis_hold_data || m_axis_tlast !== m_axis_hold_last)
                fail("m_axis beat changed before it was taken");
        end
        m_axis_stalled   = m_axis_tvalid && !m_axis_tready && core_low_edges == 0;
        m_axis_hold_data = m_axis_tdata;
        m_axis_hold_last = m_axis_tlast;
        // Each chain ends on a flop with a reset, so scan_out is low from the
        // third edge that the reset port is low, in the RTL and the stitched
        // netlist. The flop may take new data as soon as the reset ends.
        if (core_low_edges >= 3 && (scan_out & ~(16'h1 << SCAN_REG_CHAIN)) !== 16'h0000)
            fail("scan_out of a clk_core chain not low in reset");
        if (reg_low_edges >= 3 && scan_out[SCAN_REG_CHAIN] !== 1'b0)
            fail("scan_out of the clk_reg chain not low in reset");
    end
