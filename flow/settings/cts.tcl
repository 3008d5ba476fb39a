# Clock tree settings

set main_clock clk
set ring_clock ring_clk

# Hand-built part of the clk tree, from the port to the taps
set clock_port_buffer BUFx24_ASAP7_75t_L
set trunk_buffer BUFx24_ASAP7_75t_L
set band_buffer BUFx24_ASAP7_75t_L
set group_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set trunk_pitch 80.0
# Distance in um of the trunk's last buffer from the centre gap's west edge
set trunk_edge_offset 2.0
set band_pitch 60.0
set clock_ndr_width *2
set clock_ndr_spacing *2

# Local trees below the taps and the gates, in LVT alone
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_dont_use {*_ASAP7_75t_SL *_ASAP7_75t_R}
set gated_root_buffer BUFx12_ASAP7_75t_L
set tree_slew_aim 45.0
set split_slew 50.0
set split_buffer BUFx12f_ASAP7_75t_L
set split_least_loads 3
set split_again_slew 57.0
set slew_rounds 8
set clock_driver_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tree_wire_limit 50

# Balance of the taps, in ps at the slow corner
set delay_buffer BUFx4_ASAP7_75t_L
set delay_guess 25.0
set trim_buffer_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tap_buffer_sizes {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set balance_tolerance 4.0
set balance_rounds 8
set least_tap_sinks 40

# SRAM clock pins, each on its own leaf
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_buffer_offset 1.2

# Repair after the tree, in ps
set cts_setup_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# Limits that the checks of the tree hold it to
set clock_slew_limit 60.0
set clock_skew_budget 40.0
set port_skew_share 0.05
set sram_count 12

# Trim of the clock arrivals on the extracted wires, in ps: delay buffers with a first
# guess of their delay at the slow and the fast corner, derates included
set trim_buffers {BUFx6f_ASAP7_75t_L {20.4 10.1} BUFx3_ASAP7_75t_L {24.4 11.6} BUFx2_ASAP7_75t_L {27.2 12.9} BUFx4_ASAP7_75t_L {33.0 16.7}}
set trim_headroom 20.0
set trim_tolerance 5.0
set trim_fast_weight 0.5
set trim_passes 2
