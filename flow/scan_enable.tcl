# odc scan enable tree

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
unset_dont_touch [get_nets scan_en]

# Collect the scan enable pins, through any buffers and inverter pairs that placement put
# on the net
set sinks {}
set placed_buffers {}
set pending [list $scan_enable 0]
while {[llength $pending]} {
    lassign [lrange $pending end-1 end] net inverted
    set pending [lrange $pending 0 end-2]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            lappend placed_buffers $inst
            lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]
        } elseif {$inverted} {
            error "scan: [$inst getName] ($master) takes scan_en inverted"
        } else {
            set box [$inst getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}

# Take those cells out, leaving the pins unconnected until the leaves take them
foreach inst $placed_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Find the macro row, whose two sides carry the trunks
set row_low {}
set row_high {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend row_low [$box yMin]
        lappend row_high [$box yMax]
    }
}
set row_low [tcl::mathfunc::min {*}$row_low]
set row_high [tcl::mathfunc::max {*}$row_high]
set middle [expr {($row_low + $row_high) / 2}]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set trunk_y [dict create north [expr {$row_high + $halo + $dbu}] south [expr {$row_low - $halo - $dbu}]]
set trunk_x0 [expr {[$core xMin] + round($ring_width * $dbu)}]
set segment [expr {round($scan_enable_segment * $dbu)}]
set segments [expr {int(ceil(double([$core xMax] - $trunk_x0) / $segment))}]

# Buffer with its output net at a location, in the group of any region that holds it
proc scan_enable_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $::block "${name}_net"]
    [$inst findITerm Y] connect $net
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $inst
                return $net
            }
        }
    }
    return $net
}

# Root at the west edge, beside the port
set root [scan_enable_buffer scan_en_root $scan_enable_root $trunk_x0 [dict get $trunk_y south] $scan_enable]

# Trunks along the north and south bands, each segment's buffer driving the next
set trunks {}
dict for {side y} $trunk_y {
    set input $root
    for {set index 0} {$index < $segments} {incr index} {
        set x [expr {$trunk_x0 + ($index + 0.5) * $segment}]
        set input [scan_enable_buffer scan_en_${side}_$index $scan_enable_trunk $x $y $input]
        dict set trunks $side $index $input
    }
}

# Leaves over square bins, each bin's pins split into runs of at most the fanout
set bin [expr {round($scan_enable_bin * $dbu)}]
set bins {}
foreach sink $sinks {
    lassign $sink iterm x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $sink
}
set leaves 0
dict for {key members} $bins {
    set members [lsort -integer -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first $scan_enable_fanout} {
        set run [lrange $members $first [expr {$first + $scan_enable_fanout - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap member $run { lindex $member 1 }]] / double([llength $run])}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $run { lindex $member 2 }]] / double([llength $run])}]
        set side [expr {$y >= $middle ? "north" : "south"}]
        set index [expr {min($segments - 1, max(0, int(($x - $trunk_x0) / $segment)))}]
        set net [scan_enable_buffer scan_en_leaf_$leaves $scan_enable_leaf $x $y [dict get $trunks $side $index]]
        foreach member $run {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $net
        }
        incr leaves
    }
}

# Keep the tree from the repairs, which see scan_en held at 0 and would take it apart
set tree_cells [get_cells scan_en_*]
set_dont_touch $tree_cells
set_dont_touch [get_nets -of_objects $tree_cells]
puts "Scan: scan_en tree of [llength $tree_cells] buffers in place of [llength $placed_buffers], 2 trunks of $segments, $leaves leaves for [llength $sinks] pins"
