# In-flight table placement and invalidation path

source scripts/check_load.tcl
set dbu [$block getDefUnits]

# Judge only a routed layout, since the paths are timed on its built clock tree
if {!$routed} {
    error "check: [file tail $::env(CHECK_DB)] is not routed, so its clock tree and wires cannot be timed"
}
set failures 0

proc judge {ok text} {
    if {$ok} {
        puts "check: pass  $text"
    } else {
        puts "check: FAIL  $text"
        incr ::failures
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

# Find the central region and the inner ways from the macro row
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list $inst [[$inst getBBox] xMin]]
    }
}
set macros [lmap entry [lsort -integer -index 1 $macros] { lindex $entry 0 }]
if {[llength $macros] != 12} {
    error "check: [llength $macros] macros, not 12, so the regions cannot be found"
}
set height [um [$core dy]]
set centre_low [[[lindex $macros 5] getBBox] xMax]
set centre_high [[[lindex $macros 6] getBBox] xMin]
set centre_width [um [expr {$centre_high - $centre_low}]]
set inner_low [[[lindex $macros 3] getBBox] xMin]
set inner_high [[[lindex $macros 8] getBBox] xMax]
set inner_width [um [expr {$inner_high - $inner_low}]]
puts [format "check: central region %.1f x %.1f um, inner ways with the centre %.1f x %.1f um" $centre_width $height $inner_width $height]
puts "check: bars from the plan's table area: handles, state and compare stay in the central region and the stored requests over the inner ways,"
puts "check: so each group's bounding box is at most its region, the compare's nets span at most the central region, and setup slack is at least 0"

# Sort the table's registers and clock gates into the centre and the stored requests
set label {}
set groups {centre {} requests {}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_ift\.g_(lsu|remote)_request\[} $name]} {
        dict set label $inst 2
        dict lappend groups requests $inst
    } elseif {[string match u_ift.* $name]} {
        dict set label $inst 1
        dict lappend groups centre $inst
    } else {
        dict set label $inst 4
    }
}
puts "check: [llength [dict get $groups centre]] registers and clock gates of handles, state and compare, [llength [dict get $groups requests]] of stored requests"

# Walk back from each register's data and enable pins and from the macros and
# output ports, marking each logic cell with the groups that it feeds
set marks {}
proc mark_cone {net bit} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                continue
            }
            set old [expr {[dict exists $::marks $inst] ? [dict get $::marks $inst] : 0}]
            if {$old & $bit} {
                continue
            }
            dict set ::marks $inst [expr {$old | $bit}]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
}
dict for {inst bit} $label {
    foreach pin {D ENA} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            mark_cone [$iterm getNet] $bit
        }
    }
}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            mark_cone [$iterm getNet] 4
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
        mark_cone [$bterm getNet] 4
    }
}

# Logic that feeds only the table joins its group, the write logic shared by both
# groups going with the centre
dict for {inst bits} $marks {
    if {$bits == 1 || $bits == 3} {
        dict lappend groups centre $inst
    } elseif {$bits == 2} {
        dict lappend groups requests $inst
    }
}

# Density of each group over its bounding box, against the region that the plan gives it:
# handles, state and compare in the central region, the stored requests in the bands over
# the inner ways. A group whose bounding box is larger than its region has spread out of it.
set reference [dict create \
    centre [list [expr {$centre_width * $height}] "the central region"] \
    requests [list [expr {$inner_width * $height}] "the inner ways and the centre between them"]]
