# ===========================================================================
# scan_replace.tcl   Plain flops swapped for their scan twins
# ===========================================================================

# Synthesis maps every register to a flop with a pin-compatible scan twin, so
# replacement keeps all connections and adds SCE on scan_en. Until the chains
# are stitched each flop shifts into itself.
set scan_twins {}
foreach {plain scan} $SCAN_FLOP_MASTERS {
    dict set scan_twins $plain [[ord::get_db] findMaster $scan]
}

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en_net
}

set replaced 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [dict get $scan_twins $plain] $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set q_net [odb::dbNet_create $block "${name}_scan_q"]
        $q connect $q_net
    }
    [$flop findITerm SCD] connect [$q getNet]
    [$flop findITerm SCE] connect $scan_en_net
    incr replaced
}
puts "scan replacement: $replaced flops"
