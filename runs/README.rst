Runs
====

Every run that decided something has a record beside this table. Figures are
at the slow corner (SS) in functional mode. Before the clock tree, clocks are
ideal, and the placement figures include scan flops, clock gates, derates and
uncertainty. Area is the total of standard cells and the twelve macros (8,427
um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-size
     - f2f67a8
     - synthesis at 32, 40 and 48 entries
     - --
     - --
     - not run
     - --
     - --
     - 15,707 at 48
     - `Cell count and IFT_ENTRIES <synth_size.rst>`_
   * - place-48
     - c75375b
     - detailed placement
     - +68.0
     - 0
     - not run
     - not run
     - not run
     - 17,515
     - `First placement at full size <place_48.rst>`_
   * - place-52f
     - 52f6c8d
     - detailed placement
     - +58.2
     - 0
     - not run
     - not run
     - not run
     - 17,702
     - `First passing bench <bench_first_pass.rst>`_
   * - bench-12a
     - 12a0d85
     - sign-off of design and bench
     - --
     - --
     - --
     - --
     - --
     - --
     - `First passing bench <bench_first_pass.rst>`_
   * - route-71a
     - 71a1826
     - ECO stage on the routed layout, GDS
     - +24.9
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 19,878
     - `First routed layout <route_first.rst>`_
   * - full1
     - 71a1826 (layout), be5eee1 (configuration)
     - whole sign-off, audit unfinished
     - functional setup met at SS, TT, FF
     - 0 (functional)
     - -6.5 (FF, functional)
     - 0
     - 156 markers in 2 rules
     - 19,878
     - `First whole sign-off <signoff_first.rst>`_
   * - route-0b6
     - 0b6a656
     - ECO stage on the routed layout, GDS
     - +13.3
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 19,995
     - `First whole sign-off <signoff_first.rst>`_ (crossings and structure, run cross3)
   * - scan-order
     - d741b1c
     - global route, five orders of the chains
     - +6.3
     - 0
     - +7.6
     - 0
     - not run
     - 18,903
     - `Scan chains in clock-gate order <scan_order.rst>`_
   * - route-ring
     - d741b1c
     - ECO stage on the routed layout, GDS
     - +32.5
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 18,787
     - `Ring region and gate-ordered chains, routed <route_ring.rst>`_
   * - handoff
     - 8cba1aa (views), d741b1c (layout)
     - hand-off views of the base revision, pin check
     - +32.5
     - 0
     - +4.4 (FF)
     - --
     - --
     - 18,787
     - `Hand-off views of both revisions <handoff.rst>`_
   * - gatesim-trace
     - d741b1c
     - sign-off gatesim and its failing run traced
     - --
     - --
     - --
     - --
     - --
     - --
     - `Gate simulation in sign-off <gate_simulation.rst>`_
   * - mutants
     - cc6a9d3, 6b261ee
     - sign-off mutants, default draw and seed 2
     - --
     - --
     - --
     - --
     - --
     - --
     - `Mutants of the default draw <mutants.rst>`_
   * - clock-tree
     - 14af041 (not taken)
     - ECO stage, GDS, trimmed clock leaves
     - +8.7
     - 0
     - +8.6 (FF)
     - not read
     - not run
     - 19,627
     - `Clock tree to a 40 ps skew budget <clock_tree.rst>`_
   * - so-clock-base
     - d741b1c
     - sign-off slack, corners and parasitics beside the flow's figures
     - +34.3
     - 0
     - -1.5 (FF)
     - --
     - --
     - 18,787
     - `Flow and sign-off timing on one layout <timing_correlation.rst>`_
   * - scan-enable
     - f3aa9f0 (367.2 x 91.8 um outline)
     - ECO stage, scan enable tree, chain ends, outer-way fences
     - +46.1
     - 0
     - +8.2
     - 0
     - 0 router violations
     - 18,853
     - `Scan enable tree, port buffers and known scan outputs <scan_enable.rst>`_
   * - table-regions
     - 0c1a610 and trials
     - clock tree stage, table fences
     - --
     - --
     - --
     - 35 to 37% of the die over capacity
     - not run
     - --
     - `In-flight table and outer ways in placement regions <table_placement.rst>`_
   * - power-grid
     - 74cb814 (367.2 x 91.8 um outline)
     - ECO stage, own power check
     - +34.4
     - 0
     - +3.2 (FF)
     - 0
     - 0 router violations
     - 18,768
     - `Power grid from the drop budget <power_grid.rst>`_
   * - eco-layout
     - 88b49cb (on the layout of d741b1c)
     - stale-forward ECO on the routed base, GDS
     - +10.1
     - 0
     - +4.6 (FF)
     - --
     - 0 router violations
     - 18,824
     - `Stale-forward ECO on the routed base layout <eco_layout.rst>`_
   * - way-fences
     - 594ede9 and two trials
     - global route, with and without the outer-way fences and the request pull, 366.12 x 91.53 um
     - -49.5 fenced, +19.1 without
     - -65.9, 0
     - -1.8, -2.1
     - 0
     - --
     - 18,778, 18,605
     - this table and `Scan enable tree, port buffers and known scan outputs <scan_enable.rst>`_
   * - base3
     - 5268bbc
     - whole sign-off of the base revision, with --record
     - +27.5 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0 in the judged rules
     - 18,630 (flow)
     - `Whole sign-off of both revisions <signoff_whole.rst>`_
   * - eco-layout2
     - 5e0af14 (on the layout of 5268bbc)
     - stale-forward ECO, GDS, equivalence
     - +9.7
     - 0
     - +9.2 (FF)
     - --
     - 0 router violations
     - 18,667
     - `Whole sign-off of both revisions <signoff_whole.rst>`_
   * - eco2
     - 5e0af14
     - whole sign-off of the ECO revision, stopped unfinished
     - --
     - --
     - --
     - --
     - --
     - --
     - `Whole sign-off of both revisions <signoff_whole.rst>`_
   * - shift-slack
     - 5268bbc layout, shift constraints of the scan_en bound
     - sign-off slack and the early run, scan_en bounded by one shift period
     - +27.5 (sign-off); shift +621.3
     - 0
     - +6.7 (sign-off, FF)
     - --
     - --
     - --
     - `Scan enable tree, port buffers and known scan outputs <scan_enable.rst>`_
   * - table2-region
     - 8ddc2ea (region not kept)
     - clock tree stage, stopped on routing overflow
     - -52.1 (placement)
     - -962.7 (placement)
     - not reached
     - 39 to 41% of the die
     - not run
     - 17,797 (placement)
     - `In-flight table and outer ways in placement regions <table_placement.rst>`_
   * - table2-strip
     - 8ddc2ea (region not kept)
     - global route, stopped on overflow
     - +0.4 (clock tree)
     - 0
     - +6.3 (clock tree)
     - 4,447 gcell edges short
     - not run
     - 17,815 (placement)
     - `In-flight table and outer ways in placement regions <table_placement.rst>`_
   * - table3-spread
     - 0be2111 (branch table3)
     - global route, stopped on overflow
     - +10.4 (clock tree)
     - 0 (placement)
     - +5.8 (clock tree)
     - 26 gcell edges short
     - not run
     - --
     - `In-flight table and outer ways in placement regions <table_placement.rst>`_
   * - table3-readout
     - 3859d4f (branch table3)
     - global route; detailed routing not started, setup short
     - -156.7 (global route)
     - -29,081.8 (global route)
     - -22.4 (global route)
     - none
     - not run
     - 19,079 (global route)
     - `In-flight table and outer ways in placement regions <table_placement.rst>`_
   * - base4
     - layout of 5268bbc, shift constraints of 90c9cb3
     - whole sign-off of the base revision, with --record (not kept)
     - +27.5 (sign-off, func); shift -3,989.7 on the crossing bound
     - --
     - +6.7 (sign-off, FF)
     - 0
     - 0 in the judged rules
     - 18,630 (flow)
     - `Release run 1.0 <release_1_0.rst>`_
   * - release-1.0
     - 8ddc2ea, clean checkout
     - make signoff: both revisions rebuilt, whole sign-off, own checks, hand-off
     - +27.5 (sign-off, func); shift +621.3
     - 0
     - +6.7 (sign-off, FF)
     - 0
     - 0 in the judged rules
     - 18,630 (flow)
     - `Release run 1.0 <release_1_0.rst>`_
   * - clock-tree-2
     - d5daa21 (merged in 965f26f)
     - ECO stage and GDS; sign-off slack, electrical (so-clock2), structure, equiv (so-clock2b)
     - +17.0 (flow); +21.3 (sign-off, func)
     - 0
     - +8.2 (flow, FF); +7.1 (sign-off, FF)
     - 0
     - 0 router violations
     - 18,839
     - `Clock tree to a 40 ps skew budget <clock_tree.rst>`_, attempt 2
   * - eco-layout3
     - 965f26f (ECO stage on the layout of clock-tree-2)
     - stale-forward ECO, GDS, equivalence
     - +5.7
     - 0
     - +4.2 (FF)
     - --
     - 0 router violations
     - 18,877
     - `Stale-forward ECO on the routed base layout <eco_layout.rst>`_
   * - eco3
     - layout of 8ddc2ea, ECO revision
     - whole sign-off of the ECO revision, with --record: SIGNOFF PASS
     - +22.7 (sign-off, func); shift +620.8
     - 0
     - +7.5 (sign-off, FF)
     - 0
     - 0 in the judged rules
     - 18,667 (flow)
     - `Release run 1.0 <release_1_0.rst>`_
   * - eco-layout4
     - 1574d8f (ECO stage on the layout of clock-tree-2)
     - stale-forward ECO with the gates placed in the optimal regions of their nets and the R stage's reserve in the repairs, GDS, equivalence
     - +9.9 (flow); R stage +70.1 from the SRAMs
     - 0
     - +4.6 (FF)
     - --
     - 0 router violations
     - 18,874
     - `Stale-forward ECO on the routed base layout <eco_layout.rst>`_, R stage slack
   * - base5
     - layout of 965f26f, rebuilt at 36ee29d
     - whole sign-off of the base revision, with --record: SIGNOFF PASS
     - +21.3 (sign-off, func); shift +633.7
     - 0
     - +7.1 (sign-off, FF)
     - 0
     - 0 in the judged rules
     - 18,711 (sign-off: cells and macros)
     - `Whole sign-off of both revisions on the main line's layout <signoff_main.rst>`_
   * - eco5
     - layout of eco-layout4 (1574d8f)
     - whole sign-off of the ECO revision, with --record: SIGNOFF PASS
     - +18.9 (sign-off, func); shift +633.7
     - 0
     - +7.1 (sign-off, FF)
     - 0
     - 0 in the judged rules
     - 18,746 (sign-off: cells and macros)
     - `Whole sign-off of both revisions on the main line's layout <signoff_main.rst>`_
   * - owncheck-main
     - 1574d8f, layouts of base5 and eco5
     - own checks of make signoff on both revisions; all pass but table placement
     - --
     - --
     - --
     - --
     - --
     - --
     - `Whole sign-off of both revisions on the main line's layout <signoff_main.rst>`_
   * - base5-bench, eco5-bench
     - bench round of the seed-2 survivors, on the layouts of base5 and eco5
     - sign-off bench, coverage, mutants and gate simulation of both revisions again with the changed bench: all pass
     - --
     - --
     - --
     - --
     - --
     - --
     - `Whole sign-off of both revisions on the main line's layout <signoff_main.rst>`_, and `Mutants of the default draw <mutants.rst>`_
   * - entry-proof
     - RTL of 6d7b9b9
     - proof of the remote entries (9 assertions) and the failing search on the copy where a remote lookup may miss
     - --
     - --
     - --
     - --
     - --
     - --
     - `Mutants of the default draw <mutants.rst>`_
   * - rebuild-main
     - clean clone of 82d8058
     - make eco eco-layout from an empty build folder, 20 minutes: both revisions' final DEF and netlist identical to those of base5 and eco5
     - --
     - --
     - --
     - --
     - --
     - --
     - `Whole sign-off of both revisions on the main line's layout <signoff_main.rst>`_
   * - release-main
     - cd9e117, clean checkout
     - make signoff: both revisions rebuilt byte for byte, SIGNOFF PASS of each, own checks (all but table placement pass), hand-off; 12,091 s
     - +21.3 / +18.9 (sign-off, func); shift +633.7
     - 0
     - +7.1 / +7.1 (sign-off, FF)
     - 0
     - 0 in the judged rules
     - 18,839 / 18,874 (flow)
     - `Release run 1.0 <release_1_0.rst>`_
   * - hold-trace
     - layouts of release-main
     - make hold-trace: hold at FF by kind of path in the hand-off session's setting and in sign-off's, 37 minutes
     - --
     - --
     - +3.81 / +6.38 (router, view); +7.12 / +7.14 (OpenROAD, sign-off's parasitics); registers +8.20 / +8.36 (router)
     - --
     - --
     - --
     - `Hold at the fast corner in the hand-off sessions and in sign-off <hold_trace.rst>`_
   * - rule-proof
     - RTL of 6d7b9b9
     - proofs of three RTL rules (remote lookup entries 33 s, slot order 13 s, fill way 70 s) and the failing search on each broken copy, 5 min 25 s in all
     - --
     - --
     - --
     - --
     - --
     - --
     - the protocol models document, "Against the RTL"
   * - rule-proof-2
     - RTL of 6d7b9b9
     - make rule-proof with a fourth rule, the replay order (k-induction 185 s; the lowest-first copy fails at step 18), and the three earlier proofs again, 8 min 31 s in all
     - --
     - --
     - --
     - --
     - --
     - --
     - the protocol models document, "Proofs on the RTL"
   * - rule-proof-eco
     - RTL of 6d7b9b9 with the ECO patch
     - make rule-proof-eco: remote lookup (PDR 30 s), slot order (13 s) and replay order (231 s) proved on the ECO revision, each broken copy failing; the fill way proof is not run there; 8 min 6 s, beside rule-proof-3 (make rule-proof again after the target's rewrite, passed, 9 min 26 s)
     - --
     - --
     - --
     - --
     - --
     - --
     - the protocol models document, "Proofs on the RTL"
   * - rule-proof-eco-fill
     - RTL of 6d7b9b9 with the ECO patch
     - make rule-proof-eco-fill: the ECO revision's fill way rule proved by k-induction (112 s); the broken copy's bounded search reached step 27 at its 1800 s limit with no counterexample, so the target fails (a listed miss); 31 min 53 s
     - --
     - --
     - --
     - --
     - --
     - --
     - the protocol models document, "Proofs on the RTL"
   * - pool-1 to pool-6
     - working trees before 8434ba0
     - make place eco with the spare pool; each failed the clock trim's routing, the R stage or the clock checks, as the record gives
     - --
     - --
     - --
     - --
     - --
     - --
     - `Spare cell pool in the base layout <spare_pool.rst>`_

   * - pool-7
     - 8434ba0 (layout of main)
     - make place eco with the spare pool, the R stage's reserve in every session and leaves never split; own checks: R stage 80.0 ps, spare check, scan shift, four-state pass; clk skew 41.5 ps at SS and clock slew 67.1 ps fail
     - +20.0 (flow)
     - 0
     - +7.8 at FF (flow)
     - 0
     - 0
     - 19,122
     - `Spare cell pool in the base layout <spare_pool.rst>`_

   * - eco-metal-1
     - 3161062 on the layout of pool-7
     - make eco-layout, the stale-forward change bound to spares and routed; frozen check: 0 cells added, moved or resized, base layers kept; 168 load limit violations
     - +22.7 (flow)
     - 0
     - +7.8 at FF (flow)
     - --
     - 0
     - --
     - `Stale-forward change in metal alone <eco_metal.rst>`_

   * - eco-metal-2
     - working tree after 3161062
     - binding passes across clusters, a probe; setup -179.8 ps, 39 load limit violations
     - -179.8 (flow)
     - --
     - +7.8 at FF (flow)
     - --
     - 0
     - --
     - `Stale-forward change in metal alone <eco_metal.rst>`_
   * - eco-metal-3
     - working tree after 3161062, on the layout of pool-7
     - two-input spare gates as buffers: 94 spare buffers, 12 long nets without one, 75 load limit violations
     - +1.4 (flow)
     - 0
     - +7.8 at FF (flow)
     - --
     - 0
     - --
     - `Stale-forward change in metal alone <eco_metal.rst>`_

   * - eco-metal-4
     - working tree after 3161062, on the layout of pool-7
     - eco-metal-3 with a detour of 1.6, a probe: 7 long nets without a buffer, 75 load limit violations
     - -25.2 (flow)
     - --
     - +7.8 at FF (flow)
     - --
     - 0
     - --
     - `Stale-forward change in metal alone <eco_metal.rst>`_
   * - pool-8
     - working trees after da7f908
     - make place eco with the buffer field (two buffers a point) and the trunk's last buffer at the centre gap; the layout's trim failed detailed routing (635 violations), then, aimed at the median, routed with a clock spread of 48.1 ps
     - +14.4 (flow)
     - 0
     - +8.7 at FF (flow)
     - 0
     - 0
     - 19,099
     - `Spare cell pool in the base layout <spare_pool.rst>`_

   * - pool-9
     - 7b0b7a4 (layout of main)
     - make place eco with four buffers a field point and a split's net split again only above 57 ps; own checks: R stage 75.7 ps, spare check, scan shift, four-state, cell mix, power and IR, clock slew 54.1 ps pass; clk skew 41.1 ps at FF fails (36.4 at SS)
     - +12.7 (flow)
     - 0
     - +8.6 at FF (flow)
     - 0
     - 0
     - 18,959
     - `Spare cell pool in the base layout <spare_pool.rst>`_

   * - eco-metal-5
     - 38c70fe on the layout of pool-8
     - make eco-metal with the buffer field and first buffers beside the drivers: 200 spare buffers, 29 load limit violations
     - +11.1 (flow)
     - 0
     - +8.4 at FF (flow)
     - --
     - 0
     - --
     - `Stale-forward change in metal alone <eco_metal.rst>`_

   * - eco-metal-6 to -8
     - working trees after 7b0b7a4, on the layout of pool-9
     - make eco-metal with four buffers a field point, then a first buffer in any direction, then the farthest nets first: 9 load limit violations on one net each time; the layout against the RTL in one proof ends with no answer
     - +12.7 (flow)
     - 0
     - +8.6 at FF (flow)
     - --
     - 0
     - --
     - `Stale-forward change in metal alone <eco_metal.rst>`_

   * - eco-metal-9
     - 6460954 on the layout of pool-9 (ECO revision of main)
     - make eco-layout, every net's first buffer before any chain: 0 load limit violations, 627 spares used, 1,028 nets routed again; frozen check 11 of 11, 0 cells added, moved or resized; equivalence in two steps passes
     - +12.7 (flow)
     - 0
     - +8.6 at FF (flow)
     - --
     - 0
     - --
     - `Stale-forward change in metal alone <eco_metal.rst>`_

   * - eco11
     - 6460954 layout (eco-metal-9), configuration of 52e0f82
     - whole sign-off of the ECO revision with --record, stopped after rtl failed: 5 registers' next states differ (their QN nets named as the registers); every other group that ended passed, frozen and equiv among them
     - --
     - --
     - --
     - 0
     - 0
     - --
     - `Stale-forward change in metal alone <eco_metal.rst>`_

   * - eco-metal-11
     - 795fff7 on the layout of pool-9 (ECO revision of main)
     - make eco-layout with each bound flop's QN net named REGISTER_n; a partial run on a copy so renamed passed rtl and crossings
     - +12.7 (flow)
     - 0
     - +8.6 at FF (flow)
     - --
     - 0
     - --
     - `Stale-forward change in metal alone <eco_metal.rst>`_

   * - eco12
     - 795fff7 layout (eco-metal-11), configuration of 795fff7
     - whole sign-off of the ECO revision with --record: SIGNOFF PASS, 30 passed, 102 min; frozen 11 of 11, 2,482 nets routed again, 0 cells added, moved or resized
     - +25.5
     - 0
     - +2.4 at FF
     - 0
     - 0
     - --
     - `Whole sign-off of the metal-only ECO revision <signoff_eco_metal.rst>`_

   * - base11
     - 8434ba0 layout, configuration of 5b1ed54
     - whole sign-off of the base revision with the spare pool, with --record: SIGNOFF PASS, 29 passed, 110 min
     - +64.5
     - 0
     - +4.2 at FF
     - 0
     - 0
     - --
     - `Whole sign-off of the base revision with the spare pool <signoff_pool.rst>`_

   * - repair-1
     - working tree before 9410055
     - global routing, stopped: R stage into way 1's bounds_ok_q 37.3 ps short of its reserve
     - -37.3 (against the reserve)
     - --
     - -71.4 at FF (before hold repair)
     - --
     - not run
     - --
     - `RTL repairs after layout <rtl_repair.rst>`_

   * - repair-2
     - 4c0b66e
     - detailed routing: 295 violations near (288, 71) um, where the stored requests pile on the inner ways' edge
     - +12.5 (global routes)
     - --
     - --
     - up to 136% near (288, 71) um
     - 295
     - --
     - `RTL repairs after layout <rtl_repair.rst>`_

   * - repair-3
     - fcdcfa7
     - repair stage, stored requests mirrored inside the edge: clk skew 78.2 ps and clock slew 84.2 ps (own check)
     - +6.9
     - 0
     - +8.8 at FF
     - --
     - 0
     - 19,346
     - `RTL repairs after layout <rtl_repair.rst>`_

   * - repair-3b
     - fcdcfa7 with the one-chain bounds compare
     - repair stage, failed after 4 rounds: R stage 3.0 ps short at global routing, -12.0 ps after routing
     - -12.0
     - --
     - --
     - --
     - 0
     - --
     - `RTL repairs after layout <rtl_repair.rst>`_

   * - repair-4
     - 4ff448f with the mirrored pull
     - repair stage: 4,038 trim buffers, clk skew 40.1 ps at SS, clock slew 75.9 ps (own check)
     - +7.7
     - 0
     - +7.9 at FF
     - --
     - 0
     - --
     - `RTL repairs after layout <rtl_repair.rst>`_

   * - repair-5
     - d883199
     - repair stage, clamp to the edge again: skew 37.4/30.6/32.3 ps, three tree buffers at 62.4 to 64.7 ps of slew (own check)
     - +13.9
     - 0
     - +8.4 at FF
     - --
     - 0
     - --
     - `RTL repairs after layout <rtl_repair.rst>`_

   * - repair-7
     - 64812dc (RTL frozen there)
     - repair stage with tree buffers moved: skew 29.7/24.4/26.7 ps, slew 55.1 ps, R stage 141.0 ps, own checks pass but the table's density
     - +47.5
     - 0
     - +8.1 at FF
     - --
     - 0
     - 19,466
     - `RTL repairs after layout <rtl_repair.rst>`_

   * - base13
     - 64812dc layout (repair-7), configuration and views of 41ffa50
     - whole sign-off of the repaired base revision with --record: SIGNOFF PASS, 29 passed, 51 min
     - +58.5
     - 0
     - +5.9 at FF
     - 0
     - 0
     - --
     - `RTL repairs after layout <rtl_repair.rst>`_

   * - eco-metal-12
     - 3b38678 on the layout of repair-7
     - make eco-layout with the epoch from the read data: 467 spares, 864 nets routed again, 2 load limit violations; equivalence in two steps passes
     - +8.5 (flow)
     - 0
     - +7.8 (flow)
     - --
     - 0
     - --
     - `Stale-forward change in metal alone <eco_metal.rst>`_

   * - eco13
     - eco-metal-12, configuration and views of 4a11e3e
     - whole sign-off of the ECO revision with --record, stopped after electrical failed: 0.3298 ns of slew at spare_ring_node_AND2x2_3 (limit 0.32); frozen 11 of 11, equiv, rtl, slack passed
     - --
     - --
     - --
     - 0
     - 0
     - --
     - `Stale-forward change in metal alone <eco_metal.rst>`_

   * - eco-metal-13
     - b1c2f6c on the layout of repair-7
     - make eco-layout with reserve buffers on the bands: 475 spares, 875 nets routed again, 0 load limit violations, R stage 96.5 ps; equivalence in two steps passes
     - +11.3 (flow)
     - 0
     - +6.4 (flow)
     - --
     - 0
     - --
     - `Stale-forward change in metal alone <eco_metal.rst>`_

   * - eco14
     - b1c2f6c layout (eco-metal-13), configuration and views of b1c2f6c
     - whole sign-off of the ECO revision on the repaired base with --record: SIGNOFF PASS, 30 passed, 52 min; frozen 11 of 11, 0 cells added, moved or resized
     - +39.0
     - 0
     - +4.7 at FF
     - 0
     - 0
     - --
     - `Stale-forward change in metal alone <eco_metal.rst>`_

   * - lookups-1
     - 4ea652d RTL, flow of db1a6ff
     - make eco clock-checks: clk skew 54.4 ps at SS, over the budget; metal-only stage -28.3 ps into way 3's flag
     - +45.3 (flow)
     - 0
     - +8.2 (flow)
     - --
     - 0
     - --
     - `Fills, merged lookups and change streams <lookup_rules.rst>`_

   * - lookups-2
     - 4ea652d, sibling for a split's split
     - clk skew 45.7 ps at SS
     - +42.0 (flow)
     - 0
     - +9.1 (flow)
     - --
     - 0
     - --
     - `Fills, merged lookups and change streams <lookup_rules.rst>`_

   * - lookups-3
     - 4ea652d, sibling for every tree net
     - repair stage failed after six rounds, spread 62.0 ps
     - --
     - --
     - --
     - --
     - --
     - --
     - `Fills, merged lookups and change streams <lookup_rules.rst>`_

   * - lookups-4
     - 8213d09
     - clk skew 30.8/30.7/34.2 ps; metal-only stage -31.3 ps into way 3's flag (8 XOR2x2 needed, 2 in the cluster)
     - +33.0 (flow)
     - 0
     - +8.5 (flow)
     - --
     - 0
     - --
     - `Fills, merged lookups and change streams <lookup_rules.rst>`_

   * - lookups-5
     - pool sized from both mappings
     - repair stage failed, 2 trim buffers over the slew limit
     - --
     - --
     - --
     - --
     - --
     - --
     - `Fills, merged lookups and change streams <lookup_rules.rst>`_

   * - lookups-6
     - d59b345
     - clk skew 31.7/27.6/27.5 ps; metal-only stage passes (376 spares)
     - +36.4 (flow)
     - 0
     - +7.3 (flow)
     - --
     - 0
     - --
     - `Fills, merged lookups and change streams <lookup_rules.rst>`_

   * - lookups-7
     - 9a90d59 RTL, flow of d59b345
     - ring_clk skew 42.4 ps at SS
     - +23.7 (flow)
     - 0
     - +8.3 (flow)
     - --
     - 0
     - --
     - `Fills, merged lookups and change streams <lookup_rules.rst>`_

   * - lookups-9
     - af28617
     - clocks within budget; metal-only stage fails 43 load limits
     - +9.5 (flow)
     - 0
     - +8.7 (flow)
     - --
     - 0
     - --
     - `Fills, merged lookups and change streams <lookup_rules.rst>`_

   * - lookups-10, -11
     - ea5693d, 697834a
     - repair stage failed, two leaves at 63.9 and 71.8 ps of input slew on detoured feeds
     - --
     - --
     - --
     - --
     - --
     - --
     - `Fills, merged lookups and change streams <lookup_rules.rst>`_

   * - lookups-12
     - d4b705a, 697834a
     - clocks within budget; metal-only stage fails 23 load limits
     - +40.3 (flow)
     - 0
     - +7.9 (flow)
     - --
     - 0
     - --
     - `Fills, merged lookups and change streams <lookup_rules.rst>`_

   * - lookups-13, -14
     - five field buffers a point; narrow trim feeds
     - repair stage failed, spread up to 48.6 ps
     - --
     - --
     - --
     - --
     - --
     - --
     - `Fills, merged lookups and change streams <lookup_rules.rst>`_

   * - lookups-15
     - 697834a (lookups-12 again)
     - base layout of release 1.1
     - +40.3 (flow)
     - 0
     - +7.9 (flow)
     - 0
     - 0
     - --
     - `Fills, merged lookups and change streams <lookup_rules.rst>`_

   * - base14
     - lookups-15, views of 1fd972e
     - whole sign-off, stopped after crossings failed on config_change
     - --
     - --
     - --
     - --
     - --
     - --
     - `Fills, merged lookups and change streams <lookup_rules.rst>`_

   * - base15
     - lookups-15, views of 1fd972e, configuration of 0c45715
     - whole sign-off with --record: SIGNOFF PASS, 29 passed, 63 min
     - +41.6
     - 0
     - +6.8 at FF
     - 0
     - 0
     - --
     - `Fills, merged lookups and change streams <lookup_rules.rst>`_

   * - eco-metal-16
     - 59ba7bb on lookups-15
     - make eco-layout: 553 spares, 919 nets routed again, 18 load limits fail; equivalence in two steps passes
     - +40.5 (flow)
     - 0
     - +2.8 (flow)
     - --
     - 0
     - --
     - `Fills, merged lookups and change streams <lookup_rules.rst>`_

   * - lookups-16
     - 964580d
     - make flow eco; own clock checks pass
     - +24.8 (flow)
     - 0
     - +8.0 (flow)
     - 0
     - 0
     - --
     - `Configuration words and fills of hopped lookups <config_words.rst>`_

   * - eco-metal-17
     - 964580d on lookups-16
     - make eco-layout: 17 load limits fail, equivalence in two steps passes
     - +24.2 (flow)
     - 0
     - +7.7 (flow)
     - --
     - 0
     - --
     - `Configuration words and fills of hopped lookups <config_words.rst>`_

   * - lookups-17d
     - ring region field and ways' buffers, gate drive
     - make eco; own clock check fails, clk 48.7 ps at SS
     - +23.0 (flow)
     - 0
     - +8.1 (flow)
     - 0
     - 0
     - --
     - `Configuration words and fills of hopped lookups <config_words.rst>`_

   * - eco-metal-18
     - on lookups-17d
     - make eco-layout: 0 load limits
     - +23.7 (flow)
     - 0
     - +6.8 (flow)
     - --
     - 0
     - --
     - `Configuration words and fills of hopped lookups <config_words.rst>`_

   * - lookups-18
     - 8dd4d99
     - make flow eco; own checks pass but four-state and table density
     - +38.9 (flow)
     - 0
     - +8.5 (flow)
     - 0
     - 0
     - --
     - `Configuration words and fills of hopped lookups <config_words.rst>`_

   * - eco-metal-19
     - 8dd4d99 on lookups-18
     - make eco-layout: 548 spares, 0 load limits, equivalence in two steps passes
     - +37.2 (flow)
     - 0
     - +2.4 (flow)
     - --
     - 0
     - --
     - `Configuration words and fills of hopped lookups <config_words.rst>`_

   * - base16
     - lookups-18, views of 2a89b4e
     - whole sign-off with --record: SIGNOFF PASS, 29 passed, 71 min
     - +46.7
     - 0
     - +4.6 at FF
     - 0
     - 0
     - --
     - `Configuration words and fills of hopped lookups <config_words.rst>`_

   * - eco16
     - eco-metal-19, views of 2a89b4e
     - whole sign-off of the ECO revision with --record: SIGNOFF PASS, 30 passed, 81 min
     - +45.0
     - 0
     - +3.5 at FF
     - 0
     - 0
     - --
     - `Configuration words and fills of hopped lookups <config_words.rst>`_
