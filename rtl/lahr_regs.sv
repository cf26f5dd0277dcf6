// ===========================================================================
// lahr_regs.sv   AXI4-Lite register file, counters and interrupt
// ===========================================================================

module lahr_regs #(
    parameter int LANES = 10
) (
    input  logic         clk_core,
    input  logic         clk_reg,
    // Each domain samples the other's synchronised reset as data. The
    // clocks share edges, so these paths are timed like any other.
    /* verilator lint_off SYNCASYNCNET */
    input  logic         core_rst_n,
    input  logic         reg_rst_n,
    /* verilator lint_on SYNCASYNCNET */

    // Address bits 1:0 and data bytes 1 to 3 hold no register field.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  s_axil_awaddr,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [11:0]  s_axil_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,
    output logic         irq,

    output logic [3:0]   cfg_shift,
    output logic [7:0]   cfg_threshold,
    output logic [6:0]   cfg_radius,
    output logic [2:0]   cfg_max_cancel,

    input  logic [7:0]   event_skipped,
    input  logic [7:0]   event_overrun,
    input  logic [15:0]  event_tlast_error,
    input  logic [7:0]   event_processed,
    input  logic [7:0]   event_detected,
    input  logic         event_written,
    input  logic         event_dropped,
    input  logic         event_sent,
    input  logic [7:0]   carrier_busy,
    input  logic         fifo_not_empty
);

    localparam logic [31:0] BLOCK_ID   = 32'h4C52_4144;
    localparam logic [31:0] BLOCK_INFO = {8'd0, 8'd16, 8'd8, 8'(LANES)};
    localparam logic [1:0]  OKAY       = 2'b00;
    localparam logic [1:0]  SLVERR     = 2'b10;

    // Counter numbering: skipped 0-7, processed 8-15, detected 16-23,
    // tlast errors 24-39, overruns 40-47, records sent 48, dropped 49.
    localparam int COUNTERS = 50;

    // =======================================================================
    // Register domain: write channel
    // =======================================================================

    logic         write_address_held;
    logic [9:0]   write_word;
    logic         write_data_held;
    logic [7:0]   write_byte;
    logic         write_lane0;
    logic         write_perform;

    logic [2:0]   irq_enable;
    logic [2:0]   irq_status;
    logic         command_toggle;
    logic [2:0]   irq_event;

    // Write decode
    logic         write_known;
    logic         write_refused;

    always_comb begin
        write_known   = 1'b1;
        write_refused = 1'b0;
        case (write_word)
            10'h004, 10'h005, 10'h006, 10'h007, 10'h009, 10'h00A: ;
            10'h008: write_refused = ~core_rst_n;
            default: write_known = 1'b0;
        endcase
    end

    assign write_perform = write_address_held & write_data_held & ~s_axil_bvalid;

    always_ff @(posedge clk_reg or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            write_address_held <= 1'b0;
            write_data_held    <= 1'b0;
            write_word         <= '0;
            write_byte         <= '0;
            write_lane0        <= 1'b0;
            s_axil_awready     <= 1'b0;
            s_axil_wready      <= 1'b0;
            s_axil_bvalid      <= 1'b0;
            s_axil_bresp       <= OKAY;
        end else begin
            if (s_axil_awvalid && s_axil_awready) begin
                write_address_held <= 1'b1;
                write_word         <= s_axil_awaddr[11:2];
                s_axil_awready     <= 1'b0;
            end
            if (s_axil_wvalid && s_axil_wready) begin
                write_data_held <= 1'b1;
                write_byte      <= s_axil_wdata[7:0];
                write_lane0     <= s_axil_wstrb[0];
                s_axil_wready   <= 1'b0;
            end

            if (write_perform) begin
                write_address_held <= 1'b0;
                write_data_held    <= 1'b0;
                s_axil_bvalid      <= 1'b1;
                s_axil_bresp       <= (write_known && !write_refused) ? OKAY : SLVERR;
            end

            // Ready again once the response has been taken
            if (s_axil_bvalid && s_axil_bready) begin
                s_axil_bvalid  <= 1'b0;
                s_axil_awready <= 1'b1;
                s_axil_wready  <= 1'b1;
            end else if (!write_address_held && !write_data_held && !s_axil_bvalid
                         && !s_axil_awready && !s_axil_wready) begin
                s_axil_awready <= 1'b1;
                s_axil_wready  <= 1'b1;
            end
        end
    end

    // =======================================================================
    // Register domain: configuration, interrupt and command toggle
    // =======================================================================

    logic         write_enable;

    assign write_enable = write_perform & write_lane0 & write_known & ~write_refused;

    always_ff @(posedge clk_reg or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            cfg_shift      <= 4'd6;
            cfg_threshold  <= 8'h80;
            cfg_radius     <= 7'd8;
            cfg_max_cancel <= 3'd4;
            irq_enable     <= '0;
            irq_status     <= '0;
            command_toggle <= 1'b0;
            irq            <= 1'b0;
        end else begin
            if (write_enable) begin
                case (write_word)
                    10'h004: cfg_shift      <= (write_byte[3:0] > 4'd8) ? 4'd8 : write_byte[3:0];
                    10'h005: cfg_threshold  <= write_byte;
                    10'h006: cfg_radius     <= write_byte[6:0];
                    10'h007: cfg_max_cancel <= (write_byte[2:0] > 3'd4) ? 3'd4 : write_byte[2:0];
                    10'h008: command_toggle <= command_toggle ^ write_byte[0];
                    10'h009: irq_enable     <= write_byte[2:0];
                    default: ;
                endcase
            end

            // An event in the same cycle as a clearing write wins
            if (write_enable && write_word == 10'h00A) begin
                irq_status <= (irq_status & ~write_byte[2:0]) | irq_event;
            end else begin
                irq_status <= irq_status | irq_event;
            end

            irq <= |(irq_status & irq_enable);
        end
    end

    // =======================================================================
    // Register domain: read channel
    // =======================================================================

    logic         read_address_held;
    logic [9:0]   read_word;
    logic [31:0]  read_value;
    logic         read_known;
    logic         read_core_side;
    logic [6:0]   counter_index;
    logic [15:0]  counter_value;
    logic [15:0]  counter [COUNTERS];
    logic [8:0]   core_status;

    // Counter words run from 0x010 (SKIPPED[0]) to 0x041 (RECORDS_DROPPED)
    assign counter_index = read_word[6:0] - 7'h10;

    always_comb begin
        counter_value = '0;
        for (int i = 0; i < COUNTERS; i++) begin
            if (counter_index == 7'(i)) begin
                counter_value = counter[i];
            end
        end
    end

    always_comb begin
        read_value     = '0;
        read_known     = 1'b1;
        read_core_side = 1'b0;
        case (read_word)
            10'h000: read_value = BLOCK_ID;
            10'h001: read_value = BLOCK_INFO;
            10'h004: read_value = {28'd0, cfg_shift};
            10'h005: read_value = {24'd0, cfg_threshold};
            10'h006: read_value = {25'd0, cfg_radius};
            10'h007: read_value = {29'd0, cfg_max_cancel};
            10'h008: read_core_side = 1'b1;
            10'h009: read_value = {29'd0, irq_enable};
            10'h00A: read_value = {29'd0, irq_status};
            10'h00B: begin
                read_core_side = 1'b1;
                read_value     = {23'd0, core_status};
            end
            default: begin
                if (read_word >= 10'h010 && read_word <= 10'h041) begin
                    read_core_side = 1'b1;
                    read_value     = {16'd0, counter_value};
                end else begin
                    read_known = 1'b0;
                end
            end
        endcase
    end

    always_ff @(posedge clk_reg or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            read_address_held <= 1'b0;
            read_word         <= '0;
            s_axil_arready    <= 1'b0;
            s_axil_rvalid     <= 1'b0;
            s_axil_rresp      <= OKAY;
            s_axil_rdata      <= '0;
        end else begin
            if (s_axil_arvalid && s_axil_arready) begin
                read_address_held <= 1'b1;
                read_word         <= s_axil_araddr[11:2];
                s_axil_arready    <= 1'b0;
            end

            // Core-side registers answer SLVERR while the core is in reset
            if (read_address_held) begin
                read_address_held <= 1'b0;
                s_axil_rvalid     <= 1'b1;
                if (!read_known || (read_core_side && !core_rst_n)) begin
                    s_axil_rresp <= SLVERR;
                    s_axil_rdata <= '0;
                end else begin
                    s_axil_rresp <= OKAY;
                    s_axil_rdata <= read_value;
                end
            end

            if (s_axil_rvalid && s_axil_rready) begin
                s_axil_rvalid  <= 1'b0;
                s_axil_arready <= 1'b1;
            end else if (!read_address_held && !s_axil_rvalid && !s_axil_arready) begin
                s_axil_arready <= 1'b1;
            end
        end
    end

    // =======================================================================
    // Core domain: command receiver
    // =======================================================================

    logic         command_copy;
    logic         core_reset_recent;
    logic         reg_reset_recent;
    logic         command_blocked;
    logic         clear_counters;

    // The compare is blocked while either reset is asserted and for the
    // first core cycle after each, so that a reset of one domain alone never
    // issues a command. reg_rst_n is the synchronised reset register, so the
    // edge that clears the toggle also blocks the compare.
    assign command_blocked = ~core_rst_n | ~reg_rst_n | core_reset_recent | reg_reset_recent;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_reset_recent <= 1'b1;
            reg_reset_recent  <= 1'b1;
            command_copy      <= 1'b0;
            clear_counters    <= 1'b0;
        end else begin
            core_reset_recent <= 1'b0;
            reg_reset_recent  <= ~reg_rst_n;
            command_copy      <= command_toggle;
            clear_counters    <= ~command_blocked & (command_toggle != command_copy);
        end
    end

    // =======================================================================
    // Core domain: counters
    // =======================================================================

    logic [COUNTERS-1:0] counter_event;

    assign counter_event = {event_dropped, event_sent, event_overrun, event_tlast_error,
                            event_detected, event_processed, event_skipped};

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            for (int i = 0; i < COUNTERS; i++) begin
                counter[i] <= '0;
            end
        end else begin
            for (int i = 0; i < COUNTERS; i++) begin
                if (clear_counters) begin
                    counter[i] <= '0;
                end else if (counter_event[i] && counter[i] != 16'hFFFF) begin
                    counter[i] <= counter[i] + 16'd1;
                end
            end
        end
    end

    // =======================================================================
    // Core domain: status and interrupt events
    // =======================================================================

    logic [2:0]   event_previous;

    // Each interrupt event is held for two core cycles, so exactly one
    // clk_reg edge samples it.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            event_previous <= '0;
            irq_event      <= '0;
            core_status    <= '0;
        end else begin
            event_previous <= {|event_skipped, event_dropped, event_written};
            irq_event      <= {|event_skipped, event_dropped, event_written} | event_previous;
            core_status    <= {fifo_not_empty, carrier_busy};
        end
    end

endmodule
