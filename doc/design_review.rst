=============
Design review
=============

Reviewers who had no part in the plan read the requirements and the plan and
worked concrete cases through it by hand, which gave findings R1 to R12, and a
second review of the plan gave four more cases, S1 to S4. A third review read
only the requirements and the plan's sections on the spare cell pool and the
metal-only change, with the change as the ECO stage maps it and a placed
layout with the pool, and gave findings P1 to P6. A fourth review read only the
requirements and the plan's changed rules for the slot turns, merged lookups,
STATUS[0] and the counter snapshot, and gave findings Q1 to Q13.

The fixes below are part of the *Object location directory cache
specification*. A run marked planned does not exist yet, and "passes" names the
commit at which sign-off's bench check passed every run. The message model and
the pipeline model are the protocol's two Murphi models, which ``make model``
runs. Their results are in the protocol models document.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - An invalidation of H reads its set while H is absent. An older fetch's
       fill of H lands in the next slot, and because the invalidation was
       compared only at its write, a replayed access hits that stale entry.
     - high
     - The invalidation is compared with the table in its issue cycle, using
       the message's handle. The registered match blocks fills, hops and
       commits from the next cycle.
     - ``+test=fills`` (a fill in each cycle around an invalidation of the same
       handle), pipeline model
     - passes (bench, commit 12a0d85)
   * - R2
     - A hit on H commits while ``lsu_rsp_ready`` stays low. The invalidation
       of H is written and acknowledged, and the old location leaves the port
       after the acknowledgement.
     - high
     - The acknowledgement waits until every response committed before the
       write has left ``lsu_rsp``.
     - ``+test=invalidate`` (responses backed up across an invalidation),
       message model
     - passes (bench, commit 12a0d85)
   * - R3
     - A fetch is made stale and its access replays. The replay, or another
       lookup, merges onto the stale fetch and waits for a fill that is
       dropped, or takes the old fill as the answer to a new fetch.
     - high
     - Fetches carry entry index and generation. Merging skips stale fetches, a
       fill is written only for the generation its entry waits on, and a stale
       entry stays busy until its fill is dropped.
     - ``+test=fills`` (invalidations during outstanding and merged fetches),
       pipeline model
     - passes (bench, commit 12a0d85)
   * - R4
     - Reserving a channel 0 place at issue ties the two channels together. Two
       tiles deadlock with fills stuck behind remote lookups, and a stalled
       channel 0 stops even hits.
     - high
     - Only a lookup's response place is reserved at issue. A miss marks its
       entry and the chase unit sends the fetch when credit allows, without a
       slot. Fills are always taken, and a remote lookup that misses answers
       MISS.
     - ``+test=credits`` (channel 0 credit withheld for 300 cycles while hits
       stream), message model
     - passes (bench, commit 12a0d85)
   * - R5
     - The kit's SRAM model ORs writes. An invalidation cannot clear a valid
       bit, and power-up contents give unknown hits. The macros also keep their
       contents through ``rst_n``, and a stale entry survives a reset that
       dropped its pending invalidation.
     - high
     - ``odc_sram`` is simulated with the project's overwriting model, and the
       directory is swept invalid after ``rst_n`` (256 cycles) before any port
       accepts a transfer.
     - ``+test=resets`` (a reset holding a pending invalidation, from a random
       start state)
     - passes (bench, commit 12a0d85)
   * - R6
     - The partner leaves reset a cycle after the block and misses its first
       credit pulses. Credits leak until a two-flit fill stalls channel 1.
     - high
     - Both sides reset their credits to zero. The block returns its credits
       after the sweep and the partner at least 16 cycles after its release,
       more than the 3-cycle release difference.
     - ``+test=credits`` (partner release skewed by 0 to 3 cycles)
     - passes (bench, commit 12a0d85)
   * - R7
     - After a ``clk`` reset alone the ``clk`` copies hold defaults while the
       ring still reads hop limit 4 and epoch 7, so a five-hop chain completes.
       A ring reset alone can also take a word in reset as a write.
     - high
     - The configuration crosses as one word with a valid bit that a ring reset
       clears, and toggles are ignored while it is low. The word is sent again
       after either reset, and the ``clk`` side takes no lookup until it has
       one.
     - ``+test=ring`` (each reset alone after a configuration write, then a
       chain longer than the hop limit)
     - passes (bench, commit 12a0d85)
   * - R8
     - In the ECO revision a forwarding stub fetched from memory is still older
       than the migration epoch. It is fetched again without end, and its fill
       can land in a second way.
     - medium
     - The epoch check is masked on the fill pass, and a miss fills into the
       way that already holds its handle. The base revision chooses the fill
       way the same way.
     - The ECO bench's stale-forward run, with the ECO applied (a stale stub in
       memory)
     - passes on the ECO revision's RTL (``+test=stale``, sign-off bench of
       signoff/odc_eco.toml, 16 of 16 items, run eco-function at commit
       080b0d8, and the whole run eco5); the run fails with the fill pass's
       epoch mask removed
   * - R9
     - The in-flight table needs about 3,200 µm² at 32 entries and 4,800 µm² at
       48, more than a 45 µm central region holds. The placer then spreads both
       loops.
     - high
     - The central region is widened to at least 70 µm. Handles, state and
       comparators stay there, and the stored original requests go into the
       bands over the inner ways.
     - Placement run, with the table's placement density and the invalidation
       path's length reported
     - fails (table placement script, run owncheck-main on the layout of
       965f26f and the release run release-main of cd9e117: density 14.7%
       against 46.5%). Three placements that held the table in
       the central region or in a strip along the north band missed it
       (run record "In-flight table and outer ways in placement regions")
   * - R10
     - Gated port registers on separate taps arrive about 90 ps apart, and
       sign-off holds port registers within 56 ps (5% of the period) of their
       mean arrival.
     - high
     - Port registers are not clock gated and sit on matched branches, with a
       tap under each pin field.
     - Port skew at SS and FF after the tree, in sign-off's clocks check
     - passes (sign-off's clocks check, run base5 on the layout of 965f26f,
       port skew 12.4 ps; and the own port skew script on it: 8.8 ps at SS,
       12.2 ps at FF)
   * - R11
     - A 25 fF SRAM clock pin on a flop leaf gives slew well over the 60 ps
       limit.
     - medium
     - Each macro gets a separate BUFx12f leaf buffer at the flop leaves'
       depth.
     - Clock slew at the twelve macro clock pins after the tree, by the
       project's clock slew script
     - passes (own SRAM clock slew script: at most 25.9 ps at every corner, run
       owncheck-main on the layout of 965f26f; 26.2 ps on that of 71a1826)
   * - R12
     - With ``lsu_rsp_ready`` registered, a response leaves only every other
       cycle and throughput falls to about 500 lookups per 1,000 cycles.
     - medium
     - ``lsu_rsp_ready`` drives the response pop and the output register's load
       directly, within its 636 ps inside the block.
     - ``+test=workload`` (``FIGURE lookups_per_kcycle`` and the window with
       ``lsu_rsp_ready`` toggling), and port timing of ``lsu_rsp_ready`` in
       sign-off
     - passes (bench, commit 12a0d85)
   * - S1
     - A forwards to B and the access waits for B's fill. A migration update of
       A does not match, since only current handles are compared, and the
       access answers with B's location after the acknowledgement.
     - high
     - Each invalidation or migration update also marks all accesses that have
       hopped, and those restart from their original request.
     - ``+test=invalidate`` (an access that has hopped when an earlier handle
       of its chain is updated), pipeline model
     - passes (bench, commit 12a0d85)
   * - S2
     - Two tiles deadlock through the shared in-flight table. LSU misses fill
       both tables, their fetches wait for channel 0 credit, and channel 0 is
       full of remote lookups waiting for entries.
     - high
     - The last two entries are kept for channel 0 operations, which LSU
       lookups never take. Remote lookups then depend only on channel 1.
     - ``+test=full`` (the kept entries, remote lookups and stub fetches on
       channel 0 under a full table), message model
     - passes (bench, commit 12a0d85)
   * - S3
     - A fill requested before a ``clk`` reset arrives after it, while the same
       entry and generation wait again, and is written as the answer to a new
       fetch after an invalidation was acknowledged.
     - high
     - A 4-bit reset number, kept in the ring domain and advanced at each
       ``clk`` reset, is carried by fetches and fills, and fills with another
       number are dropped. Resetting both domains together requires an empty
       network.
     - ``+test=resets`` (a fill requested before a ``clk`` reset arriving after
       it), message model
     - passes (bench, commit 12a0d85)
   * - S4
     - In the ECO revision, with every response place taken, the fill's access
       waits and is issued again as an ordinary read with the epoch check
       active. The old stub is then fetched again without end.
     - medium
     - The fill's access always runs through R and S and takes its hop, even
       without a response place, and only then waits at its current handle.
     - The ECO bench's stale-forward run with every response place taken,
       ``+test=full`` for the base revision, and the message model
     - passes on the ECO revision's RTL (``+test=stale`` under full response
       back-pressure, and ``+test=full``, run eco-function at commit 080b0d8,
       and the whole run eco5)

