Flow index builder
==================

The flow index builder sits in the capture path of a 2x400GbE storage
controller. For every captured frame the data mover sends one record, which
carries the frame's addresses, ports, protocol, byte offset in the storage
block and length. The builder sets bits in per-block filters and counts flows
in per-block flow tables. When a storage block closes, it writes the filters
and tables out as index records, which the storage controller stores beside
the block so that a later search can skip blocks that hold no packet of a
flow.

The design is built in ASAP7 as a top level, ``fidx``, that holds six
identical hardened slices, ``fidx_slice``. Ports, formats, registers and
hash constants are given in the interface chapter. The slice chapter and the
top chapter describe the two levels, and the flow chapters describe how they
are built.

Rates and clocks
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``core_clk``
     - 1.2 GHz (833.3 ps)
     - Ingress, hashes, slices, arbiter, FIFO write side
   * - ``stg_clk``
     - 1.0 GHz, asynchronous to ``core_clk``
     - FIFO read side, index output
   * - both, in ``shift`` mode
     - 100 MHz
     - Scan shift

Two 400GbE ports carry at most 2 x 400e9 / (8 x 84) = 1.19e9 frames per
second at the 64-byte minimum, counting preamble and inter-frame gap. The
core clock of 1.2 GHz therefore takes one record per cycle at the minimum
frame. The sustained rate of at least 0.9 records per cycle carries both
ports at full rate for frames of 74 bytes and up, since
2 x 400e9 / (8 x 94) = 1.06e9 records per second is 0.89 of the clock.

Modes are ``func`` and ``shift``. In ``shift`` mode ``scan_en`` and
``test_mode`` are 1, and both clock ports carry the 100 MHz shift clock. In
``func`` mode both are 0.

Timing is signed off at the SS corner (0.63 V, 100 C) for setup and hold and
at the FF corner for hold, with 5% on-chip variation on cells and nets, 10% on
the SRAMs (which have a typical view only), 25 ps setup and 5 ps hold
uncertainty. The record input delay is 320 ps and the index output delay
450 ps of their clocks.

Data flow
---------

A record accepted on ``rec_`` is registered, hashed into a slice select, a
flow-table index and a tag, and broadcast through one register per column to
all six slices. Every slice hashes the source address, the destination
address and the port-protocol field with its own constant into three bit
positions, and sets them in its four filter banks through combining bank
queues. The selected slice also updates the flow-table entry at the index.
Each slice holds two copies of its filters and table. A boundary marker
travels in order with the records and swaps the copies in every slice, and
each slice then drains its closed copy through the top's arbiter and an
asynchronous FIFO to ``idx_`` on ``stg_clk``, clearing every word after it is
read.

Every slice must take every broadcast record, so ``rec_tready`` is the
registered AND of the six slices' registered ready signals and of the room of
the reply FIFO. No combinational path runs from a slice to a top-level port.
The round trip and the depths derived from it are given in the slice
chapter.

Latency
-------

Without contention, the bits and the flow entry of a record are written at
most 9 cycles after the record is accepted. The 9-cycle bound is counted from
the accepting edge (edge 0) to the edge that writes the SRAM. The pipeline
tables of the top and slice chapters give the count for both slice paths.

Drain time
----------

A slice drains 512 filter words, 256 flow entries and one trailer, 769 words
in all, and the six slices drain 4,614 words. At one index record per
``stg_clk`` cycle that takes 4,614 ns, or 5,537 ``core_clk`` cycles, which is
within the minimum marker interval of 8,192 cycles when ``idx_tready`` stays
high. A marker that comes earlier is counted in ``EARLY_MARKERS`` and takes
effect in the same way, after the drain of the previous block.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (estimate)
     - SRAMs
     - Signal layers
     - Supply pins
   * - ``fidx_slice``
     - 22,000
     - 8 ``fakeregfile_128x64``, 2 ``fakeram_256x64``
     - M1 to M6
     - M6
   * - ``fidx``
     - 18,000 of its own
     - none of its own
     - M1 to M7
     - M7

The per-bank queue depth ``QUEUE_DEPTH`` is the slice's sizing parameter. The
plan was 8, and 6 to 16 is accepted, with the sustained rate holding at 6.

Floorplan
---------

