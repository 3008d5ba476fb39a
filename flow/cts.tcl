# odc clock tree

source flow/load.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
set_thread_count $route_threads
set reports $::env(STAGE_REPORTS)
set hand_built {}

# Add the fast corner
foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}
set sram_libs [lsearch -all -inline -glob $::env(KIT_LIBS) *$sram_master*]
define_scene slow -liberty $::env(KIT_LIBS)
define_scene fast -liberty [concat $::env(FAST_LIBS) $sram_libs]
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/clock_tree.tcl

proc um {value} {
    expr {double($value) / $::dbu}
}

# Find the clock nets, the SRAMs and the gaps along the macro row
set clock_net [[$block findBTerm $main_clock] getNet]
set ring_net [[$block findBTerm $ring_clock] getNet]
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
set spans [lsort -integer -index 0 [lmap inst $srams { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] }]]
set row_bottom [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] yMin }]]
set row_top [tcl::mathfunc::max {*}[lmap inst $srams { [$inst getBBox] yMax }]]
set gaps {}
set x [$core xMin]
foreach span $spans {
    if {[lindex $span 0] > $x} {
        lappend gaps [list $x [lindex $span 0]]
    }
    set x [expr {max($x, [lindex $span 1])}]
}
if {[$core xMax] > $x} {
    lappend gaps [list $x [$core xMax]]
}
set centre_gap [lindex [lsort -integer -decreasing -index 2 [lmap gap $gaps { list {*}$gap [expr {[lindex $gap 1] - [lindex $gap 0]}] }]] 0]
set centre_x [expr {([lindex $centre_gap 0] + [lindex $centre_gap 1]) / 2}]
set middle_y [expr {($row_bottom + $row_top) / 2}]

# Take the SRAM clock pins off the clock net until the tree is built
set sram_pins {}
foreach inst $srams {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend sram_pins $iterm
            $iterm disconnect
        }
    }
}
puts "Clock: [llength $sram_pins] SRAM clock pins set aside"

# Take every other load off the clock net
set sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[clock_role $inst] ni {register gate}} {
        error "clock: [$inst getName] on the clock net is neither a register nor a clock gate"
    }
    lappend sinks $iterm
    $iterm disconnect
}

# Buffer the clock port at the west edge
set port_box [[$block findBTerm $main_clock] getBBox]
set port_net [add_clock_buffer $clock_port_buffer clk_port_buffer [expr {max([$port_box xMax], [$core xMin]) + 2 * $dbu}] [$port_box yMin] $clock_net]

# Run the trunk east to the centre in even steps no longer than the pitch, each buffer
# at the point of a gap in the macro row nearest to its step
set start [$port_box xMax]
set steps [expr {int(ceil(double($centre_x - $start) / ($trunk_pitch * $dbu)))}]
set net $port_net
for {set index 1} {$index < $steps} {incr index} {
    set wanted [expr {$start + ($centre_x - $start) * $index / $steps}]
    set position ""
    foreach gap $gaps {
        lassign $gap gap_start gap_end
        set candidate [expr {min(max($wanted, $gap_start + $dbu), $gap_end - $dbu)}]
        if {$position eq "" || abs($candidate - $wanted) < abs($position - $wanted)} {
            set position $candidate
        }
    }
    set net [add_clock_buffer $trunk_buffer clk_trunk_$index $position $middle_y $net]
    puts [format "Clock: trunk buffer %d at x = %.1f um" $index [um $position]]
}

# End the trunk with a buffer at the centre gap's west edge, so that the root's input wire
# runs over no macro. Over the macro west of the gap, global routing took that wire round
# through the south band (119.5 um for 64 um) and the root's input slew reached 67.1 ps
# at the slow corner, against the tree's limit of 60 ps.
set edge_x [expr {[lindex $centre_gap 0] + $trunk_edge_offset * $dbu}]
if {[info exists position] && $position < [lindex $centre_gap 0] && $centre_x - $edge_x > $trunk_edge_offset * $dbu} {
    set net [add_clock_buffer $trunk_buffer clk_trunk_$index $edge_x $middle_y $net]
    puts [format "Clock: trunk buffer %d at x = %.1f um, the centre gap's west edge" $index [um $edge_x]]
}
set root_net [add_clock_buffer $trunk_buffer clk_root $centre_x $middle_y $net]
puts [format "Clock: root at x = %.1f um, y = %.1f um" [um $centre_x] [um $middle_y]]

# Tap columns: each channel between macros, and the centre under the pin fields
set west_columns {}
set east_columns {}
foreach gap $gaps {
    lassign $gap start end
    if {$start == [$core xMin] || $end == [$core xMax] || $gap eq [lrange $centre_gap 0 1]} {
        continue
    }
    if {$end <= [lindex $centre_gap 0]} {
        lappend west_columns [expr {($start + $end) / 2}]
    } else {
        lappend east_columns [expr {($start + $end) / 2}]
    }
}