Spare cell pool
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - Each way's cluster was anchored on its flag registers. Way 3's flags
       sit at x = 122 µm, 183 µm west of its tag macro, so its farthest spare
       lay 213 µm from the macro's epoch pins, and each way's cone also
       rebuilds 14 to 43 gates of the tag match. An estimate put the R stage
       90 to 250 ps later, beyond the 60 ps reserve.
     - high
     - Each way's cluster is anchored on the median of the tag macro's epoch
       outputs, the way's ``epoch_q`` registers and its ``forward_q``, and
       keeps out of the pin channels between macros. The plan states that the
       cone rebuilds part of the tag match. The flow now holds the reserve in
       every session, since the first pool left the base revision's R stage
       at 45.5 ps.
     - ``make r-stage`` on both revisions, and the metal-only stage's own R
       stage report
     - passes on the base revision (80.0 ps, pool-7) and in the metal-only
       stage (82.7 ps, eco-metal-1)
   * - P2
     - Only new nets longer than 70 µm took a spare buffer. About 90 existing
       nets gain 70 µm or more of new wire, and the reserve held 36 buffers.
     - medium
     - Any new net whose loads lie more than 70 µm from its driver, and any
       existing net whose new loads lie more than 40 µm from its old pins,
       takes spare buffers, the first beside its driver, and every net takes
       its first before any chain goes on. A gate that feeds several clusters
       is copied into each, so that no new net runs between clusters. Each way
       cluster and the select cluster hold two ``BUFx4`` of their own, and a
       field of four ``BUFx4`` every 12 µm lies over the registers that the
       change reads.
     - The metal-only stage's buffer count and load limits
     - passes: 235 spare buffers and 0 load limit violations (eco-metal-9 and
       -11); 75 violations before the field (eco-metal-3)
   * - P3
     - "The cluster of the first changed register" was not defined. Twelve
       inverters on the epoch bits feed three or four ways, and one ring gate
       feeds registers of both clocks.
     - low
     - Such a gate is copied into each cluster that it feeds, and the counts
       include the copies.
     - The metal-only stage's binding log (no cluster runs short)
     - passes (eco-metal-1)
   * - P4
     - The plan counted 26 spare ``clk`` flops where the pool has 28, repair
       had given two spare flops a stronger drive, and a spare flop with a
       97.5 µm scan hop could take a synchronizer's first stage.
     - low
     - The counts are corrected, every drive of a spare flop counts as one
       kind, and the binding adds a flop's scan hop to its distance.
     - ``make spare-check``
     - passes on the base revision (pool-7)
   * - P5
     - The Size paragraph gave one gate a way for the change, where the
       change maps to 344 gates and 9 flops.
     - low
     - The paragraph gives the mapped counts.
     - --
     - fixed in the plan
   * - P6
     - The floorplan section fenced the registers of ways 0 and 3, which the
       layout does not.
     - low
     - The section says that the ways are not fenced and why.
     - ``make check`` (regions of the placed layout)
     - fixed in the plan

