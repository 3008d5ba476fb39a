# Clock insertion delay and skew

source scripts/check_load.tcl

# Gather every register and macro clock pin of each clock, behind gates too
set failed 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_clock_gate]} {
            continue
        }

        # a pin that the port drives straight has no tree
        set inst [$block findInst [get_full_name $cell]]
        set net [[$inst findITerm [get_name $pin]] getNet]
        if {[llength [$net getBTerms]]} {
            if {$failed < 5} {
                puts "check: $name reaches [get_full_name $pin] with no tree"
            }
            incr failed
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            lappend macros [clock_arrival $pin]
        } else {
            lappend registers [clock_arrival $pin]
        }
    }
    if {![llength $registers]} {
        error "check: clock $name reaches no register"
    }

    # Report insertion delay and skew
    foreach group {registers macros} {
        set arrivals [set $group]
        if {![llength $arrivals]} {
            continue
        }
        set least [tcl::mathfunc::min {*}$arrivals]
        set most [tcl::mathfunc::max {*}$arrivals]
        puts [format "check: %s %s at %s: %d pins, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
            $name $corner $group [llength $arrivals] $least $most \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {$most - $least}]]
    }
    set all [concat $registers $macros]
    puts [format "check: %s %s skew over registers and macros %.1f ps" $name $corner \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}
if {$failed} {
    error "check: $failed clock pins have no clock tree"
}
puts "check: clock latency PASS"
