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
964580d. It frees each fill in its own slot and wakes the lookups merged onto
its fetch to read the directory again, closes each fetch that has left when
new configuration values arrive, so that later lookups read the directory
again at its fill, and holds channel 0's next INVALIDATE or MIGRATE while a
fill waits for its slot, a lookup that has hopped included, and while lookups
that a change restarted walk their chains. The ECO revision adds the
stale-forward rule (the ECO revision's sections of the specification and
interface documents) in metal alone, on a pool of spare cells that the base
layout carries. Release 1.0 signs off both revisions of an earlier RTL;
release 1.1, in progress on the main line, adds the spare pool, the metal-only
change and the RTL of 964580d.

![Placement by unit, with the twelve macros outlined and the spare cells in black, 366 x 92 um](runs/odc_placement.png)

## Releases

| Release | Commit | Base revision | ECO revision | Signed off by |
|---|---|---|---|---|
| 1.0 | cd9e117 | RTL of 6d7b9b9, no spare cells | stale-forward ECO, 291 cells added and 4 moved | base5, eco5; release run release-main |
| 1.1, in progress | main | RTL of 964580d, with 1,172 spare cells and 123 tie cells (lookups-18) | the same change in metal alone on that layout (eco-metal-19) | base16, eco16 |

## Targets and results

The base revision is the layout of the RTL of 964580d with the flow of
8dd4d99 (run lookups-18). The whole run of the sign-off command with
`--record` on it, base16, ended in SIGNOFF PASS with 29 checks passed. Its own
checks pass but for the four-state check and the in-flight table's density
(below, and [signoff/pending](signoff/pending)). The ECO revision takes the
stale-forward change in metal alone on that layout's spare cells
(eco-metal-19): it keeps the base layers, ports, pins, pin order, outline and
clock tree, leaves M8, M9, V7, V8 and V9 unchanged, passes both of its
equivalence steps, and leaves no load limit violation in the flow.
The whole run with `--record` on it, eco16, ended in SIGNOFF PASS with 30
checks passed, frozen 11 of 11 with no cell added, moved or resized. The two defects that this RTL mends, its layouts lookups-16
to lookups-18 and the ECO runs on them are in the run record "Configuration
words and fills of hopped lookups"
([runs/config_words.rst](runs/config_words.rst)); the four defects that the
RTL of 9a90d59 mended, in "Fills, merged lookups and change streams"
([runs/lookup_rules.rst](runs/lookup_rules.rst)), the runs of the RTL of
64812dc in "RTL repairs after layout"
([runs/rtl_repair.rst](runs/rtl_repair.rst)), and release 1.0's in
[runs/release_1_0.rst](runs/release_1_0.rst). Each run is listed in
[runs/](runs/README.rst). Figures are from sign-off unless they say "own check"
or "flow".

