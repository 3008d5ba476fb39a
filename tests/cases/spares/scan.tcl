# Scan settings of the test design

set scan_chains 2
set scan_clocks {clk}
