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
# Stacks in the SRAM channels
# ---------------------------------------------------------------------------

# A rail's via stack closes about six tracks on each of Metal2 and Metal4,
# the only layers that run along a channel, and the channels carry every
# SRAM pin's net to the band. In run Z each vertical overflow track after
# global routing lay in a channel gcell that held a stack column, and with
# the middle columns taken out (trials S2 and S3) the overflow moved to the
# columns left near the channels' sides, where the capture registers stand.
# Inside a channel, and in the corridor between carriers 1 and 2, each net
# therefore keeps only its stack column nearest the middle: every rail there
# takes its supply at one point, at most about 90 um from its ends. The
# SRAMs' own supply stacks, on pins 2.8 um tall, are told apart from the
# rails' by their height.
set thinned 0
set rail_via_height [expr {round(1.0 * $dbu)}]
dict for {carrier box} [dict merge $channel_boxes [dict create corridor $corridor_box]] {
    lassign [lmap value $box {expr {round($value * $dbu)}}] cx1 cy1 cx2 cy2
    set middle [expr {($cx1 + $cx2) / 2}]
    foreach net_name {VDD VSS} {
        set vias {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] || [$sbox yMax] - [$sbox yMin] > $rail_via_height} continue
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                if {$x > $cx1 && $x < $cx2 && $y >= $cy1 && $y <= $cy2} {
                    lappend vias [list $x $sbox]
                }
            }
        }
        set kept ""
        foreach via $vias {
            set x [lindex $via 0]
            if {$kept eq "" || abs($x - $middle) < abs($kept - $middle)} {
                set kept $x
            }
        }
        foreach via $vias {
            lassign $via x sbox
            if {$x != $kept} {
                odb::dbSBox_destroy $sbox
                incr thinned
            }
        }
    }
}
puts "rail stack vias taken out of the SRAM channels: $thinned"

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

# ---------------------------------------------------------------------------
# Distribution bars
# ---------------------------------------------------------------------------

# Each supply pin feeds a TopMetal1 bar along the die edge that joins every
# strap of its net beneath it, so that no single strap carries a pin's current
# across a macro row. A bar reaches halfway to the next pin on its edge, or to
# the die corner.
set die_top   [expr {round($DIE_HEIGHT * $dbu)}]
set die_right [expr {round($DIE_WIDTH * $dbu)}]
set bar_width [expr {round($PDN_BAR_WIDTH * $dbu)}]
set half_gap  [expr {round($PDN_BAR_GAP * $dbu / 2)}]
set tm1_spacing [expr {round(1.64 * $dbu)}]
set bars {}
foreach {edge pins} [list north $PDN_NORTH_PINS south $PDN_SOUTH_PINS] {
    set y1 [expr {$edge eq "north" ? $die_top - $bar_width : 0}]
    set y2 [expr {$edge eq "north" ? $die_top : $bar_width}]
    set centres {}
    dict for {net_name fractions} $pins {
        foreach fraction $fractions {
            lappend centres [list [expr {round($fraction * $DIE_WIDTH * $dbu / 10) * 10}] $net_name]
        }
    }
    set centres [lsort -integer -index 0 $centres]
    set last [expr {[llength $centres] - 1}]
    for {set i 0} {$i <= $last} {incr i} {
        lassign [lindex $centres $i] centre net_name
        set x1 0
        set x2 $die_right
        if {$i > 0} {
            set x1 [expr {($centre + [lindex $centres $i-1 0]) / 2 + $half_gap}]
        }
        if {$i < $last} {
            set x2 [expr {($centre + [lindex $centres $i+1 0]) / 2 - $half_gap}]
        }
        lappend bars [list $net_name $x1 $y1 $x2 $y2]
    }
}

