Stale-forward change in metal alone
===================================

The ECO revision of release 1.1 takes the stale-forward change on the base
layout's spare pool, changing only wires and vias (see *Object location
directory cache specification*, "Metal-only change"). ``make eco-layout`` runs
``flow/eco_spares.tcl`` on a copy of the base revision's final database. The
runs below are on the base layout of pool-7 (run record *Spare cell pool in the
base layout*); the stage's figures are its own report on extracted wires, setup
at SS with the R stage timed 60 ps tighter than the clock, and hold at FF.

Attempt 1 (run eco-metal-1)
---------------------------

The changed RTL synthesized in the pool's kinds gives 343 gates and 9 flops in
the changed registers' cones; 14 gates feed registers of several clusters and
are copied into each, 381 gates in all. Every gate found a free spare of its
kind in its cluster, and no cluster ran short. The stage printed::

    Eco: 390 patch cells and registers bound to spares, 31 spare buffers on long nets, 59 long nets without one
    Eco: 782 nets routed again
    Eco: 0 antenna violations
    Eco: 0 router violations
    Eco: eco_spares_after, setup 22.7 ps, hold 7.8 ps, 168 load limit violations
    Eco: eco_spares_after, R stage setup slack 82.7 ps against the clock, into g_way[1].u_way.bounds_ok_q$_DFF_P_/D

The new cones' own endpoints keep +28.8 to +92.6 ps of setup at the four
``forward_q`` flags, and at least +22.7 ps of hold. Sign-off's frozen check
against the base layout (``signoff run signoff/odc_eco.toml --only
frozen,goals``) passed base_layers, ports, pins, pin order, outline and clock
tree with 0 changes, and M8, M9, V7, V8 and V9 unchanged; it counted 0 cells
added, moved or resized and 2,475 nets routed again, where the stage rerouted
782 and the router moved the wires of their neighbours. M6, M7 and V6 changed
(919, 574 and 573 shapes), since the router takes the upper layers for some
changed nets and neighbours.

What limits it
--------------

The 168 load limit violations are slews of up to 682 ps against the 320 ps
limit, on nets that a weak register drives across the block to spares far from
it. The cones read the fill tag register's epoch bits in the chase unit (x 108
to 193 um), the access register in the intake unit (x 186 to 208 um), the ways'
epoch registers (ways 2 and 3 near x 117 um) and the terms of the tag compare
(near x 180 um), and their spares lie in the way clusters at x 71, 122 and 214
um. Of the nets whose new loads lie over 70 um from their driver or old pins,
31 found a spare buffer on their way and 59 did not: the reserve's buffers lie
along the bands, 20 to 30 um apart, and a buffer more than 1.3 times the
straight distance away is not taken. Taps on the base layout's repair buffers
nearest each new load (added in this attempt) took the worst setup from +5.4
to +22.7 ps but left the slews.

Spare gates as buffers (run eco-metal-3)
-----------------------------------------

A two-input ``AND2x2`` or ``OR2x2`` spare with both inputs on the net serves
as a buffer, and the way clusters hold many of them near the cones. With them
the stage printed::

    Eco: 390 patch cells and registers bound to spares, 94 spare buffers on long nets, 12 long nets without one
    Eco: eco_spares_after, setup 1.4 ps, hold 7.8 ps, 75 load limit violations
    Eco: eco_spares_after, R stage setup slack 81.9 ps against the clock, into g_way[1].u_way.bounds_ok_q$_DFF_P_/D
    Eco: used 484 spares, 843 nets routed again, 0 router violations, 0 antenna violations

The worst slews left are on the access register's bits 134 and 135 (551 ps),
the fill tag's bits 57 and 63 (448 ps) and one gate of the base layout whose
output now reaches two clusters (465 ps). The worst setup, +1.4 ps, is into way
3's ``forward_q``. This is the revision that ``make eco-layout`` builds at the
commit of this record.

Probes
------

* A detour of 1.6 times in place of 1.3 (run eco-metal-4) found buffers for
  all but 7 nets, but left the same 75 violations and cost way 0's
  ``forward_q`` its setup (-25.2 ps).

* Binding passes that took the nearest free spare of any cluster (run
  eco-metal-2) cut the load limit violations to 39, but scattered the cones
  over other clusters: setup fell to -179.8 ps into way 2's ``forward_q`` and
  the R stage to -10.3 ps.
* Detailed routing limited to M2 to M5, so that M6 and M7 would stay frozen,
  reported 402,518 violations in its third pass after 29 minutes, since the
  base layout's own wires on M6 and M7 count against it, and was stopped.

Attempt 2: a buffer field (run eco-metal-5, on pool-8)
------------------------------------------------------

