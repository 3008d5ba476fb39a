Whole sign-off of the base revision with the spare pool
=======================================================

The base revision's layout of the main line was that of pool-7 (commits 8434ba0
to da7f908; run record *Spare cell pool in the base layout*) when this run was
made; pool-9 has replaced it, and has no whole run yet. The run was made with the base
revision's small hand-off views committed under ``views/base`` and listed under
``[[rebuilt]]``.

Run base11
----------

``signoff run signoff/odc.toml -j 8 --record --out build/signoff/base11``, 110
minutes from start to verdict beside other runs on the machine:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  size         2 of 2 items passed, 72 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 111 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  bench        15 of 15 items passed, 112 s
   PASS  placement    4 of 4 items passed, 117 s
   PASS  grid         7 of 7 items passed, 179 s
   PASS  crossings    10 of 10 items passed, 277 s
   PASS  rtl          6 of 6 items passed, 679 s
   PASS  equiv        6 of 6 items passed, 892 s
   PASS  lvs          7 of 7 items passed, 978 s
   PASS  electrical   13 of 13 items passed, 1162 s
   PASS  parasitics   3 of 3 items passed, 1162 s
   PASS  slack        36 of 36 items passed, 1168 s
   PASS  corners      11 of 11 items passed, 1170 s
   PASS  power        4 of 4 items passed, 1672 s
   PASS  macros       7 of 7 items passed, 1937 s
   PASS  routing      6 of 6 items passed, 2050 s
   PASS  gatesim      22 of 22 items passed, 2352 s
   PASS  ir           2 of 2 items passed, 2355 s
   PASS  drc          3 of 3 items passed, 2501 s
   PASS  mutants      2 of 2 items passed, 2563 s
   PASS  clocks       16 of 16 items passed, 6571 s
   PASS  constrained  19 of 19 items passed, 6571 s
   PASS  exceptions   3 of 3 items passed, 6572 s
   PASS  sdc          21 of 21 items passed, 6572 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS odc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its main figures, written to ``runs/signoff.csv``: setup +64.5 ps at SS and
+318.6 ps at FF in functional mode, +643.6 ps at SS in shift mode; hold +15.7 ps at SS
and +4.2 ps at FF; clock skew 39.7 ps and port skew 10.9 ps; power 93.79 mW at TT;
static IR drop 1.52%; utilization 58.8%; 62,336 placed cells; 47,271 cells synthesized.

The own clock checks of ``make signoff`` fail on the same layout (skew 41.5 ps
at SS, slew 67.1 ps at the root buffer's input), and the table's density is
14.7%, as in release 1.0 (run record *Spare cell pool in the base layout*).
