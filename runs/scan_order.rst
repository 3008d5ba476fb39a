Scan chains in clock-gate order
===============================

The first routed layout carried 16,390 hold buffers, and 14,305 of them sat on
scan hops from a register under one clock gate to a register under another.
The chains were stitched by location alone, so 10,480 of their 14,099 hops
crossed between gated branches. On such a hop the 5% derate falls on the whole
unshared part of the two branches, and the branches of gates whose registers
spread over the block differ by tens of picoseconds besides. The hold repair
after the clock tree then padded nearly every one.

Change
------

Each chain keeps its band of the height and its length, 1,965 or 1,966 flops.
Within the band the flops are sorted by clock gate, and each gate's flops run
along the band in order, so that consecutive flops share a gate. A gap wider
than ``scan_gate_gap`` (20 um) between two flops of one gate ends a piece of
the chain, since the registers of an in-flight entry spread over up to 214 x
89 um and a chain that visits all of them at once runs long wires. Pieces in
the upper half of the band run out and the others back, so that each chain
still starts and ends at the west edge. Ungated flops run out along the upper
half and back along the lower half, as before.

Runs
----

Each run but the last started from the same global placement of commit
71a1826's netlist, and each was judged after the clock tree and at global
route, with ``flow/cts.tcl`` and ``flow/global_route.tcl`` as committed. Hold
buffers are those inserted up to and including the repair on the global routes.

=============================  ==========  ==========  ==========  ==========  ==========
Figure                         By          Gate, no    Gate, gap   Gate, gap   Gate, kept
                               location    gap         10 um       20 um       together
=============================  ==========  ==========  ==========  ==========  ==========
Hops between gates             10,480      557         1,570       1,163       143
Scan wire, flop to flop        33 mm       167 mm      62 mm       74 mm       61 mm
Global placement wire (HPWL)   496 mm      496 mm      496 mm      496 mm      805 mm
Hold buffers after the tree    11,860      1,482       2,773       2,269       5,502
Hold buffers to global route   14,363      3,301       4,912       4,332       --
Routed wire at global route    856 mm      1,067 mm    867 mm      884 mm      overflow
Setup WNS at global route      +3.1 ps     -47.4 ps    +4.0 ps     +6.3 ps     --
Hold at global route           +1.2 ps     +6.3 ps     +7.4 ps     +7.6 ps     --
Area at global route           19,760 um2  18,994 um2  18,963 um2  18,903 um2  --
=============================  ==========  ==========  ==========  ==========  ==========

Without a gap the chains ran 167 mm of scan wire, and the global router
reported 30% of the die above what detailed routing can fill, against 15%
before. Setup then missed by 47 ps after repair. With a gap of 20 um the scan
wire is 74 mm, the router reported no crowded area, and 70% fewer hold buffers
were needed by global route than before. Of the 2,269 inserted after the tree,
923 are still on hops between gates and 1,115 on functional paths, about as
many as before.

Keeping each gate's registers together in global placement (one placement
cluster for each gate, last column) brought the hops down to 143, but the
placement's wire rose from 496 to 805 mm, since the in-flight table's entries
share their data bit by bit. Global routing then stopped on congestion
(GRT-0116), so placement clusters are used only in the ring region.

Not checked
-----------

These runs stopped at global route, and none was judged by sign-off. The
setting of 20 um was chosen between the runs above, not by a sweep.
