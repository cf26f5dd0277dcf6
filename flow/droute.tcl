# ===========================================================================
# droute.tcl   Detailed routing, repair on extracted wires, fillers
# ===========================================================================

set clock_tree_built 1
set input_stage grt
source flow/load.tcl
file mkdir $BUILD_DIR/route

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

global_route -allow_congestion

# Gaps take decoupling cells before routing, where four sites or more are
# free, which keeps Metal1 clean around them and brings Activ to its
# minimum density. Narrower gaps take plain fill.
filler_placement -prefix DECAP_ $DECAP_FILL_CELLS
global_connect

detailed_route -output_drc $BUILD_DIR/route/drc_first.rpt -verbose 1

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
if {[info procs routed_repair] ne ""} {
    routed_repair
}

# ---------------------------------------------------------------------------
# Fillers
# ---------------------------------------------------------------------------

# Plain fill cells only: the decoupling cells stand since placement.
filler_placement $FILL_CELLS
global_connect
check_placement

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

# The router's last check, where the router has one, else its first report
if {[info procs routed_check] ne ""} {
    routed_check $BUILD_DIR/route/drc.rpt
} else {
    file copy -force $BUILD_DIR/route/drc_first.rpt $BUILD_DIR/route/drc.rpt
}
check_antennas -report_file $BUILD_DIR/route/antenna.rpt

# Extraction drops the router's patches, so the database is written first.
write_db      $BUILD_DIR/route/$DESIGN_NAME.odb
write_def     $BUILD_DIR/route/$DESIGN_NAME.def
write_verilog $BUILD_DIR/route/$DESIGN_NAME.v
set database_written 1

# The timer takes the extraction through its SPEF.
extract_parasitics -ext_model_file $RCX_RULES
write_spef $BUILD_DIR/route/$DESIGN_NAME.spef
read_spef  $BUILD_DIR/route/$DESIGN_NAME.spef
set stage route
source flow/report.tcl
