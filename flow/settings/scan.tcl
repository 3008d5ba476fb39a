# Scan settings

set scan_chains 8
set ring_chain 7
set ring_clock ring_clk
set scan_clocks {clk ring_clk}
set asynchronous_inputs {rst_n ring_rst_n}

# Widest gap in um between flops of one clock gate in a chain before the chain leaves the gate
set scan_gate_gap 20.0

# Pin that drives each clock's internal reset, asserted low. A chain ends on a register
# whose data its own clock's reset forces, so that its scan output is known after reset.
set reset_pins {clk u_reset_sync.u_bypass/Y ring_clk u_ring_reset_sync.u_bypass/Y}

# Scan enable tree: a trunk along each band beside the macro row, in segments of this
# many um, and leaves over bins of this size driving at most this many pins each
set scan_enable_segment 30.0
set scan_enable_bin 12.0
set scan_enable_fanout 24
set scan_enable_root BUFx4_ASAP7_75t_L
set scan_enable_trunk BUFx12f_ASAP7_75t_L
set scan_enable_leaf BUFx4_ASAP7_75t_L
