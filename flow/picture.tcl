# Layout picture of a DEF, for the documents and for review

read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
}
if {[info exists ::env(FLOW_BLOCK_LEFS)]} {
    foreach lef $::env(FLOW_BLOCK_LEFS) {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

# The batch renderer takes no display settings, so the supply wires are dropped from this
# session's copy to show the cells under them.
if {![info exists ::env(PICTURE_POWER)] || !$::env(PICTURE_POWER)} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            foreach wire [$net getSWires] {
                odb::dbSWire_destroy $wire
            }
        }
    }
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
