=============================================
Object location directory cache specification
=============================================

The object location directory cache (``odc``) translates an object handle and
offset from a tile's load-store unit (LSU) into a physical address and the
object's home node. Each of the chip's 64 tiles carries one instance, between
the LSU on its north edge and the network interface on its south edge. The
block is one flat ASAP7 level, ``odc``, clocked at 900 MHz, with about 50,000
cells and twelve 256x64 SRAM macros.

The directory is 4-way set associative with 256 sets, indexed by the low 8 bits
of the handle. An entry either describes an object (base, home node, bounds and
rights) or forwards to the handle that the object moved to. A lookup that hits
an object entry checks the offset against the bounds and the access mask
against the rights, and answers with base plus offset and the home node. A
lookup that hits a forwarding entry looks up the successor handle, which is a
hop, up to the hop limit set over the register ring. A lookup that misses
fetches the handle's stub from memory over the network, writes it into the
directory (a fill) and goes on with it. The network also brings remote lookups
from other tiles, which do not fetch, and invalidations and migration updates,
which remove an entry or turn it into a forwarding entry and are acknowledged
to their sender.

What you see at the ports and in the registers, including the field layouts and
message formats, is given in the *Interface specification* and is not repeated
here. Two revisions are built from one frozen database, the base revision and
the stale-forward ECO revision described at the end.

Pipeline
========

A directory operation passes the four stages I, R, S and F in turn, and each
stage holds one operation. The directory has one slot per cycle, which is the
cycle in which the macros are addressed. Cycle 0 is the cycle in which
``lsu_req_valid`` and ``lsu_req_ready`` are both high.

.. list-table:: A hit without contention
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Stage
     - Work
   * - 0
     -
     - The request is taken into the LSU skid buffer at the north edge.
   * - 1
     - I, issue
     - The slot arbiter picks the operation, allocates or reuses its in-flight
       entry, and drives set index, chip enable and write enable to all twelve
       macros.
   * - 2
     - R, read
     - The macros return the set. Each way compares tag, state and epoch,
       checks bounds and rights, and registers its flags, its successor set
       index and the fields that S needs beside the way.
   * - 3
     - S, select
     - One-hot way select and the decision: hit, forward, miss or fault. A
       forward drives its successor's set index to the macros in this same
       cycle, which is the issue of the next hop.
   * - 4
     - F, format
     - Base plus offset and the status are formed, and the response is
       committed to the response queue at the end of the cycle.
   * - 5
     -
     - ``lsu_rsp_valid`` is high.

A hop adds one R and one S. The forwarding loop is therefore R to S to R, two
cycles a hop. A hit after *n* hops responds in cycle 5 + 2\ *n*.

======================  ===  ===  ===  ===  ===  ===  =====
Cycle                   1    2    3    4    5    6    7
======================  ===  ===  ===  ===  ===  ===  =====
Handle H0 (forwards)    I    R    S
Handle H1 (hits)                  I    R    S    F    valid
======================  ===  ===  ===  ===  ===  ===  =====

Slots
-----

An operation in S that needs a second directory access takes the slot of that
same cycle. This is a hop, or the write of an invalidation or migration update.
Only one operation can therefore be in S, and the hop slot cannot be lost. In
any other cycle the slot arbiter gives the slot, in this order of priority, to

#. the directory sweep after ``rst_n``, while it runs,
#. a fill whose two flits have both arrived,
#. a remote lookup's replay in the stage register that has its channel 1
   place,
#. channel 0 (remote lookups, invalidations and migration updates, in arrival
   order) and the LSU, taken in turn when both wait. On the LSU's side a
   replay in the stage register that has its response place goes before a
   new LSU lookup.

An LSU request that loses the slot in its issue cycle enters the in-flight
table as a waiting replay. Ranked above channel 0, such replays would keep
channel 0 out for as long as the LSU streams, because each new request would
lose its slot to the replay before it. They wait in the LSU's turn instead, so
while both wait channel 0 gets every second slot that S, the fills and the
remote lookups' replays leave. The stage register is loaded in every cycle. An
access that it held and that did not take the slot stays waiting in the table
and is read again later.

Channel 0 is not given the slot for an invalidation or migration update in two
cases. While a fill waits in the stage register, whether or not its access has
hopped, a change would block the fill
in the slot after its issue and in the slot after its write, and a stream of
changes one every third slot would leave the fill no slot at all. While an
access that a change has restarted walks its chain (it is issued, or waits to
replay with its response place free), a further change would restart it again,
and a stream of changes faster than the chain's walk would hold it back for as
long as it lasts. Both holds end within a bounded number of slots: the fill
takes the first slot that S leaves free, and a walk ends after at most eight
hops, at a response, a miss or the hop limit. An access that waits for a
response place holds nothing, so that the LSU's response rate does not set
channel 0's.

The in-flight table has one read port, which a fill takes first, then a
pending stub fetch for ``odc_chase``, then a replay for the stage register.
Among the accesses waiting to replay whose response place is free, it reads
them in turn, from the entry after the last one read, and not oldest first: a
replay that keeps its place is read before any other replay is read twice.

No stage stalls. A lookup is issued only with its response place reserved,
which is a response queue place (8 places) for an LSU lookup and a channel 1
transmit place for a remote lookup. An invalidation or migration update
reserves a channel 1 transmit place for its acknowledgement. F therefore does
not wait. When all lookups hit and ``lsu_rsp_ready`` is high, a response place
is held from cycle 1 to cycle 5. Five places then carry one lookup per cycle,
and the other three absorb hops and fills.

Misses and fills
----------------

A miss needs no transmit place. It releases its response place, marks its entry
fetch pending, and keeps the ways that its read found vacant. Every later tag
write to the set updates that record. ``odc_chase`` reads a pending fetch from
the table only while channel 0 has a credit, taking the pending entries in
turn, and uses no slot. The fill way is decided at the fill: the way that
already holds the handle, else the lowest way still vacant, else the way given
by a 2-bit round-robin counter. The counter is one for the whole directory,
is cleared by ``rst_n``, and advances only when a fill that took its way
replaces a valid entry. In the stale-forward revision, a miss that met an older
entry fills the way that held that entry, even if another handle has been
filled into that way since, and the counter does not advance. A fill waits for
the slot after an invalidation's or migration update's write, so that it sees a
way that the write has just freed.

Once both flits of a fill are in the receive buffer and ``odc_chase`` holds no
other fill, the fill is taken and its buffers are freed. ``odc_chase`` holds one
fill, and frees it when the fill has taken its slot, so a fill's buffers wait
only for the slot of the fill before it. The fill takes the first slot that S
leaves free. A dropped fill needs no slot. In its slot the fill writes the
three macros of the recorded way, unless its tag word is not valid. The
waiting access then runs through R and S with the fill data in place of the
read data, and a fill that is not valid ends it with NO_OBJECT. The access
takes its hop in S if the entry forwards, even without a response place. If it
must respond and has no response place, it waits at its current handle and is
issued again later.

The fetch stops being live in the fill's slot. A lookup that misses on the
handle from then on sends a fetch of its own, and one that is in S in the
fill's slot is replayed as if the fill had written its set. Accesses that
merged onto the fetch wake in the same slot and wait to replay, in the LSU's
turn and with a response place, from their current handle. After a fill that
was not valid the replay reads nothing and answers NO_OBJECT. After a valid
fill it reads only the way that the fill took, so it finds the filled entry
unless a later write has replaced it. Such a read hides the other ways, so when
it finds nothing there the access waits to replay again without it, and reads
the whole set before it may fetch, since the handle may have been filled into
another way since. In
the stale-forward revision this read follows the fetched stub whatever its
epoch, as the fill's own access does. An access that merged onto a fetch
after a configuration word closed it (see *Fetches and fills* below) instead
replays as an ordinary read of the whole set. A merged access therefore ends
within one fetch, or two after a closed one, whatever later lookups of its
handle do, unless its entry is replaced before its replay.

