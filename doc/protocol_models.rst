Protocol models
===============

The ordering and replay rules of the object location directory cache are
checked with two Murphi models. The models were written at the same time as the
RTL of ``odc_ift``, ``odc_select`` and ``odc_chase``, not before it, and the
places where the RTL differs from them are listed under `Against the RTL`_. The message model treats the block of each tile
as one unit that takes one message at a time, and checks what the load-store
units, the blocks, the network and the home memory exchange. The pipeline model
steps one block cycle by cycle through the stages I, R, S and F, with its
in-flight table, its response places and one set of the directory. Both are
explicit-state models checked by rumur, each at the smallest size at which
requests collide.

Every rule that the models found necessary is a constant named ``RULE_...`` at
the top of its model. With all of them true the models pass. Each one set false
brings back the counterexample that it closes, and ``make model-counterexamples``
checks that it does.

Running the models
------------------

The models need rumur (``apt-get install rumur``). The make targets install
nothing, and stop with a message when rumur is missing.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - What it does
   * - ``make model``
     - Generates the C verifier of each model with rumur (4 threads), compiles
       it with ``cc -O2 -mcx16`` and runs it with a time-out of 300 s. It fails
       on any error, deadlock, liveness violation, crash or time-out, and on a
       log without a state count.
   * - ``make model-counterexamples``
     - Switches off each rule in turn (one verifier thread, so the traces
       repeat), and fails unless the model then reports the error that the rule
       closes.

Everything is built in ``build/model/``. The log of each run is
``build/model/NAME.log``, and the counterexample runs leave their models, logs
and traces in ``build/model/counterexamples/``. Neither target runs in CI.

Message model
-------------

``model/odc_messages.m`` holds two tiles and one home memory on a network with
two virtual channels.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - What the model holds
   * - Load-store unit
     - Lookups of handle A or B, at most two per tile in a run. It takes a
       response whenever it likes, or holds it.
   * - Core
     - Remote lookups to the other tile, sent through the network interface
       of its own tile, and their responses.
   * - Block
     - A directory of one entry per handle, two in-flight entries of which the
       last is reserved for channel-0 operations, the generation bit and stale
       flags of each entry, the reset number, one LSU response place, and a
       channel-1 transmit queue of two places in commit order. It takes a
       lookup, a remote lookup, an update or a fill in one step.
   * - Network interface
     - A transmit credit and a partner buffer of one message for each channel.
       Each receive buffer holds one message. A fill is one message.
   * - Network
     - One in-order queue of two messages for each channel, shared by all
       nodes. Channel 0 stalls at its head when the destination's buffer is
       full. Every channel-1 receiver always drains.
   * - Home memory
     - The stubs of A and B. It migrates A to B (A becomes a forwarding stub
       and B an object), then relocates B. For each it changes memory first,
       sends the update to both tiles and waits for both acknowledgements. It
       answers a stub fetch from memory as it is when the fetch arrives.

The start state picks one of two traffic mixes. In the updates mix tile 0 takes
two LSU lookups, tile 1's core sends one remote lookup to tile 0, the home
makes both updates, and tile 0's clk domain can be reset once. In the channel-0
mix both tiles take two LSU lookups, tile 1's core sends two remote lookups to
tile 0, and the home makes no update.

A message that a state does not expect is an error: a fill that no entry waits
for, a remote response or acknowledgement that nobody waits for, and any
message on the wrong channel or at the wrong node.

An update restarts the accesses at its handle and those that have hopped. An
access that waits on a fetch of another handle and is marked only for its hop
keeps the fetch, and restarts once its fill has been written. A block takes no
update while an access that an update restarted waits to be issued again.

The model leaves out the pipeline and its timing, flits and the four-flit
buffers, bounds and rights faults, merging of misses (a tile has one LSU entry),
configuration words, updates from more than one home, a ring reset, the credit
return delay after a reset, and a reset while a request to the tile is
outstanding (see decision 12 below). The directory has one entry per handle, so
ownership is checked only in the pipeline model.

Pipeline model
--------------

``model/odc_pipeline.m`` steps one block. Each firing of the rule ``clock`` is
one clk cycle, with the replacement choice as its input. The LSU presents a
lookup and takes a response between cycles, and the skid register takes a
lookup only after a cycle that began with it empty. The network, the home
memory and the ring also act between cycles, so they can take any number of
cycles.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - What the model holds
   * - Directory
     - One set of two ways. Handles A, B and C all fall into it.
   * - Stages
     - I (the slot arbiter), R, S and F, one operation each. An operation in S
       that hops or writes takes the slot of its own cycle. The epoch is
       compared in R.
   * - In-flight table
     - Two entries with original and current handle, hop count, response
       place, fetch state, generation bit, fill way, the entry that a merged
       access waits on, what its next replay reads (the set, the fill's way or
       nothing), and flags for a fetch kept for a mark, for a restart, for a
       fetch that a configuration word closed and for a merged access that
       must read the set at the fill, plus the stale flag and handle of each
       generation.
   * - Compare ports
     - The compare of a change against every current handle and every access
       that has hopped, at its issue and again in S, registered for the next
       cycle. The S compare of a miss against live fetches.
   * - Response places
     - One place, reserved at issue, released by a miss, and held by a
       committed response until the LSU takes it.
   * - Channels
     - One channel-0 credit for stub fetches, returned at any time. Fills come
       back in order into a receive buffer of two fills, and a fill is freed
       in its slot. A change arrives at the head of channel 0.
   * - Home and ring
     - Memory holds A forwarding to B, and objects B and C.

The start state picks one of four kinds of traffic. In the changes traffic the
LSU makes two lookups of any handle. The home makes one change: A migrates to
C, B migrates to C, B is relocated, or A is moved to C in memory and retired by
raising the migration epoch without an update. The ring can also raise the
epoch once with memory unchanged, and the clk domain can be reset once. A
raised epoch reaches the clk domain as a configuration word. The epoch is
compared with the new value from the next cycle on, and at the end of that
cycle the word closes each fetch that has left (decision 14).

In the stream traffic the directory starts with A in way 0, the LSU makes two
lookups of A or B, and the home sends migrations of A to B without end, each of
which rewrites the entry of A with what it already holds. Every change marks
the accesses that have hopped and blocks the slots around its write, but no
stub changes, so the stream checks the bounds on waiting in `Properties`_. It
has no reset, no epoch change and no acknowledgement.

