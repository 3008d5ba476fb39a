Scan enable tree, port buffers and known scan outputs
=====================================================

Sign-off on the layout of commit d741b1c (``signoff run signoff/odc.toml
--only slack,electrical``) failed shift mode on every scan enable pin:

.. code-block:: text

   fail setup/shift/SS: -5.1426 ns (at least 0), scan_en to u_chase.u_fetch_gate.u_cell/SE; 14237 of 43427 endpoints miss
   fail setup/shift/FF: -4.1922 ns (at least 0), scan_en to u_ift.stage_access[6]$_DFF_P_/SE; 14237 of 43427 endpoints miss
   fail slew/shift/SS: 4 pins over; worst load_slew14581/A 0.3211 ns (at most 0.32), u_ift.fetch_last_q[0]$_SDFFE_PP0P_/SE 0.3211 ns

Cause
-----

The functional constraints hold ``scan_en`` at 0, so no repair times its net.
``repair_design -case_ports`` had buffered it for load alone. On the placement
of d741b1c the tree was 7 levels deep in places, with up to 224 enable pins on
one net, and an INVx1 pair carried the enable 19 um up the ring region to a
single flop. Timing-driven global placement had also put inverter pairs on the
net before the stitch.

On the layout of 71a1826, ``make four-state`` found ``scan_out[4]`` to
``scan_out[6]`` unknown after reset, because chains 4 to 6 ended on flops
without a reset. The layout of d741b1c ended four chains on
such flops (``u_ring.u_copy_sync.second_q``, ``g_way[0].u_way.epoch_q[7]``,
``u_ring.snapshot_q[0]`` and ``u_ift.stage_access[139]``).

With the tree below in place, the project's own timing of shift mode on the
routed layout of commit 0c1a610 (``scripts/check_load.tcl`` with
``constraints/shift.sdc`` at SS) still missed by 4.02 ns on every enable pin, with arrivals of 4.36 to 5.30
ns. ``scan_en`` carries an input delay on each clock, and its ``ring_clk``
arrival at the ``clk`` registers fell under the ring crossing's bound of 1.0
ns, which no 4.0 ns input delay can meet. The same bound applied to the same pairs
on d741b1c.

Fix
---

* The net of ``scan_en`` is kept whole through global placement, and after the
  stitch the flow builds its tree (``flow/scan_enable.tcl``): a BUFx4 root at
  the west edge, a trunk of 12 BUFx12f along each side of the macro row, one for
  each 30 um, and BUFx4 leaves, each at the middle of at most 24 enable pins of a
  12 um bin. The tree's cells and nets are marked so that later repairs keep
  them. Leaves that fall in a region join its group.
* Every input port but the clocks meets a buffer. ``buffer_ports`` leaves out
  inputs under case analysis (``test_mode``), which get one by
  ``insert_buffer``, and each net from an input port to its buffer is marked,
  so that hold repair pads behind the buffer and not between port and buffer.
* The stitcher holds each internal reset low in turn and reads which flops of
  that clock get a constant data pin (1,338 of 14,107). Flops that feed another
  clock's synchronizer are left out (29), since a scan output would load the
  crossing. Each chain ends on the one of these nearest its end, and a chain
  without one exchanges a flop with the chain that has one nearest its west
  end. Lengths and inversions stay as before.
* In ``constraints/shift.sdc`` setup was false for the pairs of ``scan_en`` on
  one clock and registers of the other. That was later replaced by a bound of
  one shift period on every path from ``scan_en`` (see "Bound on scan_en across
  the clocks" below).

The floorplan check now traces ``scan_en`` to every enable pin through buffers
alone, with at least three levels and at most 24 pins on a net, and reads that
each chain's last flop is set by its clock's reset. On the placement of d741b1c
it failed 9 items: 1,024 of 14,237 pins reached through buffers alone, 224 pins
on one net, four chains ending on flops that reset leaves unknown, and no way
regions.

Results
-------

The new layout is the routed result of commit f3aa9f0. Sign-off figures for
d741b1c come from ``signoff run signoff/odc.toml --only slack,electrical``. On
the new layout the same run, with ``exceptions`` added, had written the tables
of its func SS, func FF and shift SS timing sessions after an hour on the
shared machine, but no verdict. Those tables give the sign-off rows below, and
the other figures come from the project's own timing (``scripts/check_load.tcl``
with ``constraints/shift.sdc`` and extracted wires, as the clock checks use) and
from the make targets named.