# Branch from the root to a band driver in each band, a group driver for the west
# channels, the centre and the east channels, and a tap in each column
set taps {}
foreach band {north south} {
    if {$band eq "north"} {
        set y [expr {($row_top + [$core yMax]) / 2}]
    } else {
        set y [expr {([$core yMin] + $row_bottom) / 2}]
    }
    set band_net [add_clock_buffer $band_buffer clk_band_$band $centre_x $y $root_net]
    foreach group {west centre east} columns [list $west_columns [list $centre_x] $east_columns] {
        if {![llength $columns]} {
            continue
        }
        # repeat the band's wire toward a group driver further than a pitch away
        set group_x [lindex $columns [expr {[llength $columns] / 2}]]
        set net $band_net
        set steps [expr {int(ceil(abs($group_x - $centre_x) / ($band_pitch * $dbu)))}]
        for {set step 1} {$step < $steps} {incr step} {
            set x [expr {$centre_x + ($group_x - $centre_x) * $step / $steps}]
            set net [add_clock_buffer $trunk_buffer clk_band_${band}_${group}_$step $x $y $net]
        }
        set group_net [add_clock_buffer $group_buffer clk_group_${band}_$group $group_x $y $net]
        foreach column $columns {
            set name clk_tap_${band}_[llength $taps]
            lappend taps [list [add_clock_buffer $tap_buffer $name $column $y $group_net] $column $y]
        }
    }
}
puts "Clock: [llength $taps] taps in [expr {[llength $west_columns] + [llength $east_columns] + 1}] columns"

# Move each clock gate to the middle of the registers behind it, so that its tree starts
# among them rather than beside the logic of its enable
set moved 0
foreach inst [$block getInsts] {
    if {[clock_role $inst] ne "gate"} {
        continue
    }
    set points [lmap iterm [clock_sinks [output_of $inst]] { lrange [$iterm getAvgXY] 1 2 }]
    if {![llength $points]} {
        continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    incr moved
}
detailed_placement
puts "Clock: $moved clock gates moved among their registers"

# Hang each register and clock gate on its nearest tap, then move the sinks of a tap
# that would drive only a few onto the nearest larger one, since so small a tree ends
# far earlier than the others and would need a long delay chain
proc nearest_tap {iterm taps} {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach tap $taps {
        lassign $tap net tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    return $nearest
}
foreach iterm $sinks {
    $iterm connect [nearest_tap $iterm $taps]
}

# Keep the tap nearest to each SRAM clock pin, since the outer SRAMs have no register
# tree near them
set sram_taps {}
foreach iterm $sram_pins {
    dict lappend sram_taps [[nearest_tap $iterm $taps] getName] $iterm
}
while 1 {
    set candidates {}
    foreach tap $taps {
        if {![dict exists $sram_taps [[lindex $tap 0] getName]]} {
            lappend candidates [list $tap [llength [[lindex $tap 0] getITerms]]]
        }
    }
    lassign [lindex [lsort -integer -index 1 $candidates] 0] tap count
    if {[llength $candidates] <= 1 || $count - 1 >= $least_tap_sinks} {
        break
    }
    set taps [lsearch -all -inline -exact -not $taps $tap]
    set net [lindex $tap 0]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect [nearest_tap $iterm $taps]
        }
    }

    # remove the tap, and its group driver once that drives no tap
    set name [$net getName]
    set driver [$block findInst $name]
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set hand_built [lsearch -all -inline -exact -not $hand_built $name]
    if {[llength [$input getITerms]] == 1} {
        set group [[lindex [$input getITerms] 0] getInst]
        set hand_built [lsearch -all -inline -exact -not $hand_built [$group getName]]
        odb::dbInst_destroy $group
        odb::dbNet_destroy $input
    }
    puts "Clock: $name removed, [expr {$count - 1}] sinks moved to other taps"
}

set tap_nets {}
foreach tap $taps {
    set net [lindex $tap 0]
    lappend tap_nets $net
    puts "Clock: [$net getName] drives [expr {[llength [$net getITerms]] - 1}] sinks"
}

# Buffer the ring clock port, and carry it to a root among the ring registers
set port_box [[$block findBTerm $ring_clock] getBBox]
set loads [loads_of $ring_net]
set x 0
set y 0
foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    set x [expr {$x + $load_x / double([llength $loads])}]
    set y [expr {$y + $load_y / double([llength $loads])}]
}
set net [add_clock_buffer $clock_port_buffer ${ring_clock}_port_buffer \
    [expr {max([$port_box xMax], [$core xMin]) + 2 * $dbu}] [$port_box yMin] $ring_net]
