# ===========================================================================
# spares.tcl   Tied-off spare cell clusters on a grid
# ===========================================================================

# A cluster stands at each point of a grid over the core that is clear of
# the SRAMs, their halo, the keep-out and the placement blockages, with the
# whole cluster inside the core. Its inputs are tied low, so that a
# metal-only change can take any of its cells. The scan flop stays free of
# dont_touch, which the clock tree builder refuses on a register.
set spare_masters {}
foreach master_name $SPARE_CELLS {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare cell $master_name is not in the libraries"
    }
    lappend spare_masters $master
}
set tie_master [[ord::get_db] findMaster [lindex $TIELO_CELL 0]]
set tie_pin    [lindex $TIELO_CELL 1]

set blocked {}
set halo [expr {round($MACRO_HALO * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
lappend blocked [list [expr {round($keepout_llx * $dbu) - $halo}] 0 \
                      [expr {round($DIE_WIDTH * $dbu)}] [expr {round($keepout_ury * $dbu) + $halo}]]
# The floorplan's placement blockages (channel mouths, the pocket and the
# free gaps of the south row) take no spares either.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A box of width by height from (x, y) is free if it lies inside the core
# and meets no blocked box. Points are boxes of no size. Without the core
# test, clusters near the east edge stood up to 60 um outside the die and
# the legaliser moved them by up to 479 um (run AE).
proc spare_site_free {x y {width 0} {height 0}} {
    global blocked
    set core [[ord::get_db_block] getCoreArea]
    if {$x < [$core xMin] || $y < [$core yMin] ||
        $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
        return 0
    }
    foreach box $blocked {
        lassign $box x1 y1 x2 y2
        if {$x <= $x2 && $x + $width >= $x1 && $y <= $y2 && $y + $height >= $y1} {
            return 0
        }
    }
    return 1
}

# Width of one cluster: its cells and the tie cells that their inputs take
set cluster_width 0
set cluster_inputs 0
foreach master $spare_masters {
    set cluster_width [expr {$cluster_width + [$master getWidth]}]
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set cluster_inputs [expr {$cluster_inputs + $inputs}]
}
# Each cell's inputs may open a tie cell of their own at worst.
set cluster_width [expr {$cluster_width + ($cluster_inputs / $SPARE_TIE_FANOUT + [llength $spare_masters]) * [$tie_master getWidth]}]
set cluster_height [[lindex $spare_masters 0] getHeight]

set pitch_x  [expr {round($SPARE_PITCH * $dbu)}]
set pitch_y  [expr {round($SPARE_PITCH * $dbu)}]
set core     [$block getCoreArea]
set clusters 0
set spares   0
# A grid point under an SRAM moves to the nearest free place within half a
# pitch, which keeps the registers beside the SRAMs within reach.
proc spare_site_near {x y reach step} {
    for {set distance 0} {$distance <= $reach} {incr distance $step} {
        foreach {dx dy} [list 0 0 $distance 0 -$distance 0 0 $distance 0 -$distance \
                             $distance $distance -$distance $distance $distance -$distance -$distance -$distance] {
            if {[spare_site_free [expr {$x + $dx}] [expr {$y + $dy}] $::cluster_width $::cluster_height]} {
                return [list [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
    return {}
}

set reach [expr {$pitch_x / 2}]
set step  [expr {round(10 * $dbu)}]
for {set grid_y [expr {[$core yMin] + $pitch_y / 2}]} {$grid_y < [$core yMax]} {incr grid_y $pitch_y} {
    for {set grid_x [expr {[$core xMin] + $pitch_x / 2}]} {$grid_x < [$core xMax]} {incr grid_x $pitch_x} {
        set site [spare_site_near $grid_x $grid_y $reach $step]
        if {$site eq ""} continue
        lassign $site x y
        set prefix spare_$clusters
        set cell_x $x
        set tie_net ""
        set tied 0
        foreach master $spare_masters {
            set inst [odb::dbInst_create $block $master ${prefix}_[$master getName]_$spares]
            $inst setLocation $cell_x $y
            $inst setPlacementStatus PLACED
            set cell_x [expr {$cell_x + [$master getWidth]}]
            incr spares
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] && !([[$iterm getMTerm] getSigType] eq "CLOCK")} continue
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                # One tie cell serves up to the library's fanout limit.
                if {$tie_net eq "" || $tied == $SPARE_TIE_FANOUT} {
                    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$spares]
                    $tie setLocation $cell_x $y
                    $tie setPlacementStatus PLACED
                    set cell_x [expr {$cell_x + [$tie_master getWidth]}]
                    incr spares
                    set tie_net [odb::dbNet_create $block ${prefix}_tie_net_$spares]
                    [$tie findITerm $tie_pin] connect $tie_net
                    set_dont_touch [get_cells [$tie getName]]
                    set tied 0
                }
                $iterm connect $tie_net
                incr tied
            }
            if {![string match *dfrbp* [$master getName]]} {
                set_dont_touch [get_cells [$inst getName]]
            }
        }
        incr clusters
    }
}
global_connect
puts "spare clusters: $clusters, spare cells with their ties: $spares"
