Whole sign-off of both revisions
================================

Run base3 is the whole sign-off of the base revision on the layout of commit
5268bbc (fixed outline, scan enable tree and chain ends, power grid from the
drop budget, no outer-way fences), started with ``--record``, which wrote
runs/signoff.csv. Run eco2 is the whole sign-off of the ECO revision on the
layout that ``make eco-layout`` patched from it with the stage script of
commit 5e0af14. Both ran while other runs shared the machine, and that cost some
checks their verdicts, as below.

Base revision, run base3
------------------------

======================  =========  ===============================================
Check                   Verdict    Figure or reason
======================  =========  ===============================================
lock, design, size      pass
structure, crossings    pass
bench, coverage         pass       15 of 15 runs, 100% of lines and branches
mutants                 pass       27 of 30 and 20 of 20 (default draw)
gatesim                 pass       22 of 22 on both netlists
equiv, rtl              pass
placement, grid         pass
macros, lvs             pass
drc                     pass       0 markers in the judged rules, 74 windows
electrical              pass       every input port meets a buffer
corners, parasitics     pass
slack                   pass       setup +27.5 ps (SS, a way 0 bounds macro read),
                                   hold +6.7 ps, shift mode met at every corner
power                   pass       91.97 mW at TT on the workload
ir                      pass       1.29% on VDD, 1.55% on VSS
goals                   pass       die 33,511 um2, aspect 4.0
routing                 error      one rule-check tile killed when the machine ran
                                   out of memory; run alone afterwards as
                                   base3-routing, all six items passed
sdc, exceptions,        error      the timing audit of func at SS ran past its
constrained, clocks                60-minute limit with three other runs on the
                                   machine
record                  fail       the pending row for the record still stood
======================  =========  ===============================================

The verdict was SIGNOFF FAIL, with 23 checks passed. The shift-mode slack of
this run was timed with setup false paths through ``scan_en`` between the two
clocks. Those paths were then withdrawn: they remove the crossing's bound,
which the constrained check requires, and the early run found that they match
no path. A bound of one shift period through the net of ``scan_en`` stopped
the timer (signal 11), and one through the net's pins matched no path, so the
shift constraints are back to the crossing bound alone, and shift setup is
open (signoff/pending). The commit after the run also sets ``patience = 2``
in both configurations, so that the audit has 120 minutes.

ECO revision, run eco2
----------------------

The ECO stage added 292 cells and moved 7 (299 of the 300 allowed), removed
13 and resized 29, routed 736 nets again, and ended with setup +9.7 ps and
hold +9.2 ps at the flow's corners. The equivalence checker proved its netlist
equal to the changed RTL. Run eco2 passed lock, size, structure, design,
grid, crossings (11 of 11, with the new stale-event synchronizers), equiv,
frozen (6 of 6), coverage, lvs, bench (16 of 16, with the stale-forward run),
macros and placement. It was then stopped unfinished, to free the machine for
the integration run, so its routing, drc, timing, power, ir, gatesim, mutants
and goals checks gave no verdict. Its own checks passed scan shift on all eight
chains, four-state, the netlist bench (24 of 24 runs, the stale-forward run
included), the power and IR drop check (60.9 mW, 1.28% on VDD and 1.56% on
VSS), the hand-off views (both revisions agree on every pin) and the cell mix,
and failed the clock skew budget (77.6 ps at SS) and the table density, as
the base revision does.

Own checks on the base revision
-------------------------------

======================  =========  ===============================================
Check                   Verdict    Figure
======================  =========  ===============================================
floorplan and scan      pass       die at the fixed outline, chains 1,965 to 1,966
scan shift              pass       all eight chains
four-state              pass       every output known after reset
netlist bench           pass       22 of 22 runs
power and IR drop       pass       60.8 mW, 1.27% on VDD, 1.55% on VSS
clock checks            fail       skew 78.8 ps at SS against 40 ps; slew 55.7 ps,
                                   port registers and SRAM clock slew pass
table placement         fail       14.7% of the central region against 46.5%
hand-off views          pass       12 views, every pin agrees, fails on each of
                                   six bad views
cell mix                pass       5.1% SLVT
======================  =========  ===============================================
