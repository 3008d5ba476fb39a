Interface specification
=======================

The object location directory cache (ODC) translates an object handle and an
offset into a physical location. You send it lookups from the tile's
load-store unit (LSU) on the north edge. It answers from a 4-way, 256-set
directory, follows forwarding entries when an object has moved, and fetches
missing entries from memory over the network on the south edge. The network
also brings remote lookups, invalidations and migration updates from other
tiles. A register ring on the west and east edges carries configuration and
counters.

This document states what you see at the ports and in the registers, fully
enough to build a testbench from it. The pipeline, the floorplan and the
clocking are in the specification.

Ports
-----

=====================  ====  =====  ========  ===========================================
Port                   Dir   Width  Clock     Use
=====================  ====  =====  ========  ===========================================
``clk``                in    1      --        Main clock, 1.111 ns
``ring_clk``           in    1      --        Ring clock, 10 ns, asynchronous to ``clk``
``rst_n``              in    1      async     Reset of the ``clk`` domain, active low
``ring_rst_n``         in    1      async     Reset of the ``ring_clk`` domain, active low
``lsu_req_valid``      in    1      clk       Request valid
``lsu_req_ready``      out   1      clk       Request ready
``lsu_req_data``       in    116    clk       Request, see `Requests`_
``lsu_rsp_valid``      out   1      clk       Response valid
``lsu_rsp_ready``      in    1      clk       Response ready
``lsu_rsp_data``       out   72     clk       Response, see `Responses`_
``net_rx_valid``       in    1      clk       Receive flit valid
``net_rx_vc``          in    1      clk       Receive virtual channel
``net_rx_flit``        in    128    clk       Receive flit
``net_rx_credit``      out   2      clk       One pulse returns one receive buffer of that channel
``net_tx_valid``       out   1      clk       Transmit flit valid
``net_tx_vc``          out   1      clk       Transmit virtual channel
``net_tx_flit``        out   128    clk       Transmit flit
``net_tx_credit``      in    2      clk       One pulse gives one transmit credit on that channel
``ring_in_valid``      in    1      ring_clk  Ring word valid
``ring_in_data``       in    48     ring_clk  Ring word
``ring_out_valid``     out   1      ring_clk  Ring word valid, to the next block
``ring_out_data``      out   48     ring_clk  Ring word, to the next block
``scan_en``            in    1      --        Scan shift enable, 0 in functional mode
``test_mode``          in    1      --        Test mode, 0 in functional mode
``scan_in``            in    8      --        Scan chain inputs
``scan_out``           out   8      --        Scan chain outputs
=====================  ====  =====  ========  ===========================================

Every output is defined in every cycle after reset. A data output
(``lsu_rsp_data``, ``net_tx_vc``, ``net_tx_flit``, ``ring_out_data``) is zero
while its valid is low. Every output of the north and south edges leaves a
register.

Lookups
-------

Requests
~~~~~~~~

A request is taken in a cycle in which ``lsu_req_valid`` and ``lsu_req_ready``
are both high. That cycle is cycle 0 of the lookup. Before that cycle you may
lower ``lsu_req_valid`` or change the request.

==========  ===========  ===================================================
Bits        Field        Meaning
==========  ===========  ===================================================
[55:0]      handle       Object handle. ``handle[7:0]`` is the set index and
                         ``handle[55:8]`` the tag.
[103:56]    offset       Byte offset within the object
[111:104]   id           Request id, returned in the response
[115:112]   mask         Rights that the access needs, one bit each
==========  ===========  ===================================================

The block does not check ids. Keep the id of each outstanding lookup unique,
because responses can leave in any order.

Responses
~~~~~~~~~

A response leaves in a cycle in which ``lsu_rsp_valid`` and ``lsu_rsp_ready``
are both high. ``lsu_rsp_ready`` may be low for any number of cycles.

==========  ===========  ===================================================
Bits        Field        Meaning
==========  ===========  ===================================================
[7:0]       id           The request's id
[11:8]      status       See the status table
[59:12]     address      Physical address, base plus offset, when status is
                         OK, else zero
[71:60]     home         Home node of the object when status is OK, else zero
==========  ===========  ===================================================