The limit was the distance between the weak registers and gates that the cones
read and the nearest free buffer, not the count of spares. The pool took a
buffer field: two ``BUFx4`` at each point of a 12 um grid over the box of the
access register's compared bits, the fill tag's epoch bits and the epoch and
hit registers of ways 1 to 3 (51 points; run record *Spare cell pool in the
base layout*, pool-8). The stage took each net's first buffer beside its driver
(or, for an existing net, beside its old pin nearest the new loads), and gave a
buffer to an existing net whose new loads lie over 40 um from its old pins.
The stage printed::

    Eco: 391 patch cells and registers bound to spares, 200 spare buffers on long nets, 31 long nets without one
    Eco: eco_spares_after, setup 11.1 ps, hold 8.4 ps, 29 load limit violations
    Eco: eco_spares_after, R stage setup slack 82.6 ps against the clock, into g_way[1].u_way.bounds_ok_q$_DFF_P_/D
    Eco: used 591 spares, 999 nets routed again, 0 router violations, 0 antenna violations

The 29 violations lay on 8 nets. On five of them the only free buffer lay at
the far end, beside way 0's or way 2's cluster, because the field's buffers
near the driver were taken: the tag compare's terms at x 183 um read by way 0's
cluster at x 64 um, and ways 2 and 3 reading way 3's epoch register at x 117 um.

Attempt 3: four buffers a point (runs eco-metal-6 to -9, on pool-9)
-------------------------------------------------------------------

The field holds four ``BUFx4`` at each point (pool-9, 1,154 spares). The stage
changed one step at a time, each run on the same base layout:

.. list-table::
   :header-rows: 1
   :widths: 14 44 14 14 14

   * - Run
     - Stage
     - Spare buffers, nets without one
     - Load limit violations
     - Setup at SS, R stage (flow)
   * - eco-metal-6
     - as attempt 2
     - 229, 21
     - 9, on one net
     - +12.7 ps, 78.9 ps
   * - eco-metal-7
     - the first buffer may lie within 10 um of the driver in any direction
     - 229, 21
     - 9, the same net
     - +12.7 ps, 79.1 ps
   * - eco-metal-8
     - nets taken farthest loads first, within 12 um
     - 218, 26
     - 9, the same net
     - +12.7 ps, 78.7 ps
   * - eco-metal-9
     - every net's first buffer taken before any chain goes on
     - 235, 24
     - 0
     - +12.7 ps, 79.4 ps

The net left in eco-metal-6 to -8 is the output of an inverter at (121, 26) um,
in the pin channel west of way 1's tag macro, which all four way clusters read,
from x 79 to 212 um. Its loads lie on both sides, so their median lies beside
the driver and no buffer lies on the way to it; with any direction allowed, the
four buffers of the nearest field point (7 um south) had been taken as second
and third buffers of longer nets. Taking every net's first buffer before any
chain goes on left them to it. The 24 nets without a buffer in eco-metal-9 have
new loads 41 to 116 um away, and none breaks a load limit.

eco-metal-9 printed::

    Eco: 392 patch cells and registers bound to spares, 235 spare buffers on long nets, 24 long nets without one
    Eco: eco_spares_after, setup 12.7 ps, hold 8.6 ps, 0 load limit violations
    Eco: eco_spares_after, R stage setup slack 79.4 ps against the clock, into g_way[1].u_way.bounds_ok_q$_DFF_P_/D
    Eco: used 627 spares, 1028 nets routed again, 0 router violations, 0 antenna violations

Sign-off's frozen check (``signoff run signoff/odc_eco.toml --only
frozen,goals`` with its own ``--out``) passed 11 of 11 items on eco-metal-9:
base layers, ports, pins, pin order, outline and clock tree with 0 changes, and
M8, M9, V7, V8 and V9 unchanged. It counted 0 cells added, removed, moved or
resized and 2,482 nets routed again, and the four ECO goals stood at 0. That
partial run errs on the three goals whose figures only a whole run measures.

Equivalence
-----------

The layout's netlist proved against the changed RTL in one step, as the 1.0
ECO's was, ended with no answer (the equivalence tool's exit status 2, no relation between the
registers found) on eco-metal-6 and -7, also with the resets named; on
eco-metal-6 one compare point, ``ring_out_data[1]``, stayed undecided. On
eco-metal-7 sign-off's own equivalence (``--only equiv``) passed 6 of 6 items,
and ``make eco-netlist-bench`` (24 runs, the stale-forward run among them)
passed. The flow's check now proves in two steps: the synthesis in the spare
kinds against the changed RTL (exit status 0), and the layout against that
synthesis with each spare flop that took a new register known by the
register's name (exit 0 on eco-metal-9's netlist, and on that of eco-metal-10,
the same layout from the stage that also writes the register map).

Whole sign-off
--------------

