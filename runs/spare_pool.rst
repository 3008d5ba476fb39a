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

Results
-------

The figures of release 1.0 are from runs base5 and owncheck-main at cd9e117.
Those of pool-7 are from the flow's own report, the own checks of ``make
signoff`` run one by one on the layout of 8434ba0 (``make clock-checks
r-stage spare-check``, ``make scan-shift four-state final-cells
table-placement power-check netlist-bench``), and the whole sign-off run
base11.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Base revision 1.1 (pool-7)
   * - Setup at SS, flow (R stage timed 60 ps tighter in 1.1)
     - +17.0 ps
     - +20.0 ps
   * - Hold at FF, flow
     - +8.2 ps
     - +7.8 ps
   * - R stage, own check
     - 63.4 ps
     - 80.0 ps
   * - Hold cells
     - 1,512
     - 1,674
   * - Clock trim buffers
     - 2,536
     - 3,579
   * - clk insertion at SS, own check
     - 507.1 to 544.8 ps
     - 537.2 to 578.7 ps
   * - clk skew at SS, TT and FF, own check (budget 40 ps)
     - 37.7, 31.0, 34.7 ps
     - **41.5**, 31.4, 35.9 ps
   * - Worst clock slew, own check (limit 60 ps)
     - 51.5 ps
     - **67.1 ps** at the root buffer's input
   * - Port registers from their mean at SS and FF
     - 8.8 and 12.2 ps
     - 8.9 and 7.0 ps
   * - Standard cells, logic cells, SLVT share
     - 60,211, 50,892, 4.0%
     - 62,336, 51,766, 12.4%
   * - Spare cells and tie cells
     - --
     - 950 and 72 (107.1 um2)

Setup, hold, the power, drop and every other figure of sign-off are in run
base11 (``runs/signoff_pool.rst``). The SLVT share rose with the R stage's
reserve, which the repairs now meet on every flag register. The clock insertion
rose by about 30 ps with the second trim round.

Open
----

Two own clock checks fail on pool-7: the spread of ``clk`` at SS is 41.5 ps
against the 40 ps budget, between two entries of the stored requests, and the
root buffer's input sees 67.1 ps of slew at SS on the trunk from the second
trunk buffer, 65 um away, whose route runs 119.5 um, down to y = 17 um and back
between x = 128 and 162 um, where release 1.0's ran 80.7 um. Neither has been
traced to its cause. The trim
rounds took the spread from 44.1 to 51.5 and then to 43.8 ps, so the second
round mends chains that missed but does not reach the budget.

