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

Two revisions are delivered. The base revision's RTL is frozen at commit
9a90d59. It frees each fill in its own slot and wakes the lookups merged onto
its fetch to read the directory again, makes every fetch stale when new
configuration values arrive, and holds channel 0's next INVALIDATE or MIGRATE
while a fill waits for its slot and while lookups that a change restarted walk
their chains. The ECO revision adds the stale-forward rule (the ECO revision's
sections of the specification and interface documents) in metal alone, on a
pool of spare cells that the base layout carries. Release 1.0 signs off both
revisions of an earlier RTL; release 1.1, in progress on the main line, adds
the spare pool, the metal-only change and the RTL of 9a90d59.

![Placement by unit, with the twelve macros outlined and the spare cells in black, 366 x 92 um](runs/odc_placement.png)

## Releases

| Release | Commit | Base revision | ECO revision | Signed off by |
|---|---|---|---|---|
| 1.0 | cd9e117 | RTL of 6d7b9b9, no spare cells | stale-forward ECO, 291 cells added and 4 moved | base5, eco5; release run release-main |
| 1.1, in progress | main | RTL of 9a90d59, with 1,150 spare cells and 115 tie cells (lookups-15) | the same change in metal alone on that layout (eco-metal-16), **not signed off**: 18 load limits fail | base15 |

## Targets and results

The base revision is the layout of the RTL of 9a90d59 with the flow of 697834a
(run lookups-15). The whole run of the sign-off command with `--record` on it,
base15, ended in SIGNOFF PASS with 29 checks passed, and its own checks pass but for the in-flight
table's density, which stands in [signoff/pending](signoff/pending). The ECO
revision takes the stale-forward change in metal alone on that layout's spare
cells (eco-metal-16). It keeps the base layers, ports, pins, pin order, outline
and clock tree, leaves M8, M9, V7, V8 and V9 unchanged, and passes both of its
equivalence steps and every setup and hold check, but load limits fail on nets
that the change taps or adds, so it is not signed off: the partial run eco15p
(lock, rebuilt, frozen, equiv, electrical, parasitics, slack and corners)
ended in SIGNOFF FAIL on electrical alone, 12 pins over the 320 ps slew limit
at SS, the worst at 343.9 ps. The four defects that this RTL mends, its
layout runs lookups-1 to lookups-15 and the ECO runs are in the run record
"Fills, merged lookups and change streams"
([runs/lookup_rules.rst](runs/lookup_rules.rst)). The base13 and eco14 runs of
the earlier RTL of 64812dc are in the run record "RTL repairs after layout"
([runs/rtl_repair.rst](runs/rtl_repair.rst)), and release 1.0's in
[runs/release_1_0.rst](runs/release_1_0.rst). Each run is listed in
[runs/](runs/README.rst). Figures are from sign-off unless they say "own check"
or "flow".

