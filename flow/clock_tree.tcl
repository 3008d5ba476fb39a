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
    global hand_built tree_slew_aim split_slew split_least_loads clock_driver_sizes split_buffer slew_rounds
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
            # Leave fewer than split_least_loads loads alone. A buffer ahead of a single load
            # behind a clock gate, which cannot be sized, only starts a chain of buffers that
            # grows each round, and a net of two loads split in two gave each a buffer of its
            # own, a level that made one leaf 24 ps later than every other.
            if {$worst <= $split_slew || [llength [loads_of $net]] < $split_least_loads} {
                continue
            }

            # Split a split's net only near the limit, and then beside the split rather than
            # below it: a second split below puts its leaves two levels behind, 30 ps later
            # than the rest on pool-8, and one such pair set the clock skew 14 ps over its
            # budget at lookups-1. A sibling on the split's own input takes the far half of
            # its loads and keeps them one level down. The same sibling for the nets of the
            # tree builder's buffers doubled the spread before the trim (lookups-3).
            if {[string match clk_split_* [$driver getName]]} {
                if {$worst <= $::split_again_slew} {
                    continue
                }
                set places [lmap iterm [loads_of $net] { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]
                set xs [lmap place $places { lindex $place 1 }]
                set ys [lmap place $places { lindex $place 2 }]
                set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
                set places [lsort -integer -index $axis $places]
                set half [expr {max(1, [llength $places] / 2)}]
                set group [lrange $places $half end]
                lassign [$driver getLocation] driver_x driver_y
                set x [expr {($driver_x + [tcl::mathop::+ {*}[lmap place $group { lindex $place 1 }]] / [llength $group]) / 2}]
                set y [expr {($driver_y + [tcl::mathop::+ {*}[lmap place $group { lindex $place 2 }]] / [llength $group]) / 2}]
                set name [unused_name clk_split]
                set sibling [add_clock_buffer $split_buffer $name $x $y [[$driver findITerm A] getNet]]
                foreach place $group {
                    set load [[lindex $place 0] getInst]
                    set kept [$load isDoNotTouch]
                    $load setDoNotTouch 0
                    [lindex $place 0] disconnect
                    [lindex $place 0] connect $sibling
                    $load setDoNotTouch $kept
                }
                assign_ndr -ndr clock_wide -net $name
                incr changed
                continue
            }

            # Leave a leaf whole: a split there puts its registers one level behind every
            # other leaf's, which made them 45 to 65 ps late on one layout, more than the
            # trim could make up without crowding the routes
            set roles [lmap iterm [loads_of $net] { clock_role [$iterm getInst] }]
            if {"register" in $roles || "macro" in $roles} {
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

# Register and macro clock pins behind a net, each with the clock cell that drives it, and
# the clock cells, parents ahead of their loads. Trim buffers count with the cell that they
# delay.
proc clock_network {root} {
    set cells {}
    set parents [dict create]
    set pins {}
    set pending [list [list $root ""]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net parent
        set pending [lrange $pending 1 end]
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            switch [clock_role $inst] {
                buffer - gate {
                    set output [output_of $inst]
                    set name [$inst getName]
                    if {[string match clk_trim_* $name]} {
                        set name $parent
                    } else {
                        lappend cells $inst
                        dict set parents $name $parent
                    }
                    if {$output ne "" && $output ne "NULL"} {
                        lappend pending [list $output $name]
                    }
                }
                register - macro {
                    lappend pins [list $iterm $parent]
                }
            }
        }
    }
    list $cells $parents $pins
}

# Clock arrival of a pin at the slow and the fast corner, in ps: the late arrival, which
# the slow scene gives, and the early one, which the fast scene gives
proc corner_arrivals {pin} {
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# Spread of the clock arrivals at the register and macro pins behind a net, at the slow and
# the fast corner
proc clock_spreads {root} {
    lassign [clock_network $root] cells parents pins
    set arrivals [lmap item $pins { corner_arrivals [get_pins [[lindex $item 0] getName /]] }]
    lmap corner {0 1} {
        set values [lmap item $arrivals { lindex $item $corner }]
        expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
    }
}

# Targets for a trim of the routed layout: the median arrival at each corner. The extracted
# wires move every leaf a few ps from the global routes' estimate, and targets below the
# latest pin, as at global routing, then gave most standing chains a new one: 2,966 removed
# and 3,706 added, which failed detailed routing where the stored requests crowd the north-
# east corner (pool-8). About the median, only the leaves that miss it by more than the
# tolerance change, and a late leaf's chain is shortened. Where leaves that no chain can
# shorten end more than the skew budget less twice the tolerance after the median, the
# target rises to that distance before them, so that the early side closes up to the late
# one (lookups-2 had leaves 33 ps after the median behind a split at a gate's root).
proc median_trim_targets {root} {
    global clock_skew_budget trim_tolerance
    lassign [clock_network $root] cells parents pins
    set arrivals [lmap item $pins { corner_arrivals [get_pins [[lindex $item 0] getName /]] }]
    lmap corner {0 1} {
        set values [lsort -real [lmap arrival $arrivals { lindex $arrival $corner }]]
        set median [lindex $values [expr {[llength $values] / 2}]]
        expr {max($median, [lindex $values end] - $clock_skew_budget + 2 * $trim_tolerance)}
    }
}

# Trim buffers ahead of a clock buffer, nearest first
proc trim_chain {inst} {
    set chain {}
    set net [[$inst findITerm A] getNet]
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match clk_trim_* [$driver getName]] || [llength [loads_of $net]] != 1} {
            return $chain
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
}

# Even out the clock arrivals at the registers and macros behind a net, on the parasitics
# that stand. Each leaf buffer (one that drives register or macro pins alone) whose pins end
# early gets a chain of delay buffers ahead of it. A chain ahead of a buffer higher up would
# serve more pins, but it changes the load and slew of the large buffers there by more than
# the chain's own delay, and the routed result missed its aim by up to 24 ps. Each chain is
# chosen at the slow and the fast corner at once, since a lag from wire scales less between
# them than one from cells. The targets lie trim_headroom below the latest pin at the first
# call, so that a few late pins cost no delay elsewhere, and stay for later calls, which
# replace the chains that missed. A miss at the fast corner counts at trim_fast_weight,
# since the spread there is the narrower. Returns the names of the buffers added.
proc trim_clock_tree {root} {
    global trim_buffers trim_headroom trim_tolerance trim_fast_weight trim_targets
    lassign [clock_network $root] cells parents pins
    set block [ord::get_db_block]

    # each pin's lag behind the targets
    set arrivals [lmap item $pins { corner_arrivals [get_pins [[lindex $item 0] getName /]] }]
    if {![info exists trim_targets]} {
        set trim_targets [lmap corner {0 1} {
            expr {[tcl::mathfunc::max {*}[lmap arrival $arrivals { lindex $arrival $corner }]] - $trim_headroom}
        }]
    }

    # the least and the greatest lag behind each cell, from the pins up
    set lags [dict create]
    set most_lags [dict create]
    foreach item $pins arrival $arrivals {
        set parent [lindex $item 1]
        set lag [lmap target $trim_targets value $arrival { expr {$target - $value} }]
        set most $lag
        if {[dict exists $lags $parent]} {
            set lag [lmap old [dict get $lags $parent] new $lag { expr {min($old, $new)} }]
            set most [lmap old [dict get $most_lags $parent] new $most { expr {max($old, $new)} }]
        }
        dict set lags $parent $lag
        dict set most_lags $parent $most
    }
    foreach inst [lreverse $cells] {
        set name [$inst getName]
        set parent [dict get $parents $name]
        if {![dict exists $lags $name]} {
            continue
        }
        set lag [dict get $lags $name]
        set most [dict get $most_lags $name]
        if {[dict exists $lags $parent]} {
            set lag [lmap old [dict get $lags $parent] new $lag { expr {min($old, $new)} }]
            set most [lmap old [dict get $most_lags $parent] new $most { expr {max($old, $new)} }]
        }
        dict set lags $parent $lag
        dict set most_lags $parent $most
    }

    # chains of up to three buffers, with their delays at both corners, as measured on the
    # trim buffers that stand where there are a few of a size
    set measured [dict create]
    foreach inst [$block getInsts] {
        if {[string match clk_trim_* [$inst getName]]} {
            set name [$inst getName]
            dict lappend measured [[$inst getMaster] getName] [lmap side {max min} {
                expr {[get_property [get_pins $name/Y] arrival_${side}_rise] - [get_property [get_pins $name/A] arrival_${side}_rise]}
            }]
        }
    }
    set delays $trim_buffers
    dict for {master values} $measured {
        if {[dict exists $delays $master] && [llength $values] >= 5} {
            dict set delays $master [lmap corner {0 1} { expr {[tcl::mathop::+ {*}[lmap value $values { lindex $value $corner }]] / [llength $values]} }]
        }
    }
    set chains [list [list {} 0.0 0.0]]
    foreach first [dict keys $delays] {
        lappend chains [list $first]
        foreach second [dict keys $delays] {
            lappend chains [list $first $second]
            foreach third [dict keys $delays] {
                lappend chains [list $first $second $third]
            }
        }
    }
    set chains [concat [lrange $chains 0 0] [lmap chain [lrange $chains 1 end] {
        list $chain {*}[lmap corner {0 1} { tcl::mathop::+ {*}[lmap master $chain { lindex [dict get $delays $master] $corner }] }]
    }]]

    # Give each leaf buffer the chain that comes nearest to the delay wanted ahead of it,
    # without passing it by more than the tolerance, where the chain that stands misses by
    # more than that
    set branches [lsort -unique [dict values $parents]]
    set added {}
    set removed 0
    set resized 0
    set changes [dict create "" {0.0 0.0}]
    foreach inst $cells {
        set name [$inst getName]
        set above [dict get $changes [dict get $parents $name]]
        dict set changes $name $above

        # A branch of the tree builder's whose every pin ends late by more than the
        # tolerance is sized up, so that its whole subtree ends earlier. No chain can
        # shorten such a branch: on lookups-7 two leaves of the ring clock ended 30 ps
        # late behind buffers of its builder that ran up and down the ring region.
        if {[string match clkbuf_* $name] && [lsearch -sorted -exact $branches $name] >= 0
            && [dict exists $most_lags $name] && [lindex [dict get $most_lags $name] 0] < -$trim_tolerance} {
            set wanted [lmap most [dict get $most_lags $name] change $above { expr {$most - $change} }]
            set change [resize_leaf $inst $wanted]
            if {[llength $change]} {
                incr resized
                dict set changes $name [lmap old $above new $change { expr {$old + $new} }]
            }
            continue
        }
        if {![dict exists $lags $name] || [clock_role $inst] ne "buffer" || [lsearch -sorted -exact $branches $name] >= 0} {
            continue
        }
        set chain [trim_chain $inst]
        set standing {0.0 0.0}
        if {[llength $chain]} {
            set input [get_pins [[lindex $chain end] getName]/A]
            set standing [lmap end [corner_arrivals [get_pins $name/A]] start [corner_arrivals $input] { expr {$end - $start} }]
        }
        set wanted [lmap lag [dict get $lags $name] change $above have $standing { expr {$lag - $change + $have} }]
        set best [list keep {*}$standing]
        set best_cost [expr {max(abs([lindex $wanted 0] - [lindex $standing 0]), $trim_fast_weight * abs([lindex $wanted 1] - [lindex $standing 1]))}]
        if {$best_cost <= $trim_tolerance} {
            continue
        }
        foreach candidate $chains {
            lassign $candidate masters slow_delay fast_delay
            if {[llength $masters] && ($slow_delay > [lindex $wanted 0] + $trim_tolerance
                || $fast_delay > [lindex $wanted 1] + $trim_tolerance / $trim_fast_weight)} {
                continue
            }
            set cost [expr {max(abs([lindex $wanted 0] - $slow_delay), $trim_fast_weight * abs([lindex $wanted 1] - $fast_delay))}]
            if {$cost < $best_cost - 1.0} {
                set best $candidate
                set best_cost $cost
            }
        }
        if {[lindex $best 0] eq "keep"} {
            # A leaf that no chain brings within the tolerance, because its lag lies between
            # the tolerance and the shortest chain's delay (19.1 ps) or because it ends late,
            # is sized instead: a weaker leaf ends later and a stronger one earlier, in steps
            # of a few ps. Such leaves set the clock skew 6 ps over its budget at lookups-2.
            if {![llength $chain] && [llength [resize_leaf $inst $wanted]]} {
                incr resized
            }
            continue
        }

        # take the standing chain out, and put the new one in
        if {[llength $chain]} {
            set feed [[[lindex $chain end] findITerm A] getNet]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            [$inst findITerm A] disconnect
            foreach buffer $chain {
                set output [output_of $buffer]
                $buffer setDoNotTouch 0
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
                incr removed
            }
            [$inst findITerm A] connect $feed
            $inst setDoNotTouch $kept
        }
        foreach master [lindex $best 0] {
            lappend added [buffer_ahead $inst $master clk_trim]
        }
        dict set changes $name [lmap change $above delay [lrange $best 1 2] have $standing { expr {$change + $delay - $have} }]
    }
    puts [format "Clock: %s trimmed toward %.1f ps at the slow corner and %.1f ps at the fast one, steps %s, %d delay buffers added, %d removed, %d leaves sized" \
        [$root getName] {*}$trim_targets [join [lmap {master delay} $delays { format %.1f/%.1f {*}$delay }]] [llength $added] $removed $resized]
    return $added
}

# Size a clock buffer to the change of arrival wanted at its loads, at the slow and the fast
# corner at once, within the tree's slew aim at its output and without raising the slew at
# any load of the net that feeds it past that aim: a larger buffer loads that net, and on
# lookups-10 two trim buffers farther along such nets ended over the slew limit.
# Returns the change of arrival at both corners, or nothing where the size stays.
proc resize_leaf {inst wanted} {
    global clock_driver_sizes trim_fast_weight tree_slew_aim
    set pin [get_pins [[lindex [loads_of [output_of $inst]] 0] getName /]]
    set start [corner_arrivals $pin]
    set feed_loads [lmap iterm [loads_of [[$inst findITerm A] getNet]] { get_pins [$iterm getName /] }]
    set feed_limit [expr {max($tree_slew_aim, [feed_slew $feed_loads])}]
    set original [[$inst getMaster] getName]
    set best [list $original [expr {max(abs([lindex $wanted 0]), $trim_fast_weight * abs([lindex $wanted 1]))}] {}]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach master $clock_driver_sizes {
        if {$master eq $original} {
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
        set change [lmap end [corner_arrivals $pin] begin $start { expr {$end - $begin} }]
        set cost [expr {max(abs([lindex $wanted 0] - [lindex $change 0]), $trim_fast_weight * abs([lindex $wanted 1] - [lindex $change 1]))}]
        if {$cost < [lindex $best 1] - 1.0 && [get_property [get_pins [$inst getName]/Y] slew_max] <= $tree_slew_aim
            && [feed_slew $feed_loads] <= $feed_limit} {
            set best [list $master $cost $change]
        }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    $inst setDoNotTouch $kept
    lindex $best 2
}

# Worst slew at a set of pins
proc feed_slew {pins} {
    tcl::mathfunc::max 0.0 {*}[lmap pin $pins { get_property $pin slew_max }]
}

# Put a buffer between a clock cell and the net that feeds it, and return its name
proc buffer_ahead {inst master prefix} {
    set input [$inst findITerm A]
    set net [$input getNet]
    lassign [$inst getLocation] x y
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $input disconnect
    set name [unused_name $prefix]
    $input connect [add_clock_buffer $master $name $x $y $net]
    $inst setDoNotTouch $kept
    return $name
}
