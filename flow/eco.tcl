# ===========================================================================
# eco.tcl   Repair of the routed block on extracted wires
# ===========================================================================

set clock_tree_built 1
set input_stage route
source flow/load.tcl
set eco_dir $BUILD_DIR/eco
file mkdir $eco_dir

# ---------------------------------------------------------------------------
# Extracted wires
# ---------------------------------------------------------------------------

# Each corner reads the extraction with its capacitance scaled as sign-off
# scales it. The flow's extraction still puts 0.2 to 0.4 fF more on short
# nets than sign-off's, and up to 3% less on long ones. On run AI's 1,000
# worst setup ends at slow the flow read from 0.144 ns below to 0.099 ns
# above sign-off, and on its ten worst hold ends at fast up to 0.013 ns
# above. The repair therefore aims 0.1 ns past zero in setup and 0.05 ns in
# hold.
set eco_setup_margin 0.10
set eco_hold_margin  0.05

define_process_corner -ext_model_index 0 X

# Port budgets count from the mean clock arrival, which the new wires move,
# so the constraints are read again behind the parasitics.
proc extract_wires {name} {
    global RCX_RULES RC_CORNER_SCALE corners eco_dir
    extract_parasitics -ext_model_file $RCX_RULES
    write_spef $eco_dir/$name.spef
    foreach corner $corners {
        set spef $eco_dir/${name}_$corner.spef
        scaled_spef $eco_dir/$name.spef $spef [dict get $RC_CORNER_SCALE $corner]
        read_spef -corner $corner $spef
        read_spef -corner shift_$corner $spef
        file delete $spef
    }
    read_modes
}

# Worst setup and hold slack by mode and corner
proc mode_slacks {} {
    set slacks {}
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
            dict set slacks "$mode $corner" [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
        }
    }
    return $slacks
}

extract_wires $DESIGN_NAME
set slacks_before [mode_slacks]

# ---------------------------------------------------------------------------
# Gap fill out
# ---------------------------------------------------------------------------

# The gaps hold fill and decoupling cells from before routing, which leave
# repair cells no room. They are taken out here and put back after the
# repair wherever no cell stands. Decoupling cells are never placed afresh
# after routing, since they can break Metal1 spacing to the wires there.
set gap_fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend gap_fill [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}

# Cells and pin counts before the repair
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        dict set pins_before [$net getName] [llength [$net getITerms]]
    }
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

global_route -start_incremental

