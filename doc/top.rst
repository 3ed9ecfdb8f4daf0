Top level
=========

The top level ``fidx`` takes records and configuration requests from the
``rec_`` stream, hashes each record's 5-tuple, and broadcasts it to the six
slices ``u_slice_0`` to ``u_slice_5``. It answers register accesses itself,
collects the slices' drain words and the register replies through a
round-robin arbiter, and sends them as index records through an asynchronous
FIFO to the ``idx_`` stream on ``stg_clk``. Ports, formats and registers are
those of the interface chapter. This chapter gives the structure and timing
behind them.

Block structure
---------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - ``u_ingress``
     - ``fidx_ingress``
     - ``core_clk``
     - Ingress register of the ``rec_`` beat and the ``rec_tready`` flop
   * - ``u_hash``
     - ``fidx_top_hash``
     - ``core_clk``
     - Top hash register
   * - ``u_broadcast``
     - ``fidx_broadcast``
     - ``core_clk``
     - Slice decode and the six broadcast register sets, two per column
   * - ``u_slice_0`` to ``u_slice_5``
     - ``fidx_slice``
     - ``core_clk``
     - Hardened slices
   * - ``g_drain_skid[0]`` to ``g_drain_skid[5]``, ``.u_drain_skid``
     - ``fidx_drain_skid``
     - ``core_clk``
     - Two-word skid buffer at the end of each slice's ``dr_`` bus
   * - ``u_config``
     - ``fidx_config``
     - ``core_clk``
     - Registers, counters and register reads
   * - ``u_latency``
     - ``fidx_latency``
     - ``core_clk``
     - ``LATENCY_BANK`` and ``LATENCY_FLOW`` measurement
   * - ``u_reply_fifo``
     - ``fidx_reply_fifo``
     - ``core_clk``
     - Reply FIFO, 5 entries
   * - ``u_arbiter``
     - ``fidx_arbiter``
     - ``core_clk``
     - Drain arbiter, block ordering, index record forming
   * - ``u_index_fifo``
     - ``fidx_index_fifo``
     - both
     - Clock-crossing FIFO, 8 entries of 97 bits
   * - ``u_egress``
     - ``fidx_egress``
     - ``stg_clk``
     - ``idx_`` output register and cut beats

The ``rec_`` and ``idx_`` ports connect to flops with no logic in front of
them, because the record input delay is 320 ps of the 833 ps cycle and the
index output delay is 450 ps of the 1 ns cycle. ``rec_tlast`` and
``rec_tdata[379:328]`` are not read, and ``idx_tdata[127:96]`` is tied to
zero.

Record pipeline
---------------

Edges are counted from the edge that accepts the beat at the ``rec_`` port.
Nothing in this pipeline stalls. ``rec_tready`` alone throttles it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Content
   * - 0
     - Ingress register
     - Valid, kind and bits 327:0 of ``rec_tdata``
   * - 1
     - Top hash register
     - ``h[35:0]``, the three keys and the offset of a record or marker
   * - 1
     - Registers, counters, reply FIFO
     - Register write, register read into the reply FIFO, counts
   * - 2
     - Broadcast registers
     - ``bc_`` beat of each slice, from its own register set
   * - 3
     - Slice input register
     - First register of the slice

Only records (kind 0) and markers (kind 1) go on to the hash register and
the ``bc_`` buses. Register writes and reads (kinds 2 and 3) are executed
from the ingress register and are never broadcast. Kinds 4 to 15 are
dropped at the ingress register.

Top hash
--------

The hash register holds bits 35:0 of
``h = (src_addr * C_SRC + dst_addr * C_DST + portproto * C_PP) mod p``.
Each bit is an XOR over the key bits whose product term reaches it. The
masks are computed at elaboration by a constant function that steps
``x^i * C mod p`` for i from 0 to 127, so no table is typed in. A hash bit
has up to 296 inputs, about 9 levels of two-input XOR, which fills the stage
from the ingress register. The slice decode ``(h[35:28] * 6) >> 8`` is
therefore done in the next stage, in front of the broadcast registers.

Broadcast
---------

Every slice has its own broadcast register set, so each ``bc_`` bus is
driven by one register over the shortest wire. Column c (``g_column[c]``)
holds two sets loaded at the same edge from the same inputs: the south set
for slice 2c, placed in the strip, and the north set for slice 2c+1, placed
in the channel between the rows beside that slice's pins. The north row was
fed from the strip until the routed top showed ``u_slice_5/bc_src``
arriving 622 ps after the slice's mean register clock at SS, where the
slice can take 530 ps. A register between the accept and the bank writes
would have cost a cycle of latency, so the set was duplicated instead.

