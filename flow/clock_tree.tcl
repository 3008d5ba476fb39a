# Clock tree procedures

# Place a buffer of the hand-built tree and give it an output net of its own name
proc add_clock_buffer {master name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend ::hand_built $name
    return $net
}

# A name that no cell or net has yet
proc unused_name {prefix} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_$index] ne "NULL"} {
        incr index
    }
    return ${prefix}_$index
}

# What a cell is to the clock tree: buffer (buffers and inverters), gate, register or macro
proc clock_role {inst} {
    set master [$inst getMaster]
    if {![info exists ::clock_roles([$master getName])]} {
        set cell [get_cells [$inst getName]]
        if {[$master isBlock]} {
            set role macro
        } elseif {[get_property $cell is_clock_gate]} {
            set role gate
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set role buffer
        } elseif {[$master isSequential]} {
            set role register
        } else {
            set role other
        }
        set ::clock_roles([$master getName]) $role
    }
    return $::clock_roles([$master getName])
}

# Register and macro clock pins behind a net, through buffers and clock gates
proc clock_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[clock_role $inst] in {buffer gate}} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[clock_sinks [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Buffers behind a net, not through clock gates
proc tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [clock_role $inst] eq "buffer"} {
            lappend found $inst {*}[tree_buffers [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

# Mean clock arrival at the sinks behind a net, in ps at the slow corner
proc mean_arrival {net} {
    set total 0.0
    set count 0
    foreach iterm [clock_sinks $net] {
        set pin [get_pins [$iterm getName /]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    return [expr {$total / $count}]
}

# The cell that drives a net, its loads, and the net that a cell drives
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Widen the clock nets above the leaves, whose resistance the placement's estimate takes
# at half of what the routes give
proc widen_clock_nets {roots} {
    set widened 0
    set pending $roots
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[clock_role $inst] in {buffer gate}} {
                lappend pending [output_of $inst]
            } else {
                set leaf 1
            }
        }
        if {!$leaf && ![llength [$net getBTerms]]} {
            assign_ndr -ndr clock_wide -net [$net getName]
            incr widened
        }
    }
    return $widened
}

# On the global routes' wires, which the placement's estimate takes too lightly, size up
# each clock driver whose loads see more slew than the aim. A driver at its largest size
# whose loads come near the limit gets a buffer for each half of its loads, split across
# the longer side of their spread and placed halfway between it and their middle.
proc repair_clock_slews {roots} {
    global hand_built tree_slew_aim split_slew clock_driver_sizes split_buffer slew_rounds
    set db [ord::get_db]
    for {set round 1} {$round <= $slew_rounds} {incr round} {
        estimate_parasitics -global_routing
        set changed 0
        set pending $roots
        global_route -start_incremental
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            set worst 0.0
            foreach iterm [loads_of $net] {
                set inst [$iterm getInst]
                if {[clock_role $inst] in {buffer gate}} {
                    lappend pending [output_of $inst]
                }
                set worst [expr {max($worst, [get_property [get_pins [$iterm getName /]] slew_max])}]
            }
            if {$worst <= $tree_slew_aim || [llength [$net getBTerms]]} {
                continue
            }
            set driver [driver_of $net]
            set size [lsearch -exact $clock_driver_sizes [[$driver getMaster] getName]]
            if {$size >= 0 && $size < [llength $clock_driver_sizes] - 1} {
                set kept [$driver isDoNotTouch]
                $driver setDoNotTouch 0
                $driver swapMaster [$db findMaster [lindex $clock_driver_sizes [expr {$size + 1}]]]
                $driver setDoNotTouch $kept
                incr changed
                continue
            }
            # Leave a single load alone: a buffer ahead of it behind a clock gate, which
            # cannot be sized, only starts a chain of buffers that grows each round.
            if {$worst <= $split_slew || [llength [loads_of $net]] < 2} {
                continue
            }
            set places [lmap iterm [loads_of $net] { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]
            set xs [lmap place $places { lindex $place 1 }]
            set ys [lmap place $places { lindex $place 2 }]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set places [lsort -integer -index $axis $places]
            set half [expr {max(1, [llength $places] / 2)}]
            set groups [list [lrange $places 0 [expr {$half - 1}]] [lrange $places $half end]]
            lassign [$driver getLocation] driver_x driver_y
            foreach group $groups {
                if {![llength $group]} {
                    continue
                }
                set x [expr {($driver_x + [tcl::mathop::+ {*}[lmap place $group { lindex $place 1 }]] / [llength $group]) / 2}]
                set y [expr {($driver_y + [tcl::mathop::+ {*}[lmap place $group { lindex $place 2 }]] / [llength $group]) / 2}]
                set name [unused_name clk_split]
                set split [add_clock_buffer $split_buffer $name $x $y $net]
                foreach place $group {
                    set load [[lindex $place 0] getInst]
                    set kept [$load isDoNotTouch]
                    $load setDoNotTouch 0
                    [lindex $place 0] disconnect
                    [lindex $place 0] connect $split
                    $load setDoNotTouch $kept
                }
                assign_ndr -ndr clock_wide -net $name
            }
            incr changed
        }
        global_route -end_incremental
        puts "Clock: slew round $round, $changed drivers sized up or split"
        if {!$changed} {
            break
        }
    }
}
