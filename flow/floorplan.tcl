# ===========================================================================
# floorplan.tcl   Die, macro rows, keep-out, rows and scan cells
# ===========================================================================

set input_stage synth
source flow/load.tcl

# ---------------------------------------------------------------------------
# Die and core
# ---------------------------------------------------------------------------

set core_llx $CORE_MARGIN_X
set core_lly $CORE_MARGIN_Y
set core_urx [expr {$CORE_MARGIN_X + $CORE_WIDTH}]
set core_ury [expr {$CORE_MARGIN_Y + $CORE_HEIGHT}]
set die_urx  $DIE_WIDTH
set die_ury  $DIE_HEIGHT

initialize_floorplan -site $PLACE_SITE \
    -die_area  [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

# The platform's tracks miss the cell grid: every routing layer gets the site
# width across and the row pitch over nine along.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ---------------------------------------------------------------------------
# SRAM placement
# ---------------------------------------------------------------------------

set site_width $SITE_WIDTH
set row_height $ROW_HEIGHT

proc snap {value step origin direction} {
    set steps [expr {($value - $origin) / $step}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$origin + $steps * $step}]
}

# Places a macro with its bounding box's lower-left corner at x y.
proc place_sram {inst x y orient} {
    global block dbu
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

set stream_srams {}
set list_srams   {}
set fifo_srams   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {[regexp {g_carrier\\?\[(\d+)\\?\]\.u_port\.u_sram_branch(\d)\.u_macro} $name -> carrier branch]} {
        dict set stream_srams $carrier $branch $inst
    } elseif {[regexp {u_peak_select\.(?:g_bank\\?\[(\d)\\?\]\.u_list_bank|u_list_bank(\d))\.u_macro} $name -> bank other]} {
        append bank $other
        dict set list_srams $bank $inst
    } elseif {[regexp {u_record_fifo\.u_fifo_(low|high)\.u_macro} $name -> half]} {
        dict set fifo_srams $half $inst
    } else {
        error "no place planned for macro $name"
    }
}
if {[dict size $stream_srams] != 8 || [dict size $list_srams] != 2 || [dict size $fifo_srams] != 2} {
    error "expected 16 stream, 2 list and 2 FIFO SRAMs"
}

set stream_master [[dict get $stream_srams 0 0] getMaster]
set stream_width  [expr {double([$stream_master getHeight]) / $dbu}]
set stream_height [expr {double([$stream_master getWidth]) / $dbu}]
set small_master  [[dict get $list_srams 0] getMaster]
set small_long    [expr {double([$small_master getWidth]) / $dbu}]
set small_short   [expr {double([$small_master getHeight]) / $dbu}]

# The outline was sized from the SRAMs' area and the row width in the
# settings, so those must match the macros found here.
set sram_area [expr {16 * $stream_width * $stream_height + 4 * $small_long * $small_short}]
if {abs($sram_area - $SRAM_AREA) > 1.0 || abs($stream_width - $STREAM_WIDTH) > 0.01} {
    error "SRAM_AREA or STREAM_WIDTH in the settings does not match the SRAMs ($sram_area um2, $stream_width um)"
}
puts [format "outline: core %.2f x %.2f um, die %.3f mm2, free core %.3f mm2 for %.3f mm2 of cells" \
    $CORE_WIDTH $CORE_HEIGHT [expr {$DIE_WIDTH * $DIE_HEIGHT / 1e6}] \
    [expr {($CORE_WIDTH * $CORE_HEIGHT - $SRAM_AREA - $KEEPOUT_CORE_AREA) / 1e6}] [expr {$CELL_AREA / 1e6}]]

# Stream buffers: pairs face each other across their channel, pairs stand
# back to back, and the corridor opens between carriers 1 and 2. R90 turns the
# pin edge east and R270 west. The rows end at the core's east edge: the
# candidate lists stand at the band's west end, so cells in a pocket west of
# the rows would reach the band only through the gap between a list and the
# row (run O: overflow there once the channels had widened).
set pair_width [expr {2 * $stream_width + $CHANNEL_WIDTH}]
set row_width  [expr {4 * $pair_width + 2 * $PAIR_GAP + $CORRIDOR_WIDTH}]
set row_start  [expr {$core_urx - $row_width - 2 * $site_width}]
set pair_offsets [list 0 $PAIR_GAP [expr {$PAIR_GAP + $CORRIDOR_WIDTH}] [expr {2 * $PAIR_GAP + $CORRIDOR_WIDTH}]]

set north_y [snap [expr {$core_ury - $stream_height}] $row_height $core_lly down]
set south_y $core_lly
set raised_y [snap [expr {$keepout_ury + $MACRO_HALO}] $row_height $core_lly up]

for {set carrier 0} {$carrier < 8} {incr carrier} {
    set column [expr {$carrier % 4}]
    set west_x [expr {$row_start + $column * $pair_width + [lindex $pair_offsets $column]}]
    if {$carrier == 6} {
        set west_x [expr {$west_x - ($CARRIER_7_GAP - $PAIR_GAP)}]
    }
    set west_x [snap $west_x $site_width 0 down]
    set east_x [snap [expr {$west_x + $stream_width + $CHANNEL_WIDTH}] $site_width 0 up]
    set y [expr {$carrier < 4 ? $north_y : $south_y}]
    if {$carrier >= 4 && $east_x + $stream_width > $keepout_llx - $MACRO_HALO} {
        set y $raised_y
    }
    place_sram [dict get $stream_srams $carrier 0] $west_x $y R90
    place_sram [dict get $stream_srams $carrier 1] $east_x $y R270
    dict set channel_boxes $carrier [list [expr {$west_x + $stream_width}] $y $east_x [expr {$y + $stream_height}]]
}