# Timing repair runs only where its check fails, because the repair of hold
# also pads ends that meet it narrowly (run AB's layout took 1,115 buffers
# with no end under the margin). Slew and capacitance are repaired with a
# margin every time: sign-off takes the extraction's capacitance times 1.12
# as its maximum RC, and run AE had two pins 3% over the slew limit there
# that the flow's own extraction kept under it.
repair_design -slew_margin 12 -cap_margin 15
set worst_setup [tcl::mathfunc::min {*}[lmap slacks [dict values $slacks_before] { lindex $slacks 0 }]]
set worst_hold  [tcl::mathfunc::min {*}[lmap slacks [dict values $slacks_before] { lindex $slacks 1 }]]
if {$worst_setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {$worst_hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
}

# Only new, resized and moved cells are legalised: the others are locked
# meanwhile, so that their wires stand.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Changes by cell
set added {}
set resized {}
set moved {}
set cells_after {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set cells_after $name 1
    if {![dict exists $cells_before $name]} {
        lappend added $inst
        continue
    }
    lassign [dict get $cells_before $name] old_master x y
    if {$old_master ne $master} {
        lappend resized [list $name $old_master $master]
    }
    if {[list $x $y] ne [$inst getLocation]} {
        lappend moved $inst
    }
}
set removed [lmap name [dict keys $cells_before] {
    if {[dict exists $cells_after $name]} continue
    set name
}]

# Nets whose pins changed or moved lose their wires and are routed again.
set touched {}
foreach inst [concat $added $moved [lmap entry $resized { $block findInst [lindex $entry 0] }]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

global_route -end_incremental
detailed_route -output_drc $eco_dir/drc_first.rpt -verbose 1

# ---------------------------------------------------------------------------
# Gap fill back
# ---------------------------------------------------------------------------

# Cells of one row height only, so new, resized and moved cells are binned
# by row, and a fill cell goes back where it overlaps none of them.
set changed_by_row {}
foreach inst [concat $added $moved [lmap entry $resized { $block findInst [lindex $entry 0] }]] {
    set box [$inst getBBox]
    dict lappend changed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_returned 0
foreach entry $gap_fill {
    lassign $entry name master x y orient
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $changed_by_row $y]} {
        foreach span [dict get $changed_by_row $y] {
            if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
                set free 0
                break
            }
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr fill_returned
    }
}
filler_placement $FILL_CELLS
global_connect
check_placement

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

if {[info procs routed_check] ne ""} {
    routed_check $eco_dir/drc.rpt
} else {
    file copy -force $eco_dir/drc_first.rpt $eco_dir/drc.rpt
}
check_antennas -report_file $eco_dir/antenna.rpt

# Extraction drops the router's patches, so the database is written first.
write_db      $eco_dir/$DESIGN_NAME.odb
write_def     $eco_dir/$DESIGN_NAME.def
write_verilog $eco_dir/$DESIGN_NAME.v
set database_written 1

extract_wires $DESIGN_NAME
set slacks_after [mode_slacks]

# Change report
set channel [open $eco_dir/changes.rpt w]
puts $channel [format "%-28s %d" "cells added" [llength $added]]
puts $channel [format "%-28s %d" "cells removed" [llength $removed]]
puts $channel [format "%-28s %d" "cells resized" [llength $resized]]
puts $channel [format "%-28s %d" "cells moved" [llength $moved]]
puts $channel [format "%-28s %d" "nets routed again" [dict size $touched]]
puts $channel [format "%-28s %d of %d" "gap fill put back" $fill_returned [llength $gap_fill]]
puts $channel ""
puts $channel [format "%-6s %-6s %14s %14s %14s %14s" mode corner "setup before" "setup after" "hold before" "hold after"]
dict for {key before} $slacks_before {
    lassign $before setup_before hold_before
    lassign [dict get $slacks_after $key] setup_after hold_after
    puts $channel [format "%-6s %-6s %14.3f %14.3f %14.3f %14.3f" {*}$key $setup_before $setup_after $hold_before $hold_after]
}
puts $channel ""
foreach inst $added {
    puts $channel "added    [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
    puts $channel "removed  $name"
}
foreach entry $resized {
    puts $channel "resized  [join $entry { }]"
}
foreach inst $moved {
    puts $channel "moved    [$inst getName]"
}
foreach name [dict keys $touched] {
    puts $channel "routed   $name"
}
close $channel

set stage eco
source flow/report.tcl

set figures [open $eco_dir/figures.txt a]
figure eco_cells_added    [llength $added]
figure eco_cells_removed  [llength $removed]
figure eco_cells_resized  [llength $resized]
figure eco_cells_moved    [llength $moved]
figure eco_nets_rerouted  [dict size $touched]

# ---------------------------------------------------------------------------
# Metal fill bound
# ---------------------------------------------------------------------------

# The stream adds metal fill to the GDS alone, after this database, so no
# extraction of the flow or of sign-off sees it. Here, in this session only,
# fill of the stream's sizes and spacings goes into Metal2 to Metal5 and the
# block is timed again. Its share of each layer is a figure, to be set
# against what the stream adds. Metal1 gets no fill in the stream.
#
# The stream's shapes run from 1 to 5 um on each side, 0.42 um apart and
# 0.42 um from drawn metal. The pairs below are the commonest of them.
set fill_layers {Metal2 10 Metal3 30 Metal4 50 Metal5 67}
set layer_rule {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0,
    "non-opc": {"datatype": 22, "width":  [5.0, 5.0, 2.0, 5.0, 1.0, 2.0, 1.0],
                                "height": [5.0, 2.0, 5.0, 1.0, 5.0, 2.0, 1.0],
                "space_to_fill": 0.42, "space_to_non_fill": 0.42}}}
set rules [lmap {layer number} $fill_layers { format $layer_rule $layer $number $layer }]
set channel [open $eco_dir/fill_rules.json w]
puts $channel "{\"layers\": {[join $rules ,\n]}}"
close $channel
density_fill -rules $eco_dir/fill_rules.json

set fill_area {}
foreach fill [$block getFills] {
    set box [$fill getRect]
    dict incr fill_area [[$fill getTechLayer] getName] [expr {[$box dx] * [$box dy]}]
}
set die [$block getDieArea]
foreach {layer number} $fill_layers {
    set area [expr {[dict exists $fill_area $layer] ? [dict get $fill_area $layer] : 0}]
    figure fill_share_$layer [format %.1f [expr {100.0 * $area / ([$die dx] * double([$die dy]))}]]
}

extract_wires ${DESIGN_NAME}_filled
dict for {key slacks} [mode_slacks] {
    lassign $key mode corner
    figure filled_${mode}_setup_slack_$corner [format %.3f [lindex $slacks 0]]
    figure filled_${mode}_hold_slack_$corner  [format %.3f [lindex $slacks 1]]
}
close $figures
