# odc repairs on the routed database

source flow/load.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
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

# Count what fails on the extracted wires and in the router's rules
proc count_failures {reports name} {
    extract_parasitics -ext_model_file $::rules
    write_spef $reports/$name.spef
    read_spef $reports/$name.spef
    file delete $reports/$name.spef
    set limits [with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }]
    drt::check_drc -output_file $reports/${name}_drc.rpt
    set channel [open $reports/${name}_drc.rpt]
    set failures [dict create \
        setup [sta::worst_slack_cmd max] \
        hold [sta::worst_slack_cmd min] \
        limits [regexp -all -line {VIOLATED} $text] \
        router [regexp -all -line {^violation type} [read $channel]]]
    close $channel
    puts [format "Eco: %s, setup %.1f ps, hold %.1f ps, %d load limit violations, %d router violations" $name \
        [sta::time_sta_ui [dict get $failures setup]] [sta::time_sta_ui [dict get $failures hold]] \
        [dict get $failures limits] [dict get $failures router]]
    return $failures
}

# What fails in timing and load limits, and what fails at all
proc timing_fails {failures} {
    expr {[dict get $failures setup] < 0 || [sta::time_sta_ui [dict get $failures hold]] < $::eco_least_hold
        || [dict get $failures limits]}
}

proc fails {failures} {
    expr {[timing_fails $failures] || [dict get $failures router]}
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

# Repair in rounds on the extracted wires, each ending with the touched nets routed again
set failures [count_failures $reports eco_before]
set round 0
while {[fails $failures]} {
    incr round
    if {$round > $eco_rounds} {
        error "eco: violations are left after $eco_rounds rounds"
    }
    remove_fillers
    set old [layout_state $block]

    # repair timing, and move only new and resized cells
    if {[timing_fails $failures]} {
        global_route -start_incremental
        repair_design
        repair_timing -setup -setup_margin $eco_setup_margin
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
        set_dont_use $router_dont_use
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
    }

    # take the wires off every net whose pins changed or moved, and route them again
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
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "Eco: round $round routes [dict size $touched] nets again"
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/eco_route_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement
    check_supplies $block
    puts "Eco: [check_antennas] antenna violations"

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
