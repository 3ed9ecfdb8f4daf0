Integration notes
=================

The flow index builder is delivered as the hardened block ``fidx`` with its
GDS, LEF abstract, Liberty views of the SS, TT and FF corners, netlist, SPEF
and SDC. The slice ``fidx_slice`` is hardened inside it and needs no
handling of its own at the chip level.

Placement and pins
------------------

The block is a rectangle about twice as wide as it is deep. Every signal pin
is on the south edge on M5, in the data mover's pin order that the top's
flow chapter lists: the record stream west of the middle, the two clocks at
the middle, then the index stream and the test pins to the east. The supply
pins ``VDD`` and ``VSS`` are straps on M7 over the whole block. Routing over
the block is blocked up to M7.

Clocks and constraints
----------------------

``core_clk`` (1.2 GHz) and ``stg_clk`` (1.0 GHz) are asynchronous to each
other. The chip must time them as unrelated clocks. The block's port budgets
assume that the record stream's inputs arrive 320 ps after ``core_clk`` and
that the index stream's outputs are needed 450 ps before the next
``stg_clk`` edge, counted from the mean clock arrival at the block's
registers. In ``shift`` mode both clock pins carry the 100 MHz scan clock,
and ``scan_en`` and ``test_mode`` are held at 1. The delivered SDC sets both
modes by the Tcl variable or environment variable ``SIGNOFF_MODE`` (``func``
or ``shift``).

Resets and start-up
-------------------

``core_rst_n`` and ``stg_rst_n`` are asynchronous and active low, and each
must be held low for at least 10 ns. They may be released in either order.
After the core reset ends, ``rec_tready`` stays low for about 260 cycles
while the slices clear their memories. The data mover needs no other
start-up sequence, and a register read of ``STATUS`` shows the clear done in
every slice.

Record and index streams
------------------------

The data mover sends one record per beat and must space boundary markers at
least 8,192 core cycles apart, or the block counts the marker in
``EARLY_MARKERS`` and the drain of the previous block can delay the
following records. With ``idx_tready`` held low, the drain stops and
``rec_tready`` falls once a slice can no longer swap, so the storage side
should take index records at its full rate.

The storage controller reads the index stream as described in the interface
chapter. The block number in every index record tells the blocks apart, and
``idx_tlast`` marks the last word of a block. A cut beat closes a block whose
index was cut by a core reset, and such a block's index must be discarded.
Replies to register reads are interleaved with the index words and are told
apart by their kind.

Scan
----

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``,
which include the slices' chains. ASAP7's scan flop has an inverting output
only, so every flop inverts the bit that passes it, and the test pattern
generator must allow for each chain's length. ``build/top/scan_chains.txt``
lists each chain's order and length after a build.