======  ==========  ========================================================
Code    Name        Meaning
======  ==========  ========================================================
0       OK          The entry was found and the access is allowed
1       MISS        A remote lookup found no entry (never sent to the LSU)
2       BOUNDS      ``offset`` is not below the entry's limit
3       RIGHTS      ``mask`` asks for a right that the entry does not grant
4       HOP_LIMIT   A forwarding entry was met after the hop limit was reached
5       NO_OBJECT   The stub fetched from memory is not valid
======  ==========  ========================================================

Address arithmetic is modulo 2\ :sup:`48`. Bounds is checked before rights,
so an access that breaks both gets BOUNDS.

Directory entries
~~~~~~~~~~~~~~~~~

A directory entry is three 64-bit words. The same layout is used in memory,
where the home node keeps the authoritative stub of every handle, and in the
fill messages that bring a stub to the block.

=========  ===========  ===================================================
Word       Bits         Field
=========  ===========  ===================================================
tag        [47:0]       Tag, ``handle[55:8]``
tag        [48]         Valid
tag        [49]         Forward: the entry forwards to a successor handle
tag        [51:50]      Reserved, 0
tag        [63:52]      Epoch
location   [47:0]       Object base (entry that does not forward)
location   [59:48]      Home node (entry that does not forward)
location   [55:0]       Successor handle (forwarding entry)
bounds     [47:0]       Limit: an access is in bounds when offset < limit
bounds     [51:48]      Rights granted
=========  ===========  ===================================================

Bits not listed are written as received and never read.

How a lookup is answered
~~~~~~~~~~~~~~~~~~~~~~~~

The block looks the handle up in its set. Exactly one of these follows.

#. The entry is valid and does not forward. The response is BOUNDS if
   ``offset`` is not below the limit, else RIGHTS if ``mask & ~rights`` is not
   zero, else OK with ``address = base + offset`` and the entry's home node.
#. The entry forwards. If the access has already taken as many hops as the
   hop limit (``HOP_LIMIT`` register), the response is HOP_LIMIT. Otherwise
   the access takes a hop: it looks up the successor handle in the same way,
   with the original offset and mask.
#. No way holds the handle. The block sends a stub fetch for the current
   handle (``STUB_FETCH``) and waits for the fill. The fill is written into
   the directory, and the access continues with the fill's entry as in the
   two cases above. A fill whose tag word is not valid gives NO_OBJECT and is
   not written. A valid fill whose tag is not the fetched handle's breaks the
   memory's side of the protocol. The block writes it and the access gives
   NO_OBJECT, and if that other tag is already held in the set, the set then
   holds it twice.

A hop limit of 0 forbids every hop. The largest hop limit is 8, so an access
answers after at most eight hops.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

These hold when nothing else competes for the directory (no network
message, replay or fill in the same cycles) and ``lsu_rsp_ready`` is high.

* A lookup that hits without a hop has ``lsu_rsp_valid`` high in cycle 5.
* Each forwarding hop adds exactly 2 cycles.
* While such lookups arrive in every cycle, ``lsu_req_ready`` stays high and
  one response leaves in every cycle: the block sustains 1,000 lookups per
  1,000 cycles.
* A response can leave in every cycle in which ``lsu_rsp_ready`` is high and
  a response is waiting. ``lsu_rsp_ready`` acts in the cycle in which it is
  high; it is not registered.

A miss takes as long as its fetch. ``lsu_req_ready`` goes low only in reset,
until the directory sweep and the configuration are done (see `Resets`_), and
while the block cannot take another lookup: no response place is free, or
too few of the in-flight entries that LSU lookups may use are free.
``lsu_req_ready`` is registered, so it falls while up to two such entries are
still free, and a request taken in its last ready cycle always finds one. The
same lag holds for the response places, so up to two lookups can be taken after
the last free place is reserved. They wait in the in-flight table until a place
is free.

Capacity
~~~~~~~~

=============================  =================================================
Resource                       Size
=============================  =================================================
In-flight table                ``IFT_ENTRIES`` entries (48 in this revision)
Entries open to LSU lookups    ``IFT_ENTRIES`` - 2; the last two serve channel 0
Response queue                 8 places, each reserved when its lookup issues
Receive buffers                4 flits on each virtual channel
=============================  =================================================

Network interface
-----------------

Channels and credits
~~~~~~~~~~~~~~~~~~~~

