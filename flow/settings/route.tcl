# Routing settings

set route_threads 4
set signal_layers M2-M7
set clock_layers M6-M7
set bottom_layer M2
set top_layer M7

# Global routing, and repair on its wires in ps
set layer_adjustments {}
set groute_setup_margin 5

# Detailed routing, from a setup slack on the global routes in ps
set least_route_slack -25
set route_iterations 40

# Finishing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Repairs on the routed database, in ps
set eco_setup_margin 10
set eco_hold_margin 4
set eco_least_hold 2
set eco_rounds 3

# Last repairs of the layout: hold and the clock trim, in ps. Sign-off read hold at FF up
# to 6 ps worse than the flow, so the repair aims 8 ps past the hold uncertainty and a round
# must leave 6.
set layout_hold_margin 8
set layout_least_hold 6
set layout_clock_spread 34
set layout_trim_rounds 2
# Rounds of repair on the routed layout: two trims, the moves and hold repair after them,
# and a third trim after a feed routed again at the default width
set layout_repair_rounds 8
set layout_route_calls 4

# Hand-off
set physical_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R TAPCELL_ASAP7_75t_L}
