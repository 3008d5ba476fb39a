# odc floorplan

source flow/load.tcl
source flow/settings/floorplan.tcl
check_constraints

# Measure the cells as they will be after the scan swap
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram_master} {
            lappend srams $inst
        }
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} [$master getName] -> size]} {
        set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_L]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
puts [format "Floorplan: %.0f um2 of cells after scan, %.0f um2 of macros" $cell_area $macro_area]

# Take the outline fixed at RTL freeze, on whole rows and sites
set site [[[ord::get_db] findMaster $tap_master] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set m $core_margin
foreach {length pitch} [list $die_height $row_height [expr {$die_height - 2 * $m}] $row_height $die_width $site_width] {
    if {abs($length / $pitch - round($length / $pitch)) > 1e-6} {
        error "floorplan: $length um is not a whole number of $pitch um steps"
    }
}
set core_width [expr {$die_width - 2 * $m}]
set core_height [expr {$die_height - 2 * $m}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]] -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Sort the SRAMs into ways and roles by their names
if {[llength $srams] != 12} {
    error "floorplan: found [llength $srams] $sram_master instances, expected 12"
}
foreach inst $srams {
    set name [$inst getName]
    if {![regexp -nocase -- $way_pattern $name -> way]} {
        error "floorplan: no way number in SRAM $name"
    }
    set role ""
    foreach {candidate pattern} $role_patterns {
        if {[regexp -nocase -- $pattern $name]} {
            set role $candidate
        }
    }
    if {$role eq "" || [info exists sram($way,$role)]} {
        error "floorplan: SRAM $name has no role of its own in way $way"
    }
    set sram($way,$role) $inst
}

# Order the macro row from west to east
set row {}
foreach way $west_ways {
    foreach role $west_role_order {
        lappend row $sram($way,$role)
    }
}
set west_count [llength $row]
foreach way $east_ways {
    foreach role $east_role_order {
        lappend row $sram($way,$role)
    }
}
if {[llength $row] != 12} {
    error "floorplan: the way lists place [llength $row] SRAMs, expected 12"
}

# Work out the centre region from what the row leaves
set master [[lindex $row 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set group_width [expr {6 * $macro_width + 3 * $channel_width}]
set centre_width [expr {$core_width - $ring_width - 2 * $group_width}]
if {$centre_width < $least_centre_width} {
    error [format "floorplan: the centre region is %.1f um, less than %.1f um" $centre_width $least_centre_width]
}
puts [format "Floorplan: ring %.1f um, channels %.1f um, centre %.1f um" $ring_width $channel_width $centre_width]

# Place the macros, pin edges of each pair facing a shared channel
set macro_y [expr {round(($m + ($core_height - $macro_height) / 2) / $macro_y_grid) * $macro_y_grid}]
set x [expr {$m + $ring_width}]
set index 0
foreach inst $row {
    if {$index == $west_count} {
        set x [expr {$x + $centre_width}]
    }
    # the west macro of a pair is mirrored so that its pins face east
    if {$index % 2 == 0} {
        set orientation MY
    } else {
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set x [expr {$x + $macro_width}]
    if {$index % 2 == 0} {
        set x [expr {$x + $channel_width}]
    }
    incr index
}

# Cut rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Mark the west ring region, which the placement fills with the ring node
set ring_region [odb::dbRegion_create $block $ring_region_name]
odb::dbBox_create $ring_region [expr {round($m * $dbu)}] [expr {round($m * $dbu)}] \
    [expr {round(($m + $ring_width - $macro_halo) * $dbu)}] [expr {round(($die_height - $m) * $dbu)}]
puts [format "Floorplan: ring region %.1f x %.1f um" [expr {$ring_width - $macro_halo}] $core_height]

check_macros $block
write_db $::env(STAGE_OUT)
