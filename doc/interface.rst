Interface of the flow index builder
====================================

The flow index builder has two levels. The top level, ``fidx``, is what chip
integration sees. The slice, ``fidx_slice``, is a hardened partition that the
top instantiates six times as ``u_slice_0`` to ``u_slice_5``. Every port of
both levels is driven from a register or captured into one.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 1.2 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - ``stg_clk``
     - in
     - 1
     - 
     - Storage clock, 1.0 GHz, asynchronous to ``core_clk``
   * - ``stg_rst_n``
     - in
     - 1
     - async
     - Storage reset, active low, asserted asynchronously
   * - ``rec_tvalid``
     - in
     - 1
     - ``core_clk``
     - Record stream valid
   * - ``rec_tready``
     - out
     - 1
     - ``core_clk``
     - Record stream ready, driven from a register
   * - ``rec_tdata``
     - in
     - 384
     - ``core_clk``
     - One record or configuration request per beat
   * - ``rec_tlast``
     - in
     - 1
     - ``core_clk``
     - Accepted and ignored, since every beat is complete in itself
   * - ``idx_tvalid``
     - out
     - 1
     - ``stg_clk``
     - Index stream valid
   * - ``idx_tready``
     - in
     - 1
     - ``stg_clk``
     - Index stream ready
   * - ``idx_tdata``
     - out
     - 128
     - ``stg_clk``
     - One index record per beat
   * - ``idx_tlast``
     - out
     - 1
     - ``stg_clk``
     - Last beat of a storage block's index, or a cut beat
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - 
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - Scan chain outputs

Both streams follow the AXI4-Stream rules. A beat transfers at a rising edge
at which valid and ready are both high, and a presented beat stays unchanged
until it transfers.

Record format
-------------

Each ``rec_tdata`` beat carries a kind in its top four bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 383:380
     - ``kind``
     - 0 record, 1 boundary marker, 2 register write, 3 register read; 4 to 15
       are accepted and dropped
   * - 379:344
     - reserved
     - Ignored
   * - 343:328
     - ``length``
     - Frame length in bytes, carried for the data mover and not indexed
   * - 327:296
     - ``offset``
     - Byte offset of the frame in the storage block
   * - 295:288
     - ``protocol``
     - IP protocol
   * - 287:272
     - ``dst_port``
     - Destination port
   * - 271:256
     - ``src_port``
     - Source port
   * - 255:128
     - ``dst_addr``
     - Destination address, IPv4 in bits 159:128 with the rest zero
   * - 127:0
     - ``src_addr``
     - Source address, IPv4 in bits 31:0 with the rest zero

The 5-tuple key is bits 295:0. The port-protocol key is bits 295:256 (40
bits). A marker and a register access use only the fields listed for them
below and ignore the rest.

A register write carries the register address in bits 7:0 and the data in
bits 127:64. A register read carries the address in bits 7:0 and is answered
by one reply record on the index stream.

Index record format
-------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 127:96
     - reserved
     - Zero
   * - 95:80
     - ``block``
     - Storage block number, modulo 2^16
   * - 79:77
     - ``kind``
     - 0 filter word, 1 flow entry, 2 trailer, 3 register reply, 4 cut
   * - 76:74
     - ``slice``
     - Slice number 0 to 5; zero for a reply or a cut beat
   * - 73:72
     - ``bank``
     - Filter bank of a filter word; zero otherwise
   * - 71:64
     - ``address``
     - Row (0 to 127) of a filter word, index (0 to 255) of a flow entry,
       register address of a reply; zero for a trailer or a cut beat
   * - 63:0
     - ``data``
     - Filter row, flow entry, trailer word or register value

The block number counts storage blocks from 0 after reset. Each marker closes
one block. A block's index consists of exactly 6 x 769 words: from each slice
its 512 filter words (bank 0 rows 0 to 127, then banks 1, 2 and 3), its 256
flow entries (index 0 to 255) and its trailer. Words of different slices
interleave. ``idx_tlast`` is set on the sixth trailer of a block, which is the
last word of that block. No word of block N+1 leaves before that trailer.
Replies are interleaved with the index words, have ``idx_tlast`` low, and are
told apart by their kind. A reply's block field holds the number of the block
whose index is being sent or will be sent next.

