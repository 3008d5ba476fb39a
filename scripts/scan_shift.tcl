# Scan chain trace of the final layout

source flow/settings/scan.tcl
source flow/trace.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc judge {ok text} {
    if {$ok} {
        puts "check: pass  $text"
    } else {
        puts "check: FAIL  $text"
        incr ::failures
    }
}

# Read the chain lengths that the stitching reported
set reported {}
if {![file readable $::env(SCAN_REPORT)]} {
    error "check: no scan report $::env(SCAN_REPORT)"
}
set channel [open $::env(SCAN_REPORT)]
while {[gets $channel line] >= 0} {
    if {[regexp {^Scan: chain ([0-9]+) on (\S+), ([0-9]+) flops\M.*, ends at (\S+)$} $line -> chain clock length last]} {
        dict set reported $chain [list $clock $length [string map {\\ {}} $last]]
    }
}
close $channel
judge [expr {[dict size $reported] == $scan_chains}] "[dict size $reported] chains in the scan report $::env(SCAN_REPORT) ($scan_chains)"

# Walk each chain back from its scan output, counting flops and inversions
set domain [scan_flop_clocks $block $scan_clocks]
set arguments {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops 0
    set inversions 0
    set clocks {}
    set last ""
    set start ""
    set seen {}
    while {$net ne "NULL"} {
        if {[dict exists $seen $net]} {
            set start "a loop at net [$net getName]"
            break
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set start [$bterm getName]
            }
        }
        if {$start ne ""} {
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set start "undriven net [$net getName]"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } elseif {[dict exists $domain $inst] && [[$driver getMTerm] getName] eq "QN"} {
            if {$last eq ""} {
                set last [string map {\\ {}} [$inst getName]]
            }
            incr flops
            incr inversions
            lappend clocks [dict get $domain $inst]
            set net [[$inst findITerm SI] getNet]
        } else {
            set start "[$inst getName] ($master)"
            break
        }
    }
    set clocks [lsort -unique $clocks]
    set invert [expr {$inversions % 2}]
    incr chained $flops
    judge [expr {$start eq "scan_in\[$chain\]"}] "chain $chain traced from scan_out\[$chain\] back to $start through $flops flops and [expr {$inversions - $flops}] inverters"
    if {[dict exists $reported $chain]} {
        lassign [dict get $reported $chain] clock length reported_last
        judge [expr {$flops == $length && $clocks eq $clock}] "chain $chain has $flops flops on $clocks, the scan report $length on $clock"
        judge [expr {$last eq $reported_last}] "chain $chain ends at $last, the scan report at $reported_last"
    }
    puts [format "check: chain %d length %d, %s" $chain $flops [expr {$invert ? "inverts" : "does not invert"}]]
    lappend arguments "+chain${chain}_length=$flops" "+chain${chain}_invert=$invert"
}
judge [expr {$chained == [dict size $domain]}] "$chained of [dict size $domain] scan flops in chains"

# Hand the lengths and inversions to the testbench
set channel [open $::env(SCAN_ARGUMENTS) w]
puts $channel [join $arguments \n]
close $channel
puts "check: chain lengths written to $::env(SCAN_ARGUMENTS)"

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"
