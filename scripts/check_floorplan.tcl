# Floorplan and scan check

foreach stage {kit floorplan pins scan place} {
    source flow/settings/$stage.tcl
}
source flow/trace.tcl
foreach lib $::env(KIT_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc judge {ok text} {
    if {$ok} {
        puts "check: pass  $text"
    } else {
        puts "check: FAIL  $text"
        incr ::failures
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
judge [expr {abs($aspect - $die_aspect) < 0.01 * $die_aspect}] [format "die %.2f x %.2f um, aspect %.3f (%.1f)" [um [$die dx]] [um [$die dy]] $aspect $die_aspect]
judge [expr {abs([um [$die dx]] - $die_width) < 0.001 && abs([um [$die dy]] - $die_height) < 0.001}] \
    [format "die outline %.3f x %.3f um (%.2f x %.2f um fixed at RTL freeze)" [um [$die dx]] [um [$die dy]] $die_width $die_height]

# Utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
judge [expr {$target_utilization == 0.52}] "floorplan target utilization $target_utilization (0.52)"
judge [expr {$utilization >= $target_utilization - 0.01 && $utilization <= $target_utilization + 0.10}] \
    [format "utilization %.1f%% of the core (%.0f um2 of cells, %.0f um2 of macros)" [expr {100 * $utilization}] $cell_area $macro_area]

# Macro row, orientation and channels
set row [lsort -integer -index 1 [lmap inst $macros { list $inst [[$inst getBBox] xMin] }]]
judge [expr {[llength $row] == 12}] "[llength $row] macros (12)"
set orientations [lmap entry $row { [lindex $entry 0] getOrient }]
judge [expr {$orientations eq [lrepeat 6 MY R0]}] "orientations west to east: $orientations"
set gaps {}
for {set i 1} {$i < [llength $row]} {incr i} {
    lappend gaps [format %.2f [um [expr {[[[lindex $row $i 0] getBBox] xMin] - [[[lindex $row [expr {$i - 1}] 0] getBBox] xMax]}]]]
}
set channels [lmap i {0 2 4 6 8 10} { lindex $gaps $i }]
set backs [lmap i {1 3 7 9} { lindex $gaps $i }]
set centre [lindex $gaps 5]
judge [expr {[lsearch -not -exact $channels [format %.2f $channel_width]] < 0}] "pin channels $channels um ($channel_width)"
judge [expr {[lsearch -not -exact $backs 0.00] < 0}] "backs of pairs abut: $backs um"
judge [expr {$centre >= $least_centre_width}] "centre region $centre um (at least $least_centre_width)"
set ring [um [expr {[[[lindex $row 0 0] getBBox] xMin] - [$core xMin]}]]
judge [expr {abs($ring - $ring_width) < 0.01}] [format "ring region %.2f um (%.1f)" $ring $ring_width]
set heights [lsort -unique [lmap entry $row { [[lindex $entry 0] getBBox] yMin }]]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set macro_middle [expr {([[[lindex $row 0 0] getBBox] yMin] + [[[lindex $row 0 0] getBBox] yMax]) / 2.0}]
judge [expr {[llength $heights] == 1 && abs($macro_middle - $middle) <= [ord::microns_to_dbu $macro_y_grid]}] \
    [format "one macro row, centred %.2f um from the core's middle" [um [expr {$macro_middle - $middle}]]]

# Keep-outs around the macros
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach entry $row {
        set keep [[lindex $entry 0] getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
judge [expr {$intruders == 0}] "$intruders cells inside the $macro_halo um keep-outs"

# Pin sides
set expected {}
set channel [open $pin_order_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^(north|south|west|east)\s+(\S+)$} [string trim $line] -> edge port]} {
        regsub {\[[0-9:]+\]$} $port {} port
        dict set expected $port $edge
    }
}
close $channel
set centre_low [[[lindex $row 5 0] getBBox] xMax]
set centre_high [[[lindex $row 6 0] getBBox] xMin]
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set edge [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
    regsub {\[[0-9]+\]$} [$bterm getName] {} port
    set inside_centre [expr {[$box xMin] >= $centre_low && [$box xMax] <= $centre_high}]
    if {![dict exists $expected $port] || [dict get $expected $port] ne $edge || ($edge in {north south} && !$inside_centre)} {
        lappend misplaced [$bterm getName]
    }
}
judge [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge or centre field [lrange $misplaced 0 4]"

# Scan chains, traced back from each scan output
set domain [scan_flop_clocks $block $scan_clocks]
set first [find_first_stages $domain $asynchronous_inputs]
set chained 0
set clk_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} {
        judge 0 "chain $chain has no scan output"
        continue
    }
    lassign [net_source [$bterm getNet] 0] kind inst
    set length 0
    set clocks {}
    set last $inst
    while {$kind eq "cell" && [dict exists $domain $inst]} {
        incr length
        lappend clocks [dict get $domain $inst]
        lassign [net_source [[$inst findITerm SI] getNet] 0] kind inst
    }
    set clocks [lsort -unique $clocks]
    set wanted [expr {$chain == $ring_chain ? $ring_clock : "clk"}]
    judge [expr {$kind eq "port" && $inst eq "scan_in\[$chain\]" && $length > 0}] "chain $chain runs from scan_in\[$chain\] through $length flops"
    judge [expr {$clocks eq $wanted}] "chain $chain clocked by $clocks ($wanted)"
    if {$length > 0} {
        judge [expr {$last ni $first}] "chain $chain ends at [$last getName], no synchronizer's first stage"
        set reset_pin [get_pins [dict get $reset_pins $wanted]]
        set_case_analysis 0 $reset_pin
        set value [sta::pin_sim_logic_value [get_pins [$last getName]/D]]
        unset_case_analysis $reset_pin
        judge [expr {$value in {0 1}}] "chain $chain ends on a register that its clock's reset sets to $value"
    }
    incr chained $length
    if {$chain != $ring_chain} {
        lappend clk_lengths $length
    }
}
set shortest [tcl::mathfunc::min {*}$clk_lengths]
set longest [tcl::mathfunc::max {*}$clk_lengths]
judge [expr {$longest - $shortest <= 1}] "clk chains of $shortest to $longest flops"
judge [expr {$chained == [dict size $domain]}] "$chained of [dict size $domain] scan flops in chains"

# Scan enable tree: every enable pin behind buffers alone, each leaf within the fanout
set port_net [[$block findBTerm scan_en] getNet]
set pending [list $port_net 0]
set enable_pins 0
set depths {}
set widest 0
set strays {}
while {[llength $pending]} {
    lassign [lrange $pending end-1 end] net depth
    set pending [lrange $pending 0 end-2]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend pending [[$inst findITerm Y] getNet] [expr {$depth + 1}]
        } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SE"} {
            incr enable_pins
            incr loads
            dict set depths $depth 1
        } else {
            lappend strays "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set scan_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SE] ne "NULL"} {
        incr scan_cells
    }
}
set depths [lsort -integer [dict keys $depths]]
judge [expr {$enable_pins == $scan_cells && [llength $strays] == 0}] \
    "scan_en reaches $enable_pins of $scan_cells scan enable pins through buffers alone, and [llength $strays] other pins [lrange $strays 0 2]"
