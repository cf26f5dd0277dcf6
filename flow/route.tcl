# ===========================================================================
# route.tcl   Global routing
# ===========================================================================

set clock_tree_built 1
set input_stage cts
source flow/load.tcl
file mkdir $BUILD_DIR/grt

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

global_route -allow_congestion -congestion_report_file $BUILD_DIR/grt/congestion_first.rpt -verbose

# ---------------------------------------------------------------------------
# Repair on routed wires
# ---------------------------------------------------------------------------

# Sign-off's maximum RC takes the nominal extraction's capacitance times
# 1.12, which put one SRAM read pin of run M at 66 fF against its 64 fF
# limit, so capacitance limits keep 15% in hand.
estimate_parasitics -global_routing
repair_design -cap_margin 15
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN

# Repair buffers can reach squares that held no logic at placement.
set decap_top_up 1
source flow/decap.tcl
detailed_placement
check_placement -verbose -report_file_name $BUILD_DIR/grt/placement.rpt

# Repair after detailed routing takes decoupling cells out where it places
# buffers (run T: 111, seven of them the only cell of a square), so they are
# locked in place from here on.
foreach inst [$block getInsts] {
    if {[string match decap_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}

global_route -allow_congestion -congestion_report_file $BUILD_DIR/grt/congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
set stage grt
source flow/report.tcl
