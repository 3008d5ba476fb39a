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
64812dc, which repaired four defects found at the ports after release 1.0 (the
slot turns of channel 0 and the LSU, lookups merged onto a fill that is not
written, STATUS[0] after writes in a row and after a ring reset, and the counter
snapshot during a `clk` reset). The ECO revision adds the stale-forward rule
(the ECO revision's sections of the specification and interface documents) in
metal alone, on a pool of spare cells that the base layout carries. Release 1.0
signs off both revisions of the RTL before the repairs; release 1.1, in
progress on the main line, adds the spare pool and the metal-only change.

![Placement by unit, with the twelve macros outlined and the spare cells in black, 366 x 92 um](runs/odc_placement.png)

## Releases

| Release | Commit | Base revision | ECO revision | Signed off by |
|---|---|---|---|---|
| 1.0 | cd9e117 | RTL of 6d7b9b9, no spare cells | stale-forward ECO, 291 cells added and 4 moved | base5, eco5; release run release-main |
| 1.1, in progress | main | repaired RTL of 64812dc, with 1,142 spare cells and 120 tie cells (repair-7) | the same change in metal alone on that layout (eco-metal-13) | base13; eco14 |

## Targets and results

The base revision is the layout of commit 64812dc (run repair-7). The whole run
of the sign-off command with `--record` on it, base13, ended in SIGNOFF PASS
with 29 checks passed, and its own checks pass but for the in-flight table's
density, which stands in [signoff/pending](signoff/pending). The ECO revision
takes the stale-forward change in metal alone on that layout's spare cells
(eco-metal-13). Sign-off's frozen check holds the base layers, ports, pins, pin
order, outline and clock tree and leaves M8, M9, V7, V8 and V9 unchanged, with
no cell added, moved or resized. The whole run with `--record` on it, eco14,
ended in SIGNOFF PASS with 30 checks passed, and its own checks pass but for the
table's density, as the base revision's. The repairs, the layout runs that led
to repair-7 and the whole runs are in the run record "RTL repairs after layout"
([runs/rtl_repair.rst](runs/rtl_repair.rst)). Release 1.0's figures are those of
its runs base5, eco5 and release-main at cd9e117
([runs/release_1_0.rst](runs/release_1_0.rst)). Each run is listed in
[runs/](runs/README.rst). Figures are from sign-off unless they say "own check"
or "flow".

| Target | Specification | Base revision 1.1 (repair-7) | ECO revision 1.1 (eco-metal-13) | Release 1.0, base and ECO | Run |
|---|---|---|---|---|---|
| Clock `clk`, setup | 900 MHz (1.111 ns) at SS, 5% OCV, 35 ps uncertainty | met at every corner, +58.5 ps at SS and +311.5 ps at FF | met at every corner, +39.0 ps at SS and +310.7 ps at FF | +21.3 and +18.9 ps at SS | base13; eco14; base5, eco5 |
| Hold | met at FF, 8 ps uncertainty | met in both modes, +17.6 ps at SS and +5.9 ps at FF | met in both modes, +18.0 ps at SS and +4.7 ps at FF | +7.1 ps at FF | base13; eco14; base5, eco5 |
| Shift mode, 100 MHz | met | met at every corner, +703.3 ps at SS | met at every corner, +702.5 ps at SS | +633.7 ps at SS | base13; eco14; base5 |
| R stage reserve | 60 ps of setup slack from the macros to the ways' flags | 141.0 ps (own check) | 96.5 ps (own check) | 63.4 and 70.1 ps (own check) | repair-7; eco-metal-13; owncheck-main |
| Size | about 50,000 cells | 48,616 cells synthesized; 48,393 in sign-off's count; 55,173 final logic cells (own check) | 0 cells added, moved or resized; 475 spare cells taken | 50,892 final logic cells; 291 cells added and 4 moved | base13, repair-7; eco-metal-13; base5, eco5 |
| Spare cells | a pool for a metal-only change | 1,142 cells and 120 tie cells, 128.8 um2, in the clusters and the buffer field of the plan (own check) | 667 free (own check) | -- | repair-7; eco-metal-13 |
| Metal-only change | every base cell, place and fill kept | -- | base layers, ports, pins, pin order, outline and clock tree kept; M8, M9, V7, V8 and V9 unchanged; 0 cells added, moved or resized; 875 nets routed again by the stage | -- | eco14 |
| In-flight table | 24 to 48 entries, nearest the size | 48 | 48 | 48 | synth-size, c75375b |
| Throughput | 1,000 lookups per 1,000 cycles | 1,000 (`bench_lookups_per_kcycle`) | 1,000 (`bench_lookups_per_kcycle`) | 1,000 | base13; eco14; base5, eco5 |
| Restructuring | cycle trace equal to the first passing RTL | matched in the bench; the trace was recorded again from the repaired RTL of 80fea4b, since two repairs change it (run record "RTL repairs after layout") | matched in the bench | matched | base13, eco14; base5, eco5 |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | base13; eco14; base5, eco5 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, and 20 of 20 controls (default draw) | 28 of 30, and 20 of 20 controls (default draw) | 27 of 30 and 28 of 30 | base13; eco14; base5, eco5 |
| Gate simulation | every run on both netlists | 22 of 22; 22 of 22 in the netlist bench (own check) | 24 of 24; 24 of 24 in the netlist bench (own check) | 22 of 22 and 24 of 24 | base13, repair-7; eco14; base5, eco5 |
| SLVT share | at most 25% of cells | 19.1% of the final cells (own check) | 19.1% (own check) | 4.0% | repair-7; eco-metal-13; owncheck-main |
| Utilization | 52% at the start | 52.9% at the floorplan of the fixed outline; 59.8% routed, 66,309 placed cells | 59.8% routed, 66,309 placed cells | 57.9% and 58.0% routed | base13, repair-7; eco14; base5, eco5 |
| Outline | 4:1, long edges north and south, at most 33,520 um2 | 366.12 x 91.53 um die (33,511 um2) | as base (frozen) | as 1.1 | base13; eco14 |
| DRC, LVS | no class of error beyond a stock block's | both pass | both pass | both pass | base13; eco14; base5, eco5 |
| Clock skew | 40 ps at every corner (skew budget) | 29.7 ps at SS, 24.4 at TT, 26.7 at FF (own check); 29.6 ps in sign-off's measure | 31.1, 25.8 and 27.0 ps (own check; tree frozen); 30.0 ps in sign-off's measure | 37.7, 31.0 and 34.7 ps (own check) | repair-7, base13; eco-metal-13; owncheck-main |
| Port register skew | 5% of the period of their mean | 12.3 ps | 12.6 ps | 8.8 and 12.2 ps | base13; eco14; owncheck-main |
| Clock slew | 60 ps | 55.1 ps at SS (own check); 33.2 ps at TT in sign-off | 55.5 ps at SS (own check); 33.3 ps at TT in sign-off | 51.5 ps | repair-7, base13; eco-metal-13; owncheck-main |
| Hold buffers | fewer than 2,000 | 1,492 (flow) | none added | 1,512 | repair-7; clock-tree-2 |
| Power | -- | 94.21 mW at TT (the SRAMs' Liberty power and 4 mW each); 62.92 mW in the own check (logic and 12 macros at 4 mW) | 94.38 mW at TT; 63.02 mW in the own check | 92.88 and 92.98 mW | base13, repair-7; eco14, eco-metal-13; base5, eco5 |
| Static IR drop | at most 3% per rail, 4 mW a macro | 1.15% worst; 1.11% on VDD and 1.16% on VSS in the own check | 1.16% worst; 1.12% and 1.16% in the own check | 1.41% and 1.42% worst | base13, repair-7; eco14, eco-metal-13; base5, eco5 |
| In-flight table density (review finding R9) | 49.3% of the central region | **18.6%** (own check, open after three attempts) | **18.6%** (own check) | 14.7% | repair-7; eco-metal-13; owncheck-main |

## What is open

- The release run of `make signoff` on a clean checkout, with an empty build
  folder and home (an item of release 1.1), is not recorded yet: both revisions
  of the repaired RTL are signed off in the working build (base13, eco14) only.
- In [signoff/pending](signoff/pending): the in-flight table's density
  (review finding R9, 18.6% on repair-7 against 49.3%). Three attempts missed
  it: fences and regions in the central region overflowed routing, and a strip
  along the north band routed globally but missed setup by 156.7 ps (run record
  "In-flight table and outer ways in placement regions").
- Mutants survive in both draws: 8, 12 and 23 of the default draw, and 12 and
  13 of the second draw with 108 of its control set. 8 and 12 were shown by
  reading to change no output of the base revision; 23 changes no output since
  every miss records its ways afresh and only its own fill reads them; 13 and
  108 act only on entries 46 and 47, which take remote lookups alone and never
  merge or fetch, as `make entry-proof` proves on the RTL.
- The RTL of the in-flight table, select and chase units was written at the
  same time as the protocol models, not after them. The pipeline model now
  gives merged lookups their passes and takes channel 0 and the LSU side in
  turn (`make model` passes, with 13 switched-off rules each showing its
  counterexample). Four rules that the models do not check (remote lookup
  entries, slot order, fill way, replay order) are proved on the RTL of 64812dc
  by `make rule-proof`, and all but the fill way on the ECO revision by `make
  rule-proof-eco`, each with failing searches on broken copies. The fill way
  proof holds `scan_en` at 0, covers runs where no hop meets two forwarding
  ways, and assumes that no configuration word brings a new reset number while
  the `clk` domain is configured: one-cycle `rst_n` pulses in test mode reach a
  merged pass that writes, which the interface's reset lengths rule out (the
  protocol models document). Not proved on the RTL, in either revision: that a
  handle is held in one way at most, and that every merged lookup gets its pass.
- Listed miss: `make rule-proof-eco-fill` fails. The ECO revision's fill way
  rule passes its induction and its broken copy where every pass writes fails
  at step 24, but the search on the copy that records vacant ways beside a
  holding way ended at its 1800 s limit at step 26 without a counterexample, so
  the ECO revision's fill way counts as not proved.
- A stream of INVALIDATE or MIGRATE messages that keeps one in flight at all
  times holds back LSU lookups that hop, since each change restarts them (design
  review, finding Q1; the interface's Ordering section states it).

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
| `make rule-proof` | The proofs of four rules of the RTL (remote lookup entries, slot order, fill way, replay order), each with a failing search on a copy that breaks it, outside integration |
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