Remote lookups take the same path without the bounds and rights check, so an
object whose limit is 0 answers OK. A remote lookup that misses is answered
with MISS and fetches nothing.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - Unit
     - Function
     - Placed in
   * - ``odc_intake``
     - LSU skid buffer (2 requests), network receive buffers (4 flits on each
       channel) and message decode, and the slot arbiter
     - north and south bands of the centre, under the pin fields, and the
       centre
   * - ``odc_ift``
     - In-flight table of ``IFT_ENTRIES`` entries: original request, current
       handle, hop count and state of each access, the two compare ports and
       the replay queue
     - centre, with the stored original requests in the bands over the inner
       ways
   * - ``odc_dir``
     - The twelve ``odc_sram`` instances, address and write-data distribution,
       read-data capture
     - macro row
   * - ``odc_way`` (four)
     - Tag, state and epoch compare and the bounds and rights check of one way,
       with that way's registered flags and successor index
     - bands above and below the way
   * - ``odc_select``
     - Way select, the hit, forward, miss or fault decision, successor index
       for the next hop, response formation (base plus offset)
     - centre
   * - ``odc_chase``
     - Hop counting against the hop limit, stub fetch requests, fill handling
     - centre
   * - ``odc_netif``
     - Transmit formatting, transmit credit counters on each virtual channel,
       receive credit return
     - south band of the centre
   * - ``odc_ring``
     - Ring node, configuration, hop limit, migration epoch, status, counter
       copies, and the crossing to ``clk``
     - west end
   * - ``odc_sram``, ``odc_clock_gate``, ``odc_sync``, ``odc_reset_sync``
     - Wrappers of the SRAM macro, the clock gate (ICGx1), the two-flop
       synchronizer and the reset synchronizer
     - with their users

``odc_way``, ``odc_select``, ``odc_chase`` and ``odc_ift`` hold the two loops
that cannot take another stage, and their timing is met by structure. Each way
registers a precomputed successor index (the low 8 bits of the successor
handle) and one-hot flags in R, and S then only selects 8 bits and drives them
to the macros. The invalidation match vector is registered, and gates issue and
commit from the next cycle.

Memories
========

Each way has three ``fakeram_256x64`` macros, all addressed with the same set
index. The words they hold are laid out in the *Interface specification*,
section Directory entries.

============  ===========================================================
Macro         Contents
============  ===========================================================
tag           handle tag, valid and forward bits, epoch
location      object base and home node, or the successor handle
bounds        limit and rights
============  ===========================================================

A lookup slot reads all twelve macros, and a write goes only to macros of the
addressed way. The macro drives unknown data after a cycle in which ``ce_in``
was low. Read data is therefore used only in R, the cycle after the read.

``odc_sram`` is the only place where ``fakeram_256x64`` is instantiated.
Synthesis and layout use the kit's LEF and Liberty unchanged. The kit's Verilog
model ORs each write into the old word, which would keep an invalid entry
valid. RTL and netlist simulation therefore use the project's own model of
``fakeram_256x64`` instead. It overwrites the addressed word, returns the old
word during a write, and otherwise behaves as the kit's model does (unknown
read data after a cycle without ``ce_in``, and the whole array unknown after an
unknown address or write enable).

The macros have no reset. After ``rst_n`` the directory is swept. In each of
256 cycles one set is written with a zero word in all twelve macros, which is
an invalid entry and leaves no unknown data to reach the way logic. No port
accepts a transfer until the sweep has ended.

Invalidations and ordering
==========================

The outcome of each pair of requests that can meet on one handle, set, entry or
resource is given in the *Interface specification*, section Ordering. The rules
below are how the pipeline gives those outcomes.

*Compare at issue.* An invalidation or migration update is compared, in the
cycle in which it issues, with the current handle of every in-flight access,
including those in R, S and F, using the handle from the message. In the same
compare it also marks each access whose hop count is above 0, because the
message may change an earlier handle of that access's chain. The match vector
is registered at the end of the cycle. From the next cycle on a marked access
cannot commit a response or issue a hop, and it restarts from its original
request with its hop count at 0. An access that waits on a fetch and is marked
only by its hop count keeps the fetch, because the message does not name the
fetched handle, and its fill is not held back by the mark. The access restarts
when the fill takes its slot, also when the mark arrives in that slot, after
the fill has written the directory, so that the restarted walk finds the entry
that it missed before. Only a mark by the fetched handle keeps a fill from its
slot, and that mark makes the fetch stale. Each restarted access holds channel 0's next invalidation or
migration update until it answers or waits on a fetch (section Slots).

*Write in S.* The invalidation or migration update reads its set in its issue
slot and writes it in the slot of its S stage, two cycles later. An access that
reads the set after the write sees the new entry. When the handle is absent
nothing is written. In S the operation drives the second compare port and marks
matches again, by handle and by hop count, which catches accesses that issued
or hopped in the two cycles between.

*Merged misses.* An LSU lookup's miss in S uses the second compare port to
look for a live (not stale) fetch outstanding on its handle. If there is one it
waits for that fill. This keeps a handle from being fetched twice or filled
into two ways. A remote lookup answers MISS even while a fetch of its handle is
outstanding.

*Stale reads.* An operation in S whose set was written by another operation
after its read has used stale data. It is replayed from its current handle,
because a hop's slot cannot be delayed. A fill pass uses the fill data, so it
is never replayed for a stale read.

*Fetches and fills.* Each stub fetch carries its entry index, a generation bit
and the reset number. A fetch whose entry is marked by the fetched handle
becomes stale, and its fill is dropped. The accesses merged onto it have the
same handle, so the same compare marks them and they restart from their
original requests too. A configuration word that reaches the ``clk`` domain
marks no access. It closes each fetch that has left (``closed_q``): the
fetch stays live for its own access and for those merged onto it before, and a
miss that merges onto it afterwards records that it must read the directory
again at the fill (``reread_q``), so that no lookup after new values of EPOCH
or STUB_NODE takes a stub fetched before them. The entry and generation of a stale fetch stay busy
until its fill has returned and been dropped. A fill is written only when its
entry still waits on that generation and its reset number is the current one.

*Acknowledgements.* An invalidation's or migration update's acknowledgement is
committed to the channel 1 transmit queue in S, together with its write. It
leaves only after every LSU response committed before the write has left
``lsu_rsp``. Remote lookup responses and acknowledgements leave channel 1 in
commit order.

*Entries kept for channel 0.* The last two in-flight entries are kept for
remote lookups, which use no other entry, and LSU lookups never take them.
Invalidations and migration updates hold no entry, since they end in S and wait
for their acknowledgement in the transmit queue. A remote lookup therefore
needs only a kept entry and a channel 1 place, and channel 1 always drains. LSU
misses can fill all other entries while their fetches wait for channel 0
credit, and remote lookups from another tile still complete, which frees that
tile's channel 0.

An access is restarted from its request at most once for each invalidation
or migration update issued during its life, and REPLAYS counts these restarts
as each restarted access is issued again. A stale-read replay needs a directory
write that landed between the access's read and its select. Stale-read replays
therefore stop while no fills or channel 0 messages arrive.

