First whole sign-off
====================

``signoff run signoff/odc.toml`` ran whole once (run full1), on a copy of the
routed layout of commit 71a1826 with the configuration of commit be5eee1, at
``-j 8``, in 71 minutes (most of it the SDC audit of the timing checks). The checks that stopped on the layout's names (below) ran again on the
same layout with the clashing cells renamed (run full1b), and crossings and
structure ran on the layout of commit 0b6a656 (run cross3).

Verdicts
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed       (46164 of the 100000 cells planned)
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed       (100% of lines and branches)
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  corners      11 of 11 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed     (port registers near their mean, clock slew)
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  goals        1 of 1 items passed       (bench_lookups_per_kcycle 1000)
   ERROR record       runs/signoff.csv has no row for odc: run once with --record, and commit it
   OPEN  mutants      0 of 1 items passed       (pending, fault of the command)
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: ring_in_data[0], scan_en
   FAIL  slack        27 of 36 items passed
           fail hold/func/FF: -0.006461 ns, u_netif.net_tx_flit[124]$_DFF_P_/QN to u_select.g_queue[3].slot_q[61]$_DFF_P_/SI; 20 of 29149 endpoints miss
           fail setup/shift/SS: -4.4798 ns, scan_en to u_ift.g_lsu_request[27].u_gate.u_cell/SE; 14237 of 43427 endpoints miss
           fail hold/shift/FF: -0.0079 ns, scan_en to u_reset_sync.u_sync.first_q$_DFF_P_/SE; 21 of 43386 endpoints miss
   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.2: 120 of 'Max. vertical width of M6 : 640nm' at (131.17, 73.48) ...
           fail rule/V7.M7.EN.1: 36 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   FAIL  gatesim      0 of 12 items passed
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: ERROR cycle 313: STUB_FETCH from entry 60 ...
   ERROR rtl, structure, crossings, equiv, power, ir, parasitics
           yosys: Cannot add cell `\clk_band_north' because a signal with the same name was already created

Run full1b, the same layout with 170 cells renamed apart from their nets:

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  parasitics
   FAIL  crossings    1625 crossings with no [[crossing]] entry
   ERROR power, ir    the workload test=workload fails on the final netlist: ERROR cycle 313 ring 35: trace cycle 265

Run cross3, after the crossings were listed and the reset bypass was built
from kit cells (commits 35e5913 to 0b6a656):

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  crossings    10 of 10 items passed

Setup in functional mode passed at every corner. The worst setup path at SS is
the reset input's bound, with +218.5 ps of slack.

Causes and fixes
----------------

* The hand-built clock buffers had their nets' names, which the command's
  netlist reader refuses. The finishing stage now renames such cells (commit
  cfadc39), and parasitics then passed.
* Synthesis had merged the test-mode multiplexer of each reset synchronizer
  into the registers' reset logic, so in functional mode the raw reset ports
  reached 972 clk and 343 ring_clk registers ('ring_rst_n reaches
  u_ring.u_copy_gate.u_cell.ENA, which is no flip-flop'). The multiplexer is
  now an AO22 and an inverter of the kit (commit 6d7b9b9), and crossings
  passed on the rebuilt layout.
* The command's gate simulation fails every run on the synthesized netlist,
  and its power and ir checks fail the same way on the final netlist, while
  both netlists pass all eleven runs in the four-state simulator
  (``make netlist-bench``). These stand in signoff/pending as faults of the
  command.
* Shift-mode setup fails because scan_en has no buffer tree, and functional
  hold misses by up to 6.5 ps on scan paths. Both are open, and so are the two
  DRC rules where the clock's band wires run wide on M6.

The verdict was SIGNOFF FAIL: 16 passed, 12 failed, mutants open. Not run:
the whole run on the layout of the frozen RTL (0b6a656), and a run with
``--record``, so runs/signoff.csv does not exist yet.
