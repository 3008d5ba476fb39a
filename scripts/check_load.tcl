# Layout check session

source flow/settings/kit.tcl
set_thread_count 4
set corner $::env(CHECK_CORNER)
set mode [file rootname [file tail $::env(CHECK_SDC)]]

# Read the corner's views, the SRAM's typical view at every corner
set sram_libs [lsearch -all -inline -glob $::env(KIT_LIBS) *$sram_master*]
switch $corner {
    slow {
        set libs $::env(KIT_LIBS)
    }
    typical {
        set libs [concat $::env(TYPICAL_LIBS) $sram_libs]
    }
    fast {
        set libs [concat $::env(FAST_LIBS) $sram_libs]
    }
    default {
        error "check: unknown corner $corner"
    }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Read the mode's constraints, with port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Extract the wires, or estimate them from the global routes or the placement
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef [file rootname $::env(CHECK_LOG)].spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
    set wires extracted
} elseif {![catch {estimate_parasitics -global_routing}]} {
    set wires "estimated from the global routes"
} else {
    estimate_parasitics -placement
    set wires "estimated from the placement"
}
puts "check: [file tail $::env(CHECK_DB)], $mode mode, $corner corner, wires $wires"

# Clock arrival at a pin, midway between early and late
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        error "check: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
