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

# Place for timing with ideal clocks. The scan enable net is left whole for its own tree.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density

# Stitch the scan chains by clock gate and location
source flow/scan_stitch.tcl

# Build the scan enable tree, which the functional constraints hold at 0
source flow/scan_enable.tcl

# Buffer the ports. buffer_ports leaves out inputs under case analysis, and those get a
# buffer of their own here.
estimate_parasitics -placement
buffer_ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    set loads [lmap iterm [[$bterm getNet] getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength $loads] != 1 || ![string match BUF* [lindex $loads 0]]} {
        set name [string map {[ _ ] {}} [$bterm getName]]
        insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell $port_buffer_cell \
            -buffer_name ${name}_input -net_name ${name}_buffered
        incr port_buffers
    }
}
puts "Place: $port_buffers input ports buffered apart from buffer_ports"

# Keep each input's buffer at its port, so that later hold repair pads behind it
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $clock_ports} {
        set_dont_touch [get_nets -of_objects [get_ports [$bterm getName]]]
    }
}
repair_design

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
