# Net tracing

# The port or register that drives a net, through buffers and inverters and, with
# through_gates, through clock gates
proc net_source {net through_gates} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$through_gates && [string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list cell $inst]
        }
    }
    return {}
}

# The clock port of each scan flop, through buffers and clock gates
proc scan_flop_clocks {block clocks} {
    set domain {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [net_source [[$inst findITerm CLK] getNet] 1] kind clock
            if {$kind ne "port" || $clock ni $clocks} {
                error "scan: [$inst getName] has no clock from $clocks"
            }
            dict set domain $inst $clock
        }
    }
    return $domain
}

# Flops whose data come straight from another clock or an asynchronous input
proc find_first_stages {domain asynchronous_inputs} {
    set found {}
    dict for {inst clock} $domain {
        lassign [net_source [[$inst findITerm D] getNet] 0] kind source
        if {$kind eq "port" && $source in $asynchronous_inputs} {
            lappend found $inst
        } elseif {$kind eq "cell" && [dict exists $domain $source] && [dict get $domain $source] ne $clock} {
            lappend found $inst
        }
    }
    return $found
}
