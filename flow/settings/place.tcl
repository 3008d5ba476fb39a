# Placement settings

set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set setup_margin 0
set port_buffer_cell BUFx3_ASAP7_75t_SL

# Cells of the west ring region: the ring node and the reset synchronizers
set ring_region_cells {u_ring.* u_reset_sync.* u_ring_reset_sync.*}

# Ways whose compare and bounds logic is held beside their own macros, in a strip of
# this height in um along each band and in the way's own pin channel. None is held on
# the outline fixed at RTL freeze, where fencing ways 0 and 3 left -49.5 ps of setup
# at global route against +19.1 ps without.
set guided_ways {}
set way_strip 5.0

# Registers of the table's stored requests, which placement keeps over the inner ways,
# at least this many um inside their outer edges
set request_registers {^u_ift\.g_(lsu|remote)_request\[}
set request_margin 10.0
