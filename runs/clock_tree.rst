Clock tree to a 40 ps skew budget
=================================

The clock tree stage was changed so that the registers of ``clk`` see the clock
within 40 ps of each other at every corner (see *Object location directory
cache specification*, "Skew budget"). The flow ran ``make THREADS=4 groute
route finish eco`` (the clock tree stage included) from the placement of
d741b1c, which these changes leave as it was. The ECO stage was then run again
by hand, with the recipe's own command, once it had learned to trim the clock
leaves on the extracted wires; the GDS and the clock checks of ``make
clock-checks`` were also run by their recipes' commands, the checks three at a
time. The check of the skew is ``scripts/clock_latency.tcl``, which now reports
the spread of the register and macro arrivals of each clock and fails it over
the budget. It fails on the layout of d741b1c, as shown below.

Cause
-----

On the layout of d741b1c the check gives::

    check: clk slow at registers: 13756 pins, insertion 491.2 to 588.0 ps, mean 514.6 ps, middle 98% 496.6 to 556.6 ps, spread 96.8 ps
    check: u_ift.g_lsu_request[30].entry_request_q[98]$_DFF_P_/CLK at 588.0 ps
    check: clk slow skew over registers and macros 96.8 ps, ... budget 40 ps, FAIL

Registers on no added buffer ended between 491 and 531 ps. The late ones all lay
behind buffers that the clock slew repair had put after a driver at its largest
size, one stage more than their neighbours, and in chains of up to three (such
as ``clk_split_1``, ``clk_split_20`` and ``clk_split_14`` behind the gate of
``g_lsu_request[30]``). The taps were balanced by their mean after that, so the
lag stayed inside the taps. 5,663 of the 13,768 clock pins lay behind such a
buffer.

Most of these repairs are on the trees behind the clock gates of the stored
requests. The 116 registers of one entry lie on both sides of the macro row, so
the tree behind its gate runs across the row, and the global routes there are
far longer than the placement's estimate. In the runs of this change the root
buffers of these trees drove at 23 to 28 ps of slew on the placement's estimate
and at 55 to 110 ps on the global routes.

Fixes
-----

* The trees behind the clock gates are routed globally and their slews repaired
  before the tap trees are built, with a lower aim (30 ps, a split above 34). A
  buffer added there is seen by the tap tree, which balances the gated branch
  with it.
* Later, a buffer at its largest size whose loads see too much slew is copied,
  and the copy drives the farther half of the loads. Both halves keep their
  depth. A root buffer behind a clock gate is left as it is, since the gate
  would have to drive two buffers.
* The copies of a tap are balanced as taps of their own.
* After the taps, each leaf that ends more than about 13 ps before the latest
  but one in a hundred gets a chain of one to three delay buffers (BUFx12f,
  BUFx6f, BUFx4), whichever comes nearest to its lag. These cells gave 20.7,
  20.2 and 29.1 ps at SS.
* On the routed layout the taps did not agree: the extracted late arrivals
  spread over 75.7 ps where the placement's estimate of the same layout gave
  31 ps. The ECO stage therefore trims the leaves again on the extracted wires
  whenever their late arrivals spread over 36 ps, before it repairs hold::

      Eco: eco_before, setup 12.4 ps, hold -22.7 ps, ..., clock spread 75.7 ps
      Clock: clk leaf round 1, 1564 leaves end 509.4 to 584.9 ps (1% 516.0, median 532.8, 99% 579.6), target 579.6 ps, steps 20.8/20.5/29.4, 3056 delay buffers added
      Eco: eco_round_1, setup 8.7 ps, hold 8.6 ps, ..., clock spread 25.4 ps

* The slew aim after the tap trees is 40 ps, with a copy above 46 ps, against
  45 and 50 before.
* Global routing no longer repairs hold. Its estimate of the clock nets across
  the macro row is far from the extracted one: in one run of this change the
  hold buffers went from 1,728 after the clock tree to 4,588 after global
  routing. Hold is repaired after the tree and on the extracted wires in the
  ECO stage, which now requires 6 ps at FF with a margin of 9 ps (see
  `Flow and sign-off timing on one layout <timing_correlation.rst>`_).
* The wide rule of the clock nets keeps double spacing at the normal width.

Results
-------

All figures are from the check scripts on ``10_eco.odb`` with extracted wires,
and from the ECO stage's log, unless named otherwise.