.. list-table::
   :header-rows: 1

   * - South set (slice 2c)
     - North set (slice 2c+1)
     - Bits
     - Drives
   * - ``valid``
     - ``north_valid``
     - 1
     - ``bc_valid``
   * - ``sel``
     - ``north_sel``
     - 1
     - ``bc_sel``
   * - ``marker``
     - ``north_marker``
     - 1
     - ``bc_kind``
   * - ``src``
     - ``north_src``
     - 128
     - ``bc_src``
   * - ``dst``
     - ``north_dst``
     - 128
     - ``bc_dst``
   * - ``pp``
     - ``north_pp``
     - 40
     - ``bc_pp``
   * - ``index``
     - ``north_index``
     - 8
     - ``bc_index``, ``h[7:0]``
   * - ``tag``
     - ``north_tag``
     - 20
     - ``bc_tag``, ``h[27:8]``
   * - ``offset``
     - ``north_offset``
     - 32
     - ``bc_offset``

``valid`` and ``sel`` are reset. The others are loaded through the set's
own clock gate (``u_gate`` or ``u_gate_north``), which opens when the hash
register holds a beat. ``sel`` is set for the selected slice of a record and is
zero for a marker. The registers carry a ``keep`` attribute, because
synthesis would otherwise merge the two sets of a column. The latency
measurement takes its column term from the three south ``valid`` flops, so
the north sets load only their own slice.

Ready path
----------

``rec_tready`` is a flop that is set at each edge to the AND of the six
slices' ``bc_ready``, the six ``st_init_done`` and the reply FIFO's room
term. It is cleared asynchronously by the core reset and is low until every
slice reports ``st_init_done``. ``bc_ready`` feeds the flop directly,
without a further register, so the timing seen by a slice is fixed.
``st_init_done`` passes through its strip register first. A slice's
``bc_ready`` rises one edge after its ``st_init_done`` in any case, so the
strip register does not delay the first ``rec_tready`` after a reset.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E
     - A slice's ``bc_ready`` register falls
   * - E + 1
     - ``rec_tready`` falls; a beat can still be accepted at this edge
   * - E + 1 to E + 4
     - The slice captures beats accepted at edges E - 2 to E + 1
   * - E + 5 on
     - No beat arrives until ``bc_ready`` rises again

After ``bc_ready`` rises at edge F, ``rec_tready`` rises at F + 1, the
first beat can be accepted at F + 2, and it is on ``bc_`` in the cycle after
F + 4. A slice therefore receives at most four beats after the edge at
which its ready falls, which is the figure the slice's skid depth is
derived from.

Registers and replies
---------------------

Register accesses are executed at edge 1 from the ingress register. A write
takes effect at that edge, and a read samples the register value before that
edge and writes the reply into the reply FIFO at the same edge. ``SCRATCH``
is written through a clock gate.

.. list-table::
   :header-rows: 1

   * - Register
     - Counted at
   * - ``RECORDS``
     - Edge 1 of each record
   * - ``MARKERS``
     - Edge 1 of each marker
   * - ``EARLY_MARKERS``
     - Edge 1 of a marker accepted fewer than 8,192 edges after the previous
       marker's accept edge
   * - ``BLOCKS``
     - The edge at which the sixth trailer of a block is written into the
       clock-crossing FIFO

The marker spacing is counted by a 14-bit counter that restarts at each
marker and stops at 8,192. The first marker after reset is never early.
``CONTROL`` clears the four counters but not the spacing counter, the block
number or the latency registers.

Reply FIFO
~~~~~~~~~~

Let R be the number of reads that can be accepted after the cycle in which
the reply FIFO's count register is checked. A read accepted at edge t is
counted from edge t + 1. The room term checked in cycle t sets
``rec_tready`` at edge t + 1, which governs the accept at edge t + 2. The
reads accepted at edges t, t + 1 and t + 2 are therefore not yet in the
count that was checked, so R = 3. The room term is true while at least R
entries are free. The FIFO holds R + 2 = 5 entries, so the term stays true
while two replies wait for the arbiter. Reads lower ``rec_tready`` only while
their replies come faster than the arbiter passes them, and no reply is lost.
While ``idx_tready`` is low the replies back up, the
count reaches three, ``rec_tready`` falls and at most two more reads arrive,
so no reply is lost.

