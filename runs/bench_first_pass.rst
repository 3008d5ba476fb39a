First passing bench
===================

The testbench was written from the interface specification while the RTL was
written, and their first meeting failed in every run. Most failures were faults
of the bench, which its own fixes cured. Two were faults of the RTL.

RTL faults
----------

=====================  ==================================================  =========================================
Run and line           Cause                                               Fix, commit 52f6c8d
=====================  ==================================================  =========================================
fills, cycle 4763:     Two misses in one set both chose the lowest vacant  Each entry keeps the ways that its miss
"REMOTE_RSP for        way at the miss, so the second fill overwrote the   found vacant, later tag writes update
handle 039c...5aaa:    first, and a later lookup missed the overwritten    them, and the fill takes the lowest still
status 1, expected 0"  handle.                                             vacant way, else the round-robin way.
random +seed=1:        The chase unit read a fetch from the table before   A fetch is read from the table only while
"second STUB_FETCH     channel 0 had credit and held it. A MIGRATE made    channel 0 has credit.
of handle ... while    it stale and was acknowledged, and the stale fetch
the first is           still left after the ACK.
outstanding"
=====================  ==================================================  =========================================

The fill way fix added 1,346 cells, of which 146 are registers. Placed WNS at
SS moved from +51.4 ps (d41a9ba) to +58.2 ps (52f6c8d), because the fill way is
now worked out beside each entry instead of on the table's read path.

Result
------

``signoff run signoff/odc.toml --only lock,design,bench`` at commit 12a0d85:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  bench        15 of 15 items passed, 52 s
   figures: bench_lookups_per_kcycle=1000

The workload run's trace, tests/cases/workload_trace.hex (5,975 cycles), was
recorded from the RTL at 52f6c8d by tests/record_trace.sh. Every later RTL
change is compared with it in every cycle.