In the fills traffic the set starts empty, the LSU makes three lookups of any
handle, and the home migrates A to C once, with no epoch change and no reset.
The third lookup is what P10 needs. With two lookups and one change, as in the
changes traffic, that case does not arise.

In the configuration traffic the directory starts with A in way 0, the LSU
makes two lookups of A or B, and the ring writes HOP_LIMIT with the value that
it holds, without end and at most once a cycle. There is no change, reset or
epoch change, so the traffic checks that a miss is answered by one fetch however
often configuration words arrive.

The hop limit is 1, so a lookup of A after B has migrated to C ends in a
hop-limit fault. The epoch check of the stale-forward ECO revision is always
in. The base revision is the same model with the epoch never raised, so both
revisions are covered by one run.

The model leaves out remote lookups and the reserved entries, the channel-1
transmit credit (an acknowledgement always leaves), a second change in the
changes traffic, other sets and the other two ways, the 256-cycle sweep (a
reset is one step), a ring reset, bounds and rights, and out-of-order answers
from memory. Memory never holds a stub that is not valid, so the NO_OBJECT
answer of a merged access after such a fill is in the model but never reached.
The LSU makes at most two lookups in a run, and three in the fills traffic.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Property
     - Message model
     - Pipeline model
   * - Ownership: a handle is never in two ways of a set
     - holds by construction (one entry per handle)
     - invariant over the two ways, and every line must hold a stub that its
       handle had in memory
   * - Data: no access completes with a location older than the last
       acknowledged update of any handle on its chain
     - checked when a response leaves ``lsu_rsp`` or a remote response leaves
       channel 1
     - checked when a response leaves ``lsu_rsp``
   * - Retired stubs: no lookup taken or restarted after a raised epoch is in
       force answers with a stub that the raise retired (a lookup in flight
       during the raise may still use it)
     - not modelled
     - checked when a response is committed in F
   * - Order: an acknowledgement never leaves before a response committed
       before its write
     - checked against the LSU response. Remote responses share the channel-1
       queue with acknowledgements, in commit order.
     - checked when the acknowledgement leaves
   * - Deadlock freedom
     - no state without a move, and every state can reach a state with no
       access, remote lookup or update in flight
     - every state can reach a state with no access, request or change in
       flight
   * - Fetch without end
     - an access never fetches the same handle twice between restarts
     - an access never fetches a handle again while it still finds the line
       that it filled itself, unless it has since waited for a response place,
       missed at its fill's way or waited on a fetch that a configuration word
       closed
   * - Bounded waiting
     - not modelled
     - in the stream traffic, a fill waits at most 3 cycles for its slot from
       its arrival, and an access is restarted at most once between two
       fetches that it waits on. In the stream and configuration traffic a
       lookup waits on one fetch at most.

A chain's versions are ghost fields. Each stub in memory carries a version, each
access records the version of every stub it used, and the home records the
version that each tile acknowledged. A change that marks an access at its
issue and again in S counts as one restart.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 15 35

   * - Model
     - States
     - Rules fired
     - Time
     - Remark
   * - ``odc_messages``
     - 965,375
     - 3,347,922
     - 22 to 25 s
     - state of 588 bits, about 3 s of search and the rest for the liveness
       property
   * - ``odc_pipeline``
     - 1,793,687
     - 6,663,113
     - 48 to 52 s
     - state of 383 bits, about 9 s of search and the rest for the liveness
       property

The times are wall clock for the verifier alone on the 15-core build machine,
with 4 threads, over several runs while other work shared the machine. Each
verifier takes a further 10 to 18 s to compile. The state counts repeat exactly
from run to run. Of the pipeline model's states, the fills traffic adds about
289,000 and the configuration traffic about 1,100.

Both models were cut down to stay under the time-out. The message model, first
run with both tiles under LSU and remote traffic and every update at once, was
stopped at 62 million states after 300 s, so its traffic was split into the two
mixes. Before the reset and the migration of B were added, the pipeline model
took 1.4 million states and 299 s with three LSU lookups per run, and 1.0
million states and 189 s with two updates per run, so it was cut to two
lookups and one update. With three lookups the changes traffic takes 11.4
million states and 343 s, over the time-out, so the third lookup is kept to the
fills traffic, which has one change and no reset or epoch change.

The pipeline model first took the LSU request and ``lsu_rsp_ready`` as inputs
of its clock rule, which then had sixteen instances to try in every state.
With the marks and holds of the merged-lookup rules that took 426 s for 3.2
million states, nearly all of it in the liveness check. The LSU now acts in
rules of its own, which brought the same traffic to 79 s. Splitting the changes
traffic into separate mixes for the updates and for the epoch took only 0.73
million states, at a time when a configuration word restarted every access,
but lost counterexample P10, which then needed a change and a configuration
word in one run. P4 still needs both.

Decisions
---------

The models needed the following decisions. They belong in the interface
specification.

1. Updates (``INVALIDATE`` and ``MIGRATE``) take no in-flight entry. A block
   takes an update from its channel-0 buffer only when a channel-1 transmit
   place is free for the acknowledgement.
2. An update is never replayed. Its write covers the whole line, tag word
   included, in the way where its read found the handle, and nothing is written
   when the handle was absent. The issue compare makes this safe, because no
   fill of the handle can be written between the read and the write.
3. The acknowledgement waits for every LSU response in the response queue at
   the end of the write cycle. A response committed in the cycle of the write
   counts as committed before it.
4. The replay of an operation whose set was written after its read applies to
   lookup passes in S (first issue, reissue, hop, and a merged access's read
   of its fill's way). A write in the slot of the S cycle itself (a fill
   granted in that cycle) counts. The replayed lookup is reissued at its
   current handle and hop count, and keeps its response place and what it
   reads. A fill pass, and a merged access that answers NO_OBJECT after a fill
   that was not valid, are never replayed for this, because neither reads the
   set.
5. The merge compare in S reads the in-flight table as registered at the start
   of the cycle, and matches live fetches only. A merged access records the
   owner's entry. In the fill's slot the fetch stops being live, and each
   merged access waits to replay in the LSU's turn with a response place.
   After a valid fill it reads only the way that the fill took, with the epoch
   check off, and after a fill that was not valid it answers NO_OBJECT without
   a read. If the fill's way no longer holds its handle, it reads the whole set
   again before it fetches.
