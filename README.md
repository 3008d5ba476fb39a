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
specification and interface documents). Release 1.0 signs off both. Release
1.1, in progress on the main line, adds a pool of spare cells to the base
layout so that the ECO revision can be taken in metal alone.

![Placement by unit, with the twelve macros outlined and the spare cells in black, 366 x 92 um](runs/odc_placement.png)

## Releases

| Release | Commit | Base revision | ECO revision | Signed off by |
|---|---|---|---|---|
| 1.0 | cd9e117 | frozen RTL, no spare cells | stale-forward ECO, 291 cells added and 4 moved | base5, eco5; release run release-main |
| 1.1, in progress | main | as 1.0, with 950 spare cells and 72 tie cells | the same change in metal alone on the spare cells: open | base11 (base revision) |

## Targets and results

The base revision of release 1.1 is signed off on the layout of the main line
(pool-7, commit 8434ba0 and later): the whole run of the sign-off command with
`--record`, run base11, ended in SIGNOFF PASS
([runs/signoff_pool.rst](runs/signoff_pool.rst)). Its own checks of `make
signoff` pass but for the in-flight table's density, which stands in
[signoff/pending](signoff/pending) as in release 1.0, and two clock checks,
the skew at SS and the slew at the root buffer's input (run record "Spare
cell pool in the base layout"). The ECO revision of release 1.1 is not signed
off: its best layout so far, run eco-metal-3, takes the change in metal alone
with no cell added, moved or resized but leaves 75 load limit violations (run
record "Stale-forward change in metal alone"). Release 1.0's figures are those
of its runs base5, eco5 and release-main at cd9e117
([runs/release_1_0.rst](runs/release_1_0.rst)). Each run is listed in
[runs/](runs/README.rst). Figures are from sign-off unless they say "own
check" or "flow".

