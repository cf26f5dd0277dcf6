# ===========================================================================
# check_clock.tcl   Clock skew, insertion delay and early SRAM clocks
# ===========================================================================

# Bars. The skew bound is the plan's. The two trees are balanced to one mean
# insertion delay, so the difference of the means is held to the same bound.
# The SRAM clocks are taken about 0.4 ns early at the slow corner, read here
# as 0.3 to 0.5 ns before the registers that capture their read data.
set max_skew         0.35
set max_mean_offset  0.35
set sram_early_min   0.3
set sram_early_max   0.5
set clocks           {clk_core clk_reg}

if {[catch {
    source flow/settings.tcl

    # -----------------------------------------------------------------------
    # Libraries, layout and parasitics
    # -----------------------------------------------------------------------

    read_lef $TECH_LEF
    read_lef $SC_LEF
    foreach lef $ADDITIONAL_LEFS {
        read_lef $lef
    }
    foreach lib $SLOW_LIB_FILES {
        read_liberty $lib
    }
    read_def $::env(LAYOUT_DEF)
    read_sdc constraints/lahr_rad_func.sdc
    set_propagated_clock [all_clocks]

    # Arrivals are nominal, so the OCV derates of the constraints are removed.
    unset_timing_derate
    source $PLATFORM_DIR/setRC.tcl
    if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
        read_spef $::env(LAYOUT_SPEF)
        set parasitics "SPEF $::env(LAYOUT_SPEF)"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
    puts "       $::env(LAYOUT_DEF), slow corner, parasitics $parasitics"
} message]} {
    puts "FAIL: cannot load the layout: $message"
    exit 2
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no arrival at [get_full_name $pin]"
    }
    return $value
}

proc spread {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

# Clock arrivals of the registers that the read data reaches through at
# most a few gates
proc capture_arrivals {pins} {
    global register_arrival
    set arrivals {}
    set seen {}
    for {set level 0} {$level < 4 && [llength $pins]} {incr level} {
        set following {}
        foreach pin $pins {
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
                set name [get_full_name [get_cells -of_objects $load]]
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                if {[dict exists $register_arrival $name]} {
                    lappend arrivals [dict get $register_arrival $name]
                } else {
                    lappend following {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
                }
            }
        }
        set pins $following
    }
    return $arrivals
}

set failed {}
proc check {name good detail} {
    global failed
    puts [format "%-6s %-40s %s" [expr {$good ? "pass" : "FAIL"}] $name $detail]
    if {!$good} {
        lappend failed $name
    }
}

if {[catch {
    set sram_clock_pins {}
    foreach macro $SRAM_MACROS {
        foreach inst [get_cells -hierarchical -filter "ref_name == $macro" *] {
            lappend sram_clock_pins [get_pins -of_objects $inst -filter "name == A_CLK"]
        }
    }
    if {[llength $sram_clock_pins] != 20} {
        error "found [llength $sram_clock_pins] SRAM clock pins of 20"
    }

    # Register clock pins per domain, without SRAMs and clock gates
    set means {}
    set register_arrival {}
    foreach clock $clocks {
        set values {}
        foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[lsearch -exact $SRAM_MACROS $master] >= 0 || [string match *lgcp* $master]} {
                continue
            }
            set value [arrival $pin]
            lappend values $value
            dict set register_arrival [get_full_name [get_cells -of_objects $pin]] $value
        }
        if {![llength $values]} {
            error "no registers on $clock"
        }
        lassign [spread $values] low mean high
        dict set means $clock $mean
        puts [format "       %-8s %6d registers, arrival min %.3f mean %.3f max %.3f ns" $clock [llength $values] $low $mean $high]
        check "$clock skew among registers" [expr {$high - $low <= $max_skew}] \
            [format "%.3f ns (limit %.2f)" [expr {$high - $low}] $max_skew]
    }
    set difference [expr {abs([dict get $means clk_core] - [dict get $means clk_reg])}]
    check "difference of mean insertion delays" [expr {$difference <= $max_mean_offset}] \
        [format "%.3f ns (limit %.2f)" $difference $max_mean_offset]

    # Each SRAM against the registers that capture its read data
    set sram_arrivals {}
    set offsets {}
    set outside {}
    foreach pin $sram_clock_pins {
        set inst [get_cells -of_objects $pin]
        set clock_arrival [arrival $pin]
        lappend sram_arrivals $clock_arrival
        set capture [capture_arrivals [get_pins -of_objects $inst -filter "name =~ A_DOUT*"]]
        if {![llength $capture]} {
            error "no capture registers behind [get_full_name $inst]"
        }
        set offset [expr {[lindex [spread $capture] 1] - $clock_arrival}]
        lappend offsets $offset
        puts [format "       SRAM %-46s clock %.3f, capture registers %.3f, early by %.3f ns" \
                  [get_full_name $inst] $clock_arrival [expr {$clock_arrival + $offset}] $offset]
        if {$offset < $sram_early_min || $offset > $sram_early_max} {
            lappend outside [format "%s %.3f" [get_full_name $inst] $offset]
        }
    }
    lassign [spread $sram_arrivals] low mean high
    puts [format "       SRAMs    %6d clock pins, arrival min %.3f mean %.3f max %.3f ns" [llength $sram_arrivals] $low $mean $high]
    lassign [spread $offsets] low mean high
    check "SRAM clocks early of their registers" [expr {![llength $outside]}] \
        [format "%.3f to %.3f ns, mean %.3f (%.1f to %.1f), %d outside%s" $low $high $mean $sram_early_min $sram_early_max \
             [llength $outside] [expr {[llength $outside] ? ", first [lindex $outside 0]" : ""}]]
} message]} {
    puts "FAIL: cannot measure the clocks: $message"
    exit 2
}

if {[llength $failed]} {
    puts "FAIL: [join $failed {, }]"
    exit 1
}
puts "PASS"
exit 0
