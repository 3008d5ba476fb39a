# SRAM clock pins, each on a leaf of its own

source scripts/check_load.tcl
source flow/settings/cts.tcl

# Hold the clock pin of every SRAM to the slew limit
set srams 0
set failed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    incr srams
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_register_clock]} {
            continue
        }

        # the pin must be the only load of its buffer
        set net [[$inst findITerm [get_name $pin]] getNet]
        set loads [expr {[llength [$net getITerms]] - 1}]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
            }
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $driver eq ""} {
            error "check: [get_full_name $pin] has no slew or no driver"
        }
        set verdict ok
        if {$slew > $clock_slew_limit || $loads != 1} {
            set verdict FAIL
            incr failed
        }
        puts [format "check: %-40s %.1f ps from %s with %d loads, %s" [get_full_name $pin] $slew [$driver getName] $loads $verdict]
    }
}
if {$srams != $sram_count} {
    error "check: found $srams $sram_master instances, expected $sram_count"
}
if {$failed} {
    error "check: $failed SRAM clock pins over $clock_slew_limit ps or sharing their buffer"
}
puts "check: SRAM clock slew PASS"
