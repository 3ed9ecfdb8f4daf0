Reference model
===============

The reference model in ``model/fidx_model.py`` is a transaction-level Python
model of ``fidx`` written from the interface chapter. It takes the beats
accepted on ``rec_`` in order and gives, for each slice, the index words that
slice must send and, for the whole design, the register replies in order.
Words of different slices interleave freely on ``idx_``, so a testbench
compares each slice's words in order and the replies in order, and keeps the
streams apart by the ``kind`` and ``slice`` fields.

The model holds both copies of every slice's four filter banks and flow
table. A record sets its three bit positions in the active copy of all six
slices and updates the flow entry in the selected slice only. A marker closes
the block in every slice at once. Each slice swaps copies, drains the closed
copy as 512 filter words, 256 flow entries and a trailer, and clears it.
Registers follow the register table of the interface chapter. The model has
no clock. It does not cover resets, cut beats, ``idx_tlast``, stalls or the
``LATENCY_BANK`` and ``LATENCY_FLOW`` values.

The scripts need Python 3.11 and its standard library only.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 model/check_constants.py``
     - Checks the slice constants and the top hash, exits with 1 on a failure
   * - ``python3 model/gen_cases.py``
     - Writes the directed cases into ``tests/cases``
   * - ``python3 model/queueing.py``
     - Prints the sustained rate of the back-pressure path
   * - ``python3 -m unittest discover -s tests/model``
     - Runs the unit tests of the model

Hash constants
--------------

The slice constants differ only by sums of x^96, x^104 and x^113. For two
slices s and t, the map from a key to ``(key * (c_s + c_t) mod p)[127:113]``
is linear over GF(2). Its rank must be 15, or some key pairs that one slice
separates land on the same position in the other. The check builds the map
for every pair of slices on IPv4 keys (32 bits, zero-extended), port-protocol
keys (40 bits) and full 128-bit keys. It also stacks the positions of all six
slices and requires full rank on IPv4 and port-protocol keys, so that no key
difference escapes every slice.

.. list-table::
   :header-rows: 1

   * - Check
     - IPv4 keys
     - Port-protocol keys
     - 128-bit keys
   * - Rank of each of the 15 slice pairs
     - 15
     - 15
     - 15
   * - Rank of the six slices together
     - 32
     - 40
     - 
   * - Rank of slices 0 and 1 with d0, d1, d2 = x, x^2, x^4
     - 0
     - 0
     - 15
   * - Rank of the six slices together with the same d0, d1, d2
     - 15
     - 15
     - 

The last two rows are the check's failing input. Run with ``--shifts 1 2 4`` the
script reports the failures and exits with 1, and a unit test keeps it so.

A single GF(2^128) reduction of the 296-bit 5-tuple would give every pair of
keys that differ by x^j p the same hash. The top hash splits the key into
three pieces, so such pairs must be separated. Two pairs are checked, and both
are replayed by the ``hash_pair`` case. The first is the pair 10.0.0.1 to
10.0.1.2 against 10.0.0.134 to 10.0.1.3, with ports 1000 to 80 and
protocol 6. Its keys differ by 0x87 in the source address and by bit 128, which
is p itself (j = 0), across the boundary of the source and destination
pieces. The second pair keeps the first flow and takes 10.0.0.1 port 1001 to
10.0.1.133 port 80, which differs by x^128 p across the boundary of the
destination and port-protocol pieces.

.. list-table::
   :header-rows: 1

   * - Flow
     - Slice
     - Index
     - Tag
   * - 10.0.0.1:1000 to 10.0.1.2:80
     - 3
     - 110
     - 0x52ef7
   * - 10.0.0.134:1000 to 10.0.1.3:80
     - 1
     - 179
     - 0x825a2
   * - 10.0.0.1:1001 to 10.0.1.133:80
     - 0
     - 209
     - 0x4e3d3