=============================================  ========================  ========================
Figure                                         d741b1c                   New layout
=============================================  ========================  ========================
sign-off setup, shift, SS                      -5.1426 ns, 14,237 ends   +0.7298 ns, none miss
sign-off setup from scan_en, shift, SS         -5.1426 ns                +5.0774 ns
sign-off hold, shift, SS                       --                        +30.3 ps
sign-off setup / hold, func, SS                --                        +57.9 / +30.3 ps
sign-off setup / hold, func, FF                -- / -1.5 ps, 3 ends      +317.6 / +7.4 ps
sign-off setup, shift, FF                      -4.1922 ns, 14,237 ends   not finished
sign-off hold, shift, FF                       -1.5 ps, 3 ends           not finished
sign-off slew, shift and func, SS              4 pins over, 0.3211 ns    not finished
sign-off port buffers                          pass                      not finished
own timing, scan_en setup, shift, SS           --                        +5,041.9 ps
own timing, scan_en setup, shift, FF           --                        +5,414.0 ps
own timing, scan_en hold, shift, FF            --                        +16.5 ps
own timing, worst setup / hold, shift          --                        +722.2 / +7.9 ps
input ports with one buffer cell               --                        311 of 311
scan_en arrival at the enable pins, SS         --                        4.36 to 5.34 ns
scan_en tree                                   up to 224 pins on a net   700 buffers, 24 pins
``make four-state``, scan outputs              3 unknown (71a1826)       all 8 known, pass
``make scan-shift``                            --                        8 chains, pass
flow setup / hold after the ECO stage          +32.5 / +4.4 ps           +46.1 / +8.2 ps
area after the ECO stage                       18,787 um2 (57%)          18,853 um2 (58%)
=============================================  ========================  ========================

The scan_en arrivals include the 4.0 ns input delay, so the tree takes 0.36 to
1.34 ns at SS. Its shortest path, to ``g_way[0].u_way.location_q[37]`` beside
the root, keeps 16.5 ps of hold at FF.

Not checked
-----------

* The sign-off run of slack, electrical and exceptions on the new layout gave
  no verdict in time, so shift mode at FF and TT, the new exceptions in
  ``constraints/shift.sdc``, the slew and capacitance limits and the port
  buffers were not judged by it. The project's
  own timing found no slew or capacitance violator in shift mode at SS or FF.
* Hold repair resized 33 input buffers to HB1xp67 and HB2xp67 delay cells. Each
  input port still meets exactly one buffer cell, and sign-off passed such
  ports on d741b1c.
* ``make clock-checks`` fails on the new layout at SS in both modes: the clock
  gate of ``u_ring.g_counter[5]`` and the buffer behind it show 61.7 and 61.8
  ps of slew, against 60. After the clock tree, with estimated wires, the worst
  counter gate showed 61.4 ps with the scan enable leaves of the ring flops
  inside the ring region and 60.3 ps in a trial run with them outside it.
* Sign-off's crossings check was not run on the new chain ends. Flops that feed
  another clock's synchronizer are kept off the ends, and no chain ends on a
  synchronizer's first stage.

Outer-way fences on the locked outline
--------------------------------------

On the outline fixed at RTL freeze (366.12 x 91.53 um), with the power grid
from the drop budget, the fences of ways 0 and 3 left -49.5 ps of setup at
global route (from state_q of one in-flight entry at the west end to a
stage_access register in the east, across about 200 um), and the route stage
stops below -25 ps. Three placements of the same commit (594ede9) were taken to
global route with four threads:

==============================================  ================  ==========
Placement                                       Setup at global   Hold
                                                route (ps)        (ps)
==============================================  ================  ==========
outer-way fences and request pull               -49.5             -1.8
request pull alone                              +19.1             -2.1
outer-way fences alone                          +7.5              not read
neither                                         +18.4             not read
==============================================  ================  ==========

The flow therefore guides no way (``guided_ways`` is empty), and keeps the
pull of the stored requests. The outer ways' paths are reported by placement
as before.

Bound on scan_en across the clocks
----------------------------------

``scan_en`` carries an input delay of 4.0 ns on each clock, so that its tree is
timed against both. Its arrival on one clock at the other clock's registers
then fell under the ring crossing's bound of 1.0 ns, which no 4.0 ns input
delay can meet. Three forms were tried before this one:

* Setup false paths from each clock through the ``scan_en`` port. Sign-off
  passed shift setup with them (run base3), but they remove the bound that
  sign-off keeps on every crossing, and the early run found that they matched
  no path, since a port is no through point.
* A bound of 10 ns through the net of ``scan_en``. The timer stopped on signal
  11 while it read the exception.
* The same bound through the net's pins, which matched no path.

The tester holds ``scan_en`` for whole shift periods, so the constraint now
bounds every path from the port by one shift period
(``set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]``). An
exception from a port outranks the crossing's bound between the clocks. Hold
of ``scan_en`` on each clock's own registers stays as it was, and hold between
the clocks stays false.

Both runs were made on the layout of commit 5268bbc with this constraint:
``signoff run signoff/odc.toml --early build/flow/5_placed.def --out
build/signoff/early-shift`` and ``signoff run signoff/odc.toml --only slack
--out build/signoff/shift-slack``.

=============================================  ==============  ==============
Figure                                         Run             Result
=============================================  ==============  ==============
sdc, exceptions, constrained (early run)       early-shift     pass, pass, pass
sign-off slack, every mode and corner          shift-slack     36 of 37 items, the 37th the stale pending row
setup from scan_en, shift, SS / TT / FF        shift-slack     +4.682 / +5.009 / +5.187 ns
worst setup, shift, SS / TT / FF               shift-slack     +621.3 / +741.9 / +806.2 ps
worst hold, shift, SS / TT / FF                shift-slack     +28.8 / +15.4 / +6.7 ps
worst setup, func, SS                          shift-slack     +27.5 ps
=============================================  ==============  ==============

The early run notes that ``scan_en`` is then timed by the bound alone and no
longer held to its port budget by itself. The bound still counts the 4.0 ns
input delay, since the arrivals above include it.

