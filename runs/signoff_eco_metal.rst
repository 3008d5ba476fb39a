Whole sign-off of the metal-only ECO revision
=============================================

The ECO revision's layout is that of eco-metal-11 (commit 795fff7): the
stale-forward change bound to the spare cells of the base layout of pool-9 and
routed, with each bound spare flop's inverted output named ``REGISTER_n`` (run
record *Stale-forward change in metal alone*). Its small hand-off views are
committed under ``views/eco`` and listed under ``[[rebuilt]]``.

Run eco12
---------

``signoff run signoff/odc_eco.toml --record -j 8 --out build/signoff/eco12``,
102 minutes from start to verdict, beside a CI run for its first 18 minutes:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  size         2 of 2 items passed, 109 s
   PASS  design       14 of 14 items passed, 117 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 165 s
   PASS  bench        16 of 16 items passed, 165 s
   PASS  placement    4 of 4 items passed, 231 s
   PASS  grid         7 of 7 items passed, 375 s
   PASS  crossings    11 of 11 items passed, 479 s
   PASS  frozen       11 of 11 items passed, 724 s
   PASS  lvs          7 of 7 items passed, 907 s
   PASS  equiv        6 of 6 items passed, 1229 s
   PASS  macros       7 of 7 items passed, 1230 s
   PASS  electrical   13 of 13 items passed, 1352 s
   PASS  parasitics   3 of 3 items passed, 1358 s
   PASS  corners      11 of 11 items passed, 1362 s
   PASS  slack        36 of 36 items passed, 1363 s
   PASS  rtl          6 of 6 items passed, 1574 s
   PASS  power        4 of 4 items passed, 1578 s
   PASS  ir           2 of 2 items passed, 2023 s
   PASS  routing      6 of 6 items passed, 2220 s
   PASS  gatesim      24 of 24 items passed, 2255 s
   PASS  drc          3 of 3 items passed, 2486 s
   PASS  mutants      2 of 2 items passed, 2558 s
   PASS  clocks       16 of 16 items passed, 5820 s
   PASS  constrained  19 of 19 items passed, 5820 s
   PASS  exceptions   3 of 3 items passed, 5820 s
   PASS  sdc          21 of 21 items passed, 5821 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS odc_eco: 30 passed; not applicable: antenna, levels, faults, record

Its main figures, written to ``runs/signoff.csv``: setup +25.5 ps at SS and
+325.5 ps at FF in functional mode, +657.2 ps at SS in shift mode; hold +14.0 ps
at SS and +2.4 ps at FF; clock skew 45.2 ps and port skew 13.0 ps in sign-off's
measure; power 93.15 mW at TT; static IR drop 1.39%; utilization 58.3%; 60,989
placed cells; frozen: 0 cells added, removed, moved or resized, 2,482 nets routed
again; mutants 28 of 30 of the default draw with every control caught.

The run before it, eco11 on eco-metal-9, failed ``rtl`` and was stopped (run
record *Stale-forward change in metal alone*, "Whole sign-off").

The own checks of the ECO revision, run one by one on eco-metal-9 (the same
cells and wires as eco-metal-11, whose nets differ only in nine names; ``make
eco-spare-check eco-r-stage eco-final-cells eco-clock-checks eco-scan-shift
eco-four-state eco-power-check eco-table-placement eco-netlist-bench``), pass but
for the clock check, whose ``clk`` skew at FF is 41.0 ps against 40 ps, and the
table's density, 14.6% (review finding R9, on the pending list as in release
1.0).