Clocks, resets and modes
========================

Clocks
------

=============  ========  =============================================================
Clock          Period    Source
=============  ========  =============================================================
``clk``        1.111 ns  DDR5-7200 controller clock at a 1:4 ratio (900 MHz)
``ring_clk``   10.0 ns   Register ring clock, asynchronous to ``clk``
=============  ========  =============================================================

``clk`` enters at the west edge. A trunk of large buffers on M6 and M7 carries
it to the centre of the block; its last buffer stands at the centre gap's west
edge, so that the root's input wire runs over no macro. From there a balanced tree reaches taps spaced
along the north and south bands, with one tap under each pin field, and each
tap feeds a local tree built by the tree builder. ``ring_clk`` has a small tree
in the west end.

Each clock gate is placed at the centroid of its registers, and the tree
builder makes the trees behind the gates and below the taps. The registers of
each clock must arrive within the skew budget below at every corner and mode,
which a project script checks on the final layout. The flow meets it by
trimming each early leaf with a chain of delay buffers, on the global routes
toward a target just below the latest register and again on the extracted
wires toward the median arrival, and repairs hold once, on the final tree
(36.8 ps at SS, 37.7 ps at TT and 38.3 ps at FF on the layout of commit
964580d, run lookups-18). A tree buffer that still sees more than the clock
slew limit is moved toward its driver, its feed is routed again at the default
width if that fails, and a clock gate that drives it takes the next drive of
its kind (``ICGx2``); a feed routed again after the last trim earns one more
trim.

Port registers are not clock gated. They sit on branches matched to the rest of
the tree, because sign-off holds the registers on port paths within 5% of the
period (56 ps) of the ports' mean arrival, at SS and at FF. Registers that load
rarely, such as the in-flight table's entries, are gated through
``odc_clock_gate``, whose test enable is ``scan_en``.

The macros' clock pins are taken off the tree builder's view and hung on the
register tree afterwards. Each macro gets a separate leaf buffer (BUFx12f) at
the depth of the flop leaves, placed at the north end of its channel beside the
clock pin. The reason is worked out under `Clock-pin load`_. The 60 ps limit
on clock slew is set in the flow's clock tree settings (``clock_slew_limit`` in
``flow/settings/cts.tcl``) and not in the constraints. The project's clock slew
check (``scripts/clock_slew.tcl``) reads the slew at each pin of both trees on
the final layout, at each corner and mode, and fails where one is over.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 40

   * - Signal
     - From
     - To
     - Scheme
   * - Configuration word (hop limit, epoch, stub node, reset number, valid)
     - ring_clk
     - clk
     - Held data, toggle through ``odc_sync``, toggle returned when applied.
       A write while a toggle is out is sent with the next toggle, once the
       last one has come back, and later writes join it. A ring reset leaves
       the toggle at the returned value.
   * - Counter copies (8 x 32 bits)
     - clk
     - ring_clk
     - Held snapshot, toggle through ``odc_sync``, toggle returned when
       copied, refreshed continuously. The snapshot changes only when the
       toggle has come back, in a ``clk`` reset too, and the toggle clears
       only while the ring side is in reset, which copies nothing.
   * - ``clk`` domain in reset
     - clk
     - ring_clk
     - Level through ``odc_sync``
   * - ``ring_clk`` domain in reset
     - ring_clk
     - clk
     - Level through ``odc_sync``
   * - ``rst_n``
     - port
     - clk
     - ``odc_reset_sync``
   * - ``ring_rst_n``
     - port
     - ring_clk
     - ``odc_reset_sync``

Each side treats the crossing as idle while the other side is in reset. A ring
reset clears the configuration's valid bit, and a toggle is ignored while that
bit is low. After either reset the ring side sends the word again.

Resets
------

Every flip-flop has a synchronous reset or none, because the ASAP7 scan flop
has no asynchronous reset. Both reset ports are asynchronous and active low,
and each passes a separate ``odc_reset_sync``, which takes two or three cycles
of its clock to pass an edge. Both clocks must run while a reset is asserted.

``ring_rst_n`` must be held at least 5 ``ring_clk`` cycles (50 ns). Up to three
cycles pass before the synchronizer asserts the internal reset, which must then
last at least two cycles. The first clears the ring node and the ring side of
the crossing. The second gives the ``clk`` side, which sees the ring reset
through ``odc_sync`` within three ``clk`` cycles, time to treat the crossing as
idle.

``rst_n`` must be held at least 48 ``clk`` cycles (53.3 ns). The ``clk`` domain
alone would need far less, since its registers clear in one cycle of internal
reset. The ring domain must also see the ``clk`` reset, through ``odc_sync``,
to advance the reset number and send the configuration again, and that takes
the same 5 ``ring_clk`` cycles as above (50 ns, or 45 ``clk`` cycles). The
three further cycles cover the ``clk`` synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - What it does
   * - ``rst_n`` alone
     - Drops all in-flight accesses and queued responses, clears both credit
       counters, the counters and the in-flight table, and clears the ``clk``
       side's configuration. The directory is then swept (256 cycles). Once the
       sweep has ended and a configuration word has arrived, the block returns
       4 receive credits on each channel and raises ``lsu_req_ready``. The ring
       registers keep their values.
   * - ``ring_rst_n`` alone
     - Returns the ring registers to their defaults and drops ring words.
       In-flight accesses continue, and the ``clk`` side keeps its copy of the
       configuration until the defaults arrive.
   * - Both together
     - Everything above, and the reset number is cleared to 0.

The reset number is a 4-bit count kept in the ring domain. It advances once for
each ``clk`` domain reset, is cleared only when both resets are asserted
together, and is sent with the configuration word. Fetches carry it, and a fill
that carries another number is dropped with its buffers returned. This stops a
fill that was requested before a ``clk`` reset from answering a new fetch of
the same entry and generation afterwards. Two limits follow. A reset of both
domains together requires an empty network, because the number returns to 0. A
fill must not stay in the network across 16 resets of the ``clk`` domain,
because the number wraps.

Modes
-----

==========  ======================================  =============================
Mode        Case analysis                           Clocks
==========  ======================================  =============================
``func``    ``scan_en`` = 0, ``test_mode`` = 0      ``clk`` 1.111 ns, ``ring_clk`` 10 ns
``shift``   ``test_mode`` = 1, ``scan_en`` free     both 10 ns
==========  ======================================  =============================

``scan_en`` is left free in ``shift`` so that its buffer tree is timed. With
``test_mode`` high each ``odc_reset_sync`` passes its port through, so the
tester controls both internal resets.

Scan
====

The block has eight scan chains, all shifted at 100 MHz. Chains 0 to 6 hold the
``clk`` domain and chain 7 the ``ring_clk`` domain. No chain mixes clocks. Each
chain runs from ``scan_in[i]`` to ``scan_out[i]`` on the west edge. Flops are
swapped to scan flops after the floorplan and stitched by location after a
first global placement. The macros are not scanned.

At the first estimate of 9,500 scan flops, of which about 400 are in the ring
domain (the ring node, its registers, the counter copies and the crossing),
chains 0 to 6 carry about 1,300 flops each and take 13 µs to load at 100 MHz.
Chain 7 is shorter. The real lengths come with the netlist.

Chain ends
----------

Each scan output shows the last flop of its chain in functional mode too, so
that flop must be known once the resets have acted. Every chain therefore ends
on a flop whose data its own clock's internal reset forces. The stitcher finds
these flops by holding the output of each ``odc_reset_sync`` low and reading
which data pins become constant. A flop that only the other clock's reset
forces is the first stage of a synchronizer and never ends a chain, nor does a
flop that feeds another clock's synchronizer, whose crossing the scan output
would load. Where a
chain holds no such flop, it exchanges one with the chain that has one nearest
its west end, so that no chain changes length. What the chains shift is
unchanged, since only the order within a chain moves.

