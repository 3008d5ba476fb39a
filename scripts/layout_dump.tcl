# Placement and clock tree dump

foreach lef $::env(KIT_LEFS) {
    read_lef $lef
}
read_def $::env(DUMP_DEF)
set block [ord::get_db_block]
set out [open $::env(DUMP_FILE) w]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_um {box} {
    return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    return "[um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
}

# Write the die and the placement regions
puts $out "D [box_um [$block getDieArea]]"
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $out "R [$region getName] [box_um $box]"
    }
}

# Write every placed cell but fill and taps, with its kind
set index [dict create]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[string match FILLER* $cell] || [string match TAPCELL* $cell] || [string match DECAP* $cell]} {
        continue
    }
    if {[$master isBlock]} {
        set kind macro
    } elseif {[regexp {^(S?DFF|SDF|DHL|DLL|ASYNC)} $cell]} {
        set kind flop
    } elseif {[string match ICG* $cell]} {
        set kind gate
    } else {
        set kind logic
    }
    dict set index $inst $count
    puts $out "I $count [$inst getName] $kind [box_um [$inst getBBox]]"
    incr count
}

# Write the small signal nets as lists of cells, for the units of unnamed cells
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set members {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $index $inst]} {
            lappend members [dict get $index $inst]
        }
    }
    if {[llength $members] > 1 && [llength $members] <= 40} {
        puts $out "N $members"
    }
}

# Trace each clock from its port through buffers, inverters and gates
set segments 0
foreach port $::env(DUMP_CLOCKS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        puts "dump: no clock port $port"
        exit 1
    }
    set box [$bterm getBBox]
    set start "[um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
    set queue [list [list [$bterm getNet] $start 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net from level
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set to [location $iterm]
            set master [$inst getMaster]
            set sink node
            if {[$master isBlock] || [regexp {^(S?DFF|SDF|DHL|DLL)} [$master getName]]} {
                set sink sink
            }
            puts $out "C $port $level $sink $from $to"
            incr segments
            if {$sink eq "node"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $to [expr {$level + 1}]]
                    }
                }
            }
        }
    }
}
close $out
puts "dump: $count cells and $segments clock segments"
