read_db $::env(CHECK_DB)

# The supply straps cover the whole core, so they are left out of the picture.
foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
save_image -resolution 0.15 $::env(IMAGE)
