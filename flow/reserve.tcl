# R stage reserve

# The specification keeps 60 ps of setup slack in R for the stale-forward ECO's epoch
# compare. Every flow session times the paths from the macro outputs into the ways' flag
# registers that much tighter than the clock, so that repairs keep the reserve; sign-off's
# constraints do not carry it.
set r_stage_reserve 60

proc hold_r_reserve {} {
    set outputs [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == $::sram_master"] \
        -filter "direction == output"]
    set ends [get_pins -quiet -hierarchical {g_way*u_way.forward_q*/D g_way*u_way.holds_q*/D g_way*u_way.bounds_ok_q*/D}]
    if {![llength $outputs] || [llength $ends] < 12} {
        error "flow: the R stage's macro outputs or flag registers are missing"
    }
    set_max_delay [expr {[get_property [get_clocks clk] period] - $::r_stage_reserve}] -through $outputs -to $ends
}
