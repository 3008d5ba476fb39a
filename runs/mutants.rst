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

Survivors of the seed-2 draw
----------------------------

The draw of ``--seed 2``, which CI runs, left 1, 12, 24 and 107. Mutant 12 is
that of the default draw in way 0. The others were read in the RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
   * - 24
     - ``u_ift.s_here[41]`` stuck at 1 in ``s_here[entry] && s_miss``, in the
       fill holds
     - caught by a new round of ``+test=full``: at each occupancy a lookup of
       an absent handle sends its fetch, a second lookup of it waits in the next
       entry, and a miss of another handle takes the entry after that. The
       mutant reloads entry 41's merge target on that miss, so the fill no
       longer wakes the waiting lookup and it never answers (first error at
       cycle 47,683, with 40 entries held)
   * - 1
     - ``u_ift.wait_q[47]`` bit 0 stuck at 0
     - survives: entries 46 and 47 take remote lookups alone, and a remote
       lookup never misses (interface specification, Remote lookups), so entry
       47 never merges, and ``wait_q[47]`` is read only by its wake-up in MERGE
   * - 107
     - ``fill_index == 46`` stuck at 0 in ``u_ift.fill_stale_generation``
       (control logic)
     - survives: entry 46 never fetches, so ``stale_q[46]`` stays 0, which is
       also what the mutated select gives

``make entry-proof`` proves the properties that 1 and 107 rest on, on the RTL
with every input and both clocks free and every register starting at 0, the
start that sign-off's own mutant proofs take: no access in R, in S or in the
stage register is a lookup for entry 46 or 47, and these entries never reach
FETCH or MERGE and never set ``stale_q`` (9 assertions, proved by property
directed reachability in about 80 s). The same target then runs a bounded
search on a copy in which a remote lookup may miss, and requires it to fail
(it fails at step 12, with entry 46 in FETCH). Sign-off's own proof of the two
mutants stays undecided within its time, so it still counts them as survivors.

The runs below were made with ``--only bench,mutants -j 4`` on a copy of the
repository with the new round, before it was committed:

==================================  ==================  ==================
Draw                                Before              After
==================================  ==================  ==================
seed 2, all modules (bar 26)        27 of 30            28 of 30
seed 2, control logic (bar 14)      19 of 20            19 of 20
default, all modules                27 of 30            27 of 30
default, control logic              20 of 20            20 of 20
==================================  ==================  ==================

In the seed-2 draw, mutant 94 of the control logic was proved equivalent by
sign-off and is not counted. The new round adds 2,800 cycles to ``+test=full``
(51,144 in all) and shifts the random draws of its later rounds. Neither draw
lost a mutant that it caught before.
