# Clock insertion delay and skew

source scripts/check_load.tcl
source flow/settings/cts.tcl

# Gather every register and macro clock pin of each clock, behind gates too
set failed 0
set over 0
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
            lappend macros [list [get_full_name $pin] [clock_arrival $pin]]
        } else {
            lappend registers [list [get_full_name $pin] [clock_arrival $pin]]
        }
    }
    if {![llength $registers]} {
        error "check: clock $name reaches no register"
    }

    # Report insertion delay and spread of each group
    foreach group {registers macros} {
        set arrivals [lmap item [set $group] { lindex $item 1 }]
        if {![llength $arrivals]} {
            continue
        }
        set sorted [lsort -real $arrivals]
        set count [llength $sorted]
        puts [format "check: %s %s at %s: %d pins, insertion %.1f to %.1f ps, mean %.1f ps, middle 98%% %.1f to %.1f ps, spread %.1f ps" \
            $name $corner $group $count [lindex $sorted 0] [lindex $sorted end] \
            [expr {[tcl::mathop::+ {*}$sorted] / $count}] [lindex $sorted [expr {$count / 100}]] \
            [lindex $sorted [expr {$count * 99 / 100}]] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }

    # Hold registers and macros together to the skew budget
    set all [lsort -real -index 1 [concat $registers $macros]]
    set spread [expr {[lindex $all end 1] - [lindex $all 0 1]}]
    set verdict ok
    if {$spread > $clock_skew_budget} {
        set verdict FAIL
        incr over
        set least [lindex $all 0 1]
        set most [lindex $all end 1]
        foreach item [concat [lrange $all 0 2] [lrange $all end-2 end]] {
            puts [format "check: %s at %.1f ps" {*}$item]
        }
    }
    puts [format "check: %s %s skew over registers and macros %.1f ps, from %s to %s, budget %.0f ps, %s" $name $corner \
        $spread [lindex $all 0 0] [lindex $all end 0] $clock_skew_budget $verdict]
}
if {$failed} {
    error "check: $failed clock pins have no clock tree"
}
if {$over} {
    error "check: $over clocks spread wider than $clock_skew_budget ps"
}
puts "check: clock latency PASS"