# Candidate lists stand upright at the west end of the band, pins east, with
# the sample pins between them. The record FIFO halves lie flat at the east
# end, pins facing each other across a short channel that ends at the record
# pins.
set band_bottom [expr {$south_y + $stream_height}]
set band_top    $north_y
set list_x      [snap $core_llx $site_width 0 up]
place_sram [dict get $list_srams 0] $list_x [snap [expr {$band_top - 2 * $MACRO_HALO - $small_long}] $row_height $core_lly down] R90
place_sram [dict get $list_srams 1] $list_x [snap [expr {$band_bottom + 2 * $MACRO_HALO}] $row_height $core_lly up] R90

set fifo_band_bottom [expr {$raised_y + $stream_height}]
set fifo_middle      [expr {($fifo_band_bottom + $band_top) / 2}]
set fifo_channel     $FIFO_CHANNEL_WIDTH
set fifo_x [snap [expr {$core_urx - $small_long}] $site_width 0 down]
place_sram [dict get $fifo_srams high] $fifo_x [snap [expr {$fifo_middle + $fifo_channel / 2}] $row_height $core_lly up] R0
place_sram [dict get $fifo_srams low]  $fifo_x [snap [expr {$fifo_middle - $fifo_channel / 2 - $small_short}] $row_height $core_lly down] MX

# ---------------------------------------------------------------------------
# Keep-out and rows
# ---------------------------------------------------------------------------

# The process monitor's corner takes no cells and no wire on Metal1 to Metal5.
create_blockage -region $KEEPOUT_BOX
foreach layer_name $KEEPOUT_LAYERS {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [expr {round($keepout_llx * $dbu)}] 0 [expr {round($die_urx * $dbu)}] [expr {round($keepout_ury * $dbu)}]
}

# The pocket under carrier 7's raised pair is walled in by the keep-out, the
# pair and carrier 6, so it takes no cells: their routes would detour round
# the keep-out (2 ns on the estimator's filter in a trial).
set pocket_west [expr {double([[[dict get $stream_srams 6 1] getBBox] xMax]) / $dbu + $MACRO_HALO}]
create_blockage -region [list $pocket_west $core_lly $core_urx $raised_y]

# Channel and corridor traffic turns into the band at each mouth, so the mouths
# hold no cells, to leave room for the turning routes. A partial blockage of
# 30% served worse: the placed mouths held next to no cells either, and the
# cells piled up at 75 to 90% just behind them in the channels, where the
# routes gather and the overflow lay (runs N and P). In the outline sized
# at 62% (run F1) the channels filled to 50 to 65%, and all five overflow
# gcells lay 15 to 40 um inside a channel behind its mouth, so the mouth
# reaches deeper into the channel than into the band.
set corridor_box [list [expr {double([[[dict get $stream_srams 1 1] getBBox] xMax]) / $dbu}] $north_y \
    [expr {double([[[dict get $stream_srams 2 0] getBBox] xMin]) / $dbu}] $core_ury]
dict for {carrier box} [dict merge $channel_boxes [dict create corridor $corridor_box]] {
    lassign $box x1 y1 x2 y2
    if {$carrier eq "corridor" || $carrier < 4} {
        create_blockage -region [list $x1 [expr {$y1 - $MOUTH_DEPTH}] $x2 [expr {$y1 + $CHANNEL_MOUTH_DEPTH}]]
    } else {
        create_blockage -region [list $x1 [expr {$y2 - $CHANNEL_MOUTH_DEPTH}] $x2 [expr {$y2 + $MOUTH_DEPTH}]]
    }
}

# The south row's gap between carriers 5 and 6 takes no cells: placed there,
# carrier 6's port reached its channel over an SRAM, on Metal5 alone, and
# global routing found only 1 to 6 tracks at the SRAM's edges (run S).
create_blockage -region [list [expr {double([[[dict get $stream_srams 5 1] getBBox] xMax]) / $dbu}] $south_y \
    [expr {double([[[dict get $stream_srams 6 0] getBBox] xMin]) / $dbu}] [expr {$south_y + $stream_height}]]

# The gap between carriers 6 and 7 stays free for the routes of carrier 7 that
# cross its west SRAM, for the same reason.
create_blockage -region [list [expr {double([[[dict get $stream_srams 6 1] getBBox] xMax]) / $dbu}] $south_y \
    [expr {double([[[dict get $stream_srams 7 0] getBBox] xMin]) / $dbu}] [expr {$south_y + $stream_height}]]

cut_rows -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# Rows that run into the keep-out end at its west edge.
set keepout_x [expr {round($keepout_llx * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($keepout_ury * $dbu) || [$box xMax] <= $keepout_x} continue
    set sites [expr {($keepout_x - [$box xMin]) / [$row getSpacing]}]
    lassign [list [$row getName] [$row getSite] [$box xMin] [$box yMin] [$row getOrient] [$row getSpacing]] name site x y orient spacing
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
    }
}

# ---------------------------------------------------------------------------
# Scan cells, pins and power grid
# ---------------------------------------------------------------------------

source flow/scan_replace.tcl
source flow/pdn.tcl
source flow/pins.tcl

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set stage floorplan
source flow/report.tcl
