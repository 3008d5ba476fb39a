# Power and static IR drop

set out $::env(POWER_OUT)
set step $::env(POWER_STEP)
set supply_volts $::env(POWER_SUPPLY_V)
set macro_mw $::env(POWER_MACRO_MW)
set limit_pct $::env(POWER_IR_LIMIT_PCT)
set_thread_count $::env(POWER_THREADS)

# Check the inputs
set inputs [concat $::env(KIT_LEFS) [list $::env(POWER_DEF)]]
if {$step eq "power"} {
    lappend inputs {*}$::env(POWER_LIBS) $::env(POWER_SDC) $::env(POWER_SAIF) $::env(POWER_RCX_RULES)
} else {
    lappend inputs $out/instances.tsv
}
foreach file $inputs {
    if {![file exists $file]} {
        error "power_check: no file $file"
    }
}

# Read the kit, with Liberty at the typical corner for the power step only. The solver
# adds any power set for an instance to the power of its Liberty view, so the drop is
# solved in a session of its own without Liberty, as sign-off does.
foreach lef $::env(KIT_LEFS) {
    read_lef $lef
}
if {$step eq "power"} {
    foreach lib $::env(POWER_LIBS) {
        read_liberty $lib
    }
}

# Read the final layout
puts "power_check: reading $::env(POWER_DEF)"
read_def $::env(POWER_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Take each rail's block pins. Sign-off feeds a rail over every pin shape on the pins'
# highest layer, which must be M9 here, or the solver would feed the whole top layer.
foreach net {VDD VSS} {
    set pin_shapes($net) {}
    set top_level 0
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                lappend pin_shapes($net) [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
            }
        }
    }
    set top_shapes($net) [lmap shape $pin_shapes($net) {
        if {[[lindex $shape 0] getRoutingLevel] != $top_level} continue
        set shape
    }]
    if {[llength $top_shapes($net)] == 0 || [[lindex $top_shapes($net) 0 0] getName] ne "M9"} {
        error "power_check: $net has no block pin on M9"
    }
    if {$step eq "power"} {
        puts "power_check: $net has [llength $top_shapes($net)] block pin shapes on M9"
    }
}

