# odc synthesis

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set_thread_count 8

# Read the libraries, the SRAM last since the first sets the units
foreach lib $::env(KIT_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Read the design
read_rtl -top odc {*}$rtl_files

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir [file dirname [file normalize $sdc_file]] -read_dir /opt/signoff $sdc_file

# Keep the stages so that the equivalence check can follow them
synthesize -stages $out_dir/stages

write_netlist $out_dir/odc.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
