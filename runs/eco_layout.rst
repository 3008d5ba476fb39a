Stale-forward ECO on the routed base layout
===========================================

The ECO revision's layout is made from the base revision's final database
(``build/route/10_eco.odb``, main d741b1c) by ``make eco-layout``, which runs
``flow/eco_revision.tcl`` on a copy of it. The RTL change is the stale-forward
patch of the ECO sources (``make eco-synth``). No tool computes the patch: the
changed registers are found on the RTL, and their fan-in cones are copied from
the synthesized netlist of the patched RTL.

How the patch is made
---------------------

``scripts/eco_changed_registers.py`` elaborates both RTL copies flat in Yosys,
cuts every register and instantiated cell into an input and an output, and
compares each output's cone. Cones with equal structural hashes are equal; the
rest go to ``equiv_simple`` and ``equiv_induct``. A SAT proof of all 15,416
outputs took over 30 minutes before it was stopped, and the hashes leave about
50 of them. It printed:

.. code-block:: text

   changed_registers: 15364 of 15416 outputs have equal cones, 52 go to the proof
   changed_registers: 52 outputs proved, 47 equal, 5 not
   changed_registers: 5 changed, 9 new, 0 removed registers, 0 other changed outputs

.. list-table:: Registers that the patch changes or adds
   :header-rows: 1

   * - Register
     - Kind
     - Clock, and the register it sits beside
   * - ``g_way[0..3].u_way.forward_q``
     - changed
     - unchanged
   * - ``u_ring.ring_out_data[1]``
     - changed
     - unchanged
   * - ``u_select.stale_forward``
     - new
     - clk, beside ``u_select.f_node_q[0]`` (chain 0)
   * - ``u_ring.stale_pending_q``, ``stale_toggle_q``
     - new
     - clk, beside ``u_ring.config_valid`` (chain 0)
   * - ``u_ring.u_stale_ack_sync.first_q``, ``second_q``
     - new
     - clk, beside ``u_ring.config_valid`` (chain 0)
   * - ``u_ring.stale_ack_q``, ``stale_seen_q``
     - new
     - ring_clk, beside ``u_ring.hop_limit_q[0]`` (chain 7)
   * - ``u_ring.u_stale_sync.first_q``, ``second_q``
     - new
     - ring_clk, beside ``u_ring.hop_limit_q[0]`` (chain 7)

``scripts/eco_cones.py`` then walks each changed register's D input back
through the new netlist. A net stops the walk where a register, a port or a
macro pin of the same name drives it, or where a net of the base layout carries
the same value on 2,560 random patterns shared by both netlists (five biases,
nearly constant values excluded). Everything else is copied as new cells. The
simulation only proposes these matches; the equivalence check below proves the
result. A net that a new register reaches through logic is never matched,
however rarely it differs from an old one: the first patch wired
``u_ring.ring_out_data[1]`` to an old read-back net that differs only at the
STATUS address, which the equivalence checker left undecided (exit 2) and a second simulation
with another seed showed. Of the cones, 344 nets were found in the layout and
274 cells copied.

Every new register is a scan flop of the kind that the swap gives
(``SDFHx1``). It joins the clock leaf net and scan enable net of a register of
its unit on the same clock gate or free clock, the nearest one to the cells it
connects to, and is stitched into that register's chain just ahead of it, so
that no chain changes its last flop. The chain lengths then go into
``build/eco_route/scan.rpt``, which ``make eco-scan-shift`` hands to the scan
shift test.

Repairs and routing
-------------------

