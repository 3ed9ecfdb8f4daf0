Slice
=====

The slice ``fidx_slice`` takes every record broadcast on its ``bc_`` port,
hashes the three field keys into three filter bit positions, and sets those
bits in four filter banks. When it is the selected slice of a record, it also
updates one entry of its flow table. It holds two copies of the banks and the
table. Records go into the active copy, and a boundary marker swaps the
copies, after which the closed copy is read out on ``dr_`` and cleared. The
ports are listed in the interface document, section "Slice ports".

Block structure
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Content
   * - Input register
     - ``fidx_slice``
     - The ``bc_`` beat, 356 bits of data behind a clock gate
   * - Field hashes
     - ``fidx_slice_hash``
     - Three XOR networks (source, destination, port-protocol) and the hash
       register of three 15-bit positions
   * - Skid FIFO
     - ``fidx_slice_fifo``
     - 11 entries of three positions and a marker bit
   * - Bank queues
     - ``fidx_slice_bank_queue``
     - One per bank, ``QUEUE_DEPTH`` entries of a row and a 64-bit mask
   * - Flow path
     - ``fidx_slice_flow``
     - Flow request FIFO of 11 entries, read stage, update stage and the
       collision counter
   * - Drain
     - ``fidx_slice_drain``
     - Read and clear sequencer of the closed copy, trailer register and a
       two-word output buffer
   * - Filter banks
     - ``fidx_ram_2p_128x64``
     - Eight ``fakeregfile_128x64``, four banks in each of two copies
   * - Flow tables
     - ``fidx_ram_1p_256x64``
     - Two ``fakeram_256x64``, one per copy

The slice has one parameter, ``QUEUE_DEPTH`` (default 6). Every other size is
fixed in the RTL.

Pipeline
--------

Edges are counted from the edge at which the top accepts the record on
``rec_`` (edge 0). The top registers the record at edges 0, 1 and 2, so a
beat is on ``bc_`` in the cycle before edge 3. The table gives the edge at
which each step completes when the slice is otherwise idle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Bank path
     - Flow path
   * - 3
     - Input register
     - Input register
   * - 4
     - Hash register
     - Table read (the request bypasses the empty flow FIFO)
   * - 5
     - Skid head register
     - Tag compare and select, updated entry registered
   * - 6
     - Bank queue entry
     - Entry written
   * - 7
     - Masked write of the bank
     - ``st_flow_busy`` falls
   * - 8
     - ``st_bank_busy`` falls
     -

A bank takes one masked write per cycle. When two or three positions of one
record fall in one bank on different rows, their writes follow at edges 8 and
9. The edge of the last filter write of an isolated record is therefore
7 + r - 1, where r is the largest number of distinct rows that the record
has in any one bank (1 to 3). The flow entry is written at edge 6.

.. list-table::
   :header-rows: 1

   * - Path
     - Last write, isolated record
     - Busy flag falls
     - Bound
   * - Bank
     - Edge 7, 8 or 9
     - One edge after the last write
     - 9
   * - Flow
     - Edge 6
     - One edge after the write (edge 7)
     - 9

``st_bank_busy`` is the registered OR of a valid input register, a valid hash
register, a non-empty skid FIFO and a non-empty bank queue.
``st_flow_busy`` is the registered OR of a flow request (a record with
``bc_sel`` high, or a marker) in the input register, a non-empty flow request
FIFO, and a valid read or update stage. Both flags therefore fall exactly one
edge after the SRAM write edge of the last item, so the top subtracts one from
the edge at which the flag falls. A marker counts as in flight in both flags
until its swap. Otherwise a record accepted behind a waiting marker would be
measured from a pipeline that looks idle.

Hashes
------

Each field hash is a fixed XOR network per output bit. For key bit i and
output bit j, the tap is bit 113 + j of x^i c mod p, which the function
``taps`` computes at elaboration by repeated multiplication by x. Because the
product is linear in the constant, the slice constant
c = C0 + s0 x^96 + s1 x^104 + s2 x^113 is built as the dense network of C0 and
three short networks, each gated by one bit of ``slice_id``. The short
networks take one key bit per output bit for x^96 and x^104, and at most
three for x^113. Only the 15 output bits in use are built. The source and
destination networks are at most 128 inputs wide (seven XOR levels), which
fits one stage between the input register and the hash register.

Back-pressure
-------------

``bc_ready`` is a register. Its next value is high when both the skid FIFO and
the flow request FIFO will have at least R = 7 free entries after the coming
edge, and when ``st_init_done`` is high.

R is derived from the guarantee of the top. Let ``bc_ready`` fall at edge E.
It was high after edge E - 1, so at least R entries were free after E - 1,
and since at most one entry enters a FIFO at each edge, at least R - 1 are
free after E. The entries that can still enter the skid after edge E are:

* the record in the input register in the cycle before E (enters at E + 1),
* the beat on ``bc_`` in that cycle, captured at E (enters at E + 2),
* the four beats that the top may still deliver, captured at E + 1 to E + 4
  (enter at E + 3 to E + 6).

