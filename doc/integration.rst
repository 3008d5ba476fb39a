=================
Integration notes
=================

``odc`` is one flat hard block, the object location directory cache, placed
once in each tile between the load-store unit (LSU) to its north and the
network interface to its south. The register ring passes through it from west
to east. Its ports and registers are specified in the *Interface
specification*, and its design in the *Object location directory cache
specification*.

Outline and pins
================

The outline is four times as long as it is high, and the long edges abut the
two neighbours. The LEF abstracts of both revisions' committed views
(``views/base/odc.lef`` and ``views/eco/odc.lef``) give its size as 366.12 x
91.53 µm.

======  ==================================================  =====  =====
Edge    Ports                                               Layer  Pins
======  ==================================================  =====  =====
north   ``lsu_req_*``, ``lsu_rsp_*``                        M5     192
south   ``net_rx_*``, ``net_tx_*``                          M5     264
west    ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``,   M4     71
        ``ring_in_*``, ``scan_en``, ``test_mode``,
        ``scan_in``, ``scan_out``
east    ``ring_out_*``                                      M4     49
======  ==================================================  =====  =====

The north and south pins are centred over the block's central region, near the
middle of the long edges. The order of the pins along each edge is the pin
order file of the hand-off, and you can order the neighbours' pins to match it.

Signals use M1 to M7. M8 and M9 carry the block's power straps, and the power
pins are the M9 straps. In both LEF abstracts each strap is 1.6 µm wide and
runs from y = 1.071 µm to 90.459 µm. The 33 ``VDD`` straps have their west
edges at x = 9.2 + 10.8\ *k* µm (*k* = 0 to 32), and the 34 ``VSS`` straps at
x = 3.8 + 10.8\ *k* µm (*k* = 0 to 33). Your M9 straps must land on these.

The block's own static IR drop is held to 3% of the supply on each rail,
measured from those pins. The drop is an estimate, because each SRAM macro is
taken at an assumed 4 mW. The drop in the chip's grid down to the M9 pins adds
to it and must come out of the chip's budget.

The block's timing assumes that the paths outside it take at most 440 ps at the
north edge, 500 ps at the south edge and 4.0 ns on the ring ports, and that
each input is driven like a BUFx2 and each output loaded with 4 fF.

Clocks
======

=============  ========  ===============================================
Clock          Period    Source
=============  ========  ===============================================
``clk``        1.111 ns  DDR5-7200 memory controller clock, 1:4 (900 MHz)
``ring_clk``   10.0 ns   register ring clock, asynchronous to ``clk``
=============  ========  ===============================================

Both clock pins are on the west edge. In scan shift the tester runs both clocks
at 10 ns.

Resets
======

Both resets are active low and asynchronous at the port. Inside the block they
are synchronous, and each clock must run while its reset is asserted.

==============  ======================  ==================================================
Reset           Minimum length          Alone, it
==============  ======================  ==================================================
``rst_n``       48 ``clk`` cycles       drops all traffic in flight, clears credits and
                                        counters, and sweeps the directory invalid. The
                                        ring registers keep their values.
``ring_rst_n``  5 ``ring_clk`` cycles   returns the ring registers to their defaults.
                                        Lookups in flight continue.
==============  ======================  ==================================================

After ``rst_n`` the block takes no transfer until the 256-cycle directory sweep
has ended and a configuration word has come over from the ring domain. Ring
words that arrive while ``ring_rst_n`` is asserted are lost. Start ring traffic
only when all blocks on the chain have left reset.

The network partner must be reset with ``rst_n``, and the two releases may
differ by at most 3 ``clk`` cycles. A fill requested before a ``clk`` reset is
recognised and dropped after it, by a reset number that both resets together
clear. Before you assert both resets together, the network must therefore hold
no fill for this tile, and no fill may stay in the network across 16 resets of
``clk`` alone (*Object location directory cache specification*, section
Resets).

Network credits
===============

Credits start at zero on both sides after ``rst_n``.

#. The block returns 4 receive credits on each virtual channel once its sweep
   has ended and its configuration has arrived, as one pulse per cycle on
   ``net_rx_credit[1:0]`` for 4 cycles.
#. The partner returns its initial credits on ``net_tx_credit`` at least 16
   ``clk`` cycles after its reset ends. Each pulse gives the block one
   transmit credit on that channel.

Channel 1 must always drain. The block sinks all fills, and the network must
sink the block's remote lookup responses and acknowledgements, because the
block's deadlock freedom rests on it.

Register ring
=============

The block is one node of the ring. It delays each word by one ``ring_clk``
cycle, and it has no backpressure. A read or write reaches the block when its
position field is 0 on arrival, and each block before it decrements the field.
To address this block, set the position to the number of ring nodes between the
ring's source and the block. Its ID register reads 0x0DC00001 in both
revisions.