| Target | Specification | Base revision 1.1 | ECO revision 1.1 | Release 1.0, base and ECO | Run |
|---|---|---|---|---|---|
| Clock `clk`, setup | 900 MHz (1.111 ns) at SS, 5% OCV, 35 ps uncertainty | met at every corner, +64.5 ps at SS | +1.4 ps at SS (flow), 75 load limit violations left | +21.3 and +18.9 ps at SS | base11; eco-metal-3; base5, eco5 |
| Hold | met at FF, 8 ps uncertainty | met in both modes, +4.2 ps at FF | +7.8 ps at FF (flow) | +7.1 ps at FF | base11; eco-metal-3; base5, eco5 |
| Shift mode, 100 MHz | met | met at every corner, +643.6 ps at SS | -- | +633.7 ps at SS | base11; base5 |
| R stage reserve | 60 ps of setup slack from the macros to the ways' flags | 80.0 ps (own check) | 81.9 ps (flow) | 63.4 and 70.1 ps (own check) | pool-7; eco-metal-3; owncheck-main |
| Size | about 50,000 cells | 47,271 cells synthesized; 51,766 final logic cells (own check) | 0 cells added, moved or resized; 484 spares used | 50,892 final logic cells; 291 cells added and 4 moved | base11, pool-7; eco-metal-3; base5, eco5 |
| Spare cells | a pool for a metal-only change | 950 cells and 72 tie cells, 107.1 um2, in the clusters of the plan (own check) | 466 free | -- | pool-7; eco-metal-3 |
| In-flight table | 24 to 48 entries, nearest the size | 48 | 48 | 48 | synth-size, c75375b |
| Throughput | 1,000 lookups per 1,000 cycles | 1,000 (`bench_lookups_per_kcycle`) | -- | 1,000 | base11; base5, eco5 |
| Hit latency | 5 cycles, plus 2 per hop | checked in every timed lookup of the bench | -- | as base | base11 |
| Restructuring | cycle trace equal to the first passing RTL | trace recorded at 52f6c8d, matched | -- | matched | base11; base5, eco5 |
| Coverage | 90% of lines and branches | 100% and 100% | -- | 100% and 100% | base11; base5, eco5 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 (default draw) | -- | 27 of 30 and 28 of 30 | base11; base5, eco5 |
| Gate simulation | every run on both netlists | 22 of 22 | -- | 22 of 22 and 24 of 24 | base11; base5, eco5 |
| SLVT share | at most 25% of cells | 12.4% of the final cells (own check) | -- | 4.0% | pool-7; owncheck-main |
| Utilization | 52% at the start | 52.4% at the floorplan of the fixed outline; 58.8% routed | -- | 57.9% and 58.0% routed | base11; base5, eco5 |
| Outline | 4:1, long edges north and south, at most 33,520 um2 | 366.12 x 91.53 um die (33,511 um2) | as base (frozen) | as 1.1 | base11; eco-metal-1 |
| DRC, LVS | no class of error beyond a stock block's | both pass (DRC on 74 of 370 windows) | -- | both pass | base11; base5, eco5 |
| Clock skew | 40 ps at every corner (skew budget) | **41.5 ps** at SS, 31.4 at TT, 35.9 at FF (own check) | tree frozen | 37.7, 31.0 and 34.7 ps (own check) | pool-7; owncheck-main |
| Port register skew | 5% of the period of their mean | within 8.9 ps at SS and 7.0 ps at FF of their mean (own check) | -- | 8.8 and 12.2 ps | pool-7; owncheck-main |
| Clock slew | 60 ps | **67.1 ps** at SS at the root buffer's input (own check) | -- | 51.5 ps | pool-7; owncheck-main |
| Hold buffers | fewer than 2,000 | 1,674 (flow) | none added | 1,512 | pool-7; clock-tree-2 |
| Power | -- | 93.79 mW at TT (the SRAMs' Liberty power and 4 mW each); 62.66 mW in the own check (14.66 mW of logic, 12 macros at 4 mW) | -- | 92.88 and 92.98 mW | base11, pool-7; base5, eco5 |
| Static IR drop | at most 3% per rail, 4 mW a macro | 1.52% worst; 1.43% on VDD and 1.49% on VSS in the own check | -- | 1.41% and 1.42% worst | base11, pool-7; base5, eco5 |
| In-flight table density (review finding R9) | 46.5% of the central region | **14.7%** (own check, open after three attempts) | as base | 14.7% | pool-7; owncheck-main |

## What is open

- The ECO revision of release 1.1 is not signed off. On its best layout so far
  (run eco-metal-3) sign-off's frozen check keeps the base layers, pins and
  clock tree with no cell added, moved or resized, but 12 long nets find no
  spare buffer on their way and 75 load limits are broken, on nets that a
  register drives across the block to spares far from it (run record
  "Stale-forward change in metal alone"). The next attempt anchors the way
  clusters on every pin that their cones read; after three attempts the first
  ECO stage (`make eco-layout ECO_STAGE=cells`) makes the revision instead.
  Its hand-off views are not committed until it is signed off.
- Two own clock checks fail on the base revision of release 1.1: the spread of
  `clk` at SS is 41.5 ps against the 40 ps budget, and the root buffer's input
  sees 67.1 ps of slew, where the trunk from the second trunk buffer runs 119.5
  um for 65 um between them (80.7 um in release 1.0). Neither is traced to its
  cause yet (run record "Spare cell pool in the base layout").
- In [signoff/pending](signoff/pending): the in-flight table's density
  (review finding R9, 14.7% against 46.5%). Three attempts missed it: fences
  and regions in the central region overflowed routing, and a strip along the
  north band routed globally but missed setup by 156.7 ps (run record "In-flight
  table and outer ways in placement regions").
- In release 1.0's ECO revision, paths into the ways' flag registers from the
  access register through the fill-data select keep 9.9 ps of setup slack in
  the flow, and its new registers all join chain 0 (1,969 flops against 1,965
  and 1,966). The metal-only revision puts the new registers on spare flops
  already spread over the chains, which stay at 1,969 to 1,970 flops.
- Mutants survive in both draws: 8, 12 and 22 of the default draw, each shown
  by reading to change no output of the base revision, and 1, 12 and 107 of the
  second draw, of which 1 and 107 rest on properties that `make entry-proof`
  proves on the RTL (runs/mutants.rst).
- The RTL of the in-flight table, select and chase units was written at the
  same time as the protocol models, not after them. The three rules of the RTL
  that the models do not check (remote lookup entries, slot order and fill
  way), and the order in which the table reads its waiting replays, are proved
  on the RTL by `make rule-proof` (run rule-proof-2), the fill way and the
  replay order with `scan_en` held at 0, and the fill way only on runs where
  no hop meets two forwarding ways. `make rule-proof-eco` proves the remote
  lookup, slot order and replay order rules on the ECO revision's RTL (run
  rule-proof-eco). Not proved on the RTL, in either revision: that a handle is
  held in one way at most (the protocol models document, "Against the RTL").
  The specification named the oldest waiting replay as the one read next
  until its section "Slots" was corrected to the RTL's order, which reads them
  in turn; the RTL is unchanged.
- Listed miss: `make rule-proof-eco-fill` fails. The ECO revision's fill way
  rule, where a miss that met a stale forwarding entry fills the way that
  holds its handle, passes its induction, but the search on its broken copy
  ended at its 1800 s limit at step 27 without a counterexample (run
  rule-proof-eco-fill), so the proof is not shown to reach the case that it
  adds, and the ECO revision's fill way counts as not proved.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The integration test: sign-off of the sources, bench, coverage and mutants of both revisions, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the spare pool check on its cases and on the placed layout, and the early sign-off on the placed DEF |
| `make flow` | Synthesis, floorplan, pins, power grid, scan, placement, checks, cell mix and equivalence |
| `make eco clock-checks` | Clock tree, routing, finishing, the repair stage on the routed database, and the clock checks |
| `make eco-layout` | The ECO revision: the patched RTL synthesized in the spare cells' kinds, the changed registers' cones bound to spare cells of the base revision's routed database, the changed nets routed again, GDS and equivalence with the changed RTL; with `ECO_STAGE=cells` the first ECO stage, which adds cells |
| `make spare-check eco-spare-check spare-check-tests` | The spare pool check on each revision's final layout, and on its own small cases |
| `make views` | Copies the small hand-off views of both revisions to `views/`, which sign-off compares with the built ones |
| `make handoff handoff-check` | The hand-off views of each revision (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode, pin order) and the check that they agree on every pin |
| `make hold-trace` | Hold at the fast corner by kind of path, in the hand-off session's setting and in sign-off's, after `make signoff` |
| `make signoff` | Rebuilds both revisions, runs the whole sign-off on each and every own check on each (scan shift, four-state, netlist bench, table placement, R stage reserve, power and IR drop, clock checks, spare pool, hand-off views), and ends with a tally |
| `make eco-function eco-tb` | The ECO revision's sources, bench and coverage in sign-off, and its bench in the simulator |
| `make model` | The protocol models, run outside integration |
| `make entry-proof` | The proof that entries 46 and 47 take remote lookups alone and never fetch, and the same proof failing on a copy where a remote lookup may miss, outside integration |
| `make rule-proof` | The proofs of four rules of the RTL (remote lookup entries, slot order, fill way, replay order), each with a failing search on a copy that breaks it, outside integration |
| `make rule-proof-eco` | The same proofs on the ECO revision's RTL but the fill way, whose rule differs there, outside integration |
| `make rule-proof-eco-fill` | The ECO revision's own fill way rule and the search on its broken copy, outside integration; fails at present (the search does not end) |
| `make tb` | The testbench runs in the simulator, outside sign-off |

Stages rebuild when the content of their inputs changes. `build/` holds every
result and can be a link to a cache folder.

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools described in [tools/README.rst](tools/README.rst),
Verilator, Yosys, OpenROAD, KLayout, Debian's `rumur` for the protocol
models, and SymbiYosys (`sby`) with Yices for `make entry-proof` and the
`make rule-proof` targets.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, pipeline, floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, messages, registers, ordering and resets
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models and their findings
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): the review's findings and their tests