These are six entries, so R - 1 must be at least 6, and R = 7. With R = 6 a
stream of records behind a waiting marker overflows the skid by one entry.
The flow request FIFO is fed from the input register, one stage earlier, so
the same rule leaves it one entry of margin.

Both FIFOs hold R + 4 = 11 entries. The four entries beyond R let them absorb
a short stall of a bank queue, or a few requests to the flow table, without
lowering ``bc_ready``. Each FIFO is a head register followed by a ten-entry
circular body. The head register drives the dispatch logic, so no read
multiplexer lies on the dispatch path.

Bank queues
-----------

Each bank has a queue of ``QUEUE_DEPTH`` entries in a circular buffer. An
entry holds a 7-bit row and a 64-bit mask. The head of the skid FIFO is
dispatched, all three positions at once, when every queue has at least as
many free entries as the record has positions in its bank. The entry written
out at the same edge counts as free, and merges are not counted.

At dispatch, each position of the bank is placed as follows.

* If a queued entry other than the head has the same row, the bit is set in
  that entry's mask.
* Otherwise the position takes a new entry at the tail. Positions of one
  record on one new row share one new entry.

The head entry is excluded from merging because it is written to the bank at
the same edge. A queue writes its head entry whenever it is not empty, with
``wdata`` all ones and ``wmask`` equal to the entry's mask, into the bank of
the active copy. The match, allocation and mask update take one stage, from
the skid head register to the queue registers.

Flow table
----------

An entry holds ``valid`` (bit 63), ``tag`` (62:43), ``count`` (42:32) and
``first_offset`` (31:0), as given in the interface document. A flow request
reads the entry of ``bc_index`` and, in the next cycle, selects the new
entry.

.. list-table::
   :header-rows: 1

   * - Entry read
     - Entry written
     - Collision count
   * - Not valid
     - Valid, the request's tag, count 1, the request's offset
     - Unchanged
   * - Valid, same tag
     - Count plus one, saturating at 2047, other fields kept
     - Unchanged
   * - Valid, other tag
     - The entry read, unchanged
     - Plus one, saturating at 2^32 - 1

The table is a single-port macro, and the update is written two edges after
its read. A request is issued to the port when the update stage is empty, so
two reads can follow each other and are followed by their two writes. This
gives at most one update every two cycles. When the request being compared
has the same index as the update being written back at the coming edge, the
registered update is used in place of the stale read data. The forward select
is a flag registered with the read, so the compare path starts at the SRAM
output, goes through two 64-bit multiplexers, a 20-bit compare and an 11-bit
saturating increment, and ends at the update register.

The flow request FIFO takes markers and records with ``bc_sel`` high. A
request bypasses it when the FIFO is empty and the port is free, which is why
the read happens at edge 4. A marker is never issued. It waits at the head
until the swap.

Copies and swap
---------------

``st_swapped`` names the active copy (0 or 1). A marker travels through the
skid FIFO and the flow request FIFO in order with the records. The slice
swaps at the first edge at which all of the following hold in the cycle
before:

* the skid head is the marker,
* the flow request FIFO head is the marker,
* the four bank queues are empty,
* the flow read and update stages are empty and no collision is waiting to
  be counted,
* the drain of the previous closed copy has issued its trailer and its last
  clear.

At the swap edge ``st_swapped`` toggles, both markers are removed, the
collision count is moved to the trailer register and cleared, and the drain
starts. Records behind the marker wait in the FIFOs and go into the new
active copy. Without contention a marker accepted at edge 0 reaches the skid
head at edge 5 and swaps at edge 6. A record just ahead of it delays the swap
to the edge after that record's last filter write.

Drain
-----

The drain reads the closed copy in a fixed order: bank 0 rows 0 to 127, then
banks 1, 2 and 3, then flow entries 0 to 255, then the trailer. These are 769
words on ``dr_``.

.. list-table::
   :header-rows: 1

   * - Word
     - ``dr_kind``
     - ``dr_bank``
     - ``dr_addr``
     - ``dr_data``
   * - Filter word
     - 0
     - Bank
     - Row
     - Filter row
   * - Flow entry
     - 1
     - 0
     - Index
     - Entry
   * - Trailer
     - 2
     - 0
     - 0
     - Collision count in bits 31:0, zero above

A filter row is read through the bank's read port and cleared through its
write port at the same edge, with zero data and an all-ones mask. A flow entry
is read at one edge and cleared at the next, since the table has one port.
Every word passes a return stage and enters a two-word output buffer, whose
first word drives the ``dr_`` registers. A read is issued only when at most
one word is held in the return stage and the buffer together. The transfer at
the coming edge is not counted, so that ``dr_ready`` reaches no SRAM pin and
its port budget stays with the output buffer alone. A slice that drains alone
with ``dr_ready`` high in every cycle therefore issues fewer than one read per
cycle. With six slices draining at once the arbiter grants each slice at most
one cycle in six, so this costs nothing. A presented word stays until it
transfers.

After a swap at edge S the first filter word is read at edge S + 1. The
filter words follow in order, then the flow entries, each read followed by
its clearing write, and the trailer comes last.

Reset and clear
---------------

