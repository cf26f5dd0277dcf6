# ===========================================================================
# picture.tcl   Layout picture from a stage's DEF
# ===========================================================================

source flow/settings.tcl

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
read_def $::env(DEF)

# The supply mesh covers the whole die, so it is dropped from this session
# before the picture is taken.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
save_image -resolution 1.5 $::env(IMAGE)
