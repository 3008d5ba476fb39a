# R stage setup slack

source scripts/check_load.tcl

# Report the worst path from the SRAM outputs into each group of the ways' flag registers
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "direction == output"]
foreach group {forward_q holds_q bounds_ok_q} {
    set ends [get_pins -hierarchical g_way*u_way.${group}*/D]
    if {![llength $ends]} {
        error "r_stage: no $group registers found"
    }
    set path [find_timing_paths -path_delay max -through $sram_outputs -to $ends -group_path_count 1]
    if {![llength $path]} {
        error "r_stage: no path from the SRAMs into $group"
    }
    puts [format "r_stage: %s %s worst setup slack %.1f ps, into %s" $corner $group \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
