# ===========================================================================
# cts.tcl   Clock trees, port budgets after the tree, repair
# ===========================================================================

# The SDC is read behind the tree, so that port budgets count from the mean
# clock arrival at the port registers.
set input_stage place
source flow/load.tcl

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# The tree builder spends skew on timing unless a limit bounds it.
clock_tree_synthesis -buf_list $CTS_BUF_LIST \
    -sink_clustering_size $CTS_CLUSTER_SIZE \
    -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    -max_skew $CTS_MAX_SKEW
set_propagated_clock [all_clocks]
detailed_placement

set ::clock_tree_built 1
read_sdc constraints/lahr_rad_func.sdc
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------------------
# Clock balance
# ---------------------------------------------------------------------------

# clk_reg reaches far fewer registers than clk_core, so its tree comes out
# much shorter. The two clocks are timed together, so buffers go on the
# clk_reg root until the mean arrivals at the registers agree.
estimate_parasitics -placement
set reg_root [get_full_name [get_nets -of_objects [get_ports clk_reg]]]
for {set added 0} {$added < $CTS_BALANCE_LIMIT} {incr added} {
    set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_reg slow]}]
    puts [format "clock balance: clk_core arrives %.3f ns after clk_reg" $gap]
    if {$gap < $CTS_BALANCE_TOLERANCE} break
    insert_buffer -buffer_cell $CTS_BALANCE_BUFFER -net $reg_root -buffer_name clk_reg_balance -net_name clk_reg_balance
    estimate_parasitics -placement
}
detailed_placement

# ---------------------------------------------------------------------------
# Early SRAM clocks
# ---------------------------------------------------------------------------

# An SRAM's read data leaves 6.4 to 6.8 ns after its clock at the slow
# corner, while its address and write inputs have several nanoseconds in
# hand. Each SRAM therefore takes its clock from a net higher up its branch
# of the tree, one level at a time, until it leads the registers that
# capture its read data by SRAM_CLOCK_LEAD's minimum. A move that would
# overshoot the maximum by more than it gains on the minimum is not made,
# and a buffer left without loads goes. Leads are nominal, late arrivals
# at the slow corner taken back by the late derate.
set SRAM_CLOCK_LEAD   {0.3 0.4 0.5}
set SRAM_CLOCK_LEVELS 4
lassign $SRAM_CLOCK_LEAD lead_min lead_aim lead_max
set late_derate 1.05

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}

proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc capture_mean {inst} {
    set sum 0.0
    set count 0
    foreach cell [get_cells -of_objects [get_fanout -from [get_pins [$inst getName]/A_DOUT*] -endpoints_only -flat]] {
        foreach clock_pin [get_pins -of_objects $cell -filter "name == CLK"] {
            set sum [expr {$sum + [late_arrival $clock_pin]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# The buffer that drives a clock net, or "" at a port or a clock gate
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[$driver findITerm A] ne "NULL"} {
                return $driver
            }
        }
    }
    return ""
}

for {set level 1} {$level <= $SRAM_CLOCK_LEVELS} {incr level} {
    estimate_parasitics -placement
    set moved 0
    foreach inst $srams {
        set capture [capture_mean $inst]
        set lead [expr {($capture - [late_arrival [get_pins [$inst getName]/A_CLK]]) / $late_derate}]
        if {$lead >= $lead_min} continue
        set clock_pin [$inst findITerm A_CLK]
        set leaf_net  [$clock_pin getNet]
        set driver    [clock_driver $leaf_net]
        if {$driver eq ""} continue
        set higher [expr {($capture - [late_arrival [get_pins [$driver getName]/A]]) / $late_derate}]
        if {$higher > $lead_max && $higher - $lead_aim > $lead_aim - $lead} continue
        $clock_pin disconnect
        $clock_pin connect [[$driver findITerm A] getNet]
        incr moved
        if {[llength [$leaf_net getITerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $leaf_net
        }
    }
    puts "SRAM clocks moved up at level $level: $moved"
}

# A tree level is a step of 0.25 to 0.3 ns, so an SRAM can stay short of the
# minimum where the next level up would overshoot the maximum (run Z: four
# SRAMs at 0.23 to 0.29 ns, their next level at 0.52 to 0.57 ns). Such an
# SRAM then takes its clock from another net of the tree below the same
# clock gate or root, with room under the fanout limit, within
# SRAM_CLOCK_REACH of its clock pin. The wire from a net's driver to the
# SRAM's pin takes up to 0.13 ns (run Z's tree), so a net is a candidate
# where its driver's output would give a lead from the band's minimum to
# SRAM_CLOCK_WIRE above its maximum, and candidates are tried nearest to
# the aim plus half that allowance. The net that an SRAM leaves speeds up
# its other loads and the net that it joins slows down, so other SRAMs'
# leads move with it (three SRAMs shared one net in run Z's tree, and
# moving one of them took the other two into the band). Each step tries every
# candidate of every SRAM outside the band, measures all leads and takes
# the pin back, and then makes the one move that leaves the fewest SRAMs
# outside the band, and of those the least summed distance outside it. The
# steps end when no move gains at least SRAM_CLOCK_GAIN.
set SRAM_CLOCK_REACH      250.0
set SRAM_CLOCK_WIRE       0.15
set SRAM_CLOCK_TRIES      6
set SRAM_CLOCK_STEPS      8
set SRAM_CLOCK_GAIN       0.001
set SRAM_CLOCK_MAX_FANOUT 8

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net at the top of a clock net's buffer branch: the output of a clock
# gate, or the root
proc branch_root {net} {
    while {[set driver [clock_driver $net]] ne ""} {
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Every net of the buffer tree below a net, the net itself included
proc branch_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
            lappend nets {*}[branch_nets $output]
        }
    }
    return $nets
}

proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# The clock pins of an SRAM's capture registers are found once; their
# arrivals are read anew after each move.
proc sram_lead {inst} {
    global capture_pins late_derate
    set sum 0.0
    foreach clock_pin $capture_pins($inst) {
        set sum [expr {$sum + [late_arrival $clock_pin]}]
    }
    set capture [expr {$sum / [llength $capture_pins($inst)]}]
    return [expr {($capture - [late_arrival [get_pins [$inst getName]/A_CLK]]) / $late_derate}]
}

proc lead_in_band {lead} {
    global lead_min lead_max
    return [expr {$lead >= $lead_min && $lead <= $lead_max}]
}

# The sum of the SRAMs' distances outside the band, and their count
proc band_miss {} {
    global srams lead_min lead_max
    set miss 0.0
    set count 0
    foreach inst $srams {
        set lead [sram_lead $inst]
        set distance [expr {max(0.0, $lead_min - $lead, $lead - $lead_max)}]
        set miss [expr {$miss + $distance}]
        incr count [expr {$distance > 0}]
    }
    return [list $miss $count]
}

estimate_parasitics -placement
foreach inst $srams {
    set capture_pins($inst) [get_pins -of_objects [get_cells -of_objects [get_fanout -from [get_pins [$inst getName]/A_DOUT*] -endpoints_only -flat]] -filter "name == CLK"]
}
set micron [expr {double($dbu)}]

# The nets that an SRAM's clock pin can move to, nearest the aim first
proc clock_candidates {inst} {
    global lead_min lead_max lead_aim late_derate micron
    global SRAM_CLOCK_REACH SRAM_CLOCK_WIRE SRAM_CLOCK_TRIES SRAM_CLOCK_MAX_FANOUT
    set lead      [sram_lead $inst]
    set clock_pin [$inst findITerm A_CLK]
    set old_net   [$clock_pin getNet]
    lassign [pin_center $clock_pin] pin_x pin_y
    set candidates {}
    foreach net [branch_nets [branch_root $old_net]] {
        if {$net eq $old_net || [sinks $net] >= $SRAM_CLOCK_MAX_FANOUT} continue
        set driver [clock_driver $net]
        if {$driver eq ""} continue
        set reach Inf
        foreach iterm [$net getITerms] {
            lassign [pin_center $iterm] x y
            set reach [expr {min($reach, (abs($x - $pin_x) + abs($y - $pin_y)) / $micron)}]
        }
        if {$reach > $SRAM_CLOCK_REACH} continue
        set expected [expr {$lead + ([late_arrival [get_pins [$inst getName]/A_CLK]] - [late_arrival [get_pins [$driver getName]/X]]) / $late_derate}]
        if {$expected <= $lead_min || $expected >= $lead_max + $SRAM_CLOCK_WIRE} continue
        lappend candidates [list [expr {abs($expected - $lead_aim - $SRAM_CLOCK_WIRE / 2)}] $net $reach]
    }
    return [lrange [lsort -real -index 0 $candidates] 0 [expr {$SRAM_CLOCK_TRIES - 1}]]
}

proc move_clock_pin {inst net} {
    set clock_pin [$inst findITerm A_CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
}

set fine_moves 0
for {set step 1} {$step <= $SRAM_CLOCK_STEPS} {incr step} {
    lassign [band_miss] miss outside
    if {$outside == 0} break
    set best {}
    foreach inst $srams {
        if {[lead_in_band [sram_lead $inst]]} continue
        set old_net [[$inst findITerm A_CLK] getNet]
        foreach candidate [clock_candidates $inst] {
            lassign $candidate - net reach
            move_clock_pin $inst $net
            lassign [band_miss] new_miss new_outside
            puts [format "SRAM clock step %d: %s to net %s at %.0f um: lead %.3f ns, %d SRAMs outside the band by %.3f ns in all" \
                      $step [$inst getName] [$net getName] $reach [sram_lead $inst] $new_outside $new_miss]
            if {$best eq "" || $new_outside < [lindex $best 0] ||
                ($new_outside == [lindex $best 0] && $new_miss < [lindex $best 1])} {
                set best [list $new_outside $new_miss $inst $net]
            }
            move_clock_pin $inst $old_net
        }
    }
    if {$best eq ""} break
    lassign $best new_outside new_miss inst net
    if {$new_outside > $outside || ($new_outside == $outside && $new_miss > $miss - $SRAM_CLOCK_GAIN)} break
    set old_net [[$inst findITerm A_CLK] getNet]
    move_clock_pin $inst $net
    puts [format "SRAM clock step %d: %s moved to net %s" $step [$inst getName] [$net getName]]
    incr fine_moves
    if {[llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy [clock_driver $old_net]
        odb::dbNet_destroy $old_net
        estimate_parasitics -placement
    }
}
puts "SRAM clocks moved to a net of their branch: $fine_moves"

estimate_parasitics -placement
foreach inst $srams {
    set lead [expr {([capture_mean $inst] - [late_arrival [get_pins [$inst getName]/A_CLK]]) / $late_derate}]
    puts [format "SRAM clock %-48s leads its capture registers by %.3f ns" [$inst getName] $lead]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set stage cts
source flow/report.tcl
