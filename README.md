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

Two revisions are delivered. The base revision is frozen at RTL commit
6d7b9b9. The ECO revision adds the stale-forward rule as a functional ECO on
the base revision's routed layout (the ECO revision's sections of the
specification and interface documents).

![Placement by unit, with the twelve macros outlined, 366 x 92 um](runs/odc_placement.png)

## Targets and results

The ECO revision is signed off on the release layout (run eco3); the base
revision is not signed off yet. The release run, `make signoff` on a clean
checkout of commit 8ddc2ea ([runs/release_1_0.rst](runs/release_1_0.rst)),
rebuilt both revisions and passed every check of the base revision's whole
sign-off on its items. Its verdict was SIGNOFF FAIL only because four pending
rows still stood for checks that then passed (removed since) and because four
figures of the timing audit were not yet in runs/signoff.csv. Its ECO
sign-off was killed for lack of memory and was run again as eco3 on the same
layout, which gave SIGNOFF PASS for the ECO revision on that layout. Since that run the main line carries the second clock tree (commit
965f26f), which meets the skew budget and the hold-cell aim. Its layout has
the own clock checks and the sign-off groups slack, electrical, structure and
equiv (runs so-clock2 and so-clock2b), but no whole sign-off yet, so the
figures below name the layout that each comes from: "main" is that of 965f26f
and "release" that of 8ddc2ea. Every miss stands in
[signoff/pending](signoff/pending), and each run is listed in
[runs/](runs/README.rst). Flow figures are the layout flow's own timing.

