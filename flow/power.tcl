# odc power grid

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/power.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid, block pins on M9
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M8 $m8_strap M9 $m9_strap] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 run the same way and M7 carries signals, so M8 meets the grid through stacks
# on the M5 straps. Their via arrays are spaced wider than the defaults, which break the
# cut spacing rules of the kit's deck.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAM grid, M5 straps across each macro's M4 supply stripes, joined straight up to the
# M8 rows over the macro
define_pdn_grid -name sram -voltage_domains Core -macro -cells $sram_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width [dict get $sram_strap width] -spacing [dict get $sram_strap spacing] \
    -pitch [dict get $sram_strap pitch] -offset [dict get $sram_strap offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8

pdngen

# Check the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_supplies $block

write_db $::env(STAGE_OUT)