Slot turns, merged lookups and the crossings
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Q1
     - The LSU streams while channel 0 brings INVALIDATEs back to back. A
       lookup that hops is marked by a change in every attempt and never
       finishes.
     - medium
     - Every hopped access is still marked, so that no change is missed on an
       earlier handle of a chain. Once a change has restarted accesses,
       channel 0 takes no further change until each of them has answered or
       waits on a fetch, and an access that waits on a fetch keeps it,
       its fill takes its slot despite the mark, and the access restarts
       when the fill is written.
     - ``+test=invalidate`` (hopped lookups against steady invalidations;
       fill of a hopped lookup against a stream of invalidations)
     - passes (bench, commit d56e7ff)
   * - Q2
     - An LSU replay held in the one stage register through channel 0's turn
       would block the merged passes behind it.
     - medium
     - The plan states that the stage register is loaded in every cycle, and
       that an access it held that did not take the slot is read again later.
     - ``+test=fills`` and ``+test=invalidate`` (merged lookups while
       channel 0 streams)
     - fixed in the plan
   * - Q3
     - The Ordering row gave a fairness bound in slots, which the ports cannot
       show, and REPLAYS did not say whether a request that lost its slot
       counts.
     - low
     - The slot bound stays in the specification with the S slots named, and
       REPLAYS counts restarts after a change only.
     - --
     - fixed in the plan
   * - Q4
     - A merged pass that must respond without a response place is read
       again as a replay, misses after a fill that was not valid, and fetches
       again, against "one fetch is sent".
     - high
     - A merged lookup is woken at the fill and replays like any other, only
       with a response place. It keeps the fill's outcome, so after a fill
       that was not valid it answers NO_OBJECT and does not fetch again. The
       row says one fetch is sent while it is live.
     - ``+test=full`` (every response place taken)
     - fixed in the plan
   * - Q5
     - Read literally, the chase unit held the fill until every merged access
       was issued, which never happens once a change restarts one of them.
     - high
     - The fill is no longer held for merged accesses. The chase unit frees
       it in its own slot, and the merged accesses replay from the table.
     - ``+test=fills`` and ``+test=resets``
     - fixed in the plan
   * - Q6
     - "The next fill waits in the receive buffer" contradicted "a fill never
       waits for a directory slot" and gave no bound.
     - medium
     - A fill's buffers wait only for the slot of the fill before it, and
       channel 0 takes no change while a fill waits for its slot.
     - ``+test=fills`` (fill credits beside merged lookups) and
       ``+test=invalidate`` (fill against a stream of migrations)
     - passes (bench, commit 0c45715)
   * - Q7
     - A miss on the handle in the first pass's slot, or after it, was not
       stated: it could merge onto a fetch that has already filled.
     - medium
     - The fetch stops being live in the fill's slot. A miss in that slot is
       replayed as if the fill had written its set, and a later miss fetches.
     - ``+test=fills``
     - fixed in the plan
   * - Q8
     - The stale-read rule, read literally, replayed a merged pass that meets
       a write to its set.
     - low
     - A fill pass, and a merged lookup's replay after a fill that was not
       valid, are never replayed for a stale read. A merged lookup's read of
       the fill's way after a valid fill is an ordinary read.
     - ``+test=fills``
     - fixed in the plan
   * - Q9
     - The Ordering row let a remote lookup merge onto an LSU fetch, which
       would tie the kept entries to channel 0 credit.
     - medium
     - The row names LSU lookups, and remote lookups answer MISS at once.
     - ``+test=full`` (remote lookups under a full table)
     - fixed in the plan
   * - Q10
     - The configuration crossing's rule for a write while a toggle is out
       was not stated, and STATUS[0] could read 1 between the return and the
       next word.
     - medium
     - Writes while a toggle is out are sent as one word once it returns, and
       STATUS[0] stays 0 while one waits.
     - ``+test=ring`` (2 to 6 writes in consecutive ring cycles)
     - passes (bench, commit 64812dc)
   * - Q11
     - After a ring reset alone, following an odd number of words, the word
       sent after the reset flipped the toggle to the value already returned,
       and STATUS[0] read 1 before the clk domain had the reset values.
     - high
     - The toggle takes the returned value during a ring reset, and
       STATUS[0] also needs the word to have been sent since the reset.
     - ``+test=ring`` (STATUS after a ring reset alone, four rounds)
     - passes (bench, commit 64812dc)
   * - Q12
     - The counter crossing's hold and its behaviour in each reset were not
       stated, so ``rst_n`` could tear a copy.
     - medium
     - The snapshot changes only after its toggle has come back, in a
       ``clk`` reset too, and the ring side returns every toggle.
     - ``make ring-bench`` (2,000 ``clk`` resets in the copy window, ring
       resets and both)
     - passes (commit 64812dc)
   * - Q13
     - "At most 32 ``ring_clk`` cycles old" was not stated around a long
       ``rst_n`` or right after a ring reset.
     - low
     - The interface states both: the copies go on through ``rst_n``, and a
       counter reads 0 for at most 8 cycles after a ring reset alone.
     - --
     - fixed in the plan

