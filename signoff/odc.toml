include = "signoff/odc.limits.toml"
design = "design.json"

# Layout folders, which a run may point elsewhere with -D
[vars]
synthesis = "build/flow/synth/odc.v"
layout = "build/route"

[files]
synth = "$synthesis"
def = "$layout/10_eco.def"
gds = "$layout/10_eco.gds"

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
