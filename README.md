# Oyapock-ODC: object location directory cache

The object location directory cache (`odc`) translates an object handle and an
offset from a tile's load-store unit into a physical location, the object's
base plus the offset and its home node. It sits between the load-store unit and
the network interface of each of the 64 tiles of a global-object-space
many-core processor. A 4-way, 256-set directory in twelve 256x64 SRAM macros
answers a hit in five cycles, follows forwarding entries in two cycles a hop,
fetches missing entries from memory over a two-channel credit-based network,
and applies invalidations and migration updates from other tiles. The block is
one flat level in ASAP7 at 900 MHz.

![Routed odc, 366 x 92 um](runs/odc_routed.png)

## Targets and results

The design is **not signed off**. No whole run of the sign-off command has been
made yet, so every layout figure below is the flow's own report. Each figure
names its run in [runs/](runs/README.rst) and the commit that gave it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock `clk`, setup | 900 MHz (1.111 ns) at SS, 5% OCV, 35 ps uncertainty | +58.2 ps placed (ideal clock); +24.9 ps routed, flow's extraction | place-52f, 52f6c8d; route-71a, 71a1826 |
| Hold | met at FF, 8 ps uncertainty | +7.1 ps routed, flow's extraction | route-71a, 71a1826 |
| Size | about 50,000 cells | 46,164 logic cells synthesized | place-52f, 52f6c8d |
| In-flight table | 24 to 48 entries, nearest the size | 48 | synth-size, c75375b |
| Throughput | 1,000 lookups per 1,000 cycles | 1,000 (`bench_lookups_per_kcycle`) | bench-12a, 12a0d85 |
| Hit latency | 5 cycles, plus 2 per hop | checked in every timed lookup of the bench | bench-12a, 12a0d85 |
| Restructuring | cycle trace equal to the first passing RTL | trace recorded at 52f6c8d and compared in every later bench run | bench-12a |
| SLVT share | at most 25% of cells | 6.0% synthesized, 11.5% placed | place-52f, 52f6c8d |
| Starting utilization | 52% | 51.9% at the floorplan, 61% routed | place-48, route-71a |
| Outline | 4:1, long edges north and south | 366.12 x 91.53 um die | place-48, c75375b |
| Signal layers | M1 to M7, M8 and M9 power | floorplan check passes; router on M1 to M7 | route-71a, 71a1826 |
| Port register skew | 5% of the period of their mean | 10.8 ps at SS, 12.0 ps at FF | route-71a, 71a1826 |
| Clock slew | 60 ps | 53.3 ps at SS, SRAM pins 26.2 ps | route-71a, 71a1826 |
| Static IR drop | at most 3% per rail, 4 mW a macro | not run | -- |

## What is open

- A whole sign-off run of the routed layout, with its pending list.
- About 16,000 hold buffers on scan paths between clock gates, and 96.7 ps of
  clock skew at SS (see the routed run's record).
- Coverage in integration, and RTL freeze.
- The stale-forward ECO revision and the hand-off of both revisions.
- The sign-off command's default mutant draw fails before any mutant is on,
  which `signoff/pending` lists as a fault of the command. Integration runs the
  draw of seed 2 in its place, which catches 27 of 30 and 19 of 20.
- The RTL of the in-flight table, select and chase units was written at the
  same time as the protocol models, not after them. Three rules of the RTL are
  not model-checked (the protocol models document lists them).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The integration test: sign-off of the sources, bench and mutants, the flow through placement with its checks, equivalence of the placed netlist with the RTL, and the early sign-off on the placed DEF |
| `make flow` | Synthesis, floorplan, pins, power grid, scan, placement, checks, cell mix and equivalence |
| `make eco handoff clock-checks` | Clock tree, routing, finishing, the ECO stage, the hand-off views and the clock checks |
| `make model` | The protocol models, run outside integration |
| `make tb` | The testbench runs in the simulator, outside sign-off |

Stages rebuild when the content of their inputs changes. `build/` holds every
result and can be a link to a cache folder.

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools described in [tools/README.rst](tools/README.rst),
Verilator, Yosys, OpenROAD, KLayout and Debian's `rumur` for the protocol
models.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, pipeline, floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, messages, registers, ordering and resets
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models and their findings
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): the review's findings and their tests
