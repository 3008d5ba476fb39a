# Clock arrival at the north and south port registers

source scripts/check_load.tcl
source flow/settings/cts.tcl

# Ports on the north and south edges
set die [$block getDieArea]
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMax] < [$die yMax] && [$box yMin] > [$die yMin]} {
        continue
    }
    set port [get_ports [$bterm getName]]
    if {[get_property $port direction] eq "input"} {
        lappend inputs $port
    } else {
        lappend outputs $port
    }
}

# Registers that an input reaches and registers that reach an output, clock gates aside
set registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    if {![get_property $pin is_port] && ![get_property [$pin instance] is_clock_gate]} {
        dict set registers [get_full_name [$pin instance]] 1
    }
}

# Group their clock pins by clock, and hold each within its share of the period of the mean
set arrivals {}
foreach name [dict keys $registers] {
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin is_register_clock]} {
            foreach clock [get_property $pin clocks] {
                dict lappend arrivals [get_name $clock] [list $name [clock_arrival $pin]]
            }
        }
    }
}
if {![dict size $arrivals]} {
    error "check: no register on the north and south ports"
}
set failed 0
dict for {name pins} $arrivals {
    set times [lmap pin $pins { lindex $pin 1 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set period [get_property [get_clocks $name] period]
    set limit [expr {$port_skew_share * $period}]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set spread [expr {max($most - $mean, $mean - $least)}]
    set verdict ok
    if {$spread > $limit} {
        set verdict FAIL
        incr failed
        foreach pin [lsort -real -index 1 $pins] {
            if {abs([lindex $pin 1] - $mean) > $limit} {
                puts [format "check: %s at %.1f ps" {*}$pin]
            }
        }
    }
    puts [format "check: %s at %s: %d port registers, arrival %.1f to %.1f ps, mean %.1f ps, %.1f ps from the mean against %.1f ps, %s" \
        $name $corner [llength $times] $least $most $mean $spread $limit $verdict]
}
if {$failed} {
    error "check: port registers spread too far"
}
puts "check: port skew PASS"