==========================================  ======================  ======================
Figure                                      Before (d741b1c)        After
==========================================  ======================  ======================
clk spread at SS, func and shift            96.8 ps                 25.0 ps
clk spread at TT                            not kept                30.9 ps
clk spread at FF                            69.1 ps                 38.4 ps
clk insertion at SS                         491.2 to 588.0 ps       522.7 to 547.8 ps
SRAM clock pins at SS                       509.0 to 524.2 ps       533.4 to 541.3 ps
ring_clk spread at SS                       12.4 ps                 19.4 ps
Port registers from their mean, SS / FF     15.9 / 12.6 ps          7.0 / 12.0 ps
Worst clock slew at SS                      55.3 ps                 99.0 ps (6 pins over 60)
Setup WNS at SS (flow)                      +32.5 ps                +8.7 ps
Hold at FF (flow)                           +4.4 ps                 +8.6 ps
Hold buffers                                3,174                   4,632
Delay buffers ahead of leaves               none                    4,009
Area, cells and macros                      18,787 um2 (57%)        19,627 um2 (60%)
Router violations                           0                       0
==========================================  ======================  ======================

The leaves are trimmed at SS, where delay cells make up for longer wires. At FF
the cells are faster against the wires, so the spread is widest there, 38.4
ps, within the budget by 1.6 ps.

Sign-off of this layout (``--only slack,corners,parasitics`` with ``--out
build/so-clock``, and ``--only drc`` with ``--out build/so-clock-drc``) was
started but had not finished when this record was written, so hold at FF in
sign-off and the DRC of this layout are unchecked.

What was tried and left out
---------------------------

* Sizing each leaf's driver toward the median, round by round, moved its
  neighbours on the same net about as much as itself. Over four rounds the
  leaves' spread stayed at 33 to 37 ps, and the rounds undid each other's steps.
* A single size of delay buffer (BUFx4, 26 to 30 ps) left the leaves 28 ps
  apart, and leaves balanced again after global routing added 1,293 buffers and
  17 ps of insertion.
* A tighter bound on skew in the tree builder (8 ps) raised the skew of the
  tap trees with gated branches from 17 to 28 ps to 35 to 36 ps.
* Shorter wires between the buffers of the gated trees (25 um, against 50) added
  40 ps of insertion. With the tap trees at 25 um as well, setup at global route
  fell to -108 ps.

Not checked
-----------

* The clock slew check fails at every corner and in both modes on six pins,
  at the loads of the root buffers behind the gates of ``g_lsu_request[25]``
  and ``g_lsu_request[14]``::

      check: clkbuf_1_0_0__014968_/A has 99.0 ps of slew
      check: 27871 clock tree pins in func mode at the slow corner, worst slew 99.0 ps at clkbuf_1_0_0__014968_/A, limit 60 ps

  Such a root buffer is not copied, since its gate (ICGx1) drives it alone, but
  the slew repair after the tap trees copied the buffers below it, twice, and
  each copy added a load and a branch of wire to the root's net. The repair should not copy below a root
  that it cannot copy, or the gate should be a stronger ICG that can drive two
  roots. Neither was tried.
* Hold buffers are 4,632, over the aim of fewer than 2,000. The repair of setup
  at global route also repairs hold, against the same estimate of the clock
  (948 buffers there), and the ECO stage added 1,956 more after the trim.
* The DRC markers of the first whole sign-off (M6.W.2 and V7.M7.EN.1) are not
  on the clock. The M6.W.2 rule alone, run with KLayout on the GDS of d741b1c,
  gave 384 markers, every one a shape 54 nm wide and 1.536 um tall under an M8
  strap: the M6 landing of the power grid's via stacks from M5 to M8. The
  clock's wires were drawn at the normal width (32 nm on M6) even with the wide
  rule. The rule's width is now the normal one all the same.
* The earlier stages were not run again after the last changes to the trim,
  which only take effect in the ECO stage.

Not taken
---------

The tree scripts of this run (flow/clock_tree.tcl, flow/cts.tcl, flow/eco.tcl,
flow/global_route.tcl and their settings at commit 14af041) were taken back
in the commit that follows its merge, because the layout broke the 60 ps
clock slew limit on six pins and carried 4,632 hold buffers against 3,174
before. The skew check with its 40 ps budget, the budget in the
specification, and this record stay. The committed tree therefore misses the
skew budget, and the clock check says so.

