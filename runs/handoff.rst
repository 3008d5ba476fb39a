Hand-off views of both revisions
================================

``make handoff`` and ``make handoff-check`` ran on the base revision's final
layout, ``build/route/10_eco.odb`` of commit d741b1c (routed, +32.5 ps setup at
SS and +4.4 ps hold at FF in the flow's report). The ECO revision's layout did
not exist yet, so its rules ran on a stand-in: a copy of the base database and
DEF in ``build/eco_test``, with ``make handoff handoff-check
ECO_ROUTE=build/eco_test``.

Before
------

The hand-off folder held an abstract, a netlist, one SPEF, one constraint file
and a timing model at each corner, written before the last layout. Four
faults were read in them and in their rules.

* There was no GDS, no SPEF for each corner, no constraint file of the shift
  mode and no pin order file. The one SPEF came from the session that had the
  fast libraries loaded.
* The abstract blocked M9 over the whole die, over the ``VDD`` and ``VSS``
  pins too, so that the top's straps could not reach them::

      LAYER M9 ;
       RECT  0 0 367.2 91.8 ;

* The functional constraints were written out from the copy without
  ``set_driving_cell`` that serves the timing models, in a fast-corner session,
  and both the constraints and the models read the SDC before any parasitics.
  The port delays count from a reference register chosen at the mean clock
  arrival when the SDC is read, so that register was chosen on a tree timed
  without wires.
* The rules knew one revision only, and a session that stopped between two
  views left the first one in place, newer than its inputs.

Fix
---

The rules are patterns on the revision's folder, so ``build/route`` and
``build/eco_route`` (``ECO_ROUTE``) share them. ``make handoff`` builds every
revision whose ``10_eco.odb`` exists and says so when the ECO revision has
none, and ``make handoff-eco`` asks for the ECO revision alone. The GDS is
streamed from the revision's ``10_eco.def`` by the same macro as
``10_eco.gds``, and ``strmcmp`` found the two files equal.

Each corner's session extracts and writes its SPEF, reads it, reads the
constraints without the driving cell, and reads the SPEF again before it
writes the model, because a load set after the parasitics is timed wrongly
until then. The abstract, netlist, constraints of both modes and pin order are
written in sessions that read the slow corner's SPEF before the full
constraints. The abstract session first checks that M9 holds nothing but the
supply pins (it stopped with ``VDD has a shape on M8 that is no supply pin``
when M8 was named in place of M9), and then drops the M9 blockage. A failed
session removes all of its views.

``scripts/check_views.py`` (``make handoff-check``, in ``make signoff``)
compares the netlist's 576 ports with the LEF pins, the pins of the three
models, the ports of the three SPEF files, the GDS labels and the pin order
file, by name and direction. It holds the LEF pins and GDS labels to the edges
and order of ``flow/pin_order.txt``, the supply pins to M9 alone and free of
blockages, and the clocks of both constraint files to the models' clock pins.
On copies of the views it failed as it must::

    check_views: odc.lef lacks 1 port of the netlist: ring_out_valid
    check_views: odc.lef has 1 pin that the netlist lacks: ring_out_valid_renamed
    check_views: odc.lef: the east edge differs from the pin order from position 0 (ring_out_valid_renamed ring_out_data[0] against ring_out_valid ring_out_data[0])
    check_views: FAIL, 3 problems in build/owncheck/handoff/rename_odc_lef
    ...
    check_views: PASS, the check failed on each of 6 bad views

The renamed pin was ``ring_out_valid`` in the LEF, the netlist, the fast
model, the pin order file and the GDS, and the sixth copy had an empty
``odc_shift.sdc``.

Results
-------

=======================================  ============================  ============================
Figure                                   Before                        After
=======================================  ============================  ============================
Views of the base revision               8 files                       12 files
Views of a second revision               none                          12 files (stand-in)
M9 blockage over the supply pins         whole die                     none
Setup / hold at SS, models'              +32.5 / +24.4 ps (SDC read    +32.5 / +23.6 ps
constraints                              before the wires)
Functional constraints' clk reference    ``u_netif.net_tx_flit[48]``   ``u_ift.restart_q[13]``
``make handoff``, one revision, from     --                            1 min 57 s
an empty folder
``make handoff-check``, base revision    --                            55 s
=======================================  ============================  ============================

The before figure of hold comes from the first run of the new rules, which
still read the constraints first. Setup and hold at each corner, with the
slacks through the SRAMs apart, are in the *Integration notes*, section
Hand-off. The setup at SS and the hold at FF equal the flow's own (+32.5 ps,
+4.4 ps).

Unchecked
---------

* The ECO revision's views were built from a copy of the base database only.
  Its real ``build/eco_route/10_eco.odb`` and ``10_eco.def`` were not there.
* No top read the views. The LEF and the three models were read back into a
  fresh router session (578 terms, 14 blockage layers, 576 pins for each
  model), and the written functional constraints timed the block at +29.8 ps
  setup and +26.8 ps hold at SS with the ports' drivers, without a warning.
* The written shift constraints time the block at -5,182 ps setup at SS, from
  ``scan_en`` to the ``SE`` pins, as the committed ones do. That is the missing
  buffer tree on ``scan_en`` already known from sign-off.
* The die of this layout is 367.2 x 91.8 um (33,709 um2), above the locked
  ceiling of 33,520 um2, and the views carry that size.
* The kit has one set of extraction rules, so the three SPEF files hold the
  same parasitics.