The slice core is sized from its synthesized cell area and its macros at 52%
utilization. With about 3,100 um2 of cells and 3,651 um2 of SRAM
(8 x 8.36 x 33.6 um plus 2 x 16.72 x 42.0 um), that is about 13,000 um2,
about 140 um wide and 93 um deep. The ten SRAMs sit in one row along the
north edge in pairs whose pin edges face one shared channel, with the flow
tables in the middle beside the flow pipeline. Logic fills the south band,
and every slice pin is on the south edge on M5. The built slice, sized from
its synthesized cells at ``QUEUE_DEPTH`` 6 after the scan swap, is
144.342 x 99.36 um (run ``slice_route``).

The top places the six slices in three columns of two, all in R0, with
channels of at most 12 um between them. A strip of about 30 um along the
south edge holds the ingress, the top hash, the column registers, the arbiter,
the clock-crossing FIFO and the registers. The die is then about
3 x 140 + 2 x 12 + margins = 460 um wide and 2 x 93 + 12 + 30 + margins =
235 um deep, about twice as wide as deep. Buses to the north row run on M7
over the south-row slices and drop to the north slices' pins in the channel
between the rows. The core clock enters at the middle of the south edge. Built from the
slice's outline, the die is 473.04 x 247.59 um with channels of 11.61 um
between the columns and 11.88 um between the rows (run
``top_place_chain_ends``).

Power
-----

The slice grid has M1 and M2 rails, M5 and M6 straps and its supply pins on
M6, with macro grids that reach the SRAMs' M4 pins. The top adds M7 straps
over the whole die, joins the slices' M6 straps and has its supply pins on M7.
The static IR drop of 3% per rail is shared as 1% in the slice and 2% in the
top, since the drops of the two levels add. The SRAMs are counted at 2.5 mW
for each two-port and 3 mW for each single-port macro, 26 mW per slice.

The top's static IR-drop analysis loads every ``fidx_slice`` instance with the
slice's own measured power on its workload, SRAMs included, drawn at the
slice's M6 supply pins. With the SRAMs alone that is 156 mW for the six
slices, far more than the top's own cells, so an analysis that leaves the
slices out would not measure the drop across the M7 straps. The sign-off of
the top takes each slice's power from the slice's own sign-off run, and the
top's analysis cannot run without it.

RTL freeze
----------

The RTL of both levels is frozen from the commit that declares it in the
README. The outlines are frozen with it.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Basis
   * - ``fidx_slice``
     - 144.342 x 99.36 um
     - core sized at 52% utilization of the synthesized cells at
       ``QUEUE_DEPTH`` 6 after the scan swap and the ten SRAMs
   * - ``fidx``
     - 473.04 x 247.59 um
     - six slice outlines in three columns of two, channels of 11.61 um and
       11.88 um, the south strip and margins

A later change to the RTL needs a reason from a report, a review finding or
a failing test, and is named in the commit that makes it.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - Level
     - Change
     - Reason
   * - ``fidx``
     - the RTL strings the slices' scan chains between ``scan_in`` and
       ``scan_out``, and the flow stitches only the top's own flops
     - sign-off's equivalence and RTL checks found the 24 slice ``scan_in``
       pins driven differently in the RTL and in the netlist
   * - ``fidx``
     - every slice's ``dr_`` bus ends in a two-entry skid buffer in the strip
       (``fidx_drain_skid``) whose main register feeds the arbiter and whose
       ready is a flop, and the four ``st_`` flags are registered once in
       the strip. ``LATENCY_BANK`` and ``LATENCY_FLOW`` are corrected for
       the extra flop, so they read as before
     - the routed top of run ``top_scaled_repair`` missed functional setup
       by 33.8 ps at SS on 43 endpoints. The worst path leaves
       ``u_slice_1/dr_valid`` 404 ps after the slice's clock pin and crosses
       about 250 um into ``u_arbiter`` and ``u_config`` (worst
       ``u_arbiter/block_number[14]``)
   * - ``fidx``
     - each broadcast column holds a second register set for its north
       slice, loaded at the same edge behind its own clock gate, so that
       every slice has its own ``bc_`` register. No register is added
       between the accept and the bank writes
     - in the same run the broadcast into the north row arrived 622 ps after
       the slice's mean register clock at SS (worst ``u_slice_5/bc_src``),
       where the slice can take 530 ps