The network has two virtual channels. Channel 0 carries requests: stub
fetches going out, and remote lookups, invalidations and migration updates
coming in. Channel 1 carries responses: fills coming in, and remote lookup
responses and acknowledgements going out. The block always sinks channel 1,
so requests never block responses.

Transfers are credit based in both directions.

* Receive. You may send a flit on channel ``v`` (``net_rx_valid`` high with
  ``net_rx_vc = v``) only while you hold a credit for it. The block returns a
  credit by a one-cycle pulse on ``net_rx_credit[v]`` in a cycle after it frees
  the buffer, one pulse for each buffer. A fill frees its two buffers at once,
  and their pulses follow in two consecutive cycles. After its reset and the directory sweep, the block returns its
  initial 4 credits of each channel, one pulse per cycle on both bits
  together, for 4 consecutive cycles.
* Transmit. The block starts with no transmit credit after ``rst_n``. Each
  pulse on ``net_tx_credit[v]`` gives it one credit on channel ``v``; it holds
  at most 15. It sends a flit on channel ``v`` only with a credit.

Both sides reset their credit counters with ``rst_n``, and each returns its
initial credits a fixed time after its own reset ends. The network partner
must return its initial transmit credits at least 16 ``clk`` cycles after its
reset ends. The releases of the two resets may differ by up to 3 cycles.

Messages
~~~~~~~~

The message type is in ``flit[3:0]``. Node numbers are 12 bits. Unlisted
bits are zero when sent and ignored when received.

=====  ================  ====  ====  =====================================================
Type   Message           VC    Dir   Fields
=====  ================  ====  ====  =====================================================
1      REMOTE_LOOKUP     0     in    source [15:4], id [23:16], handle [79:24]
2      INVALIDATE        0     in    source [15:4], handle [71:16]
3      MIGRATE           0     in    source [15:4], handle [71:16], successor [127:72]
5      STUB_FETCH        0     out   destination [15:4], entry [21:16], generation [22],
                                     reset number [26:23], handle [83:28]
6      FILL, first flit  1     in    entry [21:16], generation [22], reset number [26:23],
                                     tag word [127:64]
--     FILL, second      1     in    location word [63:0], bounds word [127:64]
7      REMOTE_RSP        1     out   destination [15:4], id [23:16], status [27:24],
                                     base [75:28], home [87:76]
8      ACK               1     out   destination [15:4], acknowledged type [19:16],
                                     handle [75:20]
=====  ================  ====  ====  =====================================================

The two flits of a fill follow each other on channel 1 with no other channel 1
flit between them. Channel 0 flits may come between them. A flit of an
unknown type is dropped, and its buffer returned.

Stub fetches and fills
~~~~~~~~~~~~~~~~~~~~~~

A STUB_FETCH goes to the node in the ``STUB_NODE`` register. The memory answers
with the handle's stub in a FILL that echoes the fetch's entry, generation and
reset number. The block writes a fill only if its entry still waits on that
generation and its reset number is the current one. Any other fill is dropped,
and its buffers are returned. A fill's buffers are freed when the block takes
the fill, as soon as both flits have arrived and the fill before it has taken
its directory slot. A fill never waits for a transmit credit or for the slot
of another access, and channel 0 takes no INVALIDATE or MIGRATE while a fill
waits for its slot.

Lookups of a handle that already has a fetch outstanding wait for that fetch's
fill, so the block never has two live fetches of one handle. When the fill
takes its slot, each of them reads the directory again (see `Ordering`_). A
fetch can be sent while channel 1 is blocked, and lookups that hit go on while
channel 0 has no credit. Fetches that wait for channel 0 credit leave in an order of the
block's choosing, not in the order of their misses.

Remote lookups
~~~~~~~~~~~~~~

A REMOTE_LOOKUP is looked up like an LSU lookup, without the bounds and
rights check, and follows forwarding entries under the same hop limit. It is answered with a
REMOTE_RSP to its source: status OK with the entry's base and home node,
HOP_LIMIT, or MISS when a handle on the chain is absent. Base and home are
zero unless the status is OK. A remote lookup never fetches. It waits at the
head of channel 0 until a channel 1 transmit place and one of the two entries
kept for channel 0 are free.

