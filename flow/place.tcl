# ===========================================================================
# place.tcl   Global placement, scan stitching and legal placement
# ===========================================================================

set input_stage floorplan
source flow/load.tcl
file mkdir $BUILD_DIR/place

# ---------------------------------------------------------------------------
# First placement and scan chains
# ---------------------------------------------------------------------------

# Synthesis buffers were chosen before the cells had places: they are taken
# out, and repair after placement buffers the nets that need it.
set synthesis_buffers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend synthesis_buffers [$inst getName]
    }
}
puts "synthesis buffers taken out: [llength $synthesis_buffers]"
if {[llength $synthesis_buffers] > 0} {
    remove_buffers {*}$synthesis_buffers
}

global_placement -density $PLACE_DENSITY -skip_io
source flow/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Timing-driven placement
# ---------------------------------------------------------------------------

global_placement -incremental -timing_driven -routability_driven -density $PLACE_DENSITY \
    -overflow $PLACE_OVERFLOW

# ---------------------------------------------------------------------------
# Reset trees
# ---------------------------------------------------------------------------

# Timing-driven placement buffers the internal reset nets in long chains: in
# run Y the core reset reached its flops through up to 39 buffers (755 in
# all, for some 3,500 flops), and the recovery checks missed by 0.69 ns
# before the clock tree. Those buffers are taken out here, and repair_design
# below builds each reset tree anew for fanout and slew.
proc tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lappend found [$inst getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[tree_buffers [$output getNet]]
            }
        }
    }
    return $found
}
set reset_buffers {}
foreach root {u_reset_core.u_cell u_reset_reg.u_cell} {
    set inst [$block findInst $root]
    if {$inst eq "NULL"} {
        error "reset bypass cell $root not found"
    }
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
            lappend reset_buffers {*}[tree_buffers [$output getNet]]
        }
    }
}
puts "reset tree buffers taken out: [llength $reset_buffers]"
if {[llength $reset_buffers] > 0} {
    remove_buffers {*}$reset_buffers
}

# ---------------------------------------------------------------------------
# Constant trees
# ---------------------------------------------------------------------------

# Timing-driven placement also buffers the tie nets of synthesis, which
# reach the SRAMs' mask and delay pins in trees of buffers and inverters.
# The flow's timing propagates the constant through such a tree and gives
# its pins no slew, but sign-off times the tree's buffers as switching, and
# in the release run of commit 9fdc006 four SRAM mask pins behind one
# inverter were 6% over their slew limit. Each load of a tree gets a tie
# cell of its own polarity instead, and the trees are taken out. The tie
# cells are shared among neighbours further below.
proc constant_leaves {net polarity} {
    set leaves {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set inverting [string match sg13g2_inv_* $master]
        if {($inverting || [string match sg13g2_buf_* $master]) && ![$inst isDoNotTouch]} {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {[llength [[$output getNet] getBTerms]] > 0} {
                    return {}
                }
                lassign [constant_leaves [$output getNet] [expr {$polarity ^ $inverting}]] more_leaves more_buffers
                if {$more_leaves eq "" && $more_buffers eq ""} {
                    return {}
                }
                lappend leaves {*}$more_leaves
                lappend buffers {*}$more_buffers
            }
            lappend buffers $inst
        } else {
            lappend leaves [list $iterm $polarity]
        }
    }
    return [list $leaves $buffers]
}

set constant_buffers 0
set constant_ties 0
foreach {tie_cell polarity} [list $TIELO_CELL 0 $TIEHI_CELL 1] {
    lassign $tie_cell tie_name tie_pin
    set tie_names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tie_name && ![$inst isDoNotTouch]} {
            lappend tie_names [$inst getName]
        }
    }
    foreach tie_instance $tie_names {
        set inst [$block findInst $tie_instance]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $tie_pin] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set tree [constant_leaves $net $polarity]
        if {$tree eq "" || [llength [lindex $tree 1]] == 0} continue
        lassign $tree leaves buffers
        foreach leaf $leaves {
            lassign $leaf iterm value
            lassign [expr {$value ? $TIEHI_CELL : $TIELO_CELL}] leaf_tie_name leaf_tie_pin
            set leaf_tie [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_tie_name] const_tie_$constant_ties]
            set box [$iterm getBBox]
            $leaf_tie setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            $leaf_tie setPlacementStatus PLACED
            set leaf_net [odb::dbNet_create $block const_tie_net_$constant_ties]
            [$leaf_tie findITerm $leaf_tie_pin] connect $leaf_net
            $iterm disconnect
            $iterm connect $leaf_net
            incr constant_ties
        }
        foreach buffer $buffers {
            foreach output [$buffer getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set output_net [$output getNet]
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $output_net
                    break
                }
            }
            incr constant_buffers
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
puts "constant trees taken out: $constant_buffers buffers, replaced by $constant_ties tie cells"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

