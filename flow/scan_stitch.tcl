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

# Order each chain gate by gate, since a scan hop between two gated branches fails hold by
# the derate on their unshared part and takes hold buffers. The flops of one clock gate
# follow each other along the band, and a gap wider than the setting starts a new piece,
# so that a gate spread along the band costs a hop rather than a long wire. Pieces in the
# upper half of the band run out and the others back, so that the chain starts and ends
# at its west or south end. The ring chain's band is upright, in the ring region.
set gap [expr {round($scan_gate_gap * $dbu)}]
set tie_nets {}
foreach {chain members} $groups {
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
        set along 1
        set across 2
    } else {
        set along 2
        set across 1
    }
    set middle [lindex [lsort -integer [lmap member $members { lindex $member $across }]] [expr {[llength $members] / 2}]]

    # sort the flops by clock gate, and cut each gate's flops at wide gaps
    set gates {}
    foreach member $members {
        set inst [lindex $member 0]
        lassign [net_source [[$inst findITerm CLK] getNet] 0] kind source
        if {$kind eq "cell"} {
            dict lappend gates [$source getName] $member
        } else {
            dict lappend gates [expr {[lindex $member $across] >= $middle ? "ungated upper" : "ungated lower"}] $member
        }
    }
    set pieces {}
    dict for {key flops} $gates {
        set piece {}
        foreach member [lsort -integer -index $along $flops] {
            if {[llength $piece] && [lindex $member $along] - [lindex $piece end $along] > $gap} {
                lappend pieces $key $piece
                set piece {}
            }
            lappend piece $member
        }
        lappend pieces $key $piece
    }

    # run the upper pieces out and the lower ones back
    set outward {}
    set homeward {}
    foreach {key piece} $pieces {
        set count [llength $piece]
        set centre [expr {[tcl::mathop::+ {*}[lmap member $piece { lindex $member $along }]] / double($count)}]
        set side [expr {[tcl::mathop::+ {*}[lmap member $piece { lindex $member $across }]] / double($count)}]
        if {$key eq "ungated upper" || ($key ne "ungated lower" && $side >= $middle)} {
            lappend outward [list $centre $piece]
        } else {
            lappend homeward [list $centre [lreverse $piece]]
        }
    }
    set order {}
    foreach entry [concat [lsort -real -index 0 $outward] [lsort -real -decreasing -index 0 $homeward]] {
        lappend order {*}[lmap member [lindex $entry 1] { lindex $member 0 }]
    }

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
    puts "Scan: chain $chain on [dict get $domain $last], [llength $order] flops in [expr {[llength $pieces] / 2}] pieces, ends at [$last getName]"
}

# Remove the ties that held the scan outputs low
foreach tie_net [lsort -unique $tie_nets] {
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
}
