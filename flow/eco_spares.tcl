# odc metal-only ECO on the spare cell pool

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/scan.tcl
source flow/settings/eco.tcl
source flow/settings/eco_spares.tcl
set_thread_count $route_threads
set reports $::env(STAGE_REPORTS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set db [ord::get_db]

# Add the fast corner
foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}
set sram_libs [lsearch -all -inline -glob $::env(KIT_LIBS) *$sram_master*]
define_scene slow -liberty $::env(KIT_LIBS)
define_scene fast -liberty [concat $::env(FAST_LIBS) $sram_libs]

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Hold the R stage's reserve, as the repair stage of the first ECO does
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "direction == output"]
set r_stage_ends [get_pins -hierarchical {g_way*u_way.forward_q*/D g_way*u_way.holds_q*/D g_way*u_way.bounds_ok_q*/D}]
if {![llength $sram_outputs] || [llength $r_stage_ends] < 12} {
    error "eco: the R stage's macro outputs or flag registers are missing"
}
set_max_delay [expr {[get_property [get_clocks clk] period] - $eco_r_reserve}] -through $sram_outputs -to $r_stage_ends
proc report_r_stage {name} {
    set path [find_timing_paths -path_delay max -through $::sram_outputs -to $::r_stage_ends -group_path_count 1]
    puts [format "Eco: %s, R stage setup slack %.1f ps against the clock, into %s" $name \
        [expr {[get_property $path slack] + $::eco_r_reserve}] [get_full_name [get_property $path endpoint]]]
}

# Time on extracted wires
proc measure {name} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::reports/$name.spef
    read_spef $::reports/$name.spef
    file delete $::reports/$name.spef
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set failures [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [regexp -all -line {VIOLATED} $text]]
    puts [format "Eco: %s, setup %.1f ps, hold %.1f ps, %d load limit violations" $name {*}$failures]
    report_r_stage $name
    return $failures
}

# Note each net's pins and each cell's place, orientation and size
proc layout_state {block} {
    set state {}
    foreach net [$block getNets] {
        dict set state net:[$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName / }]]
    }
    foreach inst [$block getInsts] {
        dict set state inst:[$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $state
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name in the database"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the database"
    }
    return $inst
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    expr {([lindex $values [expr {($count - 1) / 2}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

# Join a new load on an input port's net to its port buffer's output instead
proc patch_net {reference} {
    lassign $reference kind name
    if {$kind ne "db"} {
        return [dict get $::new_nets $name]
    }
    set net [find_net $name]
    set ports [$net getBTerms]
    set loads [$net getITerms]
    if {[llength $ports] == 1 && [[lindex $ports 0] getIoType] eq "INPUT" && [llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

measure eco_spares_before

# The net of a signal's buffer tree, the signal's own net or one behind its buffers,
# that has a pin nearest a cell. Repair buffered many long nets of the base layout, and a
# new load taps the tree where it passes nearest, as a repair buffer would have served it.
proc nearest_copy {net inst} {
    lassign [$inst getLocation] x y
    set best $net
    set best_distance ""
    set pending [list $net]
    while {[llength $pending]} {
        set candidate [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$candidate getITerms] {
            lassign [pin_xy $iterm] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]
                && ![string match spare_* [$load getName]]} {
                set output [[$load findITerm Y] getNet]
                if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
                    lappend pending $output
                }
            }
        }
    }
    return $best
}

# Spare flops of every drive are one kind, since repair may have sized them for their
# scan hop. A flop's cost counts its scan hop, because a synchronizer's first stage that it
# may take must drive nothing far.
proc spare_kind {master} {
    if {[string match SDFH* $master]} {
        return SDFH
    }
    return $master
}
proc scan_hop {inst} {
    if {![[$inst getMaster] isSequential]} {
        return 0
    }
    set net [[$inst findITerm QN] getNet]
    lassign [$inst getLocation] x y
    set hop 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] lx ly
            set hop [expr {max($hop, abs($lx - $x) + abs($ly - $y))}]
        }
    }
    return $hop
}

# Free spares by cluster and kind. A gate is free while its output is open, a flop while
# its data input is on a tie net.
proc is_tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
set free {}
set spare_count 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_([A-Za-z0-9]+)_([0-9]+)$} [$inst getName] -> cluster kind number] || $kind eq "tie"} {
        continue
    }
    incr spare_count
    set master [$inst getMaster]
    if {[$master isSequential]} {
        set open [is_tie_net [[$inst findITerm D] getNet]]
    } else {
        set open [expr {[[$inst getFirstOutput] getNet] eq "NULL"}]
    }
    if {$open} {
        dict lappend free $cluster/[spare_kind [$master getName]] $inst
    }
}
puts "Eco: $spare_count spare cells, [llength [concat {*}[dict values $free]]] free"

