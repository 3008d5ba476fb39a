# odc scan stitching

source flow/trace.tcl

# Sort the scan flops by clock, and find the first stages of synchronizers
set domain [scan_flop_clocks $block $scan_clocks]
set flops [dict keys $domain]
set first_stages [find_first_stages $domain $asynchronous_inputs]
puts "Scan: [llength $flops] scan flops, [llength $first_stages] first stages of synchronizers"

# Find the flops whose data their own clock's internal reset forces. A flop that the
# other clock's reset forces is a synchronizer's first stage.
set reset_flops {}
dict for {clock pin} $reset_pins {
    set_case_analysis 0 [get_pins $pin]
    dict for {inst flop_clock} $domain {
        if {$flop_clock eq $clock && [sta::pin_sim_logic_value [get_pins [$inst getName]/D]] in {0 1}} {
            dict set reset_flops $inst 1
        }
    }
    unset_case_analysis [get_pins $pin]
}

# Leave out the flops that feed another clock's synchronizer, since a scan output
# would add a load to the crossing
dict for {inst clock} $domain {
    if {![dict exists $reset_flops $inst]} {
        continue
    }
    # a spare flop may later take a register without reset, or a synchronizer's first
    # stage, so no chain ends on one
    if {[string match spare_* [$inst getName]]} {
        dict unset reset_flops $inst
        continue
    }
    set pending [list [[$inst findITerm QN] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                lappend pending [[$load findITerm Y] getNet]
            } elseif {[dict exists $domain $load] && [dict get $domain $load] ne $clock} {
                dict unset reset_flops $inst
                set pending {}
                break
            }
        }
    }
}
puts "Scan: [dict size $reset_flops] scan flops set by their own clock's reset and feeding no crossing"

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

# Give each clk chain without a flop that reset sets the one nearest its west end from
# another chain that has several, in exchange for the chain's own flop nearest to it
proc reset_members {members} {
    set found {}
    foreach member $members {
        if {[dict exists $::reset_flops [lindex $member 0]]} {
            lappend found $member
        }
    }
    return $found
}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set members [dict get $groups $chain]
    if {[llength [reset_members $members]]} {
        continue
    }
    set west [tcl::mathfunc::min {*}[lmap member $members { lindex $member 1 }]]
    set height [lindex [lsort -integer [lmap member $members { lindex $member 2 }]] [expr {[llength $members] / 2}]]
    set best {}
    for {set donor 0} {$donor < $clk_chains} {incr donor} {
        set candidates [reset_members [dict get $groups $donor]]
        if {$donor == $chain || [llength $candidates] < 2} {
            continue
        }
        foreach candidate $candidates {
            set distance [expr {abs([lindex $candidate 1] - $west) + abs([lindex $candidate 2] - $height)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $donor $candidate]
            }
        }
    }
    if {$best eq ""} {
        error "scan: no flop that reset sets can be given to chain $chain"
    }
    lassign $best distance donor given
    set taken [lindex [lsort -integer -index 0 [lmap member $members {
        list [expr {abs([lindex $member 1] - [lindex $given 1]) + abs([lindex $member 2] - [lindex $given 2])}] $member
    }]] 0 1]
    set donor_members [dict get $groups $donor]
    dict set groups $donor [lreplace $donor_members [lsearch -exact $donor_members $given] [lsearch -exact $donor_members $given] $taken]
    dict set groups $chain [lreplace $members [lsearch -exact $members $taken] [lsearch -exact $members $taken] $given]
    puts "Scan: chain $chain takes [[lindex $given 0] getName] from chain $donor for [[lindex $taken 0] getName]"
}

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

    # end the chain on the flop nearest its end that reset sets, so that the scan output
    # is known after reset in functional mode. A synchronizer's first stage is never one.
    set end [llength $order]
    while {$end > 0 && (![dict exists $reset_flops [lindex $order [expr {$end - 1}]]] || [lindex $order [expr {$end - 1}]] in $first_stages)} {
        incr end -1
    }
    if {$end == 0} {
        error "scan: chain $chain holds no flop that reset sets"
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