The new cells are placed at the middle of the cells they connect to, leaving
out nets of more than 12 pins, whose middle lies far from any of their loads
(the ring's epoch reaches all four ways). Copied gates that drive a net longer
than 30 um get a drive of 2, and longer than 60 um a drive of 4, from the sizes
the layout already uses. The ring node's new registers, and copied gates that
connect mostly to the ring region, join the ring region, as every ring cell
did at placement (13 cells).

Repairs run in rounds on extracted wires, as the base ECO stage does. The first
round routes the patch as placed: in an earlier run, repairs on the estimates
of the new nets inserted 28 buffers, where the extracted wires then needed 2.
Hold repair runs just under zero margin. At any margin it padded 481 endpoints
across the block that meet hold narrowly: on a trial patch of three registers
that took 487 hold buffers and 23 ps of setup slack. The new cones' own
endpoints are then held to the 4 ps margin by delay cells, one load pin at a
time. Every cell of the base layout is locked
around detailed placement unless a repair made it wider.

Results
-------

The figures below are from ``make eco-layout`` at commit 88b49cb and the
sign-off run ``signoff run signoff/odc_eco.toml --only frozen,equiv,rtl,goals
--out build/so-ecolayout -j 4`` on it. Timing is the ECO stage's own report on
extracted wires, setup at SS and hold at FF with both corners loaded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``build/route/10_eco.odb``)
     - ECO revision
   * - Setup WNS / TNS
     - +32.5 ps / 0
     - +10.1 ps / 0
   * - Hold WNS
     - +4.4 ps
     - +4.6 ps
   * - Load limit, router and antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - Area and utilization
     - 18,787 um2, 57%
     - 18,824 um2, 58%
   * - Cells added (copied, new registers, buffers, delay cells)
     - --
     - 291 (274, 9, 7, 1)
   * - Cells moved, resized, removed
     - --
     - 6, 20, 13
   * - Nets routed again (ECO stage, sign-off's count)
     - --
     - 691, 2,638
   * - ``eco_cells`` (added and moved, at most 300)
     - --
     - 297

The first routing round left setup at -725.6 ps and 100 load limit misses on
the new nets. The second round inserted 7 buffers and resized 36 cells, and
met every check. Of the buffers, 2 sit behind copied full adders, 1 on the QN
net of ``g_way[3].u_way.epoch_q[9]``, which now also feeds the epoch compare,
and 4 on other old nets that gained new loads. The worst setup path after
it, ``u_intake.r_access[2]`` to ``g_way[3].u_way.bounds_ok_q`` (+10.1 ps),
holds no new cell: setup repair stops at its 10 ps margin, and the base
layout's worst path had +32.5 ps. The worst hold path is the base layout's scan
hop from ``u_ift.g_lsu_request[8]`` to ``[43]`` (+4.6 ps). Of the new cones'
own endpoints, the worst setup is ``g_way[3].u_way.forward_q`` (+13.6 ps), and
the worst hold is ``u_ring.ring_out_data[1]`` (+14.5 ps).

The six moved cells are old cells that repairs made wider, which the legalizer
then shifted. The sign-off run counts them as moved, and the stage's own count
does too.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 225 s
   PASS  rtl          6 of 6 items passed, 452 s
   PASS  frozen       6 of 6 items passed, 470 s
           note: clock_tree: frozen.except allows 9 changes
   ERROR goals        1 of 4 items passed, 0 s
   figures: eco_cells=297

``eco_cells`` passes. The other three goals need figures from the bench and
size checks, which that ``--only`` list leaves out. ``make eco-equiv`` proves
the stage's netlist equal to the patched RTL (equivalence checker, exit 0), and
``make eco-scan-shift`` shifts all eight chains with the lengths of
``build/eco_route/scan.rpt`` (chain 0 at 1,970 flops and chain 7 at 355, five
and four more than before). With the base report the trace fails on exactly
those two chains.

The floorplan check (``scripts/check_floorplan.tcl`` on
``build/eco_route/10_eco.odb``) finds all 930 ring cells in the ring region.
It fails two items: the clk chains now hold 1,965 to 1,970 flops, where it
allows a spread of one, since all five new clk registers joined chain 0; and
utilization, which counts the fill and fails on the base revision's final
database too.

The clock checks of ``make clock-checks`` (the same scripts and corners, run
by hand on ``build/eco_route/10_eco.odb``) all passed. The base figures are
from ``make clock-checks`` on the base layout.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Base
     - ECO revision
   * - clk insertion at the registers, skew
     - 491 to 588 ps, 96.8 ps
     - 493 to 590 ps, 96.5 ps
   * - ring_clk skew
     - 12.4 ps
     - 13.7 ps
   * - Worst clock tree slew (limit 60 ps)
     - 55.3 ps
     - 55.3 ps
   * - Port registers from their mean (limit 55.6 ps)
     - 15.9 ps
     - 15.3 ps

What was not checked
--------------------

* Only frozen, equiv, rtl and goals of the revision's sign-off ran. Its
  timing, clocks, crossings, DRC, LVS, antenna, power and bench checks were not
  run on the ECO layout, nor were the netlist bench and the power check. The new
  synchronizers ``u_ring.u_stale_sync`` and ``u_ring.u_stale_ack_sync`` are
  therefore unchecked by the crossings check.
* The reuse of layout nets rests on random simulation, and only the equivalence checker and
  sign-off's equiv prove the result. Each new patch needs both.
* ``eco_cells`` leaves three cells of the 300. A larger RTL change will not fit
  without sharing more logic with the base layout.
* The new registers join the chain of the register they sit beside, with no
  regard to chain length.

On the layout of the second clock tree
--------------------------------------

``make THREADS=4 eco-layout`` ran the same stage on the base layout of the
second clock tree (commit 965f26f, run clock-tree-2). Its log gives::

    Eco: eco_revision_before, setup 16.8 ps, hold 4.1 ps, 0 load limit violations
    Eco: eco_revision_round_1, setup -485.8 ps, hold 4.2 ps, 31 load limit violations
    Eco: eco_revision_round_2, setup 5.7 ps, hold 4.2 ps, 0 load limit violations
    Eco: cells 293 added, 3 moved, 16 resized, 13 removed, 703 nets routed again

The equivalence checker proved the patched netlist equal to the changed RTL
(scan_en held at 0), and 296 of the 300 cells allowed were added or moved.
Chain 0 grows to 1,969 flops. The new layout's whole sign-off, own checks and
hold at FF in sign-off have not been run; the flow's hold of +4.2 ps at FF is
below the 6 ps that the base revision's last repair now leaves, since the
ECO stage keeps its own margin of 4 ps.

R stage slack
-------------

The specification reserves 60 ps of setup slack in R, from the macro clock to
the ways' flag registers, for the stale-forward compare, and the ECO revision
must keep it. ``scripts/r_stage_report.tcl`` reports the worst path from the
SRAM outputs into each group of the ways' flag registers, and the worst path
from any start beside it, in a timing session of ``scripts/check_load.tcl`` at
SS with ``constraints/func.sdc`` and extracted wires. Since commit 3507092 it
fails where a path from the SRAM outputs keeps less than the reserve, and
``make r-stage`` and ``make eco-r-stage`` run it in ``make signoff``. It was
seen to fail on the ECO database of run eco-layout3 (exit 1, "1 groups keep
less than the reserve of 60 ps").

The failing path of eco-layout3 ran from ``u_dir.g_way[3].u_tag.u_macro``
(macro at x = 305 um) through eleven copied gates into
``g_way[3].u_way.forward_q`` (x = 122 um). The gates had been placed at the
mean of the pins of their nets, and since the way's epoch registers
(``g_way[3].u_way.epoch_q``) sit at both x = 117 and x = 214 um, the chain
zigzagged: from the macro pin to x = 175, back to 123, out to 201, back to 122
and out to 190 um, with 150 ps of wire delay and slews up to 131 ps.

Two changes went into commit 1574d8f:

* Each copied gate moves, in twelve passes, to the median of the edges of the
  boxes of its nets (leaving the gate out), with the nets of its output and of
  its input of worst slack counted twice. This is the middle of the region where
  the gate adds least wire, and the chains line up along the nets they share
  with the layout. A first trial that put each gate midway between the driver
  of its worst input and its loads met the reserve too, but stretched the
  copied gates away from the way's epoch registers (x = 117 um), whose flops
  then needed 8 slew buffers, and added 299 cells and moved 2, one over the
  ECO's limit.
* The ECO stage times the paths from the SRAM outputs into the ways' flag
  registers 60 ps tighter than the clock (``set_max_delay`` of the period less
  ``eco_r_reserve``, in its own session only, not in any written constraint),
  so that its setup repair knows of the reserve, and it prints the R stage's
  slack after each round.

.. list-table::
   :header-rows: 1

   * - Worst setup slack at SS (ps)
     - Base, 8ddc2ea
     - ECO, 8ddc2ea
     - Base, main (965f26f)
     - ECO, main (1574d8f)
   * - from the SRAMs into ``forward_q``
     - +228.2
     - **+9.7**
     - +233.3
     - +123.6
   * - from the SRAMs into ``holds_q``
     - +202.6
     - +198.2
     - +210.2
     - +209.0
   * - from the SRAMs into ``bounds_ok_q``
     - **+23.8**
     - +25.2
     - +63.4
     - +70.1
   * - from any start into ``forward_q``
     - --
     - --
     - +184.2
     - +74.1
   * - from any start into ``holds_q``
     - --
     - --
     - +187.7
     - +50.2
   * - from any start into ``bounds_ok_q``
     - --
     - --
     - +57.2
     - +9.9

The two left columns are the report before commit 3507092, on the release
layout. An earlier version of this table gave the main line's bounds figures
of the base and of eco-layout3 the other way round: measured again, the base
keeps 63.4 ps and eco-layout3 kept 61.7 ps. The right columns are ``make r-stage`` and ``make eco-r-stage`` on
the main line's layout, both passing. The ECO stage's own log on 1574d8f::

    Eco: eco_revision_round_1, setup -203.8 ps, hold 4.6 ps, 23 load limit violations
    Eco: eco_revision_round_1, R stage setup slack 64.7 ps against the clock, into g_way[0].u_way.bounds_ok_q$_DFF_P_/D
    Eco: eco_revision_round_2, setup 9.9 ps, hold 4.6 ps, 0 load limit violations
    Eco: eco_revision_round_2, R stage setup slack 70.1 ps against the clock, into g_way[1].u_way.bounds_ok_q$_DFF_P_/D
    Eco: cells 291 added, 4 moved, 25 resized, 13 removed, 728 nets routed again

The first round had 23 load limit violations where eco-layout3 had 31, and
the second round added 4 buffers where eco-layout3 added 6. The equivalence
checker proved the patched netlist equal to the changed RTL (``make
eco-layout``, exit 0). 295 of the 300 cells allowed were added or moved.

The paths from any start are not the R stage of the specification, and the
reserve does not hold them. The worst of them, from ``u_intake.r_access[2]``
through the fill-data select's fan-out tree into
``g_way[2].u_way.bounds_ok_q``, keeps 9.9 ps in the ECO revision against 57.2
ps in the base: the copied compares load that tree, and the ECO stage's setup
repair stops at its 10 ps margin. It is the ECO revision's worst setup path in
the flow.