proc take_spare {cluster master x y} {
    set key $cluster/[spare_kind $master]
    if {![dict exists $::free $key] || ![llength [dict get $::free $key]]} {
        return NULL
    }
    set best ""
    set best_distance 0
    foreach inst [dict get $::free $key] {
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y) + [scan_hop $inst]}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set list [dict get $::free $key]
    set index [lsearch -exact $list $best]
    dict set ::free $key [lreplace $list $index $index]
    return $best
}

proc spare_cluster {inst} {
    regexp {^spare_(.+)_[A-Za-z0-9]+_[0-9]+$} [$inst getName] -> cluster
    return $cluster
}

# The nearest free spare of a kind in any cluster
proc take_nearest_spare {master x y} {
    set best ""
    set best_distance 0
    dict for {key list} $::free {
        if {[lindex [split $key /] end] ne [spare_kind $master]} {
            continue
        }
        foreach inst $list {
            lassign [$inst getLocation] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
                set best_key $key
            }
        }
    }
    if {$best eq ""} {
        return NULL
    }
    set list [dict get $::free $best_key]
    set index [lsearch -exact $list $best]
    dict set ::free $best_key [lreplace $list $index $index]
    return $best
}

proc give_back {cluster inst} {
    dict lappend ::free $cluster/[spare_kind [[$inst getMaster] getName]] $inst
}

# Read the patch, and give each cell and new register the cluster of the first changed
# register that it feeds
source $::env(ECO_PATCH)
proc cluster_of {name} {
    foreach {pattern cluster} $::eco_spare_clusters {
        if {[regexp -- $pattern $name]} {
            return $cluster
        }
    }
    error "eco: no spare cluster for $name"
}
set driver_of {}
set cells {}
foreach cell $eco_cells {
    lassign $cell name master source connections
    dict set cells $name [list $master $connections]
    foreach connection $connections {
        lassign $connection pin kind net
        if {$kind eq "new" && $pin in {Y CON SN QN Q}} {
            dict set driver_of $net $name
        }
    }
}
set owners {}
set cluster {}
set starts {}
foreach endpoint $eco_endpoints {
    lassign $endpoint kind name inst_name pin reference
    lappend starts [cluster_of $name] [lindex $reference 1]
}
foreach flop $eco_flops {
    lassign $flop name source master d_reference
    dict set cluster flop:$name [cluster_of $name]
    lappend starts [cluster_of $name] [lindex $d_reference 1]
}
foreach {owner net} $starts {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {![dict exists $driver_of $net] || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set name [dict get $driver_of $net]
        if {![dict exists $owners $name] || $owner ni [dict get $owners $name]} {
            dict lappend owners $name $owner
        }
        foreach connection [lindex [dict get $cells $name] 1] {
            lassign $connection pin kind input
            if {$kind eq "new" && $pin ni {Y CON SN QN Q}} {
                lappend pending $input
            }
        }
    }
}
dict for {name value} $cells {
    if {![dict exists $owners $name]} {
        error "eco: patch cell $name feeds no changed register"
    }
}