# A strap of the other net keeps its wide width plus spacing clear of a bar.
# Its stacks below the bar stay up to Metal5, and a Metal5 jumper along the
# strap's centre joins them to the cut end, so that the rows and SRAM pins
# under the bar keep their supply.
set clear_x [expr {$half_wide + $tm1_spacing}]
set overlap [expr {round($PDN_JUMPER_OVERLAP * $dbu)}]
set jumpers {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            set is_via [$sbox isVia]
            if {$is_via} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                if {[$via getTopLayer] ne $tm1} continue
            } elseif {[$sbox getTechLayer] ne $tm1} {
                continue
            }
            set x1 [$sbox xMin]
            set y1 [$sbox yMin]
            set x2 [$sbox xMax]
            set y2 [$sbox yMax]
            set low $y1
            set high $y2
            set hit 0
            foreach bar $bars {
                lassign $bar bar_net bx1 by1 bx2 by2
                if {$bar_net eq $net_name || $x2 + $clear_x <= $bx1 || $x1 - $clear_x >= $bx2} continue
                if {$y2 + $tm1_spacing <= $by1 || $y1 - $tm1_spacing >= $by2} continue
                set hit 1
                if {$by1 > $y1} {
                    set high [expr {min($high, $by1 - $tm1_spacing)}]
                } else {
                    set low [expr {max($low, $by2 + $tm1_spacing)}]
                }
            }
            if {!$hit} continue
            odb::dbSBox_destroy $sbox
            if {$is_via} continue
            if {$high > $low} {
                odb::dbSBox_create $swire $tm1 $x1 $low $x2 $high STRIPE
            }
            if {$high < $y2} {
                lappend jumpers [list $net_name $x1 [expr {$high - $overlap}] $x2 $y2]
            }
            if {$low > $y1} {
                lappend jumpers [list $net_name $x1 $y1 $x2 [expr {$low + $overlap}]]
            }
        }
    }
}

# Straps on the regular pitch are widened in place, so that each keeps its
# narrow stacks at its centre. Extra straps that pdngen adds near the core
# edges stay narrow, and a wide strap stops short of them.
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
# over rows and SRAMs alike, one of each net in every PDN_M5_ROW_PERIOD rows.
# Over the SRAMs they break where a stack of the other net comes up from a
# supply pin, and they stay out of the keep-out. Two straps in every three
# rows (run W) took over 40% of Metal5 over the rows, and every horizontal
# overflow track lay at an SRAM edge or a mouth corner. At half that density
# global routing finds 45% more Metal5 tracks, and the drop, which the
# TopMetal1 straps set, barely moves (a trial with the layout tool's own
# analysis at its default activity).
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

