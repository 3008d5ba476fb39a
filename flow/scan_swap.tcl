# odc scan flop swap

source flow/load.tcl
source flow/settings/scan.tcl

# Replace every flop by its scan twin, with the enable on scan_en
# The twin has two pins more, so each flop is made anew under its own name.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} [$master getName] -> size]} {
        error "scan: register [$inst getName] is a [$master getName], which has no scan twin"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_L] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "Scan: $swapped registers swapped for scan flops"

write_db $::env(STAGE_OUT)
