# odc hand-off views

source flow/settings/kit.tcl
source flow/settings/route.tcl
set_thread_count $route_threads
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set supply_pin_layer M9

# Read one corner's views, the SRAM's typical view at every corner
set sram_libs [lsearch -all -inline -glob $::env(KIT_LIBS) *$sram_master*]
switch $view {
    slow - layout - shift {
        set libs $::env(KIT_LIBS)
    }
    typical {
        set libs [concat $::env(TYPICAL_LIBS) $sram_libs]
    }
    fast {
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

# Read the wires before the constraints, because these place the ports at the clock's mean
# arrival as timed then. Each corner keeps its parasitics as a view, and the constraints
# are written with the slow corner's.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$view in {layout shift}} {
    read_spef $out/odc_slow.spef
} else {
    extract_parasitics -ext_model_file $rules
    write_spef $out/odc_$view.spef
    read_spef $out/odc_$view.spef
}

# Time against the built tree. A timing model is written from the constraints without
# set_driving_cell, because the model would count the clock port's driver into every arc.
set ::clock_tree_built 1
if {$view in {layout shift}} {
    read_sdc $::env(HANDOFF_SDC)
} else {
    set channel [open $::env(HANDOFF_SDC)]
    set lines [split [read $channel] \n]
    close $channel
    set channel [file tempfile model_sdc handoff.sdc]
    puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
    close $channel
    read_sdc $model_sdc
    file delete $model_sdc
}
set_propagated_clock [all_clocks]

if {$view eq "shift"} {
    # Write the constraints resolved, so that they need no helper script
    write_sdc $out/odc_shift.sdc
    puts "Handoff: odc_shift.sdc in $out"
} elseif {$view eq "layout"} {
    # Check that the supply pins' layer holds nothing else
    set top_supply_layer [[ord::get_db_tech] findLayer $supply_pin_layer]
    set pin_boxes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $top_supply_layer} {
                    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $top_supply_layer} {
                    continue
                }
                set covered 0
                foreach pin $pin_boxes {
                    lassign $pin x0 y0 x1 y1
                    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                        set covered 1
                        break
                    }
                }
                if {!$covered} {
                    error "handoff: [$net getName] has a shape on $supply_pin_layer that is no supply pin"
                }
            }
        }
    }

    # Write the abstract, with every layer in use blocked over the die but the supply pins'
    # layer. That carries nothing but the pins, and a blockage over the die would cover
    # them too, so that the top could not join its straps to them.
    write_abstract_lef -bloat_occupied_layers $out/odc.lef
    set channel [open $out/odc.lef]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set in_obstruction 0
    set skip 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        }
        if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip [expr {$layer eq $supply_pin_layer}]
        }
        if {!$skip || !$in_obstruction} {
            lappend kept $line
        }
    }
    set channel [open $out/odc.lef w]
    puts -nonewline $channel [join $kept \n]
    close $channel

    # Write the netlist without the cells that only fill rows, and the functional constraints
    write_verilog -remove_cells $physical_cells $out/odc.v
    write_sdc $out/odc_func.sdc

    # Write the pin order as placed, each edge in the order of flow/pin_order.txt
    set die [$block getDieArea]
    set edges {north {} south {} west {} east {}}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$bterm getBBox]
        if {[$box yMax] == [$die yMax]} {
            dict lappend edges north [list [expr {[$box xMin] + [$box xMax]}] [$bterm getName]]
        } elseif {[$box yMin] == [$die yMin]} {
            dict lappend edges south [list [expr {[$box xMin] + [$box xMax]}] [$bterm getName]]
        } elseif {[$box xMin] == [$die xMin]} {
            dict lappend edges west [list [expr {[$box yMin] + [$box yMax]}] [$bterm getName]]
        } elseif {[$box xMax] == [$die xMax]} {
            dict lappend edges east [list [expr {[$box yMin] + [$box yMax]}] [$bterm getName]]
        } else {
            error "handoff: pin [$bterm getName] is on no edge"
        }
    }
    set channel [open $out/odc_pins.txt w]
    puts $channel "# odc pin order"
    puts $channel "# North and south pins run west to east, west and east pins south to north."
    puts $channel "# A bus is written name\[first:last\] and runs from its first bit to its last."
    dict for {edge pins} $edges {
        puts $channel ""
        # fold each run of neighbouring bits into one range
        set runs {}
        foreach pin [lsort -integer -index 0 $pins] {
            set name [lindex $pin 1]
            if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
                lappend runs [list $name]
                continue
            }
            set run [lindex $runs end]
            if {[llength $run] == 3 && [lindex $run 0] eq $bus} {
                lassign $run - first last
                if {($first == $last && abs($bit - $last) == 1)
                        || ($first != $last && $bit - $last == ($last > $first ? 1 : -1))} {
                    lset runs end 2 $bit
                    continue
                }
            }
            lappend runs [list $bus $bit $bit]
        }
        foreach run $runs {
            if {[llength $run] == 1} {
                puts $channel "$edge [lindex $run 0]"
            } else {
                lassign $run bus first last
                puts $channel "$edge $bus\[$first:$last\]"
            }
        }
    }
    close $channel

    # List the ports whose arcs pass through an SRAM, whose model is typical only
    set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
    set sram_ports {}
    foreach start [get_fanin -to [get_pins -of_objects $srams -filter "direction == input"] -startpoints_only] {
        if {[sta::object_type $start] eq "Port"} {
            lappend sram_ports [get_full_name $start]
        }
    }
    foreach end [get_fanout -from [get_pins -of_objects $srams -filter "direction == output"] -endpoints_only] {
        if {[sta::object_type $end] eq "Port"} {
            lappend sram_ports [get_full_name $end]
        }
    }
    set sram_ports [lsort -unique $sram_ports]
    puts "Handoff: [llength $sram_ports] ports with arcs through the SRAMs[expr {[llength $sram_ports] ? ": $sram_ports" : ""}]"
    puts "Handoff: odc.lef, odc.v, odc_func.sdc and odc_pins.txt in $out"
} else {
    # Write the timing model of this corner alone, since a session with several corners gives
    # the fast model the slow clock to output. The loads that the constraints set are timed
    # only once the parasitics are read again.
    read_spef $out/odc_$view.spef
    write_timing_model -library_name odc_$view -cell_name odc $out/odc_$view.lib
    puts [format "Handoff: %s corner, setup %.1f ps, hold %.1f ps without the ports' drivers" $view \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

    # Report the paths through the SRAMs apart, since they rest on its typical view
    set srams [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"]]
    set setup [find_timing_paths -path_delay max -through $srams]
    set hold [find_timing_paths -path_delay min -through $srams]
    puts [format "Handoff: %s corner, through the SRAMs setup %.1f ps, hold %.1f ps" $view \
        [get_property $setup slack] [get_property $hold slack]]
    puts "Handoff: odc_$view.lib and odc_$view.spef in $out"
}