``core_rst_n`` is used synchronously. Count as edge 1 the first edge at which
it is sampled high. At edges 1 to 256 the slice writes zeros to both flow
tables (entries 0 to 255) and, at edges 1 to 128, to all eight filter macros
(rows 0 to 127). ``st_init_done`` rises at edge 256, and ``bc_ready`` can first
rise at edge 257. While reset is low the macros write entry 0 repeatedly,
which is harmless.

Outcome where requests meet
---------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two records of one flow back to back
     - Reads at edges 4 and 5, the second compare forwards the first update,
       writes at edges 6 and 7, count 2. A third record in a row is read at
       edge 8, after the two writes.
   * - A record of the same index after an update was written
     - The read sees the written entry, no forwarding is needed.
   * - Positions of one record on one row of one bank
     - One entry with the bits ORed, one write.
   * - A position on a row already queued
     - Merged into that entry, unless it is the head, which is being
       written. The position then takes a new entry, and the row is written
       twice.
   * - Same bit set twice in one block
     - The bit stays set.
   * - Marker behind a record
     - The swap waits until the record's bits and entry are written, so the
       record belongs to the closed block.
   * - Record behind a marker
     - It waits in the skid FIFO and the flow request FIFO until the swap,
       and goes into the new active copy.
   * - Marker while the previous drain runs
     - The marker waits at both heads and the records behind it wait, with
       ``bc_ready`` falling once the FIFOs fill.
   * - Read and clear of one filter row at one edge
     - The read returns the old word and the row becomes zero.
   * - Flow request while the drain runs
     - No conflict, because the drain uses the macros of the closed copy.

Clock gating
------------

Wide registers are clocked through ``fidx_clock_gate``, whose test enable is
``test_mode`` or ``scan_en``. Each enable comes from a register or from two
or three gates after one, except the input register, whose enable is
``bc_valid`` directly from the port.

.. list-table::
   :header-rows: 1

   * - Registers
     - Enable
   * - Input register data
     - ``bc_valid``
   * - Hash register
     - Valid input register
   * - Each FIFO body entry
     - A push and the write pointer at that entry
   * - Bank queue rows and masks, per bank
     - Dispatch of a record with a position in that bank
   * - Flow read stage
     - Request issued
   * - Flow update stage
     - Valid read stage
   * - Drain output word and spare word
     - Load of that word

Test ports and assertions
-------------------------

``scan_en``, ``test_mode`` and ``scan_in`` are inputs of the RTL, and
``scan_out`` is tied low. The chains are stitched in the physical flow.

The RTL holds concurrent assertions for overflow and underflow of the skid
FIFO and the flow request FIFO, overflow of each bank queue, overflow of the
drain output buffer, a swap without both markers at the heads, and a beat
before ``st_init_done``.

Memory macros
-------------

``fidx_ram_2p_128x64`` connects both clocks of ``fakeregfile_128x64`` to
``core_clk``. ``fidx_ram_1p_256x64`` wraps ``fakeram_256x64``. Both have a
clock-to-output delay of 218 ps and 50 ps setup and hold on every input. The
behavioural models in ``tb/macros`` use the pin names of the macros and
behave as follows.

.. list-table::
   :header-rows: 1

   * - Macro
     - Operation
     - Behaviour
   * - ``fakeregfile_128x64``
     - ``ren_in`` high
     - ``rdata_out`` takes the row at ``raddr_in`` after the edge
   * - ``fakeregfile_128x64``
     - ``ren_in`` low
     - ``rdata_out`` holds
   * - ``fakeregfile_128x64``
     - ``wen_in`` high
     - Bits with ``wmask_in`` high take ``wdata_in``, the others hold
   * - ``fakeregfile_128x64``
     - Read and write of one row at one edge
     - The read returns the old word
   * - ``fakeram_256x64``
     - ``ce_in`` high, ``we_in`` low
     - ``rd_out`` takes the word at ``addr_in`` after the edge
   * - ``fakeram_256x64``
     - ``ce_in`` high, ``we_in`` high
     - The whole word is written, ``rd_out`` holds
   * - ``fakeram_256x64``
     - ``ce_in`` low
     - No access, ``rd_out`` holds

The design never uses read data that these rules leave undefined in the
macros (a read port that was not enabled, or ``rd_out`` after a write), and
never relies on the contents before the clear after reset.

Queue depth and size
--------------------

The cell counts below come from a generic mapping of the RTL to the ASAP7
cells of the slow corner (Yosys and ABC, macros as black boxes), before
placement and buffering. They are estimates.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Cells
     - Flip-flops
   * - 6
     - 17,554
     - 3,788
   * - 8
     - 20,658
     - 4,384
   * - 16
     - 32,079
     - 6,756

Each entry of the four queues costs about 1,550 cells in this mapping. The
flow's synthesis (ORFS, ASAP7, hierarchical, run ``slice_synth_no_slvt``)
gives 23,225, 27,158 and 43,601 cells at depths 6, 8 and 16, of which the four
bank queues take 12,887, 16,820 and 33,263. Depth 6 comes nearest the planned
22,000 cells and is the default. The sustained rate holds there (0.973
records per cycle in the queueing model, and the workload run of the
testbench measures it on the RTL).