Scan
====

The block has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0
to 6 shift on ``clk`` and chain 7 on ``ring_clk``. Hold ``test_mode`` high in
every test mode, and ``scan_en`` high to shift. Both must be 0 in functional
operation. The chain lengths and the chains that invert their data are listed
with the netlist.

Hand-off
========

``make handoff`` builds the views of each revision from its final layout, the
base revision's into ``build/route/handoff/`` and the ECO revision's into
``build/eco_metal/handoff/``. Every view carries the block's name, ``odc``.
The small views (the LEF, the three Liberty models, both constraint files and
the pin order) of the base revision are committed under ``views/base/``, each
with a first line that names its generator. ``make views`` copies them from a
new build, and sign-off compares the committed copies with the ones it finds
built.

======================  ================================================================
File                    Contents
======================  ================================================================
``odc.gds``             Layout. The kit has no layout for ``fakeram_256x64``, so the
                        twelve macros are empty cells of that name, to be replaced by
                        the memory's own layout when the chip is merged.
``odc.lef``             Abstract with the size, the signal pins on their edges, the
                        supply pins on M9, and obstructions over the whole die on M1 to M8
``odc.v``               Netlist of the final layout, without fill and tap cells
``odc_slow.lib``        Timing model at SS (0.63 V, 100 C)
``odc_typical.lib``     Timing model at TT (0.70 V, 25 C)
``odc_fast.lib``        Timing model at FF (0.77 V, 0 C)
``odc_slow.spef``,      Parasitics that each model was written from
``odc_typical.spef``,
``odc_fast.spef``
``odc_func.sdc``        Constraints of the functional mode
``odc_shift.sdc``       Constraints of the scan shift mode
``odc_pins.txt``        Pin order along each edge, read from the layout
======================  ================================================================

The pin order file has one line per port or bus, made of the edge and the name.
A bus is written ``name[first:last]`` and runs from its first bit to its last.
North and south pins run west to east, and west and east pins south to north.
It equals the committed ``flow/pin_order.txt``, which placed the pins.

Before you use the views, run ``make handoff-check``, which also runs in
``make signoff``. It fails unless every view is there and not empty, and the
netlist's ports, the LEF pins, the pins of each Liberty model, the ports of
each SPEF, the GDS labels and the pin order file agree on every name and
direction. It also holds the LEF pins and GDS labels to the edges and order of
the pin order file, and the clocks of both constraint files to the clock pins
of the models.

Timing models
-------------

Use the models at the top in place of the block's netlist. Each corner was
written in a session of its own, from the routed layout and its extracted
parasitics, with the functional constraints. The ports' driving cell was left
out, so your own drivers set the input slews. The models give each clock's
insertion delay (``min_clock_tree_path`` and ``max_clock_tree_path``), and you
balance the top's clock tree against it.
The area in the Liberty models of both revisions' committed views is 19,139.782 µm², that of the block's cells and macros.
The outline is in the LEF.

Two limits of the models must be kept in mind.

* The models leave out path exceptions with ``-to``. In the functional mode
  the block does not check setup to ``scan_out``, but the models time it as an
  ordinary output, so you can set the same false path at the top.
* The models are of the functional mode only. To time scan shift, use the
  netlist with the SPEF of a corner and ``odc_shift.sdc``.

The SRAM macro has a typical view only, which the block takes at every corner
with a derate of 10%. No port's arc passes through an SRAM, so the setup,
hold and clock-to-output arcs of the models do not rest on it. Paths inside the
block do, and the figures below that rest on it are marked as estimates.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack, base / ECO
     - Hold slack, base / ECO
     - Through the SRAMs, setup and hold slack (estimate), base / ECO
   * - SS
     - 22.7 ps / 9.9 ps
     - 16.5 ps / 16.2 ps
     - 57.0 and 51.2 ps / 36.8 and 53.6 ps
   * - TT
     - 197.5 ps / 196.5 ps
     - 13.5 ps / 13.6 ps
     - 267.5 and 30.6 ps / 270.2 and 32.3 ps
   * - FF
     - 293.3 ps / 293.2 ps
     - 3.8 ps / 6.4 ps
     - 372.3 and 14.7 ps / 374.1 and 16.7 ps

The slacks are the block's own, without the ports' drivers, from ``make
handoff`` at commit 1574d8f on the base revision's layout (that of commit
965f26f) and on the ECO revision's layout made from it. The paths through the
SRAMs include those into their address and data pins.

