# Scan settings

set scan_chains 8
set ring_chain 7
set ring_clock ring_clk
set scan_clocks {clk ring_clk}
set asynchronous_inputs {rst_n ring_rst_n}

# Widest gap in um between flops of one clock gate in a chain before the chain leaves the gate
set scan_gate_gap 20.0
