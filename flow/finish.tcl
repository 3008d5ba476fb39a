# odc fill and final checks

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

# Fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement

# Check the supplies, the router's rules and antennas
check_supplies $block
drt::check_drc -output_file $reports/final_drc.rpt
set channel [open $reports/final_drc.rpt]
puts "Final: [regexp -all -line {^violation type} [read $channel]] router violations"
close $channel
puts "Final: [check_antennas] antenna violations"

# Rename cells that share their name with a net, as the hand-built clock buffers do
# with their outputs. A netlist reader cannot hold a cell and a wire of one name.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        $inst rename ${name}_cell
        incr renamed
    }
}
puts "Final: $renamed cells renamed apart from their nets"

# Write the layout before extraction, which drops the router's patches
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v

# Report timing on the extracted wires, load limits, utilization and wire length
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(STAGE_OUT)].spef
read_spef [file rootname $::env(STAGE_OUT)].spef
report_worst_slack -max -digits 1 > $reports/final_wns.rpt
report_worst_slack -min -digits 1 > $reports/final_hold.rpt
report_tns -max -digits 1 > $reports/final_tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew capacitance fanout} > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -fields {slew capacitance fanout} > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_design_area > $reports/final_area.rpt
report_wire_length -detailed_route -summary > $reports/final_wire_length.rpt
foreach report {final_wns final_tns final_hold final_area} {
    set channel [open $reports/$report.rpt]
    puts "Final: $report [string trim [read $channel]]"
    close $channel
}
set channel [open $reports/final_limits.rpt]
puts "Final: [regexp -all -line {VIOLATED} [read $channel]] load limit violations"
close $channel
