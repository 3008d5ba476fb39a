# Object location directory cache, specification limits

kind = "block"
kit = "asap7"

# planned size ceiling, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM macro is taken at 4 mW for static IR drop
[power]
macro_mw.fakeram_256x64 = 4.0

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift runs every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# north edge, load-store unit
[[timing.port]]
name = "lsu_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# south edge, network interface
[[timing.port]]
name = "net_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# neighbouring blocks drive and load every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# one lookup accepted per cycle
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1000

# outline fixed at RTL freeze: 8,469 um2 of cells after the scan swap and
# 8,427 um2 of macros at 52% give a 363.96 x 89.37 um core and a
# 366.12 x 91.53 um die, four times as long as it is high
[[goal]]
figure = "die_area_um2"
max = 33520

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 3.95
max = 4.05
