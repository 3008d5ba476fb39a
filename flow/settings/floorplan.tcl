# Floorplan settings

set target_utilization 0.52
set die_aspect 4.0
set core_margin 1.08

# Outline fixed at RTL freeze, from 8,469 um2 of cells after scan at 52%
set die_width 366.12
set die_height 91.53
set ring_width 10.0
set ring_region_name ring
set channel_width 10.0
set least_centre_width 60.0
set macro_halo 1.0
set tap_distance 25

# Way number and role, read from each SRAM's hierarchical name
set way_pattern {way[^0-9]*([0-9]+)}
set role_patterns {tag {tag} location {loc} bounds {bound}}

# Ways from the west edge, and each way's macros from the west
set west_ways {0 1}
set east_ways {2 3}
set west_role_order {bounds location tag}
set east_role_order {tag location bounds}

# Macro rows sit on this pitch so that the SRAM pins stay on M4 tracks
set macro_y_grid 2.16
