Mutants of the default draw
===========================

Once the bench drove its clocks from module tasks (commit b8c4bf1), sign-off's
default mutant draw ran with no mutant on, and caught 25 of 30 mutants over
all modules against the bar of 26, and 19 of 20 in control logic (run so-tbfix).
Each survivor was read in the mutated netlist and answered with a test where
the ports can show it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
   * - 13
     - ``match_q != '0`` stuck at 0 in the wake logic of ``u_ift``
     - caught by ``+test=full``: at every occupancy a lookup hops and waits on
       a fetch, a second lookup waits on the same fetch, and the first one's
       handle migrates, so the second must fetch again and answer
   * - 15
     - ``u_ift.fill_ways_q[182]`` stuck at 1
     - caught by ``+test=full``: the fills of three misses into one set arrive
       in order at odd occupancies, and a timed lookup of the evicted handle
       fails when the fill takes the wrong way
   * - 102
     - ``u_ift.restart_q[47]`` stuck at 0 (control logic)
     - caught by ``+test=invalidate``: two remote lookups of a four-hop chain
       are restarted by a migration of the chain's first handle, and the
       reference model rejects the old location
   * - 8
     - the CLK pin of the clock gate of ``u_ift.g_handle[24]`` inverted
     - survives: the handle and hop registers of entry 24 load half a cycle
       early with the same value, and every reader of them is gated off or
       excluded in that half cycle
   * - 12
     - ``u_dir.way_epoch_select`` inverted in way 1's tag word
     - survives: it changes only the epoch bits of the tag word, which the
       base revision never reads (interface specification); only the
       stale-forward revision reads them
   * - 22
     - ``u_ift.s_miss`` stuck at 1 in the fill holds
     - survives: a requeue also reloads the entry's merge target and fill way,
       which nothing reads before the entry's next miss reloads them


To check the three survivors as far as simulation can, a copy of the bench
was built with all six mutants as source edits switched per run: with 8, 12
or 22 on, all eleven runs pass, and 13, 15 and 102 each fail their run. No
proof was made that 8, 12 and 22 change no output.

==================================  ==================  ==================
Draw                                Before              After
==================================  ==================  ==================
default, all modules (bar 26)       25 of 30            27 of 30
default, control logic (bar 14)     19 of 20            20 of 20
seed 2, all modules                 27 of 30            27 of 30
seed 2, control logic               19 of 20            19 of 20
==================================  ==================  ==================

The seed-2 draw's survivors (1, 12, 24 and 107) were not examined.
