First placement at full size
============================

The flow ran from synthesis to detailed placement at commit c75375b (48
in-flight entries), with ``make flow``.

Floorplan
---------

Synthesis gave 8,469 um2 of cells after the scan swap and 8,427 um2 of
macros, so the core at 52% is 363.96 x 89.37 um, on a die of 366.12 x 91.53
um. Along the length this leaves a ring region of 10.0 um, six pin channels
of 10.0 um and a central region of 93.3 um. The floorplan check passed every
item, including macro orientations (MY and R0 alternating, so each pair's pins
face one channel), no cell in the 1 um keep-outs, and all pins on their
edges.

Placement
---------

=============================  ================
Figure                         Value
=============================  ================
Setup WNS at SS (ideal clock)  +68.0 ps
Setup TNS                      0
Utilization                    53.5%
Standard cells                 50,508
Logic cells                    47,681
SLVT share                     7.2%
Scan chains                    7 of 1,944 or 1,945 flops on clk, 1 of 351 on ring_clk
=============================  ================

The worst path runs from the registered invalidation match ``u_ift.match_q``
through the replay selection into the table's state registers, which is the
invalidation loop that the plan closes in one cycle. The next paths end at
``u_intake.ready_q``, the registered ``lsu_req_ready``.

The placed and stitched netlist was proved equal to the RTL, with scan_en
held at 0 (exit 0). Hold, the clock tree and routing were not run.

Weak points
-----------

The equivalence proof still lets an unknown of the RTL take any value,
because the in-flight table reads some arrays with an index that can pass
their 48 entries. Those reads are masked by a range test, but the RTL should
not leave them open.
