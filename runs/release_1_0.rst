Release run 1.0
===============

The release run is ``make signoff`` on a clean checkout of commit 8ddc2ea,
with an empty build folder. It rebuilt both revisions to GDS, ran the sign-off
command on ``signoff/odc.toml`` and ``signoff/odc_eco.toml``, ran every own
check on both, built the hand-off views of both, and ended with its tally. It
started at 02:02 UTC and ended after 12,142 s (3 h 22 min). Other runs shared
the machine for most of that time.

The rebuilt layouts are those of the working build: the final DEF of each
revision is equal byte for byte to the one built before (same MD5 sum), and
the flow's final figures are unchanged (setup +23.8 ps, hold +9.2 ps, 18,630
um2).

Parts of make signoff
---------------------

======================  =========  ==========  ===============================================
Part                    Verdict    Time (s)    Figure
======================  =========  ==========  ===============================================
place                   pass       169         synthesis to placement, floorplan and scan checks
eco                     pass       612         clock tree, routing, finishing, ECO stage, GDS
eco-layout              pass       359         the ECO revision patched on the base layout
check, cells            pass       5           floorplan and scan checks, cell mix
equiv                   pass       35          placed netlist equal to the RTL
handoff                 pass       238         views of both revisions
handoff-check           pass       93          both revisions agree on every pin; the check
                                               failed on each of six bad views
clock-checks            FAIL       237         clk spread 78.8 ps at SS, 69.9 at TT, 66.5 at
                                               FF against 40 ps
layout-image            pass       51
signoff-run             FAIL       7,556       see below
netlist-bench           pass       141         22 of 22 runs on both netlists
scan-shift              pass       11          all eight chains shift
four-state              pass       7           every output known after the resets
table-placement         FAIL       23          density 14.7% against 46.5%
power-check             pass       724         60.82 mW; drop 1.274% on VDD, 1.554% on VSS
final-cells             pass       5           5.1% SLVT of 59,120 cells
eco-signoff-run         FAIL       792         killed, see below
eco-netlist-bench       pass       111         every run on both netlists
eco-scan-shift          pass       9           all eight chains shift
eco-four-state          pass       6
eco-table-placement     FAIL       21          as the base revision
eco-power-check         pass       672         60.89 mW; drop 1.275% on VDD, 1.561% on VSS
eco-clock-checks        FAIL       261         clk spread 77.6 ps at SS
eco-final-cells         pass       3
======================  =========  ==========  ===============================================

The tally was ``signoff: 19 passed, 6 failed``.

Sign-off of the base revision
-----------------------------

The whole run (``build/signoff/odc``) ended in SIGNOFF FAIL with 23 checks
passed. Every check passed on its items. The five failures are the list's
and the record's:

.. code-block:: text

   FAIL  exceptions   3 of 4 items passed, 7535 s
           fail pending/*: nothing fails under the pending row odc:exceptions: remove the row
   FAIL  constrained  19 of 20 items passed, 7537 s
           fail pending/*: nothing fails under the pending row odc:constrained: remove the row
   FAIL  clocks       16 of 17 items passed, 7537 s
           fail pending/*: nothing fails under the pending row odc:clocks: remove the row
   FAIL  sdc          21 of 22 items passed, 7538 s
           fail pending/*: nothing fails under the pending row odc:sdc: remove the row
   FAIL  record       12 of 13 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints

The four rows stood because the timing audit of run base3 gave no verdict.
Run base4 (the same layout, the earlier shift constraints) and this run both
passed the audit, so the rows are removed after this run. The four figures
come from the audit, which run base3 did not finish, so runs/signoff.csv has
no value for them yet.

=========================  ===============================================
Check                      Result
=========================  ===============================================
design, size, structure    pass; 47,271 cells synthesized
bench, coverage            15 of 15 runs; 100% of lines and branches
mutants                    27 of 30 (90%) and 20 of 20 in control logic;
                           survivors 8, 12 and 22
gatesim                    22 of 22
equiv, rtl, crossings      pass
placement, grid, macros    pass
routing, lvs               pass; 0 router violations
drc                        pass; 0 markers in the judged rules, 74 of 370
                           windows
electrical                 13 of 13
corners, parasitics        pass
slack                      36 of 36; setup +27.5 ps (func, SS), +621.3 ps
                           (shift, SS); hold +6.7 ps (FF)
clocks                     pass on its items; skew 79.5 ps, port registers
                           15.4 ps, clock slew 31.1 ps
power, ir                  91.97 mW at TT; 1.55% worst drop
sdc, exceptions,           pass on their items; 73,131 timed endpoints,
constrained                18 exceptions
goals                      die 33,511 um2, aspect 4.0
=========================  ===============================================

Sign-off of the ECO revision
----------------------------

The whole run of the ECO revision was killed by the kernel's out-of-memory
handler after 792 s, while other runs held the rest of the machine's memory.
It had passed size, design, coverage, bench (16 of 16), structure, grid,
placement and crossings (11 of 11). The command of its recipe was then run
again, with ``--record`` and ``-j 6``, in the working checkout, whose ECO
layout and netlist are equal byte for byte to the release's (run eco3,
``--out build/signoff/eco3``). It gave SIGNOFF PASS, with 29 checks passed
and antenna, rebuilt, levels, faults and record not applicable (``--record``
wrote the revision's 16 figures to runs/signoff.csv):

=========================  ===============================================
Check                      Result
=========================  ===============================================
lock, design, size         pass; 48,175 cells synthesized
structure, crossings       pass; 11 of 11 crossings
bench, coverage            16 of 16 runs, the stale-forward run included;
                           100% of lines and branches
mutants                    28 of 30 (93%) and 100% in control logic;
                           survivors 8 and 22
gatesim                    24 of 24
equiv, rtl, frozen         pass; frozen 6 of 6
goals                      292 cells added and 7 moved (299 of 300)
placement, grid, macros    pass
routing, lvs, drc          pass; 0 markers in the judged rules
electrical, corners,       pass
parasitics
slack                      36 of 36; setup +22.7 ps (func, SS), +620.8 ps
                           (shift, SS); hold +7.5 ps (FF)
clocks                     16 of 16; skew 79.3 ps, clock slew 34.2 ps
power, ir                  92.10 mW at TT; 1.56% worst drop
sdc, exceptions,           pass; 73,176 timed endpoints, 18 exceptions
constrained
=========================  ===============================================

The sign-off does not judge the R stage's reserve of 60 ps of setup slack,
which the ECO revision misses (run record "Stale-forward ECO on the routed
base layout", R stage slack).

Not checked
-----------

* The run was not repeated after the pending rows were removed, so no clean
  checkout has yet given a verdict without them.
* The main line has since taken the second clock tree (commit 965f26f), whose
  layout differs from the one judged here. Its whole sign-off and release run
  have not been made.
* The checks of ``make signoff`` ran one after another, and the machine was
  shared, so the times above are not those of an idle machine.