Attempt 2
=========

The second attempt keeps the hand-built trunk and the tree builder's trees of
the layout of 5268bbc, evens out the leaves on the global routes and again on
the extracted wires, and repairs hold once, on the extracted wires of the final
tree. The placement is that of 5268bbc. The figures come from ``make THREADS=4
cts groute route finish eco`` and ``make THREADS=4 clock-checks``, run in that
order on the committed scripts.

Cause
-----

On the layout of 5268bbc the leaves of ``clk`` (the buffers that drive register
and macro clock pins alone, 1,507 of them) ended 473 to 552 ps at SS, extracted.
Every leaf that ended after 524 ps had a ``clk_split`` buffer ahead of it, which
the slew repair on global routes had added behind a clock gate after the tap
trees were balanced. Behind ``g_lsu_request[31]`` the split of the root and a
second split below one half gave the two halves 502 to 509 ps and 537 to 552
ps. Within one leaf the pins differed by 4.2 ps at most, so the spread lies
between leaves and can be trimmed at the leaves.

Hold cells came from three repairs against three estimates, each with a margin:
1,293 after the tree, 1,446 at global routing and 430 on the extracted wires.
With a margin of zero or more the repair also pads ends that already meet it.
On the extracted layout of 5268bbc, with its 3,155 hold buffers taken out, 759
ends missed hold at FF with a margin of 6 ps, and one repair gave these counts:

==================================================  ==========
Repair of hold on that layout                       Hold cells
==================================================  ==========
``-hold_margin 6``                                  2,683
Uncertainty raised by 6 ps, ``-hold_margin -0.1``   1,018
==================================================  ==========

Fixes
-----

* Hold is no longer repaired after the tree or at global routing. The ECO stage
  repairs it once, after the trim, with the hold uncertainty of the
  constraints raised by 8 ps (``layout_hold_margin``) and a repair margin of
  -0.1 ps, then sets the uncertainty back. A round must leave 6 ps at FF
  (``layout_least_hold``).
* The global routing stage trims the leaves in two passes on the routes'
  estimate, with the changed nets routed again between them. Each early leaf
  gets a chain of up to three delay buffers (BUFx6f, BUFx3, BUFx2 or BUFx4 in
  LVT) ahead of it, chosen at SS and FF at once, toward a target 20 ps below
  the latest pin, so that the few late leaves behind splits cost no delay
  elsewhere. A miss at FF counts half, since the spread there is the narrower.
  The delays of the buffers are measured on the chains that stand.
* The ECO stage trims once more on the extracted wires, before it repairs hold,
  where the spread is over 34 ps, and replaces the chains that miss their aim by
  more than 5 ps.
* Where the first buffer of a chain then sees more than 60 ps of slew, the ECO
  stage moves every first buffer over 50 ps halfway to its driver. The trim's
  round had routed the root net of the gate with output ``_014928_`` again,
  and its two farthest chain inputs came back with 70.7 and 64.8 ps, where
  ``9_final.odb`` had 42.2 and 39.9 ps on nearly the same loads and 2 fF less
  wire. Five buffers were moved.
* The ECO stage calls detailed routing again, up to four times, while
  violations are left and their count falls.

Results
-------

Figures of the clock checks are from ``make THREADS=4 clock-checks`` on
``10_eco.odb``. Timing, hold cells (by master ``HB*``), router violations and
area are from the ECO stage's log. The layout of 5268bbc is the one that main
built, with the same checks.

==========================================  ======================  ======================
Figure                                      Before (5268bbc)        After
==========================================  ======================  ======================
clk spread at SS, func and shift            78.8 ps                 37.7 ps
clk spread at TT                            69.9 ps                 31.0 ps
clk spread at FF                            66.5 ps                 34.7 ps
clk insertion at SS                         473.1 to 551.9 ps       507.1 to 544.8 ps
SRAM clock pins at SS                       487.8 to 514.1 ps       526.5 to 533.5 ps
ring_clk spread at SS                       9.8 ps                  7.8 ps
Port registers from their mean, SS / FF     17.5 / 13.0 ps          8.8 / 12.2 ps
Worst clock slew at SS / TT / FF            55.7 / 48.3 / 46.6 ps   51.5 / 47.2 / 47.2 ps
Setup at SS (flow)                          +23.8 ps                +17.0 ps
Hold at SS / FF (flow)                      not reported / +9.2 ps  +16.5 / +8.2 ps
Hold cells                                  3,294                   1,512
Delay buffers of the trim                   none                    2,536
Area, cells and macros                      18,630 um2 (57%)        18,839 um2 (58%)
Router violations                           0                       0
==========================================  ======================  ======================