| Target | Specification | Base revision 1.1 (lookups-15) | ECO revision 1.1 (eco-metal-16) | Release 1.0, base and ECO | Run |
|---|---|---|---|---|---|
| Clock `clk`, setup | 900 MHz (1.111 ns) at SS, 5% OCV, 35 ps uncertainty | met at every corner, +41.6 ps at SS and +285.0 ps at FF | met, +38.8 ps at SS and +284.6 ps at FF | +21.3 and +18.9 ps at SS | base15; eco15p; base5, eco5 |
| Hold | met at FF, 8 ps uncertainty | met in both modes, +21.0 ps at SS and +6.8 ps at FF | met, +2.7 ps at FF | +7.1 ps at FF | base15; eco15p; base5, eco5 |
| Shift mode, 100 MHz | met | met at every corner, +675.4 ps at SS | met, +672.0 ps at SS | +633.7 ps at SS | base15; eco15p; base5 |
| Load limits (slew, capacitance, fanout) | the kit's limits | met (sign-off electrical) | **fail**: 12 pins over the 320 ps slew limit at SS, worst 343.9 ps; 18 in the flow | met | base15; eco15p, eco-metal-16; base5, eco5 |
| R stage reserve | 60 ps of setup slack from the macros to the ways' flags | 135.6 ps (own check) | 117.2 ps (own check) | 63.4 and 70.1 ps (own check) | lookups-15; eco-metal-16; owncheck-main |
| Size | about 50,000 cells | 48,424 cells synthesized; 48,235 in sign-off's count; 53,712 final logic cells (own check) | 0 cells added, moved or resized (sign-off frozen, 11 of 11); 553 spare cells taken | 50,892 final logic cells; 291 cells added and 4 moved | lookups-15, base15; eco-metal-16; base5, eco5 |
| Spare cells | a pool for a metal-only change | 1,150 cells and 115 tie cells in the clusters and the buffer field of the plan (own check) | 597 free (own check) | -- | lookups-15; eco-metal-16 |
| In-flight table | 24 to 48 entries, nearest the size | 48 | 48 | 48 | synth-size, c75375b |
| Throughput | 1,000 lookups per 1,000 cycles | 1,000 (`bench_lookups_per_kcycle`) | 1,000 in the bench (`make eco-function`) | 1,000 | base15; make eco-function on a305715; base5, eco5 |
| Restructuring | cycle trace equal to the first passing RTL | matched in the bench; the trace was recorded again from the RTL of 4ea652d, since the fill's buffers now return in its own slot (run record "Fills, merged lookups and change streams") | matched in the bench | matched | base15; make eco-function on a305715; base5, eco5 |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | base15; make eco-function on a305715; base5, eco5 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, and 19 of 20 controls (default draw); 27 of 30 in the second draw | -- | 27 of 30 and 28 of 30 | base15, ci-mutants; base5, eco5 |
| Gate simulation | every run on both netlists | 22 of 22; 22 of 22 in the netlist bench (own check) | 24 of 24 in the netlist bench (own check) | 22 of 22 and 24 of 24 | base15, lookups-15; eco-metal-16; base5, eco5 |
| SLVT share | at most 25% of cells | 9.4% of the final cells (own check) | 9.4% (own check) | 4.0% | lookups-15; eco-metal-16; owncheck-main |
| Utilization | 52% at the start | 52.99% at the floorplan of the fixed outline; 59.8% routed, 64,615 placed cells | as base | 57.9% and 58.0% routed | lookups-15, base15; base5, eco5 |
| Outline | 4:1, long edges north and south, at most 33,520 um2 | 366.12 x 91.53 um die (33,511 um2) | as base | as 1.1 | base15 |
| DRC, LVS | no class of error beyond a stock block's | both pass | -- | both pass | base15; base5, eco5 |
| Clock skew | 40 ps at every corner (skew budget) | `clk` 26.6 ps at SS, 23.4 at TT, 24.0 at FF, `ring_clk` 24.7, 22.6 and 21.0 ps (own check) | as base (tree frozen), 24.2 ps at FF (own check) | 37.7, 31.0 and 34.7 ps (own check) | lookups-15, base15; eco-metal-16; owncheck-main |
| Port register skew | 5% of the period of their mean | 9.5 ps at SS, 9.7 ps at FF | -- | 8.8 and 12.2 ps | base15; owncheck-main |
| Clock slew | 60 ps | 56.9 ps at SS (own check); 43.0 ps at TT in sign-off | 53.5 ps at TT (own check) | 51.5 ps | lookups-15, base15; eco-metal-16; owncheck-main |
| Hold buffers | fewer than 2,000 | 1,440 (flow) | none added | 1,512 | lookups-15; clock-tree-2 |
| Power | -- | 93.90 mW at TT (the SRAMs' Liberty power and 4 mW each); 62.70 mW in the own check (logic and 12 macros at 4 mW) | 62.84 mW in the own check | 92.88 and 92.98 mW | base15, lookups-15; eco-metal-16; base5, eco5 |
| Static IR drop | at most 3% per rail, 4 mW a macro | 1.18% worst; 1.08% on VDD and 1.18% on VSS in the own check | 1.08% and 1.18% in the own check | 1.41% and 1.42% worst | base15, lookups-15; eco-metal-16; base5, eco5 |
| In-flight table density (review finding R9) | 50.2% of the central region | **16.2%** (own check, open after three attempts) | **16.2%** (own check) | 14.7% | lookups-15; eco-metal-16; owncheck-main |

## What is open

- The ECO revision is not signed off on the layout of this RTL. Its
  metal-only change (eco-metal-16) passes both equivalence steps, keeps
  every base cell, place and fill, and meets setup, but 18 load limits fail:
  a spare `OR2x2` used as a buffer on a ring net at 346.3 ps of slew, ten base
  loads of another ring net that an `INVx1` drives from the ring region's
  south end at 340.5 ps, and the loads of way 1's `epoch_q[10]`, which
  drives 118 um of new wire, at up to 332.6 ps (limit 320 ps). The spare
  pool was sized again from the change's mapping on this base, and the stage
  now takes buffers further off a net's way and counts a weak driver's taps
  from the driver, but the pool's buffers near those nets run out (run record
  "Fills, merged lookups and change streams"). The ECO revision signed off
  as eco14 is the same change on the layout of the earlier RTL of 64812dc,
  which this RTL replaces.
