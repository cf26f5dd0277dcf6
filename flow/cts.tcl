# ===========================================================================
# cts.tcl   Clock trees, port budgets after the tree, repair
# ===========================================================================

# The SDC is read behind the tree, so that port budgets count from the mean
# clock arrival at the port registers.
set input_stage place
set tree_single_mode 1
source flow/load.tcl

# ---------------------------------------------------------------------------
# Early SRAM clocks
# ---------------------------------------------------------------------------

# An SRAM's read data leaves 6.4 to 6.8 ns after its clock at the slow
# corner, while its address and write inputs have several nanoseconds in
# hand. Each SRAM clock pin is therefore given a latency of minus the lead
# before the tree is built, which the tree builder takes as the pin's own
# insertion target below the tree's latency, and removes. The SRAM and its
# capture registers then share the tree down to their last levels, so the
# derates of the common part cancel on the read path.
set SRAM_CLOCK_LEAD {0.3 0.4 0.5}
lassign $SRAM_CLOCK_LEAD lead_min lead_aim lead_max

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
set sram_clock_pins [get_pins [lmap inst $srams { string cat [$inst getName]/A_CLK }]]

# Without its hook the layout tool times a pin with a latency as ideal and
# builds no early branch, so the stage stops.
if {![info exists clock_pin_latency_options]} {
    error "no tree builder option that builds clock pin latencies is known"
}
set_clock_latency -$lead_aim $sram_clock_pins

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# The tree builder spends skew on timing unless a limit bounds it.
clock_tree_synthesis -buf_list $CTS_BUF_LIST \
    -sink_clustering_size $CTS_CLUSTER_SIZE \
    -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    -max_skew $CTS_MAX_SKEW \
    {*}$clock_pin_latency_options
unset_clock_latency $sram_clock_pins
set_propagated_clock [all_clocks]
detailed_placement

set ::clock_tree_built 1
define_modes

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
# SRAM clock leads
# ---------------------------------------------------------------------------

# Leads are nominal: late arrivals at the slow corner taken back by the late
# derate, against the mean clock arrival of the registers that capture the
# SRAM's read data. A lead outside the band is reported here and fails the
# clock check of the routed layout.
set late_derate 1.05
proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc sram_lead {inst} {
    set sum 0.0
    set count 0
    foreach cell [get_cells -of_objects [get_fanout -from [get_pins [$inst getName]/A_DOUT*] -endpoints_only -flat]] {
        foreach clock_pin [get_pins -of_objects $cell -filter "name == CLK"] {
            set sum [expr {$sum + [late_arrival $clock_pin]}]
            incr count
        }
    }
    return [expr {($sum / $count - [late_arrival [get_pins [$inst getName]/A_CLK]]) / $::late_derate}]
}

# The tree builder meets the aim of 0.4 ns to within about 0.1 ns, so a
# lead can come out on the band's edge (0.501 ns on the first list bank in
# the release run of commit a7b0c88, and it stays there to the routed
# layout). An SRAM whose lead lies within SRAM_LEAD_GUARD of the top of
# the band gets a buffer in front of its clock pin, beside the pin, which
# delays its clock by about 0.1 ns, and the lead is measured again. Nothing
# shortens a lead, so one near the bottom of the band is only reported.
set SRAM_LEAD_GUARD 0.02
estimate_parasitics -placement
foreach inst $srams {
    for {set trims 0} {$trims < 3} {incr trims} {
        set lead [sram_lead $inst]
        if {$lead <= $lead_max - $SRAM_LEAD_GUARD} break
        set clock_pin [$inst findITerm A_CLK]
        set box [$clock_pin getBBox]
        insert_buffer -buffer_cell [lindex $CTS_BUF_LIST 0] -load_pins [get_pins [$inst getName]/A_CLK] \
                        -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                                        [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]] \
                        -buffer_name sram_clock_trim -net_name sram_clock_trim
        puts [format "SRAM clock %-48s led by %.3f ns, a buffer added in front" [$inst getName] $lead]
        estimate_parasitics -placement
    }
}
detailed_placement

estimate_parasitics -placement
set outside 0
foreach inst $srams {
    set lead [sram_lead $inst]
    if {$lead < $lead_min || $lead > $lead_max} {
        incr outside
    }
    puts [format "SRAM clock %-48s leads its capture registers by %.3f ns" [$inst getName] $lead]
}
puts "SRAM clocks outside the lead band: $outside"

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
