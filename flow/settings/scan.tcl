# Scan settings

set scan_chains 8
set ring_chain 7
set ring_clock ring_clk
set scan_clocks {clk ring_clk}
set asynchronous_inputs {rst_n ring_rst_n}
