// ===========================================================================
// lahr_xprop_tb.sv   Control outputs known after reset from X
// ===========================================================================

`timescale 1ns/1ps

module lahr_xprop_tb;

    localparam real PERIOD_NS    = 7.716;
    localparam int  RESET_CYCLES = 8;
    localparam int  IDLE_CYCLES  = 400;

    // =======================================================================
    // Functional clocks
    // =======================================================================

    // clk_reg rises with every second clk_core rising edge.
    logic clk_core = 1'b0;
    logic clk_reg  = 1'b0;

    initial begin
        forever begin
            #(PERIOD_NS / 2.0);
            clk_reg  = ~clk_reg;
            clk_core = 1'b1;
            #(PERIOD_NS / 2.0);
            clk_core = 1'b0;
        end
    end

    // =======================================================================
    // Design
    // =======================================================================

    logic       rst_core_n = 1'b0;
    logic       rst_reg_n  = 1'b0;
    wire [15:0] scan_out;

    wire        test_mode = 1'b0;
    wire        scan_en   = 1'b0;
    wire [15:0] scan_in   = 16'd0;

    // Mode func, every input idle
    `include "lahr_gate_dut.svh"

    // =======================================================================
    // Checks
    // =======================================================================

    int misses = 0;

    // Outputs whose reset value is 0
    task automatic check_reset_value(string name, logic [15:0] value, int width);
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            if (value[bit_index] !== 1'b0) begin
                $display("miss: %s[%0d] is %b in reset at %0t", name, bit_index, value[bit_index], $time);
                misses++;
            end
        end
    endtask

    // Control outputs after reset, the first three in the core domain
    localparam int OUTPUTS      = 11;
    localparam int CORE_OUTPUTS = 3;

    string known_name [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "irq",
                                    "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
                                    "s_axil_arready", "s_axil_rvalid", "s_axil_bresp", "s_axil_rresp"};
    int    watched    [OUTPUTS] = '{default: 0};
    int    unknown    [OUTPUTS] = '{default: 0};
    int    first_seen [OUTPUTS] = '{default: -1};

    function automatic logic [1:0] known_value(int index);
        case (index)
            0:       return {1'b0, s_axis_tready};
            1:       return {1'b0, m_axis_tvalid};
            2:       return {1'b0, m_axis_tlast};
            3:       return {1'b0, irq};
            4:       return {1'b0, s_axil_awready};
            5:       return {1'b0, s_axil_wready};
            6:       return {1'b0, s_axil_bvalid};
            7:       return {1'b0, s_axil_arready};
            8:       return {1'b0, s_axil_rvalid};
            9:       return s_axil_bresp;
            default: return s_axil_rresp;
        endcase
    endfunction

    // Each domain's outputs are watched from its own release on.
    logic core_released = 1'b0;
    logic reg_released  = 1'b0;

    always @(negedge clk_core) begin
        for (int index = 0; index < OUTPUTS; index++) begin
            if (index < CORE_OUTPUTS ? core_released : reg_released) begin
                if ($isunknown(known_value(index))) begin
                    if (unknown[index] == 0)
                        first_seen[index] = watched[index];
                    unknown[index]++;
                end
                watched[index]++;
            end
        end
    end

    // =======================================================================
    // Sequence
    // =======================================================================

    // Both resets are asserted from the start, when every register is X,
    // and each is released after its minimum length in its own clock.
    initial begin
        fork
            begin
                repeat (RESET_CYCLES) @(posedge clk_core);
                @(negedge clk_core);
                check_reset_value("s_axis_tready", 16'(s_axis_tready), 1);
                check_reset_value("m_axis_tvalid", 16'(m_axis_tvalid), 1);
                check_reset_value("scan_out", scan_out, 16);
                rst_core_n    = 1'b1;
                core_released = 1'b1;
            end
            begin
                repeat (RESET_CYCLES) @(posedge clk_reg);
                @(negedge clk_core);
                check_reset_value("s_axil_awready", 16'(s_axil_awready), 1);
                check_reset_value("s_axil_wready", 16'(s_axil_wready), 1);
                check_reset_value("s_axil_bvalid", 16'(s_axil_bvalid), 1);
                check_reset_value("s_axil_arready", 16'(s_axil_arready), 1);
                check_reset_value("s_axil_rvalid", 16'(s_axil_rvalid), 1);
                check_reset_value("irq", 16'(irq), 1);
                rst_reg_n    = 1'b1;
                reg_released = 1'b1;
            end
        join

        // Idle cycles
        repeat (IDLE_CYCLES + 1) @(posedge clk_core);

        // Verdict
        $display("%16s %8s %8s %6s", "output", "watched", "unknown", "first");
        for (int index = 0; index < OUTPUTS; index++) begin
            $display("%16s %8d %8d %6d", known_name[index], watched[index], unknown[index], first_seen[index]);
            if (unknown[index] != 0 || watched[index] < IDLE_CYCLES) begin
                $display("miss: %s is unknown in %0d of %0d cycles after its reset", known_name[index],
                         unknown[index], watched[index]);
                misses++;
            end
        end
        if (misses == 0) begin
            $display("XPROP PASS: control outputs known for %0d cycles after reset", IDLE_CYCLES);
        end else begin
            $display("XPROP FAIL: %0d misses", misses);
            $error("four-state run failed");
        end
        $finish;
    end

endmodule
