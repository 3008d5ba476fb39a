# odc repairs on the routed database

source flow/load.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/clock_tree.tcl
set_thread_count $route_threads
set reports $::env(STAGE_REPORTS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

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
hold_r_reserve
set clock_root [[$block findBTerm $main_clock] getNet]
set ring_root [[$block findBTerm $ring_clock] getNet]

# Hold uncertainty of the constraints, to which the hold repair adds its margin
set channel [open $::env(FLOW_SDC)]
if {![regexp -line {^set_clock_uncertainty -hold ([0-9.]+)} [read $channel] -> sdc_hold_uncertainty]} {
    error "eco: no hold uncertainty in $::env(FLOW_SDC)"
}
close $channel

# First trim buffers of chains whose input sees more slew than a limit
proc slow_trim_feeds {limit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clk_trim_* [$inst getName]]} {
            continue
        }
        set driver [driver_of [[$inst findITerm A] getNet]]
        if {$driver ne "" && ![string match clk_trim_* [$driver getName]]
            && [get_property [get_pins [$inst getName]/A] slew_max] > $limit} {
            lappend found $inst
        }
    }
    return $found
}

# Buffers of the tree builder whose input sees more slew than a limit
proc slow_tree_buffers {limit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]] || [$inst findITerm A] eq "NULL"} {
            continue
        }
        if {[driver_of [[$inst findITerm A] getNet]] ne "" && [get_property [get_pins [$inst getName]/A] slew_max] > $limit} {
            lappend found $inst
        }
    }
    return $found
}

# Count what fails on the extracted wires and in the router's rules
proc count_failures {reports name} {
    extract_parasitics -ext_model_file $::rules
    write_spef $reports/$name.spef
    read_spef $reports/$name.spef
    file delete $reports/$name.spef
    set limits [with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }]
    drt::check_drc -output_file $reports/${name}_drc.rpt
    set channel [open $reports/${name}_drc.rpt]
    lassign [clock_spreads $::clock_root] slow_spread fast_spread
    lassign [clock_spreads $::ring_root] ring_slow_spread ring_fast_spread
    set slow_spread [expr {max($slow_spread, $ring_slow_spread)}]
    set fast_spread [expr {max($fast_spread, $ring_fast_spread)}]
    set failures [dict create \
        setup [sta::worst_slack_cmd max] \
        hold [sta::worst_slack_cmd min] \
        limits [regexp -all -line {VIOLATED} $text] \
        router [regexp -all -line {^violation type} [read $channel]] \
        spread [expr {max($slow_spread, $fast_spread)}] \
        feeds [expr {[llength [slow_trim_feeds $::clock_slew_limit]] + [llength [slow_tree_buffers $::clock_slew_limit]]}]]
    close $channel
    puts [format "Eco: %s, setup %.1f ps, hold %.1f ps, %d load limit violations, %d router violations, clock spread %.1f ps late at SS and %.1f ps early at FF, %d trim and tree buffers over the clock slew limit" \
        $name [sta::time_sta_ui [dict get $failures setup]] [sta::time_sta_ui [dict get $failures hold]] \
        [dict get $failures limits] [dict get $failures router] $slow_spread $fast_spread [dict get $failures feeds]]
    return $failures
}

# What fails in timing and load limits, and what fails at all
proc timing_fails {failures} {
    expr {[dict get $failures setup] < 0 || [sta::time_sta_ui [dict get $failures hold]] < $::layout_least_hold
        || [dict get $failures limits] || [dict get $failures feeds]}
}

# A feed routed again at the default width after the last trim moves its subtree's
# arrivals, so it earns one more trim: on lookups-17 and a second draw of its pool such a
# feed took the spread at SS from 44.6 to 54.2 ps and from 35.1 to 50.8 ps.
proc trim_due {failures} {
    expr {[dict get $failures spread] > $::layout_clock_spread
        && ($::trims < $::layout_trim_rounds || $::narrowed_since_trim)}
}

proc fails {failures} {
    expr {[timing_fails $failures] || [dict get $failures router] || [trim_due $failures]}
}

# Note each net's pins and each cell's place and size, to find what a repair touches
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