| Target | Specification | Base revision | ECO revision | Run, commit |
|---|---|---|---|---|
| Clock `clk`, setup | 900 MHz (1.111 ns) at SS, 5% OCV, 35 ps uncertainty | main: +21.3 ps at SS in sign-off, flow +17.0 ps; release: met at every corner (+27.5 ps at SS) | main: flow +5.7 ps; release: met at every corner in sign-off (+22.7 ps at SS) | so-clock2, eco-layout3 (965f26f); release-1.0, eco3 (8ddc2ea) |
| Hold | met at FF, 8 ps uncertainty | main: +7.1 ps at FF in sign-off, flow +8.2 ps; release: +6.7 ps | main: flow +4.2 ps; release: +7.5 ps at FF in sign-off | so-clock2, eco-layout3; release-1.0, eco3 |
| Shift mode, 100 MHz | met | release: met at every corner (+621.3 ps at SS, `scan_en` +4.68 ns); main: not yet timed with the `scan_en` bound of one shift period | release: met at every corner (+620.8 ps at SS) | release-1.0, shift-slack, eco3 |
| Size | about 50,000 cells | 47,271 cells synthesized; 50,551 final logic cells (release) | main: 293 cells added, 3 moved (at most 300); release: 292 added, 7 moved | release-1.0; eco-layout3; eco-layout2 |
| In-flight table | 24 to 48 entries, nearest the size | 48 | 48 | synth-size, c75375b |
| Throughput | 1,000 lookups per 1,000 cycles | 1,000 (`bench_lookups_per_kcycle`) | 1,000 | release-1.0, eco3 bench |
| Hit latency | 5 cycles, plus 2 per hop | checked in every timed lookup of the bench | as base | release-1.0, eco3 bench |
| Restructuring | cycle trace equal to the first passing RTL | trace recorded at 52f6c8d, matched | matched while no entry is stale | release-1.0, eco3 bench |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | release-1.0, eco3 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 (default draw) | 28 of 30 (93%), 100% in control logic; survivors 8 and 22 | release-1.0; eco3 |
| Gate simulation | every run on both netlists | 22 of 22 in sign-off (release) | 24 of 24 in sign-off (release) | release-1.0, eco3 |
| SLVT share | at most 25% of cells | 5.1% of the final cells (release) | as base | release-1.0 |
| Starting utilization | 52% | 52.4% at the floorplan of the fixed outline; 57% routed (release), 58% (main) | 58% | release-1.0; clock-tree-2 |
| Outline | 4:1, long edges north and south, at most 33,520 um2 | 366.12 x 91.53 um die (33,511 um2) | as base (frozen) | release-1.0 |
| DRC, LVS | no class of error beyond a stock block's | release: both pass in sign-off (DRC on 74 of 370 windows); main: not yet judged | release: both pass in sign-off | release-1.0, eco3 |
| Clock skew | 40 ps at every corner (skew budget) | main: 37.7 ps at SS, 31.0 at TT, 34.7 at FF (own check); release: 78.8 ps at SS | tree frozen; release: 77.6 ps at SS | clock-tree-2; release-1.0 |
| Port register skew | 5% of the period of their mean | main: 8.8 ps at SS, 12.2 ps at FF (own check) | as base | clock-tree-2 |
| Clock slew | 60 ps | main: 51.5 ps at SS (own check) | as base | clock-tree-2 |
| Hold buffers | fewer than 2,000 | main: 1,512; release: 3,294 | as base | clock-tree-2; release-1.0 |
| Power | -- | release: 92.0 mW at TT in sign-off (the SRAMs' Liberty power and 4 mW each); 60.8 mW in the own check (12.8 mW of logic, 12 macros at 4 mW); main: not measured | release: 92.1 mW at TT in sign-off; 60.9 mW in the own check | release-1.0, eco3 |
| Static IR drop | at most 3% per rail, 4 mW a macro | release: 1.55% worst in sign-off; 1.27% on VDD and 1.55% on VSS in the own check | release: 1.56% worst in sign-off; 1.28% on VDD and 1.56% on VSS in the own check | release-1.0, eco3 |
| In-flight table density (review finding R9) | 46.5% of the central region | **14.7%** (own check, open after three attempts) | as base | release-1.0 |

## What is open

- The base revision has no whole sign-off with a verdict of SIGNOFF PASS,
  and the ECO revision's SIGNOFF PASS (run eco3) is of the release layout.
  The layout of the main line (second clock tree) has no whole sign-off of
  either revision and no clean-checkout release run yet. Its shift mode, DRC, LVS, routing, power,
  IR drop and timing audit were judged only on the release layout.
- runs/signoff.csv lacks the four figures of the base revision's timing audit
  (timed_endpoints, exceptions, excepted_endpoints, max_delays_ns), so the
  record check fails until a whole run with `--record` writes them.
- In [signoff/pending](signoff/pending): the in-flight table's density
  (review finding R9, 14.7% against 46.5%). Three attempts missed it: fences
  and regions in the central region overflowed routing, and a strip along the
  north band routed globally but missed setup by 156.7 ps (run record "In-flight
  table and outer ways in placement regions").
- The R stage keeps only 5.7 ps of setup slack at SS in the ECO revision
  (the epoch compare into way 3's forward flag), against the 60 ps that the
  specification reserves for it; the base revision keeps 61.7 ps on the
  layout of the main line and kept 23.8 ps on the release layout (run record
  "Stale-forward ECO on the routed base layout", R stage slack).
- The ECO revision's new registers all join chain 0, which grows to 1,969
  flops against 1,965 and 1,966 for the other chains of `clk`.
- Three mutants of the default draw survive (8, 12 and 22), each shown by
  reading to change no output of the base revision, without a proof
  (runs/mutants.rst).
- The RTL of the in-flight table, select and chase units was written at the
  same time as the protocol models, not after them. Three rules of the RTL are
  not model-checked (the protocol models document lists them).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The integration test: sign-off of the sources, bench, coverage and mutants of both revisions, the flow through placement with its checks, equivalence of the placed netlist with the RTL, and the early sign-off on the placed DEF |
| `make flow` | Synthesis, floorplan, pins, power grid, scan, placement, checks, cell mix and equivalence |
| `make eco clock-checks` | Clock tree, routing, finishing, the repair stage on the routed database, and the clock checks |
| `make eco-layout` | The ECO revision: the patched RTL and its synthesis, the changed registers, their cones patched into the base revision's routed database, routing, GDS and equivalence with the changed RTL |
| `make handoff handoff-check` | The hand-off views of each revision (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode, pin order) and the check that they agree on every pin |
| `make signoff` | Rebuilds both revisions, runs the whole sign-off on each and every own check on each (scan shift, four-state, netlist bench, table placement, power and IR drop, clock checks, hand-off views), and ends with a tally |
| `make eco-function eco-tb` | The ECO revision's sources, bench and coverage in sign-off, and its bench in the simulator |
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