foreach jumper $jumpers {
    lassign $jumper net_name x1 y1 x2 y2
    set first [expr {($y1 - $core_bottom) / $row_height_dbu}]
    set last  [expr {($y2 - $core_bottom) / $row_height_dbu}]
    for {set row $first} {$row <= $last} {incr row} {
        dict lappend via_rows $net_name,$row [list $x1 $y1 $x2 $y2]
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
# east to west, so there only every third strap is kept. A strap that stops
# at an SRAM stops a halo short of it: the SRAM's own supply stacks put a
# Metal5 pad on each supply pin at the TopMetal1 strap over its edge, and
# in run Z both horizontal overflow tracks after global routing lay in
# gcells at an SRAM's edge where such a pad and a strap's end each closed
# a share of Metal5's tracks (3 of 17 left).
set macro_clear [expr {round($MACRO_HALO * $dbu)}]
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
    set phase [expr {$row % $PDN_M5_ROW_PERIOD}]
    if {$phase == 0} {
        set net_name VDD
    } elseif {$phase == $PDN_M5_ROW_PERIOD / 2} {
        set net_name VSS
    } else {
        continue
    }
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set y [expr {$core_bottom + $row * $row_height_dbu + ($row_height_dbu - $width) / 2}]
    set end [expr {$y < $keepout_y + $spacing ? $keepout_x - $spacing : $x_high}]
    set blocked {}
    if {($row / $PDN_M5_ROW_PERIOD) % $PDN_M5_MACRO_SKIP != 0} {
        foreach box $macro_boxes {
            lassign $box x1 y1 x2 y2
            if {$y2 + $spacing > $y && $y1 - $spacing < $y + $width} {
                lappend blocked [list [expr {$x1 - $macro_clear}] [expr {$x2 + $macro_clear}]]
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

foreach bar $bars {
    lassign $bar net_name x1 y1 x2 y2
    odb::dbSBox_create [dict get $mesh_wires $net_name] $tm1 $x1 $y1 $x2 $y2 STRIPE
}
foreach jumper $jumpers {
    lassign $jumper net_name x1 y1 x2 y2
    if {$x2 > $keepout_x && $y1 < $keepout_y} continue
    odb::dbSBox_create [dict get $mesh_wires $net_name] $m5 $x1 $y1 $x2 $y2 STRIPE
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
# Metal5 gaps within a net
# ---------------------------------------------------------------------------

# A stack that rises from an SRAM supply pin can end its Metal5 pad a few
# tens of nanometres from a strap of the same net, which breaks the Metal5
# spacing rule. Such a gap is filled with metal of that net.
set m5_gap [expr {round(0.24 * $dbu)}]
foreach net_name {VDD VSS} {
    set straps {}
    set pads   {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                if {[$sbox getTechLayer] eq $m5} {
                    dict lappend straps [expr {[$sbox yMin] / $row_height_dbu}] \
                        [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
                continue
            }
            foreach shape [$sbox getViaBoxes] {
                if {[$shape getTechLayer] eq $m5} {
                    lappend pads [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    set filled 0
    foreach pad $pads {
        lassign $pad px1 py1 px2 py2
        set row [expr {$py1 / $row_height_dbu}]
        foreach near [list [expr {$row - 1}] $row [expr {$row + 1}]] {
            if {![dict exists $straps $near]} continue
            foreach strap [dict get $straps $near] {
                lassign $strap sx1 sy1 sx2 sy2
                set x1 [expr {max($px1, $sx1)}]
                set x2 [expr {min($px2, $sx2)}]
                if {$x1 >= $x2} continue
                if {$py1 > $sy2 && $py1 - $sy2 < $m5_gap} {
                    odb::dbSBox_create [dict get $mesh_wires $net_name] $m5 $x1 $sy2 $x2 $py1 STRIPE
                    incr filled
                } elseif {$sy1 > $py2 && $sy1 - $py2 < $m5_gap} {
                    odb::dbSBox_create [dict get $mesh_wires $net_name] $m5 $x1 $py2 $x2 $sy1 STRIPE
                    incr filled
                }
            }
        }
    }
    puts "Metal5 gaps filled on $net_name: $filled"
}

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------

# Each pin sits at the middle of its bar, on the die edge. Centres lie on
# a 10 nm grid, so that bar ends stay on the manufacturing grid.
proc add_supply_pins {net_name edge fractions} {
    global block tech dbu DIE_WIDTH DIE_HEIGHT PDN_PIN_LENGTH PDN_PIN_WIDTH
    set net   [$block findNet $net_name]
    set layer [$tech findLayer TopMetal1]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set length [expr {round($PDN_PIN_LENGTH * $dbu)}]
    set half   [expr {round($PDN_PIN_WIDTH * $dbu / 2)}]
    set y1 [expr {$edge eq "north" ? round($DIE_HEIGHT * $dbu) - $length : 0}]
    set y2 [expr {$y1 + $length}]
    foreach fraction $fractions {
        set centre [expr {round($fraction * $DIE_WIDTH * $dbu / 10) * 10}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$centre - $half}] $y1 [expr {$centre + $half}] $y2
        $bpin setPlacementStatus FIRM
    }
}

foreach net_name {VDD VSS} {
    add_supply_pins $net_name north [dict get $PDN_NORTH_PINS $net_name]
    add_supply_pins $net_name south [dict get $PDN_SOUTH_PINS $net_name]
}