set ring_root [add_clock_buffer $clock_port_buffer ${ring_clock}_root $x $y $net]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $ring_root
}
puts [format "Clock: %s root at x = %.1f um, y = %.1f um, for %d sinks" $ring_clock [um $x] [um $y] [llength $loads]]

# Find the nets behind clock gates, and how many gates lie above each
set gated_nets {}
set pending [concat [lmap net $tap_nets { list $net 0 }] [list [list $ring_root 0]]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [clock_role $inst] ne "gate"} {
            continue
        }
        set net [output_of $inst]
        lappend gated_nets [list $net [expr {$depth + 1}]]
        lappend pending [list $net [expr {$depth + 1}]]
    }
}
puts "Clock: [llength $gated_nets] nets behind clock gates"
detailed_placement
global_connect

# Build the trees behind the gates, the deepest first, then the tap trees and the ring
# clock tree. Each tree is built after those below its gates, so that it sees how late
# their registers are and balances them against its own.
create_ndr -name clock_wide -width $clock_ndr_width -spacing $clock_ndr_spacing
set_propagated_clock [all_clocks]
set_dont_use $clock_dont_use
set depths [lsort -integer -decreasing -unique [lmap item $gated_nets { lindex $item 1 }]]
foreach depth $depths {
    set nets {}
    foreach item $gated_nets {
        if {[lindex $item 1] == $depth} {
            lappend nets [[lindex $item 0] getName]
        }
    }
    clock_tree_synthesis -clk_nets $nets -buf_list $tree_buffers -root_buf $gated_root_buffer \
        -distance_between_buffers $tree_wire_limit

    # move each gate beside the root buffer of its tree before the trees above are built,
    # since a gate (ICGx1) drives no more than a short wire
    foreach name $nets {
        set loads [loads_of [$block findNet $name]]
        if {[llength $loads] != 1 || [clock_role [[lindex $loads 0] getInst]] ne "buffer"} {
            continue
        }
        set gate [driver_of [$block findNet $name]]
        lassign [[[lindex $loads 0] getInst] getLocation] x y
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
    }
    detailed_placement
}
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets { $net getName }] [$ring_root getName]] \
    -buf_list $tree_buffers -distance_between_buffers $tree_wire_limit
unset_dont_use $clock_dont_use
set_dont_use $router_dont_use

# Hang each SRAM on a leaf buffer of its own, beside its clock pin: on the net that feeds
# the nearest register leaf of its tap, or on the tap itself where the tap has no leaf
set offset [expr {round($macro_buffer_offset * $dbu)}]
dict for {tap_name iterms} $sram_taps {
    set tap_net [$block findNet $tap_name]
    set leaves {}
    foreach buffer [tree_buffers $tap_net] {
        foreach iterm [[output_of $buffer] getITerms] {
            if {[clock_role [$iterm getInst]] eq "register"} {
                lappend leaves $buffer
                break
            }
        }
    }
    foreach iterm $iterms {
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        set box [$inst getBBox]
        if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
            set buffer_x [expr {[$box xMax] + $offset}]
        } else {
            set buffer_x [expr {[$box xMin] - $offset}]
        }
        set parent $tap_net
        set nearest_distance ""
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$nearest_distance eq "" || $distance < $nearest_distance} {
                set parent [[$leaf findITerm A] getNet]
                set nearest_distance $distance
            }
        }
        set name clk_sram_[llength [lsearch -all -glob $hand_built clk_sram_*]]
        $iterm connect [add_clock_buffer $macro_clock_buffer $name $buffer_x $y $parent]
        puts "Clock: [$inst getName] on $name, fed from [$parent getName]"
    }
}
detailed_placement
global_connect

# Widen the nets above the leaves, and repair the clock slews on global routes
puts "Clock: [widen_clock_nets [list $clock_net $ring_net]] nets above the leaves widened"
global_route -allow_congestion
repair_clock_slews [list $clock_net $ring_net]
detailed_placement
global_connect

