# odc ECO revision on the routed database

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/scan.tcl
source flow/settings/eco.tcl
set_thread_count $route_threads
set reports $::env(STAGE_REPORTS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set db [ord::get_db]

# Net span in um above which a copied gate gets a drive of 4, and of 2 above half of it
set eco_long_net 60.0

# Add the fast corner
foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}
set sram_libs [lsearch -all -inline -glob $::env(KIT_LIBS) *$sram_master*]
define_scene slow -liberty $::env(KIT_LIBS)
define_scene fast -liberty [concat $::env(FAST_LIBS) $sram_libs]

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Hold the R stage's reserve: paths from the macro outputs into the ways' flag registers
# are timed eco_r_reserve tighter than the clock, in this session only
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "direction == output"]
set r_stage_ends [get_pins -hierarchical {g_way*u_way.forward_q*/D g_way*u_way.holds_q*/D g_way*u_way.bounds_ok_q*/D}]
if {![llength $sram_outputs] || [llength $r_stage_ends] < 12} {
    error "eco: the R stage's macro outputs or flag registers are missing"
}
set_max_delay [expr {[get_property [get_clocks clk] period] - $eco_r_reserve}] -through $sram_outputs -to $r_stage_ends
proc report_r_stage {name} {
    set path [find_timing_paths -path_delay max -through $::sram_outputs -to $::r_stage_ends -group_path_count 1]
    puts [format "Eco: %s, R stage setup slack %.1f ps against the clock, into %s" $name \
        [expr {[get_property $path slack] + $::eco_r_reserve}] [get_full_name [get_property $path endpoint]]]
}

# Time on extracted wires and count what fails. Setup counts the R stage against its reserve.
proc measure {name} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::reports/$name.spef
    read_spef $::reports/$name.spef
    file delete $::reports/$name.spef
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set failures [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [regexp -all -line {VIOLATED} $text]]
    puts [format "Eco: %s, setup %.1f ps, hold %.1f ps, %d load limit violations" $name {*}$failures]
    report_r_stage $name
    return $failures
}

# Note each net's pins and each cell's place and size
proc layout_state {block} {
    set state {}
    foreach net [$block getNets] {
        dict set state net:[$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName / }]]
    }
    foreach inst [$block getInsts] {
        dict set state inst:[$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $state
}

# Names in the patch are as the netlist writes them, without the escapes of the database
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name in the database"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the database"
    }
    return $inst
}

