Whole sign-off of both revisions on the main line's layout
==========================================================

The base revision's layout of the main line is that of the second clock tree
(commit 965f26f, run clock-tree-2), rebuilt by ``make eco`` at 36ee29d, whose
layout flow is that of 965f26f. The
ECO revision's layout is ``make eco-layout`` at 1574d8f on it (R stage
reserve, see `Stale-forward ECO on the routed base layout <eco_layout.rst>`_).
Each revision had one whole run of the sign-off command with ``--record``, one
at a time on the machine with 8 cores each, and the own checks of ``make
signoff`` ran one after another beside the first (run owncheck-main).

Base revision (run base5)
-------------------------

``signoff run signoff/odc.toml -j 8 --record --out build/signoff/base5``, 91
minutes from start to verdict:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  bench        15 of 15 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 103 s
   PASS  placement    4 of 4 items passed, 105 s
   PASS  grid         7 of 7 items passed, 154 s
   PASS  macros       7 of 7 items passed, 182 s
   PASS  crossings    10 of 10 items passed, 235 s
   PASS  lvs          7 of 7 items passed, 652 s
   PASS  equiv        6 of 6 items passed, 692 s
   PASS  parasitics   3 of 3 items passed, 854 s
   PASS  electrical   13 of 13 items passed, 854 s
   PASS  slack        36 of 36 items passed, 856 s
   PASS  corners      11 of 11 items passed, 856 s
   PASS  rtl          6 of 6 items passed, 1147 s
   PASS  power        4 of 4 items passed, 1428 s
   PASS  ir           2 of 2 items passed, 1861 s
   PASS  routing      6 of 6 items passed, 2029 s
   PASS  gatesim      22 of 22 items passed, 2039 s
   PASS  drc          3 of 3 items passed, 2214 s
   PASS  mutants      2 of 2 items passed, 2246 s
   PASS  clocks       16 of 16 items passed, 5172 s
   PASS  constrained  19 of 19 items passed, 5172 s
   PASS  exceptions   3 of 3 items passed, 5172 s
   PASS  sdc          21 of 21 items passed, 5172 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS odc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures, written to ``runs/signoff.csv``: setup +21.3 ps at SS and
