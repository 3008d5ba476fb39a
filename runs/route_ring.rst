Ring region and gate-ordered chains, routed
===========================================

The flow ran from synthesis to the ECO stage on the frozen RTL, at commit
d66631a with the changes below not yet committed, with ``make flow`` and then
``make eco clock-checks layout-image``. Timing is the flow's own report at SS
(setup) and FF (hold), with both corners loaded. No sign-off run has judged
this layout.

Changes
-------

* The scan chains follow clock gates within their bands (see `Scan chains in
  clock-gate order <scan_order.rst>`_).
* The floorplan marks a ring region of 9.0 x 89.6 um, from the core's west edge
  to the keep-out of the first macro. Placement fences into it every cell that
  the query ``u_ring.* u_reset_sync.* u_ring_reset_sync.*`` finds, 922 cells in
  all: the ring node with its crossing and counters, and both reset
  synchronizers. Before, the ring_clk registers lay between x = 40 and 76 um.
* In the ring region the registers of each of its 11 clock gates are kept
  together in placement. Without that, each counter's 32 registers spread over
  the whole height of the narrow region, and three counter gates drove 69 to
  74 ps of slew, over the 60 ps limit.
* The clock tree stage moves each clock gate to the middle of its registers
  before the gates are shared out to the taps, and beside the root buffer of its
  tree once that tree is built. Gates had been placed up to 55 um from their
  registers, and in the ring region the tree's root came 10 to 15 um from the
  gate, which an ICGx1 drives at 70 ps of slew.
* The clock slew repair no longer splits a net with a single load. Behind a
  gate, which cannot be sized, every round had added one buffer more: in one run
  a chain of 24 buffers behind ``u_intake.g_buffer[1].g_slot[2]`` took its
  registers to 881 ps and the skew to 418 ps.
* Each SRAM leaf takes delay buffers up to the taps' end, as the taps do. An
  SRAM whose tap has no register leaf hangs on the tap itself, and in one run
  such SRAMs were clocked 80 ps before the registers.

The floorplan check now also tests that every ring_clk register, ring node
cell and reset synchronizer cell lies in the ring region, and that chains 0 to
6 differ by at most one flop. The first check failed on the first routed run's
placement (914 of 918 cells outside), and the second on a copy with one flop
moved from chain 0 to chain 1 (1,964 to 1,966 flops).

Results
-------

=======================================  ===================  ===================
Figure                                   Before (route-71a)   After
=======================================  ===================  ===================
Hops between clock gates in the chains   10,480               1,144
Scan wire, flop to flop                  33 mm                81 mm
Setup WNS placed (ideal clock)           +61.1 ps             +4.6 ps
Setup WNS / TNS after the tree           +16.9 ps / 0         +2.1 ps / 0
Hold after the tree                      +7.5 ps              +5.4 ps
Setup WNS at global route                +3.1 ps              +0.9 ps
                                         (-55.5 unrepaired)   (-114.5 unrepaired)
Hold at global route                     +1.2 ps              +8.7 ps
Die share above routing capacity         15%                  14%
Setup WNS after detailed route           +25.2 ps             +32.5 ps
Hold after detailed route                -2.6 ps              +4.4 ps
Hold buffers inserted after the tree     11,860               1,513
Hold buffers inserted at global route    2,503                1,711
Hold buffers inserted at the ECO stage   2,036                none needed
Hold buffers in the final netlist        16,390               3,174
Setup WNS / TNS after the ECO stage      +24.9 ps / 0         +32.5 ps / 0
Hold after the ECO stage                 +7.1 ps              +4.4 ps
Area and utilization, final              19,878 um2, 61%      18,787 um2, 57%
clk insertion at SS, registers           509 to 606 ps,       491 to 588 ps,
                                         skew 96.7 ps         skew 96.8 ps
clk insertion at SS, SRAM clock pins     527 to 551 ps        509 to 524 ps
ring_clk insertion at SS                 167 to 193 ps,       181 to 193 ps,
                                         skew 25.8 ps         skew 12.4 ps
Port registers from their mean           10.8 ps SS,          15.9 ps SS,
                                         12.0 ps FF           12.6 ps FF
Clock slew, every tree pin at SS         53.3 ps              55.3 ps
Router violations, antenna violations    0, 0                 0, 0
=======================================  ===================  ===================

The worst hold path after the ECO stage is still a scan hop between two
in-flight entries (``u_ift.g_lsu_request[8]`` to ``[43]``, +4.4 ps at FF).
The worst placed setup path is the invalidation loop, from ``u_ift.match_q``
to ``u_ift.stage_access``, as in earlier runs. With the same flow on the RTL
before the freeze its slack ranged from +48 to +67 ps at placement, so the
+4.6 ps of the frozen RTL says little on its own. Every clock check passed, and so did the floorplan and
scan check and the equivalence of the placed netlist with the RTL. The routed
netlist was also proved equal to the RTL by hand (exit 0), which the flow does
not do.

What failed or went unchecked
-----------------------------

* Skew at SS did not come down. The latest registers are still those of the
  in-flight table's entries, whose gates serve registers across up to 116 x
  83 um. Over
  the runs of this change skew ranged from 56 to 122 ps, most of it decided by
  where the slew repair split the entries' trees.
* A copy of each clock gate for each further tap with 16 or more of its
  registers (202 copies) brought register skew to 78.9 ps, but equivalence of
  the routed netlist ended with no answer (exit 2) after 13 minutes, so the
  copies were dropped.
* A slew aim of 40 ps and a split threshold of 45 ps passed the slew check but
  raised skew to 118 and 122 ps, and a cap on the size of a gated tree's root
  left 70 ps at its load. The settings stay as they were.
* Sign-off was not run. The missing buffer tree on ``scan_en`` (shift-mode setup
  in the first whole sign-off) and the M6 width markers were not touched.
