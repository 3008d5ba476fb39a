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

Both revisions are signed off on the layout of the main line: the base
revision on that of the second clock tree (commit 965f26f, run base5) and the
ECO revision on the stale-forward ECO made from it at commit 1574d8f (run
eco5). Each whole run of the sign-off command, with `--record`, ended in
SIGNOFF PASS ([runs/signoff_main.rst](runs/signoff_main.rst)), and every own
check of `make signoff` passes on both but the in-flight table's density,
which stands in [signoff/pending](signoff/pending). The release run, `make
signoff` on a clean checkout of commit cd9e117 (run release-main, 3 h 22 min),
rebuilt both layouts byte for byte, gave SIGNOFF PASS on each revision with
the same figures, and ended in a tally of 25 parts passed and 2 failed, the
table's density on each revision ([runs/release_1_0.rst](runs/release_1_0.rst)).
Each run is listed in [runs/](runs/README.rst). Figures are from sign-off
unless they say "own check" or "flow".

| Target | Specification | Base revision | ECO revision | Run, commit |
|---|---|---|---|---|
| Clock `clk`, setup | 900 MHz (1.111 ns) at SS, 5% OCV, 35 ps uncertainty | met at every corner, +21.3 ps at SS | met at every corner, +18.9 ps at SS | base5, eco5 |
| Hold | met at FF, 8 ps uncertainty | met in both modes, +7.1 ps at FF; +3.8 ps at the outputs against the reference register's late clock | met in both modes, +7.1 ps at FF | base5, eco5; hold-trace |
| Shift mode, 100 MHz | met | met at every corner, +633.7 ps at SS | met at every corner, +633.7 ps at SS | base5, eco5 |
| R stage reserve | 60 ps of setup slack from the macros to the ways' flags | 63.4 ps (own check) | 70.1 ps (own check) | owncheck-main |
| Size | about 50,000 cells | 47,271 cells synthesized; 50,892 final logic cells (own check) | 291 cells added and 4 moved (295 of at most 300) | base5, eco5, owncheck-main |
| In-flight table | 24 to 48 entries, nearest the size | 48 | 48 | synth-size, c75375b |
| Throughput | 1,000 lookups per 1,000 cycles | 1,000 (`bench_lookups_per_kcycle`) | 1,000 | base5, eco5 |
| Hit latency | 5 cycles, plus 2 per hop | checked in every timed lookup of the bench | as base | base5, eco5 |
| Restructuring | cycle trace equal to the first passing RTL | trace recorded at 52f6c8d, matched | matched while no entry is stale | base5, eco5 |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | base5, eco5 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 (default draw) | 28 of 30, 100% in control logic | base5, eco5 |
| Gate simulation | every run on both netlists | 22 of 22 | 24 of 24 | base5, eco5 |
| SLVT share | at most 25% of cells | 4.0% of the final cells (own check) | 4.0% | owncheck-main |
| Starting utilization | 52% | 52.4% at the floorplan of the fixed outline; 57.9% routed | 58.0% routed | release-main; base5, eco5 |
| Outline | 4:1, long edges north and south, at most 33,520 um2 | 366.12 x 91.53 um die (33,511 um2) | as base (frozen) | base5, eco5 |
| DRC, LVS | no class of error beyond a stock block's | both pass (DRC on 74 of 370 windows) | both pass | base5, eco5 |
| Clock skew | 40 ps at every corner (skew budget) | 37.7 ps at SS, 31.0 at TT, 34.7 at FF (own check); 37.4 ps in sign-off | tree frozen; 38.2, 32.0 and 35.7 ps (own check) | owncheck-main, base5 |
| Port register skew | 5% of the period of their mean | within 8.8 ps at SS and 12.2 ps at FF of their mean (own check) | 8.1 and 11.8 ps | owncheck-main |
| Clock slew | 60 ps | 51.5 ps at SS (own check) | 51.5 ps | owncheck-main |
| Hold buffers | fewer than 2,000 | 1,512 | 1,512 (the ECO added none) | clock-tree-2, eco-layout4 |
| Power | -- | 92.88 mW at TT (the SRAMs' Liberty power and 4 mW each); 61.73 mW in the own check (13.73 mW of logic, 12 macros at 4 mW) | 92.98 mW; 61.79 mW in the own check | base5, eco5, owncheck-main |
| Static IR drop | at most 3% per rail, 4 mW a macro | 1.41% worst; 1.36% on VDD and 1.42% on VSS in the own check | 1.42% worst; 1.36% and 1.42% in the own check | base5, eco5, owncheck-main |
| In-flight table density (review finding R9) | 46.5% of the central region | **14.7%** (own check, open after three attempts) | as base | owncheck-main |

## What is open

- In [signoff/pending](signoff/pending): the in-flight table's density
  (review finding R9, 14.7% against 46.5%). Three attempts missed it: fences
  and regions in the central region overflowed routing, and a strip along the
  north band routed globally but missed setup by 156.7 ps (run record "In-flight
  table and outer ways in placement regions").
- In the ECO revision, paths into the ways' flag registers from the access
  register through the fill-data select keep 9.9 ps of setup slack in the
  flow (57.2 ps in the base). They are not part of the R stage of the
  specification, which runs from the macros, and the reserve does not hold
  them (run record "Stale-forward ECO on the routed base layout", R stage
  slack).
- The ECO revision's new registers all join chain 0, which grows to 1,969
  flops against 1,965 and 1,966 for the other chains of `clk`.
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
| `make ci` | The integration test: sign-off of the sources, bench, coverage and mutants of both revisions, the flow through placement with its checks, equivalence of the placed netlist with the RTL, and the early sign-off on the placed DEF |
| `make flow` | Synthesis, floorplan, pins, power grid, scan, placement, checks, cell mix and equivalence |
| `make eco clock-checks` | Clock tree, routing, finishing, the repair stage on the routed database, and the clock checks |
| `make eco-layout` | The ECO revision: the patched RTL and its synthesis, the changed registers, their cones patched into the base revision's routed database, routing, GDS and equivalence with the changed RTL |
| `make handoff handoff-check` | The hand-off views of each revision (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode, pin order) and the check that they agree on every pin |
| `make hold-trace` | Hold at the fast corner by kind of path, in the hand-off session's setting and in sign-off's, after `make signoff` |
| `make signoff` | Rebuilds both revisions, runs the whole sign-off on each and every own check on each (scan shift, four-state, netlist bench, table placement, R stage reserve, power and IR drop, clock checks, hand-off views), and ends with a tally |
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
