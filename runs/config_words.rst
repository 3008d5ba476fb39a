Configuration words and fills of hopped lookups
===============================================

Two defects of the RTL of 9a90d59, in both revisions, mended in 964580d, and
the layouts and sign-off runs of the mended RTL.

The defects
-----------

*A miss beside configuration writes.* Each configuration word that reached the
``clk`` domain marked every access (``config_change`` in ``match_handle``), so
every fetch that was out turned stale and its lookups restarted and fetched
again. With HOP_LIMIT written with its own value every 10 ring cycles and
memory answering in 100 cycles, one lookup of an object not held was never
answered: the bench phase "miss while the ring writes a configuration
register" (``+test=fills``, 17566ab) failed on f327eb9 with 56 STUB_FETCH
messages of the handle in 5,000 cycles, and 28 with memory at 300 cycles and a
write every 20 ring cycles. The protocol model showed the same starvation with
the old rule switched back on (``RULE_CONFIGURATION_CLOSES``, configuration
traffic, 8 steps).

*The fill of a hopped lookup beside a change stream.* Each INVALIDATE or
MIGRATE marks every access that has hopped, at its issue and again in S. A
marked entry's staged fill was blocked (``stage_blocked``), and channel 0's
hold for a waiting fill counted only a fill that was not blocked, so with one
INVALIDATE every 3 or 4 cycles the fill never got its slot. The phase "fill of
a hopped lookup against a stream of invalidations" (``+test=invalidate``,
17566ab) failed on f327eb9 at one and three hops, with no answer in 2,000
cycles.

The mend (964580d)
------------------

A configuration word marks no access. It closes each fetch that has left
(``closed_q``): the fetch's own access and the accesses merged before the word
take its fill as before, and a miss that merges onto a closed fetch reads the
directory again at the fill (``reread_q``) instead of reading only the fill's
way. A staged fill is blocked only by a mark of its own handle; a mark for an
earlier handle of the chain lets the fill take its slot and restarts the
access at it, also when the mark arrives in the fill's own slot.

Bench on 964580d (``make tb-verilator``, ``make eco-tb``): every run passes on
both revisions, the workload trace unchanged. The miss beside configuration
writes answers 109 cycles after its fetch left with memory at 100 cycles and
309 cycles with memory at 300 (bounds 112 and 312), with one STUB_FETCH each.
The hopped lookup's fill answers 16 cycles after the fill's second flit at one
hop and 20 at three (bounds 22 and 26) at every offset of the stream. The ECO
phase "lookup after an epoch write beside an older fetch" still answers
``new_target`` for the second lookup. ``make model``: 965,375 and 1,793,687
states, and ``make model-counterexamples`` reports all 20 switches.

Layouts
-------

=============  =========================================  ==============  ==========================================================
Run            Pool and flow                              Flow (SS, FF)   Result
=============  =========================================  ==============  ==========================================================
lookups-16     BUFx4 added to ways 1 to 3 and ring        +24.8, +8.0     clock checks pass (``clk`` 31.4 ps at SS); ECO 17 load
               clusters                                                   limits
lookups-17     ring region field, ways' BUFx4             --              repairs stop after 6 rounds, a tree buffer at 61.0 ps
lookups-17d    same, clock gate given the next drive      +23.0, +8.1     ``clk`` skew 48.7 ps at SS: FAIL; ECO 0 load limits
lookups-16     same layout again, new ECO stage           +24.8, +8.0     ECO 16 load limits
lookups-17e    one more trim after a narrowed feed        --              spread 58.1 ps at SS after the third trim; stopped
lookups-18     ring region field only, both flow changes  +38.9, +8.5     clock checks pass; ECO 0 load limits
=============  =========================================  ==============  ==========================================================

*eco-metal-17* (on lookups-16, 17 load limits): an ``INVx1`` at the ring
region's south end (16.0, 11.1 um) drove 70 um of ring net ``_040256_`` to a
spare ``OR2x2`` used as a buffer beside the STATUS loads (346.8 ps), since the
first buffer's fallback took the one nearest the way's first piece, and way
2's ``epoch_q[1]`` (a scan flop's QN) drove new loads 36 um away, under the 40
um tap span (320.7 ps). The stage now takes a weak source's first buffer
nearest the source and buffers existing nets at 30 um (32f1ed3). On lookups-16
that left the same ring net at 339.0 ps: no buffer lay near the south end, so
the pool gained a field of two BUFx4 every 20 um along the ring region
(8dd4d99).

