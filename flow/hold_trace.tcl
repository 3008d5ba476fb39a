# Hold at the fast corner, split into register-to-register, input-port and output-port paths
#
# The hand-off views' fast sessions report one worst hold slack for the whole block, without
# the ports' driving cells. This script reports the three kinds of path apart, so that the
# session's figure can be set beside sign-off's path by path. It judges nothing: each line
# is a measurement, and a missing input stops it with an error.
#
# Environment: TRACE_DB (database), TRACE_SPEF (parasitics), TRACE_DRIVER (kept or removed:
# whether the constraints' set_driving_cell lines are read), TRACE_LABEL (name in the lines).

source flow/settings/kit.tcl
foreach name {TRACE_DB TRACE_SPEF TRACE_DRIVER TRACE_LABEL FAST_LIBS KIT_LIBS PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold-trace: $name is not set"
    }
}
foreach file [list $::env(TRACE_DB) $::env(TRACE_SPEF)] {
    if {![file readable $file]} {
        error "hold-trace: no $file"
    }
}
if {$::env(TRACE_DRIVER) ni {kept removed}} {
    error "hold-trace: TRACE_DRIVER is kept or removed, not $::env(TRACE_DRIVER)"
}
set label $::env(TRACE_LABEL)

# The fast cell views and the SRAM's typical view, as the fast hand-off session reads them
set sram_libs [lsearch -all -inline -glob $::env(KIT_LIBS) *$sram_master*]
foreach lib [concat $::env(FAST_LIBS) $sram_libs] {
    read_liberty $lib
}
read_db $::env(TRACE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(TRACE_SPEF)

# The constraints after the wires, as in the hand-off session, so that the ports' reference
# register is the one at the mean clock arrival of these parasitics
set ::clock_tree_built 1
set sdc constraints/func.sdc
if {$::env(TRACE_DRIVER) eq "removed"} {
    set channel [open $sdc]
    set lines [split [read $channel] \n]
    close $channel
    set channel [file tempfile trace_sdc hold_trace.sdc]
    puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
    close $channel
    read_sdc $trace_sdc
    file delete $trace_sdc
} else {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

proc trace_line {label kind paths} {
    if {[llength $paths] == 0} {
        error "hold-trace: $label: no $kind path was found"
    }
    # one path for each clock's group: keep the worst of them
    set path [lindex $paths 0]
    foreach other [lrange $paths 1 end] {
        if {[get_property $other slack] < [get_property $path slack]} {
            set path $other
        }
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "hold-trace: %s: %s %.2f ps, from %s to %s" $label $kind [get_property $path slack] $start $end]
}

puts [format "hold-trace: %s: whole block %.2f ps (driving cells %s)" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $::env(TRACE_DRIVER)]
trace_line $label "register to register" \
    [find_timing_paths -path_delay min -from [all_registers -clock_pins] -to [all_registers -data_pins]]
trace_line $label "input port to register" \
    [find_timing_paths -path_delay min -from [all_inputs] -to [all_registers -data_pins]]
trace_line $label "register to output port" \
    [find_timing_paths -path_delay min -from [all_registers -clock_pins] -to [all_outputs]]

# The worst output and input paths in full, with the reference register's clock arrival
report_checks -path_delay min -from [all_registers -clock_pins] -to [all_outputs] -digits 2
report_checks -path_delay min -from [all_inputs] -to [all_registers -data_pins] -digits 2
