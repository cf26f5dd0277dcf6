// ===========================================================================
// lahr_tb.sv   Lahr-RAD top-level testbench
// ===========================================================================

`timescale 1ns/1ps

module lahr_tb;

    // =======================================================================
    // Clocks
    // =======================================================================

    // clk_reg rises on every second clk_core rising edge, in the same step
    // and ahead of it, so a process woken by clk_core sees clk_reg's level.
    real  period_ns;
    logic clk_core = 1'b0;
    logic clk_reg  = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.716;
        forever begin
            #(period_ns / 2.0);
            clk_reg  = ~clk_reg;
            clk_core = 1'b1;
            #(period_ns / 2.0);
            clk_core = 1'b0;
        end
    end

    longint cycle = 0;
    always @(posedge clk_core)
        cycle <= cycle + 1;

    // The bench drives and reads the ports an eighth of a cycle after each
    // falling edge of clk_core, away from every rising edge, so that no
    // simulator can order it against the design's registers.
    task automatic core_tick();
        @(negedge clk_core);
        #(period_ns / 8.0);
    endtask

    // Monitors look a further eighth of a cycle on, after the drive point.
    task automatic check_point();
        @(negedge clk_core);
        #(period_ns / 4.0);
    endtask

    task automatic reg_check_point();
        do check_point(); while (clk_reg);
    endtask

    // To the drive point just before a clk_reg rising edge
    task automatic reg_tick();
        do core_tick(); while (clk_reg);
    endtask

    // =======================================================================
    // Design
    // =======================================================================

    logic        rst_core_n     = 1'b0;
    logic        rst_reg_n      = 1'b0;
    logic        test_mode      = 1'b0;
    logic        scan_en        = 1'b0;
    logic [15:0] scan_in        = '0;
    logic [15:0] scan_out;

    logic [31:0] s_axis_tdata   = '0;
    logic [3:0]  s_axis_tdest   = '0;
    logic        s_axis_tlast   = 1'b0;
    logic        s_axis_tvalid  = 1'b0;
    logic        s_axis_tready;

    logic [63:0] m_axis_tdata;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic        m_axis_tready  = 1'b0;

    logic [11:0] s_axil_awaddr  = '0;
    logic        s_axil_awvalid = 1'b0;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata   = '0;
    logic [3:0]  s_axil_wstrb   = '0;
    logic        s_axil_wvalid  = 1'b0;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready  = 1'b1;
    logic [11:0] s_axil_araddr  = '0;
    logic        s_axil_arvalid = 1'b0;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready  = 1'b1;
    logic        irq;

    lahr_rad dut (
        .clk_core       (clk_core),
        .clk_reg        (clk_reg),
        .rst_core_n     (rst_core_n),
        .rst_reg_n      (rst_reg_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tdest   (s_axis_tdest),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .irq            (irq)
    );

    // =======================================================================
    // Results
    // =======================================================================

    int errors = 0;
    string test_name;

    task automatic fail(input string message);
        errors++;
        $display("[%0d] MISMATCH %s", cycle, message);
    endtask

    task automatic finish_run();
        $display("%0d records, %0d held to the model's fields, %0d to framing and count only",
                 records_seen, records_exact, records_loose);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d mismatches", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // Every run ends by itself well before this; a hang is a failure.
    longint watchdog_cycles = 400000;

    initial begin
        void'($value$plusargs("watchdog=%d", watchdog_cycles));
        wait (cycle == watchdog_cycles);
        fail($sformatf("watchdog after %0d cycles in %s", watchdog_cycles, test_name));
        finish_run();
    end

    `include "lahr_tb_axil.svh"
    `include "lahr_tb_stream.svh"
    `include "lahr_tb_runs.svh"

    // =======================================================================
    // Run selection
    // =======================================================================

    // A list of runs separated by commas goes through them in order, each
    // from its own reset, so that related cases can share one entry of the
    // sign-off's run list, which is limited to twelve.
    initial begin
        string runs;
        int first;
        if (!$value$plusargs("test=%s", runs))
            runs = "storm";
        first = 0;
        for (int position = 0; position <= runs.len(); position++) begin
            if (position == runs.len() || runs[position] == ",") begin
                test_name = runs.substr(first, position - 1);
                first = position + 1;
                $display("run %s, clk_core %0.3f ns", test_name, period_ns);
                case (test_name)
                    "storm":      run_storm();
                    "core_reset": run_core_reset();
                    "reg_reset":  run_reg_reset();
                    "reset_min":  run_reset_min();
                    "cancel":     run_cancel();
                    "tready_low": run_tready_low();
                    "ingest":     run_ingest();
                    "config":     run_config();
                    "amplitude":  run_amplitude();
                    "timing":     run_timing();
                    "boundary":   run_boundary();
                    "overlap":    run_overlap();
                    "depth":      run_depth();
                    "training":   run_training();
                    default:      fail($sformatf("unknown run %s", test_name));
                endcase
            end
        end
        finish_run();
    end

endmodule
