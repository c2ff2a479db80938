foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The image is drawn without the display controls of the viewer, so the supply wiring and pins are
# removed from this session to let the cells show.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach pin [$net getBTerms] {
            odb::dbBTerm_destroy $pin
        }
    }
}
save_image -width 1600 $::env(PICTURE_OUT)
