# Slew at every pin of the clock trees

source scripts/check_load.tcl
source flow/settings/cts.tcl

# Walk each clock from its port through buffers, inverters and clock gates
set pins {}
set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend pins $source
        lappend pending [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set seen {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [get_pins [$iterm getName /]]
        lappend pins $pin
        if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        set cell [get_cells [$inst getName]]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}

# Hold every pin to the limit
set over 0
set worst ""
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        error "check: no slew at [get_full_name $pin]"
    }
    if {$worst eq "" || $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $clock_slew_limit} {
        if {$over < 10} {
            puts [format "check: %s has %.1f ps of slew" [get_full_name $pin] $slew]
        }
        incr over
    }
}
puts [format "check: %d clock tree pins in %s mode at the %s corner, worst slew %.1f ps at %s, limit %.0f ps" \
    [llength $pins] $mode $corner $worst $worst_pin $clock_slew_limit]
if {$over} {
    error "check: $over clock tree pins over $clock_slew_limit ps of slew"
}
puts "check: clock slew PASS"
