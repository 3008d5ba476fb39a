# Layout picture

foreach lef $::env(KIT_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Leave the supply straps and pins out of this copy, since they would hide the rest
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
save_image -width $::env(IMAGE_WIDTH) -display_option {Misc/Instances/Names false} $::env(IMAGE_PNG)
puts "image: wrote $::env(IMAGE_PNG)"
