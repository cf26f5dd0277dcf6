# ===========================================================================
# pdn.tcl   Metal1 rails, Metal5 and TopMetal1 mesh, supply pins
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Rails and their TopMetal1 straps
# ---------------------------------------------------------------------------

# The rails reach TopMetal1 through narrow via stacks. A stack as wide as a
# wide strap cannot be built (a wide pad needs two cuts across a rail that
# has room for one), and it would close Metal2 and Metal4 under the strap.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $PDN_STACK_WIDTH -pitch $PDN_TM1_PITCH \
    -offset $PDN_TM1_OFFSET -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# The turned SRAMs' Metal4 supply pins run east to west under the straps.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {Metal4 TopMetal1}

pdngen -dont_add_pins
pdngen -reset

# ---------------------------------------------------------------------------
# Wide TopMetal1 and Metal5 mesh
# ---------------------------------------------------------------------------

set tm1 [$tech findLayer TopMetal1]
set m5  [$tech findLayer Metal5]
set half_pitch [expr {round($PDN_TM1_PITCH * $dbu / 2)}]
set grid_start [expr {round(($CORE_MARGIN_X + $PDN_TM1_OFFSET) * $dbu)}]
set half_wide  [expr {round($PDN_TM1_WIDTH * $dbu / 2)}]
set stack_columns {}
set wide_columns  {}

