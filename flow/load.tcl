# Stage start

source flow/settings/kit.tcl
set_thread_count 8

# Read the kit
foreach lib $::env(KIT_LIBS) {
    read_liberty $lib
}

# Read the design, from the netlist at the first stage
if {$::env(STAGE_IN) eq ""} {
    foreach lef $::env(KIT_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design odc
} else {
    read_db $::env(STAGE_IN)
}

source flow/checks.tcl
source flow/reserve.tcl
read_sdc $::env(FLOW_SDC)
hold_r_reserve
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $router_dont_use

set block [ord::get_db_block]
set dbu [$block getDefUnits]
