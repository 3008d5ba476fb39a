# odc spare cell pool, placed after global placement from the plan in flow/spare_plan.tsv
#
# Each cluster's cells go to the free places nearest its anchor: the median place of its
# anchor registers, or a point along a band beside the macro row. The places lie on a grid
# coarse enough that the pool adds a fifth or less to the local density, outside the macros
# and their halo; ring clusters stay in the ring region and join its group, the others stay
# out of it. Gate inputs are tied low and outputs left open, and the gates and tie nets are
# dont_touch. Spare flops hang on their clock's port net, as every free-running register
# does before the tree, take the scan enable, and are stitched with the others; their data
# input is tied low. Each cell is named spare_CLUSTER_KIND_N.

source flow/settings/spares.tcl

proc spare_plan {path} {
    set plan {}
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [split $line "\t"]
        if {[llength $fields] != 5} {
            error "spares: a plan line has [llength $fields] fields, not 5: $line"
        }
        lassign $fields cluster anchor region clock cells
        set counts {}
        foreach item $cells {
            if {![regexp {^([A-Za-z0-9]+):([0-9]+)$} $item -> kind count]} {
                error "spares: cannot read $item in cluster $cluster"
            }
            dict set counts $kind $count
        }
        lappend plan [list $cluster $anchor $region $clock $counts]
    }
    close $channel
    return $plan
}