# Straps on the regular pitch are widened in place, so that each keeps its
# narrow stacks at its centre. Extra straps that pdngen adds near the core
# edges stay narrow, and a wide strap stops short of them.
set tm1_spacing [expr {round(1.64 * $dbu)}]
set narrow {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $tm1} {
                lappend narrow [list $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}
foreach net_name {VDD VSS} {
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    dict set mesh_wires $net_name $swire
    dict set stack_columns $net_name {}
    dict set wide_columns  $net_name {}
}
foreach strap $narrow {
    lassign $strap net_name x1 y1 x2 y2
    set centre [expr {($x1 + $x2) / 2}]
    dict lappend stack_columns $net_name $centre
    if {($centre - $grid_start) % $half_pitch != 0} continue
    set left  [expr {$centre - $half_wide}]
    set right [expr {$centre + $half_wide}]
    foreach other $narrow {
        lassign $other other_net ox1 oy1 ox2 oy2
        if {$other_net eq $net_name || $oy2 <= $y1 || $oy1 >= $y2} continue
        if {$ox2 <= $centre && $ox2 + $tm1_spacing > $left} {
            set left [expr {$ox2 + $tm1_spacing}]
        }
        if {$ox1 >= $centre && $ox1 - $tm1_spacing < $right} {
            set right [expr {$ox1 - $tm1_spacing}]
        }
    }
    odb::dbSBox_create [dict get $mesh_wires $net_name] $tm1 $left $y1 $right $y2 STRIPE
    dict lappend wide_columns $net_name $centre
}

# Metal5 straps run east to west between rails, where no via stack rises,
# over rows and SRAMs alike. Over the SRAMs they break where a stack of the
# other net comes up from a supply pin, and they stay out of the keep-out.
set row_height_dbu [expr {round(3.78 * $dbu)}]
set core_bottom    [expr {round($CORE_MARGIN_Y * $dbu)}]
set spacing        [expr {round($PDN_M5_SPACING * $dbu)}]
set via_rows {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set first [expr {([$sbox yMin] - $core_bottom) / $row_height_dbu}]
            set last  [expr {([$sbox yMax] - $core_bottom) / $row_height_dbu}]
            for {set row $first} {$row <= $last} {incr row} {
                dict lappend via_rows $net_name,$row [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}

proc add_m5_piece {net_name y start end} {
    global m5 mesh_wires wide_columns half_wide width
    foreach column [dict get $wide_columns $net_name] {
        if {$column - $half_wide >= $start && $column + $half_wide <= $end} {
            odb::dbSBox_create [dict get $mesh_wires $net_name] $m5 $start $y $end [expr {$y + $width}] STRIPE
            return
        }
    }
}

# Over the SRAMs Metal5 is the only layer that signals can cross them on
# east to west, so there only every third strap is kept.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set x_low     [expr {round($CORE_MARGIN_X * $dbu)}]
set x_high    [expr {round(($CORE_MARGIN_X + $CORE_WIDTH) * $dbu)}]
set keepout_x [expr {round($keepout_llx * $dbu)}]
set keepout_y [expr {round($keepout_ury * $dbu)}]
set width     [expr {round($PDN_M5_WIDTH * $dbu)}]
set rows      [expr {round($CORE_HEIGHT / 3.78)}]
for {set row 0} {$row < $rows} {incr row} {
    set net_name [lindex {VDD VSS {}} [expr {$row % 3}]]
    if {$net_name eq ""} continue
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set y [expr {$core_bottom + $row * $row_height_dbu + ($row_height_dbu - $width) / 2}]
    set end [expr {$y < $keepout_y + $spacing ? $keepout_x - $spacing : $x_high}]
    set blocked {}
    if {($row / 3) % $PDN_M5_MACRO_SKIP != 0} {
        foreach box $macro_boxes {
            lassign $box x1 y1 x2 y2
            if {$y2 + $spacing > $y && $y1 - $spacing < $y + $width} {
                lappend blocked [list [expr {$x1 - $spacing}] [expr {$x2 + $spacing}]]
            }
        }
    }
    foreach near [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        if {![dict exists $via_rows $other,$near]} continue
        foreach box [dict get $via_rows $other,$near] {
            lassign $box x1 y1 x2 y2
            if {$y2 + $spacing > $y && $y1 - $spacing < $y + $width} {
                lappend blocked [list [expr {$x1 - $spacing}] [expr {$x2 + $spacing}]]
            }
        }
    }
    set start $x_low
    foreach range [lsort -integer -index 0 $blocked] {
        lassign $range gap_start gap_end
        if {$gap_end <= $start} continue
        if {$gap_start >= $end} break
        add_m5_piece $net_name $y $start $gap_start
        set start $gap_end
    }
    if {$start < $end} {
        add_m5_piece $net_name $y $start $end
    }
}

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -existing
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# The record FIFO halves lie flat, so their supply pins run north to south
# beside the TopMetal1 straps and are reached from the Metal5 straps above.
define_pdn_grid -name fifo_grid -macro -instances {u_record_fifo\..*} -grid_over_boundary
add_pdn_connect -grid fifo_grid -layers {Metal4 Metal5}
pdngen -dont_add_pins

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------

# Each net enters at three TopMetal1 pins on the north edge and two on the
# south, on the straps nearest the planned places.
proc add_supply_pins {net_name edge fractions} {
    global block tech dbu DIE_WIDTH DIE_HEIGHT PDN_PIN_LENGTH
    set net   [$block findNet $net_name]
    set layer [$tech findLayer TopMetal1]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set edge_y [expr {$edge eq "north" ? round($DIE_HEIGHT * $dbu) : 0}]
    foreach fraction $fractions {
        set target [expr {round($fraction * $DIE_WIDTH * $dbu)}]
        set best {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
                if {[$sbox yMin] > $edge_y || [$sbox yMax] < $edge_y} continue
                set distance [expr {abs(([$sbox xMin] + [$sbox xMax]) / 2 - $target)}]
                if {$best eq "" || $distance < [lindex $best 0] || ($distance == [lindex $best 0] && [$sbox xMax] - [$sbox xMin] > [lindex $best 2] - [lindex $best 1])} {
                    set best [list $distance [$sbox xMin] [$sbox xMax]]
                }
            }
        }
        if {$best eq ""} {
            error "no TopMetal1 strap of $net_name reaches the $edge edge"
        }
        set length [expr {round($PDN_PIN_LENGTH * $dbu)}]
        set y1 [expr {$edge eq "north" ? $edge_y - $length : 0}]
        set y2 [expr {$edge eq "north" ? $edge_y : $length}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [lindex $best 1] $y1 [lindex $best 2] $y2
        $bpin setPlacementStatus FIRM
    }
}

foreach net_name {VDD VSS} {
    add_supply_pins $net_name north $PDN_NORTH_PINS
    add_supply_pins $net_name south $PDN_SOUTH_PINS
}