proc patch_net {reference} {
    lassign $reference kind name
    if {$kind ne "db"} {
        return [dict get $::new_nets $name]
    }
    set net [find_net $name]

    # Join a new load on an input port's net to the port buffer's output instead, so that
    # every input port still meets one buffer alone
    set ports [$net getBTerms]
    set loads [$net getITerms]
    if {[llength $ports] == 1 && [[lindex $ports 0] getIoType] eq "INPUT" && [llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

measure eco_revision_before
report_worst_slack -max -digits 1 > $reports/eco_revision_before_wns.rpt
report_worst_slack -min -digits 1 > $reports/eco_revision_before_hold.rpt

# Find each scan flop's chain, walking back from the scan outputs before any edit
set chain_of {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set seen {}
    while {$net ne "NULL" && ![dict exists $seen $net]} {
        dict set seen $net 1
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq "QN"} {
            dict set chain_of [$inst getName] $chain
            set net [[$inst findITerm SI] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
}
puts "Eco: [dict size $chain_of] scan flops traced in $scan_chains chains"

remove_fillers
set old [layout_state $block]
global_route -start_incremental

# Free the nets that the flow keeps untouched against repairs, such as the scan enable
# tree's, while the patch joins them, and keep them so again before the repairs
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend kept_nets [$net getName]
        $net setDoNotTouch 0
    }
}

# Create the patch's nets
source $::env(ECO_PATCH)
set new_nets {}
foreach cell $eco_cells {
    foreach connection [lindex $cell 3] {
        lassign $connection pin kind name
        if {$kind eq "new" && ![dict exists $new_nets $name]} {
            dict set new_nets $name [odb::dbNet_create $block $name]
        }
    }
}
foreach entry [concat $eco_endpoints $eco_flops] {
    foreach reference [lrange $entry 3 4] {
        lassign $reference kind name
        if {$kind eq "new" && ![dict exists $new_nets $name]} {
            dict set new_nets $name [odb::dbNet_create $block $name]
        }
    }
}

# Create the copied cells, connected to the existing and the new nets
set added {}
foreach cell $eco_cells {
    lassign $cell name master_name source connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach connection $connections {
        lassign $connection pin kind net_name
        [$inst findITerm $pin] connect [patch_net [list $kind $net_name]]
    }
    lappend added $inst
}

# Reconnect each changed register's input to its new cone, keeping the old driver to sweep
set sweep {}
set cone_ends {}
foreach endpoint $eco_endpoints {
    lassign $endpoint kind name inst_name pin reference
    lappend cone_ends [[find_inst $inst_name] getName]/$pin
    set iterm [[find_inst $inst_name] findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $reference]
    lappend sweep $old_net
    puts "Eco: $kind $name now takes [lindex $reference 1] at $pin"
}

# Place each new cell at the middle of the cells it connects to, in passes outward.
# Nets of many pins, such as the ring's epoch fanned out to the four ways, are left
# out where the cell has others, since their middle lies far from any of their loads.
proc place_near {inst} {
    foreach limit {12 1000000} {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $limit} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setPlacementStatus PLACED
            return 1
        }
    }
    return 0
}

# New registers: scan flops on the clock leaf of a neighbour in their unit, stitched in
# just ahead of it in its chain, so that the chain keeps its last flop
set chain_growth {}
foreach flop $eco_flops {
    lassign $flop name source master_name d_reference qn_reference candidates
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $source]
    [$inst findITerm D] connect [patch_net $d_reference]
    if {[lindex $qn_reference 0] ne "none"} {
        [$inst findITerm QN] connect [patch_net $qn_reference]
    } else {
        [$inst findITerm QN] connect [odb::dbNet_create $block ${name}_eco_scan]
    }
    place_near $inst
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        set other [find_inst $candidate]
        if {![dict exists $chain_of [$other getName]]} {
            continue
        }
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no chained register beside which $name can sit"
    }
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [[$best findITerm $pin] getNet]
    }
    set scan_in [$best findITerm SI]
    [$inst findITerm SI] connect [$scan_in getNet]
    $scan_in disconnect
    $scan_in connect [[$inst findITerm QN] getNet]
    $inst setLocation {*}[$best getLocation]
    $inst setPlacementStatus PLACED
    lappend cone_ends [$inst getName]/D [$inst getName]/SI [$best getName]/SI
    set chain [dict get $chain_of [$best getName]]
    dict incr chain_growth $chain
    lappend added $inst
    puts "Eco: new register $name beside [$best getName] on clock net [[[$best findITerm CLK] getNet] getName], in chain $chain"
}
set unplaced $added
while {[llength $unplaced]} {
    set left {}
    foreach inst $unplaced {
        if {[$inst getPlacementStatus] eq "NONE" && ![place_near $inst]} {
            lappend left $inst
        }
    }
    if {[llength $left] == [llength $unplaced]} {
        error "eco: [llength $left] new cells connect to nothing placed"
    }
    set unplaced $left
}

