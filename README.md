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

Neither revision is signed off yet. The last whole sign-off runs are base3
(base revision, layout of commit 5268bbc) and eco2 (ECO revision on that
layout); their verdicts are in [runs/signoff_whole.rst](runs/signoff_whole.rst),
and every miss stands in [signoff/pending](signoff/pending). Each figure names
its run in [runs/](runs/README.rst) and the commit that gave it. Flow figures
are the layout flow's own timing at its slow and fast corners.

| Target | Specification | Base revision | ECO revision | Run, commit |
|---|---|---|---|---|
| Clock `clk`, setup | 900 MHz (1.111 ns) at SS, 5% OCV, 35 ps uncertainty | met at SS, TT and FF in sign-off (+27.5 ps at SS); flow +23.8 ps | flow +9.7 ps (not judged: run eco2 stopped) | base3, eco2; 5268bbc |
| Hold | met at FF, 8 ps uncertainty | met in sign-off at every corner (+6.7 ps); flow +9.2 ps | flow +9.2 ps | base3, eco2; 5268bbc |
| Shift mode, 100 MHz | met | met in sign-off at SS, TT and FF (+621.3 ps at SS; `scan_en` bounded by one shift period, +4.68 ns) | as base (constraints shared) | shift-slack; 5268bbc layout, constraints of this commit |
| Size | about 50,000 cells | 47,271 cells synthesized (sign-off), 50,551 final logic cells | 292 cells added, 7 moved (at most 300) | base3; eco-layout, 5e0af14 |
| In-flight table | 24 to 48 entries, nearest the size | 48 | 48 | synth-size, c75375b |
| Throughput | 1,000 lookups per 1,000 cycles | 1,000 (`bench_lookups_per_kcycle`) | 1,000 | base3, eco2 bench |
| Hit latency | 5 cycles, plus 2 per hop | checked in every timed lookup of the bench | as base | base3, eco2 bench |
| Restructuring | cycle trace equal to the first passing RTL | trace recorded at 52f6c8d, matched | matched while no entry is stale | base3, eco2 bench |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | base3, eco2 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 (default draw, sign-off); 27 of 30, 19 of 20 (seed 2, CI) | 28 of 30, 19 of 20 (seed 2, before the bench's last tests) | base3; mutants; eco-mutants, ef6f253 |
| Gate simulation | every run on both netlists | 22 of 22 in sign-off | 24 of 24 in the four-state simulator (own netlist bench); sign-off not judged (run eco2 stopped) | base3, eco2 |
| SLVT share | at most 25% of cells | 5.1% of the final cells | as base | own check, 5268bbc |
| Starting utilization | 52% | 52.4% at the floorplan of the fixed outline, 57% routed | 57% | own checks, 5268bbc |
| Outline | 4:1, long edges north and south, at most 33,520 um2 | 366.12 x 91.53 um die (33,511 um2) | as base (frozen) | base3 |
| DRC, LVS | no class of error beyond a stock block's | both pass in sign-off (DRC on 74 of 370 windows) | LVS passes; DRC not judged (run eco2 stopped) | base3, eco2 |
| Clock skew | 40 ps at every corner (skew budget) | **78.8 ps at SS, 66.5 ps at FF** (own check, open) | as base (tree frozen) | own clock checks, 5268bbc |
| Port register skew | 5% of the period of their mean | 17.5 ps at SS, 13.0 ps at FF (own check) | as base | own clock checks, 5268bbc |
| Clock slew | 60 ps | 55.7 ps at SS (own check) | as base (own check passes) | own clock checks, 5268bbc |
| Power | -- | 92.0 mW at TT in sign-off (the SRAMs' Liberty power and 4 mW each); 60.8 mW in the own check (12.8 mW of logic, 12 macros at 4 mW) | 60.9 mW in the own check; sign-off not judged (run eco2 stopped) | base3; own power check, 5268bbc |
| Static IR drop | at most 3% per rail, 4 mW a macro | 1.29% on VDD, 1.55% on VSS in sign-off; 1.27% and 1.55% in the own check | 1.28% and 1.56% in the own check; sign-off not judged (run eco2 stopped) | base3; own power check, 5268bbc |
| Hold buffers | fewer than 2,000 | **3,294** | as base | 5268bbc netlist |
| In-flight table density (review finding R9) | 46.5% of the central region | **14.7%** (own check, open) | as base | own table check, 5268bbc |

## What is open

- In [signoff/pending](signoff/pending): the clock skew budget (78.8 ps at SS against 40 ps),
  the in-flight table's density (review finding R9, 14.7% against 46.5%), and
  four checks that run base3 could not judge while other runs shared the
  machine (sdc, exceptions, constrained and clocks ran past the audit's time
  limit, now doubled with `patience = 2`). Its routing check lost a tile to
  memory and passed when run alone (run base3-routing).
- Neither revision has a whole sign-off with a verdict of SIGNOFF PASS or
  OPEN. Run eco2 passed 13 checks, frozen and equiv among them, and was
  stopped unfinished; its timing, routing, drc, power, ir, gatesim and mutants
  checks gave no verdict.
- Hold buffers: 3,294 in the final layout, against an aim of fewer than
  2,000. A clock tree with trimmed leaves met the skew budget but needed more
  (run record "Clock tree to a 40 ps skew budget").
- The release run from a clean checkout (`make signoff` on both revisions)
  has not been made.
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
