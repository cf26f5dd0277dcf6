# ===========================================================================
# scan_stitch.tcl   Scan chains stitched by placed location
# ===========================================================================

# Follows a clock pin back through buffers and clock gates to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_x {name} {
    global block
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# A chain leaves its scan_in pin on the north edge, runs south through the
# west half of its stripe and comes back north through the east half.
proc order_stripe {flops} {
    set xs [lsort -integer [lmap flop $flops { lindex [centre $flop] 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set down {}
    set up   {}
    foreach flop $flops {
        lassign [centre $flop] x y
        if {$x < $middle} {
            lappend down [list $y $x $flop]
        } else {
            lappend up [list $y $x $flop]
        }
    }
    set ordered [lmap entry [lsort -integer -decreasing -index 0 $down] { lindex $entry 2 }]
    lappend ordered {*}[lmap entry [lsort -integer -index 0 $up] { lindex $entry 2 }]
    return $ordered
}

# Splits flops, sorted west to east, into stripes of the given shares.
proc split_west_to_east {flops shares} {
    set sorted [lmap entry [lsort -integer -index 0 [lmap flop $flops { list [lindex [centre $flop] 0] $flop }]] { lindex $entry 1 }]
    set total  [tcl::mathop::+ {*}$shares]
    set parts  {}
    set start  0
    set taken  0
    foreach share $shares {
        incr taken $share
        set end [expr {round(double($taken) / $total * [llength $sorted])}]
        lappend parts [lrange $sorted $start [expr {$end - 1}]]
        set start $end
    }
    return $parts
}

# ---------------------------------------------------------------------------
# Flops by domain
# ---------------------------------------------------------------------------

set domains {}
set followers {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    # A synchroniser's second stage follows its first directly, so that the
    # first stage feeds no flop but the next one.
    if {[regexp {^(.*)stage_second(\$_.*)?$} $name -> prefix suffix]} {
        dict set followers ${prefix}stage_first$suffix $inst
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk_core clk_reg}} {
        error "scan flop $name is clocked from '$port'"
    }
    dict lappend domains $port $inst
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# Four chains end at each north channel mouth. The clk_reg chain is one of
# channel 1's, nearest the corridor where the register file sits.
set core_chains {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    if {$chain != $SCAN_REG_CHAIN} {
        lappend core_chains $chain
    }
}
set core_chains [lsort -integer -command {apply {{a b} {
    expr {[port_x "scan_in\[$a\]"] - [port_x "scan_in\[$b\]"]}
}}} $core_chains]

set chains {}
set stripes [split_west_to_east [dict get $domains clk_core] [lrepeat [llength $core_chains] 1]]
foreach chain $core_chains stripe $stripes {
    dict set chains $chain [order_stripe $stripe]
}
dict set chains $SCAN_REG_CHAIN [order_stripe [dict get $domains clk_reg]]

# ---------------------------------------------------------------------------
# Chain ends
# ---------------------------------------------------------------------------

# A flop whose reset pin is tied off keeps no value through a reset.
set reset_nets {}
proc has_reset {flop} {
    global reset_nets
    set net [[$flop findITerm RESET_B] getNet]
    if {![dict exists $reset_nets $net]} {
        set live 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                set live 0
            }
        }
        dict set reset_nets $net $live
    }
    return [dict get $reset_nets $net]
}

# A flop behind a clock gate is left out as a chain end, since its gate can
# be shut while the reset is asserted.
proc ungated {flop} {
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# scan_out is low in reset, so each chain ends on an ungated flop with a
# reset: its own last one, or the nearest one of a chain of the same domain
# that has two or more.
proc reset_flops {flops} {
    set found {}
    foreach flop [lrange $flops 0 end-1] {
        if {[has_reset $flop] && [ungated $flop]} {
            lappend found $flop
        }
    }
    return $found
}

foreach chain [dict keys $chains] {
    set flops [dict get $chains $chain]
    set own [reset_flops [concat $flops [list {}]]]
    if {[llength $own] > 0} {
        set last [lindex $own end]
        set index [lsearch -exact $flops $last]
        dict set chains $chain [concat [lreplace $flops $index $index] [list $last]]
        continue
    }
    lassign [centre [lindex $flops end]] end_x end_y
    set best {}
    dict for {other other_flops} $chains {
        if {$other == $chain || ($other == $SCAN_REG_CHAIN) != ($chain == $SCAN_REG_CHAIN)} continue
        set candidates [reset_flops $other_flops]
        if {[llength $candidates] < 2} continue
        foreach flop [lrange $candidates 0 end-1] {
            lassign [centre $flop] x y
            set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $other $flop]
            }
        }
    }
    if {$best eq ""} {
        error "scan chain $chain finds no flop with a reset to end on"
    }
    lassign $best - other flop
    set other_flops [dict get $chains $other]
    set index [lsearch -exact $other_flops $flop]
    dict set chains $other [lreplace $other_flops $index $index]
    dict set chains $chain [concat $flops [list $flop]]
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

proc q_net {flop} {
    return [[$flop findITerm Q] getNet]
}

proc link {flop net} {
    set pin [$flop findITerm SCD]
    $pin disconnect
    $pin connect $net
}

set report [open $BUILD_DIR/place/scan_chains.rpt w]
dict for {chain flops} $chains {
    set stitched {}
    foreach flop $flops {
        lappend stitched $flop
        if {[dict exists $followers [$flop getName]]} {
            lappend stitched [dict get $followers [$flop getName]]
        }
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net  [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $in_net
    }
    set previous $in_net
    foreach flop $stitched {
        link $flop $previous
        set previous [q_net $flop]
    }

    # scan_out leaves its tie cell for the last flop's output.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net  [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old_net getITerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    $scan_out connect $previous

    set length 0
    set last {}
    foreach flop $stitched {
        set here [centre $flop]
        if {$last ne ""} {
            set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        }
        set last $here
    }
    puts $report [format "chain %2d  %-8s  %5d flops  %8.0f um" $chain \
        [expr {$chain == $SCAN_REG_CHAIN ? "clk_reg" : "clk_core"}] [llength $stitched] [expr {double($length) / $dbu}]]
    foreach flop $stitched {
        puts $report "    [$flop getName]"
    }
}
close $report

# Synthesis ties every scan_out to one constant net, which takes the name of
# one of them. Once the ports have left it, that net must not keep a port's
# name, or the netlist, SPEF and sign-off take it for the port's own net
# (run AE: scan_out[0] read as driven by a tie cell and by its chain).
foreach bterm [$block getBTerms] {
    set named [$block findNet [$bterm getName]]
    if {$named ne "NULL" && $named ne [$bterm getNet]} {
        $named rename "[string map {\[ _ \] {}} [$bterm getName]]_tie"
        puts "net [$bterm getName] renamed [$named getName], since its port has left it"
    }
}
