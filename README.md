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
| 1.1, in progress | main | as 1.0, with 1,154 spare cells and 123 tie cells (pool-9) | the same change in metal alone: 627 spare cells taken, no cell added, moved or resized (eco-metal-11) | eco12 (ECO revision); base revision of pool-9 not yet run whole (base11 signed off the earlier pool-7) |

## Targets and results

The base revision of release 1.1 is the layout of pool-9 (flow of commit
7b0b7a4 and later). Its own checks, run one by one, pass but for the in-flight
table's density, which stands in [signoff/pending](signoff/pending) as in
release 1.0, and the `clk` skew at FF, 41.1 ps against the 40 ps budget (run
record "Spare cell pool in the base layout"). No whole sign-off has run on
pool-9 yet; the last whole run of a base 1.1 layout, base11 on pool-7, ended in
SIGNOFF PASS ([runs/signoff_pool.rst](runs/signoff_pool.rst)). The ECO revision
of release 1.1 takes the stale-forward change in metal alone on pool-9's spare
cells (eco-metal-11): sign-off's frozen check holds the base layers, ports, pins,
outline and clock tree and leaves M8, M9, V7, V8 and V9 unchanged, with no cell
added, moved or resized. The whole run of the sign-off command with `--record` on it, run eco12, ended in SIGNOFF PASS with 30 checks passed ([runs/signoff_eco_metal.rst](runs/signoff_eco_metal.rst)); its own checks pass but for the in-flight table's density and the `clk` skew at FF, as the base revision's. Release 1.0's figures are those of its
runs base5, eco5 and release-main at cd9e117
([runs/release_1_0.rst](runs/release_1_0.rst)). Each run is listed in
[runs/](runs/README.rst). Figures are from sign-off unless they say "own
check" or "flow".