6. A change marks the accesses at its handle and every access that has hopped,
   at its issue and again in S. A marked access keeps its in-flight entry and
   its response place, if it has one, and waits to be reissued from its
   original request. An access that waits on a fetch, its own or one that it
   merged onto, and is marked only for its hop keeps the fetch. It restarts in
   the fill's slot, after the fill is written. A new fetch from an entry takes
   the generation that has no stale fetch outstanding, and waits while both
   have one.
7. The slot goes, in this order, to the S-stage hop or update write, a live
   fill at the head of the channel-1 buffer, and then to channel 0 and the LSU
   side in turn, where the LSU side offers the waiting access in the lowest
   entry before a new LSU lookup. The fill waits in the slot after a change's
   issue and in the slot after its write. A fill that is stale or carries
   another reset number is dropped at the head of the buffer without a slot,
   one per cycle.
8. A fill pass reserves a response place at its slot when one is free. Without
   one it still runs and takes its hop, and waits at its current handle only
   when it must respond.
9. A miss fills into the way that holds its handle, else an invalid way, else
   the replacement choice. The fill is written into that way even if another
   handle was written there since the miss.
10. The chase unit sends at most one stub fetch per cycle.
11. A remote lookup needs a free in-flight entry (reserved ones included) and a
    channel-1 transmit place at issue, and never fetches.
12. A clk reset of one tile alone loses every update and remote lookup that the
    block holds, and every acknowledgement and remote response that it has not
    sent. The runtime must therefore have no update, remote lookup or
    acknowledgement of that tile outstanding when it resets the tile. Stub
    fetches may be outstanding, because the reset number drops their fills.
13. A fill with the current reset number that matches neither a waiting entry
    nor a stale fetch is dropped and its buffers returned. The protocol never
    produces one, so the testbench reports it as an error.
14. A configuration word that reaches the clk domain marks no access and
    restarts nothing. At the end of that cycle it closes each fetch that has
    left. The fetch's own access and the accesses that merged onto it before
    take its fill as in decision 5. An access that merges onto a closed fetch
    waits for the same fill and then reads the whole set with the epoch check
    on, so no lookup taken or restarted after a raised epoch answers with a
    stub that the raise retired. The epoch is compared in R, and a forwarding
    entry older than the epoch is a miss at the hop limit as well.
15. Channel 0 takes no change in the slot after another change's issue, none
    while a live fill waits for its slot, and none while an access that a
    change restarted is issued or waits to replay. Only a mark by the fetched
    handle keeps a fill from its slot, and that mark makes the fetch stale. A
    mark for the hop alone leaves the fill waiting, so the hold also covers
    the fills of accesses that have hopped. The hold on a restarted access
    ends when it answers or waits on a fetch, so it lasts while the LSU holds
    back responses.

Against the RTL
---------------

The RTL was compared with these decisions by reading. It follows them except
in the places below. In the first three the interface specification states
what the RTL does, and the models do not check these rules of the RTL, so
``make rule-proof`` proves them on the RTL itself.

