Fills, merged lookups and change streams
========================================

Four defects were seen at the ports of both revisions of the RTL of 64812dc.
The repair of the merged lookups in 9410055 held every fill until each lookup
merged onto its fetch had taken a pass of its own, and in the ECO revision a
lookup taken after an EPOCH write followed a stub fetched before it. Two older
cases of one slot arbiter letting one kind of request shut out another were
also open: a stream of changes of held handles left a waiting fill no slot,
and a stream of changes of any handles restarted every lookup that had hopped
for as long as it lasted. The bench got a phase for each before the RTL
changed (commits 0b057ac, 0b2896e, 18cf308, 3864751), the RTL was changed
once for all four (4ea652d), and the base revision was laid out again.

Failing lines before the repair
-------------------------------

On the RTL of 64812dc (Verilator, the project's bench)::

    FIGURE fill_credit_wait_2 231                          (bound 4)
    FIGURE fill_answer_wait_beside_migrations 779          (bound 11)
    FIGURE restarted_lookup_wait_hops_7 1907               (bound 42)
    FIGURE restarted_lookup_wait_hops_1 1912               (bound 18)

and in the ECO revision's bench ``epoch_fetch_second_answer old_target``,
where the lookup taken after the EPOCH write must answer the new target. In
the two stream phases the lookup was answered only when the stream stopped.

Repairs
-------

=====================  ============================================================
Defect                 Repair (commit 4ea652d)
=====================  ============================================================
Fill held for merged   ``odc_chase`` frees the fill in its own slot again. The
lookups                merged entries wake in that slot and replay in the LSU's
                       turn with a response place: after a valid fill they read
                       only the way that the fill took, after a fill that was not
                       valid they answer NO_OBJECT without a read. Credit wait 4
                       cycles.
Stub fetched before    Each configuration word that reaches the ``clk`` domain
an EPOCH write         marks every access, which restarts it and makes every fetch
                       that is out stale. The merged read of the fill's way drives
                       the signal that masks the epoch compare on a fill pass, so
                       the ECO patch's logic is unchanged. The second lookup
                       answers the new target.
Fill shut out by       Channel 0 takes no INVALIDATE or MIGRATE while a fill waits
changes                in the stage register. The fill answers 11 cycles after it
                       arrives, while 330 MIGRATEs are acknowledged in 1,000
                       cycles.
Hopped lookups shut    Once a change has restarted accesses, channel 0 takes no
out by changes         further change while any of them is issued or waits to
                       replay with its response place free. An access that waits
                       on a fetch when only its hop count marks it keeps the fetch
                       and restarts when the fill is written. 27 and 16 cycles.
=====================  ============================================================

The merged lookups stay bounded: lookups of a freed object wait at most 63
cycles and, in the ECO revision, lookups of a stale forwarding entry 81
(bound 180), and channel 0 waits at most 16, 18 and 20 cycles in the three
streaming phases (bounds 40, 60 and 60). A first form of the hold also counted
accesses that wait for a response place. In random traffic with
``lsu_rsp_ready`` toggling, one INVALIDATE then waited 897 cycles for its ACK
against at most 43 before, so such accesses hold nothing in 4ea652d.

The repair changes the workload's port trace from trace cycle 2633, where a
fill with merged lookups now returns its receive buffers in its own slot. The
trace was recorded again from the RTL of 4ea652d (e496a45). Three phases that
encoded the old rules were restated for the new ones (afbe941, 0156286,
f14704c): a change of another handle leaves a fetch live, a hopped lookup
waiting on a fetch restarts at the fill, and a second fetch may follow a
configuration word.

Layout runs
-----------

lookups-1, the first layout of 4ea652d, met setup and hold but missed the 40
ps skew budget at every corner, 54.4 ps at SS. Behind the stored requests'
gates, the tree's slew repair had split a split's net, which put the 116
registers of entry 1 two levels behind the rest, 37 ps after the median::

    check: clk slow skew over registers and macros 54.4 ps, from
      u_ift.g_handle[2].entry_hops_q[0]$_DFF_P_/CLK to
      u_ift.g_lsu_request[1].entry_request_q[53]$_DFF_P_/CLK, budget 40 ps, FAIL

Commit 8213d09 changes the clock tree scripts in three ways. Such a second
split becomes a sibling on the split's own input, at the same level
(lookups-2, 45.7 ps). The routed trim sizes a leaf that no delay chain can
serve, since the shortest chain adds 19.1 ps and leaves between 5 and 14 ps
early had none. Its target also rises from the median to the latest pin less
the budget and twice the tolerance, because a gate's leaves behind a split
at its root ended 33 ps after the median and no chain can shorten them.
lookups-4 met the budget at 30.8, 30.7 and 34.2 ps. A sibling for the tree
builder's own nets as well (lookups-3) nearly doubled the spread before the
trim, and the repair stage failed at 62.0 ps after six rounds.

The metal-only stage on lookups-4 left way 3's ``forward_q`` 31.3 ps short.
Its epoch compare needed 8 ``XOR2x2`` in way 3's cluster, which held 2, and
took way 1's spares::

    spare_buffers_22_BUFx4_2/Y   1128.55
    spare_way1_XOR2x2_6/Y        1178.02
    ...
    g_way[3].u_way.forward_q$_SDFF_PP0_/D   1633.98   -28.35 slack (VIOLATED)

(the first such run, on lookups-1, at -28.3 ps). The stage now reports each
cluster's need by kind, and d59b345 sizes each count of the plan as the larger
of what the two mappings give under the specification's rules: 48 more gates,
1,190 spares. On that base (lookups-5) the repair stage failed, because two
leaves that the new sizing had enlarged raised the slew at two trim buffers
that fed from the same nets, which moving them did not cure. A leaf is now
sized only while the slew at its input stays within the aim. lookups-6 is
the layout of the RTL of 4ea652d with that flow.

=========  ===========  ==========  ======  =====  =====  ========  ===============  ======
Run        Flow         Groute      Setup   Hold   Hold   Trim      clk skew         Clock
           commit       setup (ps)  (ps)    (ps)   cells  buffers   SS/TT/FF (ps)    slew
=========  ===========  ==========  ======  =====  =====  ========  ===============  ======
lookups-1  db1a6ff      +30.9       +45.3   +8.2   1,364  1,899     54.4/51.9/50.5   58.2
lookups-2  (sibling     +30.9       +42.0   +9.1   1,349  1,873     45.7/45.1/44.7   57.7
           split)
lookups-3  (sibling     --          repair stage failed, spread 62.0 ps
           for all)
lookups-4  8213d09      +20.7       +33.0   +8.5   1,287  2,041     30.8/30.7/34.2   57.7
lookups-5  (pool)       --          repair stage failed, 2 trim buffers over 60 ps
lookups-6  d59b345      +29.2       +36.4   +7.3   1,415  3,349     31.7/27.6/27.5   50.7
=========  ===========  ==========  ======  =====  =====  ========  ===============  ======

Setup and hold are the flow's after its repair stage, at SS and FF; the clock
figures are the own clock checks. The metal-only stage on lookups-6 bound the
change to 376 spares and routed 713 nets again: setup +36.4 ps and hold +7.1
ps in the flow, way 3's flag +84.1 ps, the R stage 98.6 ps from the SRAMs,
and both equivalence steps passed.

The protocol model then found a handle filled into a second way by a merged
lookup whose read of the fill's way missed, and commit 9a90d59 sends such a
lookup back to read the whole set (bench phase "merged replay after its way was
replaced", 6008a6a, fails on the RTL before it). Its layouts:

* lookups-7 (flow d59b345): clk met the budget, but the ring clock's tree,
  which nothing trimmed, reached 42.4 ps at SS. Its builder ran four levels up
  and down the 89 um ring region, and two leaves of the configuration
  registers ended 30 ps after the median.
* lookups-8: the repair stage trims the ring clock too (still 42.9 ps, since
  no chain can shorten a late leaf).
* lookups-9 (af28617): branches whose whole subtree ends late are sized up.
  Clocks within budget, setup +9.5 ps. The metal-only stage failed 43 load
  limits: the spare buffer field had 38 points where earlier layouts had 48,
  and 17 long nets found no free buffer.
* lookups-10 (ea5693d, the field anchored on the handle bits at their new
  place in the access register, which did not change the field's size) and
  lookups-11 (sizing kept off the slew of every load of the feed): the repair
  stage failed both times with two leaves at 63.9 and 71.8 ps of input slew,
  whose wide feeds detoured round the congestion beside the stored requests'
  gates (166.8 um of wire to loads 25 and 35 um away).
* lookups-12 (d4b705a and 697834a): such a feed is routed again at the default
  width. Clocks within budget, setup +40.3 ps, hold +7.9 ps. The metal-only
  stage still failed 23 load limits, with 18 nets of 40 to 70 um unbuffered.
* lookups-13, with five buffers at each point of the field, and lookups-14,
  with the default-width route for trim buffers' feeds as well: the repair
  stage failed both times. Its trims left 10 to 15 trim buffers over the slew
  limit, each round moved others, and the spread grew from 32.1 to 47.0 ps
  over six rounds. Both changes were taken back.
* lookups-15 is lookups-12 built again from the same inputs. The metal-only
  stage now takes the nearest free buffer within 2.5 times the straight
  distance for a stage that finds none within 1.5 times, rather than leave the
  net unbuffered.

=========  ===========  ==========  ======  =====  =====  ========  ===============  ======
Run        Flow         Groute      Setup   Hold   Hold   Trim      clk / ring_clk   Clock
           commit       setup (ps)  (ps)    (ps)   cells  buffers   skew (ps)        slew
=========  ===========  ==========  ======  =====  =====  ========  ===============  ======
lookups-7  d59b345      +22.7       +23.7   +8.3   1,384  3,416     31.1/25.8/27.4,  59.8
                                                                    ring 42.4 at SS
lookups-9  af28617      --          +9.5    +8.7   --     --        31.4/26.5/26.9,  59.8
                                                                    ring 30.0/26.8/
                                                                    25.1
lookups-15 697834a      +41.1       +40.3   +7.9   1,440  --        26.6/23.4/24.0,  56.9
                                                                    ring 24.7/22.6/
                                                                    21.0
=========  ===========  ==========  ======  =====  =====  ========  ===============  ======

Whole sign-off of the base revision
-----------------------------------

Run base14 (views of 1fd972e) stopped after its crossings check failed on
``u_ring.word_valid_q`` to ``u_ring.config_change``, a new destination of the
configuration word's qualified crossing that the configuration did not list;
0c45715 lists it. Run base15 (``signoff run signoff/odc.toml --record -j 8
--out build/signoff/base15`` on lookups-15, views of 1fd972e, configuration of
0c45715) ended in SIGNOFF PASS with 29 checks passed in 63 minutes::

    PASS  crossings    10 of 10 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 380 s
    PASS  electrical   13 of 13 items passed, 570 s
    PASS  slack        36 of 36 items passed, 578 s
    PASS  gatesim      22 of 22 items passed, 1113 s
    PASS  mutants      2 of 2 items passed, 1399 s
    SIGNOFF PASS odc: 29 passed; not applicable: frozen, antenna, levels, faults, record

=============================  ======================  ======================
Figure                         base13 (repair-7)       base15 (lookups-15)
=============================  ======================  ======================
Setup at SS, func              +58.5 ps                +41.6 ps
Setup at FF, func              +311.5 ps               +285.0 ps
Hold at FF, func               +5.9 ps                 +6.8 ps
Setup at SS, shift             +703.3 ps               +675.4 ps
Port register skew, SS and FF  8.7 and 12.3 ps         9.5 and 9.7 ps
Clock slew, sign-off           33.2 ps at TT           43.0 ps at TT
IR drop, VDD and VSS           1.12% and 1.15%         1.08% and 1.18%
Power at TT                    94.21 mW                93.90 mW
Mutants, default draw          27 of 30, 20 of 20      26 of 30, 19 of 20
Cells, buffers and ties aside  48,393                  48,235
=============================  ======================  ======================

The worst setup path at SS runs from ``lsu_rsp_ready`` to the enable of a
response queue slot's clock gate, and the worst hold path at FF into the ring
node's read-back register. The record check wrote 20 figures to
``runs/signoff.csv``. Own checks on lookups-15: clock checks as above, R stage
135.6 ps from the SRAMs (``bounds_ok_q``), spare check (1,150 spares and 115
tie cells), scan shift (8 chains), four-state, netlist bench 22 of 22, power
62.70 mW with 1.08% and 1.18% of static drop, final cells 53,712 logic cells
at 9.4% SLVT, hand-off views; the in-flight table's density is 16.2% against
50.2% (listed as before).

The ECO revision
----------------

The metal-only stage on lookups-15, with the pool sized from both mappings,
the farther fallback for long nets, and a weak driver's taps counted from the
driver (eco-metal-16, 59ba7bb): 262 patch cells and registers on 553 spares,
291 spare buffers on long nets and 4 long nets without one, 919 nets routed
again, setup +40.5 ps and hold +2.8 ps in the flow, way 3's flag +121.5 ps,
the R stage 117.2 ps from the SRAMs, and both equivalence steps pass. 18 load
limits fail (flow, slow corner)::

    spare_status_OR2x2_6/A                320.00  346.32  -26.32 (VIOLATED)
    _073136_/A                            320.00  340.56  -20.56 (VIOLATED)
    spare_way1_AO22x1_25/A2               320.00  332.58  -12.58 (VIOLATED)
    g_way[1].u_way.epoch_q[10]$_DFF_P_/QN  320.00  327.91   -7.91 (VIOLATED)

The first two are loads of ring nets that cells of the weakest drive drive
from the ring region's south end over about 95 um, the others the loads of way
1's ``epoch_q[10]``, which drives 118 um of new wire. A partial sign-off,
run eco15p (``signoff run signoff/odc_eco.toml --only
lock,rebuilt,frozen,equiv,electrical,slack,corners,parasitics --out
build/signoff/eco15p``), ended in SIGNOFF FAIL on electrical alone::

    PASS  equiv        6 of 6 items passed, 132 s
    PASS  frozen       11 of 11 items passed, 200 s
    FAIL  electrical   11 of 13 items passed, 702 s
            fail slew/func/SS: 12 pins over; worst spare_status_OR2x2_6/A 0.3439 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 706 s

Setup is +38.8 ps at SS and hold +2.7 ps at FF there, and the frozen check
finds no change of the base layers, ports, pins, pin order, outline, clock
tree or M8, M9, V7, V8 and V9. Own checks
on eco-metal-16: spare check (553 used, 597 free), R stage, clock checks
(tree frozen), scan shift, four-state, netlist bench 24 of 24, power 62.84 mW
with 1.08% and 1.18% of static drop pass, and the table's density is 16.2%.

Not done here: a whole sign-off of the ECO revision on this layout, and the
release run of ``make signoff`` on a clean checkout.
