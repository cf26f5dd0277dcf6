sg13g2_slgcp_1.v
sg13g2_mux2_1.v
RM_IHPSG13_1P_core_behavioral_bm_bist.v
RM_IHPSG13_1P_512x64_c2_bm_bist.v
RM_IHPSG13_1P_256x32_c2_bm_bist.v
lahr_reset_sync.sv
lahr_clock_gate.sv
lahr_sram_512x64.sv
lahr_sram_256x32.sv
lahr_ingest.sv
lahr_buffer_port.sv
lahr_corr_window.sv
lahr_corr_lane.sv
lahr_peak_select.sv
lahr_estimator_filter.sv
lahr_estimator_solve.sv
lahr_estimator.sv
lahr_regen_path.sv
lahr_regen.sv
lahr_scheduler.sv
lahr_record_fifo.sv
lahr_record_out.sv
lahr_regs.sv
lahr_rad.sv
