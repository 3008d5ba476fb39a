Release run 1.0
===============

The release run is ``make signoff`` on a clean checkout of commit cd9e117,
with an empty build folder and an empty home folder (run release-main). It
rebuilt both revisions to GDS, ran the sign-off command on
``signoff/odc.toml`` and ``signoff/odc_eco.toml``, ran every own check on
both, built the hand-off views of both, and ended with its tally. It started
at 11:33 UTC and ended after 12,091 s (3 h 22 min). The SymbiYosys proofs of
``make rule-proof`` were written and run beside it from 11:37 to 13:22, one
job at a time with at most 8 GB, and nothing else shared the machine.

The rebuilt layouts are those of the working build that runs base5 and eco5
judged. The final DEF of each revision is equal byte for byte to that one
(MD5 sums 422b96c0... for the base and 15633685... for the ECO revision), and
so are the three pictures that ``make layout-image`` drew. Each sign-off run
compared its figures with ``runs/signoff.csv`` (the ``record`` check) and
passed.

Parts of make signoff
---------------------

======================  =========  ==========  ===============================================
Part                    Verdict    Time (s)    Figure
======================  =========  ==========  ===============================================
place                   pass       99          synthesis to placement; floorplan at 52.43%
eco                     pass       529         clock tree, routing, finishing, repair stage,
                                               GDS
eco-layout              pass       317         the ECO revision patched on the base layout,
                                               equal to the changed RTL
check, cells            pass       4           floorplan, scan and layer checks; 47,271
                                               cells synthesized, 6.2% SLVT
equiv                   pass       24          placed netlist equal to the RTL
handoff                 pass       186         views of both revisions
handoff-check           pass       79          both revisions agree on every pin; the check
                                               failed on each of six bad views
clock-checks            pass       188         clk skew 37.7 ps at SS, 31.0 at TT, 34.7 at
                                               FF (budget 40); port registers within 8.8
                                               ps (SS) and 12.2 ps (FF) of their mean;
                                               clock slew 51.5 ps
layout-image            pass       33          the committed pictures, byte for byte
signoff-run             pass       4,863       SIGNOFF PASS odc, see below
netlist-bench           pass       61          every run on the synthesized and the final
                                               netlist
scan-shift              pass       4           all eight chains shift
four-state              pass       2           every output known after the resets
table-placement         FAIL       12          density 14.7% against 46.4% (pending)
r-stage                 pass       11          63.4 ps from the SRAMs (reserve 60)
power-check             pass       495         61.73 mW; drop 1.360% on VDD, 1.415% on VSS
final-cells             pass       2           60,211 cells, 4.0% SLVT
eco-signoff-run         pass       4,498       SIGNOFF PASS odc_eco, see below
eco-netlist-bench       pass       54          every run on both netlists, ``stale`` too
eco-scan-shift          pass       3           all eight chains shift (chain 0 at 1,969)
eco-four-state          pass       2           every output known after the resets
eco-table-placement     FAIL       9           as the base revision (pending)
eco-r-stage             pass       9           70.1 ps from the SRAMs (reserve 60)
eco-power-check         pass       447         61.79 mW; drop 1.362% on VDD, 1.417% on VSS
eco-clock-checks        pass       159         clk skew 38.2 ps at SS; ring_clk 10.9 ps
eco-final-cells         pass       1           60,489 cells, 4.0% SLVT
======================  =========  ==========  ===============================================

The tally was ``signoff: 25 passed, 2 failed``, and the two failed parts are
the in-flight table's density of review finding R9, which stands in
``signoff/pending`` after three attempts. ``make signoff`` therefore exits
with an error, as it must while an own check fails.

Sign-off of the base revision
-----------------------------

``signoff run signoff/odc.toml -j 8 --out build/signoff/odc``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    6 of 6 items passed, 79 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  bench        15 of 15 items passed, 106 s
   PASS  placement    4 of 4 items passed, 113 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  grid         7 of 7 items passed, 163 s
   PASS  crossings    10 of 10 items passed, 246 s
   PASS  lvs          7 of 7 items passed, 608 s
   PASS  macros       7 of 7 items passed, 615 s
   PASS  equiv        6 of 6 items passed, 702 s
   PASS  parasitics   3 of 3 items passed, 856 s
   PASS  electrical   13 of 13 items passed, 856 s
   PASS  slack        36 of 36 items passed, 860 s
   PASS  corners      11 of 11 items passed, 860 s
   PASS  rtl          6 of 6 items passed, 899 s
   PASS  power        4 of 4 items passed, 1330 s
   PASS  gatesim      22 of 22 items passed, 1799 s
   PASS  ir           2 of 2 items passed, 1977 s
   PASS  routing      6 of 6 items passed, 2215 s
   PASS  drc          3 of 3 items passed, 2262 s
   PASS  mutants      2 of 2 items passed, 2329 s
   PASS  clocks       16 of 16 items passed, 4849 s
   PASS  constrained  19 of 19 items passed, 4849 s
   PASS  exceptions   3 of 3 items passed, 4849 s
   PASS  sdc          21 of 21 items passed, 4850 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS odc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed. Setup +21.3 ps at SS and +293.4 ps at FF in functional
