First routed layout
===================

The flow ran from synthesis to the ECO stage at commit 71a1826, with
``make flow`` and then ``make eco handoff clock-checks layout-image``. Timing
below is the flow's own report at SS (setup) and FF (hold), with both corners
loaded. No sign-off run has judged this layout yet.

Reset inputs after the tree
---------------------------

With the constraints before commit 8a5bdca, the reset ports took their
input delay from the mean clock arrival, so the tree's 540 ps of latency came
into their 1,000 ps bound. Synthesis had merged the test bypass of the reset
synchronizers into other gates, so in functional mode the timer still saw
``rst_n`` reach about 385 registers.

==============================  =====================  =====================
Stage                           Reset at mean arrival  Reset at ideal edge
==============================  =====================  =====================
After the tree, setup WNS       -58.2 ps               +16.9 ps
After the tree, setup TNS       -4.9 ns                0
Global route, setup WNS         -114.4 ps              +3.1 ps (after repair)
==============================  =====================  =====================

Commit 8a5bdca counts the reset inputs from the ideal edge, since they are
asynchronous. The paths through the merged bypass stay timed by the 1,000 ps
bound. Keeping the bypass multiplexer as one cell, so that case analysis cuts
them, is still open.

Results
-------

==========================================  ==========================
Figure                                      Value
==========================================  ==========================
Setup WNS / TNS after the tree              +16.9 ps / 0
Hold after the tree                         +7.5 ps
Setup WNS / TNS at global route             +3.1 ps / 0 (-55.5 ps before repair)
Hold at global route                        +1.2 ps (-27.7 ps before repair)
Global route overflow                       0
Setup WNS after detailed route, extracted   +25.2 ps
Hold after detailed route                   -2.6 ps
Router violations                           0
Setup WNS / TNS after the ECO stage         +24.9 ps / 0
Hold after the ECO stage                    +7.1 ps
Area and utilization after the ECO stage    19,878 um2, 61%
clk insertion at SS, registers              509 to 606 ps, skew 96.7 ps
clk insertion at SS, SRAM clock pins        527 to 551 ps
ring_clk insertion at SS                    167 to 193 ps, skew 25.8 ps
Port registers from their mean (R10)        10.8 ps at SS, 12.0 ps at FF (limit 55.6 ps)
SRAM clock-pin slew (R11)                   at most 26.2 ps at SS, each on its own BUFx12f
Clock slew, every tree pin                  at most 53.3 ps at SS, 49.5 ps at TT (limit 60 ps)
==========================================  ==========================

Weak points
-----------

* The layout carries about 16,000 hold buffers. Most sit on scan paths between
  registers under different clock gates, because the chains are stitched by
  location and the 5% derate on the unshared part of two gated branches makes
  almost every such pair fail hold. Ordering each chain by clock gate would
  remove most of them.
* Skew at SS is 96.7 ps. The registers of one in-flight entry spread over up to
  150 x 80 um, so the tree under its clock gate is deep.
* The ring_clk registers were placed near x = 90 um, over way 1, not in the
  west ring region, and the ring tree follows them.
* The picture (``odc_routed.png``) shows the logic gathered in the middle of the
  block, over the inner ways, with the outer ends of the bands nearly empty.