# Copy each gate that feeds the registers of several clusters into each of them, so that
# no net of the change runs between clusters. A copy's output net takes the cluster's name
# as a suffix, and the copies and registers of that cluster read it.
proc cloned {net home} {
    if {[dict exists $::driver_of $net] && [llength [dict get $::owners [dict get $::driver_of $net]]] > 1} {
        return ${net}_$home
    }
    return $net
}
set copies {}
set shared 0
dict for {name value} $cells {
    lassign $value master connections
    set homes [dict get $owners $name]
    if {[llength $homes] > 1} {
        incr shared
    }
    foreach home $homes {
        set copy [expr {[llength $homes] > 1 ? "${name}_$home" : $name}]
        set rewired {}
        foreach connection $connections {
            lassign $connection pin kind net
            if {$kind eq "new"} {
                set net [cloned $net $home]
            }
            lappend rewired [list $pin $kind $net]
        }
        dict set copies $copy [list $master $rewired]
        dict set cluster $copy $home
    }
}
set cells $copies
set endpoints {}
foreach endpoint $eco_endpoints {
    lassign $endpoint kind name inst_name pin reference
    lassign $reference net_kind net
    if {$net_kind eq "new"} {
        set reference [list new [cloned $net [cluster_of $name]]]
    }
    lappend endpoints [list $kind $name $inst_name $pin $reference]
}
set eco_endpoints $endpoints
set flops {}
foreach flop $eco_flops {
    lassign $flop name source master d_reference qn_reference candidates
    lassign $d_reference net_kind net
    if {$net_kind eq "new"} {
        set d_reference [list new [cloned $net [cluster_of $name]]]
    }
    lappend flops [list $name $source $master $d_reference $qn_reference $candidates]
}
set eco_flops $flops
puts "Eco: $shared patch cells feed registers of several clusters and are copied into each, [dict size $cells] cells in all"

# Known places of the patch's nets: the pins of existing nets, and the changed registers
set known {}
dict for {name value} $cells {
    foreach connection [lindex $value 1] {
        lassign $connection pin kind net
        if {$kind eq "db" && ![dict exists $known db:$net]} {
            set places {}
            foreach iterm [[patch_net [list db $net]] getITerms] {
                lappend places [pin_xy $iterm]
            }
            dict set known db:$net $places
        }
    }
}
foreach endpoint $eco_endpoints {
    lassign $endpoint kind name inst_name pin reference
    dict lappend known new:[lindex $reference 1] [[find_inst $inst_name] getLocation]
}

# Bind every cell and register to a free spare of its kind in its cluster, nearest to the
# median of the places it connects to. Those with known places go first, and passes then
# move each to a nearer free spare of its cluster once all are bound. Passes that took the
# nearest spare of any cluster scattered the cones, and the R stage of way 2 missed by
# 10.3 ps (run eco-metal-2).
set members {}
dict for {name value} $cells {
    lassign $value master connections
    dict set members $name [list $master [dict get $cluster $name] $connections]
}
foreach flop $eco_flops {
    lassign $flop name source master d_reference qn_reference
    dict set members flop:$name [list $master [dict get $cluster flop:$name] \
        [list [list D {*}$d_reference] [list QN {*}$qn_reference]]]
}

