Spare cell pool in the base layout
==================================

Release 1.1 adds a pool of spare cells to the base layout (see *Object location
directory cache specification*, "Spare cell pool"). The pool is placed by
``flow/spares.tcl`` after global placement, from ``flow/spare_plan.tsv``, and
the rest of the flow closes the layout as in release 1.0. Each run below is
``make place eco`` from an empty layout folder at four threads, on the working
tree named in the table, and the figures are the flow's own (the ECO stage's
report on extracted wires) unless a check is named.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 14 28

   * - Run
     - Pool and flow
     - Clock spread before the trim (SS)
     - Result
     - Failing lines
   * - pool-1
     - Way clusters on the flag registers, 1.5 times the largest way's need,
       18 reserve groups over the whole core width (1,057 cells)
     - 119.6 ps
     - routing failed
     - ``detailed routing call 3 leaves 548 violations``; a spare flop of
       ``reserve_north_9`` sat alone on ``clk_tap_north_5``, 77 ps before
       every other register
   * - pool-2
     - Way clusters on the tag macro's epoch pins, ``epoch_q`` and
       ``forward_q``; reserve groups over the band's free-running registers
     - 68.4 ps
     - routing failed
     - ``detailed routing call 2 leaves 742 violations``, all at x 280 to
       300 um, y 60 to 90 um, where the trim put 214 buffers (104 in 1.0);
       one leaf behind two single-load splits was 24 ps late
   * - pool-3
     - pool-2, and no split of a clock net of fewer than three loads
     - 56.3 ps
     - routing failed
     - ``detailed routing call 2 leaves 595 violations`` in the same corner
   * - pool-4
     - Way clusters at 1.5 times their own way's need (892 cells)
     - 38.7 ps
     - routed, R stage missed
     - setup +16.9 ps, hold +7.9 ps at FF, 1,418 hold cells; ``check:
       r_stage FAIL``, bounds_ok_q of way 0 at 45.5 ps against 60
   * - pool-5
     - No spare in a pin channel between macros; gates shared by clusters
       copied into each; the R stage's reserve held in every flow session
       (950 cells)
     - 45.3 ps
     - routed, skew missed
     - ``check: clk slow skew over registers and macros 45.1 ps ... budget
       40 ps, FAIL`` after one trim round
   * - pool-6
     - Ring clusters on the read-back register; two trim rounds
     - 89.4 ps
     - stopped
     - registers on two splits of a leaf net 45 to 65 ps after the rest
   * - pool-7
     - Leaves of the clock tree never split, two trim rounds (the layout of
       main at commit 8434ba0 and later)
     - 44.1 ps
     - closed but for the clock checks
     - ``clk slow skew ... 41.5 ps ... budget 40 ps, FAIL`` and ``worst slew
       67.1 ps at clk_root_cell/A, limit 60 ps``
   * - pool-8
     - a buffer field (two ``BUFx4`` at each of 51 points of a 12 um grid over
       the registers that the change reads, 1,052 cells); a trunk buffer at the
       centre gap's west edge
     - 57.5 ps
     - routing failed
     - the layout's trim replaced 2,966 chains with 3,706 buffers, and
       ``detailed routing call 2 leaves 635 violations`` among the stored
       requests at x 280 to 300 um, y 60 to 90 um; a rip-up of the named nets
       left 788
   * - pool-8, trim to the median
     - the layout's trim aims at the median arrival
     - 57.5 ps
     - routed, skew missed
     - setup +14.4 ps, hold +8.7 ps at FF (flow); clock spread 48.1 ps at SS
       after two rounds, leaves behind two splits in series 31 ps after the
       median
   * - pool-9
     - four ``BUFx4`` at each field point (1,154 cells); a split's net split
       again only above 57 ps
     - 46.8 ps
     - closed but for the clk skew at FF
     - setup +12.7 ps, hold +8.6 ps at FF (flow); ``clk fast skew over
       registers and macros 41.1 ps ... budget 40 ps, FAIL`` (36.4 at SS, 37.9
       at TT)
   * - pool-9, FF weighted
     - the layout's trim counts a miss at FF in full, three rounds (a probe)
     - 46.8 ps
     - stopped
     - clock spread 42.0, 48.3 and 53.0 ps at SS after the three rounds; set
       back

Causes and fixes
----------------

The first runs failed where the clock trim's buffers met the north-east corner
of the logic, x 280 to 300 um and y 60 to 90 um, which holds the stored
requests that placement pulls back over the inner ways. The trim delays every
leaf toward a target 20 ps below the latest register, so a few late registers
set the delay of every other leaf. Three causes of late or early registers
were found and removed in turn: a spare flop alone on an otherwise empty tap
(pool-1), a net of two loads split into two single-load buffers (pool-2), and
splits of leaf nets, which put their registers a level behind all others
(pool-6). The pool itself was cut from 1.5 times the largest way's need in
every way cluster (314 spares beside the request table's clock gates) to 1.5
times each way's own need (pool-4), after which the trim routed clean.

pool-4 then missed the R stage: the bounds compare of way 0 kept 45.5 ps
against the 60 ps that the specification reserves, where release 1.0 had kept
63.4 ps by chance, since no flow step timed the reserve. Every flow session now
times those paths 60 ps tighter than the clock (``flow/reserve.tcl``), and
pool-7 keeps 80.0 ps. The review of the pool's plan (findings P1 to P6 in the
design review) moved the way clusters from the flag registers to the way from
the tag macro to the flag, kept spares out of the pin channels between macros,
and copied gates shared by several clusters into each.