mode, +633.7 ps at SS in shift mode; hold +16.6 ps at SS and +7.1 ps at FF;
clock skew 37.4 ps and port skew 12.4 ps; power 92.88 mW at TT; static IR
drop 1.41% (9.9 mV); 0 DRC violations in the judged rules; 60,211 placed
cells, 57.9% utilization; mutants 90% and 100% in control logic; gate
simulation 22 of 22; 73,131 timed endpoints and 18 exceptions. These are the
figures of run base5, and the run's 31 notes of what it left out are base5's,
line for line (`Whole sign-off of both revisions on the main line's layout
<signoff_main.rst>`_).

Sign-off of the ECO revision
----------------------------

``signoff run signoff/odc_eco.toml -j 8 --out build/signoff/odc_eco``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 80 s
   PASS  placement    4 of 4 items passed, 95 s
   PASS  structure    6 of 6 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 120 s
   PASS  bench        16 of 16 items passed, 125 s
   PASS  design       14 of 14 items passed, 209 s
   PASS  grid         7 of 7 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  macros       7 of 7 items passed, 334 s
   PASS  rtl          6 of 6 items passed, 349 s
   PASS  crossings    11 of 11 items passed, 359 s
   PASS  frozen       6 of 6 items passed, 366 s
   PASS  parasitics   3 of 3 items passed, 727 s
   PASS  electrical   13 of 13 items passed, 727 s
   PASS  slack        36 of 36 items passed, 731 s
   PASS  corners      11 of 11 items passed, 731 s
   PASS  lvs          7 of 7 items passed, 774 s
   PASS  power        4 of 4 items passed, 1482 s
   PASS  routing      6 of 6 items passed, 1592 s
   PASS  ir           2 of 2 items passed, 1866 s
   PASS  gatesim      24 of 24 items passed, 2011 s
   PASS  drc          3 of 3 items passed, 2126 s
   PASS  mutants      2 of 2 items passed, 2147 s
   PASS  clocks       16 of 16 items passed, 4484 s
   PASS  constrained  19 of 19 items passed, 4484 s
   PASS  exceptions   3 of 3 items passed, 4484 s
   PASS  sdc          21 of 21 items passed, 4485 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS odc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passed. Setup +18.9 ps at SS and +290.7 ps at FF in functional
mode, +633.7 ps at SS in shift mode; hold +16.3 ps at SS and +7.1 ps at FF;
clock skew 38.0 ps and port skew 12.5 ps; power 92.98 mW at TT; static IR
drop 1.42%; 0 DRC violations; 291 cells added and 4 moved (295 of at most
300); mutants 93% and 100% in control logic; gate simulation 24 of 24; bench
16 of 16 with the stale-forward run. These are the figures of run eco5, and
its notes are eco5's but for the build folder named in two survivors' notes.

Hand-off views
--------------

The timing models were written one corner to a session, from the constraints
without ``set_driving_cell``. Their sessions reported:

=====================  ===========  ==========  ===========  ==========
Corner                 Base setup   Base hold   ECO setup    ECO hold
=====================  ===========  ==========  ===========  ==========
SS                     +22.7 ps     +16.5 ps    +9.9 ps      +16.2 ps
TT                     +197.5 ps    +13.5 ps    +196.5 ps    +13.6 ps
FF                     +293.3 ps    +3.8 ps     +293.2 ps    +6.4 ps
=====================  ===========  ==========  ===========  ==========

They are equal to those that the integration notes give for commit 1574d8f.
They are the flow's figures, from the view's own extraction and without the
ports' drivers, and sign-off's figures above are those of record. The base
revision's fast hold in its view (+3.8 ps) is 3.3 ps under sign-off's (+7.1
ps), and that difference was not traced in this run. It was traced later on
the same layouts, in run hold-trace (`Hold at the fast corner in the hand-off
sessions and in sign-off <hold_trace.rst>`_): the session's figure is an output
port timed against its reference register's late clock arrival, and register
to register it gives +8.2 ps. No port has an arc
through an SRAM.

Not checked
-----------

* The checks of ``make signoff`` ran one after another, so the times above
  are those of a serial run and not of the fastest order.
* Commits after cd9e117 change documents, the proofs of ``make rule-proof``
  and ``make rule-proof-eco``, and add ``make hold-trace``. ``make signoff``
  runs none of these, and no stage of it takes any of the changed files as
  an input. They were not run again through ``make signoff``.

Earlier release run of commit 8ddc2ea
-------------------------------------

The first release run (run release-1.0) was ``make signoff`` on a clean
checkout of commit 8ddc2ea, before the second clock tree, in 12,142 s while
other runs shared the machine. Its tally was ``signoff: 19 passed, 6
failed``. Its base revision ended in SIGNOFF FAIL on four pending rows that
its own timing audit showed no longer applied and on four figures missing
from the record, its clock checks failed the skew budget (78.8 ps at SS), and
its ECO revision's whole run was killed by the kernel's out-of-memory handler
after 792 s. The ECO revision's layout of that commit then gave SIGNOFF PASS
in a run of its own (eco3). Those layouts are replaced by the ones above.