Invalidations and migration updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An INVALIDATE makes the handle's entry invalid, if the block holds it. A
MIGRATE turns the handle's entry, if the block holds it, into a forwarding
entry to the successor handle, with the epoch set to the ``EPOCH`` register.
Neither writes anything when the handle is absent. Each is answered by an ACK
to its source, with the acknowledged message's type and handle. Channel 0
messages are taken in arrival order, so two messages on one handle are
applied and acknowledged in that order.

The home node must write the new stub into memory before it sends the
INVALIDATE or MIGRATE, and must treat the change as done only when the ACK
arrives.

Register ring
-------------

The ring is a pipeline in the ``ring_clk`` domain with no backpressure. Each
block on the chain passes every word east one ``ring_clk`` cycle after it
entered, so ``ring_out_valid`` and ``ring_out_data`` in cycle *n* + 1 come from
``ring_in_valid`` and ``ring_in_data`` in cycle *n*, changed only as below.

=========  ==========  =========================================================
Bits       Field       Meaning
=========  ==========  =========================================================
[47:40]    position    Blocks still to pass before the addressed one
[39:38]    op          0 read, 1 write, 2 read data, 3 write done
[37:32]    register    Register address
[31:0]     data        Write data, or read data on the way back
=========  ==========  =========================================================

A word with op 0 or 1 and position 0 is for this block. A read becomes op 2
with the register's value in ``data``. A write updates the register and
becomes op 3 with its data unchanged. A word with op 0 or 1 and another
position leaves with the position one less. Words with op 2 or 3 pass
unchanged.

==========  ===============  ======  ===========  ==========================================
Address     Register         Access  Reset        Contents
==========  ===============  ======  ===========  ==========================================
0x00        ID               R       0x0DC00001   Block identifier
0x01        HOP_LIMIT        R/W     8            [3:0] hop limit; values above 8 act as 8
0x02        EPOCH            R/W     0            [11:0] migration epoch
0x03        STUB_NODE        R/W     0            [11:0] node that answers stub fetches
0x04        STATUS           R       --           [0] configuration applied, [1] stale
                                                  forward seen (0 in the base revision),
                                                  [7:4] reset number
0x08        LOOKUPS          R       0            LSU requests taken
0x09        REMOTE_LOOKUPS   R       0            REMOTE_LOOKUP messages taken
0x0A        HITS             R       0            Responses with status OK, LSU and remote
0x0B        HOPS             R       0            Forwarding hops taken by LSU and remote lookups, repeats after a restart included
0x0C        FILLS            R       0            Fills written into the directory
0x0D        FAULTS           R       0            Responses with status 2 to 5, LSU and remote
0x0E        INVALIDATIONS    R       0            ACK messages sent
0x0F        REPLAYS          R       0            Accesses restarted from their request after a change
==========  ===============  ======  ===========  ==========================================

Other addresses read 0. Writes to read-only registers and to other
addresses are ignored, but still come back as op 3. Only the bits listed are
stored; the others read 0.

HOP_LIMIT, EPOCH and STUB_NODE reset with ``ring_rst_n``. The counters are
32 bits, wrap, and live in the ``clk`` domain, where ``rst_n`` clears them. A
read returns a copy in the ring domain that is at most 32 ``ring_clk`` cycles
old, so no read waits for the ``clk`` domain. The copies go on through a
``rst_n`` alone, which counts as 0 from its start. After a ``ring_rst_n`` alone
a counter reads 0 until the first copy, at most 8 ``ring_clk`` cycles after the
reset ends.

