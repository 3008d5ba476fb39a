RTL repairs after layout
========================

Four defects of the RTL were found at the ports after both revisions had been
laid out: channel 0 got no slot while the LSU streamed, lookups merged onto a
fetch whose fill was not written could wait without bound, STATUS[0] read 1
right after writes in consecutive ring cycles, and the counter snapshot was
reloaded while the ring side copied it during a ``clk`` reset. The bench got a
phase for each before the RTL changed (commit 06b7159), and the review of the
changed rules (design review, findings Q1 to Q13) found two more faults of the
ring node after a ring reset, each with a phase of its own (b6d611c). The base
revision was then laid out again from the repaired RTL, in the runs below.

Failing lines before the repairs
--------------------------------

On the RTL of 06b7159 (Verilator, the project's bench)::

    ERROR cycle 13110 ring 1457: INVALIDATE of handle 8af69eb53bca66 arrived in cycle 13069 and has no ACK after 40 cycles
    NOTE  LSU streaming: 11 bursts, longest channel 0 wait 2309 cycles (bound 40)
    NOTE  lookups of a freed object: 507 lookups taken, 462 fetches, longest wait 11804 cycles (bound 180)
    ERROR cycle 10650 ring 1183: STATUS[0] reads 1 one ring cycle after 2 configuration writes in consecutive ring cycles, before the last word can be acknowledged (reads 10111111111111111111111111111111)
    SUMMARY ring bench: 25699 copies, 286 too soon, 0 uncounted, 286 errors

and in the ECO revision's bench ``lookups of a stale forwarding entry: a
lookup waited 11947 cycles``. After a ring reset alone, the RTL of 66aec97
read ``10011111...`` and that of 4ff448f read 1 in the node's first cycle out
of reset, before the word was sent.

Repairs
-------

======================  ===========================================================
Defect                  Repair (commit)
======================  ===========================================================
Channel 0 starved       A staged replay of an LSU lookup takes the LSU's turn, ahead
                        of a new request; a remote replay still ranks above both
                        (9410055). Longest channel 0 wait 17 cycles.
Merged lookups          A merged lookup takes its fetch's fill in a pass of its own,
                        read in turn with the replays; only the first pass writes
                        (9410055). Longest wait 63 cycles, 81 in the ECO revision.
STATUS[0]               A write sends its toggle once the last one has returned
                        (9410055); a ring reset leaves the toggle at the returned
                        value (4ff448f), and STATUS[0] needs the word sent since
                        the reset (64812dc).
Counter snapshot        The handshake runs through a ``clk`` reset, the toggle
                        clears only in a ring reset, and the ring side returns
                        every toggle (9410055). 0 bad copies in 33,612.
======================  ===========================================================

The first two repairs change the workload's port trace from cycle 2633 of its
mixed traffic on (a channel 0 message goes ahead of a staged LSU replay, and a
merged lookup takes a pass instead of a replay, each alone also changes it).
The trace was recorded again from the RTL of 80fea4b, and the later RTL
changes match it.

Layout runs
-----------

repair-1, on the RTL before 9410055 (merged passes picked apart from the
replays), stopped at global routing: the R stage's path from way 1's bounds
macro into ``bounds_ok_q`` missed its 60 ps reserve by 37.3 ps. Synthesis had
mapped ``offset < limit`` as one chain of 22 cells from the macro's bit 0::

    u_dir.g_way[1].u_bounds.u_macro/rd_out[0] (fakeram_256x64)   829.65
    _079806_/Y (AO33x2_ASAP7_75t_SL) ... 19 x OA332 ...           1546.29
    g_way[1].u_way.bounds_ok_q$_DFF_P_/D                         1567.53
                                -37.29   slack (VIOLATED)

The same draw of the old RTL had 22.6 ps there. Commit 4c0b66e compares the
upper and lower halves side by side (about 600 cells more); on the same RTL
with the old chain the R stage still missed by 3.0 ps and the repair stage
failed after routing at -12.0 ps (repair-3b).

repair-2, with the halves (4c0b66e), routed globally at +12.5 ps but detailed
routing left 295 violations, all within 20 um of (288, 71) um, where the
stored request cells that placement clamps onto the inner ways' edge pile up.
repair-3 (fcdcfa7) pulled them in by their overshoot instead: it routed with 0
violations and closed at +6.9 ps setup and +8.8 ps hold, but moved the clock
sinks of the south band, and the clock checks failed (clk skew 78.2 ps at SS,
clock slew 84.2 ps). On the RTL of 4ff448f the same pull left 40.1 ps of skew
at SS and 75.9 ps of slew after 4,038 trim buffers (repair-4). The clamp on
that RTL routed with 0 violations (repair-5, d883199), so the congestion of
repair-2 came with one draw, and the clamp stays.

repair-5 passed the skew budget (37.4, 30.6 and 32.3 ps at SS, TT and FF) but
three tree buffers behind the stored requests' gates saw 62.4 to 64.7 ps of
slew, a BUFx24 feeding four buffers up to 50 um away. Commit c782adf makes the
repair stage count every tree buffer over 60 ps and move it halfway to its
driver, in up to six rounds. repair-7 is the layout of 64812dc, the RTL that
now stands, with that flow.

=========  ===========  ==========  =========  ======  =====  ==========  ==========  ===========
Run        Commit       Groute      Setup      Hold    Hold   Trim        clk skew    Clock slew
                        setup (ps)  (ps)       (ps)    cells  buffers     SS/TT/FF    (ps)
=========  ===========  ==========  =========  ======  =====  ==========  ==========  ===========
pool-9     7b0b7a4      +22.6       +12.7      +8.6    1,392  2,347       36.4/37.9/  54.1
                                                                          41.1
repair-1   before       -37.3       --         --      --     --          --          --
           9410055
repair-2   4c0b66e      +12.5       295 DRC    --      --     --          --          --
repair-3   fcdcfa7      -6.3        +6.9       +8.8    1,556  2,189       78.2/68.1/  84.2
                                                                          66.1
repair-4   4ff448f,     -14.4       +7.7       +7.9    1,877  4,038       40.1/38.2   75.9
           mirror                                                         /--
repair-5   d883199      +26.8       +13.9      +8.4    1,542  2,535       37.4/30.6/  64.7
                                                                          32.3
repair-7   64812dc      +25.4       +47.5      +8.1    1,492  3,280       29.7/24.4/  55.1
                                                                          26.7
=========  ===========  ==========  =========  ======  =====  ==========  ==========  ===========

Setup and hold are the flow's after its repair stage, at SS and FF. repair-7
has 48,628 synthesized cells, 66,309 standard cells and 55,173 logic cells in
the final layout (own check, 19.1% SLVT), the floorplan at 52.87% and 60%
routed. Its own checks: R stage 141.0 ps from the SRAMs (``bounds_ok_q`` of
way 3, reserve 60), clock skew and slew as above, port registers within 11.6
ps (SS) and 9.9 ps (FF) of their mean, spare check, scan shift
(chains of 1,976 flops) and four-state pass; the in-flight table's density is
18.6% against 49.3% (listed as before). The spare check first failed on
repair-7: repair had copied ``u_select.f_status_q[3]``, the eighth anchor
moved the select cluster's median 59 um east of where the flow had placed the
cluster, and commit af5986d leaves such copies out of the check's anchors.

Not run here: the mirror pull's clock tree was not traced further, and
repair-6 (c782adf on the RTL of 4ff448f) was stopped after its repair stage
when the RTL changed again. The interface's bound of 8 ``ring_clk`` cycles for a
counter read after a ring reset alone is derived from the crossing's latencies
(about 4 cycles) and no bench measures it.

Whole sign-off of the base revision
-----------------------------------

Run base13 (``signoff run signoff/odc.toml --record -j 8 --out
build/signoff/base13`` on repair-7, views of 41ffa50) ended in SIGNOFF PASS
with 29 checks passed in 51 minutes::

    PASS  rtl          6 of 6 items passed, 450 s
    PASS  equiv        6 of 6 items passed, 456 s
    PASS  slack        36 of 36 items passed, 462 s
    PASS  gatesim      22 of 22 items passed, 863 s
    PASS  mutants      2 of 2 items passed, 1123 s
    PASS  clocks       16 of 16 items passed, 2413 s
    SIGNOFF PASS odc: 29 passed; not applicable: frozen, antenna, levels, faults, record

=============================  ====================  ======================
Figure                         base11 (pool-7)       base13 (repair-7)
=============================  ====================  ======================
Setup at SS, func              +64.5 ps              +58.5 ps
Setup at FF, func              --                    +311.5 ps
Hold at FF, func               +4.2 ps               +5.9 ps
Setup at SS, shift             --                    +703.3 ps
Port register skew, SS and FF  --                    8.7 and 12.3 ps
Clock slew, sign-off           --                    33.2 ps at TT
IR drop, VDD and VSS           --                    1.12% and 1.15%
Power at TT                    --                    94.21 mW
Mutants, default draw          --                    27 of 30, 20 of 20
Cells, buffers and ties aside  --                    48,393
=============================  ====================  ======================

A dash marks a figure that the record of base11 does not give. The record check wrote the 15 figures to ``runs/signoff.csv``. The worst setup
path at SS runs from ``u_ift.match_q[11]`` to ``u_ift.stage_access[121]``,
the table's read port, and the worst hold path at FF into a stored request's
scan input.