judge [expr {[llength $depths] && [lindex $depths 0] >= 3 && $widest <= $scan_enable_fanout}] \
    "scan_en tree $depths buffers deep (at least 3: root, trunk and leaf), at most $widest enable pins on a net ($scan_enable_fanout)"

# Guided ways, each group inside its boxes
foreach name [lmap way $guided_ways { string cat way_ $way }] {
    set group [$block findGroup $name]
    if {$group eq "NULL"} {
        judge 0 "no $name region"
        continue
    }
    set boxes [[$group getRegion] getBoundaries]
    set outside 0
    foreach inst [$group getInsts] {
        set box [$inst getBBox]
        set inside 0
        foreach region_box $boxes {
            if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] &&
                [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
                set inside 1
            }
        }
        if {!$inside} {
            incr outside
        }
    }
    judge [expr {[llength [$group getInsts]] > 0 && $outside == 0}] "$name region holds [llength [$group getInsts]] cells, $outside outside its [llength $boxes] boxes"
}

# Ring region, west of the first macro
set ring_east [[[lindex $row 0 0] getBBox] xMin]
set ring_cells 0
set outside {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set member [expr {[dict exists $domain $inst] && [dict get $domain $inst] eq $ring_clock}]
    foreach pattern $ring_region_cells {
        if {[string match $pattern $name]} {
            set member 1
        }
    }
    if {!$member} {
        continue
    }
    incr ring_cells
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > $ring_east || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend outside $name
    }
}
judge [expr {$ring_cells > 0 && [llength $outside] == 0}] \
    "$ring_cells ring node, ring_clk and reset synchronizer cells, [llength $outside] outside the ring region [lrange $outside 0 2]"

# Routing layers
set tech [[ord::get_db] getTech]
set top_signal [lindex [split $signal_layers -] 1]
set top_clock [lindex [split $clock_layers -] 1]
judge [expr {$top_signal eq "M7" && $top_clock eq "M7"}] "signal layers $signal_layers, clock layers $clock_layers (up to M7)"
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] ni {POWER GROUND} && $level > [[$tech findLayer M7] getRoutingLevel]} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
judge [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above M7"
foreach net {VDD VSS} {
    set pins [lsort -unique [lmap box [concat {*}[lmap bpin [[$block findBTerm $net] getBPins] { $bpin getBoxes }]] { [$box getTechLayer] getName }]]
    judge [expr {$pins eq "M9"}] "$net block pins on $pins (M9)"
}

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"