proc median_of {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

set spare_core [$block getCoreArea]
set spare_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend spare_macros [$inst getBBox]
    }
}
set spare_ring [$block findRegion $ring_region_name]
set spare_ring_boxes [lmap box [$spare_ring getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set spare_row_low [tcl::mathfunc::min {*}[lmap box $spare_macros { $box yMin }]]
set spare_row_high [tcl::mathfunc::max {*}[lmap box $spare_macros { $box yMax }]]
set spare_keepout [expr {round($spare_macro_keepout * $dbu)}]

proc in_boxes {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# A point between two macros of the row that stand less than spare_channel_width apart.
# Those pin channels carry the macros' own read logic, which the pool must not push out.
proc in_channel {x y} {
    global spare_macros spare_row_low spare_row_high spare_keepout spare_channel_width dbu
    if {$y < $spare_row_low - $spare_keepout || $y > $spare_row_high + $spare_keepout} {
        return 0
    }
    set west ""
    set east ""
    foreach box $spare_macros {
        if {[$box xMax] <= $x && ($west eq "" || [$box xMax] > $west)} {
            set west [$box xMax]
        }
        if {[$box xMin] >= $x && ($east eq "" || [$box xMin] < $east)} {
            set east [$box xMin]
        }
    }
    expr {$west ne "" && $east ne "" && $east - $west < $spare_channel_width * $dbu}
}

# Anchors: the median of the places of the anchor cells and pins, or a point along a band
set spare_clusters {}
foreach entry [spare_plan $spare_plan_file] {
    lassign $entry cluster anchor region clock counts
    if {[regexp {^(south|north):([0-9]+)$} $anchor -> band groups]} {
        if {$band eq "south"} {
            set y [expr {([$spare_core yMin] + $spare_row_low - $spare_keepout) / 2}]
        } else {
            set y [expr {($spare_row_high + $spare_keepout + [$spare_core yMax]) / 2}]
        }

        # span the band's free-running registers of the cluster's clock outside the ring
        # region, so that no spare flop sits alone on a clock leaf
        set clock_net [[$block findBTerm $clock] getNet]
        set xs {}
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"
                && [[$inst findITerm CLK] getNet] eq $clock_net} {
                lassign [$inst getLocation] x register_y
                if {($band eq "south" && $register_y < $spare_row_low) || ($band eq "north" && $register_y > $spare_row_high)} {
                    lappend xs $x
                }
            }
        }
        if {[llength $xs] < 20} {
            error "spares: too few registers along the $band band"
        }
        set xs [lsort -integer $xs]
        set x0 [lindex $xs [expr {round([llength $xs] * $spare_band_share)}]]
        set x1 [lindex $xs [expr {round([llength $xs] * (1.0 - $spare_band_share)) - 1}]]
        for {set group 1} {$group <= $groups} {incr group} {
            set x [expr {$x0 + ($x1 - $x0) * ($group - 1) / max(1, $groups - 1)}]
            lappend spare_clusters [list ${cluster}_$group $x $y $region $clock $counts]
        }
        continue
    }
    set xs {}
    set ys {}
    set field_pitch ""
    set items [split $anchor " "]
    if {[regexp {^field:([0-9.]+)$} [lindex $items 0] -> field_pitch]} {
        set items [lrange $items 1 end]
    }
    foreach item $items {
        if {![regexp {^(cells|pins):(.*)$} $item -> kind pattern]} {
            error "spares: cannot read the anchor item $item of cluster $cluster"
        }
        set pin_pattern ""
        if {$kind eq "pins" && ![regexp {^(.*)/([^/]*)$} $pattern -> pattern pin_pattern]} {
            error "spares: the anchor item $item of cluster $cluster names no pin"
        }
        set matched 0
        foreach inst [$block getInsts] {
            if {![regexp -- $pattern [string map {\\ {}} [$inst getName]]]} {
                continue
            }
            if {$kind eq "cells"} {
                lassign [$inst getLocation] x y
                lappend xs $x
                lappend ys $y
                incr matched
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[regexp -- $pin_pattern [[$iterm getMTerm] getName]]} {
                    lassign [$iterm getAvgXY] found x y
                    if {$found} {
                        lappend xs $x
                        lappend ys $y
                        incr matched
                    }
                }
            }
        }
        if {!$matched} {
            error "spares: the anchor item $item of cluster $cluster matches nothing"
        }
    }
    if {![llength $xs]} {
        error "spares: no register matches the anchor of cluster $cluster"
    }

    # A field: a group at each point of a grid over the box that holds the anchor cells
    # and pins but the outer share at each side, leaving out points in a macro or its halo
    if {$field_pitch ne ""} {
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set low [expr {round(([llength $xs] - 1) * $spare_field_share)}]
        set high [expr {round(([llength $xs] - 1) * (1.0 - $spare_field_share))}]
        lassign [list [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]] x0 x1 y0 y1
        set step [expr {round($field_pitch * $dbu)}]
        set columns [expr {max(1, int(round(double($x1 - $x0) / $step)) + 1)}]
        set rows [expr {max(1, int(round(double($y1 - $y0) / $step)) + 1)}]
        set group 0
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set x [expr {$columns == 1 ? ($x0 + $x1) / 2 : $x0 + ($x1 - $x0) * $column / ($columns - 1)}]
                set y [expr {$rows == 1 ? ($y0 + $y1) / 2 : $y0 + ($y1 - $y0) * $row / ($rows - 1)}]
                set inside 0
                foreach box $spare_macros {
                    if {$x > [$box xMin] - $spare_keepout && $x < [$box xMax] + $spare_keepout
                            && $y > [$box yMin] - $spare_keepout && $y < [$box yMax] + $spare_keepout} {
                        set inside 1
                    }
                }
                if {$inside || [in_channel $x $y] || [in_boxes $x $y $spare_ring_boxes] != ($region eq "ring")} {
                    continue
                }
                lappend spare_clusters [list ${cluster}_[incr group] $x $y $region $clock $counts]
            }
        }
        if {!$group} {
            error "spares: the field of cluster $cluster has no point outside the macros"
        }
        puts [format "Spares: field %s, %d points over %.1f to %.1f um by %.1f to %.1f um" $cluster $group \
            [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
        continue
    }
    lappend spare_clusters [list $cluster [median_of $xs] [median_of $ys] $region $clock $counts]
}

# Free places on the grid near a point, nearest first, within the given search radius
proc spare_places {cx cy region} {
    global spare_core spare_macros spare_keepout spare_ring_boxes dbu spare_pitch_x spare_pitch_y spare_radius
    set px [expr {round($spare_pitch_x * $dbu)}]
    set py [expr {round($spare_pitch_y * $dbu)}]
    set reach [expr {round($spare_radius * $dbu)}]
    set site_x [expr {[$spare_core xMin] + (($cx - [$spare_core xMin]) / $px) * $px}]
    set site_y [expr {[$spare_core yMin] + (($cy - [$spare_core yMin]) / $py) * $py}]
    set keep [lmap box $spare_macros {
        list [expr {[$box xMin] - $spare_keepout}] [expr {[$box yMin] - $spare_keepout}] \
            [expr {[$box xMax] + $spare_keepout}] [expr {[$box yMax] + $spare_keepout}]
    }]
    set places {}
    for {set dx [expr {-$reach / $px}]} {$dx <= $reach / $px} {incr dx} {
        for {set dy [expr {-$reach / $py}]} {$dy <= $reach / $py} {incr dy} {
            set x [expr {$site_x + $dx * $px}]
            set y [expr {$site_y + $dy * $py}]
            if {$x < [$spare_core xMin] + $px || $x > [$spare_core xMax] - 2 * $px
                || $y < [$spare_core yMin] || $y > [$spare_core yMax] - $py} {
                continue
            }
            if {[in_boxes $x $y $keep] || [in_channel $x $y]} {
                continue
            }
            set ring [in_boxes $x $y $spare_ring_boxes]
            if {($region eq "ring") != $ring} {
                continue
            }
            lappend places [list [expr {hypot($x - $cx, $y - $cy)}] $x $y]
        }
    }
    return [lsort -real -index 0 $places]
}

