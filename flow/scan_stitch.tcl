# odc scan stitching

source flow/trace.tcl

# Sort the scan flops by clock, and find the first stages of synchronizers
set domain [scan_flop_clocks $block $scan_clocks]
set flops [dict keys $domain]
set first_stages [find_first_stages $domain $asynchronous_inputs]
puts "Scan: [llength $flops] scan flops, [llength $first_stages] first stages of synchronizers"

# Share the flops out: chains of clk by height, the ring chain on its own
set clk_chains [expr {$scan_chains - 1}]
set clk_flops {}
set ring_flops {}
foreach inst $flops {
    lassign [$inst getLocation] x y
    if {[dict get $domain $inst] eq $ring_clock} {
        lappend ring_flops [list $inst $x $y]
    } else {
        lappend clk_flops [list $inst $x $y]
    }
}
set clk_flops [lsort -integer -index 2 $clk_flops]
set groups {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * [llength $clk_flops] / $clk_chains}]
    set last [expr {($chain + 1) * [llength $clk_flops] / $clk_chains - 1}]
    dict set groups $chain [lrange $clk_flops $first $last]
}
dict set groups $ring_chain $ring_flops

# Order each chain east along its upper half and back west along its lower half,
# so that it starts and ends at the west edge
set tie_nets {}
foreach {chain members} $groups {
    set members [lsort -integer -index 2 $members]
    set half [expr {[llength $members] / 2}]
    set outward [lsort -integer -index 1 [lrange $members $half end]]
    set homeward [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set order [lmap member [concat $outward $homeward] { lindex $member 0 }]

    # move a first stage away from the end of the chain
    set end [llength $order]
    while {$end > 0 && [lindex $order [expr {$end - 1}]] in $first_stages} {
        incr end -1
    }
    if {$end == 0} {
        error "scan: chain $chain holds only first stages of synchronizers"
    }
    set last [lindex $order [expr {$end - 1}]]
    set order [concat [lreplace $order [expr {$end - 1}] [expr {$end - 1}]] [list $last]]

    # wire the chain from its scan_in port through each flop to its scan_out buffer
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan: scan_out\[$chain\] has no buffer to take the chain"
    }
    lappend tie_nets [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $net
    puts "Scan: chain $chain on [dict get $domain $last], [llength $order] flops, ends at [$last getName]"
}

# Remove the ties that held the scan outputs low
foreach tie_net [lsort -unique $tie_nets] {
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
}