Configuration in the ``clk`` domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` domain works from its own copy of HOP_LIMIT, EPOCH, STUB_NODE and
the reset number. The ring side sends these as one configuration word after
each write to one of them and after either reset ends. A write takes effect
in the ``clk`` domain at most 16 ``ring_clk`` cycles after its word leaves
``ring_out``. STATUS[0] reads 1 when the ``clk`` domain has acknowledged the
latest configuration word, so you can poll it after a write. It reads 0 from
the ring cycle after a write until then, also after several writes in
consecutive ring cycles, which the ring side sends as one word.

The ``clk`` domain accepts no lookup and returns no initial credit after
``rst_n`` until a configuration word has arrived. A ``ring_rst_n`` alone does
not stop it: it goes on with its copy until the reset values arrive.

Ordering
--------

The table gives the outcome wherever two requests can meet on one handle,
set, in-flight entry or resource. "Order free" means that either order can be
seen and both are correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Two lookups of one handle (LSU or remote)
     - Order free. Each is answered from the directory as it stands when it
       reads it.
   * - An LSU lookup misses while a live fetch of its handle is outstanding
     - The lookup waits for that fetch's fill. One fetch is sent. When the
       fill takes its slot, the fetch stops being live, so a later miss sends
       a fetch of its own, and the waiting lookup reads the directory again
       in the LSU's turn. After a fill that was not valid it answers
       NO_OBJECT. After a valid fill it reads only the way that the fill
       took, and in the stale-forward revision it follows the stub there
       whatever its epoch. If that way no longer holds its handle, it reads
       the whole set again, as a lookup that was never merged, before it may
       fetch. A remote lookup answers MISS and never waits for a fetch.
   * - A lookup and an INVALIDATE or MIGRATE of a handle on the lookup's chain
     - If the lookup's response is committed before the change is written,
       it carries the old location and leaves ``lsu_rsp`` (or channel 1)
       before the ACK. Otherwise the lookup is restarted from its request and
       answers from the changed directory. No response that leaves after an
       ACK carries a location that the acknowledged change removed.
   * - A lookup that has taken a hop, and any INVALIDATE or MIGRATE
     - The lookup restarts from its request, whatever handle the message
       names, because the message may change an earlier handle of its chain.
       A lookup that waits on a fetch when the message is taken keeps its
       fetch, the fill is written when it takes its slot, and the lookup then
       restarts. Once a message has restarted lookups, channel 0 takes no
       further INVALIDATE or MIGRATE while any of them is issued or waits to
       be issued again with its response place free, that is until each has
       answered, waits on a fetch or waits for a response place. A lookup
       whose chain is held in the directory and whose response place is free
       therefore answers after one restart at most, however often changes
       arrive.
   * - A fetch and an INVALIDATE or MIGRATE of its handle
     - A change is applied when the block takes it from its receive buffer,
       which can be some cycles after it arrived. A fetch of the message's
       handle sent before that is made stale, and the lookups that waited on
       it fetch again, so a second fetch of one handle can follow any change
       of that handle taken while the first is out. A stale fetch never
       leaves after the ACK of the change that made it stale. A change of
       another handle leaves the fetch live.
   * - A lookup or fetch and a configuration write
     - When a configuration word reaches the ``clk`` domain, each fetch that
       has left is closed. Its own lookup and the lookups that already wait
       on it take its fill as before. A lookup that misses on its handle
       after the word waits for the same fill and then reads the directory
       again with the new values in force, so a lookup taken after the write
       never follows a stub fetched before it. No lookup restarts and no
       fetch is made stale, so each miss is answered by its own fetch however
       often the ring writes. In the stale-forward revision a lookup that
       reads the directory again and finds the filled entry older than EPOCH
       fetches once more.
   * - A fill and an INVALIDATE or MIGRATE of its handle
     - If the message is taken before the fill is written, the fetch is
       stale: its fill is dropped, and the waiting lookups restart from their
       requests and fetch again. If the fill is written first, the message
       acts on the filled entry.
   * - A fill and a lookup waiting on another fetch with the same entry
     - The generation and reset number tell them apart. Only the fill of the
       fetch that the entry waits on is written.
   * - Two INVALIDATE or MIGRATE messages
     - Applied and acknowledged in channel 0 arrival order.
   * - Two fills into one set
     - Each takes the way that already holds its handle, else the lowest
       invalid way, else the way named by a 2-bit round-robin counter. The
       counter is one for the whole directory, is cleared by ``rst_n``, and
       advances only when a fill that took its way replaces a valid entry. In
       the stale-forward revision, a fill after a lookup met an older entry
       takes the way that held that entry, even if another handle has been
       filled into that way since, and the counter does not advance. A handle
       is never held in two ways.
   * - An ACK and responses committed before its write
     - The ACK leaves channel 1 only after those LSU responses have left
       ``lsu_rsp``. REMOTE_RSP and ACK messages leave channel 1 in the order
       in which they were committed.
   * - A STUB_FETCH and a REMOTE_RSP or ACK
     - Order free. The channels are independent.
   * - Requests from the LSU and from channel 0 in one cycle
     - Order free. The block takes them in turn, and neither starves the
       other. An LSU lookup that lost its slot and waits in the in-flight
       table takes the LSU's turn. An INVALIDATE or MIGRATE at the head of
       channel 0 also waits while a fill waits for its slot and while
       lookups that a change restarted walk their chains.

A lookup can be restarted only by a change that is taken while it is in
flight, so it is restarted at most once for each change during its life. A
lookup that waited on a fetch closed by a configuration word, and one whose
directory read was overtaken by a write to its set, read the directory again
without a restart; you see this only as extra latency.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low and asynchronous at the port, and each passes a
synchronizer of its own, so the block acts on a release two or three cycles
of its clock later. Either can be asserted alone, at any time, or both
together.

==============  ============================================================
Reset           Minimum length
==============  ============================================================
``rst_n``       48 ``clk`` cycles (53 ns, longer than 5 ``ring_clk`` cycles)
``ring_rst_n``  5 ``ring_clk`` cycles (50 ns)
==============  ============================================================

No port accepts a transfer while the logic behind it is in reset. The
reset reaches the logic through its synchronizer, so ``lsu_req_ready``,
``lsu_rsp_valid``, ``net_tx_valid`` and ``net_rx_credit`` are low from the third
``clk`` cycle after ``rst_n`` falls until the end of the reset's sweep. From the
third ``ring_clk`` cycle after ``ring_rst_n`` falls until it has risen again and
passed the synchronizer, ring words are neither acted on nor passed, and
``ring_out_valid`` is low. Do not send a transfer in the cycles between the
fall of a reset and these outputs going low: it may be dropped. Flits may
still leave ``net_tx`` in the two cycles after ``rst_n`` falls. The network
partner, which ``rst_n`` also resets, drops them and returns no credit for
them, and returns no credit before its initial credits.

A reset of the ``clk`` domain alone drops every lookup in flight without a
response, empties the response queue, the receive buffers and every message
not yet sent, clears the credit counters and the counters of the register
ring, and then sweeps the directory invalid, writing all four ways of each of
the 256 sets (256 cycles). After the sweep, and once a configuration word has
arrived, ``lsu_req_ready`` rises and the initial receive credits are returned.
This takes at most 400 ``clk`` cycles after ``rst_n`` rises while
``ring_rst_n`` is high. The ring registers keep their values. An INVALIDATE or
MIGRATE that the block has taken but not yet acknowledged is lost with its ACK,
and so is a REMOTE_LOOKUP with its REMOTE_RSP, so a home node must have no
change outstanding to a tile whose ``clk`` domain it resets.

A reset of the ``ring_clk`` domain alone returns HOP_LIMIT, EPOCH and
STUB_NODE to their reset values. Lookups in flight go on, and the ``clk``
domain takes the reset values when their configuration word arrives after the
reset ends.

The reset number in STATUS[7:4] advances by one at each reset of the ``clk``
domain and is cleared only when both resets are asserted together. Two ``clk``
resets with less than 2 ``ring_clk`` cycles between the release of the first
and the start of the second may advance it only once. The resets count as
asserted together when they overlap by at least 5 ``ring_clk`` cycles, and a
shorter overlap may or may not clear the number. Fetches carry it, so a fill
that was requested before a ``clk`` reset is dropped after it. Before you reset
both domains together, the network must hold no fill for this block.

Scan and test
-------------

=============  =============================================================
Port           Use
=============  =============================================================
``test_mode``  1 in every test mode. Hold it at 0 in functional mode.
``scan_en``    1 shifts the chains and enables every gated clock. Hold it at 0
               in functional mode.
``scan_in``    Inputs of chains 0 to 7
``scan_out``   Outputs of chains 0 to 7
=============  =============================================================

Chains 0 to 6 hold the ``clk`` domain and chain 7 the ``ring_clk`` domain.
Shift runs both clocks at 10 ns. The scan flop has only an inverted output,
so a chain may invert the data that it shifts; the chain lengths and
inversions are listed with the netlist. In the RTL, ``scan_out`` is tied low,
since the chains are stitched in the layout.

Stale-forward revision
----------------------

The stale-forward (ECO) revision lets a home node retire old forwarding entries
across all tiles by raising EPOCH, instead of sending a MIGRATE for each
handle. It follows a forwarding entry only while the entry's epoch is not older
than EPOCH. Everything above holds for it, except as this section states. The
base revision ignores the epoch of an entry.

Older epochs
~~~~~~~~~~~~

The epoch is the 12-bit field in bits [63:52] of the tag word, and EPOCH is
compared as the ``clk`` domain holds it. With *e* the entry's epoch and *E* the
migration epoch, the entry is older when (*E* − *e*) mod 4096 lies between 1
and 2048. An entry with the same epoch, or up to 2047 ahead of EPOCH, is
current. With EPOCH at 0x010, for example, entries of epoch 0x00F and 0x810
are older, and entries of epoch 0x010, 0x011 and 0x80F are current.

A write to EPOCH takes effect in the ``clk`` domain as any configuration write
does, so a lookup in flight during the write may compare with either value.
When the new value is in force, each fetch that has left is closed (see
`Ordering`_): a lookup that misses after that waits for the fill, reads the
directory again and compares the filled entry with the new value, so it never
follows a stub fetched before the write. Write the new stubs to memory before
you raise EPOCH past the old entries' epochs.

Lookups that meet an older entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A forwarding entry that is older than EPOCH is treated as if no way held the
handle (case 3 of `How a lookup is answered`_).

* An LSU lookup sends a STUB_FETCH for the handle. The fill is written into the
  way that held the old entry, even if another handle has been filled into that
  way since, and the round-robin counter does not advance. The lookup goes on
  with the fill's entry as in cases 1 and 2.
  A fetched stub is followed whatever its epoch, by the lookup that fetched it
  and by every lookup that began to wait on that fetch before a configuration
  word closed it, which reads the way that the fill took. A lookup that began
  to wait after that reads the whole set again, and fetches once more if the
  filled entry is older than EPOCH. The stub is therefore fetched once for each
  time a lookup misses on the old entry while no fetch of the handle is out,
  and once more for the lookups that waited on a closed fetch.
* A remote lookup answers MISS, as at an absent handle.
* Either sets STATUS[1].

The hop limit applies as before. A stale entry met at the hop limit is fetched
too, and the lookup answers HOP_LIMIT if the fetched stub forwards. A chain of
stale entries therefore takes one fetch for each hop. A hop from a fetched stub
is taken even while no response place is free, so the lookup does not fetch
the same stub again. A lookup that must answer from the fetched stub while no
response place is free reads the directory again later and fetches the stub
again if it meets the older entry. A stub left in memory with an older epoch
is fetched again by every later lookup that meets it in the directory.

Each stale entry adds a fetch and a fill to the lookup's latency. FILLS counts
the fill and HOPS the hop from the fetched stub. Lookups that meet no older
forwarding entry behave exactly as in the base revision, cycle for cycle.

Status register
~~~~~~~~~~~~~~~

==========  ========  ======  ===========  ============================================
Address     Register  Access  Reset        Contents
==========  ========  ======  ===========  ============================================
0x04        STATUS    R/W1C   --           [0] configuration applied, [1] stale forward
                                           seen, [7:4] reset number
==========  ========  ======  ===========  ============================================

A write to STATUS with bit 1 set clears STATUS[1]. The other bits of a write
to STATUS are ignored, and the write comes back as op 3 as before. In the base
revision STATUS[1] reads 0 and such a write has no effect.

=============================================  ===================================
Event                                          STATUS[1]
=============================================  ===================================
A lookup meets an older forwarding entry       Set, at most 10 ``ring_clk`` cycles
                                               later
Ring write to STATUS with data[1] = 1          Cleared
Both in the same ``ring_clk`` cycle            Set
A stub fetched after a plain miss, any epoch   Not set
``ring_rst_n``                                 Cleared to 0
``rst_n`` alone                                Kept
=============================================  ===================================

A lookup that ``rst_n`` drops may or may not set STATUS[1]. After a
``ring_rst_n`` alone, lookups still in flight compare with the old EPOCH until
the reset values reach the ``clk`` domain, so the bit can be set again just
after the reset. Read the bit after the traffic that you want it to cover, and
clear it before the next.
