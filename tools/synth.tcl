# ===========================================================================
# synth.tcl   gatesyn script for lahr_rad
# ===========================================================================

lassign $argv file_list out_dir lanes count_units

set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set pdk_libs   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# The platform's views where it has them, as the layout and sign-off use,
# but the kit's SRAM Liberty, whose output load limits are in the right unit.
proc view {platform_file kit_file} {
    return [expr {[file exists $platform_file] ? $platform_file : $kit_file}]
}

set_thread_count 8

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The standard cells come first, since the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell $sram_cells {
    read_liberty $pdk_libs/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
}

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $sram_cells {
    read_lef [view $platform/lef/$cell.lef $pdk_libs/sg13g2_sram/lef/$cell.lef]
}

# Registers map to dfrbp and dfrbpq only, whose scan twins have the same
# pins plus SCD and SCE, so scan replacement in the layout is a swap.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set files {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} {
        lappend files [string trim $line]
    }
}
close $channel

if {$lanes ne ""} {
    read_rtl -parameter LANES=$lanes
}
# Bits of unpacked arrays are named by their place in the whole array, as the
# sign-off reader names them (half[7] for element half[0]), because its
# register comparison pairs registers by name.
read_rtl -top lahr_rad -include rtl -arrays bits {*}$files

# Registers keep their names and polarity for the equivalence check, and
# equal or constant ones stay for the sign-off register comparison.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A count by unit keeps each unit's hierarchy, so that its cells carry the
# unit's name. The netlist for the layout is built flat.
if {$count_units eq "units"} {
    set_keep_hierarchy lahr_ingest lahr_buffer_port lahr_corr_window lahr_corr_lane lahr_peak_select \
        lahr_estimator lahr_regen lahr_scheduler lahr_record_fifo lahr_record_out lahr_regs lahr_reset_sync
}

read_sdc -read_dir /opt/signoff constraints/lahr_rad_func.sdc

# The clock gates are instantiated by the wrapper and must survive even where
# an enable is constant.
set_dont_touch [get_cells -hierarchical *u_cell]

# ---------------------------------------------------------------------------
# Synthesis and results
# ---------------------------------------------------------------------------

if {$count_units eq "units"} {
    synthesize
    report_cell_usage > $out_dir/cells_by_unit.rpt
} else {
    synthesize -stages $out_dir/stages
    write_netlist $out_dir/lahr_rad.v
    report_cell_usage > $out_dir/cells.rpt
    report_design_area > $out_dir/area.rpt
    report_results > $out_dir/results.rpt
    report_estimate > $out_dir/estimate.rpt
    report_checks -path_count 10 > $out_dir/timing.rpt
}