*lookups-17* (the field and the ways' extra buffers): the repairs on the
routed database stopped with one tree buffer at 61.0 ps, a BUFx12f 6 um from
the ``ICGx1`` of a stored request's gate. Moving the buffer halfway, or the
gate beside it, did not survive legalization; giving the gate the next drive
(``ICGx2``) cleared it (lookups-17d). Its clock spread then rose from 44.6 to
54.2 ps at SS when a feed was routed again at the default width after the last
trim, and the own clock check failed (``clk`` 48.7 ps at SS, 40.9 at TT). A
third trim after such a feed (8d24829) made it 58.1 ps on that layout
(lookups-17e).

*lookups-18* (the field alone, both flow changes): the second trim left 35.1
ps, the narrowed feed 50.8 ps, and the third trim 37.3 ps. Own checks:
``clk`` skew 36.8 ps at SS, 37.7 at TT, 38.3 at FF, ``ring_clk`` 12.2, 12.3,
12.3 ps, clock slew pass; flow setup +38.9 ps at SS, hold +8.5 ps at FF, 1,583
hold cells, 3,562 trim buffers; R stage 131.4 ps; spare check; scan shift (8
chains); final cells 56,187 logic cells, 17.8% SLVT; hand-off views. The
pool: 1,172 cells (1,136 gates, 36 flops) and 123 tie cells.

*eco-metal-19* (on lookups-18): 548 spares, 928 nets routed again, 0 load
limit, router and antenna violations, setup +37.2 ps and hold +2.4 ps in the
flow, R stage 132.5 ps in the stage; both equivalence steps pass.

Sign-off of the base revision
-----------------------------

Run base16 (``signoff run signoff/odc.toml --record -j 8 --out
build/signoff/base16`` on lookups-18, views of 2a89b4e) ended in SIGNOFF PASS
with 29 checks passed in 71 minutes; the two timing audits of SS took most of
it::

    PASS  electrical   13 of 13 items passed, 748 s
    PASS  slack        36 of 36 items passed, 756 s
    PASS  gatesim      22 of 22 items passed, 1450 s
    PASS  mutants      2 of 2 items passed, 1889 s
    PASS  sdc          21 of 21 items passed, 4267 s
    SIGNOFF PASS odc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +46.7 ps at SS and +308.0 ps at FF, hold +15.7 ps at SS and +4.6 ps at
FF (``lsu_req_data[5]`` into the request register), shift +601.0 ps at SS,
port register skew 8.4 ps at SS and 12.6 ps at FF, clock slew 27.9 ps at TT,
power 94.59 mW at TT, IR drop 1.19%, utilization 60.6% with 67,575 placed
cells, 50,311 cells in synthesis, coverage 100% of lines and branches,
mutants 27 of 30 and 18 of 20 controls, gate simulation 22 of 22. The record
wrote 32 figures to ``runs/signoff.csv``, the new bench figures among them.
Survivors: 9, 12 and 26 of the draw, 98 and 104 of the controls (``fill_match``
and ``fill_marked`` of entry 0 in the chase unit's judgement of a held fill).

Sign-off of the ECO revision
----------------------------

Run eco16 (``signoff run signoff/odc_eco.toml --record -j 8 --out
build/signoff/eco16`` on eco-metal-19, views of 2a89b4e) ended in SIGNOFF PASS
with 30 checks passed in 81 minutes::

    PASS  equiv        6 of 6 items passed, 357 s
    PASS  frozen       11 of 11 items passed, 372 s
    PASS  electrical   13 of 13 items passed, 754 s
    PASS  slack        36 of 36 items passed, 765 s
    PASS  gatesim      24 of 24 items passed, 1580 s
    PASS  mutants      2 of 2 items passed, 1784 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS odc_eco: 30 passed; not applicable: antenna, levels, faults, record

Frozen: no change of the base layers, ports, pins, pin order, outline, clock
tree, M8, M9, V7, V8 or V9; no cell added, moved or resized. Setup +45.0 ps at
SS and +306.4 ps at FF, hold +15.1 ps at SS and +3.5 ps at FF, shift +596.7
ps at SS, worst slew 312.8 ps against 320 ps at SS, port register skew 8.7 and
13.1 ps, clock slew 28.3 ps at TT, power 94.78 mW, IR drop 1.19%, coverage
100% of 754 lines and 293 branches, mutants 28 of 30 and 18 of 20 controls.
The record wrote 36 figures to ``runs/signoff.csv``. Own checks on
eco-metal-19: spare check, R stage 101.9 ps, clock checks (``clk`` 37.3, 37.7
and 38.3 ps), scan shift, final cells, power 63.47 mW with 1.09% and 1.19% of
drop, netlist bench 24 of 24 pass; four-state and table density fail as on
the base.

Misses on lookups-18
--------------------

*Four-state check.* ``scan_out[2]`` is unknown in all 1,000 samples after the
resets. Chain 2 ends at ``u_ift.stage_access[145]``, whose data input the
internal reset forces, so the stitcher took it as a flop that reset sets, but
its clock gate is shut in reset and it never loads. The stitcher does not yet
leave out gated flops when it picks a chain's end; the fix changes the
placement and needs a new layout, so it was not taken here.

*In-flight table density* (review finding R9): 16.7% against 52.2%, as listed.
