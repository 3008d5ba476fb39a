# odc detailed routing

source flow/load.tcl
source flow/settings/route.tcl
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

# Start only with timing nearly met on the global routes
estimate_parasitics -global_routing
set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "Route: setup slack %.1f ps on the global routes" $slack]
if {$slack < $least_route_slack} {
    error "route: setup slack of $slack ps on the global routes, under $least_route_slack ps"
}

# Route every net along its global route, signals on M2 to M7 only, and stop a route
# that has not closed within the iteration limit
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $reports/route_drc.rpt -verbose 1
drt::check_drc -output_file $reports/route_check.rpt
set channel [open $reports/route_check.rpt]
puts "Route: [regexp -all -line {^violation type} [read $channel]] violations after detailed routing"
close $channel

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
