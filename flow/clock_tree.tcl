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
# each clock driver whose loads see more slew than the aim. A buffer at its largest size
# whose loads come near the limit is copied, and the copy takes the farther half of the
# loads, split across the longer side of their spread. A copy keeps the depth of the
# branch, where a buffer after the driver would make the half a stage later than its
# neighbours. The root buffer behind a clock gate is not copied, since the gate drives it
# alone. Before the trees above the gates are built, it gets a buffer for each half, as
# does a buffer at the port, and the trees above balance the stage that this adds.
proc repair_clock_slews {roots} {
    global hand_built tree_slew_aim split_slew clock_driver_sizes split_buffer slew_rounds
    if {![info exists ::split_behind_gates]} {
        set ::split_behind_gates 0
    }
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
            # Leave the nets at a clock gate alone. A clock gate drives its root buffer
            # alone, and a copy or buffer there only starts a chain that grows each round.
            if {$worst <= $split_slew || [llength [loads_of $net]] < 2 || [clock_role $driver] ne "buffer"} {
                continue
            }
            set input [$driver findITerm A]
            set feeder [driver_of [$input getNet]]
            set behind_gate [expr {$feeder ne "" && [clock_role $feeder] eq "gate"}]
            set split_loads [lsearch -all -glob [lmap iterm [loads_of $net] { [$iterm getInst] getName }] clk_split_*]
            if {[llength $split_loads] == [llength [loads_of $net]]} {
                continue
            }
            if {$behind_gate && !$::split_behind_gates} {
                puts [format "Clock: %s behind a clock gate left at %.1f ps of slew" [$driver getName] $worst]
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
            set middles [lmap group $groups {
                list [expr {[tcl::mathop::+ {*}[lmap place $group { lindex $place 1 }]] / [llength $group]}] \
                    [expr {[tcl::mathop::+ {*}[lmap place $group { lindex $place 2 }]] / [llength $group]}]
            }]
            set leaf_net [expr {[lsearch -exact [lmap iterm [loads_of $net] { clock_role [$iterm getInst] }] register] >= 0}]
            if {$feeder ne "" && !$behind_gate} {
                # copy the driver for the half farther from it
                set distances [lmap middle $middles { expr {abs([lindex $middle 0] - $driver_x) + abs([lindex $middle 1] - $driver_y)} }]
                set far [expr {[lindex $distances 1] >= [lindex $distances 0] ? 1 : 0}]
                lassign [lindex $middles $far] x y
                set name [unused_name [$driver getName]_copy]
                set copy [add_clock_buffer [[$driver getMaster] getName] $name \
                    [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}] [$input getNet]]
                set moved [lindex $groups $far]
                set targets [list $copy]
                puts "Clock: [$driver getName] copied as $name for [llength $moved] of its [llength $places] loads"
            } else {
                set moved {}
                set targets {}
                foreach group $groups middle $middles {
                    lassign $middle x y
                    set name [unused_name clk_split]
                    lappend targets [add_clock_buffer $split_buffer $name [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}] $net]
                }
                puts "Clock: [$driver getName] split into [join [lmap target $targets { $target getName }]]"
            }
            foreach target $targets group [expr {[llength $targets] == 1 ? [list $moved] : $groups}] {
                foreach place $group {
                    set load [[lindex $place 0] getInst]
                    set kept [$load isDoNotTouch]
                    $load setDoNotTouch 0
                    [lindex $place 0] disconnect
                    [lindex $place 0] connect $target
                    $load setDoNotTouch $kept
                }
                if {!$leaf_net} {
                    assign_ndr -ndr clock_wide -net [$target getName]
                }
            }
            incr changed
        }
        global_route -end_incremental
        puts "Clock: slew round $round, $changed drivers sized up, copied or split"
        if {!$changed} {
            break
        }
    }
}

# Nets that drive register or macro clock pins, behind buffers and clock gates
proc leaf_nets {roots} {
    set found {}
    set pending $roots
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        foreach iterm [loads_of $net] {
            switch [clock_role [$iterm getInst]] {
                buffer - gate {
                    lappend pending [output_of [$iterm getInst]]
                }
                register - macro {
                    set leaf 1
                }
            }
        }
        if {$leaf} {
            lappend found $net
        }
    }
    return $found
}