# Find each instance's power on the workload, and stop there in the power step
if {$step eq "power"} {
    read_sdc $::env(POWER_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl

    # Check that every logic cell has a timing view
    set unmapped {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
            continue
        }
        if {[llength [get_lib_cells -quiet */$master]] == 0} {
            lappend unmapped $master
        }
    }
    if {[llength $unmapped] > 0} {
        error "power_check: no Liberty view of [join $unmapped {, }]"
    }

    # Extract the routed wires
    puts "power_check: extracting parasitics"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(POWER_RCX_RULES)
    write_spef $out/odc.spef
    read_spef $out/odc.spef

    # Annotate the workload's activity. The simulator's SAIF holds the nets of the block
    # alone, which read_saif matches to no cell pin, so each net's toggles go to every pin on it.
    puts "power_check: reading activity $::env(POWER_SAIF)"
    set scope [split $::env(POWER_SAIF_SCOPE) /]
    set stack {}
    set duration 0
    set timescale 1e-12
    set activity [dict create]
    set stream [open $::env(POWER_SAIF)]
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\(TIMESCALE 1 (s|ms|us|ns|ps|fs)\)$} $line -> unit]} {
            set timescale [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]
        } elseif {[regexp {^\(DURATION ([0-9]+)\)$} $line -> duration]} {
        } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
            lappend stack $name
        } elseif {$line eq "(NET"} {
            lappend stack NET
        } elseif {$line eq ")"} {
            set stack [lrange $stack 0 end-1]
        } elseif {[regexp {^\((\S+) \(T0 [0-9]+\) \(T1 ([0-9]+)\) \(TX [0-9]+\) \(TC ([0-9]+)\)\)$} $line -> net high toggles]} {
            if {$stack eq [concat $scope NET]} {
                dict set activity [string map {\\ ""} $net] [list $toggles $high]
            }
        } elseif {[string match {(*} $line]} {
        } else {
            error "power_check: unparsed SAIF line: $line"
        }
    }
    close $stream
    if {$duration == 0 || [dict size $activity] == 0} {
        error "power_check: no nets or duration under $::env(POWER_SAIF_SCOPE) in $::env(POWER_SAIF)"
    }
    set seconds [expr {$duration * $timescale}]
    set pins 0
    set annotated 0
    foreach net [get_nets *] {
        set name [string map {\\ ""} [get_full_name $net]]
        set net_pins [get_pins -quiet -of_objects $net]
        incr pins [llength $net_pins]
        if {![dict exists $activity $name]} {
            continue
        }
        lassign [dict get $activity $name] toggles high
        foreach pin $net_pins {
            sta::set_power_pin_activity $pin [expr {$toggles / $seconds}] [expr {double($high) / $duration}]
            incr annotated
        }
    }
    set annotated_pct [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
    puts [format "power_check: %d of %d pins annotated (%.1f%%) from %d nets over %.0f ns" \
        $annotated $pins $annotated_pct [dict size $activity] [expr {$seconds * 1e9}]]
    if {$annotated_pct < 95.0} {
        error "power_check: activity on fewer than 95% of the pins"
    }

    # Report power by group
    report_power > $out/power.rpt
    set scene [sta::cmd_scene]
    set groups {total sequential combinational clock macro pad}
    set figures [sta::design_power $scene]
    if {[llength $figures] != 4 * [llength $groups]} {
        error "power_check: unexpected power figures: $figures"
    }
    set summary [open $out/summary.txt w]
    foreach group $groups {
        lassign [lrange $figures 0 3] internal switching leakage total
        set figures [lrange $figures 4 end]
        set group_mw($group) [expr {$total * 1e3}]
        if {$group eq "total"} {
            foreach kind {internal switching leakage} {
                puts $summary [format "%s_power_mw %.4f" $kind [expr {[set $kind] * 1e3}]]
            }
        }
        puts $summary [format "%s_power_mw %.4f" $group $group_mw($group)]
    }

    # Take each SRAM at the specified figure in place of its Liberty view, whose power
    # is a placeholder
    set sram_insts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend sram_insts [$inst getName]
        }
    }
    if {[llength $sram_insts] == 0} {
        error "power_check: no SRAM instance in the layout"
    }
    set sram_mw [expr {[llength $sram_insts] * $macro_mw}]
    set block_mw [expr {$group_mw(total) - $group_mw(macro) + $sram_mw}]
    puts $summary [format "macros %d" [llength $sram_insts]]
    puts $summary [format "macro_specified_mw %.4f" $sram_mw]
    puts $summary [format "block_power_mw %.4f" $block_mw]
    puts [format "power_check: logic %.2f mW (sequential %.2f, combinational %.2f, clock %.2f), SRAMs %d x %.1f mW, %.2f mW in all" \
        [expr {$group_mw(total) - $group_mw(macro)}] $group_mw(sequential) $group_mw(combinational) $group_mw(clock) \
        [llength $sram_insts] $macro_mw $block_mw]
    puts [format "power_check: the SRAMs' Liberty views alone give %.2f mW" $group_mw(macro)]

    # Write each instance's power, the SRAMs at the specified figure
    set sram_names [dict create]
    foreach inst $sram_insts {
        dict set sram_names [string map {\\ ""} $inst] 1
    }
    set table [open $out/instances.tsv w]
    puts $table "instance\tcell\ttotal_w"
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ ""} [get_full_name $inst]]
        if {[dict exists $sram_names $name]} {
            set watts [expr {$macro_mw * 1e-3}]
        } else {
            set watts [lindex [sta::instance_power $inst $scene] 3]
        }
        puts $table [join [list $name [get_property $inst ref_name] $watts] \t]
    }
    close $table
    close $summary
    puts "power_check: power written to $out/instances.tsv"
    exit
}

# Take the kit's resistances as sign-off does, from the platform's RC figures, which are
# kilohms a micron at each layer's least width and kilohms a cut. The platform has none
# for M8, M9 and V9, which take M7's and V8's figures. The extraction rules give M8 and
# M9 less (0.338 and 0.356 ohm a square), so this errs high.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
while {[gets $stream line] >= 0} {
    if {[regexp {^set_layer_rc -layer (M[0-9]) -resistance (\S+)} $line -> name kohms]} {
        set layer [$tech findLayer $name]
        $layer setResistance [expr {$kohms * 1e3 * [$layer getWidth] / double([$block getDbUnitsPerMicron])}]
    } elseif {[regexp {^set_layer_rc -via (V[0-9]) -resistance (\S+)} $line -> name kohms]} {
        [$tech findLayer $name] setResistance [expr {$kohms * 1e3}]
    }
}
close $stream
foreach {layer like} {M8 M7 M9 M7 V9 V8} {
    [$tech findLayer $layer] setResistance [[$tech findLayer $like] getResistance]
}
foreach {kind names} {square {M1 M2 M3 M4 M5 M6 M7 M8 M9} cut {V1 V2 V3 V4 V5 V6 V7 V8 V9}} {
    set figures {}
    foreach name $names {
        set ohms [[$tech findLayer $name] getResistance]
        if {$ohms <= 0} {
            error "power_check: no resistance for $name"
        }
        lappend figures [format "%s %.3f" $name $ohms]
    }
    puts "power_check: ohms a $kind: [join $figures {, }]"
}