set titles {centre "handles, state and compare" requests "stored original requests"}
foreach group {centre requests} {
    set area 0.0
    set shares {centre 0.0 inner 0.0 outside 0.0}
    set unplaced 0
    set x_low {}
    lassign [dict get $reference $group] region_area region_name
    foreach inst [dict get $groups $group] {
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        set master [$inst getMaster]
        set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set area [expr {$area + $cell_area}]
        set box [$inst getBBox]
        if {$x_low eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
        } else {
            set x_low [expr {min($x_low, [$box xMin])}]
            set y_low [expr {min($y_low, [$box yMin])}]
            set x_high [expr {max($x_high, [$box xMax])}]
            set y_high [expr {max($y_high, [$box yMax])}]
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set where [expr {$x >= $centre_low && $x <= $centre_high ? "centre" : $x >= $inner_low && $x <= $inner_high ? "inner" : "outside"}]
        dict set shares $where [expr {[dict get $shares $where] + $cell_area}]
    }
    judge [expr {$unplaced == 0}] "$unplaced cells of the [dict get $titles $group] are not placed"
    if {$area == 0.0} {
        error "check: no placed cells found for the [dict get $titles $group]"
    }
    set box_area [expr {[um [expr {$x_high - $x_low}]] * [um [expr {$y_high - $y_low}]]}]
    set density [expr {$area / $box_area}]
    set least [expr {$area / $region_area}]
    puts [format "check: %s: %d cells, %.0f um2, bounding box x %.1f to %.1f um, y %.1f to %.1f um (%.0f um2)" \
        [dict get $titles $group] [llength [dict get $groups $group]] $area [um $x_low] [um $x_high] [um $y_low] [um $y_high] $box_area]
    puts [format "check: %s: %.0f%% of the area in the central region, %.0f%% over the inner ways, %.0f%% elsewhere" \
        [dict get $titles $group] [expr {100 * [dict get $shares centre] / $area}] [expr {100 * [dict get $shares inner] / $area}] \
        [expr {100 * [dict get $shares outside] / $area}]]
    judge [expr {$density >= $least}] [format "%s density %.1f%%, at least %.1f%%, which is the group's area over %s (%.0f um2)" \
        [dict get $titles $group] [expr {100 * $density}] [expr {100 * $least}] $region_name $region_area]
}

# Span of a net from the placed pins that it joins
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Wire length of a timing path, net by net, with its longest net
proc path_wires {path_end} {
    set total 0.0
    set longest 0.0
    set longest_net ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set iterm [[$::block findInst [get_full_name [$pin instance]]] findITerm [get_name $pin]]
        set net [$iterm getNet]
        set span [net_span $net]
        set total [expr {$total + $span}]
        if {$span > $longest} {
            set longest $span
            set longest_net [$net getName]
        }
    }
    list $total $longest $longest_net
}

# Worst setup paths into and out of the registered match vector
set match_registers [get_cells {u_ift.match_q*}]
set match_inputs [get_pins -of_objects $match_registers -filter "name == D"]
if {![llength $match_inputs]} {
    error "check: no u_ift.match_q registers"
}
set handles [get_cells {u_ift.g_handle*.entry_handle_q* u_ift.g_handle*.entry_hops_q* u_intake.ch0_handle_q* u_select.s_access_q*}]
set compare_paths [find_timing_paths -path_delay max -from $handles -to $match_inputs -group_path_count [llength $match_inputs] -endpoint_path_count 1 -sort_by_slack]
set paths [dict create \
    "into u_ift.match_q" [lindex [find_timing_paths -path_delay max -to $match_inputs -sort_by_slack] 0] \
    "from the compared handles into u_ift.match_q" [lindex $compare_paths 0] \
    "out of u_ift.match_q" [lindex [find_timing_paths -path_delay max -from $match_registers -sort_by_slack] 0]]
dict for {title path_end} $paths {
    if {$path_end eq ""} {
        error "check: no timed path $title"
    }
    set slack [get_property $path_end slack]
    lassign [path_wires $path_end] length longest longest_net
    puts [format "check: worst path %s: %s to %s, slack %.1f ps, %.1f um of wire, longest net %s %.1f um" $title \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
        $slack $length $longest_net $longest]
    judge [expr {$slack >= 0}] [format "slack %s %.1f ps (at least 0)" $title $slack]
}

# Longest net on the worst compare path of each match register
set longest 0.0
set longest_net ""
foreach path_end $compare_paths {
    lassign [path_wires $path_end] length span net
    if {$span > $longest} {
        set longest $span
        set longest_net $net
    }
}
set span_limit [expr {$centre_width + $height}]
judge [expr {$longest <= $span_limit}] [format "longest net of the compare paths into %d match registers, %s, spans %.1f um (at most %.1f um, the central region's width and height)" \
    [llength $compare_paths] $longest_net $longest $span_limit]

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"
