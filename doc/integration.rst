Integration notes
=================

The flow index builder is delivered as the hardened block ``fidx`` with its
GDS, LEF abstract, Liberty views of the SS, TT and FF corners, final netlist,
SPEF of each corner and the SDC of each mode. Rev A (engineering samples) and
Rev B (production, after the hold and transition ECO) each have their own
set. The slice ``fidx_slice`` is hardened inside the block and needs no
handling of its own at the chip level, but its views are delivered too, since
the block's views and sign-off rest on them. Each figure below names the
signed-off run that gave it: for Rev A the slice of run
``slice_gate_enables`` and the top of run ``top_crossing_drivers``, for
Rev B the slice of run ``revb_slice_clock_layers`` and the top of run
``revb_top_local_wires``.

Outline and pins
----------------

The block is a rectangle about twice as wide as it is deep, with every
signal pin on its south edge. Its outline follows the slice's, so both are
given here from the signed-off runs. The LEF abstract of the views is the
reference for every later run.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (um2)
     - Run
   * - ``fidx``, Rev A
     - 495.936 x 260.55
     - 129,216
     - ``top_crossing_drivers``
   * - ``fidx``, Rev B
     - 495.936 x 260.55
     - 129,216
     - ``revb_top_local_wires``
   * - ``fidx_slice``, Rev A
     - 151.902 x 105.84
     - 16,077
     - ``slice_gate_enables``
   * - ``fidx_slice``, Rev B
     - 151.902 x 105.84
     - 16,077
     - ``revb_slice_clock_layers``

Every signal pin is on the south edge on M5, 0.024 um wide and 0.384 um
deep, in the data mover's order from west to east:

.. list-table::
   :header-rows: 1

   * - Order
     - Pins
   * - 1
     - ``rec_tdata[0]`` to ``rec_tdata[383]``
   * - 2
     - ``rec_tvalid``, ``rec_tlast``, ``rec_tready``, ``core_rst_n``
   * - 3
     - ``core_clk``, at the middle of the edge
   * - 4
     - ``stg_clk``
   * - 5
     - ``stg_rst_n``, ``idx_tready``, ``idx_tvalid``, ``idx_tlast``
   * - 6
     - ``idx_tdata[0]`` to ``idx_tdata[127]``
   * - 7
     - ``scan_en``, ``test_mode``
   * - 8
     - ``scan_in[0]`` to ``scan_in[7]``, then ``scan_out[0]`` to
       ``scan_out[7]``

The record pins are 0.576 um (12 M5 tracks) apart and the pins east of the
clocks about 1.5 um. The span of each group in the last run is listed in the
top level's flow chapter (Pins).

Supply and layers
-----------------

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps, which run
north to south over the whole block: pairs of 0.544 um straps with 0.352 um
between them, every 10.8 um from an offset of 2.0 um. The nominal supply is
0.7 V (0.63 V at SS, 0.77 V at FF). The block routes signals on M2 to M7,
and its abstract blocks M1 to M7 over all but the outer 1.1 um of the
outline, so the chip's grid and signals use M8 and M9 above it. The drops
below assume that the chip's grid feeds every M7 strap pair.

The static drop is 3% of the supply per rail from the block's M7 straps to
any cell, shared between the levels. Sign-off feeds the block over its M7
straps, so the drop in the chip's grid up to them is the chip's own and is
not part of this budget.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - ``fidx``, Rev A (M7 straps to the slices' M6 straps and the top's
       cells)
     - 2%
     - VSS 1.98% (13.8 mV), VDD 1.94% (13.6 mV), at 607.9 mW with each
       slice loaded with the 96.58 mW of run ``slice_gate_enables``
     - ``top_crossing_drivers``
   * - ``fidx``, Rev B (as Rev A)
     - 2%
     - VSS 1.98% (13.9 mV), VDD 1.94% (13.6 mV), at 608.5 mW with each
       slice loaded with the 96.69 mW of run ``revb_slice_clock_layers``
     - ``revb_top_local_wires``
   * - ``fidx_slice``, Rev A (M6 straps to its cells and SRAMs)
     - 1%
     - VSS 0.62% (4.33 mV), VDD 0.57% (3.98 mV), at 96.58 mW
     - ``slice_gate_enables``
   * - ``fidx_slice``, Rev B (M6 straps to its cells and SRAMs)
     - 1%
     - VDD 0.57% (3.98 mV), VSS 0.57% (3.96 mV), at 96.69 mW
     - ``revb_slice_clock_layers``

Both drops are computed at the power figures below, so they are estimates in
the same way.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Source in the chip
   * - ``core_clk``
     - ``core_clk``
     - 1.2 GHz (833.3 ps)
     - 100 MHz
     - the data mover's clock, which launches and captures the record stream
   * - ``stg_clk``
     - ``stg_clk``
     - 1.0 GHz (1000 ps)
     - 100 MHz
     - the storage controller's clock, which launches and captures the
       index stream

