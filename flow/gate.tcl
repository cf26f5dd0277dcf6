# ===========================================================================
# gate.tcl   Stage figures held to the flow's bars and signoff/pending
# ===========================================================================

lassign $argv stage figures_file pending_file

set channel [open $figures_file]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} {
        dict set figures {*}$line
    }
}
close $channel

set pending {}
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] "\n"] {
        set key [lindex [string trim $line] 0]
        if {$key ne "" && ![string match #* $key]} {
            lappend pending $key
        }
    }
    close $channel
}

# Bars: key, figure, and the test that it fails
set bars {
    flow_unconstrained_endpoints  unconstrained_endpoints  {$value > 0}
    flow_unmatched_constraints    unmatched_constraints    {$value > 0}
    flow_illegal_macros           illegal_macros           {$value > 0}
    flow_unconnected_supply       unconnected_supply       {$value > 0}
    flow_placement                placement_faults         {$value > 0}
    flow_setup_slack              shift_setup_slack_slow   {$value < 0}
    flow_setup_slack              shift_setup_slack_fast   {$value < 0}
}

# Before the clock tree func is to be within 5% of the period of clk_core.
if {$stage eq "place"} {
    lappend bars flow_placed_slack func_setup_slack_slow {$value < -0.39} \
                 flow_placed_slack func_setup_slack_fast {$value < -0.39}
} else {
    lappend bars flow_setup_slack func_setup_slack_slow {$value < 0} \
                 flow_setup_slack func_setup_slack_fast {$value < 0}
    foreach mode {func shift} {
        foreach corner {slow fast} {
            lappend bars flow_hold_slack ${mode}_hold_slack_$corner {$value < 0}
        }
    }
}
if {$stage eq "grt"} {
    lappend bars flow_overflow overflow {$value > 0}
}
if {$stage in {route eco}} {
    lappend bars flow_router_drc router_violations {$value > 0}
}

set failed 0
foreach {key name test} $bars {
    if {![dict exists $figures $name]} {
        set verdict "not measured"
    } else {
        set value [dict get $figures $name]
        set verdict [expr "($test) ? {missed} : {met}"]
        append verdict " ($value)"
    }
    if {![string match met* $verdict]} {
        set listed 0
        foreach row $pending {
            if {[string match $row $key]} {
                set listed 1
            }
        }
        if {$listed} {
            append verdict ", pending"
        } else {
            incr failed
        }
    }
    puts [format "%-10s %-28s %s" $stage $name $verdict]
}
exit [expr {$failed > 0}]