Run eco11 (``signoff run signoff/odc_eco.toml --record -j 8 --out
build/signoff/eco11`` on eco-metal-9, started after the views were committed)
passed every group that had ended, frozen, equiv, crossings, lvs, drc, slack,
gatesim (24 of 24) and mutants among them, but failed the RTL comparison::

    FAIL  rtl          5 of 6 items passed, 2228 s
            fail registers: 5 of 14137 registers' next states differ from the RTL: u_ring.ring_out_data[1], u_ring.stale_pending_q, u_ring.stale_seen_q, u_ring.stale_toggle_q, u_select.stale_forward

It was stopped there, during the timing audit, since it could no longer pass.
The cause: the stage named each bound spare flop's QN net, which carries the
complement, as the register, and sign-off knows a register by its instance or
its output net, so it paired each new register with its complement. The delay
flops of the synchronizers compare alike either way; the four registers with
logic ahead of them, and the read-back bit that reads one, did not. With the
nets named ``REGISTER_n`` and the crossing entry naming them, a partial run on a
copy of eco-metal-9 so renamed (``--only rtl,crossings``, its own ``--out``)
passed rtl 6 of 6 and crossings 11 of 11. The stage now names them so (the
layout is otherwise that of eco-metal-9: run eco-metal-11), and run eco12 is
the whole sign-off of that layout.

On the repaired base layout
---------------------------

The RTL repairs after layout (run record "RTL repairs after layout") gave a
new base layout, repair-7, with a pool of 1,142 spares, and the metal-only
stage ran again on it. With the ECO patch as before, the stage bound 522
spares and both equivalence steps passed, but setup missed by 44.7 ps into
way 2's ``forward_q`` and by 34.8 ps into way 3's (a scratch build of the
same inputs but 4,096 patterns for the cone mapping)::

    u_intake.r_access[3]$_SDFF_PP0_/QN ...  rebuffer3913/Y (INVx4)   1066.72
    _082329_/Y (AO32x1, fill-data select of the epoch)                1132.55
    ... spare_way2_* chain, spare_buffers_33_BUFx4_1 ...              1626.03
    g_way[2].u_way.forward_q$_SDFF_PP0_/D                             1642.33
                                        -44.74   slack (VIOLATED)

The epoch came through the fill-data select, behind the access register's fill
bit and its fan-out to every way, and ways 2 and 3's ``forward_q`` sit near
x = 144 um, 80 um west of their clusters. Only a fill pass uses fill data, and
a fill pass skips the stale check, so commit 3b38678 takes the epoch from the
read data (the stale flag is the same in every case; the ECO bench passes all
12 runs).

eco-metal-12 (3b38678) closed at +8.5 ps setup and +7.8 ps hold (flow) with
both equivalence steps passing, and the whole run eco13 on it passed frozen
(11 of 11), equiv, rtl, lvs, slack and corners, but failed electrical::

    FAIL  electrical   11 of 13 items passed, 419 s
            fail slew/func/SS: 2 pins over; worst spare_ring_node_AND2x2_3/A 0.3298 ns (at most 0.32), ...

It was stopped there. The stale-forward bit crosses 139 um from the select
unit to the ring node, west of the buffer field. The reserve's buffers on the
bands lay just outside the 1.3 detour that a spare buffer may add, so both
earlier stages sat in the select cluster and the last one drove the whole
crossing. With the detour at 1.5 (b1c2f6c) the crossing takes a ``BUFx4`` and an
``AND2x2`` of the north band's reserve: eco-metal-13 ends with 0 load limit
violations, setup +11.3 ps and hold +6.4 ps (flow), R stage 96.5 ps against
the clock, 475 spares used, 875 nets routed again, and both equivalence steps
passing. Run eco14 is the whole sign-off of that layout.

Run eco14 (``signoff run signoff/odc_eco.toml --record -j 8 --out
build/signoff/eco14`` on eco-metal-13, configuration and views of b1c2f6c)
ended in SIGNOFF PASS with 30 checks passed in 52 minutes::

    PASS  frozen       11 of 11 items passed, 252 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  electrical   13 of 13 items passed, 451 s
    PASS  slack        36 of 36 items passed, 453 s
    PASS  gatesim      24 of 24 items passed, 1108 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS odc_eco: 30 passed; not applicable: antenna, levels, faults, record

Setup +39.0 ps at SS and +310.7 ps at FF, hold +18.0 ps at SS and +4.7 ps at
FF, shift +702.5 ps, clock skew 30.0 ps and port skew 12.6 ps in sign-off's
measure, IR 1.16%, power 94.38 mW, mutants 28 of 30 and 20 of 20. The frozen
check found 0 changes in the base layers, ports, pins, pin order, outline,
clock tree and M8, M9, V7, V8 and V9, and the goals hold 0 cells added, moved
or resized. The record check wrote 19 figures to ``runs/signoff.csv``.