# Report each cluster's need by kind, from which the pool's counts are sized
set needs {}
dict for {name value} $members {
    lassign $value master home
    dict incr needs $home/[spare_kind $master]
}
foreach key [lsort [dict keys $needs]] {
    puts "Eco: cluster $key needs [dict get $needs $key]"
}
proc place_of {name} {
    lassign [$::bound($name) getLocation] x y
    return [list $x $y]
}
proc target_of {name} {
    lassign [dict get $::members $name] master cluster connections
    set xs {}
    set ys {}
    foreach connection $connections {
        lassign $connection pin kind net
        set places {}
        if {[dict exists $::known $kind:$net]} {
            set places [dict get $::known $kind:$net]
        }
        if {$kind eq "new"} {
            foreach other [dict get $::net_members $net] {
                if {$other ne $name && [info exists ::bound($other)]} {
                    lappend places [place_of $other]
                }
            }
        }
        foreach place $places {
            lappend xs [lindex $place 0]
            lappend ys [lindex $place 1]
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [median $xs] [median $ys]]
}
set net_members {}
dict for {name value} $members {
    foreach connection [lindex $value 2] {
        lassign $connection pin kind net
        if {$kind eq "new"} {
            dict lappend net_members $net $name
        }
    }
}
dict for {net names} $net_members {
    dict set net_members $net [lsort -unique $names]
}
set unbound [dict keys $members]
while {[llength $unbound]} {
    set ranked {}
    foreach name $unbound {
        set target [target_of $name]
        if {[llength $target]} {
            lappend ranked [list $name $target]
        }
    }
    if {![llength $ranked]} {
        error "eco: [llength $unbound] patch cells connect to nothing placed"
    }
    set left {}
    set ranked_names [lmap entry $ranked { lindex $entry 0 }]
    foreach name $unbound {
        if {$name ni $ranked_names} {
            lappend left $name
        }
    }
    foreach entry $ranked {
        lassign $entry name target
        lassign [dict get $members $name] master home
        set spare [take_spare $home $master {*}$target]
        if {$spare eq "NULL"} {
            set spare [take_nearest_spare $master {*}$target]
            if {$spare eq "NULL"} {
                error "eco: no free $master is left for $name"
            }
            set planned $home
            regexp {^spare_(.+)_[A-Za-z0-9]+_[0-9]+$} [$spare getName] -> home
            dict set members $name [lreplace [dict get $members $name] 1 1 $home]
            puts "Eco: cluster $planned has no free $master left, so $name takes one of cluster $home"
        }
        set bound($name) $spare
    }
    set unbound $left
}
for {set pass 1} {$pass <= $eco_spare_passes} {incr pass} {
    set moves 0
    dict for {name value} $members {
        lassign $value master home
        lassign [target_of $name] x y
        lassign [place_of $name] old_x old_y
        set spare [take_spare $home $master $x $y]
        if {$spare eq "NULL"} {
            continue
        }
        lassign [$spare getLocation] new_x new_y
        if {abs($new_x - $x) + abs($new_y - $y) < abs($old_x - $x) + abs($old_y - $y)} {
            give_back [spare_cluster $bound($name)] $bound($name)
            set bound($name) $spare
            dict set members $name [lreplace $value 1 1 [spare_cluster $spare]]
            incr moves
        } else {
            give_back [spare_cluster $spare] $spare
        }
    }
    puts "Eco: binding pass $pass moves $moves cells to nearer spares"
    if {!$moves} {
        break
    }
}

# Wire the patch. A register's output net is its spare flop's scan net, which keeps the
# chain and takes the register's loads as well.
set old [layout_state $block]
global_route -start_incremental
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend kept_nets [$net getName]
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
# A bound flop's scan net, its inverted output, takes the register's name with the suffix
# _n, by which sign-off's crossing entries know it. Named as the register itself, it made
# sign-off's RTL comparison pair the register with its complement, and the next states of
# the four registers with logic ahead of them, and of a register that reads one, differed
# (run eco11).
set new_nets {}
set renamed {}
foreach flop $eco_flops {
    lassign $flop name source master d_reference qn_reference
    set net [[$bound(flop:$name) findITerm QN] getNet]
    if {[$block findNet ${name}_n] ne "NULL"} {
        error "eco: a net is already named ${name}_n"
    }
    dict set renamed [$net getName] ${name}_n
    $net rename ${name}_n
    if {[lindex $qn_reference 0] eq "new"} {
        dict set new_nets [lindex $qn_reference 1] $net
    }
}
dict for {net names} $net_members {
    if {![dict exists $new_nets $net]} {
        dict set new_nets $net [odb::dbNet_create $block $net]
    }
}
foreach endpoint $eco_endpoints {
    set reference [lindex $endpoint 4]
    if {[lindex $reference 0] eq "new" && ![dict exists $new_nets [lindex $reference 1]]} {
        dict set new_nets [lindex $reference 1] [odb::dbNet_create $block [lindex $reference 1]]
    }
}
set used 0
set added_loads {}
set old_pins {}
dict for {name value} $members {
    lassign $value master home connections
    set spare $bound($name)
    foreach connection $connections {
        lassign $connection pin kind net
        if {[string match flop:* $name] && $pin eq "QN"} {
            continue
        }
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        set target [patch_net [list $kind $net]]
        if {$kind eq "db" && [$iterm isInputSignal]} {
            set target [nearest_copy $target $spare]
            if {![dict exists $old_pins [$target getName]]} {
                dict set old_pins [$target getName] [lmap other [$target getITerms] { pin_xy $other }]
            }
            dict lappend added_loads [$target getName] $iterm
        }
        $iterm connect $target
    }
    incr used
    lassign [$spare getLocation] x y
    puts [format "Eco: %s takes %s (%s) at %.2f %.2f" $name [$spare getName] $home [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set cone_ends {}
foreach endpoint $eco_endpoints {
    lassign $endpoint kind name inst_name pin reference
    set iterm [[find_inst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect [patch_net $reference]
    lappend cone_ends [[find_inst $inst_name] getName]/$pin
    puts "Eco: $kind $name now takes [lindex $reference 1] at $pin"
}
foreach flop $eco_flops {
    lappend cone_ends [$bound(flop:[lindex $flop 0]) getName]/D
}

# Buffer each long new net with spare buffers taken along it, and each existing net whose
# new loads lie far from its old pins. A scan input stays on the driver's side, so that
# the chain keeps its hop. The first buffer of a net that a cell drives is the free one
# nearest that cell on the way, since the base layout's registers and gates that the cones
# read are weak and drove the wire to far clusters past the load limits (run eco-metal-3).
# The free spare buffer nearest a point among those that lie on the way from a source to
# a sink, within eco_spare_detour of the straight distance, or within near um of the
# source, or NULL
proc buffer_on_way {source sink x y {near 0.0} {detour ""}} {
    if {$detour eq ""} {
        set detour $::eco_spare_detour
    }
    lassign $source sx sy
    lassign $sink tx ty
    set direct [expr {abs($tx - $sx) + abs($ty - $sy)}]
    set spare ""
    set best 0
    dict for {key list} $::free {
        if {[lindex [split $key /] end] ni $::eco_spare_buffers} {
            continue
        }
        foreach inst $list {
            lassign [$inst getLocation] bx by
            set way [expr {abs($bx - $sx) + abs($by - $sy) + abs($tx - $bx) + abs($ty - $by)}]
            if {$way > $detour * $direct && abs($bx - $sx) + abs($by - $sy) > $near * $::dbu} {
                continue
            }
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$spare eq "" || $distance < $best} {
                set spare $inst
                set best $distance
                set spare_key $key
            }
        }
    }
    if {$spare eq ""} {
        return NULL
    }
    set list [dict get $::free $spare_key]
    set index [lsearch -exact $list $spare]
    dict set ::free $spare_key [lreplace $list $index $index]
    return $spare
}
# Steps first to last-1 of a net's chain of buffers. Returns the net and the source that
# a later call goes on from, or nothing once the loads are near enough or no buffer is free.
proc buffer_far_loads {net source loads span near_source first last} {
    set span_limit [expr {$span * $::dbu}]
    for {set step $first} {$step < $last} {incr step} {
        lassign $source dx dy
        set span 0
        set xs {}
        set ys {}
        foreach load $loads {
            lassign [pin_xy $load] lx ly
            set span [expr {max($span, abs($lx - $dx) + abs($ly - $dy))}]
            lappend xs $lx
            lappend ys $ly
        }
        if {![llength $loads] || $span <= $span_limit} {
            return {}
        }
        set lx [median $xs]
        set ly [median $ys]
        set pieces [expr {int(ceil($span / $span_limit))}]
        if {$step == 0 && $near_source} {
            # the first buffer as near the source as the pool has one, so that a weak
            # driver sees only a short wire. One beside the source serves whatever the
            # loads' direction: loads on both sides have their median beside the source,
            # where the way leaves no room (an inverter read by all four ways, eco-metal-6).
            set spare [buffer_on_way $source [list $lx $ly] $dx $dy $::eco_spare_near]
        } else {
            set spare [buffer_on_way $source [list $lx $ly] [expr {$dx + ($lx - $dx) / $pieces}] [expr {$dy + ($ly - $dy) / $pieces}]]
        }

        # A stage that finds no free buffer on its way takes one further off it, since a
        # net left unbuffered fails its load limit for certain: on lookups-12, 18 nets of
        # 40 to 70 um found none within the detour once the buffer field was spent.
        # A first buffer that finds none beside a weak source takes the one on the way
        # nearest the source: on lookups-16 the one nearest the way's first piece lay
        # beside the loads, and an INVx1 drove 70 um of a ring net to it at 346.8 ps.
        if {$spare eq "NULL" && $step == 0 && $near_source} {
            set spare [buffer_on_way $source [list $lx $ly] $dx $dy]
        }
        if {$spare eq "NULL"} {
            set spare [buffer_on_way $source [list $lx $ly] [expr {$dx + ($lx - $dx) / $pieces}] [expr {$dy + ($ly - $dy) / $pieces}] 0.0 $::eco_spare_last_detour]
        }
        if {$spare eq "NULL"} {
            puts [format "Eco: %s, new loads %.0f um away, has no free spare buffer on its way" [$net getName] [expr {$span / double($::dbu)}]]
            lappend ::unbuffered [$net getName]
            return {}
        }
        set far [odb::dbNet_create $::block [$net getName]_far$step]
        foreach load $loads {
            $load disconnect
            $load connect $far
        }
        foreach iterm [$spare getITerms] {
            if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
        }
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
        [$spare findITerm Y] connect $far
        lappend ::spare_buffers [$spare getName]
        puts [format "Eco: %s, new loads %.0f um away, takes spare buffer %s" [$net getName] [expr {$span / double($::dbu)}] [$spare getName]]
        set net $far
        set source [pin_xy [$spare findITerm Y]]
    }
    return [list $net $source]
}
set unbuffered {}
set spare_buffers {}

# The nets to buffer, the farthest new loads first, so that the nets that need a buffer
# most take the free ones beside their drivers before shorter ones do. Taken in the order
# of new and then existing nets, the inverter that all four ways read found the field's
# buffers beside it taken (eco-metal-7).
set jobs {}
dict for {net_name net} $new_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] ne "SI"} {
            lappend loads $iterm
        }
    }
    if {$driver ne ""} {
        # a macro's output drives far enough; a cell's first buffer goes beside it
        lappend jobs [list $net [pin_xy $driver] $loads $eco_spare_buffer_span \
            [expr {![[[$driver getInst] getMaster] isBlock]}]]
    }
}
dict for {net_name loads} $added_loads {
    set net [$block findNet $net_name]
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [pin_xy $load] x y
        lappend xs $x
        lappend ys $y
    }
    set x [median $xs]
    set y [median $ys]
    set source ""
    set best 0
    foreach place [dict get $old_pins $net_name] {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$source eq "" || $distance < $best} {
            set source $place
            set best $distance
        }
    }

    # A driver of the weakest drive carries the whole wire to the new loads, whatever old
    # pins lie near them, so their span counts from the driver. Two ring nets that an
    # INVx1 and an AND3x1 drive from the ring region's south end reached 364.7 ps of slew
    # with the loads that the STATUS logic added near old pins 80 um away (eco-metal-15).
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {x1_ASAP7|xp[0-9]+_ASAP7} [[[$iterm getInst] getMaster] getName]]} {
            set source [pin_xy $iterm]
        }
    }
    lappend jobs [list $net $source $loads $eco_spare_tap_span 1]
}
set ordered {}
foreach job $jobs {
    lassign $job net source loads
    lassign $source sx sy
    set reach 0
    foreach load $loads {
        lassign [pin_xy $load] lx ly
        set reach [expr {max($reach, abs($lx - $sx) + abs($ly - $sy))}]
    }
    lappend ordered [list $reach [[lindex $job 0] getName] $job]
}
# Every net's first buffer, then the rest of the chains, so that a long net's later buffers
# do not take those beside another net's driver. Chains taken whole used the four buffers
# beside the inverter that all four ways read as the second and third buffers of longer
# nets (eco-metal-8).
set going {}
foreach item [lsort -integer -decreasing -index 0 [lsort -index 1 $ordered]] {
    lassign [lindex $item 2] net source loads span near_source
    set state [buffer_far_loads $net $source $loads $span $near_source 0 1]
    if {[llength $state]} {
        lappend going [list {*}$state $loads $span]
    }
}
foreach job $going {
    lassign $job net source loads span
    buffer_far_loads $net $source $loads $span 0 1 3
}
set buffered [llength $spare_buffers]
puts "Eco: [llength [dict keys $members]] patch cells and registers bound to spares, $buffered spare buffers on long nets, [llength $unbuffered] long nets without one"
foreach name $kept_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}