# Create the cells, kinds taken in turn so that every kind lies near the anchor
set spare_taken {}
set spare_cells {}
set spare_flops {}
set spare_gates {}
set spare_ties {}
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set ring_group [$block findGroup $ring_region_name]

# The scan enable is held whole for its own tree, so free it while the flops join it
unset_dont_touch [get_nets scan_en]
foreach cluster $spare_clusters {
    lassign $cluster name cx cy region clock counts
    set order {}
    set left $counts
    while {[dict size $left]} {
        foreach kind [dict keys $left] {
            lappend order $kind
            if {[dict get $left $kind] <= 1} {
                dict unset left $kind
            } else {
                dict incr left $kind -1
            }
        }
    }
    set places [spare_places $cx $cy $region]
    set index 0
    set numbers {}
    set tie_net NULL
    set tie_loads 0
    foreach kind $order {
        while {$index < [llength $places] && [dict exists $spare_taken [lrange [lindex $places $index] 1 2]]} {
            incr index
        }
        if {$index >= [llength $places]} {
            error "spares: cluster $name has no free place left within $spare_radius um"
        }
        lassign [lindex $places $index] distance x y
        dict set spare_taken [list $x $y] 1
        dict incr numbers $kind
        set master [$db findMaster ${kind}_ASAP7_75t_L]
        if {$master eq "NULL"} {
            error "spares: the kit has no cell ${kind}_ASAP7_75t_L"
        }
        set inst [odb::dbInst_create $block $master spare_${name}_${kind}_[dict get $numbers $kind]]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$region eq "ring"} {
            $ring_group addInst $inst
        }
        # a tie cell for every so many inputs, at the first cell that needs a new one
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE} ? $iterm : [continue]}
        }]
        if {$tie_net eq "NULL" || $tie_loads + [llength $inputs] > $spare_tie_fanout} {
            set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${name}_tie_[incr tie_count($name)]]
            $tie setLocation [expr {$x + round($spare_pitch_x * $dbu / 2)}] $y
            $tie setPlacementStatus PLACED
            if {$region eq "ring"} {
                $ring_group addInst $tie
            }
            set tie_net [odb::dbNet_create $block [$tie getName]_low]
            [$tie findITerm L] connect $tie_net
            lappend spare_ties $tie
            set tie_loads 0
        }
        foreach iterm $inputs {
            $iterm connect $tie_net
            incr tie_loads
        }
        if {[$master isSequential]} {
            [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
            [$inst findITerm SE] connect $scan_enable
            lappend spare_flops $inst
        } else {
            lappend spare_gates $inst
        }
        lappend spare_cells $inst
    }
}
global_connect
set_dont_touch [get_nets scan_en]

# Gates and tie nets keep their form through repair; the flops stay free for the tree
foreach inst [concat $spare_gates $spare_ties] {
    set_dont_touch [get_cells [$inst getName]]
}
foreach tie $spare_ties {
    set_dont_touch [get_nets [[[$tie findITerm L] getNet] getName]]
}
set spare_area 0
foreach inst [concat $spare_cells $spare_ties] {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Spares: %d cells in %d clusters (%d gates, %d flops) and %d tie cells, %.1f um2" \
    [llength $spare_cells] [llength $spare_clusters] [llength $spare_gates] [llength $spare_flops] [llength $spare_ties] $spare_area]
foreach cluster $spare_clusters {
    lassign $cluster name cx cy
    puts [format "Spares: cluster %-16s anchor %.1f %.1f um" $name [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
}
