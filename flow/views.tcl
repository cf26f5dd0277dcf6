# ===========================================================================
# views.tcl   Hand-off views of the routed block
# ===========================================================================

set clock_tree_built 1
set input_stage route
source flow/load.tcl
set views $BUILD_DIR/views
file mkdir $views

# ---------------------------------------------------------------------------
# Timing model of one corner, or the other views
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
if {[info exists ::env(VIEW_CORNER)]} {
    extract_parasitics -ext_model_file $RCX_RULES
    write_timing_model -corner $corners -library_name ${DESIGN_NAME}_$corners $views/${DESIGN_NAME}_$corners.lib
} else {
    write_verilog $views/$DESIGN_NAME.v
    write_sdc -no_timestamp $views/$DESIGN_NAME.sdc
    write_abstract_lef -bloat_occupied_layers $views/$DESIGN_NAME.lef
    extract_parasitics -ext_model_file $RCX_RULES
    write_spef $views/$DESIGN_NAME.spef
}
