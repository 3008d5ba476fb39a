# R stage setup slack against the reserve of the specification (Budgets, Stage budgets)

source scripts/check_load.tcl
source flow/settings/eco.tcl

# Report the worst path into each group of the ways' flag registers, from the SRAM outputs
# and from any start. The R stage of the specification runs from the macro clock to the
# flag registers, so only the paths from the SRAM outputs are held to the reserve. Those
# from other starts, such as the access register through the fill-data select, are
# reported for information.
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "direction == output"]
if {![llength $sram_outputs]} {
    error "r_stage: no SRAM outputs found"
}
set short 0
foreach group {forward_q holds_q bounds_ok_q} {
    set ends [get_pins -hierarchical g_way*u_way.${group}*/D]
    if {[llength $ends] != 4} {
        error "r_stage: [llength $ends] $group registers found, not 4"
    }
    foreach {start through} [list "the SRAMs" [list -through $sram_outputs] "any start" {}] {
        set path [find_timing_paths -path_delay max {*}$through -to $ends -group_path_count 1]
        if {![llength $path]} {
            error "r_stage: no path from $start into $group"
        }
        set slack [get_property $path slack]
        puts [format "check: r_stage %s, %s from %s, worst setup slack %.1f ps, into %s" $corner $group $start \
            $slack [get_full_name [get_property $path endpoint]]]
        if {$start eq "the SRAMs" && $slack < $eco_r_reserve} {
            incr short
        }
    }
}
if {$short} {
    puts "check: r_stage FAIL, $short groups keep less than the reserve of $eco_r_reserve ps"
    exit 1
}
puts "check: r_stage pass, every group keeps the reserve of $eco_r_reserve ps"