A cut beat (kind 4, ``idx_tlast`` high, data zero) closes a block whose index
was cut by a core reset, as described under resets.

Filter word
~~~~~~~~~~~

Bit b of the word of bank k, row r is set when some record of the block hashed
to bank k, row r and bit b in that slice, for any of its three field keys.

Flow entry
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63
     - ``valid``
     - Entry in use
   * - 62:43
     - ``tag``
     - Flow tag from the top hash
   * - 42:32
     - ``count``
     - Records of the flow in the block, saturating at 2047
   * - 31:0
     - ``first_offset``
     - ``offset`` of the flow's first record in the block

Trailer word
~~~~~~~~~~~~

Bits 31:0 hold the slice's collision count for the block, saturating at
2^32 - 1: the records selected for this slice whose table entry was valid with
another tag. Bits 63:32 are zero.

Registers
---------

Registers are 64 bits wide. A read of an unused address returns zero, and a
write to a read-only or unused address is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x4649_4458_0001_0006
   * - 0x01
     - ``SCRATCH``
     - RW
     - Free for software, reset to zero
   * - 0x02
     - ``RECORDS``
     - RO
     - Records (kind 0) accepted, 48 bits, wrapping
   * - 0x03
     - ``MARKERS``
     - RO
     - Markers accepted, 32 bits, wrapping
   * - 0x04
     - ``EARLY_MARKERS``
     - RO
     - Markers accepted fewer than 8,192 cycles after the previous marker,
       32 bits, wrapping
   * - 0x05
     - ``BLOCKS``
     - RO
     - Blocks whose sixth trailer has entered the clock-crossing FIFO, 32 bits
   * - 0x06
     - ``STATUS``
     - RO
     - Bits 5:0 ``st_init_done`` of slices 0 to 5, bits 13:8 the active copy
       of slices 0 to 5
   * - 0x07
     - ``CONTROL``
     - WO
     - Writing bit 0 as 1 clears ``RECORDS``, ``MARKERS``, ``EARLY_MARKERS``
       and ``BLOCKS``; reads return zero
   * - 0x08
     - ``LATENCY_BANK``
     - RO
     - Cycles from the acceptance of a record accepted with the whole
       pipeline idle to the edge that wrote its last filter bit. The value
       is taken only when no other record or marker is accepted before the
       second edge after that edge, and is kept otherwise. 8 bits, stopping
       at 255
   * - 0x09
     - ``LATENCY_FLOW``
     - RO
     - As ``LATENCY_BANK``, to the edge that wrote its flow entry

A counter that counts and is cleared in the same cycle reads zero. A read that
follows a write of the same register returns the written value.

Hash functions
--------------

Every hash multiplies a key by a constant in GF(2^128) and reduces the
product by the pentanomial p(x) = x^128 + x^7 + x^2 + x + 1 (*A Residue
Approach of the Finite Fields Arithmetics*, section II.B; *18 Years of
Redundant Basis Multipliers over Galois Field*, section 3.3). Bit i of a key
or constant is the coefficient of x^i.

Top hash
~~~~~~~~

The 5-tuple is split into three pieces, each multiplied by its own constant,
and the products are added:

``h = (src_addr * C_SRC + dst_addr * C_DST + portproto * C_PP) mod p``

where ``portproto`` is ``rec_tdata[295:256]``.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
   * - ``C_SRC``
     - 0xb4986e55_a68b93d3_28faa026_f9f261dd
   * - ``C_DST``
     - 0x9c1ab701_ce530ed5_c72816d2_d9e4b341
   * - ``C_PP``
     - 0x8554c94f_cce11b6e_4cb6e23b_6e2bbb9b

The flow-table index is ``h[7:0]``, the tag is ``h[27:8]``, and the selected
slice is ``(h[35:28] * 6) >> 8``, a number from 0 to 5.

Slice hashes
~~~~~~~~~~~~

Slice s hashes each of its three keys (``src_addr``, ``dst_addr`` and the
40-bit ``portproto``) with the constant

``c_s = C0 + s0 * D0 + s1 * D1 + s2 * D2``

