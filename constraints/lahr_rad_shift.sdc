# ===========================================================================
# lahr_rad_shift.sdc   Scan shift mode constraints of lahr_rad
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The test controller drives both clock ports at 25 MHz and in phase.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_reg  -period 40.0 [get_ports clk_reg]

set_clock_uncertainty -setup 1.2  [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_reg}]

# Skew of up to 0.15 ns between the two clock pins, either way, as in func
set_clock_uncertainty -from clk_core -to clk_reg -setup 1.35
set_clock_uncertainty -from clk_core -to clk_reg -hold  0.20
set_clock_uncertainty -from clk_reg  -to clk_core -setup 1.35
set_clock_uncertainty -from clk_reg  -to clk_core -hold  0.20

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Held high by the test controller while it shifts. test_mode bypasses the
# reset synchronisers, scan_en selects the scan inputs, opens every clock
# gate and turns the SRAMs off.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set clock_ports  [get_ports {clk_core clk_reg}]
set reg_inputs   [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready rst_reg_n scan_in[7]}]
set reg_outputs  [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq scan_out[7]}]
set core_inputs  [get_ports {s_axis_tdata* s_axis_tdest* s_axis_tlast s_axis_tvalid m_axis_tready rst_core_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tlast m_axis_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [list {*}$core_inputs {*}$reg_inputs]

set_load 0.010 $clock_ports
set_load 0.020 [list {*}$core_inputs {*}$core_outputs {*}$reg_inputs {*}$reg_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Every port has 12 ns of the 40 ns cycle outside the block, counted from the
# mean clock arrival at the registers of its domain.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside  [at_mean_arrival clk_reg]

set_input_delay  {*}$core_outside -max 12.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_inputs
set_output_delay {*}$core_outside -max 12.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs

set_input_delay  {*}$reg_outside -max 12.0 $reg_inputs
set_input_delay  {*}$reg_outside -min 0.0  $reg_inputs
set_output_delay {*}$reg_outside -max 12.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0  $reg_outputs
