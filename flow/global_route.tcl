# odc global routing

source flow/load.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/clock_tree.tcl
set_thread_count $route_threads
set reports $::env(STAGE_REPORTS)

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

# Route, stopping on any overflow
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair the clock slews that these routes give, before and after the repairs of timing,
# whose cells move the clock buffers
set hand_built {}
set clock_roots [list [[$block findBTerm $main_clock] getNet] [[$block findBTerm $ring_clock] getNet]]
repair_clock_slews $clock_roots
# skip a buffer that a later step took out
foreach name $hand_built {
    if {[$block findInst $name] ne "NULL"} {
        set_dont_touch [get_cells $name]
    }
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_wns_before.rpt
report_worst_slack -min -digits 1 > $reports/groute_hold_before.rpt
report_tns -max -digits 1 > $reports/groute_tns_before.rpt

# Even out the clock arrivals on the routes' estimate, in passes with the changed nets
# routed again between them, so that detailed routing takes the delay buffers in. Added
# to the routed layout, 2,233 of them left 310 violations in one crowded corner.
set clock_root [lindex $clock_roots 0]
puts [format "Route: clock spread %.1f ps late at SS and %.1f ps early at FF" {*}[clock_spreads $clock_root]]
for {set pass 1} {$pass <= $trim_passes} {incr pass} {
    global_route -start_incremental
    trim_clock_tree $clock_root
    detailed_placement
    check_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts [format "Route: trim pass %d, clock spread %.1f ps late at SS and %.1f ps early at FF" $pass {*}[clock_spreads $clock_root]]
}
foreach inst [$block getInsts] {
    if {[string match clk_trim_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Repair setup on the routes' wires, then route the changed nets again. Hold waits for
# the extracted wires of the final tree.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $groute_setup_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Repair the clock slews again, and route the cells that the repairs add
repair_clock_slews $clock_roots
global_route -start_incremental
detailed_placement
check_placement
global_route -end_incremental
# a trim pass may have taken out a buffer that an earlier slew round added
foreach name $hand_built {
    if {[$block findInst $name] ne "NULL"} {
        set_dont_touch [get_cells $name]
    }
}

# Check what the stage leaves
global_connect
check_supplies $block
check_constraints
puts "Route: [check_antennas] antenna violations on the global routes"

# Report timing, load limits and utilization
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_wns.rpt
report_worst_slack -min -digits 1 > $reports/groute_hold.rpt
report_tns -max -digits 1 > $reports/groute_tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew capacitance fanout} > $reports/groute_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -fields {slew capacitance fanout} > $reports/groute_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_limits.rpt
report_design_area > $reports/groute_area.rpt
foreach report {groute_wns_before groute_tns_before groute_hold_before groute_wns groute_tns groute_hold groute_area} {
    set channel [open $reports/$report.rpt]
    puts "Route: $report [string trim [read $channel]]"
    close $channel
}

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
