# Metal-only ECO settings

# Spare cluster of each changed or new register, by the register's RTL name, first match
set eco_spare_clusters {
    {^g_way\[0\]\.} way0
    {^g_way\[1\]\.} way1
    {^g_way\[2\]\.} way2
    {^g_way\[3\]\.} way3
    {^u_select\.} select
    {^u_ring\.ring_out_data\[} status
    {^u_ring\.(stale_pending_q|stale_toggle_q|u_stale_ack_sync\.)} ring_core
    {^u_ring\.(stale_ack_q|stale_seen_q|u_stale_sync\.)} ring_node
}

# Passes that move each bound cell to a nearer free spare of its kind, once all are bound
set eco_spare_passes 6

# A new net longer than this many um, driver to farthest load, takes a spare buffer for
# every such length
set eco_spare_buffer_span 70.0

# An existing net whose new loads lie further than this many um from its old pins takes a
# spare buffer beside the nearest old pin, since its driver was sized for its old loads. At
# 40, a scan flop's QN in way 2 drove new loads 36 um away at 320.7 ps (eco-metal-17).
set eco_spare_tap_span 30.0

# A net's first spare buffer may lie this many um from its driver or nearest old pin in
# any direction
set eco_spare_near 12.0

# Spare kinds that serve as buffers, a two-input AND or OR with both inputs on the net
set eco_spare_buffers {BUFx4_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L}

# A spare buffer serves a net only if the way through it is at most this many times the
# straight distance from the driver to the loads. The stale-forward bit crosses 139 um
# from the select unit to the ring node, west of the buffer field, where the reserve's
# buffers on the bands lie about 1.35 times off the straight way; at 1.3 its last stage
# drove the whole crossing and reached 0.33 ns of slew (run eco-metal-12).
set eco_spare_detour 1.5

# A later buffer of a long net that finds none within that detour takes the nearest free
# one within this many times the straight distance
set eco_spare_last_detour 2.5

# Layers of the ECO's new wires
set eco_spare_layers M2-M5
