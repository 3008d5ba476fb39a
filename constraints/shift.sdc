# odc scan shift mode

# Clocks
# The tester shifts every chain at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Test mode holds the reset synchronizers in bypass. scan_en stays free so that its tree is timed.
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05
# The SRAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Neighbouring blocks
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan ports
# Chains 0 to 6 shift on clk and chain 7 on ring_clk.
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 4000 $scan_clk_inputs
set_input_delay {*}$clk_outside -min 0 $scan_clk_inputs
set_output_delay {*}$clk_outside -max 4000 $scan_clk_outputs
set_output_delay {*}$clk_outside -min 0 $scan_clk_outputs
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]
set_input_delay {*}$clk_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max 4000 [get_ports scan_en] -add_delay
set_input_delay {*}$ring_outside -min 0 [get_ports scan_en] -add_delay

# North edge, load-store unit
set lsu_inputs [get_ports {lsu_req_valid lsu_req_data[*] lsu_rsp_ready}]
set lsu_outputs [get_ports {lsu_req_ready lsu_rsp_valid lsu_rsp_data[*]}]
set_input_delay {*}$clk_outside -max 440 $lsu_inputs
set_input_delay {*}$clk_outside -min 0 $lsu_inputs
set_output_delay {*}$clk_outside -max 440 $lsu_outputs
set_output_delay {*}$clk_outside -min 0 $lsu_outputs

# South edge, network interface
set net_inputs [get_ports {net_rx_valid net_rx_vc net_rx_flit[*] net_tx_credit[*]}]
set net_outputs [get_ports {net_rx_credit[*] net_tx_valid net_tx_vc net_tx_flit[*]}]
set_input_delay {*}$clk_outside -max 500 $net_inputs
set_input_delay {*}$clk_outside -min 0 $net_inputs
set_output_delay {*}$clk_outside -max 500 $net_outputs
set_output_delay {*}$clk_outside -min 0 $net_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Crossings between clk and ring_clk
# The ring crossing passes a toggle through a two-stage synchronizer and holds its data,
# so the data needs only to arrive within one clk period of leaving its register.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are unrelated, so hold between them has no meaning. The synchronizers cover it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# scan_en carries an input delay on each clock so that its tree is timed against both.
# The tester holds it for whole shift periods, so every path from it, on its own clock
# or across, is bounded by one shift period in place of the ring crossing's 1.0 ns,
# which no 4.0 ns input delay can meet. Hold stays on each clock's own registers.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]

# Asynchronous resets
# The resets are asynchronous, so they count from the ideal clock edge and not from the
# mean arrival at the registers, whose latency the bound below would otherwise carry.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# In test mode the bypass carries each reset port straight to its registers. The tester
# changes a reset only between shifts, so it gets the scan ports' 4 ns.
set_max_delay -ignore_clock_latency 4000 -from [get_ports {rst_n ring_rst_n}]
# The reset is not sampled against a clock edge, so there is no hold requirement.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