Latency registers
-----------------

``LATENCY_BANK`` and ``LATENCY_FLOW`` are measured from the slices'
``st_bank_busy`` and ``st_flow_busy`` flags, as seen after their strip
registers. A record is measured when, in the cycle before its accept edge,
no record or marker is in the ingress, hash or broadcast registers, none
was in the broadcast registers in the two cycles before, and every slice's
two busy flags are low. The two cycles cover a beat in the slice's input
and hash stages, which the flags show only through the slice's flop and
the strip's. Register accesses do not count as traffic. The measurement
starts at edge 1 and ends at the first edge at which the OR of the six
flags of that path is sampled low after it was seen high. The flag is seen
to fall two edges after the write edge, one for the slice's flop and one
for the strip's (``BUSY_FALL_OFFSET`` in ``fidx_latency``), and the
register is loaded with the write edge minus the accept edge. The bank path
takes the last of the six slices, which is the last filter bit written. The
flow path takes the selected slice.

If another record or marker is accepted before the flag is seen to fall, the
measurement is dropped and the register keeps its previous value, because
the later record would hold the flag high. The registers are 8 bits wide
and reset to zero. The count stops at 255.

Strip registers on the slice returns
------------------------------------

Every slice output crosses up to 250 um of wire to the strip, so the strip
registers it before any decision logic reads it. The routed top of run
``top_scaled_repair`` had its worst functional setup path from
``u_slice_1/dr_valid``, launched 404 ps after the slice's clock pin, across
that wire and into the arbiter's grant and block number logic
(``u_arbiter/block_number[14]``, -33.8 ps at SS). ``bc_ready`` is the one
slice output that is not registered, because it feeds the ``rec_tready``
flop alone and an extra flop would deepen the slice's skid.

.. list-table::
   :header-rows: 1

   * - Slice output
     - Strip register
     - Read by
   * - ``dr_valid``, ``dr_data``, ``dr_kind``, ``dr_bank``, ``dr_addr``
     - Main and skid registers of ``g_drain_skid[s].u_drain_skid``
     - ``u_arbiter``
   * - ``st_init_done``
     - ``init_done[s]``
     - ``u_ingress``, ``u_config``
   * - ``st_swapped``
     - ``swapped[s]``
     - ``u_config``
   * - ``st_bank_busy``, ``st_flow_busy``
     - ``bank_busy[s]``, ``flow_busy[s]``
     - ``u_latency``

A ``STATUS`` read therefore shows a slice's swap one cycle later than the
slice does, which no register rule depends on.

Drain skid buffer
~~~~~~~~~~~~~~~~~

Each ``fidx_drain_skid`` holds up to two drain words in a main register and
a skid register, each 76 bits behind its own clock gate. The arbiter reads
valid and the word straight from the main register. ``dr_ready`` to the
slice is a flop that is high while the skid register is empty, so the
buffer can always take the word that the slice sends in the cycle after
ready falls.

.. list-table::
   :header-rows: 1

   * - Condition at an edge
     - Main register
     - Skid register
   * - Main empty or popped, skid empty, word taken
     - Loads the slice's word
     - Stays empty
   * - Main empty or popped, skid full
     - Loads the skid's word
     - Empties, since ready was low and no word is taken
   * - Main full and not popped, word taken
     - Holds
     - Loads the slice's word

Words leave in the order the slice sent them, so a slice's trailer stays
behind its last word of the block. A slice that is granted in every cycle
passes one word per cycle through the buffer. A word reaches the arbiter
one cycle later than before, which adds one cycle to the drain of a block
and nothing to its rate.

Drain arbiter
-------------

The arbiter has seven sources: the six skid buffers and the reply FIFO.
Its grant is a one-hot register, and each skid buffer's pop is a bit of
it. At each edge the next grant goes round-robin to the first requesting
source after the last one granted, so every waiting source is served within
seven grants. A word transfers when its source's grant and valid are both
high, and it is written into the clock-crossing FIFO at that edge. A source
that is the only one requesting is granted again in the next cycle, and the
cycle is lost if it then has no word.

A grant is issued only when the FIFO, counted after the write at the
current edge, has a free entry. The write-side level uses the read pointer
after its synchronizer, so it can only overstate the fill.

Block ordering
~~~~~~~~~~~~~~

