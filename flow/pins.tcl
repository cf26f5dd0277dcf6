# ===========================================================================
# pins.tcl   Signal pin edges and groups
# ===========================================================================

proc box_um {inst} {
    global dbu
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# ---------------------------------------------------------------------------
# West edge: samples, between the two candidate list SRAMs
# ---------------------------------------------------------------------------

set sample_low  [lindex [box_um [dict get $list_srams 1]] 3]
set sample_high [lindex [box_um [dict get $list_srams 0]] 1]
set_io_pin_constraint -region left:[expr {$sample_low + $MACRO_HALO}]-[expr {$sample_high - $MACRO_HALO}] \
    -pin_names [port_names {s_axis_*}]

# ---------------------------------------------------------------------------
# East edge: records, at the mouth of the record FIFO channel
# ---------------------------------------------------------------------------

set record_low  [lindex [box_um [dict get $fifo_srams low]] 3]
set record_high [lindex [box_um [dict get $fifo_srams high]] 1]
set_io_pin_constraint -region right:[expr {$record_low + $MACRO_HALO}]-[expr {$record_high - $MACRO_HALO}] \
    -pin_names [port_names {m_axis_*}]

# ---------------------------------------------------------------------------
# North edge: registers, clocks, resets and test above the corridor
# ---------------------------------------------------------------------------

set corridor_west [lindex [box_um [dict get $stream_srams 1 1]] 2]
set corridor_east [lindex [box_um [dict get $stream_srams 2 0]] 0]
set_io_pin_constraint -region top:[expr {$corridor_west + $MACRO_HALO}]-[expr {$corridor_east - $MACRO_HALO}] \
    -pin_names [port_names {s_axil_* irq clk_core clk_reg rst_core_n rst_reg_n test_mode scan_en}]

# Each north channel takes four chains, both ends at its mouth.
for {set channel 0} {$channel < 4} {incr channel} {
    lassign [dict get $channel_boxes $channel] west_x - east_x -
    set names {}
    for {set chain [expr {4 * $channel}]} {$chain < 4 * $channel + 4} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set_io_pin_constraint -region top:[expr {$west_x + $MACRO_HALO}]-[expr {$east_x - $MACRO_HALO}] -pin_names $names
}

place_pins -hor_layers $IO_PLACER_H -ver_layers [list $IO_PLACER_V Metal4] -corner_avoidance 20