# Take the drop at cells with signal pins and at the SRAMs, as sign-off does, which
# leaves out taps and fill
set loads [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] && [$master getType] ne "BLOCK"} {
        continue
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict set loads [string map {\\ ""} [$inst getName]] 1
            break
        }
    }
}

# Give each instance its power from the power step
set insts [dict create]
foreach inst [$block getInsts] {
    dict set insts [string map {\\ ""} [$inst getName]] $inst
}
set stream [open $out/instances.tsv]
gets $stream
set given 0
set given_w 0.0
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name cell watts
    if {![string is double -strict $watts]} {
        error "power_check: unparsed line in $out/instances.tsv: $line"
    }
    if {$watts <= 0} {
        continue
    }
    if {![dict exists $insts $name]} {
        error "power_check: no instance $name in $::env(POWER_DEF)"
    }
    set_pdnsim_inst_power -inst [[dict get $insts $name] getName] -power $watts
    incr given
    set given_w [expr {$given_w + $watts}]
}
close $stream
puts [format "power_check: %d instances draw %.2f mW" $given [expr {$given_w * 1e3}]]
set summary [open $out/summary.txt a]

# Solve each rail. As in sign-off, the block pins become plain wires, and one new pin
# with every M9 pin shape holds the rail at its voltage.
set failed 0
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
    puts "power_check: static drop on $net, fed over its [llength $top_shapes($net)] M9 pin shapes"
    set db_net [$block findNet $net]
    set wire [odb::dbSWire_create $db_net ROUTED]
    foreach shape $pin_shapes($net) {
        odb::dbSBox_create $wire {*}$shape STRIPE
    }
    foreach bterm [$db_net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
    set source [odb::dbBPin_create [lindex [$db_net getBTerms] 0]]
    foreach shape $top_shapes($net) {
        odb::dbBox_create $source {*}$shape
    }
    $source setPlacementStatus FIRM

    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -error_file $out/$net.error.txt
    set worst {0.0 none 0 0}
    set nodes 0
    set stream [open $out/$net.voltage.csv]
    gets $stream
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields end]]} {
            error "power_check: unparsed line in $out/$net.voltage.csv: $line"
        }
        lassign $fields inst terminal layer x y node_volts
        set inst [string map {\\ ""} $inst]
        incr nodes
        if {![dict exists $loads $inst]} {
            continue
        }
        set drop [expr {abs($node_volts - $volts)}]
        if {$drop > [lindex $worst 0]} {
            set worst [list $drop $inst $x $y]
        }
    }
    close $stream
    if {$nodes == 0 || [lindex $worst 1] eq "none"} {
        error "power_check: no cell voltages in $out/$net.voltage.csv"
    }
    lassign $worst drop inst x y
    set drop_mv [expr {$drop * 1e3}]
    set drop_pct [expr {$drop_mv / ($supply_volts * 1e3) * 100.0}]
    puts $summary [format "ir_drop_mv.%s %.3f" $net $drop_mv]
    puts $summary [format "ir_drop_pct.%s %.3f" $net $drop_pct]
    set verdict PASS
    if {$drop_pct > $limit_pct} {
        set verdict FAIL
        incr failed
    }
    puts [format "power_check: %s worst drop %.2f mV, %.3f%% of %.2f V, limit %s%%, %s, at %s (%.2f, %.2f) over %d nodes" \
        $net $drop_mv $drop_pct $supply_volts $limit_pct $verdict $inst $x $y $nodes]
}
close $summary

if {$failed > 0} {
    puts "power_check: FAIL, $failed rails over the limit"
    exit 1
}
puts "power_check: done"