The hold cells are 769 HB1xp67, 246 HB2xp67, 305 HB3xp67 and 192 HB4xp67.
The ECO stage's rounds gave::

    Eco: eco_before, setup 37.3 ps, hold -68.6 ps, ..., clock spread 49.4 ps late at SS and 33.5 ps early at FF, 0 trim buffers over the clock slew limit
    Eco: eco_round_1, setup 34.3 ps, hold -68.5 ps, ..., clock spread 40.6 ps late at SS and 31.2 ps early at FF, 2 trim buffers over the clock slew limit
    Eco: eco_round_2, setup 17.0 ps, hold 4.0 ps, ..., clock spread 40.4 ps late at SS and 31.2 ps early at FF, 0 trim buffers over the clock slew limit
    Eco: eco_round_3, setup 17.0 ps, hold 8.2 ps, ..., clock spread 40.4 ps late at SS and 31.1 ps early at FF, 0 trim buffers over the clock slew limit

The stage's spreads are of late arrivals at SS and early ones at FF, derates
included, where the check takes the midpoint of early and late. The SS spread
is within the budget by 2.3 ps.

Sign-off of this layout ran as ``signoff run signoff/odc.toml --only
slack,clocks,electrical -j 4 --out build/so-clock2``. Its slacks, read from
``timing/MODE/CORNER/sta.tsv``:

==========================  =========  =========  =========
Worst slack (ps)            SS         TT         FF
==========================  =========  =========  =========
Setup, func                 +21.3      +195.1     +293.4
Hold, func                  +16.6      +13.8      +7.1
Hold at outputs, func       +88.2      +55.2      +33.2
Hold, shift                 +16.6      +13.8      +7.1
==========================  =========  =========  =========

Hold at FF reads 1.1 ps worse in sign-off than in the flow (+8.2 ps), on a
scan input (``g_lsu_request[32].entry_request_q[65]/SI``). The electrical
group passed (13 of 13 items), and the slack group was OPEN with 33 of 36
items: setup in shift mode fails at SS, TT and FF (-3,998, -3,746 and -3,611
ps) at the ``SE`` pins of the entry registers. That run read the shift
constraints of commit 896e8c4, whose ring crossing bound held ``scan_en`` to
1.0 ns. The bound of one shift period on ``scan_en`` (commit 8ddc2ea) has not
been timed on this layout.

What was tried and left out
---------------------------

* Repairing the slews of the gated trees on global routes before the tap trees,
  at an aim of 30 ps, changed 246 drivers in its first round and left gates whose
  halves differed by up to three stages, ``g_lsu_request[38]`` spreading over
  77 ps before any trim.
* Chains ahead of buffers higher up, for the lag that a whole branch shares,
  took a few hundred buffers, but the routed spread missed the session's own
  figure by up to 24 ps. A chain ahead of a large buffer changes that buffer's
  input slew and its parent net's load, which the session does not see until
  the nets are routed and extracted.
* All 2,233 leaf chains added on the routed layout left 310 router violations in
  one corner (x 280 to 300 um, y 70 to 90 um), and a second routing call did not
  reduce them.
* A second trim on the extracted wires raised the spread from 40.6 to 46.6 ps
  (late, SS), as did one that kept the first buffer of each standing chain
  (49.4 to 51.1 ps).

Not checked
-----------

* Why the root net of ``_014928_`` was routed so much more resistively in the
  ECO stage is not known. The move of the first chain buffers mends the slew
  there, but a later change may meet the same.
* The trim adds 2,536 buffers to the clock tree, and their power was not
  measured.
* The clocks group of that sign-off run had not finished when this record was
  written. A second run (``--only clocks,equiv,structure -j 3 --out
  build/so-clock2b``) passed structure (6 of 6) and equiv (6 of 6) and was
  stopped before its clocks group ended, so that verdict is open on this
  layout.