# Mean clock arrival at the register and macro pins of one net, in ps at the slow corner
proc leaf_arrival {net} {
    set arrivals {}
    foreach iterm [loads_of $net] {
        if {[clock_role [$iterm getInst]] in {register macro}} {
            set arrival [get_property [get_pins [$iterm getName /]] arrival_max_rise]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
    }
    if {![llength $arrivals]} {
        return ""
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Clock input of a buffer or clock gate
proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "clock: [$inst getName] has no clock input"
}

# Put a buffer between a clock cell and the net that feeds it
proc buffer_ahead {inst master prefix} {
    set input [clock_input $inst]
    set net [$input getNet]
    lassign [$inst getLocation] x y
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $input disconnect
    $input connect [add_clock_buffer $master [unused_name $prefix] $x $y $net]
    $inst setDoNotTouch $kept
}

# Even out the leaves of each tree. A leaf that ends earlier than the latest but one in a
# hundred, at the first estimate, by more than the smallest step gets the chain of delay
# buffers whose delay comes nearest to its lag. Buffers of several sizes give steps of a
# few ps, where the leaves' own drivers share their nets, and sizing one moves the others.
# Without leaf_estimate the parasitics that stand are used, as on extracted wires.
proc balance_leaves {roots} {
    global leaf_delay_buffers leaf_rounds
    set inserted 0
    foreach root $roots {
        set steps $leaf_delay_buffers
        set target ""
        for {set round 1} {$round <= $leaf_rounds} {incr round} {
            if {$::leaf_estimate} {
                estimate_parasitics -placement
            }
            set means {}
            foreach net [leaf_nets [list $root]] {
                set arrival [leaf_arrival $net]
                if {$arrival ne ""} {
                    lappend means [list $net $arrival]
                }
            }
            set sorted [lsort -real [lmap item $means { lindex $item 1 }]]
            set count [llength $sorted]
            if {$target eq ""} {
                set target [lindex $sorted [expr {$count * 99 / 100}]]
            }

            # measure the delay of each size once some stand
            set measured {}
            foreach name [lsearch -all -inline -glob $::hand_built clk_leaf_delay_*] {
                set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
                dict lappend measured $master [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
            }
            dict for {master delays} $measured {
                dict set steps $master [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
            }

            # chains of up to three buffers, by delay
            set chains {}
            foreach first [dict keys $steps] {
                lappend chains [list [dict get $steps $first] $first]
                foreach second [dict keys $steps] {
                    lappend chains [list [expr {[dict get $steps $first] + [dict get $steps $second]}] $first $second]
                    foreach third [dict keys $steps] {
                        lappend chains [list [expr {[dict get $steps $first] + [dict get $steps $second] + [dict get $steps $third]}] $first $second $third]
                    }
                }
            }
            set least [tcl::mathfunc::min {*}[dict values $steps]]

            set added 0
            foreach item $means {
                lassign $item net mean
                set lag [expr {$target - $mean}]
                if {$lag < 0.75 * $least} {
                    continue
                }

                # leave a driver alone whose net also feeds other branches
                if {[lsearch -exact [lmap iterm [loads_of $net] { expr {[clock_role [$iterm getInst]] in {register macro}} }] 0] >= 0} {
                    continue
                }
                set best ""
                foreach chain $chains {
                    if {$best eq "" || abs([lindex $chain 0] - $lag) < abs([lindex $best 0] - $lag)} {
                        set best $chain
                    }
                }
                set driver [driver_of $net]
                foreach master [lrange $best 1 end] {
                    buffer_ahead $driver $master clk_leaf_delay
                }
                incr added [expr {[llength $best] - 1}]
            }
            incr inserted $added
            puts [format "Clock: %s leaf round %d, %d leaves end %.1f to %.1f ps (1%% %.1f, median %.1f, 99%% %.1f), target %.1f ps, steps %s, %d delay buffers added" \
                [$root getName] $round $count [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {$count / 100}]] \
                [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {$count * 99 / 100}]] $target \
                [join [lmap {master delay} $steps { format %.1f $delay }] /] $added]
            if {!$added} {
                break
            }
        }
    }
    return $inserted
}
