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
