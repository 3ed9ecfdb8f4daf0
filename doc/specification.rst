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

Either clock may run slower than rated. The index stream keeps its order and
contents, the rate and drain-time figures scale with the clocks, and each
reset lasts at least 12 ``core_clk`` and 10 ``stg_clk`` cycles.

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

The slice core is sized for 52% utilization of its final cells and its
macros. The flow adds cells after synthesis (the clock tree, hold buffers and
timing repair), so the floorplan scales the cell area after the scan swap by
the growth measured in the last full run: 3,238.6 um2 at the floorplan and
4,137.1 um2 in the final slice of run ``slice_eco_timing``, 27.7% more. With
3,651.6 um2 of SRAM (8 x 8.36 x 33.6 um plus 2 x 16.72 x 42.0 um) the core is
(1.277 x 3,238.6 + 3,651.6) / 0.52 = 14,976 um2.

The width follows the macro row. The ten SRAMs sit in one row along the north
edge in pairs whose pin edges face one shared channel, with the flow tables in
the middle beside the flow pipeline. The SRAMs take 99.33 um, and five
channels of 9.45 um make the core 147.58 um wide, so that the top stays about
twice as wide as deep. The depth then comes to 101.52 um, in steps of 2.16 um
that keep the north edge on the M4 tracks of the SRAM pins, and the slice is
151.902 x 105.84 um (16,077 um2) with its 2.16 um margins. Logic fills the
south band, and every slice pin is on the south edge on M5. The first slice,
sized from its synthesized cells alone, was 144.342 x 99.36 um and ended at
58.5% utilization (run ``slice_eco_timing``).

The top places the six slices in three columns of two, all in R0, with
channels of at most 12 um between them. A strip of about 30 um along the
south edge holds the ingress, the top hash, the column registers, the arbiter,
the clock-crossing FIFO and the registers. The die is then about
3 x 152 + 2 x 12 + margins = 496 um wide and 2 x 106 + 12 + 30 + margins =
261 um deep, 1.90 times as wide as deep, and the top's own check holds the
aspect between 1.8 and 2.2. Buses to the north row run on M7
over the south-row slices and drop to the north slices' pins in the channel
between the rows. The core clock enters at the middle of the south edge. Built from the
slice's outline, the die is 495.936 x 260.55 um (129,216 um2, 1.90 times as
wide as deep) with channels of 11.826 um between the columns and 11.88 um
between the rows (run ``top_closure``).

Port budgets
------------

Both levels count their port budgets from their own mean register clock. The
slice's budgets are taken from the routed top of run ``top_scaled_repair``,
read at each corner in a session of its own by ``scripts/port_budgets.tcl``.
For every slice instance and port group it gives the clock at the slice pin,
the arrival and required times at the pins, the input slew and the load. A
top figure is turned into the slice's terms by subtracting the slice's mean
register clock behind its pin (259.5, 189.2 and 150.5 ps at SS, TT and FF).
An input's need is its latest arrival less the earliest clock at the pin, and
an output's is the time that the top's own path takes from the pin, both
after the slice's mean register clock. The hold need of an output is how long
after that clock the top requires the return to stay. These figures already
hold the clock offset between the levels (the top's registers sat 5 to 35 ps
after the slices' at SS) and the derate on the insertion that launch and
capture do not share.

.. list-table:: Port figures of the routed top, worst slice instance
   :header-rows: 1

   * - Group
     - Need at SS / TT / FF (ps)
     - Hold need at SS / TT / FF (ps)
     - Slew at SS (ps)
     - Load (fF)
   * - ``bc_*`` inputs
     - 622 / 462 / 385
     - -26 / -14 / -5
     - 105
     -
   * - ``core_rst_n``, ``dr_ready``
     - 446 / 331 / 265
     - -107 / -84 / -69
     - 88
     -
   * - ``scan_in``
     - 902 / 738 / 644
     - 2 / -2 / -3
     - 76
     -
   * - ``bc_ready``
     - 495 / 370 / 297
     - 20 / 24 / 25
     - 52
     - 7.8
   * - ``dr_*``
     - 698 / 542 / 468
     - 41 / 40 / 39
     - 79
     - 12.5
   * - ``st_*``
     - 604 / 453 / 368
     - -34 / -22 / -14
     - 70
     - 27.6
   * - ``scan_out``
     - 468 / 331 / 257
     - 56 / 44 / 36
     - 39
     - 15.6

The slice's constraints take these figures with a margin. Loads are the
largest at any instance plus about 20%. Every input keeps its ``BUFx2``
driver, whose own delay stands for the slower slew of the top's wires.

The figures were read again on the top of run ``top_closure``, which has the
strip registers and the north copies described below. There the broadcast
needs 449 ps, the drain words 437 ps, the status 456 ps and ``bc_ready``,
which still reaches decision logic, 525 ps at SS. The returns' hold need grew
to 65 ps at SS and 57 ps at FF (status), because the skid registers now sit
beside the south slices' pins. One minimum output delay must serve every
corner, and -70 ps holds each return 75 ps after the slice's mean register
clock, the SS need and 10 ps. The 10 ps of Rev B's larger hold uncertainty
is so paid once in the shared slice netlist and not six times at the top.

A first slice at the new outline (run ``slice_outline``) had -65 ps and a
620 ps maximum on the returns. At FF the minimum asked 20 ps more of 75
returns than the maximum left room for at SS, and the hold repair made no
change. A second choice of -45 ps, taken from the FF need of the first top,
was withdrawn before its run ended, since the top of run ``top_closure``
needs more.

.. list-table:: Slice port budgets in func mode
   :header-rows: 1

   * - Group
     - Maximum (ps)
     - Minimum (ps)
     - Load (fF)
   * - ``bc_*`` inputs
     - 530
     - 0
     -
   * - ``core_rst_n``, ``dr_ready``, ``scan_en``, ``test_mode``
     - 500
     - 0
     -
   * - ``scan_in``
     - 500
     - -10
     -
   * - ``bc_ready``
     - 530
     - -70
     - 16
   * - ``dr_*``, ``scan_out``
     - 500
     - -70
     - 16
   * - ``st_*``
     - 500
     - -70
     - 32

Two needs are beyond what the slice can take, and the top meets them itself.
The broadcast into the north slices needs 622 ps where the slice's input
logic leaves room for about 520, so each column has a second register set for
its north slice, placed in the channel between the rows. The drain words
need 698 ps, because the arbiter's decision logic sits right behind the long
wire from the north row, so the strip registers the drain words and status
before any decision logic (RTL freeze, changes after the freeze). In shift
mode every maximum is 4,000 ps.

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
README. The outlines are frozen with it. They were set again when the first
slice ended at 58.5% utilization against 52%, so that the core holds the
cells that the flow adds after synthesis, and the slice grew in width too to
keep the top about twice as wide as deep. The locked limits cap the die
areas about 3% above them (16,600 and 133,000 um2).

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Basis
   * - ``fidx_slice``
     - 151.902 x 105.84 um
     - core sized at 52% utilization of the final cells, 27.7% above the
       synthesized cells after the scan swap, and the ten SRAMs, with 9.45 um
       macro channels
   * - ``fidx``
     - 495.936 x 260.55 um
     - six slice outlines in three columns of two, channels of 11.826 um and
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
