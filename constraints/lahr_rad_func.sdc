# ===========================================================================
# lahr_rad_func.sdc   Functional mode constraints of lahr_rad
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 7.716 [get_ports clk_core]

# clk_reg is clk_core divided by two outside the block. Its rising edges come
# with every second clk_core edge, so both clocks are created on their ports
# and timed together at the 7.716 ns edge pair.
create_clock -name clk_reg -period 15.432 -waveform {0.0 7.716} [get_ports clk_reg]

set_clock_uncertainty -setup 0.2315 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05   [get_clocks clk_core]
set_clock_uncertainty -setup 0.463  [get_clocks clk_reg]
set_clock_uncertainty -hold  0.05   [get_clocks clk_reg]

# The chip divides clk_reg from clk_core, so the two clock pins may differ by
# up to 0.15 ns either way (Lahr-RAD integration notes,
# section 2). Transfers between
# the domains carry that skew on top of each clock's own uncertainty, as an
# inter-clock uncertainty, which replaces the capture clock's own value.
set_clock_uncertainty -from clk_core -to clk_reg -setup 0.613
set_clock_uncertainty -from clk_core -to clk_reg -hold  0.20
set_clock_uncertainty -from clk_reg  -to clk_core -setup 0.3815
set_clock_uncertainty -from clk_reg  -to clk_core -hold  0.20

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Held low by the chip's test controller outside test, which keeps the reset
# synchronisers in the path and the scan multiplexers on functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set clock_ports    [get_ports {clk_core clk_reg}]
set sample_inputs  [get_ports {s_axis_tdata* s_axis_tdest* s_axis_tlast s_axis_tvalid}]
set sample_outputs [get_ports s_axis_tready]
set record_inputs  [get_ports m_axis_tready]
set record_outputs [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set axil_inputs    [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs   [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set irq_output     [get_ports irq]

# Chain 7 is the clk_reg chain, every other chain shifts on clk_core.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set core_controls     [get_ports {rst_core_n test_mode scan_en}]
set reg_controls      [get_ports {rst_reg_n scan_in[7]}]
set reg_scan_output   [get_ports scan_out[7]]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [list {*}$sample_inputs {*}$record_inputs {*}$axil_inputs {*}$core_scan_inputs {*}$core_controls {*}$reg_controls]

set_load 0.010 $clock_ports
set_load 0.010 [list {*}$sample_inputs {*}$sample_outputs]
set_load 0.020 [list {*}$record_inputs {*}$record_outputs]
set_load 0.030 [list {*}$axil_inputs {*}$axil_outputs {*}$irq_output]
set_load 0.020 [list {*}$core_scan_inputs {*}$core_scan_outputs {*}$core_controls {*}$reg_controls {*}$reg_scan_output]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside  [at_mean_arrival clk_reg]

# Samples, AXI4-Stream slave
set_input_delay  {*}$core_outside -max 2.9 $sample_inputs
set_input_delay  {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 2.9 $sample_outputs
set_output_delay {*}$core_outside -min 0.0 $sample_outputs

# Records, AXI4-Stream master
set_input_delay  {*}$core_outside -max 3.9 $record_inputs
set_input_delay  {*}$core_outside -min 0.0 $record_inputs
set_output_delay {*}$core_outside -max 3.9 $record_outputs
set_output_delay {*}$core_outside -min 0.0 $record_outputs

# Registers, AXI4-Lite slave, and interrupt
set_input_delay  {*}$reg_outside -max 7.7 $axil_inputs
set_input_delay  {*}$reg_outside -min 0.0 $axil_inputs
set_output_delay {*}$reg_outside -max 7.7 [list {*}$axil_outputs {*}$irq_output]
set_output_delay {*}$reg_outside -min 0.0 [list {*}$axil_outputs {*}$irq_output]

# Resets, test and scan, at half the period of their domain
set_input_delay  {*}$core_outside -max 3.858 [list {*}$core_controls {*}$core_scan_inputs]
set_input_delay  {*}$core_outside -min 0.0   [list {*}$core_controls {*}$core_scan_inputs]
set_output_delay {*}$core_outside -max 3.858 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0   $core_scan_outputs
set_input_delay  {*}$reg_outside  -max 7.716 $reg_controls
set_input_delay  {*}$reg_outside  -min 0.0   $reg_controls
set_output_delay {*}$reg_outside  -max 7.716 $reg_scan_output
set_output_delay {*}$reg_outside  -min 0.0   $reg_scan_output