- The release run of `make signoff` on a clean checkout, with an empty build
  folder and home (an item of release 1.1), is not recorded.
- In [signoff/pending](signoff/pending): the in-flight table's density
  (review finding R9, 16.2% on lookups-15 against 50.2%). Three attempts missed
  it: fences and regions in the central region overflowed routing, and a strip
  along the north band routed globally but missed setup by 156.7 ps (run record
  "In-flight table and outer ways in placement regions").
- Mutants survive in both draws: 9, 12, 23 and 26 of the default draw with 98
  of its control set, and 12, 13 and 14 of the second draw with 90, 91 and 108
  of its control set. 12 changes only the epoch field that a migration writes,
  which the base revision never reads. 23 and 13 act only on entries 46 and
  47, which take remote lookups alone and never merge or fetch, as `make
  entry-proof` proves on the RTL of 9a90d59. 9 loads entry 24's handle register
  half a cycle early, which by reading changes nothing, since the change's
  issue compare has already marked that entry. 26 changes an output only when
  a merged lookup's read of its fill's way is replayed for a stale read after
  another fill replaced that way and before the handle is fetched again into
  the round-robin way; no bench phase reaches that order, so it is a listed
  weakness of the bench. 14 and the control survivors were not analysed.
- The protocol models follow the rules of 9a90d59 (`make model` passes:
  965,375 and 3,218,535 states, and all 18 switched-off rules show their
  counterexamples). The pipeline model's fix for a handle filled into a second
  way is the RTL's change of 9a90d59. The models do not cover an LSU that
  holds back its responses, for which the RTL's hold on channel 0 differs
  (the protocol models document).
- The proofs on the RTL pass on the RTL of 9a90d59, each with its broken
  copies failing (`make entry-proof`, `make rule-proof` in about 34 minutes
  and `make rule-proof-eco` in about 23, run at 8d01f57): the remote lookup
  entries, slot order, replay order and, on the base revision, fill way rules,
  and three rules of 9a90d59. Channel 0 is never granted a change while a fill
  waits unblocked in the stage register or `change_hold` is high; such a fill
  gets the slot within 50 cycles; a merged entry waits on a busy owner in
  FETCH with its own handle. The merge rule is proved for one fixed pair of
  entries only (merged entry 2, owner 1), since with both free the induction
  ran past 1800 s.
- Open defect found by the search: a fill whose entry has hopped can be held
  off for as long as changes keep arriving. Each change marks every hopped
  entry, at issue and again in S, so with a change every 3 to 4 slots the
  fill reaches the stage register only in marked cycles, is blocked there, and
  the hold on channel 0, which looks at an unblocked fill in the stage
  register, never rises (a 24-cycle trace, no bench phase yet). The interface's
  bound for a fill against a change stream therefore holds only for fills of
  entries that have not hopped. Not checked: whether a configuration word
  every cycle, which also keeps a blocked fill held, is a rate the interface
  allows.
- Listed miss: `make rule-proof-eco-fill` fails (the search on one broken copy
  ended at its 1800 s limit at step 26 again on the RTL of 9a90d59), so the ECO
  revision's fill way counts as not proved.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The integration test: sign-off of the sources, bench, coverage and mutants of both revisions, the ring node's unit bench on both, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the spare pool check on its cases and on the placed layout, the equivalence check's register map on its cases, and the early sign-off on the placed DEF |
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
| `make rule-proof` | The proofs of rules of the RTL (remote lookup entries, slot order, replay order, merged lookups, the hold on channel 0, a fill's wait, fill way), each with a failing search on a copy that breaks it, outside integration |
| `make rule-proof-eco` | The same proofs on the ECO revision's RTL but the fill way, whose rule differs there, outside integration |
| `make rule-proof-eco-fill` | The ECO revision's own fill way rule and the search on its broken copy, outside integration; fails at present (the search does not end) |
| `make tb` | The testbench runs in the simulator, outside sign-off |
| `make ring-bench eco-ring-bench` | The unit bench of the ring node on each revision: the counter snapshot against `clk` and ring resets, timed against the 1,000 ps bound of its crossing |

The first ECO stage, which adds cells (`make eco-layout ECO_STAGE=cells`), built
the ECO revision of release 1.0 at commit cd9e117 and stays in the tree for it;
the layouts of release 1.1 do not use it, and neither the build nor CI runs it.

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