# Move each copied gate to the middle of the optimal region of its nets: the median of
# the edges of their boxes, leaving the gate out, with the nets of its output and of its
# input of worst slack counted twice, in passes. A chain of gates then lines up along the
# nets it shares with the layout and keeps its critical nets short. At the mean of their
# pins alone, the epoch compare of way 3 zigzagged over 80 um between the way's epoch
# registers, and its R stage kept 5.7 ps of setup slack.
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}
proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    expr {([lindex $values [expr {($count - 1) / 2}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}
set straightened {}
foreach inst $added {
    if {![[$inst getMaster] isSequential]} {
        lappend straightened $inst
    }
}
for {set pass 0} {$pass < $eco_straighten_passes} {incr pass} {
    set shift 0
    foreach inst $straightened {
        set worst ""
        set worst_slack 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
                if {$worst eq "" || $slack < $worst_slack} {
                    set worst [$iterm getNet]
                    set worst_slack $slack
                }
            }
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set net_xs {}
            set net_ys {}
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lassign [pin_xy $other] x y
                    lappend net_xs $x
                    lappend net_ys $y
                }
            }
            foreach port [$net getBTerms] {
                lassign [$port getFirstPinLocation] found x y
                if {$found} {
                    lappend net_xs $x
                    lappend net_ys $y
                }
            }
            if {![llength $net_xs]} {
                continue
            }
            set weight [expr {$net eq $worst || [$iterm isOutputSignal] ? 2 : 1}]
            for {set copy 0} {$copy < $weight} {incr copy} {
                lappend xs [tcl::mathfunc::min {*}$net_xs] [tcl::mathfunc::max {*}$net_xs]
                lappend ys [tcl::mathfunc::min {*}$net_ys] [tcl::mathfunc::max {*}$net_ys]
            }
        }
        if {![llength $xs]} {
            continue
        }
        set x [expr {round([median $xs])}]
        set y [expr {round([median $ys])}]
        lassign [$inst getLocation] old_x old_y
        set shift [expr {$shift + abs($x - $old_x) + abs($y - $old_y)}]
        $inst setLocation $x $y
    }
    puts [format "Eco: placement pass %d moves the copied gates %.0f um in all" $pass [expr {$shift / double($dbu)}]]
}

# Give each copied gate that drives a long net a stronger size of its function, from
# the sizes the layout already uses. Synthesis sized them for short wires, and the
# repairs would rather buffer those nets, at one added cell each.
set sizes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(.*?)x(p?)([0-9]+)(p[0-9]+)?f?_ASAP7_75t_(L|SL|R)$} [$master getName] -> function fraction whole part vt]} {
        set drive [expr {$fraction ne "" ? 0.5 : $whole + ($part ne "" ? 0.5 : 0)}]
        dict set sizes $function/$vt [$master getName] $drive
    }
}
set resized_new 0
foreach inst $added {
    set name [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isSequential]
        || ![regexp {^(.*?)x(p?)([0-9]+)(p[0-9]+)?f?_ASAP7_75t_(L|SL|R)$} $name -> function fraction whole part vt]} {
        continue
    }
    set drive [expr {$fraction ne "" ? 0.5 : $whole + ($part ne "" ? 0.5 : 0)}]
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set wanted [expr {$span > $eco_long_net ? 4 : ($span > $eco_long_net / 2.0 ? 2 : 0)}]
    if {$wanted <= $drive} {
        continue
    }
    set best ""
    set best_drive $drive
    dict for {candidate candidate_drive} [dict get $sizes $function/$vt] {
        if {$candidate_drive > $best_drive && $candidate_drive <= $wanted} {
            set best $candidate
            set best_drive $candidate_drive
        }
    }
    if {$best ne ""} {
        $inst swapMaster [$db findMaster $best]
        incr resized_new
    }
}
puts "Eco: $resized_new copied gates given a stronger size for their long nets"

# New cells of the ring node join the ring region, where placement fenced every ring
# cell, and copied gates follow where most of the cells they connect to lie there
set ring_group [$block findGroup $ring_region_name]
set ring_box [lindex [[$block findRegion $ring_region_name] getBoundaries] 0]
proc in_ring {inst} {
    set group [$inst getGroup]
    expr {$group ne "NULL" && [$group getName] eq $::ring_region_name}
}
foreach inst $added {
    foreach pattern $ring_region_cells {
        if {[string match $pattern [$inst getName]]} {
            $ring_group addInst $inst
            break
        }
    }
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $added {
        if {[in_ring $inst]} {
            continue
        }
        set inside 0
        set total 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    incr total
                    incr inside [in_ring [$other getInst]]
                }
            }
        }
        if {2 * $inside > $total} {
            $ring_group addInst $inst
        }
    }
}
set ring_added 0
foreach inst $added {
    if {[in_ring $inst]} {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {max([$ring_box xMin], min($x, [$ring_box xMax] - $width))}] $y
        incr ring_added
    }
}
puts "Eco: $ring_added new cells in the $ring_region_name region"