Each hold figure is the worst path of the whole block in the model's session.
At FF, that of the base revision (3.8 ps) is the output ``net_tx_flit[115]``,
timed against the late clock arrival of the register whose arrival the port
budgets take, and that of the ECO revision (6.4 ps) is the input
``ring_in_data[8]`` without the port's driving cell. Paths from register to
register keep 8.2 ps and 8.4 ps in the same sessions, and sign-off gives 7.1
ps on each revision with its own extraction. Sign-off times the outputs'
hold against the early arrival of that register and gives them 33.2 ps (run
hold-trace, record "Hold at the fast corner in the hand-off sessions and in
sign-off").

The minimum periods below are read from the models (``minimum_period`` of the
clock pins) of the same run.

.. list-table::
   :header-rows: 1

   * - Corner
     - Minimum period of ``clk``, base / ECO
     - Minimum period of ``ring_clk``, base / ECO
   * - SS
     - 1081.1 / 1101.1 ps (estimate)
     - 842.6 / 883.1 ps
   * - TT
     - 843.5 / 840.8 ps
     - 599.9 / 625.7 ps
   * - FF
     - 738.7 / 736.9 ps
     - 459.2 / 477.5 ps

The minimum period of ``clk`` at SS is marked as an estimate, since the SRAM's
typical view is taken at every corner.

Netlist, parasitics and constraints
-----------------------------------

Use the netlist with the SPEF and constraints to time the block flat in the
chip, or to simulate it. The kit has one set of extraction rules, so the three
SPEF files hold the same parasitics. The constraint files are written out from
the block's own, as the layout was timed. Each input delay counts from the
mean clock arrival at the block's registers, which the file names as a
reference register's clock pin. They contain the block's assumptions about its
neighbours, which are given under Outline and pins.

If you simulate the netlist, use the project's model of ``fakeram_256x64`` and
not the kit's. The kit's model ORs each write into the old word, and the block
does not work with it.

Revisions
=========

Two revisions are delivered. The base revision ships now. The stale-forward ECO
revision follows a forwarding entry only if its epoch is not older than the
ring's migration epoch, and it awaits approval of the migration protocol
revision. Both have the same outline, pins, macro placement and clock tree, so
either fits the same place in the tile. In release 1.1 the ECO revision changes
only wires and vias of M2 to M7: it takes its gates and registers from the base
layout's spare cells, and adds, moves or resizes none. It sets STATUS[1] when it
meets a stale forwarding entry. In the base revision that bit reads 0.

The ECO revision's views are built by the same rules from its final layout,
into ``build/eco_metal/handoff/``. ``make handoff`` builds both revisions'
views, and ``make handoff-eco`` the ECO revision's alone. ``make views``
copies both revisions' small views into ``views/base`` and ``views/eco``, where
sign-off compares them with the views that it finds built.

Spare cells
-----------

The base layout carries a pool of 1,142 spare cells and 120 tie cells, so that a
change can be taken in metal alone while every base cell, the fill and the
lower layers' cells stay as they are. Its kinds are ``INVx1``, ``NAND2x1``,
``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x2``, ``XNOR2x2``, ``AOI21x1``,
``OAI21x1``, ``AO21x1``, ``OA21x2``, ``AO22x1``, ``BUFx4`` and the scan flop
``SDFHx1`` (some spare flops were given a stronger drive by repair). Each spare
is named ``spare_CLUSTER_KIND_N``.

=============================  =====================================  ======  =====
Cluster                        Place                                  Gates   Flops
=============================  =====================================  ======  =====
``way0`` to ``way3``           Between each way's tag macro and its   102 to  --
                               ``forward_q`` register                 148
``select``                     Beside the select unit's final stage   45      2
``ring_core``, ``ring_node``   Ring region, beside the read-back      23, 27  8, 8
                               register (``clk`` and ``ring_clk``)
``status``                     Ring region, same place                53      --
``reserve_south_1`` to ``_9``  Along the south band                   14      1
``reserve_north_1`` to ``_9``  Along the north band                   14      1
``buffers_1`` onward           A 12 um grid over the registers that   4       --
                               the change reads, centre of the die    BUFx4
=============================  =====================================  ======  =====

A spare gate has every input on a ``TIELOx1`` of its cluster and its output
open. A spare flop has its data input tied low, hangs on a free-running leaf of
its clock's tree and sits in a scan chain, which it keeps when it takes a
register. ``make spare-check`` counts the pool by cluster and kind on the final
layout and checks those connections.

To take a change in metal alone, synthesize the changed RTL with only these
kinds allowed, bind each new gate to a free spare of its kind near its pins and
each new register to a free spare flop of its clock, rewire, and route the nets
whose pins changed (``flow/eco_spares.tcl`` does this for the stale-forward
change). Give each net whose new loads lie far from its driver a spare buffer
beside that driver first: the registers and gates of the base layout are sized
for their base loads. Prove the synthesis against the RTL and the layout
against the synthesis, with each spare flop named as the register that it took.
Sign-off's frozen check then holds the base layers, pins and clock tree to the
base layout.