The root buffer's input slew on pool-7 came from the trunk's last wire: the
global router took it round the way 1 tag macro through the south band (119.5
um for 64 um). A trunk buffer at the centre gap's west edge leaves that wire
over no macro; on pool-9 the worst clock slew is 54.1 ps at a leaf. The trim on
the routed layout aimed, as on the global routes, 20 ps below the latest
register, so every leaf whose extracted arrival moved from the estimate took a
new chain; aiming at the median changes only the leaves that miss it. The late
leaves that set the spread sat behind the stored requests' clock gates, which
the tree places at their registers' centroid in the pin channel east of way 2's
tag macro, with their registers on both sides: the slew repair split a split's
net there a second time, and those leaves ended two levels behind. Splitting a
split's net again only above 57 ps took the global routes' spread after the two
trim passes from 57.7 to 33.4 ps. One figure of pool-9 remains over its budget
by the clock check: 41.1 ps of clk skew at FF, between an early handle entry and
the stored request 22, whose leaf still lies behind two splits (its gate in the
same channel); a trim that weighted FF in full diverged.

Results
-------

The figures of release 1.0 are from runs base5 and owncheck-main at cd9e117.
Those of pool-7 are from the flow's own report, the own checks of ``make
signoff`` run one by one on the layout of 8434ba0 (``make clock-checks
r-stage spare-check``, ``make scan-shift four-state final-cells
table-placement power-check netlist-bench``), and the whole sign-off run
base11. Those of pool-9 are from the flow's report and the same own checks run
one by one on its layout (the flow of commit 7b0b7a4 and later, with four
buffers a point); no whole sign-off has run on it yet.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0
     - Base revision 1.1 (pool-7)
     - Base revision 1.1 (pool-9)
   * - Setup at SS, flow (R stage timed 60 ps tighter in 1.1)
     - +17.0 ps
     - +20.0 ps
     - +12.7 ps
   * - Hold at FF, flow
     - +8.2 ps
     - +7.8 ps
     - +8.6 ps
   * - R stage, own check
     - 63.4 ps
     - 80.0 ps
     - 75.7 ps
   * - Hold cells
     - 1,512
     - 1,674
     - 1,392
   * - Clock trim buffers
     - 2,536
     - 3,579
     - 2,347
   * - clk insertion at SS, own check
     - 507.1 to 544.8 ps
     - 537.2 to 578.7 ps
     - 535.5 to 571.9 ps
   * - clk skew at SS, TT and FF, own check (budget 40 ps)
     - 37.7, 31.0, 34.7 ps
     - **41.5**, 31.4, 35.9 ps
     - 36.4, 37.9, **41.1** ps
   * - Worst clock slew, own check (limit 60 ps)
     - 51.5 ps
     - **67.1 ps** at the root buffer's input
     - 54.1 ps at a leaf buffer's input
   * - Port registers from their mean at SS and FF
     - 8.8 and 12.2 ps
     - 8.9 and 7.0 ps
     - 6.5 and 8.6 ps
   * - Standard cells, logic cells, SLVT share
     - 60,211, 50,892, 4.0%
     - 62,336, 51,766, 12.4%
     - 60,989, 51,708, 7.5%
   * - Spare cells and tie cells
     - --
     - 950 and 72 (107.1 um2)
     - 1,154 and 123 (130.2 um2)

Setup, hold, the power, drop and every other figure of sign-off of pool-7 are in
run base11 (``runs/signoff_pool.rst``). The SLVT share rose with the R stage's
reserve, which the repairs now meet on every flag register. The clock insertion
rose by about 30 ps with the second trim round on pool-7. On pool-9 the figures
that are worse than release 1.0's: the flow's setup (+12.7 against +17.0 ps),
since every 1.1 session times the R stage 60 ps tighter than the clock, so its
worst path is a flag register's; the clock insertion (535.5 to 571.9 ps against
507.1 to 544.8 ps), by the trunk's added buffer (30.4 ps at SS from the second
trunk buffer's output to the third's on pool-8's extracted wires) and the trim
chains; the clk skew at FF (41.1 against 34.7 ps)
and the worst clock slew (54.1 against 51.5 ps), both on the stored requests'
gated trees, where a split's net is now split again only above 57 ps; and the
logic cells (51,708 against 50,892), which include the pool's 1,118 gates.

Open
----

On pool-9 the clk skew at FF is 41.1 ps by the clock check, against the 40 ps
budget (36.4 ps at SS, 37.9 ps at TT), between an early handle entry and stored
request 22, whose leaf lies behind two splits in series behind its clock gate
in the pin channel east of way 2's tag macro. The spare check, R stage, scan
shift, four-state, cell mix and clock slew pass; the in-flight table's density
fails as in 1.0 (review finding R9).
