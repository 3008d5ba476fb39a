# Flow checks

# Stop on a constraint name that matches nothing, pattern by pattern
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::flow_quiet_$query] eq ""} {
        rename ::$query ::flow_quiet_$query
        proc ::$query {args} [format {
            set options {}
            set patterns {}
            for {set i 0} {$i < [llength $args]} {incr i} {
                set word [lindex $args $i]
                if {[string match -* $word]} {
                    lappend options $word
                    if {$word in {-filter -of_objects}} {
                        incr i
                        lappend options [lindex $args $i]
                    }
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-quiet" ni $options && "-of_objects" ni $options} {
                foreach pattern $patterns {
                    if {[llength [::flow_quiet_%1$s {*}$options $pattern]] == 0} {
                        error "%1$s matches nothing: $pattern"
                    }
                }
            }
            return [::flow_quiet_%1$s {*}$args]
        } $query]
    }
}

# Stop on an unconstrained endpoint or a register without a clock
proc check_constraints {} {
    set report [with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }]
    if {[string trim $text] ne ""} {
        puts $text
        error "constraints leave paths untimed"
    }
}

# Stop on a macro outside the core, off the grid or on another macro
proc check_macros {block} {
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            error "macro $name is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macro $name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Stop on a supply pin that no supply net reaches
proc check_supplies {block} {
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
}
