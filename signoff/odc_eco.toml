include = "signoff/odc.limits.toml"
design = "eco/design.json"

# The timing audit of 50,000 cells ran past its 60-minute limit on a shared machine
patience = 2

# Synthesis in the spare kinds and metal-only layout of the stale-forward
# revision, which a run may point elsewhere with -D
[vars]
synthesis = "build/eco/spare_synth/odc.v"
layout = "build/eco_metal"

[files]
synth = "$synthesis"
def = "$layout/10_eco.def"
gds = "$layout/10_eco.gds"

# The revision rewires spare cells of the base revision's final layout: every
# cell, its place and orientation, and the fill stay, and only the layers that
# the change routes on may differ
[frozen]
start = "build/route/10_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8", "V9"]

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

[[goal]]
figure = "eco_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "eco_cells_moved"
value = "cells_moved"
max = 0

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM: the kit's views, and the project's overwriting model in simulation
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped after the floorplan and the chains are stitched after global placement"

# Port budgets in shift mode, where the locked limits name only the scan ports
[[timing.port]]
name = "lsu_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "net_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Scan ports in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Crossings between clk and ring_clk, and the asynchronous reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.applied_toggle_q", "u_ring.config_toggle_q", "u_ring.config_valid", "u_ring.copy_toggle_q", "u_ring.snapshot_toggle_q"]
reason = "the configuration, acknowledgement and counter handshakes are toggles or levels, each through its own odc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.stale_toggle_q_n", "u_ring.stale_ack_q_n"]
reason = "the stale-forward event is a toggle, and its acknowledgement a level, each through its own odc_sync"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.u_sync.second_q", "u_ring_reset_sync.u_sync.second_q"]
reason = "each domain sees the other's synchronized reset only through an odc_sync of its own"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot_q"]
to = ["u_ring.copy_q"]
reason = "the counter snapshot is held while its toggle crosses, and the ring side copies it only once that toggle has arrived"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hop_limit_q", "u_ring.epoch_q", "u_ring.stub_node_q", "u_ring.reset_number_q", "u_ring.word_valid_q"]
to = ["u_ring.config_hop_limit", "u_ring.config_epoch", "u_ring.config_stub_node", "u_ring.config_reset_number", "u_ring.applied_toggle_q", "u_ring.config_valid", "u_ring.config_change", "u_ring.u_config_gate.u_cell.ENA"]
reason = "the configuration word and its valid bit are held in the ring domain while the configuration toggle crosses, and the clk side takes them only once that toggle has arrived"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "outside pins, each through its own odc_reset_sync"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "in test mode the bypass of each odc_reset_sync carries its port to the registers, and the tester changes a reset only between shifts"

# Hand-off views of the ECO revision, committed under views/eco by make views
[[rebuilt]]
committed = "views/eco/*.lef"
built = "$layout/handoff/*.lef"

[[rebuilt]]
committed = "views/eco/*.lib"
built = "$layout/handoff/*.lib"

[[rebuilt]]
committed = "views/eco/*.sdc"
built = "$layout/handoff/*.sdc"

[[rebuilt]]
committed = "views/eco/*.txt"
built = "$layout/handoff/*.txt"