# Remove the logic left without loads, gate by gate
set removed 0
while {[llength $sweep]} {
    set net [lindex $sweep 0]
    set sweep [lrange $sweep 1 end]
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} {
        continue
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} {
        continue
    }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    foreach driver $drivers {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal]} {
                lappend sweep $input
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "Eco: [llength $added] cells added, $removed cells removed as dead"

foreach name $kept_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}

# Take the wires off the given nets, and route them again
proc reroute {names} {
    foreach name $names {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
        -output_drc $::reports/eco_revision_drc.rpt -verbose 1
}

# Repair in rounds on the extracted wires, each ending with the touched nets routed again.
# The first round routes the patch as placed, since repairs on the estimates of its new
# nets added five times the buffers that the extracted wires then needed. Every other
# endpoint met these margins on the base layout, so only the new cones take repairs.
# Resized cells keep their footprint, so that no old cell moves. Hold repair runs just under zero margin, because at any margin it also pads
# several hundred endpoints across the block that meet hold narrowly; the new cones' own
# endpoints then get delay cells up to the margin, one load pin at a time.
set base_state $old
set all_rerouted {}
set round 0
while 1 {
    incr round
    if {$round > 1} {
        remove_fillers
        set old [layout_state $block]
        global_route -start_incremental
        repair_design -match_cell_footprint
        repair_timing -setup -setup_margin $eco_setup_margin -match_cell_footprint -skip_gate_cloning -skip_cell_moves
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin -0.1 -max_buffer_percent $hold_buffer_percent -match_cell_footprint
        for {set pass 1} {$pass <= 4} {incr pass} {
            set short {}
            foreach pin $cone_ends {
                if {[get_property [get_pins $pin] slack_min] < $eco_hold_margin} {
                    lappend short $pin
                }
            }
            if {![llength $short]} {
                break
            }
            foreach pin $short {
                insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold_net
            }
            puts "Eco: delay cells ahead of [llength $short] cone endpoints, pass $pass"
        }
        set_dont_use $router_dont_use
    }

    # move only new cells and cells that grew
    set settled {}
    foreach inst [$block getInsts] {
        set key inst:[$inst getName]
        if {[dict exists $old $key] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $old $key] 0] eq [$inst getLocation]
            && [[$db findMaster [lindex [dict get $old $key] 1]] getWidth] == [[$inst getMaster] getWidth]} {
            $inst setPlacementStatus LOCKED
            lappend settled $inst
        }
    }
    detailed_placement
    foreach inst $settled {
        $inst setPlacementStatus PLACED
    }
    check_placement
    global_route -end_incremental

    # route again every net whose pins changed or moved
    set touched {}
    dict for {key value} [layout_state $block] {
        if {[dict exists $old $key] && [dict get $old $key] eq $value} {
            continue
        }
        if {[string match net:* $key]} {
            dict set touched [string range $key 4 end] 1
            continue
        }
        foreach iterm [[$block findInst [string range $key 5 end]] getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
    set rerouted [lsort [lmap name [dict keys $touched] { expr {$name in {VDD VSS} ? [continue] : $name} }]]
    foreach name $rerouted {
        dict set all_rerouted $name 1
    }
    puts "Eco: round $round routes [llength $rerouted] nets again"
    reroute $rerouted

    # repair antennas that the new wires break, and route again
    for {set pass 1} {$pass <= 3} {incr pass} {
        set antennas [check_antennas]
        puts "Eco: $antennas antenna violations after routing pass $pass"
        if {!$antennas} {
            break
        }
        repair_antennas
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $reports/eco_revision_drc.rpt -verbose 1
    }

    # fill, connect the supplies and check
    filler_placement $fill_cells
    global_connect
    check_placement
    check_supplies $block
    drt::check_drc -output_file $reports/eco_revision_final_drc.rpt
    set channel [open $reports/eco_revision_final_drc.rpt]
    set router_violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
    puts "Eco: round $round leaves $router_violations router violations"

    # write the layout before extraction, which drops the router's patches
    write_db $::env(STAGE_OUT)
    write_def [file rootname $::env(STAGE_OUT)].def
    write_verilog [file rootname $::env(STAGE_OUT)].v
    set failures [measure eco_revision_round_$round]
    set cone_hold [tcl::mathfunc::min {*}[lmap pin $cone_ends { get_property [get_pins $pin] slack_min }]]
    foreach pin $cone_ends {
        puts [format "Eco: round %d, cone endpoint %s, setup %.1f ps, hold %.1f ps" $round $pin \
            [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
    }
    if {!([lindex $failures 0] < 0 || [lindex $failures 1] < $eco_least_hold || [lindex $failures 2] || $router_violations
          || $cone_hold < $eco_hold_margin)} {
        break
    }
    if {$round >= $eco_rounds} {
        puts "Eco: violations are left after $eco_rounds rounds"
        break
    }
}

# Count what the patch and the repairs added, moved and removed, leaving out the fill
set state [layout_state $block]
set counts [dict create added 0 moved 0 resized 0 removed 0]
dict for {key value} $base_state {
    if {[string match inst:* $key]} {
        if {![dict exists $state $key]} {
            dict incr counts removed
            continue
        }
        if {[lindex [dict get $state $key] 1] ne [lindex $value 1]} {
            dict incr counts resized
        }
        if {[lindex [dict get $state $key] 0] ne [lindex $value 0]} {
            dict incr counts moved
            puts "Eco: moved [string range $key 5 end]"
        }
    }
}
dict for {key value} $state {
    if {[string match inst:* $key] && ![dict exists $base_state $key] && ![string match FILLER* [lindex $value 1]]} {
        dict incr counts added
    }
}
puts "Eco: cells [dict get $counts added] added, [dict get $counts moved] moved, [dict get $counts resized] resized,\
    [dict get $counts removed] removed, [dict size $all_rerouted] nets routed again"
set channel [open $reports/eco_revision_nets.txt w]
puts $channel [join [lsort [dict keys $all_rerouted]] \n]
close $channel

# Scan report with the new flops counted in their chains
set channel [open $::env(SCAN_REPORT)]
set lines {}
while {[gets $channel line] >= 0} {
    if {[regexp {^Scan: chain ([0-9]+) on (\S+), ([0-9]+) flops(.*)$} $line -> chain clock length rest]} {
        if {[dict exists $chain_growth $chain]} {
            incr length [dict get $chain_growth $chain]
        }
        lappend lines "Scan: chain $chain on $clock, $length flops$rest"
    }
}
close $channel
set channel [open $::env(ECO_SCAN_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts "Eco: scan report [join $lines {; }]"

# Report timing on the extracted wires of the last round
report_worst_slack -max -digits 1 > $reports/eco_revision_wns.rpt
report_worst_slack -min -digits 1 > $reports/eco_revision_hold.rpt
report_tns -max -digits 1 > $reports/eco_revision_tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew capacitance fanout} > $reports/eco_revision_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -fields {slew capacitance fanout} > $reports/eco_revision_hold_paths.rpt
report_design_area > $reports/eco_revision_area.rpt
foreach report {eco_revision_wns eco_revision_tns eco_revision_hold eco_revision_area} {
    set channel [open $reports/$report.rpt]
    puts "Eco: $report [string trim [read $channel]]"
    close $channel
}