A slice whose trailer of the current block has transferred is not granted
again until all six trailers have transferred. The word that completes the
set is written with ``idx_tlast``, the block number increments, and
``BLOCKS`` counts it at that edge. Replies are never held by this rule.

Index record
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Drain word
     - Reply
   * - ``block``
     - Block number, 16 bits, from 0 after a core reset
     - Block number when the reply passes the arbiter
   * - ``kind``
     - ``dr_kind``
     - 3
   * - ``slice``
     - Slice number
     - 0
   * - ``bank``
     - ``dr_bank`` for a filter word, otherwise 0
     - 0
   * - ``address``
     - ``dr_addr``, or 0 for a trailer
     - Register address
   * - ``data``
     - ``dr_data``
     - Register value

Clock-crossing FIFO
-------------------

The FIFO holds 8 entries of 97 bits (96 bits of the index record below the
reserved field, and ``idx_tlast``). The entries are flops on ``core_clk``,
each behind its own clock gate that opens when the arbiter holds a grant and
the write pointer points at it. An entry can therefore be loaded by a grant
that does not transfer, which is harmless because the write pointer does
not advance. The 4-bit pointers cross in Gray code through two-stage
``fidx_sync`` synchronizers.

Depth
~~~~~

The read side must find a word at every ``stg_clk`` edge while the writer,
on the faster clock, is held back by the full condition. The time from
the read of an entry to the read of the word that refills it is at most:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Read pointer through the two core synchronizer stages
     - 2 core cycles, 1.67 ns
   * - Grant register, then the write at the next edge
     - 2 core cycles, 1.67 ns
   * - Write pointer through the two storage synchronizer stages
     - 2 storage cycles, 2 ns
   * - Load of the output register
     - 1 storage cycle, 1 ns

The loop is at most 6.33 ns, fewer than 7 storage cycles, so 8 entries keep
the output at one word per storage cycle. A block's index (6 x 769 words) then leaves in 4,614 storage cycles,
which is 5,537 core cycles, within the 8,192-cycle marker spacing.

Output register
~~~~~~~~~~~~~~~

``idx_tvalid``, ``idx_tdata`` and ``idx_tlast`` come straight from the
output register. The register is loaded when it is empty or its beat
transfers, from the FIFO or with a cut beat. ``idx_tready`` arrives 450 ps
into the cycle and drives only the load enable, the read pointer and the
open-block flag.

Resets
------

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Input
     - Output resets
   * - ``u_core_reset``
     - ``core_clk``
     - ``core_rst_n``
     - ``rec_tready`` (asynchronous clear)
   * - ``u_core_reset_sync``
     - ``core_clk``
     - ``u_core_reset``
     - Every other core register and the slices' ``core_rst_n``
   * - ``u_core_fifo_reset``, ``u_core_fifo_reset_sync``
     - ``core_clk``
     - ``core_rst_n`` and ``stg_rst_n``
     - The arbiter's grants
   * - ``u_stg_reset``
     - ``stg_clk``
     - ``stg_rst_n``
     - ``idx_tvalid`` (asynchronous clear)
   * - ``u_stg_reset_sync``
     - ``stg_clk``
     - ``u_stg_reset``
     - The rest of the output register and the cut logic
   * - ``u_stg_fifo_reset``, ``u_stg_fifo_reset_sync``
     - ``stg_clk``
     - ``core_rst_n`` and ``stg_rst_n``
     - FIFO read pointer and hold flag
   * - ``u_index_fifo.u_held_sync``
     - ``core_clk``
     - The read side's hold flag
     - FIFO write pointer, and the arbiter's grants

The first synchronizer of each pair asserts as soon as its input falls and
releases at the third edge of its clock after the input rises. Only
``rec_tready`` and ``idx_tvalid`` take its output, as an asynchronous clear,
so that no beat transfers between the fall of a reset and the next edge. The
second is a two-stage synchronizer of the first one's output, so the logic
behind it enters and leaves reset at one edge of its clock, two or three edges
after the first. Every flop of a domain that acts on a reset therefore takes
it at the same edge, and a domain never runs on state that part of its flops
has already cleared. The logic uses its resets synchronously, so every
functional flop can be a scan flop. The synchronizer flops and the two
cleared flops are not on the scan chains.