Scan enable tree
----------------

``scan_en`` reaches every scan flop and every clock gate's test enable, about
14,200 pins. In ``func`` it is held at 0 by case analysis, so no repair step
sees its net, and the flow builds its tree itself after stitching:

=========  ===========  ======================================================
Level      Cell         Placement
=========  ===========  ======================================================
root       BUFx4        west edge, beside the port
trunk      BUFx12f      one for each 30 µm, along each side of the macro row,
                        each driving the next segment and its own leaves
leaf       BUFx4        middle of at most 24 enable pins within a 12 µm bin
=========  ===========  ======================================================

Leaves above the middle of the macro row hang on the north trunk and the others
on the south one. The tree is marked so that later repairs leave it, and it is
timed only in ``shift``, against the 4.0 ns port budget in a 10 ns period. Every
other input port, ``test_mode`` included, meets a buffer of its own, and the
net between each input port and its buffer is kept whole, so that hold repair
pads behind the buffer.

Floorplan
=========

The die is four times as long as it is high, with its long edges north and
south. The core is the die less a margin of 1.08 µm on each side. Utilization
is the standard-cell area after scan insertion plus the macro area, over the
core area, and is 52% at the floorplan.

The first estimate is 7,000 µm² of cells (9,500 scan flops at 0.365 µm² and
about 40,000 other cells) and 8,427 µm² of macros (12 x 16.72 x 42.0 µm). The
first synthesis replaced these estimates, and the flow sized the die from the
synthesized netlist with the same rule until the RTL freeze. The outline was
then fixed at 366.12 x 91.53 µm (33,511 µm², core 363.96 x 89.37 µm), from
8,469 µm² of cells after scan and 8,427 µm² of macros at 52%. The flow now takes
that outline, and utilization follows the netlist (52.4% at the floorplan with
8,627 µm² of cells, run log of the floorplan stage at commit 2beb7dc).

===================================  =================
Item                                 At the estimate
===================================  =================
core area, (7,000 + 8,427) / 0.52    29,667 µm²
die, 4:1                             349.9 x 87.5 µm
core, die less 2 x 1.08 µm           347.8 x 85.3 µm
===================================  =================

Macro row
---------

The twelve macros form one row along the middle of the height, a west group
(ways 0 and 1) and an east group (ways 2 and 3), with the central region
between them. A way's three macros are adjacent, with its tag macro on the
centre side. The macros alternate between orientations FN (MY) and N from the
west, and the pin edges of each pair face one shared channel. The pins lie on
M4 along the 42 µm edge, and the clock pin is at the north end of that edge in
both orientations. Macros use M1 to M4 only, and M5 to M7 cross them. The row
is placed on a 2.16 µm grid so that the macro pins stay on M4 tracks.

================================  ==============================================
Along the core length             µm
================================  ==============================================
ring region at the west end       10.0
12 macros at 16.72 µm             200.6
6 channels at 10.0 µm             60.0
central region                    the rest, 77.2 at the estimate
total                             347.8
================================  ==============================================

The central region must stay at least 70 µm wide (see `In-flight table area`_).
That holds while the core is at least 340.6 µm long, which needs about 6,400
µm² of cells after scan at 52%. If the first synthesis gives less, the macro
row sets the die length and utilization falls below 52%.

Bands and central region
------------------------

Above and below the macro row lie the north and south bands, each about 22 µm
high (20.6 and 22.7 µm with the row on its grid).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - North band
     - LSU skid buffer and response queue under the north pins, way logic above
       each way
   * - South band
     - Network receive buffers, decode, transmit and credits under the south
       pins, way logic below each way
   * - Central region
     - Slot arbiter, the in-flight table's handles, state and comparators,
       select, format and chase control
   * - Bands over the inner ways (ways 1 and 2)
     - The in-flight table's stored original requests, read only on replay
       through a register in the centre
   * - West end
     - Ring node and registers, crossing, reset synchronizers, clock entry,
       scan ports

Placement holds one group of cells in an exclusive region. The ring node and
both reset synchronizers fill the ring region at the west end. The ways are
not fenced. Holding the registers of way 0 and way 3, with the logic whose
loads are only those registers, in a 5 µm strip along each side of the way's
macros and in the pin channel between its own macros left -49.5 ps of setup
at global route on the outline fixed at RTL freeze, against +19.1 ps without
(run record *In-flight table and outer ways in placement regions*).

The stored original requests are not fenced either, since a fence over the
inner ways would shut the way logic and the port logic out of those bands.
After global placement, any of their cells that lie beyond the inner ways are
moved back to 10 µm inside the outer edge of way 1 or way 2, and out of the
macro row, before legalization.

The in-flight table is not fenced. Every region tried for its handles, state
and comparators within the central region left about a third of the die over
routing capacity at the clock tree stage, because the table's write buses,
compare ports and read-out multiplexers span all 48 entries (see the run record
*In-flight table and outer ways in placement regions*). The table therefore
misses the density that `In-flight table area`_ plans.

Pin fields
----------

The north and south pins are centred over the central region, because the
request, response and network paths all start or end there. West pins carry
clocks, resets, ring in and scan, and east pins ring out. The order within each
edge is the committed file ``flow/pin_order.txt``, which the pin script reads.

======  =========  =====  ======================  ==================
Edge    Layer      Pins   Pitch                   Field length
======  =========  =====  ======================  ==================
north   M5         192    0.384 µm (8 tracks)     73.7 µm
south   M5         264    0.288 µm (6 tracks)     76.0 µm
west    M4         71     0.576 µm (12 tracks)    40.9 µm
east    M4         49     0.576 µm (12 tracks)    28.2 µm
======  =========  =====  ======================  ==================

Both long-edge fields fit within the 77 µm central region at the estimate. A
central region narrower than 76 µm lets the south field overhang the inner
channels, which costs only some wire.

Power grid
----------

=========  =============================================  ==========================================
Layer      Shape                                          Use
=========  =============================================  ==========================================
M1, M2     rails along each row, 0.54 µm pitch            standard-cell supply
M5         straps 0.12 µm wide, 5.4 µm pitch              joins the rails to M6 and M8
M5         straps 0.216 µm wide over each macro, 2.16 µm  joins the macro's M4 stripes to M6 and M8
M6         straps 0.288 µm wide, 5.4 µm pitch             spreads current across the core
M8         rows 0.6 µm wide, 21.6 µm pitch                VDD and VSS alternate every 10.8 µm
M9         straps 1.6 µm wide, 10.8 µm pitch              power pins, VDD and VSS every 5.4 µm
=========  =============================================  ==========================================

Signals use M1 to M7 only, and the grid has no M7 straps. M8 meets the M5 straps
through stacked vias (V5 to V7) wherever they cross, over the macros as well as
over the logic, and M9 meets M8 through 5 x 14 cut arrays. The M8 rows are placed
so that each macro, 42 µm high, lies under two rows of each rail, about a quarter
of its height in from each end. Each macro's current thus goes straight up its
M5 straps to the M8 rows above it and on to the M9 pins, and none of it runs
sideways through M6. The pitches and widths follow from the budget under `IR
drop`_. The M8 rows are no wider than 0.6 µm because each stack lands on M6 as tall
as the row, and the kit's deck allows M6 at most 0.64 µm across its direction
(M6.W.2). With 1.6 µm rows every stack broke that rule.

