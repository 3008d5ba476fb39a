# odc pins

source flow/load.tcl
source flow/settings/pins.tcl

# Read the pin order
set pins {north {} south {} west {} east {}}
set channel [open $pin_order_file]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    lassign $line edge port
    if {![dict exists $pins $edge]} {
        error "pins: unknown edge $edge in $pin_order_file"
    }
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $port -> bus first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            dict lappend pins $edge "$bus\[$bit\]"
        }
    } else {
        dict lappend pins $edge $port
    }
}
close $channel

# Hold the list to the design's ports, each exactly once
set listed [concat {*}[dict values $pins]]
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
foreach port $ports {
    if {[llength [lsearch -all -exact $listed $port]] != 1} {
        error "pins: port $port is listed [llength [lsearch -all -exact $listed $port]] times in $pin_order_file"
    }
}
foreach port $listed {
    if {$port ni $ports} {
        error "pins: $pin_order_file lists $port, which the design lacks"
    }
}

# Find the centre region between the two macro groups
set die [$block getDieArea]
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set edges [lsort -integer -index 0 $edges]
set widest 0
for {set i 1} {$i < [llength $edges]} {incr i} {
    set gap_start [lindex $edges [expr {$i - 1}] 1]
    set gap [expr {[lindex $edges $i 0] - $gap_start}]
    if {$gap > $widest} {
        set widest $gap
        set centre [expr {$gap_start + $gap / 2}]
    }
}
puts [format "Pins: centre region %.1f um wide about x = %.1f um" [expr {double($widest) / $dbu}] [expr {double($centre) / $dbu}]]

# Place each edge's pins in order on its own tracks
foreach edge {north south west east} {
    set names [dict get $pins $edge]
    if {$edge in {north south}} {
        set layer [[[ord::get_db] getTech] findLayer $vertical_pin_layer]
        set middle $centre
        set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
    } else {
        set layer [[[ord::get_db] getTech] findLayer $horizontal_pin_layer]
        set middle [expr {([$die yMin] + [$die yMax]) / 2}]
        set x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
    }
    set tracks [$block findTrackGrid $layer]
    if {$edge in {north south}} {
        lassign [$tracks getGridPatternX 0] offset count pitch
    } else {
        lassign [$tracks getGridPatternY 0] offset count pitch
    }
    # close the north and south pins up where the centre region is too narrow for them
    set tracks [dict get $pin_pitch_tracks $edge]
    if {$edge in {north south}} {
        set tracks [expr {min($tracks, $widest / ([llength $names] * $pitch))}]
    }
    set step [expr {$tracks * $pitch}]
    set start [expr {$middle - $step * ([llength $names] - 1) / 2}]
    set start [expr {$offset + round(double($start - $offset) / $pitch) * $pitch}]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $step}]
        if {$edge in {north south}} {
            set x $along
        } else {
            set y $along
        }
        place_pin -pin_name $name -layer [$layer getName] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -force_to_die_boundary
        incr index
    }
    puts [format "Pins: %d on the %s edge over %.1f um" [llength $names] $edge [expr {double($step) * ([llength $names] - 1) / $dbu}]]
}

write_db $::env(STAGE_OUT)
