# odc hand-off views

source flow/settings/kit.tcl
source flow/settings/route.tcl
set_thread_count $route_threads
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)

# Read one corner's views, the SRAM's typical view at every corner
set sram_libs [lsearch -all -inline -glob $::env(KIT_LIBS) *$sram_master*]
switch $view {
    slow {
        set libs $::env(KIT_LIBS)
    }
    typical {
        set libs [concat $::env(TYPICAL_LIBS) $sram_libs]
    }
    fast - layout {
        set libs [concat $::env(FAST_LIBS) $sram_libs]
    }
    default {
        error "handoff: unknown view $view"
    }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Time against the built tree, with the constraints that leave the ports' drivers to the top
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

if {$view eq "layout"} {
    # Abstract, netlist without the cells that only fill rows, parasitics and constraints
    write_abstract_lef -bloat_occupied_layers $out/odc.lef
    write_verilog -remove_cells $physical_cells $out/odc.v
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/odc.spef
    write_sdc $out/odc.sdc
    puts "Handoff: odc.lef, odc.v, odc.spef and odc.sdc in $out"
} else {
    # Timing model of this corner alone, since a session with several corners gives the
    # fast model the slow clock to output
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/odc_$view.spef
    read_spef $out/odc_$view.spef
    file delete $out/odc_$view.spef
    write_timing_model -library_name odc_$view -cell_name odc $out/odc_$view.lib
    puts "Handoff: odc_$view.lib in $out"
}