Budgets
=======

Size and cell mix
-----------------

The block has about 50,000 cells (signoff's ``logic_cells``). ``IFT_ENTRIES``
was 32 at the first synthesis, which gave 33,420 logic cells. 40 entries gave
41,172 and 48 gave 45,727, so ``IFT_ENTRIES`` is 48, the nearest within the
accepted 24 to 48 (run record "Cell count and IFT_ENTRIES"). SLVT cells are at most 25% of all cells, LVT is unrestricted, and
flops and clock buffers are LVT. Before the RTL is frozen, placed timing at SS
with scan flops, clock gates, derates and uncertainty in must be within about
5% of the period (56 ps).

Period
------

``clk`` is timed at 1,111 ps at SS (0.63 V, 100 C) with 35 ps of setup
uncertainty and a 5% derate on cells and wires, and hold also at FF (0.77 V, 0
C) with 8 ps. The macros have a typical-only view (0.7 V, 25 C) and take a 10%
derate. Figures below that involve the macros are estimates for that reason. A
stage has 1,076 ps once the uncertainty is taken off.

Stage budgets
-------------

.. list-table:: R stage, macro clock to the way's flag registers
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Macro clock to data, 218 ps in the typical view plus 10%
     - 240
   * - 48-bit tag compare or bounds compare, about 250 ps plus 5%
     - 263
   * - Setup of the flag register (SDFHx1 at SS)
     - 30
   * - Left for wire from the macro pins, the fill-data select, the flag logic
       and clock skew
     - 543
   * - Total
     - 1,076

The base revision must keep at least 60 ps of slack in R, since the
stale-forward ECO adds its epoch compare there.

.. list-table:: S stage, way flags to macro address
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock to output of the way's flag register at SS
     - 90
   * - Way select, slot multiplexer, and about 150 µm of wire each way with the
       address fanned out to twelve macros
     - 931
   * - Macro address setup, 50 ps in the typical view plus 10%
     - 55
   * - Total
     - 1,076

The invalidation compare has the same 1,076 ps less clock to output and setup
(about 950 ps) for the broadcast of the 56-bit handle to about 36 comparators
(52 at 48 entries) and the compare itself, on each of the two compare ports.
The registered match vector then gates issue and commit in the next cycle.

Port budgets
------------

The outside paths take the delays below. A port path inside the block has the
period less the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Outside
     - Inside
   * - North (``lsu_*``)
     - 440 ps
     - 1,111 - 440 - 35 = 636 ps
   * - South (``net_*``)
     - 500 ps
     - 1,111 - 500 - 35 = 576 ps
   * - Ring (``ring_in_*``, ``ring_out_*``)
     - 4.0 ns
     - 10,000 - 4,000 - 35 = 5,965 ps
   * - Scan, in ``shift``
     - 4.0 ns
     - 5,965 ps

Outputs leave registers, and north and south inputs go straight into registers,
with two exceptions. ``lsu_rsp_ready`` drives the response queue's pop and the
output register's load directly, within its 636 ps, so that a response can
leave in any cycle in which it is high. The credit inputs ``net_tx_credit``
drive the transmit credit counters, within 576 ps. Because the outside minimum
delay is 0, each input register must also hold against its clock insertion
delay plus 8 ps at FF, and the taps under the pin fields keep that delay short.

Skew budget
-----------

The registers and macros of ``clk`` must all see the clock within 40 ps of each
other at every corner, measured on the extracted final layout. Hold sets the
figure. The shortest paths are scan hops from one register's QN to the next
one's SI. At FF such a hop has about 44 ps of clock to output and needs 4.6 ps
of hold time and 8 ps of uncertainty, so it holds without a hold buffer while
its capture clock arrives no more than about 31 ps after its launch clock. The
chains follow the clock gates, so most hops join registers of one gate on
neighbouring leaves, and only the hops between gates see the whole spread.
Within 40 ps only those hops, and functional paths as short, need hold buffers.

Each chain of delay buffers is chosen for SS and FF together. Delay cells make
up for the longer wires of the earlier leaves, and at FF the cells speed up more
than the wires, so a chain that fits at SS leaves a lag at FF. The budget is
spent as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Item
     - SS (ps)
     - FF (ps)
   * - Leaves left early by the trim, which adds delay in steps of about
       20 ps at SS and leaves a lag under three quarters of a step
     - 15
     - 15
   * - Leaves later than the trim's target, the latest one in a hundred
     - 5
     - 5
   * - Delay cells against wire between SS and FF
     - 0
     - 13
   * - Routing and hold repair after the trim
     - 5
     - 5
   * - Reserve
     - 15
     - 2
   * - Total
     - 40
     - 40

On the setup side the 40 ps is part of what the R stage leaves for wire and
skew. Port registers must in addition stay within 5% of the period of their
mean arrival, as given under `Clocks`_.

In-flight table area
--------------------

An entry holds the original request (116 bits), the current handle (56), the
hop count (4) and about 4 bits of state, or about 180 bits. At 32 entries that
is 5,760 flops, 2,100 µm² as SDFHx1, and about 3,200 µm² with the two compare
ports, the entry write logic and the replay read-out. At 48 entries it is about
4,800 µm².

A central region 45 µm wide has 3,840 µm² (45 x 85.3 µm). The table alone would
fill 83% of it, and the placer would spread the comparators and stretch both
loops. At 70 µm the region has 5,970 µm². The stored original requests (3,712
flops, about 1,350 µm²) are read only on replay and go into the bands over the
inner ways. That leaves about 1,850 µm² of the table in the centre, 31% of it,
beside the arbiter, select, format and chase logic and the buffers under the
pin fields. The placement run must report the table's density and the length of
the invalidation path.

Clock-pin load
--------------

Each macro clock pin is 25 fF, as much as 54 flop clock pins (0.46 fF each on
SDFHx1), and the twelve together are 300 fF. A typical flop leaf, a BUFx4 with
a dozen flops and its wire (about 11 fF), has about 40 ps of slew at SS. Adding
one macro pin to it (about 36 fF) gives about 110 ps, well over the 60 ps
limit. A BUFx12f driving one macro and its wire (about 30 fF) gives about 37
ps, and the same buffer driving a facing pair (about 55 fF) about 63 ps. Each
macro therefore gets a separate BUFx12f, at the flop leaves' depth so that the
macro launches R and captures S with the same insertion delay as the way flops.

IR drop
-------

The static drop must stay within 3% of the supply on each of VDD and VSS,
measured from the M9 pins at the typical corner, or 21 mV at 0.7 V. This limit
is the block's share, and the drop in the chip's grid down to the M9 pins adds
to it.

Each macro is taken at 4 mW, which is 5.71 mA, or 8.1 µA/µm² over its 16.72 x
42 µm. The twelve draw 68.6 mA in a strip 42 µm high along the middle of the
block. The logic draws the workload run's power on the final netlist, 13.5 mW
(19.3 mA), which is 0.8 µA/µm² on average over the 24,100 µm² of the core
outside the macros. Its highest densities are at the clock buffers.

The resistances are those that sign-off takes. For M1 to M7 and the vias they
come from the RC settings of the kit's ASAP7 platform (*correlation result (aes,
cva6, ibex, riscv32i)*), at each layer's least width. The platform gives none
for M8 and M9, so they take M7's figure, which is also sign-off's. The kit's
extraction rules (*Extraction Rules for OpenRCX*, the tables of resistance over
each layer at its least width) give less for M8 and M9, so the grid is sized on
the higher figure.

