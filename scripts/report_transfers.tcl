# ===========================================================================
# report_transfers.tcl   Worst transfers between the clock domains
# ===========================================================================

# Run by sta with TRANSFER_MODE (func or shift), TRANSFER_CORNER (slow,
# typical or fast) and VIEWS, the folder of the hand-off views, in the
# environment. It times the routed netlist in that mode with the view's SPEF
# of that corner, which carries the sign-off's corner scaling, and prints the
# worst setup and hold slack of each direction between clk_core and clk_reg.
set mode   $::env(TRANSFER_MODE)
set corner $::env(TRANSFER_CORNER)
set views  $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C
                        typical sg13g2_stdcell_typ_1p20V_25C
                        fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/$cell_lib.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/${macro}_$sram_corner.lib
}
read_verilog $views/lahr_rad.v
link_design lahr_rad
# The port budgets follow the built tree only when the constraints are read
# with clock_tree_built set, as the flow reads them behind the tree.
set ::clock_tree_built 1
read_sdc constraints/lahr_rad_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $views/lahr_rad_$corner.spef

# Worst path of each direction and check
foreach {from to} {clk_core clk_reg clk_reg clk_core} {
    foreach {check delay} {setup max hold min} {
        set path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
        if {[llength $path] == 0} {
            puts [format "%-6s %-8s %-9s %-9s %-6s none" $mode $corner $from $to $check]
            continue
        }
        set slack [get_property $path slack]
        set end   [get_full_name [get_property $path endpoint]]
        puts [format "%-6s %-8s %-9s %-9s %-6s %8.3f  %s" $mode $corner $from $to $check $slack $end]
    }
}