+293.4 ps at FF in functional mode, +633.7 ps at SS in shift mode; hold +16.6 ps
at SS and +7.1 ps at FF in both modes; clock skew 37.4 ps and port skew 12.4
ps; power 92.88 mW at TT (the SRAMs' Liberty power and 4 mW each); static IR
drop 1.41% (9.9 mV); 0 DRC violations in the judged rules (47,072 stock
markers, 74 of 370 windows); 60,211 placed cells, 57.9% utilization, 798,570
um of wire; mutants 27 of 30 (90%), all 20 in control logic; 73,131 timed
endpoints, 18 exceptions over 46,559 endpoints.

The notes of the run that say what it left out: scan paths are not searched
(``scan_en`` and the scan inputs are taken as 0), ``rst_n`` is listed with a
reason and not verified as a crossing, the LVS traced metal and vias to the
cells' pins without device extraction, the SRAM's figures are estimates from
its typical view, and three mutants survive (8, 12 and 22, the same as in
`Mutants of the default draw <mutants.rst>`_).

ECO revision (run eco5)
-----------------------

``signoff run signoff/odc_eco.toml -j 8 --record --out build/signoff/eco5``,
started when base5 had ended, 88 minutes from start to verdict:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  structure    6 of 6 items passed, 135 s
   PASS  bench        16 of 16 items passed, 143 s
   PASS  placement    4 of 4 items passed, 148 s
   PASS  design       14 of 14 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 365 s
   PASS  crossings    11 of 11 items passed, 445 s
   PASS  frozen       6 of 6 items passed, 503 s
   PASS  electrical   13 of 13 items passed, 929 s
   PASS  parasitics   3 of 3 items passed, 936 s
   PASS  grid         7 of 7 items passed, 936 s
   PASS  slack        36 of 36 items passed, 941 s
   PASS  corners      11 of 11 items passed, 941 s
   PASS  lvs          7 of 7 items passed, 954 s
   PASS  macros       7 of 7 items passed, 1154 s
   PASS  rtl          6 of 6 items passed, 1242 s
   PASS  power        4 of 4 items passed, 1536 s
   PASS  ir           2 of 2 items passed, 2187 s
   PASS  routing      6 of 6 items passed, 2283 s
   PASS  gatesim      24 of 24 items passed, 2329 s
   PASS  drc          3 of 3 items passed, 2407 s
   PASS  mutants      2 of 2 items passed, 2443 s
   PASS  clocks       16 of 16 items passed, 5030 s
   PASS  constrained  19 of 19 items passed, 5030 s
   PASS  exceptions   3 of 3 items passed, 5030 s
   PASS  sdc          21 of 21 items passed, 5031 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS odc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its main figures, written to ``runs/signoff.csv``: setup +18.9 ps at SS and
+290.7 ps at FF in functional mode, +633.7 ps at SS in shift mode; hold +16.3
ps at SS and +7.1 ps at FF; clock skew 38.0 ps and port skew 12.5 ps; power
92.98 mW at TT; static IR drop 1.42%; 0 DRC violations in the judged rules
(47,491 stock markers); 60,489 placed cells, 58.0% utilization, 810,368 um of
wire; 291 cells added and 4 moved (``eco_cells`` 295 of at most 300); mutants
28 of 30 (93%), all in control logic; the frozen check found the clock tree
changed only at the nine new registers that ``[frozen]`` lists.

Sign-off's setup at SS (+18.9 ps) is 9.0 ps better than the ECO stage's own
figure (+9.9 ps on ``u_intake.r_access[2]`` to
``g_way[2].u_way.bounds_ok_q``).

Own checks (run owncheck-main)
------------------------------

The parts of ``make signoff`` that are the project's own ran one by one at
1574d8f on the same layouts while base5 ran (``make clock-checks scan-shift
four-state table-placement power-check`` and their ``eco-`` twins, ``make
handoff handoff-check final-cells eco-final-cells``), and ``make r-stage`` and
``make eco-r-stage`` just before:

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - ECO revision
   * - Clock checks
     - pass: clk skew 37.7, 31.0 and 34.7 ps at SS, TT and FF (budget 40);
       port registers within 8.8 ps (SS) and 12.2 ps (FF) of their mean;
       worst clock slew 51.5 ps
     - pass: 38.2, 32.0 and 35.7 ps; 8.1 and 11.8 ps; 51.5 ps
   * - Scan shift
     - pass, all eight chains (1,965 to 1,966 flops on ``clk``, 351 on
       ``ring_clk``)
     - pass (chain 0 at 1,969 flops, chain 7 at 355)
   * - Four-state
     - pass, every output known after the resets
     - pass
   * - Table placement (review finding R9)
     - FAIL, density 14.7% against 46.4% (pending)
     - FAIL, as the base
   * - R stage reserve
     - pass, 63.4 ps from the SRAMs
     - pass, 70.1 ps
   * - Power and IR drop
     - pass: 61.73 mW (13.73 mW of logic, 12 SRAMs at 4 mW); drop 1.360% on
       VDD and 1.415% on VSS
     - pass: 61.79 mW; 1.362% and 1.417%
   * - Cell mix
     - pass: 60,211 cells, 4.0% SLVT
     - pass: 60,489 cells, 4.0% SLVT
   * - Hand-off views
     - built and agreeing on every pin; the check failed on each of its 6 bad
       views
     - as the base
   * - Netlist bench (after the bench change below)
     - pass, 11 runs on the synthesized and the final netlist
     - pass, 12 runs (with ``stale``) on both

Bench change after the whole runs
---------------------------------

After base5 and eco5, ``+test=full`` gained a round that catches mutant 24 of
the second draw (`Mutants of the default draw <mutants.rst>`_, Survivors of
the seed-2 draw). The checks that read the bench were run again on both
revisions with the changed bench, on the same layouts, each with its own
``--out``:

.. code-block:: text

   signoff run signoff/odc.toml -j 8 --only bench,coverage,mutants,gatesim --out build/signoff/base5-bench
   PASS  bench        15 of 15 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 73 s
   PASS  mutants      2 of 2 items passed, 334 s
   PASS  gatesim      22 of 22 items passed, 352 s

   signoff run signoff/odc_eco.toml -j 8 --only bench,coverage,mutants,gatesim --out build/signoff/eco5-bench
   PASS  bench        16 of 16 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  mutants      2 of 2 items passed, 366 s
   PASS  gatesim      24 of 24 items passed, 369 s

The figures did not move: 1,000 lookups per 1,000 cycles, 100% of lines and
branches, and mutants at 90% and 100% (base) and 93% and 100% (ECO) with the
same survivors. ``make netlist-bench`` and ``make eco-netlist-bench`` passed
with it too. The other checks of base5 and eco5 do not read the bench.

Rebuild from a clean checkout
-----------------------------

A clean clone of commit 82d8058 with an empty build folder ran ``make eco
eco-layout`` (run rebuild-main), from synthesis to the ECO revision's
equivalence, in 20 minutes. Its final DEF and netlist of each revision
(``build/route/10_eco.def`` and ``.v``, ``build/eco_route/10_eco.def`` and
``.v``) are byte for byte those that base5 and eco5 judged. The whole ``make
signoff`` on a clean checkout of commit cd9e117, with both whole runs and
every own check, was then run on this layout (run release-main) and gave the
same verdicts and figures (`Release run 1.0 <release_1_0.rst>`_).