=====  ===========  ==================  ==================  ==========
Layer  Least width  Extraction rules    Platform RC         Taken
=====  ===========  ==================  ==================  ==========
M1     0.018 µm     0.563 Ω/sq          1.268 Ω/sq          1.268 Ω/sq
M2     0.018 µm     0.535 Ω/sq          0.832 Ω/sq          0.832 Ω/sq
M3     0.018 µm     0.563 Ω/sq          0.654 Ω/sq          0.654 Ω/sq
M4     0.024 µm     0.433 Ω/sq          0.487 Ω/sq          0.487 Ω/sq
M5     0.024 µm     0.456 Ω/sq          0.463 Ω/sq          0.463 Ω/sq
M6     0.032 µm     0.380 Ω/sq          0.380 Ω/sq          0.380 Ω/sq
M7     0.032 µm     0.400 Ω/sq          0.401 Ω/sq          0.401 Ω/sq
M8     0.040 µm     0.338 Ω/sq          none                0.401 Ω/sq
M9     0.040 µm     0.356 Ω/sq          none                0.401 Ω/sq
V1-V3               none                17.2 Ω a cut        17.2 Ω
V4-V5               none                11.8 Ω a cut        11.8 Ω
V6-V7               none                8.2 Ω a cut         8.2 Ω
V8                  none                6.3 Ω a cut         6.3 Ω
=====  ===========  ==================  ==================  ==========

The 21 mV of each rail is shared out along the two paths from the M9 pins, to a
macro and to a cell. The M9 straps are the pins themselves and are held at the
supply, so they take no share. The estimate is for the grid above, by the
formulas below the table.

==================================================  =====  ==========
Part                                                Share  Estimate
==================================================  =====  ==========
V8 arrays, M8 to M9                                 0.5    0.3 mV
M8 rows between the M9 straps of a rail             2.0    1.7 mV
V5 to V7 stacks from the M5 straps to M8            1.0    0.5 mV
M5 straps over a macro, and V4 to its M4 stripes    4.5    4.5 mV
M5 and M6 straps over the logic                     2.0    1.0 mV
V1 to V4 and the rails, to a cell                   8.0    solver only
==================================================  =====  ==========

The shares on the path to a macro add up to 8 mV, and those on the path to a
cell to 13.5 mV, which leaves 7.5 mV of margin. The estimates are as follows.

* An M8 row takes the current of the macro below it, J·h per µm of its length,
  where J = 8.1 µA/µm² and h = 21 µm is the half of the macro's height that the
  row serves. Fed from both sides by M9 straps of its rail at pitch p, it drops
  J·h·(R/w)·p²/8 at the midpoint, with R = 0.401 Ω/sq and w = 0.6 µm. At
  p = 10.8 µm that is 1.7 mV. At the former 21.6 µm it would be 6.7 mV, so M9 is
  on a 10.8 µm pitch for each rail.
* Each macro lies under at least two crossings of M9 with M8 for each rail, each
  of 70 cuts (0.09 Ω), which carry its 5.71 mA for 0.3 mV.
* Each macro has about 15 stacks for each rail, two rows of its 7.7 straps. A
  stack on a 0.216 µm strap holds 24 cuts on each of V5, V6 and V7, or 1.2 Ω, so
  the 15 together carry 5.71 mA for 0.5 mV.
* An M5 strap over a macro takes J times the 2.16 µm pitch, 17.6 µA per µm of
  its length. Its ends reach at most d = 15.4 µm past the last row, and drawn
  evenly they drop at most 17.6 µA/µm · (R/w) · d²/2. At w = 0.216 µm (R/w =
  2.14 Ω/µm) this is 4.5 mV, the share. At the former 0.12 µm it is 8 mV. The
  macro's M4 stripes spread its current over every via, so the drop is smaller in
  the solver.
* A finer M8 pitch would halve the M5 runs, but each stack blocks the row's
  0.6 µm of M6 tracks, and M6 carries the horizontal signals over the macro row,
  where M4 is blocked. M6 is the most used layer (43% at global routing).
* Over the logic, an M5 strap between M8 rows 21.6 µm apart takes 0.8 µA/µm²
  from its 5.4 µm band and drops 1.0 mV. The rest is in the rails and the
  single-cut V2 to V4 stacks beside the busiest cells, which only the solver
  finds.

