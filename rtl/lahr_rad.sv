// ===========================================================================
// lahr_rad.sv   Random-access burst detector top level
// ===========================================================================

module lahr_rad #(
    parameter int LANES = 6
) (
    input  logic        clk_core,
    input  logic        clk_reg,
    input  logic        rst_core_n,
    input  logic        rst_reg_n,
    input  logic        test_mode,
    input  logic        scan_en,
    // Chains are stitched in the layout; the RTL leaves scan_in unconnected.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] scan_out,

    input  logic [31:0] s_axis_tdata,
    input  logic [3:0]  s_axis_tdest,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,

    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    output logic        irq
);

    localparam int CARRIERS = 8;

    assign scan_out = '0;

    // =======================================================================
    // Resets
    // =======================================================================

    logic core_rst_n;
    logic reg_rst_n;

    lahr_reset_sync u_reset_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    lahr_reset_sync u_reset_reg (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .test_mode (test_mode),
        .rst_out_n (reg_rst_n)
    );

    // =======================================================================
    // Signals between units
    // =======================================================================

    // Ingest row buses
    logic [1:0]   wr_valid;
    logic [3:0]   wr_carrier;
    logic [1:0]   wr_branch;
    logic [1:0]   wr_part;
    logic [17:0]  wr_address;
    logic [63:0]  wr_data;
    logic [7:0]   wr_ready;
    logic [7:0]   slot_ready;
    logic [7:0]   slot_half;
    logic [15:0]  busy_half;
    logic [7:0]   event_skipped;
    logic [7:0]   event_overrun;
    logic [15:0]  event_tlast_error;

    // Engine read requests
    logic         corr_rd_request;
    logic [2:0]   corr_rd_carrier;
    logic         corr_rd_half;
    logic [7:0]   corr_rd_address;
    logic         corr_rd_valid;
    logic [63:0]  corr_rd_data;
    logic         est_rd_request;
    logic [2:0]   est_rd_carrier;
    logic         est_rd_half;
    logic [7:0]   est_rd_address;
    logic         est_rd_valid;
    logic [127:0] est_rd_data;

    // Port returns
    logic [7:0]   port_rd_valid;
    logic [7:0]   port_rd_reduced;
    logic [1023:0] port_rd_data;

    // Subtract passes, per regenerator slot
    logic [1:0]   sub_start;
    logic [5:0]   sub_carrier;
    logic [1:0]   sub_half;
    logic [15:0]  sub_first_word;
    logic [15:0]  sub_words;
    logic [1:0]   sub_valid;
    logic [127:0] sub_data;
    logic [1:0]   sub_ready;
    logic [1:0]   sub_done;
    logic [7:0]   port_sub_ready;
    logic [7:0]   port_sub_done;

    // Configuration
    logic [3:0]   cfg_shift;
    logic [7:0]   cfg_threshold;
    logic [6:0]   cfg_radius;
    logic [2:0]   cfg_max_cancel;
    logic [31:0]  port_shift;

    // Search
    logic         search_start;
    logic [2:0]   search_carrier;
    logic         search_half;
    logic         search_bank;
    logic         search_last_allowed;
    logic [7:0]   search_threshold;
    logic [6:0]   search_radius;
    logic [3:0]   cancel_valid;
    logic [27:0]  cancel_offset;
    logic [11:0]  cancel_bin;
    logic         search_done;
    logic [5:0]   search_count;
    logic [23:0]  search_floor;

    // Correlator to peak selector
    logic                  corr_valid;
    logic [6:0]            corr_base;
    logic [2:0]            corr_bin;
    logic                  corr_last;
    logic [LANES*24-1:0]   corr_metric;

    // Candidate list read port
    logic         list_request;
    logic         list_bank;
    logic [7:0]   list_address;
    logic         list_valid;
    logic [31:0]  list_data;

    // Estimate
    logic         estimate_start;
    logic [2:0]   estimate_carrier;
    logic         estimate_half;
    logic         estimate_bank;
    logic         estimate_cancel;
    logic [2:0]   estimate_index;
    logic [15:0]  estimate_subslot;
    logic [5:0]   estimate_count;
    logic [23:0]  estimate_floor;
    logic         estimate_done;

    // Estimator result
    logic [2:0]   result_carrier;
    logic         result_half;
    logic         result_cancel;
    logic [2:0]   result_index;
    logic [15:0]  result_subslot;
    logic [5:0]   result_count;
    logic [6:0]   result_offset;
    logic [2:0]   result_bin;
    logic [23:0]  result_metric;
    logic [23:0]  result_floor;
    logic [9:0]   result_tau;
    logic [31:0]  result_gain0;
    logic [31:0]  result_gain1;
    logic [15:0]  result_freq0;
    logic [15:0]  result_freq1;
    logic [205:0] result_dibits;

    // Regenerator control
    logic [1:0]   regen_start;
    logic [1:0]   regen_done;

    // Record path
    logic         record_read_request;
    logic         record_write_hold;
    logic [8:0]   record_words;
    logic         record_read_valid;
    logic [63:0]  record_read_data;
    logic         record_read_last;

    // Events and status
    logic [7:0]   event_processed;
    logic [7:0]   event_detected;
    logic         event_written;
    logic         event_dropped;
    logic         event_sent;
    logic [7:0]   carrier_busy;
    logic         fifo_not_empty;

    // =======================================================================
    // Ingest
    // =======================================================================

    lahr_ingest u_ingest (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .s_tdata           (s_axis_tdata),
        .s_tdest           (s_axis_tdest),
        .s_tlast           (s_axis_tlast),
        .s_tvalid          (s_axis_tvalid),
        .s_tready          (s_axis_tready),
        .wr_valid          (wr_valid),
        .wr_carrier        (wr_carrier),
        .wr_branch         (wr_branch),
        .wr_part           (wr_part),
        .wr_address        (wr_address),
        .wr_data           (wr_data),
        .wr_ready          (wr_ready),
        .slot_ready        (slot_ready),
        .slot_half         (slot_half),
        .busy_half         (busy_half),
        .event_skipped     (event_skipped),
        .event_overrun     (event_overrun),
        .event_tlast_error (event_tlast_error)
    );

    // =======================================================================
    // Buffer ports
    // =======================================================================

    for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
        localparam int ROW    = c / 4;
        localparam int COLUMN = c % 4;

        logic         port_wr_valid;
        logic         corr_hit;
        logic         est_hit;
        logic         port_rd_request;
        logic         port_rd_half;
        logic [7:0]   port_rd_address;
        logic [1:0]   slot_hit;
        logic         port_sub_start;
        logic         port_sub_half;
        logic [7:0]   port_sub_first_word;
        logic [7:0]   port_sub_words;
        logic         port_sub_valid;
        logic [63:0]  port_sub_data;

        // Row bus filtered by carrier
        assign port_wr_valid = wr_valid[ROW] & (wr_carrier[2*ROW +: 2] == 2'(COLUMN));

        // Engine read routing
        assign corr_hit        = corr_rd_request & (corr_rd_carrier == 3'(c));
        assign est_hit         = est_rd_request & (est_rd_carrier == 3'(c));
        assign port_rd_request = corr_hit | est_hit;
        assign port_rd_half    = corr_hit ? corr_rd_half    : est_rd_half;
        assign port_rd_address = corr_hit ? corr_rd_address : est_rd_address;

        // Regenerator slot routing
        assign slot_hit[0]         = sub_carrier[2:0] == 3'(c);
        assign slot_hit[1]         = sub_carrier[5:3] == 3'(c);
        assign port_sub_start      = |(sub_start & slot_hit);
        assign port_sub_half       = |(sub_start & slot_hit & sub_half);
        assign port_sub_first_word = ({8{sub_start[0] & slot_hit[0]}} & sub_first_word[7:0])
                                   | ({8{sub_start[1] & slot_hit[1]}} & sub_first_word[15:8]);
        assign port_sub_words      = ({8{sub_start[0] & slot_hit[0]}} & sub_words[7:0])
                                   | ({8{sub_start[1] & slot_hit[1]}} & sub_words[15:8]);
        assign port_sub_valid      = |(sub_valid & slot_hit);
        assign port_sub_data       = ({64{sub_valid[0] & slot_hit[0]}} & sub_data[63:0])
                                   | ({64{sub_valid[1] & slot_hit[1]}} & sub_data[127:64]);

        lahr_buffer_port u_port (
            .clk            (clk_core),
            .rst_n          (core_rst_n),
            .scan_en        (scan_en),
            .shift          (port_shift[4*c +: 4]),
            .wr_valid       (port_wr_valid),
            .wr_part        (wr_part[ROW]),
            .wr_branch      (wr_branch[ROW]),
            .wr_address     (wr_address[9*ROW +: 9]),
            .wr_data        (wr_data[32*ROW +: 32]),
            .wr_ready       (wr_ready[c]),
            .rd_request     (port_rd_request),
            .rd_reduce      (corr_hit),
            .rd_half        (port_rd_half),
            .rd_address     (port_rd_address),
            .rd_valid       (port_rd_valid[c]),
            .rd_reduced     (port_rd_reduced[c]),
            .rd_data        (port_rd_data[128*c +: 128]),
            .sub_start      (port_sub_start),
            .sub_half       (port_sub_half),
            .sub_first_word (port_sub_first_word),
            .sub_words      (port_sub_words),
            .sub_valid      (port_sub_valid),
            .sub_data       (port_sub_data),
            .sub_ready      (port_sub_ready[c]),
            .sub_done       (port_sub_done[c])
        );
    end

    // Read returns onto the engine buses. A port's return is zero outside
    // rd_valid and a reduced return leaves bits 127:64 at zero, so only the
    // low half needs a select by kind.
    always_comb begin
        corr_rd_valid = 1'b0;
        corr_rd_data  = '0;
        est_rd_valid  = 1'b0;
        est_rd_data   = '0;
        for (int c = 0; c < CARRIERS; c++) begin
            corr_rd_valid       = corr_rd_valid | (port_rd_valid[c] & port_rd_reduced[c]);
            est_rd_valid        = est_rd_valid | (port_rd_valid[c] & ~port_rd_reduced[c]);
            corr_rd_data        = corr_rd_data | ({64{port_rd_reduced[c]}} & port_rd_data[128*c +: 64]);
            est_rd_data[63:0]   = est_rd_data[63:0] | ({64{~port_rd_reduced[c]}} & port_rd_data[128*c +: 64]);
            est_rd_data[127:64] = est_rd_data[127:64] | port_rd_data[128*c + 64 +: 64];
        end
    end

    // Slot handshakes back from the port of each slot's carrier
    assign sub_ready[0] = port_sub_ready[sub_carrier[2:0]];
    assign sub_ready[1] = port_sub_ready[sub_carrier[5:3]];
    assign sub_done[0]  = port_sub_done[sub_carrier[2:0]];
    assign sub_done[1]  = port_sub_done[sub_carrier[5:3]];

    // =======================================================================
    // Correlator and peak selector
    // =======================================================================

    logic          window_enable;
    logic          sums_valid;
    logic [2:0]    sums_phase;
    logic          sums_last;
    logic [447:0]  sums_data;

    lahr_corr_window #(
        .LANES (LANES)
    ) u_corr_window (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .search_start   (search_start),
        .search_carrier (search_carrier),
        .search_half    (search_half),
        .rd_request     (corr_rd_request),
        .rd_carrier     (corr_rd_carrier),
        .rd_half        (corr_rd_half),
        .rd_address     (corr_rd_address),
        .rd_valid       (corr_rd_valid),
        .rd_data        (corr_rd_data),
        .window_enable  (window_enable),
        .sums_valid     (sums_valid),
        .sums_phase     (sums_phase),
        .sums_last      (sums_last),
        .sums_data      (sums_data),
        .corr_valid     (corr_valid),
        .corr_base      (corr_base),
        .corr_bin       (corr_bin),
        .corr_last      (corr_last)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        lahr_corr_lane #(
            .LANE  (l),
            .LANES (LANES)
        ) u_lane (
            .clk            (clk_core),
            .scan_en        (scan_en),
            .window_enable  (window_enable),
            .sums_valid     (sums_valid),
            .sums_phase     (sums_phase),
            .sums_last      (sums_last),
            .sums_data      (sums_data),
            .metric         (corr_metric[24*l +: 24])
        );
    end

    lahr_peak_select #(
        .LANES (LANES)
    ) u_peak_select (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .search_start        (search_start),
        .search_carrier      (search_carrier),
        .search_bank         (search_bank),
        .search_last_allowed (search_last_allowed),
        .search_threshold    (search_threshold),
        .search_radius       (search_radius),
        .cancel_valid        (cancel_valid),
        .cancel_offset       (cancel_offset),
        .cancel_bin          (cancel_bin),
        .corr_valid          (corr_valid),
        .corr_base           (corr_base),
        .corr_bin            (corr_bin),
        .corr_last           (corr_last),
        .corr_metric         (corr_metric),
        .search_done         (search_done),
        .search_count        (search_count),
        .search_floor        (search_floor),
        .list_request        (list_request),
        .list_bank           (list_bank),
        .list_address        (list_address),
        .list_valid          (list_valid),
        .list_data           (list_data)
    );

    // =======================================================================
    // Estimator
    // =======================================================================

    lahr_estimator u_estimator (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .estimate_start   (estimate_start),
        .estimate_carrier (estimate_carrier),
        .estimate_half    (estimate_half),
        .estimate_bank    (estimate_bank),
        .estimate_cancel  (estimate_cancel),
        .estimate_index   (estimate_index),
        .estimate_subslot (estimate_subslot),
        .estimate_count   (estimate_count),
        .estimate_floor   (estimate_floor),
        .estimate_done    (estimate_done),
        .rd_request       (est_rd_request),
        .rd_carrier       (est_rd_carrier),
        .rd_half          (est_rd_half),
        .rd_address       (est_rd_address),
        .rd_valid         (est_rd_valid),
        .rd_data          (est_rd_data),
        .list_request     (list_request),
        .list_bank        (list_bank),
        .list_address     (list_address),
        .list_valid       (list_valid),
        .list_data        (list_data),
        .result_carrier   (result_carrier),
        .result_half      (result_half),
        .result_cancel    (result_cancel),
        .result_index     (result_index),
        .result_subslot   (result_subslot),
        .result_count     (result_count),
        .result_offset    (result_offset),
        .result_bin       (result_bin),
        .result_metric    (result_metric),
        .result_floor     (result_floor),
        .result_tau       (result_tau),
        .result_gain0     (result_gain0),
        .result_gain1     (result_gain1),
        .result_freq0     (result_freq0),
        .result_freq1     (result_freq1),
        .result_dibits    (result_dibits)
    );

    // =======================================================================
    // Regenerator
    // =======================================================================

    lahr_regen u_regen (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .regen_start    (regen_start),
        .regen_done     (regen_done),
        .result_carrier (result_carrier),
        .result_half    (result_half),
        .result_tau     (result_tau),
        .result_gain0   (result_gain0),
        .result_gain1   (result_gain1),
        .result_freq0   (result_freq0),
        .result_freq1   (result_freq1),
        .result_dibits  (result_dibits),
        .sub_start      (sub_start),
        .sub_carrier    (sub_carrier),
        .sub_half       (sub_half),
        .sub_first_word (sub_first_word),
        .sub_words      (sub_words),
        .sub_valid      (sub_valid),
        .sub_data       (sub_data),
        .sub_ready      (sub_ready),
        .sub_done       (sub_done)
    );

    // =======================================================================
    // Scheduler
    // =======================================================================

    lahr_scheduler u_scheduler (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .cfg_shift           (cfg_shift),
        .cfg_threshold       (cfg_threshold),
        .cfg_radius          (cfg_radius),
        .cfg_max_cancel      (cfg_max_cancel),
        .slot_ready          (slot_ready),
        .slot_half           (slot_half),
        .busy_half           (busy_half),
        .port_shift          (port_shift),
        .search_start        (search_start),
        .search_carrier      (search_carrier),
        .search_half         (search_half),
        .search_bank         (search_bank),
        .search_last_allowed (search_last_allowed),
        .search_threshold    (search_threshold),
        .search_radius       (search_radius),
        .cancel_valid        (cancel_valid),
        .cancel_offset       (cancel_offset),
        .cancel_bin          (cancel_bin),
        .search_done         (search_done),
        .search_count        (search_count),
        .search_floor        (search_floor),
        .estimate_start      (estimate_start),
        .estimate_carrier    (estimate_carrier),
        .estimate_half       (estimate_half),
        .estimate_bank       (estimate_bank),
        .estimate_cancel     (estimate_cancel),
        .estimate_index      (estimate_index),
        .estimate_subslot    (estimate_subslot),
        .estimate_count      (estimate_count),
        .estimate_floor      (estimate_floor),
        .estimate_done       (estimate_done),
        .result_offset       (result_offset),
        .result_bin          (result_bin),
        .regen_start         (regen_start),
        .regen_done          (regen_done),
        .event_processed     (event_processed),
        .event_detected      (event_detected),
        .carrier_busy        (carrier_busy)
    );

    // =======================================================================
    // Record path
    // =======================================================================

    lahr_record_fifo u_record_fifo (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .estimate_done  (estimate_done),
        .result_carrier (result_carrier),
        .result_cancel  (result_cancel),
        .result_index   (result_index),
        .result_subslot (result_subslot),
        .result_count   (result_count),
        .result_bin     (result_bin),
        .result_metric  (result_metric),
        .result_floor   (result_floor),
        .result_tau     (result_tau),
        .result_gain0   (result_gain0),
        .result_gain1   (result_gain1),
        .result_freq0   (result_freq0),
        .result_freq1   (result_freq1),
        .result_dibits  (result_dibits),
        .read_request   (record_read_request),
        .write_hold     (record_write_hold),
        .words          (record_words),
        .read_valid     (record_read_valid),
        .read_data      (record_read_data),
        .read_last      (record_read_last),
        .event_written  (event_written),
        .event_dropped  (event_dropped)
    );

    lahr_record_out u_record_out (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .read_request   (record_read_request),
        .write_hold     (record_write_hold),
        .words          (record_words),
        .read_valid     (record_read_valid),
        .read_data      (record_read_data),
        .read_last      (record_read_last),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .fifo_not_empty (fifo_not_empty),
        .event_sent     (event_sent)
    );

    // =======================================================================
    // Registers
    // =======================================================================

    lahr_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk_core          (clk_core),
        .clk_reg           (clk_reg),
        .core_rst_n        (core_rst_n),
        .reg_rst_n         (reg_rst_n),
        .s_axil_awaddr     (s_axil_awaddr),
        .s_axil_awvalid    (s_axil_awvalid),
        .s_axil_awready    (s_axil_awready),
        .s_axil_wdata      (s_axil_wdata),
        .s_axil_wstrb      (s_axil_wstrb),
        .s_axil_wvalid     (s_axil_wvalid),
        .s_axil_wready     (s_axil_wready),
        .s_axil_bresp      (s_axil_bresp),
        .s_axil_bvalid     (s_axil_bvalid),
        .s_axil_bready     (s_axil_bready),
        .s_axil_araddr     (s_axil_araddr),
        .s_axil_arvalid    (s_axil_arvalid),
        .s_axil_arready    (s_axil_arready),
        .s_axil_rdata      (s_axil_rdata),
        .s_axil_rresp      (s_axil_rresp),
        .s_axil_rvalid     (s_axil_rvalid),
        .s_axil_rready     (s_axil_rready),
        .irq               (irq),
        .cfg_shift         (cfg_shift),
        .cfg_threshold     (cfg_threshold),
        .cfg_radius        (cfg_radius),
        .cfg_max_cancel    (cfg_max_cancel),
        .event_skipped     (event_skipped),
        .event_overrun     (event_overrun),
        .event_tlast_error (event_tlast_error),
        .event_processed   (event_processed),
        .event_detected    (event_detected),
        .event_written     (event_written),
        .event_dropped     (event_dropped),
        .event_sent        (event_sent),
        .carrier_busy      (carrier_busy),
        .fifo_not_empty    (fifo_not_empty)
    );

endmodule