The two clocks are asynchronous to each other, and the chip must time them as
unrelated clocks. In ``shift`` mode both ports carry the tester's 100 MHz
scan clock. No clock is generated or divided inside the block.

The block's clock trees start at its ports. Their mean insertion to the
block's registers, the slices' included, is the sign-off's mean register
arrival in ``func`` mode (figures ``clock_arrival_CLOCK_func_CORNER_ns``)
of the Rev A top, run ``top_crossing_drivers`` (the same as the clock
reports of its final stage), and of the Rev B top, run
``revb_top_local_wires``, both of release 1.0 on the earlier RTL. That Rev B
ECO drew one top branch net of ``core_clk`` again on M6 and M7 and took the
tree's non-default rules off before routing every signal net again, and
``stg_clk`` rose by 14.5 ps at SS with no intended change. The Rev B ECO
now keeps every clock net's wire and rule (Rev B chapter, Clock wires), and
its insertion figures at the mended RTL are not yet measured.

.. list-table::
   :header-rows: 1

   * - Clock
     - Revision
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - A
     - 495.1
     - 372.6
     - 303.6
   * - ``core_clk``
     - B
     - 499.9
     - 376.3
     - 306.5
   * - ``stg_clk``
     - A
     - 202.8
     - 152.2
     - 123.4
   * - ``stg_clk``
     - B
     - 217.3
     - 163.0
     - 131.7

The Liberty views carry this insertion in their setup, hold and
clock-to-output arcs, so chip timing that propagates its clock to the block's
clock pins sees it without further annotation. The port budgets count from
the block's registers, so a chip tree that is balanced to the block's clock
pins instead of its registers shifts every port path by the insertion
above.

Port budgets
------------

Each port budget is an input or output delay that counts from the edge at
the block's mean register clock arrival (the register nearest that mean is
the SDC's reference pin). An input delay is the time that the chip may use
after that edge, and an output delay the time that the chip needs before the
next one.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func`` max, min (ps)
     - ``shift`` max, min (ps)
   * - Record stream
     - ``rec_tvalid``, ``rec_tdata``, ``rec_tlast`` in; ``rec_tready`` out
     - ``core_clk``
     - 320, 0
     - 4000, 0
   * - Index stream
     - ``idx_tready`` in; ``idx_tvalid``, ``idx_tdata``, ``idx_tlast`` out
     - ``stg_clk``
     - 450, 0
     - 4000, 0
   * - Test inputs
     - ``scan_en``, ``test_mode``, ``scan_in``
     - ``core_clk``
     - 320, 0
     - 4000, 0
   * - Scan outputs
     - ``scan_out[0]`` to ``scan_out[6]``
     - ``core_clk``
     - 320, 0
     - 4000, 0
   * - Scan output of the last chain
     - ``scan_out[7]``
     - ``stg_clk``
     - 320, 0
     - 4000, 0
   * - Resets
     - ``core_rst_n``, ``stg_rst_n``
     - none
     - at most 833 ps to the synchronizers, no hold check
     - as ``func``

In ``func`` mode ``scan_en`` and ``test_mode`` are held at 0, and in
``shift`` mode at 1. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and
every output loads 5 fF. The clock uncertainty is 25 ps for setup and 5 ps
for hold (10 ps in Rev B), with 5% on-chip variation on cells and nets. The
data-net transition limit is 120 ps (90 ps in Rev B).

Resets and start-up
-------------------

``core_rst_n`` and ``stg_rst_n`` are asynchronous and active low, and each
must be held low for at least 10 ns, which is 12 cycles of ``core_clk`` and
10 of ``stg_clk``. They may be asserted at any time and released in either
order, since each is released through synchronizers in the block.
After the core reset ends, ``rec_tready`` stays low for about 260 cycles
while the slices clear their memories. The data mover needs no other
start-up sequence, and a register read of ``STATUS`` shows the clear done in
every slice.

Power
-----

Power is taken on the testbench's workload (uniformly hashed keys with
``rec_tvalid`` always high, 0.97 records per cycle over 13.5 us) at TT in
``func`` mode, with extracted wires.

.. list-table::
   :header-rows: 1

   * - Level
     - Total (mW)
     - Of it
     - Run
   * - ``fidx``, Rev A
     - 607.9
     - 579.5 in the six slices (each counted at the 96.58 mW of run
       ``slice_gate_enables``), 28.4 in the top's cells
     - ``top_crossing_drivers``
   * - ``fidx``, Rev B
     - 608.5
     - 580.1 in the six slices (each counted at the 96.69 mW of run
       ``revb_slice_clock_layers``), 28.3 in the top's cells
     - ``revb_top_local_wires``
   * - ``fidx_slice``, Rev A
     - 96.58
     - 85.39 in the ten SRAMs, 2.98 in the clock tree, 1.33 leakage
     - ``slice_gate_enables``
   * - ``fidx_slice``, Rev B
     - 96.69
     - 85.39 in the ten SRAMs, 2.98 in the clock tree, 1.33 leakage
     - ``revb_slice_clock_layers``

