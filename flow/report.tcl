# ===========================================================================
# report.tcl   Stage reports, figures and saved database
# ===========================================================================

set stage_dir $BUILD_DIR/$stage
file mkdir $stage_dir

if {![info exists database_written]} {
    write_db      $stage_dir/$DESIGN_NAME.odb
    write_def     $stage_dir/$DESIGN_NAME.def
    write_verilog $stage_dir/$DESIGN_NAME.v
}

set figures [open $stage_dir/figures.txt w]
proc figure {name value} {
    global figures
    puts $figures [format "%-28s %s" $name $value]
    puts [format "figure %-28s %s" $name $value]
}

# ---------------------------------------------------------------------------
# Area
# ---------------------------------------------------------------------------

report_design_area > $stage_dir/area.rpt
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
}
figure std_cells      $cell_count
figure std_cell_area  [format %.0f $cell_area]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Every macro is fixed inside the core, on the site grid, and overlaps no
# other macro or the keep-out.
set illegal_macros 0
set die   [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set fault ""
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set fault "not fixed"
    } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        set fault "outside the die"
    } elseif {[$box xMin] % round(0.48 * $dbu) != 0} {
        set fault "off the site grid"
    } elseif {[$box xMax] > round($keepout_llx * $dbu) && [$box yMin] < round($keepout_ury * $dbu)} {
        set fault "in the keep-out"
    }
    foreach other $boxes {
        lassign $other name x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            set fault "overlaps $name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$fault ne ""} {
        puts "macro [$inst getName]: $fault"
        incr illegal_macros
    }
}
figure illegal_macros $illegal_macros

# ---------------------------------------------------------------------------
# Supply
# ---------------------------------------------------------------------------

set unconnected_supply 0
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -error_file $stage_dir/grid_$net_name.rpt} message]} {
        puts "supply $net_name: $message"
        incr unconnected_supply
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected_supply
        }
    }
}
figure unconnected_supply $unconnected_supply

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

if {$stage ne "floorplan"} {
    set placement_faults [catch {check_placement -verbose -report_file_name $stage_dir/placement.rpt}]
    figure placement_faults $placement_faults
}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

# Figures per mode and corner. Stages behind the tree read the constraints
# again, because a repair moves the mean clock arrival that port budgets
# count from, and the clock tree stage frees scan_en for its own repair.
if {$stage ne "floorplan"} {
    if {[info exists ::clock_tree_built]} {
        read_modes
    }

    set unconstrained_total 0
    foreach mode {func shift} {
        set_mode $mode
        check_setup -verbose > $stage_dir/check_setup_$mode.rpt
        with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
        set unconstrained_count 0
        regexp {(\d+) unconstrained endpoints} $unconstrained -> unconstrained_count
        figure ${mode}_unconstrained_endpoints $unconstrained_count
        incr unconstrained_total $unconstrained_count

        foreach corner {slow fast} {
            set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
            report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded > $stage_dir/setup_${mode}_$corner.rpt
            report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded > $stage_dir/hold_${mode}_$corner.rpt
            figure ${mode}_setup_slack_$corner [format %.3f [worst_slack -max -scene $scene]]
            figure ${mode}_setup_tns_$corner   [format %.3f [total_negative_slack -max -scene $scene]]
            figure ${mode}_hold_slack_$corner  [format %.3f [worst_slack -min -scene $scene]]
            figure ${mode}_hold_tns_$corner    [format %.3f [total_negative_slack -min -scene $scene]]
        }
    }
    set_mode func
    figure unconstrained_endpoints $unconstrained_total
    report_check_types -violators -max_slew -max_capacitance -max_fanout > $stage_dir/electrical.rpt

    # Worst setup slack at slow in func per path group: the register paths
    # of clk_core, and the recovery checks of the asynchronous resets
    proc group_slack {group} {
        with_output_to_variable text {
            report_checks -path_delay max -scenes slow -path_group $group -group_path_count 1 -format end
        }
        foreach line [split $text "\n"] {
            if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> required arrival slack]} {
                return [format %.3f $slack]
            }
        }
        error "no slack of path group $group in:\n$text"
    }
    figure func_setup_slack_clk_core [group_slack clk_core]
    figure func_recovery_slack       [group_slack asynchronous]
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

if {$stage in {route eco}} {
    set channel [open $stage_dir/drc.rpt]
    figure router_violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
}

close $figures