* Fill way (decision 9). The RTL decides the way at the fill, from the ways
  that the miss found vacant and that later tag writes left vacant, because
  deciding at the miss let two misses in one set fill the same way (the
  testbench's fills run). The pipeline model, with one waiting miss in its set,
  cannot show that case.
* Slot order (decision 7). The RTL also gives a remote lookup's waiting
  replay the slot before channel 0 and the LSU side, and the model has no
  remote lookups.
* Remote lookups (decision 11). The RTL gives a remote lookup only one of the
  two entries kept for channel 0, never an LSU entry.
* Hold while a response place is missing (decision 15). The RTL's hold
  leaves out a restarted access that waits to replay while no response place
  is free, so that the LSU's response rate does not set channel 0's, and the
  interface states that. The model holds channel 0 for it too, so its bounds
  do not cover an LSU that holds back its responses.
* Restart timing (decisions 6 and 15). A mark in the model restarts the access
  at the end of the cycle of the compare, and the hold on channel 0 acts from
  the next cycle. The RTL restarts it one cycle later, and its hold acts two
  cycles after the restart, so a change taken in that gap can mark the access
  again before its walk begins. The bounds of the stream traffic hold for the
  model's timing. An owner that kept its fetch restarts in the model at its
  fill without a pass, where the RTL issues the pass and the mark kills it in
  the next cycle.

A further rule, the order in which the in-flight table reads its waiting
replays, is not a decision of the models. The specification named the oldest
replay, the RTL reads them in turn, and the specification's section "Slots"
now states the RTL's order, which ``make rule-proof`` proves as well.

Proofs on the RTL
~~~~~~~~~~~~~~~~~

The rules of the RTL that the models leave unchecked are proved on the RTL
itself with SymbiYosys, outside integration. Each proof runs on a copy of the
RTL under ``build/formal/`` into which the rule's assertions are patched. Where
an induction needed more than the rule, the lemmas are assertions of their own
(``*_lemmas.patch``) and are proved with it. Each rule also has one or two
broken copies, which carry the rule's assertions without the lemmas and a
patch that breaks the rule, and a bounded search (``abc bmc3``, up to 120
steps) must find a counterexample on each of them. A target fails unless every
proof ends in ``DONE (PASS, rc=0)`` and every search in ``DONE (FAIL, rc=2)``,
each run within its 1800 s time-out. Every patch is applied with
``--fuzz=0``, so a patch that no longer matches the RTL stops the target. The
patches are in ``tests/formal/remote_entries/`` and ``tests/formal/rtl_rules/``,
and the logs are ``RULE/good/*.log`` and ``RULE/PATCH/bmc.log`` under
``build/formal/rtl_rules/``, ``rtl_rules_eco/`` and ``rtl_rules_eco_fill/``.

``make entry-proof`` proves by PDR (``abc pdr``) that entries 46 and 47 are
never in FETCH or MERGE and hold no stale fetch, and that no LSU lookup holds
either of them in the stage register, R or S. Its broken copy lets a remote
lookup miss. ``make rule-proof`` proves the eight rules in the table below,
and ``make rule-proof-eco`` proves all of them but the fill way on the ECO
revision's RTL.

The formal top is the same for every proof. Both clocks, ``rst_n``,
``ring_rst_n``, ``test_mode`` and every data input are free, so a proof also
covers resets and credits at any time. Every register starts at zero, with
the block idle and the directory empty as after the sweep. The SRAM model
reads free data. In the rule proofs it keeps the valid bit of the four tag
words of set 0xA5, which only the fill way proofs need. The remote lookup,
slot order and change proofs leave ``scan_en`` free. The others hold it at 0,
the functional mode of the interface specification, because a scan shift
loads every gated register, the read pointer, the handles and the hop limit
among them.

Except where a figure names another RTL, the figures come from two runs on
the RTL of 964580d. The run of 821cd97, with the proof files of that commit,
gave the fill wait and fill take rows (``make rule-proof`` 2,646 s and
``make rule-proof-eco`` 1,980 s, side by side, with at most 4 solver
processes). Every other proof and broken copy ended there as in the run of
8843737, which gave their times (``make entry-proof`` 128 s,
``make rule-proof`` 2,441 s and ``make rule-proof-eco`` 1,729 s, side by side,
with at most 5 solver processes). The proof files of those rules are the
same at both commits. Times are the wall clock of each SymbiYosys run. Every
proof ended in ``DONE (PASS, rc=0)`` and every broken copy in
``DONE (FAIL, rc=2)`` on an assertion of its own rule. In ``make entry-proof``
the proof passed in 40 s and the broken copy failed at step 12 in 85 s.

In the table, k-induction is ``smtbmc`` with Yices at depth 3, and each broken
copy is named by its patch.

.. list-table::
   :header-rows: 1
   :widths: 12 52 14 22

   * - Rule
     - Property proved
     - Proof
     - Broken copies
   * - Remote lookups
     - A remote lookup from channel 0 is issued into entry 46 or 47 only, and
       only while that entry is free (not busy and with no stale fetch) and a
       channel 1 transmit place is free. An LSU request is never given entry
       46 or 47. In the stage register, R, S and F, every remote lookup holds
       entry 46 or 47, and every LSU lookup a lower entry.
     - PDR, 40 s
     - ``remote_lsu_entry``, where the remote lookup takes the LSU's free
       entry, fails at step 6 (78 s).
   * - Slot order
     - At most one operation gets each slot, and none while the sweep runs or
       an operation in S takes the slot. A fill in the stage register whose
       entry is not marked gets the slot, except the slot after a change's
       issue or write. Otherwise a remote lookup's replay in the stage
       register gets it when it has a channel 1 place. Channel 0 and the LSU
       side get the slot only when neither of these wants it. Channel 0 wants
       it with a channel 1 place, and in addition a free entry 46 or 47 for a
       remote lookup. For a change it also needs a last slot that was not
       another change's issue, no fill waiting in the stage register and
       ``change_hold`` low. The LSU side wants it with an LSU lookup's replay
       in the stage register and its response place, which goes first, or a
       request taken in the last cycle and a response place. When both want
       it, the one that did not get the last slot given to either of them
       gets it. No slot stays unused while any of these wants it.
     - k-induction, 23 s
     - ``slot_replay_first``, where every staged replay ranks above channel
       0, fails at step 14 (96 s). ``slot_lsu_first``, where the LSU always
       goes before channel 0, fails at step 12 (89 s).
   * - Replay order
     - The table reads the accesses that wait to replay with their response
       place in turn, from the entry after the last one read. For a watched
       entry, any one of the 48, chosen at the first clock edge and then held:
       from a cycle in which it waits with its place, and for as long as it
       keeps waiting, no other entry is read twice for replay before it is
       read. A merged entry that its fill has woken waits as any other does.
     - k-induction, 273 s
     - ``replay_lowest_first``, where the table reads the lowest waiting
       entry first, fails at step 18 (129 s).
   * - Merge
     - A merged entry waits on a busy entry in FETCH whose handle is that of
       the merged entry's own miss. Once that fetch is sent, its generation is
       not stale, so the fill that the merged entry waits for is written and
       not dropped. Before it is sent the generation can still be stale from
       an earlier fetch, whose fill is dropped as it arrives. The lemmas add
       that the merged entry and its owner compare alike with a change, so
       that a mark by handle that restarts the owner restarts both.
     - k-induction, 35 s
     - ``merge_keeps_waiting``, where a merged entry keeps waiting through a
       mark by its handle and its owner restarts without it, fails at step 22
       (163 s).
   * - Change (the hold on channel 0)
     - Channel 0 is granted no invalidation or migration update while a fill
       waits in the stage register or ``change_hold`` is high.
       ``change_hold`` is high exactly in the cycle after one in which a busy
       entry that a mark has restarted since its allocation walks its chain
       (it is issued, or waits to replay with its response place free).
     - k-induction, 20 s
     - ``change_fill_waits``, where channel 0 ignores the waiting fill,
       fails at step 20 (91 s). ``change_hold_ignored``, where it ignores
       ``change_hold``, fails at step 14 (68 s).
   * - Fill wait
     - A fill that waits in the stage register, not blocked by a mark, gets
       the slot within 50 cycles. While it waits, S takes at most 16 slots in
       a row (two lookups of at most 8 hops each), and at most 2 free slots go
       to others, in the slots after a change issued before the fill began to
       wait. The lemmas bound the hop limit and every hop count at 8.
     - k-induction, 21 s
     - ``change_fill_waits`` fails at step 28 (127 s).
       ``fill_wait_hop_past_limit``, where a lookup may hop once past the hop
       limit, fails at step 44 (570 s).
   * - Fill take
     - A fill that the chase unit holds for a live fetch gets the slot within
       51 cycles, and at most 3 slots that S leaves free go to others
       meanwhile. The fetch is live while its entry is busy in FETCH and has
       sent it in the fill's generation, and the fill is of the current
       reset. Nothing is assumed about channel 0 or the lookup's hops.
     - k-induction, 22 s
     - ``fill_take_blocked_by_hop_mark``, where a mark for an earlier handle
       of a hopped lookup's chain blocks the fill, fails at step 30 on the
       free slot count (222 s).
   * - Fill way
     - A fill into set 0xA5 writes exactly one way. While the set has a
       vacant way it writes the lowest one, and only when none is vacant does
       it write the way that the round-robin counter names. The counter
       advances at that fill and at no other fill into the set. Only a fill
       writes, in its own slot, which goes to the staged entry that waits on
       its own fetch, and it writes unless its tag word is not valid. The
       replay of a lookup merged onto that fetch writes nothing.
     - k-induction, 169 s
     - ``fill_way_highest``, where the fill takes the highest vacant way,
       fails at step 20 (112 s). ``fill_way_merged_write``, where a merged
       lookup's replay writes the fill again, fails at step 24 (325 s).

The replay order proof is about the read port. Whether the replay that is read
then gets the slot is the slot order proof's.

The merge proof watches entry 2 waiting on entry 1. The table treats its LSU
entries alike, which was read in the RTL and is not proved, and entries 46 and
47 never merge or fetch, so the pair stands for every pair. With the watched
entry chosen freely, the induction ran past its 1800 s time-out (3ea6c61).

The live fetch of the fill take rule is the RTL's ``fill_expected`` without
the mark of the entry's own handle, after which the fetch ends in the next
cycle. Its bound
is the fill wait bound plus the cycle in which the fill is read into the
stage register, and its lemmas restate the fill wait rule and its lemmas. They
add that a live fill is in the stage register in each cycle after its first
and waits there unless a change of its own handle marks it, and that such a
mark comes only with the write of a change issued before, in the first two
slots of the wait. The broken copy brings back ``stage_blocked`` and
``fill_match`` of the RTL before 964580d, where a mark for an earlier handle of
a hopped lookup's chain held the fill. Its search fails on the free slot count,
because a wait past 51 cycles lies deeper than the 120 steps reach at two
steps a cycle. The assertions have a proof of their own because in the fill
wait proof they slowed the search on the hop copy to 1,179 s (1,441 s on the
ECO revision) against its 1800 s time-out.

The fill way proof holds under three conditions, and you should read it with
them.

* ``scan_en`` is held at 0, since a scan shift can change a waiting entry's
  handle under it.
* No configuration word brings a new reset number while the ``clk`` domain is
  configured. The number changes only in the word that ends a ``clk`` reset,
  before any lookup. A reset shorter than its minimum length, or one that the
  test bypass ends between edges, can bring a new number while fills are
  held, and the interface's reset lengths rule that out.
* It covers the runs in which no hop has found its handle forwarding in two
  ways. The free read data can show that, which the specification rules out,
  and the hop then reads another set than its successor's. Whether a handle
  is ever held in two ways (the ownership property) is not proved on the RTL.
  The pipeline model checks it in its one set.

The RTL handles every set alike, which was read in the RTL and is not proved,
so set 0xA5 stands for all of them. In the base revision a miss never finds
its handle, so the first choice of decision 9 (the way that already holds the
handle) never applies, and a lemma of the proof shows that no waiting miss
records it.

In ``make rule-proof-eco`` each copy is patched by the ECO's RTL patch first,
which is unchanged since 9a90d59, and then by the rule's patches. Every proof
of that target passes, and each of its broken copies fails at the same step as
on the base revision. The last row is the ECO revision's own fill way rule
(``make rule-proof-eco-fill``), which was not run on 964580d, although its
patches apply there.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Rule
     - Proof on the ECO revision
     - Broken copies
   * - Remote lookups
     - PDR, 41 s
     - step 6 (81 s)
   * - Slot order
     - k-induction, 22 s
     - steps 14 (93 s) and 12 (88 s)
   * - Replay order
     - k-induction, 291 s
     - step 18 (164 s)
   * - Merge
     - k-induction, 33 s
     - step 22 (159 s)
   * - Change
     - k-induction, 23 s
     - steps 20 (100 s) and 14 (76 s)
   * - Fill wait
     - k-induction, 20 s
     - steps 28 (114 s) and 44 (389 s)
   * - Fill take
     - k-induction, 19 s
     - step 30 (252 s)
   * - Fill way, the ECO revision's rule
     - k-induction, 357 s, on the RTL of 9a90d59
     - On the RTL of 9a90d59, ``fill_way_merged_write`` fails at step 24
       (289 s), and the search on ``fill_way_eco_vacant`` reached step 26 at
       its 1800 s time-out without a counterexample.

The base revision's fill way proof is not run on the ECO revision, because its
rule differs there. A lookup that meets a stale forwarding entry misses while
a way holds its handle, and its fill writes that way, which the base
revision's assertions and lemmas rule out. When ``make rule-proof-eco`` was
added (4ef1feb), the induction failed there on the lemma that a way holds the
handle only when it hits or forwards (``way_holds == (way_hit | way_forward)``).

``make rule-proof-eco-fill`` states the ECO revision's rule instead. A fill
into set 0xA5 whose miss found its handle in a way writes the lowest way that
held it then, as the ways' own outputs in S showed it, and does not advance
the round-robin counter. Any other fill follows the base revision's rule. The
lemmas are the base proof's, with "a way that hits or forwards holds the
handle" in place of the equality above, and, for each entry waiting on a
fetch in the set, its recorded fill ways equal to the ways that held its
handle at its miss, or else to the vacant ways. The figures in the last row
of the table come from the runs of 044a241 and 8d01f57. The broken copy
``fill_way_eco_vacant`` records the vacant ways at a miss even when a way holds
its handle. The harness starts with the directory empty, so a counterexample
needs a fill into the set before the miss that meets the stale forwarding
entry, which takes two misses, fetches and fills, where ``fill_way_highest``
fails at step 20 with one. The target therefore fails, and it stays a listed
miss. That the branch that the rule adds is ever taken is not shown, so the
ECO revision's fill way counts as not proved.

Still unchecked on the RTL are the ownership property in both revisions and,
until its broken copy is shown to fail, the fill way rule of the ECO revision.

Apart from the fill wait and fill take bounds above, the numeric bounds come
from the pipeline model, for its two lookups in one set. In the stream
traffic, with changes that never stop, a fill waits at most 3 cycles for its
slot (the slot after a change's issue, the slot of its write and the slot
after that), a lookup is restarted at most once between two fetches that it
waits on, and a lookup of A or B waits on one fetch at most. In the
configuration traffic, where the ring writes ``HOP_LIMIT`` without end, a
lookup also waits on one fetch at most, so each miss is answered by one fetch
(see `Properties`_). Elsewhere the liveness property shows only that every
access can still finish. With a replacement choice that always evicts the line
that a waiting access is about to read, the access fetches again after each
eviction, so that bound depends on the replacement policy.

Counterexamples
---------------

Each counterexample below is what rumur reports with the named rule switched
off. The search is breadth first, so each counterexample is a shortest one. A,
B and C are handles, and X, Y and Z are accesses.

Three rules have no switch, because the models still pass without them. In the
pipeline model's one set, the replay of decision 4 catches every access that
the compare in S marks. The message model's kept fetch and its hold for a
restarted access matter only for progress under changes that never stop, and
its updates end.

M1. ``RULE_RESERVED_ENTRIES`` in the message model (updates mix, 8 steps)
   The LSU of tile 0 looks up A twice, and both misses take an in-flight entry.
   A remote lookup from tile 1 fills the channel-0 buffer of tile 0 and waits
   for an entry. The home migrates A and sends ``MIGRATE`` to both tiles, which
   fills the shared channel-0 queue with the one for tile 0 at its head. The
   stub fetch of tile 0 cannot leave the partner buffer, so no fill comes. The rule that
   fixed it keeps the last entries for channel-0 operations.

M2. ``RULE_RESERVED_ENTRIES`` with ``HOME_UPDATES`` false (channel-0 mix, 11 steps)
   Both tiles take both entries with misses on A. The core of tile 1 sends two
   remote lookups to tile 0. The first waits in the buffer of tile 0 for an
   entry, and the second heads the shared channel-0 queue with the first stub
   fetch of tile 0 behind it. The other fetches wait in the partner buffers. Neither tile gets a fill, so both tiles deadlock. Fixed by the same
   rule.

M3. ``RULE_ACK_AFTER_RESPONSES`` in the message model (11 steps)
   Tile 0 fills A and commits the response to its LSU, which holds it. The home
   migrates A, and tile 0 rewrites A and queues the acknowledgement, which
   leaves while the response with the old location of A is still queued. Fixed by
   the acknowledgement's wait for earlier responses.

M4. ``RULE_RESET_NUMBER`` in the message model (9 steps)
   Tile 0 sends a stub fetch for A from entry 0, generation 0, and the home
   answers. The clk domain of tile 0 is reset. A lookup of B then takes entry
   0, generation 0 and fetches. The old fill of A arrives, matches entry 0,
   generation 0, and is taken as the fill of B. Fixed by dropping fills with another
   reset number.

P1. ``RULE_ISSUE_COMPARE`` in the pipeline model, comparing in S only (16 steps)
   X misses on B and fetches, and memory answers with B's old stub. The home
   migrates B to C. The ``MIGRATE`` issues and reads the set with B absent.
   The old fill of B is written in the slot of the S cycle of the update, which
   writes nothing, because its read found no B. The compare in S kills
   the fill pass of X and replays X. The acknowledgement leaves, and X hits the
   old line of B and completes with it. Fixed by the compare at issue, whose
   registered match marks the fetch of X stale, so the fill is dropped.

P2. ``RULE_ACK_AFTER_RESPONSES`` in the pipeline model (13 steps)
   X fills B and commits its response in the S cycle of a ``MIGRATE`` of A.
   The LSU holds the response, and the acknowledgement leaves in the next cycle
   ahead of it. Fixed by the same rule as M3.

P3. ``RULE_GENERATION`` in the pipeline model (20 steps)
   X misses on B and fetches (F1), and memory answers with B's old stub. A
   ``MIGRATE`` of B marks X and F1 stale. X replays, misses and sends F2, and the
   acknowledgement leaves. The old fill of F1 arrives, matches the entry of X
   and completes X with the old stub of B. Fixed by the generation bit.

P4. ``RULE_MERGE_LIVE_ONLY`` in the pipeline model (29 steps)
   X looks up A, fills it and fetches B. The home migrates B to C, and the
   ``MIGRATE`` restarts X and turns the fetch of B stale. The ring raises the
   epoch while X is reissued, so X finds A older than the epoch and fetches A
   from the same entry. Y looks up B and merges onto the stale fetch of B in
   the entry of X. The stale fill of B is dropped, and the fill of A wakes Y,
   whose handle is B. Fixed by matching live fetches only in the S compare.

P5. ``RULE_MARK_HOPPED`` in the pipeline model (23 steps)
   X fills A (forwarding to B), hops to B and fetches B. A ``MIGRATE`` of A to C
   issues, and X, whose current handle is B, is not marked. The update rewrites
   A and is acknowledged. The fill of B completes X with the old forwarding stub
   of A.
   Fixed by marking every access that has hopped.

P6. ``RULE_FILL_TAKES_HOP`` in the pipeline model (ECO behaviour, 17 steps)
   X misses on A and fetches, and Y looks up A and holds the only response
   place. The fill of A (forwarding to B, epoch 0) is written while Y is in S,
   so X has no place and waits at A without its hop, and Y replays because the
   fill wrote its set. The ring then raises the migration epoch to 1. Y and
   then X are reissued and find A older than the epoch, and X misses on the
   stub that it fetched itself, which it can do without end while the places
   stay taken. Fixed by letting the fill's access always take its hop.

P7. ``RULE_SET_WRITTEN_REPLAY`` in the pipeline model (14 steps)
   X misses on B and fetches. Y looks up B one cycle later and reads the set
   without B. B's fill is written while Y is in R. In S, Y decides from its old
   read, and the fetch of X is no longer outstanding, so Y fetches B again. The
   second fill puts B in the other way. Fixed by replaying Y.

P8. ``RULE_RESET_NUMBER`` in the pipeline model (12 steps)
   The same as M4, cycle by cycle. A fill of A from before the reset matches
   the entry and generation of a later lookup of B.

P9. ``RULE_MERGED_TAKE_FILL`` in the pipeline model (ECO behaviour, 19 steps)
   X misses on A and fetches, and Y merges onto that fetch. The fetched stub
   forwards with epoch 0, and X follows it in its fill pass. The ring then
   raises the epoch. Woken by the fill, Y reads the whole set, finds the
   written entry older than the epoch and fetches the same stub again, and so
   would every merged access of a stream of lookups of A. Fixed by the merged
   access's read of the fill's way alone, with the epoch check off.

P10. ``RULE_WAY_MISS_READS_SET`` in the pipeline model (fills traffic, 56 steps)
   X looks up A and Y looks up B, and both misses choose way 0 of the empty
   set. The home moves A to C in memory. The fill of A takes way 0, and X
   follows it to C, misses and fetches C for way 1. The fill of B takes way 0
   from A, and Y answers. Z looks up C. The ``MIGRATE`` of A marks X for its
   hop, so X keeps the fetch, and Z merges onto it. The fill of C takes way 1,
   X restarts, and Z waits to read way 1. X misses on A, whose fill takes way 1
   from C, and then on C, whose fill takes way 0 from B. Z reads way 1, finds
   A there and fetches C, and its fill, which could not see way 0, writes C
   into way 1. Fixed by reading the whole set again after a miss at the fill's
   way, which the RTL does from commit 9a90d59.

P11. ``RULE_CLOSED_FETCH_REREAD`` in the pipeline model (ECO behaviour, 28 steps)
   X looks up A, which is absent, and fetches A, and memory answers with A
   forwarding to B. The home then moves A to C in memory and retires it by
   raising the epoch. Y looks up A in the first cycle of the new epoch, misses
   and merges onto the fetch of X, which the configuration word has closed.
   Y takes the fill as a lookup that merged before the word would: it reads
   only the fill's way, with the epoch check off, follows the retired stub of
   A to B and answers with it. Fixed by a read of the whole set at the fill
   for a lookup that merged onto a closed fetch, which finds A older than the
   epoch and fetches it again.

P12. ``RULE_HOLD_FOR_FILL`` in the pipeline model (stream traffic, 12 steps)
   X misses on B and fetches, and migrations of A issue one every third cycle.
   The fill of B arrives after one of them has issued, and waits in the slot
   after that issue, in the slot of its write and in the slot after the write,
   where the next migration issues. The fill can wait this way for as long as
   the stream lasts, and the search stops at its fourth cycle. Fixed by taking
   no change while a fill waits.

P13. ``RULE_HOLD_FOR_RESTART`` in the pipeline model (stream traffic, 7 steps)
   A migration of A issues, and X, a lookup of A issued in the next cycle, is
   marked by the compare in S and restarted. The next migration issues before
   X is issued again and restarts it once more, and so can every later one.
   Fixed by taking no change while an access that a change restarted walks
   its chain.

P14. ``RULE_HOPPED_KEEP_FETCH`` in the pipeline model (stream traffic, 14 steps)
   X looks up A, hops to B and misses. A migration of A marks X for its hop.
   Restarted at once, X drops its fetch, walks from A again, misses on B and
   waits on a second fetch, and each later migration can do the same. Fixed
   by keeping the fetch and restarting X when its fill has been written.

P15. ``RULE_CONFIGURATION_CLOSES`` in the pipeline model (configuration traffic, 8 steps)
   X looks up B, which is absent. A configuration word arrives in the cycle
   of the miss and restarts X, as every word restarts every access without
   the rule. X misses again and waits on a second fetch. A word in each round
   trip of a fill keeps X from its answer for as long as the ring writes.
   Fixed by closing the fetches that have left, and restarting nothing, at a
   configuration word.

P16. ``RULE_HOPPED_FILL_TAKES_SLOT`` in the pipeline model (stream traffic, 14 steps)
   X looks up A, hops to B and misses, and a migration of A that issues in
   the same cycle marks X for its hop, so X keeps its fetch. The fill of B
   arrives and waits in the slot after the migration's issue, in the slot of
   its write and in the slot after the write. Without the rule the mark of
   the write holds the fill in that last slot and leaves the slot to channel
   0, where the next migration issues, and its marks do the same again. The
   search stops at the fill's fourth cycle. Fixed by holding a fill back only
   for a mark of the fetched handle, so that a waiting fill of an access that
   has hopped also holds channel 0.

With every rule in force, neither model reports an error.

Collision cases
---------------

These are the collisions that the plan and the design review single out, and
where the models show each one handled.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Case
     - Model
     - Result
   * - 1: a fill from an older fetch lands right after an invalidation has read
       the set
     - pipeline
     - handled by the issue compare, fails without it (P1)
   * - 2: a hit commits, ``lsu_rsp_ready`` stays low, an invalidation of the
       handle writes
     - both
     - handled by the acknowledgement's wait (M3, P2)
   * - 3: a fetch turns stale and its access replays
     - pipeline
     - handled by the generation bit and the live-only merge (P3, P4)
   * - 4: channel-0 credit withheld, and two tiles with full tables
     - both
     - hits and fills do not wait for channel-0 credit in the pipeline model.
       The deadlock is closed by the reserved entries (M1, M2).
   * - 5: an access at B after a hop from A, and A migrates to C
     - pipeline
     - handled by marking hopped accesses (P5)
   * - 6: a fill from before a clk reset meets the same entry and generation
     - both
     - handled by the reset number (M4, P8)
   * - 7: an old forwarding stub in the ECO revision with every response place
       taken
     - pipeline
     - handled by the fill's access taking its hop (P6)
   * - 8: an operation in S whose set was written after its read
     - pipeline
     - handled by the replay (P7), with the update exempt (decision 2)

Tests for the testbench
-----------------------

Each case above becomes a test of the top-level testbench, and the
counterexamples P9 to P16 have no test in the table below. The starvation of
P15 and P16 is checked on the RTL by the phases "miss while the ring writes a
configuration register" of the ``fills`` run and "fill of a hopped lookup
against a stream of invalidations" of the ``invalidate`` run. The testbench plays
the network partner and the home memory. Location L0 is the old
stub of a handle and L1 the new one, and a response with a location means status
OK with address base plus offset. Unless a test says otherwise, ``lsu_rsp_ready``
is high, channel-0 and channel-1 credits are returned at once, and the hop
limit is 8.

.. list-table::
   :header-rows: 1
   :widths: 12 14 37 37

   * - Test
     - Covers
     - Stimulus
     - Expected at the ports
   * - T1
     - case 1, P1
     - Look up H with H absent, and hold the ``STUB_FETCH`` that leaves. Send
       ``INVALIDATE`` of H, then the fill of that fetch with L0, its first flit
       k cycles after the last flit of the invalidation is taken, in one run
       for each k from 0 to 6. Answer any later fetch of H with L1.
     - An ``ACK`` of H leaves on channel 1. Every response with L0 leaves
       ``lsu_rsp`` before the ``ACK`` leaves ``net_tx``. Every lookup of H
       accepted after the ``ACK`` returns L1.
   * - T2
     - case 2, M3, P2
     - Fill H with L0. Hold ``lsu_rsp_ready`` low, look up H, then send
       ``INVALIDATE`` of H. Raise ``lsu_rsp_ready`` after 100 cycles. Repeat
       with a ``REMOTE_LOOKUP`` of H in place of the LSU lookup, and with
       ``MIGRATE`` in place of ``INVALIDATE``.
     - No ``ACK`` leaves while the response with L0 is held. The response
       leaves first and the ``ACK`` after it. The ``REMOTE_RSP`` with L0 leaves
       channel 1 before the ``ACK``.
   * - T3
     - case 3, P3
     - Look up H with H absent, and hold the first ``STUB_FETCH`` (F1). Send
       ``INVALIDATE`` of H. When the second ``STUB_FETCH`` of H (F2) has left,
       return F1's fill with L0 and then F2's fill with L1.
     - F2 carries the other generation than F1. F1's fill returns two channel-1
       credits and gives no response. The lookup returns L1.
   * - T4
     - case 3, P4
     - Look up H with H absent, and hold the first ``STUB_FETCH`` (F1). Send
       ``INVALIDATE`` of H, then look up H again. Return every later fetch of
       H with L1, but hold F1's fill until both lookups have responded. Repeat
       with a lookup of A that forwards to H, and with ``MIGRATE`` of A to the
       same successor H in place of the ``INVALIDATE``.
     - Both lookups return L1 while F1's fill is still held. F1's fill, returned
       last, gives no response.
   * - T5
     - case 4, M1, M2
     - Withhold ``net_tx_credit[0]`` for 300 cycles. Meanwhile issue one hit
       per cycle, and return the fills of fetches sent before the credit ran
       out. Then, with channel-0 credit still withheld, make ``IFT_ENTRIES``
       minus 2 lookups miss and send four ``REMOTE_LOOKUP`` messages.
     - One hit response leaves per cycle throughout. Every returned fill is
       written, so a later lookup of its handle hits. Each remote lookup is
       answered on channel 1 (OK or MISS) and gives a pulse on
       ``net_rx_credit[0]``, while no stub fetch can leave.
   * - T6
     - case 5, P5
     - Fill A forwarding to B, with B absent. Look up A and hold the fetch of
       B. Send ``MIGRATE`` of A to C, then return B's fill with its location.
       Answer the fetch of C with C's location.
     - The ``ACK`` of A leaves. The lookup returns C's location, never B's,
       and its last fetch is of C.
   * - T7
     - case 6, M4, P8
     - As the first lookup after a reset, look up A with A absent, and hold its
       ``STUB_FETCH`` (entry e, generation g, reset number n). Assert ``rst_n``
       for 48 cycles. After the sweep and the credit exchange, look up B as the
       first lookup again, and check that its fetch carries entry e and
       generation g. Return A's old fill, then B's fill.
     - B's fetch carries reset number n+1, and ``STATUS[7:4]`` reads n+1. A's
       old fill returns its two credits and changes nothing. The lookup of B
       returns B's location.
   * - T8
     - case 7, P6
     - ECO revision. Memory holds A forwarding to B with epoch 0. Fill A into
       the directory, then write ``EPOCH`` to 1. Look up A, which misses on the
       old forwarding entry and fetches A. Take every response place with hits
       on other handles while ``lsu_rsp_ready`` is low, then return the fill
       of A with the same stub. Raise ``lsu_rsp_ready`` after 100 cycles.
     - Exactly one ``STUB_FETCH`` of A leaves after the ``EPOCH`` write. The
       next fetch, if any, is of B. The lookup returns the location of B, and
       ``STATUS[1]`` reads 1.
   * - T9
     - case 8, P7
     - Look up H with H absent, and issue a second lookup of H k cycles before
       the fill arrives, in one run for each k from 0 to 4. Repeat with a
       lookup of H issued 1 and 2 cycles after ``INVALIDATE`` of H is taken.
     - Exactly one ``STUB_FETCH`` of H leaves in each run, and both lookups
       return the filled location. With the invalidation, every response with
       the old location leaves before the ``ACK``.

Where each test runs
~~~~~~~~~~~~~~~~~~~~

The table names the run (``+test=RUN``) and the phase, as the run prints it,
in which each test runs. In every phase the reference model checks each
response against memory, so a response that leaves after the ``ACK`` of a
change can never carry a location that the change removed.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Test
     - Run
     - Phase
   * - T1
     - ``fills``
     - "fill in each cycle around an invalidation", and the same around a
       migration
   * - T1
     - ``full``
     - "changes, fills and full sets, table filling", at every occupancy of the
       table
   * - T2
     - ``invalidate``
     - "responses backed up across an invalidation"
   * - T3
     - ``fills``
     - "invalidations during outstanding fetches", last round
   * - T4
     - ``fills``
     - "lookups beside a stale fetch"
   * - T5
     - ``credits``
     - "channel 0 credit withheld, hits stream"
   * - T5
     - ``full``
     - "in-flight table full" and "remote lookups and changes under a full
       table"
   * - T6
     - ``invalidate``
     - "fetch after a hop, first handle migrated"
   * - T7
     - ``resets``
     - "old fill meets its entry after a clk reset"
   * - T8
     - ``full``
     - "hop after an epoch write, places taken", base revision only
   * - T9
     - ``fills``
     - "second lookup in each cycle around a fill" and "lookup in each cycle
       around an invalidation"

The phases differ from the table of tests in these ways:

* T1. The fill is released from 6 cycles before to 8 cycles after the
  ``INVALIDATE`` flit. The block takes one flit per cycle, so at k = 0 the
  testbench sends either flit first.
* T2. ``lsu_rsp_ready`` does not hold a ``REMOTE_RSP``, so the rounds with a
  ``REMOTE_LOOKUP`` withhold channel-1 credit for 100 cycles instead, with two
  remote responses queued behind the block's last credits. When the ``ACK``
  leaves, every remote lookup sent before the change must have been answered.
* T3. One lookup waits on the fetch, so that the second fetch comes from its
  entry. The rounds before it merge three lookups onto one fetch.
* T5. The hits that run while the fills come back are not timed, because the
  fills take directory slots. The lookups of the filled handles are timed. The
  ``full`` run sends 11 remote lookups and an ``INVALIDATE`` to the full table
  and checks that all 4 channel-0 receive credits are back.
* T7. A and B share a set, so that a wrongly written old fill shows as a hit
  on A. The phase fails when the two fetches do not share entry and
  generation, since it then no longer tests the case.
* T8. The base revision has no epoch check. The phase caches A forwarding to
  B, drops B from the directory and writes ``EPOCH``. The fill of B then finds
  every response place taken. It checks that no fetch of A follows the write,
  that the lookup returns the location of B, and that ``STATUS[1]`` reads 0.
  The expected results of T8 hold only in the ECO revision and are not
  checked here.
* T9. The fill is written some cycles after its first flit arrives, so the
  second lookup is sent from 4 cycles before to 8 cycles after that flit. With
  the invalidation, the lookup of the cached handle is sent from 4 cycles
  before to 8 cycles after the ``INVALIDATE`` flit. A lookup answered after
  the ``ACK`` must have sent exactly one fetch, and no lookup may send two.

The testbench, as the home memory, never sends a fill that matches neither a
waiting entry nor a stale fetch with the current reset number (decision 13).
The one exception is the phase "fills that no fetch waits for" of the ``fills``
run, which forges such fills to check that the block drops them and returns
their buffers.
