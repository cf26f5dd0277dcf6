# ===========================================================================
# load.tcl   Libraries, design and constraints for one stage
# ===========================================================================

source flow/settings.tcl
set_thread_count $NUM_CORES

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}

# Both corners are loaded so that repair sees setup at slow and hold at fast.
# A timing model is written with its own corner alone, because a model
# written with several loaded takes the slow clock-to-output into the fast.
set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
    set corners $::env(VIEW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [set [string toupper $corner]_LIB_FILES] {
        read_liberty -corner $corner $lib
    }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

if {$input_stage eq "synth"} {
    read_verilog $BUILD_DIR/synth/$DESIGN_NAME.v
    link_design $DESIGN_NAME
} else {
    read_db $BUILD_DIR/$input_stage/$DESIGN_NAME.odb
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
lassign $KEEPOUT_BOX keepout_llx - - keepout_ury

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------

# Each mode is timed as sign-off times it: func with its case analysis at
# 129.6 MHz, shift at 25 MHz. The shift scenes give the scan paths their
# hold repair, which func disables by holding scan_en low. Port budgets
# follow the tree once it is built, so stages behind it read the constraints
# again.
proc read_modes {} {
    foreach mode {func shift} {
        read_sdc -mode $mode constraints/lahr_rad_$mode.sdc
        if {[info exists ::clock_tree_built]} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
}

proc define_modes {} {
    set_mode func
    set_mode shift
    foreach corner $::corners {
        define_scene shift_$corner -mode shift -liberty [set ::[string toupper $corner]_LIB_FILES]
    }
    read_modes
}

# The tree builder drops the latencies that set the SRAM clocks' lead when
# more than one mode is defined, so the tree is built under func alone with
# scan_en free, and the modes follow it. The views read constraints of their
# own, one mode a session.
if {[info exists ::tree_single_mode]} {
    read_sdc constraints/lahr_rad_func.sdc
    unset_case_analysis [get_ports scan_en]
} elseif {![info exists ::own_constraints]} {
    define_modes
}

source $PLATFORM_DIR/setRC.tcl
foreach {layer ohms} $VIA_RESISTANCE {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}

# Copy of an extraction with its capacitance scaled for one corner
proc scaled_spef {source target factor} {
    set input  [open $source]
    set output [open $target w]
    while {[gets $input line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            lassign $line - value unit
            puts $output "*C_UNIT [expr {$value * $factor}] $unit"
            break
        }
        puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
}

set_dont_use $DONT_USE_CELLS

# Settings of the layout tool's own, where the build names a file of them
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

# ---------------------------------------------------------------------------
# Stages behind the clock tree
# ---------------------------------------------------------------------------

if {[info exists clock_tree_built]} {
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
    foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
