# odc placement

source flow/load.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(STAGE_REPORTS)

# Place for timing with ideal clocks
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location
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