With ``--single-poly`` the script hashes each key as one polynomial and
reports both pairs as one slice, index and tag, which is the failure that the
split prevents.

Directed cases
--------------

Each case is a folder under ``tests/cases`` written by ``gen_cases.py`` from
fixed seeds. Every file holds fixed-width hex lines for ``$readmemh``, after a
first line that is a comment naming the script.

.. list-table::
   :header-rows: 1

   * - File
     - Digits per line
     - Content
   * - ``header.hex``
     - 8
     - Four numbers: beats, words per slice, replies, blocks
   * - ``beats.hex``
     - 104
     - One beat per line, a 32-bit control word in bits 415:384 and
       ``rec_tdata`` in bits 383:0
   * - ``slice0.hex`` to ``slice5.hex``
     - 32
     - Index words of that slice in order, ``words per slice`` lines
   * - ``replies.hex``
     - 32
     - Replies in order, with the bits outside the mask zero
   * - ``reply_mask.hex``
     - 32
     - Bits of each reply that must match

The control word tells the testbench how to present the beat.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``gap``
     - Cycles with ``rec_tvalid`` low before the beat is presented
   * - 16
     - ``wait``
     - Present the beat only after every index word of the blocks closed so
       far has been received, then count the gap
   * - 17
     - ``last``
     - Value of ``rec_tlast``, which the design ignores
   * - 31:18
     - 
     - Zero

A case of B blocks has 769 x B words per slice, and ``idx_tlast`` must be set
on whichever trailer of a block arrives last. Records, markers and register
beats carry random bits in the fields that the design ignores, and some beats
have kinds 4 to 15, which must have no effect. Every record of a case is
followed by a marker, and every case ends with reads after a wait.

.. list-table::
   :header-rows: 1

   * - Case
     - Beats
     - Blocks
     - Replies
     - Content
   * - ``basic``
     - 21
     - 2
     - 6
     - Records of six flows, one of them twice back to back, and a flow with
       the same slice and index as another but a different tag, counted as
       two collisions. In the second block the two colliding flows come in the
       other order.
   * - ``marker_back_to_back``
     - 411
     - 3
     - 6
     - Record, marker and record of one flow in consecutive cycles, then 200
       random records, a marker and 200 more with no gap, so the marker waits
       behind queued bank writes
   * - ``early_marker``
     - 43
     - 3
     - 10
     - A marker 11 cycles after the previous one, with reads right behind it
   * - ``single_flow_burst``
     - 217
     - 1
     - 6
     - 200 records of one flow back to back between a few random records.
       The flow's entry holds count 200 and the first record's offset.
   * - ``registers``
     - 90
     - 1
     - 62
     - Reads and writes of every register, writes to read-only registers,
       counter clears, reads of unused addresses and a burst of 32 reads
       right after a marker, into which the testbench can hold ``idx_tready``
       low
   * - ``hash_pair``
     - 13
     - 1
     - 6
     - The two x^j p pairs of the previous section, each flow twice

Timing in the expectations
--------------------------

The model counts time as if no beat were stalled, adding ``gap`` plus one
cycle for each beat. A few results depend on when a beat is accepted, and the
model predicts them only where stalls cannot change them. Otherwise their
bits are zero in ``reply_mask.hex``.

The design counts a marker in ``EARLY_MARKERS`` when it comes fewer than
8,192 cycles after the previous one, and never counts the first marker after
reset. Because the model's time ignores stalls, a case marker is expected to
be early only when it comes fewer than 4,096 cycles after the previous one.
The generator refuses a case with a marker between 4,096 and 8,191 cycles
after the previous one, or fewer than 8,192 cycles after it with a wait in
between, because stalls could move it across the limit. The cases separate markers that
must not be early by a gap of 8,300 cycles.