The FIFO's read side clears its pointer and sets its hold flag at the edge at
which its reset is first seen low, and takes no word from the FIFO from that
edge on. The flag stays set until the reset is released and the write pointer
is seen cleared. The write side learns of the flag through ``u_held_sync``.
While it sees the flag, it clears its pointer and the arbiter grants nothing,
so the read side never sees the write pointer fall while it reads, and the
synchronizer that copies the write pointer follows it down to zero under a
reader that holds. The write side resumes two or three core edges after the
flag falls. The synchronizer that copies the read pointer into the core
domain follows it down to zero in the same way while the write side holds.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset loses the records in flight, the open block, the slices'
contents, the words not yet written into the FIFO, the FIFO contents and the
replies waiting in the reply FIFO. It clears every register and counter,
and the block number restarts at 0. ``rec_tready`` stays low until every
slice has cleared both copies, 256 cycles after the slices leave reset.

The output register is not reset. A presented beat stays until it
transfers. The read side takes the FIFO reset at the second storage edge
after the fall, or at the third when the first stage of
``u_stg_fifo_reset_sync`` resolves late, and words may be loaded from the
FIFO at the edges before it. At most three index words already in the FIFO
therefore follow the presented beat. If a block is then open (one of its
words has transferred and its last word has not), a cut beat (kind 4,
``idx_tlast`` high, the open block's number, all other fields zero) is sent
next. It always precedes the words of the new block 0.

Storage reset alone
~~~~~~~~~~~~~~~~~~~

A storage reset lowers ``idx_tvalid`` at once and loses the presented beat
and the FIFO contents. The arbiter stops granting at the third core edge
after the fall, or at the fourth when a synchronizer's first stage resolves
late, and the words that transfer from the slices up to then are lost with
the FIFO. The core side keeps its block number, its trailer flags,
``BLOCKS`` and every register, and replies wait in the reply FIFO. After
release the stream goes on with the next word that the arbiter writes. No
cut beat is sent, so a block that lost words is told by its block number.

Both resets together also send no cut beat, since the output register and
its open-block flag are cleared.

Minimum length
~~~~~~~~~~~~~~

Each reset must stay low for 12 ``core_clk`` and 10 ``stg_clk`` cycles. Any
low level asserts the first synchronizers at once and the second ones within
three edges of their clocks, and the second ones release at the fifth edge of
their clocks after the input rises. The read side holds within
three storage edges of the fall, the write side sees the flag within three
core edges after that, and the read side sees the cleared write pointer
within three more storage edges, in all less than the reset's length. The
hold flag waits for the cleared write pointer in any case, so a shorter reset
delays the restart and loses no order. The slices receive the synchronized
reset for at least 14 core edges (the low time, less up to three edges at the
fall and plus five at the rise), which covers every pipeline and handshake
with more than twice the needed time.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``CONTROL`` clear and a count in the same cycle
     - The counter reads zero. Only ``BLOCKS`` can meet a clear, because
       records, markers and ``CONTROL`` writes are beats of the one stream
   * - Write and then read of one register on consecutive beats
     - The read returns the written value
   * - Read of a counter on the beat after a counted record or marker
     - The read includes it
   * - Read of ``BLOCKS`` in the cycle the sixth trailer is written
     - The read returns the value before the increment
   * - Reply and drain words waiting at the arbiter
     - Round robin. A reply waits at most six grants and is never held
       by block ordering
   * - Trailer of block N from one slice while another still drains block N
     - The first slice's words of block N + 1 wait for the sixth trailer
   * - Reply when the FIFO is full
     - The reply waits in the reply FIFO, which lowers ``rec_tready`` when
       three or more entries are taken

Clock gating and scan
---------------------

Clock gates (``fidx_clock_gate``, test enable ``test_mode`` or ``scan_en``)
are placed where the enable comes from a register of the same clock, so
they cost no timing: the hash register, the six broadcast register sets,
the main and skid registers of the six drain skid buffers, the
``SCRATCH`` register, the five reply FIFO entries and the eight
clock-crossing FIFO entries. The ingress and output registers are not gated
because their enables come from ports.

The RTL strings the 24 slice chains into the eight top chains. Chain k runs
from ``scan_in[k]`` through slice chains 3k, 3k+1 and 3k+2, counted four to a
slice in slice order (chain 0 takes chains 0 to 2 of slice 0, chain 1 takes
chain 3 of slice 0 and chains 0 and 1 of slice 1, and so on), to
``scan_out[k]``. The flow stitches the top's own flops in ahead of
``scan_out[k]`` after synthesis.
