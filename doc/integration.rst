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
two neighbours. At the first estimate the die is 349.9 x 87.5 µm. The LEF that
you are handed carries the real size.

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
middle of the long edges. The order of the pins along each edge is the
committed file ``flow/pin_order.txt``, which is part of the hand-off. You can
order the neighbours' pins to match it.

Signals use M1 to M7. M8 and M9 carry the block's power straps, and the power
pins are the M9 straps. The block holds its static IR drop to 3% of the supply
on each rail, measured from those pins, with 4 mW for each SRAM macro. The drop
in the chip's grid down to the M9 pins adds to it and must come out of the
chip's budget.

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

``make handoff`` builds all views of both revisions from a clean checkout, into
``build/handoff/base/`` and ``build/handoff/eco/``.

=====================  =================================================================
View                   Contents
=====================  =================================================================
GDS                    The block's layout. The kit has no layout for ``fakeram_256x64``,
                       so the twelve macros are empty cells of that name.
LEF                    Abstract with pins, obstructions and the M9 power pins
Liberty                Timing model for the top, at SS (0.63 V, 100 C) and FF (0.77 V,
                       0 C). Paths through the macros rest on their typical-only view and
                       are estimates.
Netlist                Verilog of the final layout
SPEF                   Parasitics at maximum RC (with SS) and minimum RC (with FF)
SDC                    Constraints for the ``func`` and ``shift`` modes
=====================  =================================================================

If you simulate the netlist, use the project's model of ``fakeram_256x64`` and
not the kit's. The kit's model ORs each write into the old word, and the block
does not work with it.

Revisions
=========

Two revisions are delivered. The base revision ships now. The stale-forward ECO
revision follows a forwarding entry only if its epoch is not older than the
ring's migration epoch, and it awaits approval of the migration protocol
revision. Both have the same outline, pins, macro placement and clock tree, so
either fits the same place in the tile. The ECO adds at most 300 cells and sets
STATUS[1] when it meets a stale forwarding entry. In the base revision that bit
reads 0.
