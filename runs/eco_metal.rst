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

Next attempt
------------

The limit is the distance between the cones' inputs and the pool, not the
count of spares. The median of the pins of the existing nets that each way's
cone reads lies at (122, 24), (126, 24), (205, 25) and (191, 25) um for ways 0
to 3 on the base layout of pool-7, in the south band, where the clusters'
anchors lie at (71, 42), (122, 42), (214, 42) and (214, 42) um. Way 0's
cluster thus sits about 50 um west of its inputs. The next attempt anchors each
way cluster on the groups of pins that its cone reads (the tag macro's epoch
outputs, the epoch and forward registers, the fill tag's epoch bits and the
tag compare's gates, each group counted once), and places pool buffers beside
the fill tag and access registers.
