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
