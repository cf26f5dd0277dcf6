# ===========================================================================
# views.tcl   Hand-off views of the routed block
# ===========================================================================

# VIEW_PART names the view of this session (netlist, sdc, corner or ports),
# VIEW_STAGE the layout stage that the final GDS was streamed from, and
# VIEW_CORNER or VIEW_MODE the corner or mode of the view.
set clock_tree_built 1
set own_constraints 1
set input_stage $::env(VIEW_STAGE)
set part        $::env(VIEW_PART)

source flow/settings.tcl
set TYPICAL_LIB_FILES [list $PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                           {*}[lmap macro $SRAM_MACROS { string cat $PDK_LIBS/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib }]]
source flow/load.tcl

set views $BUILD_DIR/views
file mkdir $views/work

# The timing model reads the functional constraints without
# set_driving_cell. A model counts the clock port's driving cell into every
# arc, which the chip's own clock driver would then count again.
proc constraints_copy {views name edit} {
    set source [open constraints/lahr_rad_func.sdc]
    set copy $views/work/lahr_rad_func_$name.sdc
    set target [open $copy w]
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            continue
        }
        puts $target [{*}$edit $line]
    }
    close $source
    close $target
    return $copy
}

# load.tcl reads no constraints for the views, and the first named mode
# takes the place of its default one.
proc read_functional_mode {sdc} {
    read_sdc -mode func $sdc
    set_mode func
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Netlists and abstract
# ---------------------------------------------------------------------------

if {$part eq "netlist"} {
    write_verilog $views/$DESIGN_NAME.v
    write_verilog -include_pwr_gnd $views/${DESIGN_NAME}_lvs.v

    # The keep-out corner is taken out of the obstructions on Metal1 to
    # Metal5, so that the chip can place its process monitor there. The tool
    # blocks each layer in use over the whole die.
    write_abstract_lef -bloat_occupied_layers $views/work/$DESIGN_NAME.lef
    lassign $KEEPOUT_BOX keepout_llx keepout_lly keepout_urx keepout_ury
    set source [open $views/work/$DESIGN_NAME.lef]
    set target [open $views/$DESIGN_NAME.lef w]
    set in_obstructions 0
    set layer ""
    foreach line [split [string trimright [read $source] \n] \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "OBS"} {
            set in_obstructions 1
        } elseif {$in_obstructions && [lindex $words 0] eq "END"} {
            set in_obstructions 0
        } elseif {$in_obstructions && [lindex $words 0] eq "LAYER"} {
            set layer [lindex $words 1]
        } elseif {$in_obstructions && [lindex $words 0] eq "RECT" && $layer in $KEEPOUT_LAYERS} {
            lassign [lrange $words 1 4] llx lly urx ury
            if {$llx != 0 || $lly != 0 || $urx != $DIE_WIDTH || $ury != $DIE_HEIGHT} {
                error "obstruction on $layer is not the whole die: $llx $lly $urx $ury"
            }
            puts $target [format "     RECT  %s %s %s %s ;" $llx $lly $keepout_llx $ury]
            puts $target [format "     RECT  %s %s %s %s ;" $keepout_llx $keepout_ury $urx $ury]
            continue
        }
        puts $target $line
    }
    close $source
    close $target
}

# ---------------------------------------------------------------------------
# Constraints of one mode
# ---------------------------------------------------------------------------

# The mode's own file is read on extracted wires, so that the reference
# registers of the port budgets are those of the routed clock trees.
if {$part eq "sdc"} {
    set mode $::env(VIEW_MODE)
    extract_parasitics -for_timing -ext_model_file $RCX_RULES
    read_sdc -mode $mode constraints/${DESIGN_NAME}_$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $views/${DESIGN_NAME}_$mode.sdc
}

# ---------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ---------------------------------------------------------------------------

if {$part eq "corner"} {
    set corner $::env(VIEW_CORNER)
    read_functional_mode [constraints_copy $views model {string cat}]
    # Every corner is extracted with the rules that the layout was repaired
    # with, which have one model. The kit's maximum and minimum rules for
    # the same extractor do not fit its wires (its maximum set made a routed
    # path of 7.8 ns take 19.5 ns), so each corner's SPEF holds the same
    # extraction with its capacitance scaled as sign-off scales it.
    extract_parasitics -ext_model_file $RCX_RULES
    write_spef $views/work/${DESIGN_NAME}_nominal_$corner.spef
    scaled_spef $views/work/${DESIGN_NAME}_nominal_$corner.spef $views/${DESIGN_NAME}_$corner.spef \
        [dict get $RC_CORNER_SCALE $corner]
    read_spef $views/${DESIGN_NAME}_$corner.spef
    write_timing_model -corner $corner -library_name ${DESIGN_NAME}_$corner $views/${DESIGN_NAME}_$corner.lib
}

# ---------------------------------------------------------------------------
# Routed port timing of one corner, for the view check
# ---------------------------------------------------------------------------

# The reference has the same clocks and derates as the model, with port
# delays and loads of zero against the clock at its port and no
# uncertainty, so that each port's worst path gives the model's arc at the
# first point of its tables. Its wires are extracted afresh, apart from the
# SPEF of the corner, and scaled in the same way.
proc reference_line {line} {
    if {[regexp {^\s*set_clock_uncertainty\s} $line]} {
        return ""
    }
    if {[regexp {^\s*source\s+\S*/sdc.tcl} $line]} {
        return "$line\nproc at_mean_arrival {clock} { list -clock \$clock }"
    }
    if {[regexp {^\s*set_(input|output)_delay\s} $line]} {
        regsub {(-max|-min)\s+[0-9.]+} $line {\1 0.0} line
    }
    regsub {^(\s*set_load\s+)[0-9.]+} $line {\10.0} line
    return $line
}

# The model's setup and hold at the inputs carry the block's derates, and
# its clock-to-output arcs carry none, since the chip derates those arcs as
# it does its own cells. The output paths are therefore reported without
# derates.
if {$part eq "ports"} {
    set corner $::env(VIEW_CORNER)
    read_functional_mode [constraints_copy $views reference reference_line]
    extract_parasitics -ext_model_file $RCX_RULES
    write_spef $views/work/ports_nominal_$corner.spef
    scaled_spef $views/work/ports_nominal_$corner.spef $views/work/ports_$corner.spef [dict get $RC_CORNER_SCALE $corner]
    read_spef $views/work/ports_$corner.spef
    set report $views/work/ports_$corner.json
    file delete $report
    foreach port [all_inputs] {
        foreach side {max min} {
            report_checks -from $port -path_delay $side -format json -digits 6 >> $report
        }
    }
    set_timing_derate -early 1.0
    set_timing_derate -late  1.0
    foreach port [all_outputs] {
        foreach side {max min} {
            report_checks -to $port -path_delay $side -format json -digits 6 >> $report
        }
    }
}