You measure the drop on the final layout with ``make power-check``, which runs
two sessions. The first finds each instance's power on the workload's activity, with each macro
at 4 mW in place of its Liberty figure. The second reads no Liberty and gives
every instance exactly that power, because the solver adds a power that is set
for an instance to the power of its Liberty view. As sign-off's ir check does,
it turns the block pins into plain wires and holds each rail at one pin made of
every shape of its M9 pins, and it takes the resistances above. The check prints
the resistances, the number of pin shapes fed, and the worst cell or macro with
its place. It judges only cells with signal pins and the macros, as sign-off
does, so taps and fill are left out. It fails if the solver finds no grid node
under the pins and places sources of its own. On the routed layout of this grid
it read 6.96 mV (0.99%) on VDD and 6.69 mV (0.96%) on VSS, at clock buffers
beside the macros, and at most 3.7 mV at a macro (run record "Power grid from
the drop budget").

Stale-forward revision
======================

The ECO revision follows a forwarding entry only if its epoch is not older than
the ring's migration epoch. An older forwarding entry is treated as a miss, its
stub is fetched from memory, and the sticky bit STATUS[1] is set. The compare
sits in R beside the tag compare, and each hop still takes two cycles. How
"older" is defined, and what you see at the ports and in STATUS, is given in
the *Interface specification*, section Stale-forward revision.

The base revision is built for this change. It carries the epoch field in the
tag word, brings the ``clk`` copy of the migration epoch to each way, keeps
STATUS[1] reading 0, and already fills into the way that holds the handle. A
stale-forward miss thus replaces its entry. On the fill's pass, and on a merged
access's read of the way that its fill took, the epoch check is masked, because
a stub fetched from memory is authoritative. Without that mask an old stub
would be fetched again without end. The base revision already brings that mask
to each way, as the signal that hides the other ways on both reads, and drops
every fetch that is out when new configuration values arrive, so that no
lookup after an EPOCH write follows a stub fetched before it. The fill pass always takes
its hop before it waits for a response place. A pass that is issued again then
starts at the successor and not at the old stub.

Epoch compare in R
------------------

Each way already registers the ``clk`` copy of the migration epoch beside
itself (``epoch_q``), for the epoch that a migration writes. In R the way
subtracts that register from the 12-bit epoch field of the read tag word and
takes the sign bit of the difference. The entry is stale when it forwards, the
sign bit is set and the operation is neither a fill pass nor a merged access's
read of the fill's way. The epoch is taken from
the read data and not from the fill-data select, because only a fill pass uses
fill data and a fill pass skips the check, and the select's access-register
fan-out left the metal-only change 44.7 ps short into ways 2 and 3 (run record
"RTL repairs after layout"). A stale entry clears only the way's forward flag.
Its holds flag stays set, so S sees a way that holds the handle with neither a
hit nor a forward.

The sign bit of a 12-bit subtractor is a shallower path than the 48-bit tag
compare, which starts at the same macro outputs and ends at the same flag
registers. The layout must still confirm that R keeps the 60 ps of setup slack
that the base revision reserved, because the compare shares the wire from the
macro pins with the tag compare.

Decision in S
-------------

S needs no new decision. A way that holds the handle with neither flag set
gives no hit and no forward, so the operation takes the miss path. An LSU
lookup marks its entry fetch pending and records the holding way as its fill
way, and a remote lookup answers MISS. ``odc_select`` registers "miss with a
holding way" as the stale-forward event, which the base revision can never
raise, since each holding way there sets exactly one of the two flags.

A stale entry met at the hop limit is fetched as well, and the fill pass then
answers HOP_LIMIT if the stub forwards. The fetched stub's hop counts toward
the limit like any other, so a chain of stale entries takes one fetch per hop
and ends at the limit.

Sticky bit and crossing
-----------------------

STATUS[1] is a ``ring_clk`` register in ``odc_ring``. The event crosses from
``clk`` as a toggle with an acknowledgement.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Signal
     - From
     - To
     - Scheme
   * - Stale-forward toggle
     - clk
     - ring_clk
     - Toggle through ``odc_sync``, one event per toggle
   * - Its acknowledgement
     - ring_clk
     - clk
     - Level through ``odc_sync``, equal to the toggle when idle

The ``clk`` side flips the toggle only while the acknowledgement equals it. An
event that meets a toggle still in flight is held in one pending flop and sent
after it, so that two toggles never cancel before the ring side has sampled
them. Further events while one is pending add nothing, because the bit is
sticky. The ring side sets the bit when the synchronized toggle differs from
the acknowledgement register, which follows the synchronized toggle in every
cycle.

``rst_n`` clears the toggle and the pending flop. The ring side takes no event
while it sees the ``clk`` domain in reset, so the toggle's return to 0 is not
taken as one. The ``clk`` reset reaches the ring side through its ``odc_sync``
no later than the toggle does, since the toggle is cleared one ``clk`` cycle
after the internal reset asserts. The acknowledgement register has no reset, so
neither reset can leave it apart from the toggle. ``ring_rst_n`` clears the
bit. An event takes at most 10 ``ring_clk`` cycles to reach the bit.

Size
----

The change adds the 12-bit compare and one gate in each of the four ways, and
nine flops with their logic. Synthesized and mapped onto the base layout, it
takes about 280 cells in the first ECO, and 344 gates and 9 flops in the
spare kinds. Five are in the ``clk`` domain (the event flop in
``odc_select``, the pending flop, the toggle and the acknowledgement's two
synchronizer flops) and four in the ``ring_clk`` domain (the toggle's two
synchronizer flops, the acknowledgement and the bit), with the decode of a
write to STATUS.

The first ECO adds at most 300 cells, and its new flops join existing clock
leaves and scan chains. The clock tree, macro placement and pins stay as they
are. It is applied as a script on the frozen database, with its RTL change as
a patch that the build applies to a copy, is proved equivalent to the changed
RTL, and is signed off again to the same limits. Release 1.1 takes the same
change in metal alone on the spare cell pool (section Spare cell pool).

Spare cell pool
===============

The base layout carries a pool of spare cells, so that the stale-forward
change can be taken in metal alone if the base layers go to masks before it is
approved. Every base cell keeps its place and orientation, the fill stays, and
only wires and vias change. The pool is sized from that change and placed
where its cones must go, with a general reserve along both bands for changes
not yet known.

Kinds
-----

The change is synthesized from the changed RTL with only the pool's kinds
allowed, so that every gate of its cones has a spare of its kind. Twelve logic
kinds cover it, all LVT at the weakest drive that the flow allows. Registers
take the scan flop that every register of the design uses.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Kind
     - Width (um)
     - Use in the change
   * - ``INVx1``
     - 0.162
     - Inverted epoch and flag bits
   * - ``NAND2x1``, ``NOR2x1``
     - 0.324
     - Borrow terms, reset terms
   * - ``AND2x2``, ``OR2x2``
     - 0.324
     - Borrow chain, hold and forward gating, reset terms
   * - ``XOR2x2``, ``XNOR2x2``
     - 0.594
     - Epoch difference bits, toggle compare
   * - ``AOI21x1``, ``OAI21x1``
     - 0.432
     - Borrow chain
   * - ``AO21x1``, ``OA21x2``
     - 0.324, 0.378
     - Borrow chain, STATUS read-back
   * - ``AO22x1``
     - 0.486
     - Fill-data select of the epoch field
   * - ``BUFx4``
     - 0.378
     - Long new nets, and existing nets whose new loads lie far from their
       driver (buffer field and reserve)
   * - ``SDFHx1``
     - 1.350
     - New registers

The scan flop has no reset pin. Every register of the design takes its reset
through its data input, so a spare flop that takes a register that ``rst_n``
or ``ring_rst_n`` must clear takes the reset term from a gate of its cluster
(an ``AND2x2`` or ``NOR2x1`` with the internal reset), and the counts below
include it.

Clusters
--------

Each cluster lies around an anchor found on the placed design: the median
place of a set of cells and pins, or a point along a band. Each way's cluster
is anchored on the places of what its cone reads and drives: the epoch outputs
of the way's tag macro (``rd_out[63:52]``), the way's ``epoch_q`` registers
and its ``forward_q`` register. The R stage runs from those macro pins through
the epoch select and the subtract into ``forward_q``, so its gates sit on the
way from the macro to the flag. The select unit's cluster is anchored on the
final-stage status registers. The three ring clusters lie in the ring region,
all anchored on the low bits of the read-back register, because the
crossing's two sides, the sticky bit and the STATUS decode connect to each
other there. Anchored on the ring node's configuration registers, ``ring_node``
lay 80 um north of the other two.

The change was mapped on the base layout by the ECO stage itself (the
synthesis in the pool's kinds and the cone search of the first ECO): 346
gates and 9 flops, 380 gates once the shared ones are copied into each
cluster. The metal-only stage mapped it again on the layout of the RTL of
4ea652d (run lookups-4): 257 gates and 9 flops, 261 gates with the copies,
with a different split between kinds, so that way 3 needed 8 ``XOR2x2`` and
way 0 needed 6 ``NAND2x1`` where the pool held 2 and 3. The pool's counts
below cover both mappings and include its buffers. The cone search stops at nets of the layout that carry the
same values on random patterns. Random values never make a tag match, so the
old input of ``forward_q`` is never matched, and each way's cone also rebuilds
14 to 43 gates of the tag match and forward logic from the compare's terms. A
gate that feeds the registers of several clusters, such as an inverted fill
tag bit that all four ways read, is copied into each of them, so that no new
net runs between clusters, and the counts include the copies. Each way cluster holds 1.5
times its own way's need, kind by kind, and at least two of every kind. A gate
that finds no free spare of its kind in its cluster takes the nearest free one
of any cluster, which for ways 2 and 3, whose clusters share one anchor, lies
in the other's. A gate of way 3's stale compare that took way 1's spare left
way 3's flag 31.3 ps short on lookups-4. A first pool that gave every way cluster 1.5 times the largest
need of any way put 314 spares beside the request table's clock gates, and the
two base layouts built with it failed to route their clock trim (run record
*Spare cell pool in the base layout*). The select
cluster holds 1.5 times its need, at least two of every kind. The ring
clusters hold twice their need, at least one of every kind, because one more
gate of a kind in another mapping would empty a small cluster. Each count is
the larger of those that the two mappings give. Each cluster
with new registers holds twice as many spare flops. Each way cluster and the
select cluster also hold two ``BUFx4``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 14 14 14

   * - Cluster
     - Part of the change
     - Clock
     - Gates, need
     - Gates, pool
     - Flops, need and pool
   * - ``way0`` to ``way3``
     - Epoch select, 12-bit subtract and stale gate of one way
     - ``clk``
     - 61 to 94, and 49 to 64
     - 120 to 150
     - 0, 0
   * - ``select``
     - Stale-forward event
     - ``clk``
     - 20, and 4
     - 45
     - 1, 2
   * - ``ring_core``
     - Pending and toggle flops, acknowledgement synchronizer
     - ``clk``
     - 8, and 8
     - 24
     - 4, 8
   * - ``ring_node``
     - Toggle synchronizer, acknowledgement, sticky bit
     - ``ring_clk``
     - 10, and 10
     - 29
     - 4, 8
   * - ``status``
     - STATUS decode into the read-back register
     - ``ring_clk``
     - 25, and 22
     - 55
     - 0, 0
   * - ``reserve_south_1`` to ``_9``, ``reserve_north_1`` to ``_9``
     - General reserve
     - ``clk``
     - --
     - 14 each
     - --, 1 each

The buffer field puts four ``BUFx4`` at each point of a 12 um grid over the
box that the registers read by the cones span: the access register's bits
that the cones compare (``r_access`` bits 90 and 119 to 137, the handle's bits
8 and 37 to 55), the fill tag's
epoch bits (``fill_tag[63:52]``) and the epoch and hit registers of ways 1 to
3, 2% of them cut off at each side. Points inside a macro, its 1.5 um halo or
a pin channel are left out. Each point is a group of its own, with its own tie
cell, named ``buffers_1`` onward. Those registers and the tag compare's gates
are weak and sized for their base loads, and the cones carry their values to
all four way clusters, up to 150 um away. With buffers only in the clusters
and the reserve, 12 such nets found no buffer on their way and 75 load limits
failed (run eco-metal-3). With two buffers at each point, 31 nets found no free
buffer near their driver and 29 load limits failed (run eco-metal-5), so the
field holds four.

A second field puts two ``BUFx4`` at each point of a 20 um grid over the ring
region, inside it. The STATUS logic of the change taps ring nets along the
whole region, and the ring clusters lie at its north end: with buffers only
there, an ``INVx1`` at the south end drove 70 um of a ring net to its first
buffer beside the new loads, and its loads reached 346.8 ps of slew (run
eco-metal-17).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Field
     - Grid
     - Cells
   * - ``buffers_1`` onward
     - 12 um over the registers that the cones read
     - Four ``BUFx4`` and one ``TIELOx1`` at each point
   * - ``ring_buffers_1`` onward
     - 20 um along the ring region
     - Two ``BUFx4`` and one ``TIELOx1`` at each point

Each reserve group holds one gate of each logic kind, two ``BUFx4`` and one
``SDFHx1``. The groups lie midway between the core edge and the macro row,
spaced evenly over the free-running ``clk`` registers along that band (from
the 5th to the 95th percentile of their x, the ring region aside), so that no
spare flop sits alone on a leaf of the clock tree. The pool's buffers carry any net of the change, new or existing, whose
new loads lie more than 70 um from its driver or old pins, such as the event
from the select unit to the ring node at the west end.

Placement and tie-off
---------------------

The pool is placed after global placement and before scan stitching. Its
places lie on a grid of 1.62 um along the rows and every second row, at least
1.5 um from every macro and within 40 um of the anchor, the nearest free ones
first, with the kinds taken in turn so that every kind lies near the anchor.
The pool thus adds at most about a sixth to the local density. Ring clusters
stay inside the ring region and join its group, and other clusters stay out of
it. Legalization then moves the spares with the other cells.

Every input of a spare gate is tied low, at most 32 inputs to one
``TIELOx1`` of its cluster, and every output is open. The gates and tie nets
are kept from repair. A spare flop's data input is tied low, its clock is the
free-running clock of its cluster (the port net before the tree, a leaf of the
tree after it), and its scan enable is ``scan_en``. The spare flops are not
kept from repair, because the tree builder must take them as sinks. They are
stitched into the chains of their clock by location, as every flop is, and no
chain ends on a spare flop, which may later take a register without reset or a
synchronizer's first stage. The 28 spare ``clk`` flops lengthen chains 0 to 6
by four flops each, since the chains of ``clk`` are cut by height, and the 8
``ring_clk`` flops lengthen chain 7. Repair may give a spare flop a stronger
drive for its scan hop, and every drive counts as the same kind.

The pool has 1,172 cells (1,136 gates and 36 flops) in 72 clusters and
groups, of which 41 are points of the first buffer field and 5 of the ring
region's, and 123 tie cells, and raises the utilization by about 0.4 points
(run lookups-18). The field's box follows the
placement of the registers that it covers: it held 48 points on lookups-6.

Metal-only change
-----------------

The ECO stage takes the change on the closed base database. It synthesizes the
changed RTL in the pool's kinds and finds the changed registers' fan-in cones,
as the first ECO did. Each gate of a cone is given the cluster of the first
changed register that it feeds, and is bound to the free spare of its kind in
that cluster nearest to the median of the pins that it connects to. Passes
then move each gate to a nearer free spare once all are bound. Each new
register is bound to a free spare flop of its cluster, counting the length of
the flop's scan hop with its distance, so that a synchronizer's first stage
never drives a long hop. Its output is the spare flop's scan net, which keeps
the chain and takes the register's loads too. That net carries the
register's complement, so it takes the register's name with the suffix ``_n``.
A new net whose loads lie more than 70 um from its driver, and an existing net
whose new loads lie more than 30 um from its old pins, takes a free spare
buffer for each such length among those whose path is at most 1.5 times the
straight distance, or within 12 um of the driver in any direction for the
first. The wider way lets the stale-forward bit's crossing to the ring node
take the reserve's buffers on the bands, west of the buffer field. The first is the one nearest the driving cell or the nearest old pin,
so that a weak driver sees only a short wire; each further one is the nearest
to its share of the way. A new net that a macro drives takes its first buffer
at its share of the way too, since the macro's output drives far. Nets are
taken farthest loads first, and every net takes its first buffer before any
chain goes on, so that a long net's later buffers never take the ones beside
another net's driver. A spare
``AND2x2`` or ``OR2x2`` with both inputs on the net serves as a buffer too. A
first buffer that finds none within 12 um of its driver takes the one
nearest the driver within 1.5 times the straight distance. A stage that finds
no free buffer within 1.5 times the straight distance takes the nearest to its
share of the way within 2.5 times, since an unbuffered net fails its load
limit for certain. A net with no such spare keeps its wire unbuffered, and the stage
names it. An existing net that a cell of the weakest drive drives counts the
span of its new loads from that driver rather than from its nearest old pin,
since the driver carries the whole wire. A new
load on an existing net taps that net's buffer tree where it passes nearest.

The changed registers' data inputs move to their new cones. The old cones stay
in place, left without loads. Every net whose pins changed is routed again,
its global routes held to M2 to M5, and the stage stops if a cell was added,
moved, turned or resized. The detailed router may still take M6 and M7 for
those nets and move their neighbours there, so only M8, M9 and their vias are
frozen by layer.
The layout is proved equivalent to the changed RTL in two steps: the synthesis
in the pool's kinds against the RTL, and the layout against that synthesis,
with each spare flop that took a new register known by that register's name.
Sign-off compares it
with the base layout, holding the base layers, the ports, pins, outline and
clock tree, and every metal and via layer that the change leaves untouched.

RTL freeze
==========

The RTL is frozen at commit 64812dc. An RTL change needs a reason from a
report, a review or a failing test, cited in its commit, and must match the
recorded workload trace in every cycle. The trace was recorded from the RTL of
commit 80fea4b, and the RTL of 64812dc matches it.
