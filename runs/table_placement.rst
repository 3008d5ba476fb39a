In-flight table and outer ways in placement regions
====================================================

The table placement check failed on the layout of commit d741b1c, as on the
first routed one. The handles, state and compare spread over a box of 23,215
um2 (17.0% dense), of which 54% lay in the central region, 34% over the inner
ways and 12% further out. The plan in the specification is to fence them into
the central region (*Floorplan*, section Bands and central region). These runs
tried that, and held the outer ways' compare and bounds logic beside their
macros. Every run started from the scan netlist of d741b1c.

Fencing the table
-----------------

Each fence was an exclusive region in the central region (94.4 x 89.6 um),
holding the table's registers and clock gates by name and the logic whose
loads are only those registers, as the check counts them. The placement
columns come from a copy of ``flow/place.tcl`` that stopped after global
placement and routed globally at once, and the last column from the clock tree
stage's global routing of the whole flow. "Over" is the share of the die that
asks for more than detailed routing can fill (GRT-9012), with the gcell edges
short of tracks in brackets.

====================================  ==========  ==========  ==============  ==============
Table region                          Cells over  HPWL after  Over after      Over at the
                                      region      placement   placement       clock tree
====================================  ==========  ==========  ==============  ==============
none (ways guided)                    --          600 mm      10% (176)       none reported
whole central region                  43%         1,009 mm    37% (51,487)    --
3 um margins, 8 um strips             56%         820 mm      27% (21,656)    37% (26,817)
3 um margins, 15 um strips            69%         749 mm      21% (2,099)     --
3 um margins, 20 um strips            83%         704 mm      20% (441)       35% (4,178)
3 um margins, 22 um strips            90%         671 mm      16% (289)       --
10 um margins, 8 um strips            63%         751 mm      --              35% (22,241)
20 um strips, requests fenced above   83%         728 mm      --              36% (9,327)
and below
====================================  ==========  ==========  ==============  ==============

Without a table region the clock tree stage's global routing reported no
crowded area. With any of these regions a third of the die was over capacity
once the chains, the scan enable tree and the repairs were in, and with 20 um
strips global routing stopped on overflow (GRT-0116). The hot spots lay at the
region's east and west sides where the macro row starts (236.0, 33.1 um and
137.9, 27.4 um), where only M6 runs east to west over the macros.

The table is made of broadcast buses and wide multiplexers: the write data go
to all 48 entries, two handles are compared with every entry, and the replay
and stage read-outs pick one of 48. Their wire grows with the side of the box
the table sits in, so squeezing the same cells into a smaller box raises the
wire over each um2. Fencing the stored requests into the strips above and
below, so that their 5,568 outputs reach the replay read-out from above and
below, did not help either. The check's bar of 46% cannot be met this way in
this floorplan with signals on M2 to M7, so the flow keeps no table region.
The table placement item stays open.

Outer ways
----------

The first routed layout had the logic of all four ways in the central region:
the registers of way 0 lay between x = 56 and 194 um with their logic around
x = 186 um, and those of way 3 between 117 and 265 um, while way 0's macros
end at 71 um and way 3's begin at 306 um. Each way's read data crossed the
block to its compare and came back to the macros' addresses.

Placement now fences the registers of ways 0 and 3 (``g_way[0].u_way.*`` and
``g_way[3].u_way.*``), and the logic whose loads are only that way's
registers, into a 5 um strip on each side of the way's macros and into the pin
channel between its own macros (381 and 390 cells). Buffers that placement and
repair add join the way when they feed it alone. Ways 1 and 2 lie beside the
central region and stay free.

Worst setup slack of each path group at SS in functional mode. Placed figures
come from the placement stage's own report (``reports/groups.rpt``, ideal
clocks, estimated wires), for d741b1c from the same report run on its placed
database. Routed figures come from a timing session on each final layout
(``scripts/check_load.tcl``, extracted wires), but the worst of the design,
which is the ECO stage's own report.

The way paths gained 44 to 149 ps routed, and the compare and hop paths 39 and
15 ps. At placement the paths from the ways' registers lost up to 19 ps, since
the successor index and flags now travel from the ways to the central region.

=====================================  ==========  ==========  ==========  ==========
Path group (ps)                        Placed,     Placed,     Routed,     Routed,
                                       before      after       before      after