where s2 s1 s0 are the bits of ``slice_id``. Each product gives a 15-bit
position ``q = (key * c_s mod p)[127:113]``: bank ``q[14:13]``, row
``q[12:6]`` and bit ``q[5:0]``.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
   * - ``C0``
     - 0xff2b9fe0_ee9b6ff7_64cd9478_e43170f1
   * - ``D0``
     - x^96
   * - ``D1``
     - x^104
   * - ``D2``
     - x^113

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Synchronized core reset from the top, active low, used synchronously
   * - ``slice_id``
     - in
     - 3
     - Static slice number 0 to 5, tied at the top
   * - ``bc_valid``
     - in
     - 1
     - A broadcast beat is present
   * - ``bc_ready``
     - out
     - 1
     - The slice can take at least R further beats
   * - ``bc_kind``
     - in
     - 1
     - 0 record, 1 boundary marker
   * - ``bc_sel``
     - in
     - 1
     - This slice is the selected slice of the record
   * - ``bc_src``
     - in
     - 128
     - Source address key
   * - ``bc_dst``
     - in
     - 128
     - Destination address key
   * - ``bc_pp``
     - in
     - 40
     - Port-protocol key
   * - ``bc_index``
     - in
     - 8
     - Flow-table index
   * - ``bc_tag``
     - in
     - 20
     - Flow tag
   * - ``bc_offset``
     - in
     - 32
     - Byte offset of the record
   * - ``dr_valid``
     - out
     - 1
     - A drain word is present
   * - ``dr_ready``
     - in
     - 1
     - The top takes the drain word
   * - ``dr_data``
     - out
     - 64
     - Drain word
   * - ``dr_kind``
     - out
     - 2
     - 0 filter word, 1 flow entry, 2 trailer
   * - ``dr_bank``
     - out
     - 2
     - Bank of a filter word
   * - ``dr_addr``
     - out
     - 8
     - Row of a filter word or index of a flow entry
   * - ``st_init_done``
     - out
     - 1
     - Both copies are clear after reset
   * - ``st_swapped``
     - out
     - 1
     - The active copy, toggled at each swap
   * - ``st_bank_busy``
     - out
     - 1
     - A record's bit positions are in flight in the slice
   * - ``st_flow_busy``
     - out
     - 1
     - A record's flow update is in flight in the slice
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Test mode
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs

The top never holds a beat on ``bc_``: the slice takes every beat on which
``bc_valid`` is high. ``bc_ready`` is sampled by the top's registered AND, so
after the edge at which ``bc_ready`` falls the slice still receives beats in
the four cycles that follow that edge and the next three edges, and none
after them until it raises ``bc_ready`` again. ``dr_`` is a valid and ready
handshake: a word transfers at an edge at which ``dr_valid`` and ``dr_ready``
are both high, and a presented word stays until it transfers. ``dr_ready`` is
driven from a register of the top.

Resets
------

``core_rst_n`` and ``stg_rst_n`` are asserted asynchronously and released
through synchronizers in the top. Each must stay low for at least 10 ns, which
is 12 cycles of ``core_clk`` and 10 cycles of ``stg_clk``. Either reset may
come alone or together with the other, at any time.

While ``core_rst_n`` is low, and after it rises until every slice has cleared
both copies of its filters and flow table, ``rec_tready`` is low. The slices
clear in 256 cycles. A core reset alone loses the open block, the records in
flight, the index words not yet in the clock-crossing FIFO and the contents of
the FIFO, and clears the registers and counters. On the storage side a
presented ``idx_`` beat stays until it transfers. At most three further
words that were already in the FIFO can follow it, because the storage side
learns of the reset through two synchronizers in series. If a block's index
was open (some of its words sent, its last word not), it is then closed by a
cut beat that carries the open block's number. The block number restarts at
0.

While ``stg_rst_n`` is low, ``idx_tvalid`` is low. A storage reset alone loses
the index words in the clock-crossing FIFO, the beat on ``idx_`` and the words
that the slices hand over in the first four ``core_clk`` cycles after the
fall. The core side stops taking words while the FIFO is in reset. It keeps
its state, and the stream goes on with the next word after the reset, so the
block whose words were lost is told by its block number.