# Route again every net whose pins changed, on the lower layers, and nothing else
set_routing_layers -signal $eco_spare_layers -clock $clock_layers
global_route -end_incremental
set touched {}
set cell_changes 0
dict for {key value} [layout_state $block] {
    if {[string match inst:* $key]} {
        if {![dict exists $old $key] || [dict get $old $key] ne $value} {
            incr cell_changes
            puts "Eco: cell changed: [string range $key 5 end]"
        }
        continue
    }
    if {![dict exists $old $key] || [dict get $old $key] ne $value} {
        dict set touched [string range $key 4 end] 1
    }
}
dict for {key value} $old {
    if {[string match net:* $key] && [$block findNet [string range $key 4 end]] eq "NULL"
        && ![dict exists $renamed [string range $key 4 end]]} {
        error "eco: net [string range $key 4 end] was removed"
    }
}
if {$cell_changes} {
    error "eco: $cell_changes cells were added, moved, turned or resized, where only wires may change"
}
set rerouted [lsort [dict keys $touched]]
foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Eco: [llength $rerouted] nets routed again"
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/eco_spares_drc.rpt -verbose 1
set antennas [check_antennas]
puts "Eco: $antennas antenna violations"
global_connect
check_placement
drt::check_drc -output_file $reports/eco_spares_final_drc.rpt
set channel [open $reports/eco_spares_final_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "Eco: $router_violations router violations"

# Write the layout before extraction, which drops the router's patches
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
set channel [open $reports/eco_spares_nets.txt w]
puts $channel [join $rerouted \n]
close $channel

# The spare flop that each new register took, for the equivalence check, which knows a
# register by its cell's name
set channel [open [file rootname $::env(STAGE_OUT)]_registers.txt w]
puts $channel "# register spare_flop, written by flow/eco_spares.tcl"
foreach flop $eco_flops {
    puts $channel "[lindex $flop 0] [$bound(flop:[lindex $flop 0]) getName]"
}
close $channel

# Time the result
set failures [measure eco_spares_after]
foreach pin $cone_ends {
    puts [format "Eco: cone endpoint %s, setup %.1f ps, hold %.1f ps" $pin \
        [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
}
report_worst_slack -max -digits 1 > $reports/eco_spares_wns.rpt
report_worst_slack -min -digits 1 > $reports/eco_spares_hold.rpt
report_tns -max -digits 1 > $reports/eco_spares_tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew capacitance fanout} > $reports/eco_spares_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -fields {slew capacitance fanout} > $reports/eco_spares_hold_paths.rpt
puts [format "Eco: used %d spares, %d nets routed again, %d router violations, %d antenna violations" \
    [expr {$used + $buffered}] [llength $rerouted] $router_violations $antennas]
if {[lindex $failures 0] < 0 || [lindex $failures 1] < $eco_least_hold || [lindex $failures 2] || $router_violations || $antennas} {
    puts "Eco: violations are left"
}