The SRAM models have a typical view only. Their power is that model's, with
the figures of the slice's locked limits added (2.5 mW for each register
file, 3.0 mW for each RAM). The SRAMs take about 84% of the block's power, so
both totals and the IR drops above are estimates until the SRAMs have
characterized views.

Figures that rest on the typical-only SRAM models
-------------------------------------------------

The SRAMs are timed from their typical view at every corner, derated by 10%
instead of the cells' 5%, while the cells are about 1.35 times slower at SS
than at TT. The following are therefore estimates:

- Every setup and hold slack on a path that starts or ends at an SRAM inside
  the slice, at SS and FF.
- The power of both levels and the IR drops derived from it.

The Liberty views and the clock insertion are not. In the final netlists of
the slice of runs ``slice_gate_enables`` (Rev A) and
``revb_slice_clock_layers`` (Rev B), a register lies between every input and
the SRAMs and between the SRAMs and every output. In the final netlist of the
top of run ``top_crossing_drivers``, the block's ports reach only its
registers and the slices' scan pins. No SRAM arc therefore lies on a port
path or in a clock tree. The Rev B top's ECO only adds buffers and resizes
and swaps cells (Rev B chapter), so it adds no SRAM arc; its netlist was not
read for this.

Views
-----

``make views`` writes the views of both levels and revisions into
``build/views/LEVEL/REVISION``, with ``LEVEL`` ``slice`` or ``top`` and
``REVISION`` ``reva`` or ``revb``. None of them is committed. ``make
views-reva`` and ``make views-revb`` write one revision. Rev A reads the final
databases in ``build/slice`` and ``build/top`` and the committed SDCs. Rev B
reads the ECO's databases in ``build/slice_revb`` and ``build/top_revb`` and
the Rev B SDCs in ``eco/``, and needs those databases in place. The make
variables ``VIEWS_SLICE_DB_revb``, ``VIEWS_TOP_DB_revb``,
``VIEWS_SLICE_SDC_revb`` and ``VIEWS_TOP_SDC_revb`` (and their ``reva``
twins) name other folders or SDCs.

.. list-table::
   :header-rows: 1

   * - File
     - Written by
     - Corner
   * - ``DESIGN.gds``
     - the level's final GDS, the block's with the slice's stream merged in
     - none
   * - ``DESIGN.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - written in the SS session, and the same at every corner
   * - ``DESIGN_ss.lib``, ``DESIGN_tt.lib``, ``DESIGN_ff.lib``
     - ``write_timing_model``, one session for each corner
     - that corner's cells, and at the top the slice's view of the same
       corner and revision
   * - ``DESIGN.v``
     - the final netlist, without fill and taps
     - none
   * - ``DESIGN_ss.spef``, ``DESIGN_tt.spef``, ``DESIGN_ff.spef``
     - ``extract_parasitics`` with the kit's rules
     - one extraction, written under each corner's name
   * - ``DESIGN_func.sdc``, ``DESIGN_shift.sdc``
     - ``write_sdc`` after reading the level's SDC in that mode
     - SS, TT and FF loaded together, with their SPEF
   * - ``SOURCE``
     - the database, SDC and slice views that the set was written from
     - none

Each Liberty view is written in a session with one corner loaded, because
with several corners loaded every view gets the slow clock-to-output, which
hides hold misses in the chip. The SDC is read with ``sdc_views`` set, which
leaves out the driving cell of the inputs, since ``write_timing_model``
otherwise counts the clock port's driver into every arc (about 25 ps). It is
read in the flow's own mode, where ``scan_en`` and ``test_mode`` are free, so
that the scan pins keep their arcs, and the chip applies its own case
analysis. The clock's source latency is set to 0 and the SPEF of the same
corner is read. ASAP7 has one set of extraction rules, so the three SPEF
files carry the same values. ``write_timing_model`` takes no clock
uncertainty or transition limit from the SDC, so Rev B's 10 ps of hold
uncertainty and 90 ps limit appear in its mode SDCs only, and the chip's own
timing must apply them.

The mode SDCs are the level's SDC resolved by the timer: every pattern is
expanded into the objects that it matched, and each port budget names its
reference register pin. They keep the driving cell and loads, since they are
the constraints that the block was signed off with, and they begin with
``set_units -time ps -capacitance fF``, which ``write_sdc`` leaves out. With
all three corners loaded, the reference register is the one nearest the mean
clock arrival at every corner.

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
lists each chain's order and length after a build. The last chain ends on
the storage clock's flops, so ``scan_out[7]`` is timed against ``stg_clk``.
