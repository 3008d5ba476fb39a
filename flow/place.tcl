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

# Find each way's macros in the macro row
set ways {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![regexp -nocase -- $way_pattern [$inst getName] -> way]} {
            error "place: no way in the macro name [$inst getName]"
        }
        dict lappend ways $way [$inst getBBox]
    }
}
set row_low [[lindex [dict get $ways 0] 0] yMin]
set row_high [[lindex [dict get $ways 0] 0] yMax]
set halo [expr {round($macro_halo * $dbu)}]

# Mark each cell with the bits of the loads that its output reaches, from a list of
# nets and bits, stopping at registers and macros
proc mark_cones {starts} {
    set marks {}
    foreach {net bit} $starts {
        set pending [list $net]
        while {[llength $pending]} {
            set net [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            if {$net eq "NULL"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set cell [$driver getInst]
                if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
                    continue
                }
                set old [expr {[dict exists $marks $cell] ? [dict get $marks $cell] : 0}]
                if {$old & $bit} {
                    continue
                }
                dict set marks $cell [expr {$old | $bit}]
                foreach input [$cell getITerms] {
                    if {[$input isInputSignal]} {
                        lappend pending [$input getNet]
                    }
                }
            }
        }
    }
    return $marks
}

# Label the registers of each guided way and the table's stored requests with a bit of
# their own, and all other registers with bit 1
set group_bits {}
foreach way $guided_ways {
    dict set group_bits way_$way [expr {2 << $way}]
}
dict set group_bits requests 1024
set labels {}
set members {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set group ""
    if {[$inst getGroup] eq "NULL"} {
        if {[regexp {^g_way\[([0-9]+)\]\.u_way\.} $name -> way] && [dict exists $group_bits way_$way]} {
            set group way_$way
        } elseif {[regexp $request_registers $name]} {
            set group requests
        }
    }
    if {$group eq ""} {
        dict set labels $inst 1
    } else {
        dict set labels $inst [dict get $group_bits $group]
        dict lappend members $group $inst
    }
}

# Logic outside any group that feeds only one labelled group's registers, by group.
# Macro inputs and output ports count as other loads.
proc group_logic {labels group_bits} {
    set starts {}
    dict for {inst bit} $labels {
        foreach pin {D ENA} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                lappend starts [$iterm getNet] $bit
            }
        }
    }
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend starts [$iterm getNet] 1
                }
            }
        }
    }
    foreach bterm [$::block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend starts [$bterm getNet] 1
        }
    }
    set logic {}
    dict for {inst bits} [mark_cones $starts] {
        if {[$inst getGroup] ne "NULL"} {
            continue
        }
        dict for {name bit} $group_bits {
            if {$bits == $bit} {
                dict lappend logic $name $inst
            }
        }
    }
    return $logic
}
dict for {name cells} [group_logic $labels $group_bits] {
    dict lappend members $name {*}$cells
}

# Fence each guided way's compare and bounds logic beside its macros: a strip along each
# band over the way, and the pin channel between its own macros
set band [expr {round($way_strip * $dbu)}]
foreach way $guided_ways {
    set macros [lsort -integer -index 0 [lmap box [dict get $ways $way] { list [$box xMin] [$box xMax] }]]
    set low [lindex $macros 0 0]
    set high [lindex $macros end 1]
    set boxes [list [list $low [expr {$row_high + $halo}] $high [expr {$row_high + $halo + $band}]] \
        [list $low [expr {$row_low - $halo - $band}] $high [expr {$row_low - $halo}]]]
    for {set index 1} {$index < [llength $macros]} {incr index} {
        set west [lindex $macros [expr {$index - 1}] 1]
        set east [lindex $macros $index 0]
        if {$east - $west > 2 * $halo} {
            lappend boxes [list [expr {$west + $halo}] $row_low [expr {$east - $halo}] $row_high]
        }
    }
    set region [odb::dbRegion_create $block way_$way]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region way_$way]
    foreach inst [dict get $members way_$way] {
        $group addInst $inst
    }
    puts [format "Place: %d cells of way %d fenced beside its macros, %s um" [llength [dict get $members way_$way]] $way \
        [join [lmap box $boxes { format "%.1f %.1f %.1f %.1f" {*}[lmap value $box { expr {$value / double($dbu)} }] }] ", "]]
}

# Place for timing with ideal clocks. The scan enable net is left whole for its own tree.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density

# Pull the stored requests that the placer spread beyond the inner ways back to their
# edge. A fence would shut the way logic and port logic out of the bands, and the
# replay read-out in the centre keeps nearly all of them within reach anyway.
set pull_margin [expr {round($request_margin * $dbu)}]
set inner_low [expr {[lindex [lsort -integer [lmap box [dict get $ways [lindex $west_ways end]] { $box xMin }]] 0] + $pull_margin}]
set inner_high [expr {[lindex [lsort -integer [lmap box [dict get $ways [lindex $east_ways 0]] { $box xMax }]] end] - $pull_margin}]
set pulled 0
foreach inst [dict get $members requests] {
    # Skip a buffer of the list that timing-driven placement has removed
    if {[catch {$inst getLocation} location]} {
        continue
    }
    lassign $location x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {$x >= $inner_low && $x + $width <= $inner_high} {
        continue
    }
    set x [expr {min(max($x, $inner_low), $inner_high - $width)}]
    if {$y + $height > $row_low - $halo && $y < $row_high + $halo} {
        set y [expr {$y - $row_low < $row_high - $y ? $row_low - $halo - $height : $row_high + $halo}]
    }
    $inst setLocation $x $y
    incr pulled
}
puts "Place: $pulled of [llength [dict get $members requests]] stored request cells pulled back over the inner ways"

# Place the spare cell pool around its anchors, ahead of stitching so that its flops join
# the chains
source flow/spares.tcl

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

# Repair setup, take the new buffers into the way that they alone feed, and legalize
repair_timing -setup -setup_margin $setup_margin
set joined 0
dict for {name cells} [group_logic $labels $group_bits] {
    set group [$block findGroup $name]
    if {$group eq "NULL"} {
        continue
    }
    foreach inst $cells {
        $group addInst $inst
        incr joined
    }
}
puts "Place: $joined cells from placement and repair joined the way regions"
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

# Report the worst setup path of the table's and the ways' path groups
proc report_group {channel title args} {
    set path [lindex [find_timing_paths -path_delay max {*}$args -sort_by_slack] 0]
    if {$path eq ""} {
        error "place: no timed path $title"
    }
    set line [format "%-40s %8.1f ps  %s to %s" $title [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $channel $line
    puts "Place: $line"
}
set channel [open $reports/groups.rpt w]
set macro_cells [get_cells -filter "ref_name == $sram_master" *]
report_group $channel "invalidation compare into u_ift.match_q" -to [get_pins -of_objects [get_cells u_ift.match_q*] -filter "name == D"]
report_group $channel "hop, into the macro addresses" -to [get_pins -of_objects $macro_cells -filter "name =~ addr_in*"]
foreach way {0 1 2 3} {
    set way_macros [get_cells "u_dir.g_way\\\[$way\\\].*"]
    set way_registers [get_cells "g_way\\\[$way\\\].u_way.*"]
    report_group $channel "way $way, macros to its registers" -from $way_macros -to $way_registers
    report_group $channel "way $way, from its registers" -from $way_registers
}
close $channel

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