The block field of a reply and the value of ``BLOCKS`` are predicted while no
marker is open, and while exactly one marker is open and the reply comes
fewer than 1,500 cycles after it. A marker stays open from its acceptance to
the next beat with ``wait`` set. The drain of the open block cannot end within
1,500 cycles, since it needs more than 5,500 core cycles, so the reply sees
the number of the block being drained. Bits 13:8 of ``STATUS`` are predicted
while no marker is open and at least 256 cycles after a lone open marker,
when every slice has swapped. Each slice's active copy is 0 after reset. The
``LATENCY_BANK`` and ``LATENCY_FLOW`` data are never predicted.

Counters follow the order of the stream. A record accepted before a
``CONTROL`` write that clears the counters is cleared, and one accepted after
it is counted.

Back-pressure
-------------

``model/queueing.py`` is a cycle-level model of the path from ``rec_`` to
the SRAM writes of six slices, with ``rec_tvalid`` always high and uniformly
hashed keys. A record is accepted at edge 0, is on ``bc_`` after edge 2,
enters the slice input register at edge 3 and the hash register at edge 4,
and is written into the skid FIFO at edge 5. The skid head is dispatched at a
later edge when each bank queue has room for every position aimed at it,
counting the entry written out at that edge. A position on a row that is
already queued, other than at the head, merges into that entry. Each queue
writes one entry per cycle. A selected record enters the flow request FIFO
from the input register, or goes straight to the table read when the FIFO is
empty, and a read waits while an update is being written back, which allows
one update per two cycles. Each slice registers ``bc_ready`` high while at
least R entries of both FIFOs are free after the current edge, and the top
registers the AND of the six.

With both FIFOs never emptied, the smallest R that avoids an overflow is 7.
That is the four beats that the top still sends after the edge at which
``bc_ready`` falls, the two beats then in the slice's input and hash
registers, and one more because the ready falls only when the count is
already one past the threshold. The results below use R = 7 with skid and
flow FIFOs of R + 4 = 11 entries unless stated otherwise. They come from
``python3 model/queueing.py`` with seed 1, over 200,000 cycles after 2,000
cycles of warm-up, and took 77 s on two processes. The ``Rate`` column is the
pipeline above. The ``Bypass`` column lets a record pass an empty skid FIFO
in the cycle it leaves the hash register.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Skid
     - Flow FIFO
     - Rate
     - Bypass
     - Peak skid
     - Peak flow FIFO
   * - ``QUEUE_DEPTH`` 6
     - 11
     - 11
     - 0.973
     - 0.979
     - 9
     - 4
   * - ``QUEUE_DEPTH`` 8
     - 11
     - 11
     - 0.995
     - 0.996
     - 8
     - 4
   * - ``QUEUE_DEPTH`` 16
     - 11
     - 11
     - 1.000
     - 1.000
     - 1
     - 4
   * - ``QUEUE_DEPTH`` 6, skid of R
     - 7
     - 11
     - 0.499
     - 0.890
     - 4
     - 4
   * - ``QUEUE_DEPTH`` 6, flow FIFO of R
     - 11
     - 7
     - 0.840
     - 0.841
     - 7
     - 4
   * - ``QUEUE_DEPTH`` 8, one flow
     - 11
     - 11
     - 0.500
     - 0.500
     - 1
     - 8
   * - ``QUEUE_DEPTH`` 8, one flow, flow FIFO of R + 2
     - 11
     - 9
     - 0.500
     - 0.500
     - 1
     - 6
   * - ``QUEUE_DEPTH`` 8, one flow, flow FIFO of R
     - 11
     - 7
     - 0.421
     - 0.421
     - 1
     - 4

No FIFO overflowed in any run. A skid of exactly R entries keeps
``bc_ready`` high only while it will be empty. Without a bypass every record
stays in it for one cycle, so the rate halves, and with a bypass it falls
to 0.89. A flow FIFO of exactly R entries lowers the uniform workload to 0.84
and a single-flow burst from 0.5 to 0.42 records per cycle. The model takes
the positions as uniform and independent, so it says nothing about keys that
crowd one bank.