=====================================  ==========  ==========  ==========  ==========
invalidation compare (match_q)         +153.0      +177.5      +117.8      +157.1
hop, into the macro addresses          +151.6      +128.3      +72.1       +86.6
way 0, macros to its registers         +106.4      +122.0      +65.3       +109.3
way 0, from its registers              +141.1      +132.1      +103.7      +154.3
way 3, macros to its registers         +155.0      +219.5      +89.6       +238.1
way 3, from its registers              +119.7      +101.1      +89.1       +134.5
worst of the design                    +4.6        +48.4       +32.5       +46.1
=====================================  ==========  ==========  ==========  ==========

Stored requests
---------------

With the outer ways fenced, the stored requests spread further: on one routed
layout their box ran from x = 71.2 to 310.6 um, 9.5% dense against the bar of
10.6%, where d741b1c had just passed at 10.7%. A fence over the inner ways
would shut the way logic and the port logic out of those bands, so after global
placement the flow moves each request cell that lies beyond the inner ways to
10 um inside their outer edge, and out of the macro row (948 of 5,598 cells).
On the final layout the box runs from 90.4 to 299.9 um, 10.9% dense, and the
item passes.

Results
-------

Final layout, ``make table-placement``:

.. code-block:: text

   check: FAIL  handles, state and compare density 18.2%, at least 45.8%, which is the group's area over the central region (8462 um2)
   check: pass  stored original requests density 10.9%, at least 10.6%, which is the group's area over the inner ways and the centre between them (19248 um2)
   check: pass  slack into u_ift.match_q 157.1 ps (at least 0)
   check: pass  slack out of u_ift.match_q 46.1 ps (at least 0)
   check: pass  longest net of the compare paths into 48 match registers, net1755, spans 105.5 um (at most 184.0 um, the central region's width and height)

Of the handles, state and compare, 64% of the area now lies in the central
region, against 54% on d741b1c, since the ways' logic has left it. The flow
reports setup +46.1 ps and hold +8.2 ps after the ECO stage, 0 router
violations and 18,853 um2 (58%), against +32.5 ps, +4.4 ps and 18,787 um2 on
d741b1c.

Not checked
-----------

The table regions were judged at global routing only, each shape from one
placement seed. No region was tried that spreads the table over the inner ways,
since the check's bar needs the box of the central region. No sign-off run has
judged the placement of the ways or the pulled requests beyond the slack and
electrical groups.

Attempt 2: an inclusive region
------------------------------

The check still failed on the layout of commit 5268bbc. The handles, state
and compare fill 14.7% of a box from x = 9.9 to 305.1 um, against 46.5%
(``make table-placement``):

.. code-block:: text

   check: handles, state and compare: 25799 cells, 3881 um2, bounding box x 9.9 to 305.1 um, y 1.1 to 90.5 um (26384 um2)
   check: FAIL  handles, state and compare density 14.7%, at least 46.5%, which is the group's area over the central region (8340 um2)

This attempt held the group in an inclusive region, which other logic may
share, in place of an exclusive fence. The group was formed as the check forms
it: every ``u_ift`` register and clock gate but the stored requests, and the
logic whose loads are only those registers, including the write logic that they
share with the stored requests. Cells that placement and repair add joined the
group before legalization where they fed it alone.

The region was the central region less 1 um on its east and west sides (x =
142.4 to 233.7 um, the core's full height). The group's centroid on the layout
of 5268bbc, at (163.1, 56.8) um, lies inside it. Any other box of 8,340 um2
either takes in part of the macro row or is a strip along a band, about 350 um
long and 24 um high. A box of that size centred on the centroid and a strip
along the north band were tried as well.

The full placement stage ran with the region from the scan netlist of 8ddc2ea,
and the clock tree stage after it. Against the layout of 5268bbc:

=======================================  ===============  ===============
Figure                                   No region        Inclusive region
=======================================  ===============  ===============
handles, state and compare density,      15.8%            46.9%
at least 45.6 and 45.9% (placed)
same on the final layout                 14.7% (FAIL)     not reached
stored requests density, at least        11.2%            11.1%
10.6 and 10.7% (placed)
HPWL after global placement              547 mm           983 mm
HPWL after legalization                  654 mm           1,058 mm
setup WNS and TNS after placement        +42.7, 0 ps      -52.1, -962.7 ps
design area after placement              17,695 um2       17,797 um2
die over capacity at the clock tree      none reported    39 to 41%
stage's global routes                                     (60,000 edges)
setup and hold after the clock tree      +15.6, +5.8 ps   not reached
=======================================  ===============  ===============

The placed densities come from the check's own grouping and bars, run on the
placed databases, since the check times only a routed layout. With the region,
1,385 cells from placement and repair joined the group, and none of the group
lay outside the region. The clock tree stage was stopped during its clock slew
repair, after six global routes, each with 39 to 41% of the die over capacity
and the worst spot at the region's east side (234.8, 61.6 um).

Variants of the region were judged as in attempt 1, on a copy of the placement
script that stops after global placement, the pull of the stored requests and
legalization, and then routes globally. "Over" is the share of the die above
what detailed routing can fill, with the gcell edges still short of tracks
after the last pass in brackets.

============================================  ==========  ==========  ==============  ================
Table region                                  HPWL,       HPWL,       Over            Worst spot (um)
                                              placed      legalized
============================================  ==========  ==========  ==============  ================
none                                          547 mm      561 mm      5.4% (0)        137.9, 54.7
inclusive, central region                     983 mm      1,032 mm    36.1% (53,617)  234.8, 63.8
same, routability-driven placement            951 mm      1,007 mm    36.0% (51,653)  234.8, 62.7
inclusive, centred on the group               877 mm      914 mm      35.9% (36,716)  207.5, 11.4
(x = 116.4 to 209.8 um)
made after global placement, with the         547 mm      1,448 mm    47.2% (88,931)  125.4, 39.9
group's outlying cells moved in
inclusive, stored requests in it too          757 mm      800 mm      32.4% (20,447)  137.9, 23.9
============================================  ==========  ==========  ==============  ================

Cause
~~~~~

The placer keeps every other cell out of a region, whatever its type. With the
inclusive region the free area for the rest of the design fell from 22,041 to
13,909 um2, and the stored requests left the central region (40% of their
area there before, none after). In global placement an inclusive region is
therefore a fence as in attempt 1, and only legalization lets other cells in.

The larger cause lies in what the check counts. The logic that reads a stored
request into the stage registers (``u_ift.stage_*``) feeds only table registers
(4,482 cells, 567 um2), so it belongs to the group, and 5,488 of the 5,536
stored request outputs drive logic of the group. With the group in the central
region and the stored requests beside it, each of these wires crosses the
region's east or west side. There the macro row blocks M1 to M4 over 42 of the
89.4 um, so only about 3,350 horizontal tracks cross each side: M2 and M4 in
the bands, M6 over the full height, less rails and straps. The nets that cross
each side at placement, with pins more than 2 um on both sides of x = 141.4 and
234.7 um:

=======================================  ==========  ==========
Placement                                West side   East side
=======================================  ==========  ==========
no region (placement stage, 5268bbc)     1,263       1,221
inclusive region (placement stage)       3,524       7,070
of these, from stored requests           1,388       3,432
inclusive region with the stored         3,991       2,938
requests in it (copy)
=======================================  ==========  ==========

Holding the stored requests with the group removes most of their crossings, but
it puts 5,640 um2 of cells into 8,130 um2 (69%, against the placement density
of 62%). The other logic that lay there, 1,570 um2 on the placed layout of
5268bbc with the intake, select and network interface logic among it, is then
pushed out, and its wires to the table cross instead. The overflow was
horizontal, in the south half of the region and at its west side.

Placing freely and then moving the group's outlying cells in fails for a
plainer reason. The central region already held 4,886 um2 of cells (58%) on the
placed layout of 5268bbc, so legalization moved cells by 22.3 um on average.

Strip along the north band
~~~~~~~~~~~~~~~~~~~~~~~~~~

A strip along the north band (x = 12.1 to 363.1 um, y = 66.8 to 90.5 um, 8,333
um2) turns the crossings from the short sides of the central region to its long
lower edge, where M3, M5 and M7 run north to south. Two full placement stages
ran with it, the second with the stored requests held in the south band (x =
12.1 to 363.1 um, below the macro row), and each went on through the clock tree
stage to global routing. Copies of the placement script judged the same shapes
first, with the stored requests also held over the inner ways alone (x = 81.2 to
294.9 um).

=======================================  ===============  ===============
Figure                                   Strip            Strip, stored
                                                          requests south
=======================================  ===============  ===============
handles, state and compare density,      51.9%            15.5%
at least 46.4 and 46.1% (placed)
HPWL after legalization                  936 mm           1,039 mm
setup WNS and TNS after placement        -55.6,           +27.4, 0 ps
                                         -1,451.8 ps
setup and hold after the clock tree      +0.1, +5.0 ps    +0.4, +6.3 ps
gcell edges short at global routing,     6,737            4,447
stopped on overflow
=======================================  ===============  ===============

In the copies the strip came to 3,681 gcell edges short (33.9% of the die
over), 3,561 with the stored requests over the inner ways and 2,060 with them
along the south band, against 20,447 to 88,931 for the boxes in and beside the
central region. Without a region for the stored requests, the worst setup path
ran from ``u_ift.busy_q[47]`` to ``u_ift.stage_access[135]``, since the stage
read-out spans the strip. With them in the south band, 45 buffers that repair
put on their nets were left in their region, although they feed only the table,
so the group's box took in the south band too.

Global routing still failed. With the stored requests in the south band, the
read-out crosses the macro row, over which only M5 and M7 run north to south.
From x = 120 to 360 um, 820 to 970 read-out nets crossed the row in each 40 um,
and fewer west of it, since the placer put no stored request register west of x
= 80 um. The overflow lay over the SRAMs of ways 2 and 3 (x = 240 to 320 um),
most of it vertical. In the copy with the stored requests along the south band,
the nets through the crowded gcells there were 1,133 read-out nets and about
1,200 nets between logic in the row's pin channels and the table above. Spread
evenly over the whole row, the read-out alone would take about 630 nets in each
40 um.

The bar needs the group and the 5,536 stored request outputs that it reads
within one box of 8,340 um2. In the central region, either about 5,500 wires
must cross its two short sides, which carry about 6,700 tracks together and
about 2,500 nets without a region, or the box holds about 5,870 um2 of the
table (70%) before any other logic. Along the north band, the read-out must
cross the macro row, mostly over the SRAMs. No shape passed global routing, so
the flow keeps no table region and the item stays open.

Not checked
~~~~~~~~~~~

No layout of this attempt was routed, so the check's slack and net span items
and hold were not judged on it. Each variant came from one placement seed. No
strip had its stored requests spread evenly along the south band, or the
buffers that repair adds on their nets moved into the table's group.
The joining of hold and repair cells in the clock tree, global routing and ECO
stages was not written, since no layout reached them.

Attempt 3: strip with the stored requests spread
-------------------------------------------------

This attempt kept the strip along the north band for the handles, state and
compare (x = 12.1 to 363.0 um, y = 66.8 to 90.5 um, 8,315 um2) and changed how
everything around it is placed. Most runs were copies of the flow's
placement, clock tree and global route stages on the scan netlist of d638572,
with the branch's scripts. The flow itself (``make flow cts groute``) ran
twice, at 0be2111 and at 3859d4f, and the second gave the same figures as the
copy in the column "Read-out held in the strip".

Cause
~~~~~

Two placements of attempt 2 set the pattern. The placer lays the stored
requests out in columns by bit (the x of a bit's 48 registers spread by 3.0
um, an entry's 116 registers by 71.7 um), so each column's read-out sits
above it in the strip, but it packed the columns between x = 106 and 358 um.
The read-out then crossed the SRAMs of ways 2 and 3 at about 900 nets in each
40 um. The inclusive region that held them in the south band also kept every
other cell out of the band in global placement: the band held 175 um2 of other
logic against 1,757 um2 without the regions, and the central region and the
pin channels took 3,943 um2 in its place.

Fix
~~~

Placement now runs twice. The first run holds the stored requests in the
south band, which gives the order of the columns. The requests are then spread
evenly along the band in that order, by their area, and fixed, their region
is removed, and the second run places everything else around them. Without the
region the south band is open to other logic again.

The legalizer also keeps every other cell out of a region. With a requests
region made again for the repairs, it moved logic that the placer had put in
the south band out of it, one gate of a ring counter to x = 363.0 um, and the
ring counters missed setup by up to 8.9 ns.
So the stored requests keep no region after the spread, and before each
legalization every cell that feeds only the stored requests and lies above the
macro row is moved to the band's top edge. Cells that feed only the handles,
state and compare join the strip's group. Repair can leave a cell of the
shared write logic feeding the stored requests alone, and that one leaves the
group. ``flow/table_group.tcl`` does both, and the clock tree, global route and
ECO stages call it before they legalize.

With those fixes global routing still stopped, on 11 to 26 gcell edges. Each
time they lay at the east edge of way 2's pin channel (x = 261.1 um, y = 51
to 58 um) and at the central region's east side near the top of the row. The
nets through them were mostly entry handles from the strip's east end, read
by about 50 multiplexer gates in the channel (the handle read-out into the
SRAM addresses). Those gates have only table registers in their fan-in but
also feed the macros, so they are not part of the group, and the placer had
kept them out of the strip. Each input came down over the location SRAM and
turned west into the channel on M6, the only layer that runs east to west
over the SRAMs. Placement now holds every cell whose inputs come only from the
table group (3,066 cells, 235 um2 before repair) in the strip as well, so that
only the read-out's outputs cross the row.

The last run adds a setup margin of 150 ps to the placement's repair. After
the previous fix the worst setup path at placement had +4.9 ps, but on the
global routes it had -288.2 ps before repair and -156.7 ps after it. It
runs from ``u_ift.match_q[4]`` through the select of the replay read-out to
``u_ift.stage_access[135]``, 41 cells and a select that spans the strip.

Results
~~~~~~~

Densities are the check's own grouping and bars run on the placed databases.
"Short" counts the gcell edges short of tracks at the first global route of
the global route stage, which stops on any.

=======================================  ==========  ==========  ==========  ==========  ==========
Figure                                   Attempt 2,  Spread      Request     Read-out    Same, with
                                         requests                cells       held in     a margin
                                         south                   moved       the strip   of 150 ps
=======================================  ==========  ==========  ==========  ==========  ==========
handles, state and compare density       15.5%       47.4%       47.4%       48.4%       49.3%
(bar 45.9 to 46.8%)
stored requests density                  --          7.7%        9.6%        36.1%       36.0%
(bar 10.9 to 11.0%)
HPWL after legalization                  1,039 mm    1,069 mm    1,069 mm    1,015 mm    1,025 mm
setup WNS after placement (TNS 0)        +27.4 ps    +61.2 ps    +61.4 ps    +4.9 ps     +112.9 ps
setup and hold after the clock tree      +0.4,       -15.4,      +7.5,       -2.6,       -8.4,
                                         +6.3 ps     +6.8 ps     +5.9 ps     +6.7 ps     +6.6 ps
gcell edges short                        4,447       16          11          0           0
setup WNS and TNS after the global       --          --          --          -156.7,     -243.0,
route stage's repairs                                                        -29,081.8   -93,587.4
hold after those repairs                 --          --          --          -22.4 ps    -19.5 ps
=======================================  ==========  ==========  ==========  ==========  ==========

Before the stored requests lost their region for good, two runs made it again
after the spread, one of them also placing for routability. The first left
-160.2 ps at placement and the second -8,892.1 ps, both on the ring counters,
whose logic the legalizer had pushed out of the south band. The flow itself
(``make flow cts groute`` at 0be2111, request cells moved) gave +61.4 ps at
placement, +10.4 and +5.8 ps after the clock tree, and 26 gcell edges short.

With the spread, 605 to 660 read-out nets cross the macro row in each 40 um
from x = 40 to 360 um (placed layout of 3859d4f), against 820 to 970 in
attempt 2. After the global route stage, with the clock tree's and the
repairs' cells joined, the check's grouping still passes on that layout:

.. code-block:: text

   check: handles, state and compare: 27278 cells, 4020 um2, bounding box x 25.4 to 362.1 um, y 67.0 to 90.5 um (7909 um2)
   check: pass  handles, state and compare density 50.8%, at least 48.2%, which is the group's area over the central region (8340 um2)
   check: pass  stored original requests density 36.6%, at least 11.1%, which is the group's area over the inner ways and the centre between them (19093 um2)

Holding the read-out in the strip cleared the overflow: the tightest spot
fell from 152% to 144% of what detailed routing can fill, and 44% of the die
stayed above 100%, against 49% before and 13.5% on the layout of 5268bbc.
Setup did not follow. The placement's own estimate is far from the global
routes for the strip's long nets, and the margin of 150 ps at placement made
the global routes worse (-469.8 ps before repair against -288.2), so the flow
keeps no margin. The worst path of that run ran from
``u_ift.g_handle[6].entry_handle_q[33]`` into ``u_ift.wait_q[199]``.

Detailed routing was not started, since setup after global routing was still
156.7 ps short. Commits 0be2111 and 3859d4f (branch ``table3``) hold the
strip, the spread and the held read-out in ``flow/place.tcl`` and
``flow/table_group.tcl`` as the starting point for closing that path. They are
not on the main line, whose layout they would leave short of setup. The item
stays open.

Not checked
~~~~~~~~~~~

No layout of this attempt was routed, so the check's slack and net span items
were not judged, and its densities were read on placed and globally routed
databases with a copy of its grouping. The joining in the ECO stage never ran.
Each column of the table above comes from one placement seed.