| Target | Specification | Base revision 1.1 (lookups-18) | ECO revision 1.1 (eco-metal-19) | Release 1.0, base and ECO | Run |
|---|---|---|---|---|---|
| Clock `clk`, setup | 900 MHz (1.111 ns) at SS, 5% OCV, 35 ps uncertainty | met at every corner, +46.7 ps at SS and +308.0 ps at FF | met at every corner, +45.0 ps at SS and +306.4 ps at FF | +21.3 and +18.9 ps at SS | base16; eco16; base5, eco5 |
| Hold | met at FF, 8 ps uncertainty | met in both modes, +15.7 ps at SS and +4.6 ps at FF | met in both modes, +15.1 ps at SS and +3.5 ps at FF | +7.1 ps at FF | base16; eco16; base5, eco5 |
| Shift mode, 100 MHz | met | met at every corner, +601.0 ps at SS | met at every corner, +596.7 ps at SS | +633.7 ps at SS | base16; eco16; base5 |
| Load limits (slew, capacitance, fanout) | the kit's limits | met (sign-off electrical) | met (sign-off electrical); 0 in the flow | met | base16; eco16, eco-metal-19; base5, eco5 |
| R stage reserve | 60 ps of setup slack from the macros to the ways' flags | 131.4 ps (own check) | 101.9 ps (own check) | 63.4 and 70.1 ps (own check) | lookups-18; eco-metal-19; owncheck-main |
| Size | about 50,000 cells | 50,323 cells synthesized (flow); 50,311 in sign-off's count; 56,187 final logic cells (own check) | 0 cells added, moved or resized (sign-off frozen, 11 of 11); 548 spare cells taken | 50,892 final logic cells; 291 cells added and 4 moved | lookups-18, base16; eco16, eco-metal-19; base5, eco5 |
| Spare cells | a pool for a metal-only change | 1,172 cells and 123 tie cells in the clusters and the two buffer fields of the plan (own check) | 624 free (own check) | -- | lookups-18; eco-metal-19 |
| In-flight table | 24 to 48 entries, nearest the size | 48 | 48 | 48 | synth-size, c75375b |
| Throughput | 1,000 lookups per 1,000 cycles | 1,000 (`bench_lookups_per_kcycle`) | 1,000 (`bench_lookups_per_kcycle`) | 1,000 | base16; eco16; base5, eco5 |
| Restructuring | cycle trace equal to the first passing RTL | matched in the bench (the trace recorded from the RTL of 4ea652d, which 964580d leaves unchanged) | matched in the bench | matched | base16; eco16; base5, eco5 |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | base16; eco16; base5, eco5 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, and 18 of 20 controls (default draw); 27 of 30 and 17 of 20 in the second draw | 28 of 30 and 18 of 20 | 27 of 30 and 28 of 30 | base16, CI on 821cd97; eco16; base5, eco5 |
| Gate simulation | every run on both netlists | 22 of 22; 22 of 22 in the netlist bench (own check) | 24 of 24; 24 of 24 in the netlist bench (own check) | 22 of 22 and 24 of 24 | base16, lookups-18; eco16, eco-metal-19; base5, eco5 |
| SLVT share | at most 25% of cells | 17.8% of the final cells (own check) | 17.8% (own check) | 4.0% | lookups-18; eco-metal-19; owncheck-main |
| Utilization | 52% at the start | 52.99% at the floorplan of the fixed outline; 60.6% routed, 67,575 placed cells | as base | 57.9% and 58.0% routed | lookups-18, base16; base5, eco5 |
| Outline | 4:1, long edges north and south, at most 33,520 um2 | 366.12 x 91.53 um die (33,511 um2) | as base | as 1.1 | base16 |
| DRC, LVS | no class of error beyond a stock block's | both pass | both pass | both pass | base16; eco16; base5, eco5 |
| Clock skew | 40 ps at every corner (skew budget) | `clk` 36.8 ps at SS, 37.7 at TT, 38.3 at FF, `ring_clk` 12.2, 12.3 and 12.3 ps (own check) | as base (tree frozen): `clk` 37.3, 37.7 and 38.3 ps (own check) | 37.7, 31.0 and 34.7 ps (own check) | lookups-18; eco-metal-19; owncheck-main |
| Port register skew | 5% of the period of their mean | 8.4 ps at SS, 12.6 ps at FF | 8.7 ps at SS, 13.1 ps at FF | 8.8 and 12.2 ps | base16; eco16; owncheck-main |
| Clock slew | 60 ps | 54.7 ps at SS (own check); 27.9 ps at TT in sign-off | 54.7 ps at SS (own check) | 51.5 ps | lookups-18, base16; eco-metal-19; owncheck-main |
| Hold buffers | fewer than 2,000 | 1,583 (flow) | none added | 1,512 | lookups-18; clock-tree-2 |
| Power | -- | 94.59 mW at TT (the SRAMs' Liberty power and 4 mW each); 63.39 mW in the own check (logic and 12 macros at 4 mW) | 94.78 mW at TT; 63.47 mW in the own check | 92.88 and 92.98 mW | base16, lookups-18; eco16, eco-metal-19; base5, eco5 |
| Static IR drop | at most 3% per rail, 4 mW a macro | 1.19% worst; 1.09% on VDD and 1.19% on VSS in the own check | 1.19% worst; 1.09% and 1.19% in the own check | 1.41% and 1.42% worst | base16, lookups-18; eco16, eco-metal-19; base5, eco5 |
| Four-state outputs after reset | every output known | **fail**: `scan_out[2]` unknown (own check) | **fail**, as base (own check) | -- | lookups-18; eco-metal-19 |
| In-flight table density (review finding R9) | the group's area over the central region's, 52.2% here | **16.7%** (own check, open after three attempts) | **16.7%** (own check) | 14.7% | lookups-18; eco-metal-19; owncheck-main |

## What is open

- Mutants of the ECO revision in eco16: 28 of 30 and 18 of 20 controls, with
  survivors 9 and 26 of the draw and 98 and 104 of the controls, the same
  mutations as in the base revision (below).
- The four-state check fails on both revisions of lookups-18: `scan_out[2]`
  is unknown in every sample after the resets. Chain 2 ends at
  `u_ift.stage_access[145]`, whose data input the internal reset forces, so
  the scan stitcher took it as a flop that reset sets, but its clock gate is
  shut in reset and it never loads. The stitcher should leave out flops behind
  a clock gate when it picks a chain's end; that changes the placement and
  needs a new layout and sign-off of both revisions, which were not run (run
  record "Configuration words and fills of hopped lookups").
- The release run of `make signoff` on a clean checkout, with an empty build
  folder and home (an item of release 1.1), is not recorded.
- In [signoff/pending](signoff/pending): the in-flight table's density
  (review finding R9, 16.7% on lookups-18 against 52.2%). Three attempts missed
  it: fences and regions in the central region overflowed routing, and a strip
  along the north band routed globally but missed setup by 156.7 ps (run record
  "In-flight table and outer ways in placement regions").
- Mutants survive in both draws: 9, 12 and 26 of the default draw with 98 and
  104 of its control set (base16), and 12, 13 and 14 of the second draw with
  90, 91 and 108 of its control set (CI on 821cd97). 12 changes only the epoch
  field that a migration writes, which the base revision never reads. 13 acts
  only on entries 46 and 47, which take remote lookups alone and never merge or
  fetch, as `make entry-proof` proves on the RTL of 964580d. 9 loads entry
  24's handle register half a cycle early, which by reading changes nothing,
  since the change's issue compare has already marked that entry. 26 changes
  an output only when a merged lookup's read of its fill's way is replayed for
  a stale read after another fill replaced that way and before the handle is
  fetched again into the round-robin way; no bench phase reaches that order,
  so it is a listed weakness of the bench. Control 104 lets the chase unit drop
  a fill for entry 0 in the cycle in which a change of its own handle marks
  the entry, before the fetch turns stale, which by reading leaves entry 0's
  stale flag set so that the entry is never free again; no bench phase counts
  the entries that stay free after such a case, so it too is a listed weakness
  of the bench. 14, 98 and the other control survivors were not analysed.
- Listed miss: `make rule-proof-eco-fill` was not run on the RTL of 964580d
  (its patches apply); on the RTL of 9a90d59 the search on one broken copy
  ended at its 1800 s limit at step 26, so the ECO revision's fill way counts
  as not proved.
- The protocol models follow the rules of 964580d (`make model` passes: 965,375
  and 1,793,687 states, run at f89192f; `make model-counterexamples`, run on the
  model files of f89192f, shows all 20 switched-off rules'
  counterexamples). The pipeline model's rule that a
  lookup taken after a raised epoch never follows a retired stub covers
  lookups taken or restarted after the raise; a lookup in flight during the
  raise may commit with the retired stub, as the interface allows. The models
  do not cover an LSU that holds back its responses, for which the RTL's hold
  on channel 0 differs (the protocol models document).
- The proofs on the RTL pass on the RTL of 964580d, each with its broken
  copies failing (`make entry-proof` in 2 minutes, `make rule-proof` in about
  44 minutes and `make rule-proof-eco` in about 33, run at 821cd97's proof
  files): the remote lookup entries, slot order, replay order, the merge rule,
  the hold on channel 0, a waiting fill's slot within 50 cycles, a held fill
  of a live fetch taking its slot within 51 cycles whatever channel 0 carries
  and whether or not its lookup has hopped (`fill_take`; its broken copy, with
  the earlier mark on hopped fills, fails on the free-slot count at step 30),
  and, on the base revision, the fill way rules. The merge rule is proved for
  one fixed pair of entries only (merged entry 2, owner 1), since with both
  free the induction ran past 1800 s. The 51-cycle bound of `fill_take` lies
  deeper than its search reaches, so the broken copy shows the free-slot
  count, not the wait.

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
| `make rule-proof` | The proofs of rules of the RTL (remote lookup entries, slot order, replay order, merged lookups, the hold on channel 0, a fill's wait, a held fill's slot, fill way), each with a failing search on a copy that breaks it, outside integration |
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
