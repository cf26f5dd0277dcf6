# ===========================================================================
# decap.tcl   Decoupling cells spread by square over the logic
# ===========================================================================

# Each square of DECAP_SQUARE that holds logic gets decoupling cells worth
# DECAP_SHARE of its cell area, at least one, spread over a small grid in
# the square. Legalisation then moves them into the nearest gaps. With
# decap_top_up set, as after the repairs at global route, only squares that
# have come to hold logic without any decap get one cell, beside their logic.
if {![info exists decap_top_up]} {
    set decap_top_up 0
}
set decap_master [[ord::get_db] findMaster $DECAP_CELL]
set decap_area   [expr {double([$decap_master getWidth]) * [$decap_master getHeight]}]
set square       [expr {round($DECAP_SQUARE * $dbu)}]
set origin_x     [[$block getCoreArea] xMin]
set origin_y     [[$block getCoreArea] yMin]

# The x nearest to x at which a cell of the given width lies wholly in the
# row segment at y that holds x, clear of placement blockages, with its
# centre between x1 and x2, or "" where none does. Rows run on under the
# blockages, so without that a top-up cell could stand in a channel mouth
# (a trial with wider pair gaps put two there).
proc top_up_x {x y width x1 x2} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] != $y || $x < [$box xMin] || $x >= [$box xMax]} continue
        set site [$row getSpacing]
        set height [[$row getSite] getHeight]
        set low  [expr {max([$box xMin], $x1 - $width / 2)}]
        set high [expr {min([$box xMax] - $width, $x2 - $width / 2 - 1)}]
        set low  [expr {[$box xMin] + (($low - [$box xMin] + $site - 1) / $site) * $site}]
        set high [expr {[$box xMin] + (($high - [$box xMin]) / $site) * $site}]
        set blocked {}
        foreach blockage [$::block getBlockages] {
            set area [$blockage getBBox]
            if {[$area yMax] <= $y || [$area yMin] >= $y + $height} continue
            lappend blocked [list [$area xMin] [$area xMax]]
        }
        # Top-up cells stay where they are put, so none may stand on another
        # (a run whose repairs left 21 squares without decap had two overlap).
        foreach {top_x1 top_x2 top_y} $::top_up_boxes {
            if {$top_y == $y} {
                lappend blocked [list $top_x1 $top_x2]
            }
        }
        # The nearest clear site of the clamped one and those just outside
        # each blockage
        set best ""
        foreach candidate [list [expr {min(max($x, $low), $high)}] {*}[concat {*}[lmap range $blocked {
                    lassign $range bx1 bx2
                    list [expr {[$box xMin] + (($bx1 - $width - [$box xMin]) / $site) * $site}] \
                         [expr {[$box xMin] + (($bx2 - [$box xMin] + $site - 1) / $site) * $site}]
                }]]] {
            if {$candidate < $low || $candidate > $high} continue
            set clear 1
            foreach range $blocked {
                lassign $range bx1 bx2
                if {$candidate < $bx2 && $candidate + $width > $bx1} {
                    set clear 0
                    break
                }
            }
            if {$clear && ($best eq "" || abs($candidate - $x) < abs($best - $x))} {
                set best $candidate
            }
        }
        return $best
    }
    return ""
}

set ::top_up_boxes {}
set logic_area {}
set anchor     {}
set decapped   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    set key    [list [expr {(([$box xMin] + [$box xMax]) / 2 - $origin_x) / $square}] \
                     [expr {(([$box yMin] + [$box yMax]) / 2 - $origin_y) / $square}]]
    if {[string match sg13g2_decap_* [$master getName]]} {
        dict set decapped $key 1
        continue
    }
    if {[$master isBlock] || [$master isFiller]} continue
    dict incr logic_area $key [expr {[$master getWidth] * [$master getHeight]}]
    if {![dict exists $anchor $key]} {
        dict set anchor $key [list [$box xMin] [$box yMin] [$inst getOrient]]
    }
}

set decaps 0
dict for {key area} $logic_area {
    lassign $key column row
    set count   [expr {max(1, int(ceil($area * $DECAP_SHARE / $decap_area)))}]
    # A top-up cell takes the site of a logic cell and stays there, while
    # legalisation moves that cell aside: in a full sliver of rows between
    # SRAMs the nearest free site lies outside the square.
    if {$decap_top_up} {
        if {[dict exists $decapped $key]} continue
        # Where the square's logic lies too near its edge for that, the cell
        # stands beside the logic across the edge (run V: three squares whose
        # only logic lies within a micrometre of the halo of carrier 1).
        lassign [dict get $anchor $key] anchor_x y orient
        set square_x [expr {$origin_x + $column * $square}]
        set width    [$decap_master getWidth]
        set x [top_up_x $anchor_x $y $width $square_x [expr {$square_x + $square}]]
        if {$x eq ""} {
            puts "decoupling cell: square $column $row has its logic at its edge; the cell stands across it"
            set x [top_up_x $anchor_x $y $width [expr {$anchor_x - $square}] [expr {$anchor_x + $square}]]
        }
        if {$x eq ""} {
            puts "decoupling cell: no room beside the logic of square $column $row"
            continue
        }
        lappend ::top_up_boxes $x [expr {$x + $width}] $y
        set inst [odb::dbInst_create $block $decap_master decap_top_${column}_${row}]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr decaps
        continue
    }
    set columns [expr {int(ceil(sqrt($count)))}]
    set placed  0
    for {set slot 0} {$slot < $columns * $columns && $placed < $count} {incr slot} {
        set x [expr {$origin_x + $column * $square + ($slot % $columns * 2 + 1) * $square / (2 * $columns)}]
        set y [expr {$origin_y + $row * $square + ($slot / $columns * 2 + 1) * $square / (2 * $columns)}]
        if {![spare_site_free $x $y]} continue
        set inst [odb::dbInst_create $block $decap_master decap_${column}_${row}_$placed]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr placed
    }

    # Squares that lie mostly under SRAMs take the rest beside their logic.
    while {$placed < $count} {
        set inst [odb::dbInst_create $block $decap_master decap_${column}_${row}_$placed]
        $inst setLocation {*}[lrange [dict get $anchor $key] 0 1]
        $inst setPlacementStatus PLACED
        incr placed
    }
    incr decaps $placed
}
global_connect
puts [format "decoupling cells: %d, %.1f%% of the logic area" $decaps \
    [expr {100.0 * $decaps * $decap_area / [tcl::mathop::+ 0 {*}[dict values $logic_area]]}]]