# Repair in rounds on the extracted wires, each ending with the touched nets routed again.
# The clock arrivals are evened out first, and timing is repaired on the final tree only.
set failures [count_failures $reports eco_before]
set round 0
set trims 0
set root_targets [dict create]
set moved_buffers [dict create]
set narrowed_nets {}
set narrowed_since_trim 0
while {[fails $failures]} {
    incr round
    if {$round > $layout_repair_rounds} {
        error "eco: violations are left after $layout_repair_rounds rounds"
    }
    remove_fillers
    set old [layout_state $block]
    global_route -start_incremental

    # trim the clock tree, or repair timing
    if {[trim_due $failures]} {
        incr trims
        set narrowed_since_trim 0
        # Trim each clock whose own spread is over the limit. The ring clock's tree, which
        # nothing trimmed before, left 42.4 ps at SS on lookups-7, where its builder ran
        # four levels up and down the 89 um ring region.
        foreach root [list $clock_root $ring_root] {
            if {[tcl::mathfunc::max {*}[clock_spreads $root]] <= $layout_clock_spread} {
                continue
            }
            if {![dict exists $::root_targets [$root getName]]} {
                dict set ::root_targets [$root getName] [median_trim_targets $root]
            }
            set ::trim_targets [dict get $::root_targets [$root getName]]
            trim_clock_tree $root
        }
        foreach inst [$block getInsts] {
            if {[string match clk_trim_* [$inst getName]]} {
                $inst setDoNotTouch 1
            }
        }
    } elseif {[timing_fails $failures]} {
        # Move each first trim buffer whose input sees more slew than the split threshold
        # halfway to the driver of its input. A rerouted root net behind a gate reached
        # 70.7 ps at its farthest trim buffer, against 42.2 ps on the same loads before.
        set moved 0
        foreach inst [slow_trim_feeds $split_slew] {
            set driver [driver_of [[$inst findITerm A] getNet]]
            lassign [$inst getLocation] x y
            lassign [$driver getLocation] driver_x driver_y
            $inst setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
            incr moved
        }
        puts "Eco: $moved trim buffers moved toward their drivers"

        # Move each tree buffer whose input sees more slew than the limit halfway to the
        # driver of its input. Behind the gates of the stored requests, a BUFx24 that
        # feeds four buffers up to 50 um away left two of them at 62.5 ps (repair-5).
        # A tree buffer that is still over the limit after a move sits on a wide net that
        # detours round the congestion: on lookups-11 such a net ran 166.8 um to loads 25 and
        # 35 um from its driver, and moves did not shorten it. Its feed is routed again at
        # the default width.
        # A clock gate (ICGx1) drives no more than a short wire, so a gate whose tree
        # buffer is over the limit takes the next drive of its kind. On lookups-17 a gate
        # 6 um from its buffer gave 61.0 ps, and neither three moves of the buffer halfway
        # to the gate nor moves of the gate beside the buffer left legalization.
        set moved 0
        set narrowed 0
        set gates 0
        foreach inst [slow_tree_buffers $clock_slew_limit] {
            set feed [[$inst findITerm A] getNet]
            set driver [driver_of $feed]
            if {[regexp {^ICGx([0-9]+)(_.*)$} [[$driver getMaster] getName] -> drive suffix]} {
                set stronger [[ord::get_db] findMaster ICGx[expr {$drive + 1}]$suffix]
                if {$stronger ne "NULL"} {
                    set kept [$driver isDoNotTouch]
                    $driver setDoNotTouch 0
                    $driver swapMaster $stronger
                    $driver setDoNotTouch $kept
                    incr gates
                    continue
                }
            }
            if {[dict exists $::moved_buffers [$inst getName]] && [$feed getNonDefaultRule] ne "NULL"} {
                $feed setNonDefaultRule NULL
                lappend ::narrowed_nets [$feed getName]
                set ::narrowed_since_trim 1
                incr narrowed
                continue
            }
            dict set ::moved_buffers [$inst getName] 1
            set driver [driver_of $feed]
            lassign [$inst getLocation] x y
            lassign [$driver getLocation] driver_x driver_y
            $inst setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
            incr moved
        }
        puts "Eco: $moved tree buffers moved toward their drivers, $gates clock gates given a stronger drive, $narrowed feeds routed again at the default width"
        repair_design
        repair_timing -setup -setup_margin $eco_setup_margin

        # Carry the hold margin as extra hold uncertainty, with a repair margin just under
        # zero. A margin of zero or more also pads the ends that already meet it, which gave
        # 2,683 hold cells on one layout where this way gave 1,018.
        unset_dont_use $hold_cells
        set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $layout_hold_margin}] [all_clocks]
        repair_timing -hold -hold_margin -0.1 -max_buffer_percent $hold_buffer_percent
        set_clock_uncertainty -hold $sdc_hold_uncertainty [all_clocks]
        set_dont_use $router_dont_use
    }

    # move only new and resized cells
    set settled {}
    foreach inst [$block getInsts] {
        if {[dict exists $old inst:[$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
            && [dict get $old inst:[$inst getName]] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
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

    # take the wires off every net whose pins changed or moved, and route them again
    set touched {}
    foreach name $::narrowed_nets {
        dict set touched $name 1
    }
    set ::narrowed_nets {}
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
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "Eco: round $round routes [dict size $touched] nets again"
    # Route again from the wires that stand while violations are left and their count
    # falls. Once it stops falling, take the wires off every net that a violation names
    # and route those again, once. In a block of 540 stored-request flops, 462 violations
    # rose to 635 over two calls that kept the wires (pool-8).
    set left ""
    set ripped 0
    for {set call 1} {$call <= $layout_route_calls} {incr call} {
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -droute_end_iter $route_iterations -output_drc $reports/eco_route_drc.rpt -verbose 1
        set channel [open $reports/eco_route_drc.rpt]
        set text [read $channel]
        close $channel
        set count [regexp -all -line {^violation type} $text]
        puts "Eco: detailed routing call $call leaves $count violations"
        if {$count == 0} {
            break
        }
        if {$left ne "" && $count >= $left} {
            if {$ripped} {
                break
            }
            set nets {}
            foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
                dict set nets $name 1
            }
            set destroyed 0
            foreach name [dict keys $nets] {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr destroyed
                }
            }
            puts "Eco: wires of $destroyed nets named by the violations taken off"
            set ripped 1
        }
        set left $count
    }
    filler_placement $fill_cells
    global_connect
    check_placement
    check_supplies $block
    puts "Eco: [check_antennas] antenna violations"

    # rename new cells that share their name with a net, as the final stage does
    foreach inst [$block getInsts] {
        if {[$block findNet [$inst getName]] ne "NULL"} {
            $inst rename [$inst getName]_cell
        }
    }

    # write the layout, then count what is left on its extracted wires
    write_db $::env(STAGE_OUT)
    write_def [file rootname $::env(STAGE_OUT)].def
    write_verilog [file rootname $::env(STAGE_OUT)].v
    set failures [count_failures $reports eco_round_$round]
}

# Pass the layout on as it is where nothing failed
if {!$round} {
    foreach extension {odb def v} {
        file copy -force [file rootname $::env(STAGE_IN)].$extension [file rootname $::env(STAGE_OUT)].$extension
        file mtime [file rootname $::env(STAGE_OUT)].$extension [clock seconds]
    }
    puts "Eco: nothing to repair"
}

# Report timing, utilization and wire length
report_worst_slack -max -digits 1 > $reports/eco_wns.rpt
report_worst_slack -min -digits 1 > $reports/eco_hold.rpt
report_tns -max -digits 1 > $reports/eco_tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew capacitance fanout} > $reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -fields {slew capacitance fanout} > $reports/eco_hold_paths.rpt
report_design_area > $reports/eco_area.rpt
report_wire_length -detailed_route -summary > $reports/eco_wire_length.rpt
foreach report {eco_wns eco_tns eco_hold eco_area} {
    set channel [open $reports/$report.rpt]
    puts "Eco: $report [string trim [read $channel]]"
    close $channel
}
foreach scene {slow fast} {
    puts [format "Eco: worst setup %.1f ps, worst hold %.1f ps at the %s corner" \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] $scene]
}
set delay_cells [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $hold_cells} {
        dict incr delay_cells $master
    }
}
puts "Eco: [tcl::mathop::+ 0 {*}[dict values $delay_cells]] hold cells, [lmap {master count} $delay_cells { format %s:%d $master $count }]"
puts "Eco: [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] clk_trim_*]] trim buffers in the clock tree"