source flow/spares.tcl
source flow/decap.tcl

# ---------------------------------------------------------------------------
# SRAM read capture
# ---------------------------------------------------------------------------

# An SRAM's read data leaves 6.4 to 6.8 ns after its clock at the slow
# corner, so the flop that captures each bit is moved beside its pin before
# legalisation. The placer alone left some 0.9 ns of wire on these paths.
set capture_gap [expr {round(2.0 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set flops {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            set cell [$load getInst]
            if {[[$load getMTerm] getName] eq "D"} {
                lappend flops $cell
                continue
            }
            # A capture register with an enable is a multiplexer and a flop.
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set readers [lsearch -all -inline -not [[$output getNet] getITerms] $output]
                if {[llength $readers] == 1 && [[[lindex $readers 0] getMTerm] getName] eq "D"} {
                    lappend flops [[lindex $readers 0] getInst]
                }
            }
        }
        foreach flop $flops {
            set width  [[$flop getMaster] getWidth]
            set height [[$flop getMaster] getHeight]
            if {abs([$pin_box xMax] - [$macro_box xMax]) < $capture_gap} {
                $flop setLocation [expr {[$macro_box xMax] + $capture_gap}] [expr {$pin_y - $height / 2}]
            } elseif {abs([$pin_box xMin] - [$macro_box xMin]) < $capture_gap} {
                $flop setLocation [expr {[$macro_box xMin] - $capture_gap - $width}] [expr {$pin_y - $height / 2}]
            } elseif {abs([$pin_box yMax] - [$macro_box yMax]) < $capture_gap} {
                $flop setLocation [expr {$pin_x - $width / 2}] [expr {[$macro_box yMax] + $capture_gap}]
            } else {
                $flop setLocation [expr {$pin_x - $width / 2}] [expr {[$macro_box yMin] - $capture_gap - $height}]
            }
            incr moved
        }
    }
}
puts "SRAM capture flops moved beside their pins: $moved"

# ---------------------------------------------------------------------------
# Buffers and legal placement
# ---------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports

# buffer_ports leaves out test_mode, which case analysis holds in the
# functional constraints, so it gets its own input buffer.
insert_buffer -buffer_cell sg13g2_buf_2 -net test_mode -buffer_name test_mode_buffer -net_name test_mode_buffered
repair_design

# ---------------------------------------------------------------------------
# Shared tie cells
# ---------------------------------------------------------------------------

# Repair gives every tied input a tie cell of its own: 3,664 in run AB,
# nearly all on the SRAMs' mask, delay and BIST pins. Neighbouring loads of
# one kind take one tie cell instead, up to the fanout limit and within
# TIE_SPAN of each other, and that cell is kept under dont_touch so that
# later repairs leave the group whole.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set span [expr {round($TIE_SPAN * $dbu)}]
set ties_before 0
set ties_after 0
foreach tie_cell [list $TIELO_CELL $TIEHI_CELL] {
    lassign $tie_cell tie_name tie_pin
    set loads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_name || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm $tie_pin] getNet]
        if {$net eq "NULL"} continue
        set sinks [lsearch -all -inline -not [$net getITerms] [$inst findITerm $tie_pin]]
        if {[llength $sinks] != 1 || [llength [$net getBTerms]] > 0} continue
        set load [lindex $sinks 0]
        lappend loads [list [[$load getInst] getName] {*}[pin_centre $load] $inst $net $load]
        incr ties_before
    }

    # Loads are grouped per cell, in order along the cell's edge.
    set groups {}
    set group {}
    foreach entry [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $loads]]] {
        lassign $entry owner x y
        if {[llength $group] > 0} {
            lassign [lindex $group 0] first_owner first_x first_y
            if {$owner ne $first_owner || [llength $group] == $SPARE_TIE_FANOUT ||
                abs($x - $first_x) + abs($y - $first_y) > $span} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $entry
    }
    if {[llength $group] > 0} {
        lappend groups $group
    }

    foreach group $groups {
        lassign [lindex $group [expr {[llength $group] / 2}]] - - - keeper keeper_net
        foreach entry $group {
            lassign $entry - - - inst net load
            if {$inst eq $keeper} continue
            $load disconnect
            $load connect $keeper_net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        set_dont_touch [get_cells [$keeper getName]]
        incr ties_after
    }
}
puts "tie cells shared: $ties_before loads on $ties_after ties"
detailed_placement

# ---------------------------------------------------------------------------
# Setup repair before the tree
# ---------------------------------------------------------------------------

# repair_design buffers for slew, capacitance and fanout only, and the
# legaliser then moves the cells that global placement left on SRAM edges
# and in the gaps between pairs, by up to 250 um into the next channel.
# Those paths reached the tree stage seconds over the period (-4.317 ns in
# run AE). They are repaired here on the legal placement, with the same
# margin as after the tree, and legalised again.
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set stage place
source flow/report.tcl