# Balance the taps: delay buffers ahead of each tap that ends early, as many as fit in its
# lag, so that no tap overtakes the latest one. The delay of one buffer is measured after
# the first round.
proc delay_ahead {inst} {
    set input [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    set name clk_delay_[llength [lsearch -all -glob $::hand_built clk_delay_*]]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect [add_clock_buffer $::delay_buffer $name $x $y $input]
    return $name
}
proc tap_means {tap_nets} {
    estimate_parasitics -placement
    set means {}
    foreach net $tap_nets {
        dict set means [$net getName] [mean_arrival $net]
    }
    return $means
}
set delay_step ""
for {set round 1} {$round <= $balance_rounds} {incr round} {
    set means [tap_means $tap_nets]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set added 0
    foreach net $tap_nets {
        set late [expr {$target - [dict get $means [$net getName]]}]
        set count [expr {int(($late - $balance_tolerance / 2) / ($delay_step eq "" ? $delay_guess : $delay_step))}]
        set tap [$block findInst [$net getName]]
        for {set i 0} {$i < $count} {incr i} {
            delay_ahead $tap
        }
        incr added $count
    }
    puts [format "Clock: balance round %d, taps end %.1f to %.1f ps, %d delay buffers added" \
        $round [tcl::mathfunc::min {*}[dict values $means]] $target $added]
    if {!$added} {
        break
    }

    # measure the delay of one buffer
    estimate_parasitics -placement
    set delays {}
    foreach name [lsearch -all -inline -glob $hand_built clk_delay_*] {
        lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    }
    set delay_step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# Trim what is left with one more buffer ahead of the tap, of the size that comes nearest,
# then with the tap's own size. Taps share their drivers, so each is trimmed in turn.
proc try_sizes {inst masters net target tolerance aim} {
    set best [list [[$inst getMaster] getName] [expr {$target - [dict get [tap_means [list $net]] [$net getName]]}]]
    foreach master $masters {
        $inst swapMaster [[ord::get_db] findMaster $master]
        set late [expr {$target - [dict get [tap_means [list $net]] [$net getName]]}]
        set slew [get_property [get_pins [$inst getName]/Y] slew_max]
        if {$late >= -$tolerance / 2 && abs($late) < abs([lindex $best 1]) && $slew <= $aim} {
            set best [list $master $late]
        }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    return [lindex $best 1]
}
set means [tap_means $tap_nets]
set target [tcl::mathfunc::max {*}[dict values $means]]
foreach net $tap_nets {
    set late [expr {$target - [dict get $means [$net getName]]}]
    if {$late <= $balance_tolerance} {
        continue
    }
    set tap [$block findInst [$net getName]]
    set input [[$tap findITerm A] getNet]
    set name [delay_ahead $tap]
    set trimmed [try_sizes [$block findInst $name] $trim_buffer_sizes $net $target $balance_tolerance $tree_slew_aim]
    if {abs($trimmed) >= abs($late)} {
        [$tap findITerm A] disconnect
        odb::dbInst_destroy [$block findInst $name]
        odb::dbNet_destroy [$block findNet $name]
        [$tap findITerm A] connect $input
        set hand_built [lsearch -all -inline -exact -not $hand_built $name]
        set trimmed $late
    }
    if {abs($trimmed) > $balance_tolerance / 2} {
        try_sizes $tap $tap_buffer_sizes $net $target $balance_tolerance $tree_slew_aim
    }
}
set means [tap_means $tap_nets]
foreach net $tap_nets {
    puts [format "Clock: %s, %s, ends at %.1f ps" [$net getName] [[[$block findInst [$net getName]] getMaster] getName] [dict get $means [$net getName]]]
}

# Delay each SRAM leaf to the taps' end as well. An SRAM whose tap has no register leaf
# hangs on the tap itself, a gate and a gated tree ahead of the registers.
set sram_nets [lmap name [lsearch -all -inline -glob $hand_built clk_sram_*] { $block findNet $name }]
set means [tap_means $sram_nets]
set step [expr {$delay_step eq "" ? $delay_guess : $delay_step}]
foreach net $sram_nets {
    set count [expr {int(($target - [dict get $means [$net getName]] - $balance_tolerance / 2) / $step)}]
    for {set i 0} {$i < $count} {incr i} {
        delay_ahead [$block findInst [$net getName]]
    }
}
set means [tap_means $sram_nets]
puts [format "Clock: SRAM leaves end %.1f to %.1f ps" [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
puts [format "Clock: %d delay buffers" [llength [lsearch -all -glob $hand_built clk_delay_*]]]
detailed_placement
global_connect

# Widen the delay buffers' nets too
widen_clock_nets [list $clock_net $ring_net]

# Keep the clock network as it is through the repairs, in its own threshold voltage
set clock_cells {}
set pending [list $clock_net $ring_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [clock_role $inst] in {buffer gate}} {
            lappend clock_cells [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
set_dont_touch [get_cells $clock_cells]
puts "Clock: [llength $clock_cells] buffers and gates in the clock network"

# Report the tree before repair
estimate_parasitics -placement
report_cts -out_file $reports/cts.rpt
report_clock_skew -digits 1 > $reports/clock_skew.rpt

# Time the ports against the tree and repair setup. Hold is repaired once, on the
# extracted wires of the final tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
hold_r_reserve
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
check_placement

# Check what the stage leaves
global_connect
check_supplies $block
check_constraints

# Report timing and utilization
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/cts_wns.rpt
report_worst_slack -min -digits 1 > $reports/cts_hold.rpt
report_tns -max -digits 1 > $reports/cts_tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew capacitance fanout} > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -fields {slew capacitance fanout} > $reports/cts_hold_paths.rpt
report_design_area > $reports/cts_area.rpt

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
