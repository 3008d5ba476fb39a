# odc placement

source flow/load.tcl
source flow/settings/scan.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(STAGE_REPORTS)

# Fence the ring node and the reset synchronizers into the west ring region
set ring_region [$block findRegion $ring_region_name]
if {$ring_region eq "NULL"} {
    error "place: the floorplan has no region $ring_region_name"
}
set ring_group [odb::dbGroup_create $ring_region $ring_region_name]
foreach cell [get_cells $ring_region_cells] {
    $ring_group addInst [sta::sta_to_db_inst $cell]
}
puts "Place: [llength [$ring_group getInsts]] cells fenced into the $ring_region_name region"

# Keep the registers of each clock gate in the ring region together. The narrow region
# otherwise stretches them over its whole height, further than the gate can drive.
source flow/trace.tcl
set ring_gates {}
foreach inst [$ring_group getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [net_source [[$inst findITerm CLK] getNet] 0] kind source
        if {$kind eq "cell"} {
            dict lappend ring_gates [$source getName] [$inst getName]
        }
    }
}
dict for {gate registers} $ring_gates {
    placement_cluster [get_cells [concat [list $gate] $registers]]
}
puts "Place: [dict size $ring_gates] clock gates of the $ring_region_name region kept with their registers"

# Place for timing with ideal clocks
global_placement -timing_driven -density $place_density

# Stitch the scan chains by clock gate and location
source flow/scan_stitch.tcl

# Buffer the ports and the scan enable tree
estimate_parasitics -placement
buffer_ports
# The scan enable is held at 0 in the functional mode, so its net is buffered only when asked.
repair_design -case_ports

# Repair setup and legalize
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# Check what the stage leaves
global_connect
check_supplies $block
check_constraints

# Report timing and utilization
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/wns.rpt
report_tns -max -digits 1 > $reports/tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew capacitance fanout} > $reports/paths.rpt
report_design_area > $reports/area.rpt

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