| Target | Specification | Base revision 1.1 (pool-9) | ECO revision 1.1 (eco-metal-11) | Release 1.0, base and ECO | Run |
|---|---|---|---|---|---|
| Clock `clk`, setup | 900 MHz (1.111 ns) at SS, 5% OCV, 35 ps uncertainty | +12.7 ps at SS (flow) | met at every corner, +25.5 ps at SS and +325.5 ps at FF | +21.3 and +18.9 ps at SS | pool-9; eco12; base5, eco5 |
| Hold | met at FF, 8 ps uncertainty | +8.6 ps at FF (flow) | met in both modes, +14.0 ps at SS and +2.4 ps at FF | +7.1 ps at FF | pool-9; eco12; base5, eco5 |
| Shift mode, 100 MHz | met | not run whole | met at every corner, +657.2 ps at SS | +633.7 ps at SS | eco12; base5 |
| R stage reserve | 60 ps of setup slack from the macros to the ways' flags | 75.7 ps (own check) | 79.4 ps (own check) | 63.4 and 70.1 ps (own check) | pool-9; eco-metal-9; owncheck-main |
| Size | about 50,000 cells | 47,271 cells synthesized; 51,708 final logic cells (own check) | 0 cells added, moved or resized; 627 spare cells taken | 50,892 final logic cells; 291 cells added and 4 moved | base11, pool-9; eco-metal-11, eco12; base5, eco5 |
| Spare cells | a pool for a metal-only change | 1,154 cells and 123 tie cells, 130.2 um2, in the clusters and the buffer field of the plan (own check) | 527 free (own check) | -- | pool-9; eco-metal-9 |
| Metal-only change | every base cell, place and fill kept | -- | base layers, ports, pins, pin order, outline and clock tree kept; M8, M9, V7, V8 and V9 unchanged; 0 cells added, moved or resized; 2,482 nets routed again, on M1 to M7 (own comparison of the DEFs) | -- | eco12 |
| In-flight table | 24 to 48 entries, nearest the size | 48 | 48 | 48 | synth-size, c75375b |
| Throughput | 1,000 lookups per 1,000 cycles | as the RTL of 1.0 | 1,000 (`bench_lookups_per_kcycle`) | 1,000 | eco12; base5, eco5 |
| Restructuring | cycle trace equal to the first passing RTL | as the RTL of 1.0 | matched in the bench | matched | eco12; base5, eco5 |
| Coverage | 90% of lines and branches | as the RTL of 1.0 | 100% and 100% | 100% and 100% | eco12; base5, eco5 |
| Mutants | 26 of 30, 14 of 20 | as the RTL of 1.0 | 28 of 30, and 20 of 20 controls (default draw) | 27 of 30 and 28 of 30 | eco12; base5, eco5 |
| Gate simulation | every run on both netlists | 22 of 22 in the netlist bench (own check) | 24 of 24; 24 of 24 in the netlist bench (own check) | 22 of 22 and 24 of 24 | pool-9; eco12, eco-metal-9; base5, eco5 |
| SLVT share | at most 25% of cells | 7.5% of the final cells (own check) | 7.5% (own check) | 4.0% | pool-9; eco-metal-9; owncheck-main |
| Utilization | 52% at the start | 52.4% at the floorplan of the fixed outline; 58% routed (flow) | 58.3% routed, 60,989 placed cells | 57.9% and 58.0% routed | pool-9; eco12; base5, eco5 |
| Outline | 4:1, long edges north and south, at most 33,520 um2 | 366.12 x 91.53 um die (33,511 um2) | as base (frozen) | as 1.1 | pool-9; eco12 |
| DRC, LVS | no class of error beyond a stock block's | not run whole | both pass (DRC on 74 of 370 windows) | both pass | eco12; base5, eco5 |
| Clock skew | 40 ps at every corner (skew budget) | 36.4 ps at SS, 37.9 at TT, **41.1** at FF (own check) | 36.5, 37.9 and **41.0** ps (own check; tree frozen); 45.2 ps in sign-off's measure | 37.7, 31.0 and 34.7 ps (own check) | pool-9; eco-metal-9, eco12; owncheck-main |
| Port register skew | 5% of the period of their mean | within 6.5 ps at SS and 8.6 ps at FF of their mean (own check) | 13.0 ps | 8.8 and 12.2 ps | pool-9; eco12; owncheck-main |
| Clock slew | 60 ps | 54.1 ps at SS (own check) | 54.3 ps at SS (own check) | 51.5 ps | pool-9; eco-metal-9; owncheck-main |
| Hold buffers | fewer than 2,000 | 1,392 (flow) | none added | 1,512 | pool-9; clock-tree-2 |
| Power | -- | 61.84 mW in the own check (logic and 12 macros at 4 mW) | 93.15 mW at TT (the SRAMs' Liberty power and 4 mW each); 61.95 mW in the own check | 92.88 and 92.98 mW | pool-9; eco12, eco-metal-9; base5, eco5 |
| Static IR drop | at most 3% per rail, 4 mW a macro | 1.38% on VDD and 1.33% on VSS (own check) | 1.39% worst; 1.38% and 1.34% in the own check | 1.41% and 1.42% worst | pool-9; eco12, eco-metal-9; base5, eco5 |
| In-flight table density (review finding R9) | 46.5% of the central region | **14.6%** (own check, open after three attempts) | **14.6%** (own check) | 14.7% | pool-9; eco-metal-9; owncheck-main |

## What is open

- The ECO revision of release 1.1 is signed off in run eco12 on eco-metal-11,
  whose layout rests on the base layout of pool-9, which has not had a whole
  run of its own (below). Its own checks fail the `clk` skew at FF and the
  table's density, as the base revision's do. Sign-off measures its clock skew
  at 45.2 ps, within sign-off's own limit; the project's budget of 40 ps is
  held by the own clock check.
- The base revision of pool-9 has not had a whole sign-off run; base11, the
  last whole run of a base 1.1 layout, signed off pool-7, which the buffer
  field, the trunk's last buffer and the clock tree's fixes replaced. The
  release run of `make signoff` on a clean checkout (item of release 1.1) is
  not recorded yet.
- The `clk` skew at FF is 41.1 ps on the base revision and 41.0 ps on the ECO
  revision, against the 40 ps budget (own check; 36.4 and 36.5 ps at SS). The
  latest leaves belong to stored-request entries, whose 116 registers each are
  spread over about 94 x 89 um on both sides of way 2's macros, with their clock
  gate in the pin channel between them; a trim that weighted FF in full
  diverged (run record "Spare cell pool in the base layout"). The root buffer's
  input slew of pool-7 (67.1 ps) is closed by the trunk's last buffer (54.1 ps
  worst on pool-9).
- In [signoff/pending](signoff/pending): the in-flight table's density
  (review finding R9, 14.6% on pool-9 against 46.3%). Three attempts missed it: fences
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
| `make ci` | The integration test: sign-off of the sources, bench, coverage and mutants of both revisions, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the spare pool check on its cases and on the placed layout, the equivalence check's register map on its cases, and the early sign-off on the placed DEF |
| `make flow` | Synthesis, floorplan, pins, power grid, scan, placement, checks, cell mix and equivalence |
| `make eco clock-checks` | Clock tree, routing, finishing, the repair stage on the routed database, and the clock checks |
| `make eco-layout` | The ECO revision: the patched RTL synthesized in the spare cells' kinds, the changed registers' cones bound to spare cells of the base revision's routed database, the changed nets routed again, GDS, and equivalence with the changed RTL in two steps (the synthesis against the RTL, the layout against the synthesis); with `ECO_STAGE=cells` the first ECO stage, which adds cells |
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
