Physical flow of the top level
==============================

The top level ``fidx`` holds six copies of the hardened slice ``fidx_slice``
and the logic that feeds and drains them: the ingress register, the top hash,
the column registers, the arbiter, the configuration registers, the reply
FIFO and the index FIFO to the storage clock. At this level each slice is a
macro, seen through a LEF abstract and a Liberty view of each corner, so the
top's netlist holds only the top's own cells. The netlist comes from the ORFS
synthesis step, and every later step is a Tcl script of the project in
``flow/fidx``, run by OpenROAD on the database of the step before. The flow
ends with a routed and filled database, its GDS with the slices' layout merged
in, the final netlist and its parasitics.

Floorplan
---------

The die is derived from the slice outline, which the flow reads from the
slice's abstract. Three columns of two slices stand on a strip along the
south edge, every slice in R0, so that every slice pin faces south. Slices 0,
2 and 4 form the south row next to the strip, and slices 1, 3 and 5 the north
row. Slices 2c and 2c+1 share column c and the column register that feeds
both.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Slice outline
     - from the slice's abstract
     - 151.902 x 105.840 um
   * - Column pitch
     - slice width plus 12 um, rounded down to 0.432 um
     - 163.728 um (channel 11.826 um)
   * - Row pitch
     - slice depth plus 12 um, rounded down to a row (0.27 um)
     - 117.720 um (channel 11.880 um)
   * - South strip
     - 30 um, rounded up to a row
     - 30.240 um
   * - West margin
     - 8 um, rounded up to 0.432 um
     - 8.208 um
   * - North margin
     - at least 6.5 um, the die rounded up to a row
     - 6.750 um
   * - Die
     - margins, strip, slices and channels
     - 495.936 x 260.550 um
   * - Core
     - die less 1.08 um on each side
     - 493.776 x 258.390 um

The slice origins sit on a grid of 0.432 um, a multiple of both the site
width (0.054 um) and the M5 pitch (0.048 um), so that each slice pin lands on
an M5 track of the top. Both channels are rounded down, so that neither
exceeds the specification's 12 um. With the slice of 151.902 x 105.84 um the
die is 1.90 times as wide as deep (run ``top_closure``).

.. list-table::
   :header-rows: 1

   * - Instance
     - Column
     - Row
     - Origin (um)
   * - ``u_slice_0``
     - 0
     - south
     - 8.208, 30.240
   * - ``u_slice_1``
     - 0
     - north
     - 8.208, 141.480
   * - ``u_slice_2``
     - 1
     - south
     - 164.160, 30.240
   * - ``u_slice_3``
     - 1
     - north
     - 164.160, 141.480
   * - ``u_slice_4``
     - 2
     - south
     - 320.112, 30.240
   * - ``u_slice_5``
     - 2
     - north
     - 320.112, 141.480

South strip
~~~~~~~~~~~

The strip holds all of the top's logic. Its depth is set by routing rather
than by area, since the top's 3,000 um2 of placed cells fill about a fifth of
it. The strip carries the record bits from the pins to the hash, the three
column buses (360 signals each) from the hash to the column registers, and the
drain and status signals of the six slices (83 each) to the arbiter, all along
its length. Counted over the placed database, at most 936 nets with a pin in
the strip cross one vertical line through it, 120 um from the west edge, where
the record bits gather into the hash. Between there and the last column 600 to
700 cross any such line. The strip's horizontal layers offer about 1,800
tracks at a line (M2 810, M4 600, M6 about 400 beside its supply straps), so
the busiest line uses about half of them. A strip of 20 um would have been
three quarters full there.

Two groups of the strip's registers are fenced during global placement.
Each column's second broadcast register set, which drives only its north
slice, sits in the row channel under that slice's pins, a tenth of the
channel left free at each end, so that the wire from the strip lies ahead of
the registers. The copy's valid and select flops, which run on the free
clock, stay in the strip, since the tree reached them in the channel 106 ps
after the mean. The drain skid buffers of both slices of a column sit in a
band 12 um deep at the top of the strip under the column, so that each of
their gated branches stays compact. A fence over the whole depth of the strip
left the placer diverging (GPL-0305), and the fences are removed once the
cells are placed, because ``check_placement`` fails on a database with groups.

Channels
~~~~~~~~

Rows stand only in the strip, in the channel between the rows and in a band
along the north edge. The slices keep a halo of 6 um east and west, which
leaves no row in the channels between the columns nor in the margins beside
the slices, so those carry wires only. A repeater placed in such a channel
would drag its net aside into it, and the nets that cross the channel would
then detour. The row channel keeps its rows (a halo of 2 um north and south),
because it holds the repeaters and, later, the clock buffers in front of the
north slices' pins.

Buses to the north row
~~~~~~~~~~~~~~~~~~~~~~

A north slice's pins face the row channel. Its bus leaves the column register
in the strip, runs north on M7 over the south slice and drops to the pins on
M5 in the row channel. The slice's 457 signal pins are spread along its
whole south edge, 3 to 141 um from its west corner, over which M7 offers
about 2,000 tracks beside the top's supply straps. The wire from the strip
to a north pin is about 115 um long.

The global router takes M7 as full wherever a slice has M6 metal, whether
pin or blockage, while the detailed router finds M7 free there. With M6
blocked over the whole outline it sends every north-row net round the slices
through the side channels, up to 290 um for a 125 um connection. With only
the slice's own M6 wires and supply straps in the abstract, M7 is cut into
rows 5.4 um apart at the straps, and the detailed router laid top wires on M6
between the slice's own wires and left 104 shorts against them after 64
iterations. The top's abstract therefore blocks M1 to M6 over the whole
slice, and the global router sees a routing view of it without M6 (see
`Routing`_).

Pins
----

Every top pin sits on the south edge on M5, 0.024 um wide and 0.384 um deep.
The record group runs west of the middle in the data mover's order, the two
clock pins stand at the middle of the edge, and the index and test groups run
east of them. Within each group the pins are spread evenly. This is the pin
order of the top.

.. list-table::
   :header-rows: 1

   * - Order
     - Pins, west to east
     - x (um)
   * - 1
     - ``rec_tdata[0]`` to ``rec_tdata[383]``
     - 8.316 to 231.948
   * - 2
     - ``rec_tvalid``, ``rec_tlast``, ``rec_tready``, ``core_rst_n``
     - 232.524 to 234.252
   * - 3
     - ``core_clk``
     - 236.556
   * - 4
     - ``stg_clk``
     - 237.564
   * - 5
     - ``stg_rst_n``, ``idx_tready``, ``idx_tvalid``, ``idx_tlast``
     - 239.292 to 243.852
   * - 6
     - ``idx_tdata[0]`` to ``idx_tdata[127]``
     - 245.340 to 437.100
   * - 7
     - ``scan_en``, ``test_mode``
     - 438.636 to 440.124
   * - 8
     - ``scan_in[0]`` to ``scan_in[7]``, then ``scan_out[0]`` to
       ``scan_out[7]``
     - 441.660 to 464.268

The record pins are 0.576 um (12 M5 tracks) apart, and the pins east of the
clocks about 1.5 um. ``build/top/reports/pin_order.txt`` lists every pin with
its place after each run.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Where
     - Width (um)
     - Pitch (um)
     - Offset (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
     - 0
   * - M5
     - straps, vertical, beside the slices
     - 0.12 (pair spacing 0.072)
     - 5.4
     - 0.3
   * - M6
     - straps, horizontal, beside the slices
     - 0.288 (pair spacing 0.096)
     - 5.4
     - 0.513
   * - M7
     - straps, vertical, over the whole die, supply pins
     - 0.544 (pair spacing 0.352)
     - 10.8
     - 2.0

Beside the slices the grid is the slice's own (rails, M5 and M6 straps) with
M7 added on top. The M7 straps run over the slices and cross the slices' M6
supply straps, which are the slices' supply pins, every 5.4 um, and V6 vias
join them there. pdngen packs V6 cuts 34 nm apart, under the 45 nm that the
DRC deck asks for, so every M6 to M7 connection has a cut pitch of 0.078 um
(46 nm between cuts), over the slices and beside them. The M7 straps are the
top's supply pins. A pair every 10.8 um takes about 10% of M7 over a slice,
which leaves the north buses room. The static drop of the top's grid is not
analysed yet.

Clock trees
-----------

``core_clk`` enters at the middle of the south edge, 236.6 um from the west
corner, below the middle column. It feeds the top's registers in the strip,
through 18 clock gates for part of them, and the six slice clock pins, which
sit at the middle of each slice's south edge: three at the north side of the
strip and three in the row channel. ``stg_clk`` enters beside it and feeds
only the storage side of the index FIFO and the index output at the east end
of the strip, with a tree of its own from the tree builder.

The slice pins are taken off the clock while ``clock_tree_synthesis`` builds
the register tree. Left on, they join the clock gates on one macro tree, are
clustered across columns, and every register is delayed to the slowest of
them (600 ps of insertion, 120 ps of skew and 400 ps of slew at a slice pin,
all at SS). The slice trunk is then built by hand:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Place
   * - root
     - ``BUFx24``
     - at the ``core_clk`` pin
   * - repeater
     - ``BUFx12``
     - north side of the strip, one every 52 um from the root to each outer
       column (two a side)
   * - column
     - ``BUFx24``
     - north side of the strip, under the south slice's pin
   * - bend
     - ``BUFx12``
     - beside its leaf
   * - leaf
     - ``BUFx12``
     - 3 um south of the slice pin, the north ones in the row channel

The outer columns hang 156 um from the root, and a single wire of that
length reached 340 ps of slew at the column buffer once extracted (run
``top_route_view``), so the repeaters split it. The north pins lie 112 um of
wire further from their column buffer than the south ones, over the south
slice on M7, where no repeater can stand.

A slice's registers are clocked at the arrival on its pin plus its own
insertion delay, the mean of the two clock tree paths of its view. The
balance step in ``cts.tcl`` first delays every slice that is more than 10 ps
earlier than the latest one, by a ``BUFx4`` in front of its bend, and then
delays the register tree (a ``BUFx4`` between the clock pin and the builder's
root) until the mean of the slices is within 10 ps of the mean of the top's
``core_clk`` registers. The balance is struck at FF, where hold is repaired,
because the top's tree slows down more than the slice trunk and the slice's
own tree towards SS (1.70 against 1.45 times). The slices are then early at
SS, which favours their outputs, the longest paths of the top. The delays in
front of the bends slow down with the cells, so the slices spread by
22.3 ps at SS where they are within 10.9 ps at FF (run
``top_scaled_repair``, after the tree).

After the tree, ``::clock_tree_built`` is set and the SDC is read again, so
that the port budgets count from the mean register arrival. The builder
clusters at most 12 registers within 25 um on a leaf. With 20 within 40 um
it left leaf clusters up to 110 um wide behind the column clock gates, whose
far registers came 103 ps after the mean at SS, and register skew was
135 ps at SS against 77 ps now (runs ``top_cts_repeaters`` and
``top_cts_cluster12``). ``repair_clock_nets`` then splits every clock wire
longer than 80 um (``clock_repair_wire``). At 50 um it put two buffers in
series on a branch net of the register tree in run ``top_rehang_gates``,
and the record input registers behind them came up to 52.1 ps after the
port registers' mean at SS; on that run's ``3_place``, 80 um gave a worst
offset of 31.6 ps and a register clock slew of 52.1 ps at TT (limit 60 ps)
on estimated wires, against 38.3 and 40.8 ps with 50 um.

That repair puts buffers in series on a long leaf wire, and every register
behind one is late by its delay. In run ``top_one_round``, 13 leaf nets had
one, and the record input registers ``u_ingress/in_kind`` behind one came
77 ps after the port registers' mean at SS (port skew 77.4 ps against
41.7 ps). Before that repair, a leaf whose registers spread wider than
50 um is therefore split in two, along its longer side at the median
register, with a copy of its buffer beside each half, so that both halves
arrive together; a half that is still wider is split again, four passes at
most. At ``4_cts`` on estimated wires at SS, the worst of the 341 port
registers then stood 46.4 ps from their mean with 3 over 41.7 ps, against
73.6 ps and 8 before (a diagnostic session read both databases); the three
are skid registers behind a clock gate that still takes its clock through
three series buffers. The leaves of the clock gates' trees are split the
same way, at 30 um (``clock_max_wire``): in run ``release_clean_rebuild``,
where only the register tree's leaves were split at 50 um, four gated leaves
of ``u_index_fifo`` 50 to 58 um wide reached 73.5 ps of clock slew at TT
once routed, against 60 ps, and in its second top, split at 40 um, one of
them whose registers spread just under 40 um still read 75.9 ps.

The tuning above held on the placement that it was made on and not on the
next. In run ``release_clean_rebuild``, a clean checkout's rebuild whose
slice views differ a little, the worst port register stood 62.3 ps after
the mean at SS on estimated wires (46 of 334 over) and 76.1 ps once routed
(85 over). The cause is the shape of the builder's register tree in the
south strip, 30 um deep and the whole width long: its splits alternate
between the two directions, so its second split stacks two branch buffers
on top of each other, each of its four branch buffers drives leaves up to
125 um away along the strip, and the series buffers that
``repair_clock_nets`` puts on those wires make whichever leaves lie behind
them late. ``cts.tcl`` therefore takes every leaf and other sink of the
register tree in the strip off the builder's tree, after the leaf splits, so
that each half of a split leaf is counted where its registers are, removes the builder's
branch buffers that then drive nothing, and hangs the strip on a binary
trunk of its own that splits along the strip only: taps in a power of two,
each on at most 24 um of strip (``register_tap_width``; 16 taps in trial
``top_strip_trunk``, 32 once the halves of split leaves were counted),
every branch of a level the
same length, and repeaters at even spacing on branches longer than 60 um
(``register_trunk_wire``). The builder's tree keeps the registers of the
row channel. The trunk is deeper than the branches it replaces, so it then
takes its clock one buffer further up the builder's delay chain at a time,
as long as that brings its registers nearer the mean register arrival (or
is delayed if early). In a trial of the tree stage alone on the placement of
run ``release_clean_rebuild`` (trial ``top_strip_trunk``), the trunk went
from +54.8 to +3.3 ps in three steps, the worst port register stood +7.3 ps
from the mean at SS, none over, and at TT the ``core_clk`` skew was 56.9 ps
and the register clock slew 52.6 ps, against 91.5 and 62.7 ps before, all on
estimated wires. Once routed, in the rebuild's second top, the trunk's
registers came 19.4 ps after the mean at SS, where the rest moved 2.7 ps
earlier: its west branch gained 31.9 ps over its estimate from the trunk's
root to a leaf, its east branch 9.7 ps, most of it on the 42 um branches of
the second level (routed clock slew 47.4 ps against 26.9 ps estimated). The
worst port register was 43.4 ps late at SS, 3 over, and sign-off failed
``clocks`` on it. The trunk is therefore aimed 20 ps before the mean on
estimated wires (``register_trunk_target``), one more step up the chain:
-13.7 ps in a trial of the stage on the same placement (trial
``top_trunk_target``), where the port registers were all at least 14.3 ps
early and setup read +22.4 ps at SS.
That is a margin read off one routed run, not a model of the router; the
next routed top is to show whether it holds.

``repair_clock_nets`` also leaves some clock nets longer than its limit
behind a small buffer: in that second top the clock pin of
``u_broadcast/g_column[0].u_gate/u_icg``, 132 um from its ``BUFx6f``
driver, read 130.7 ps at SS once routed, and sign-off failed ``electrical``
on it. After the gates are balanced, the driver of every clock net longer
than 80 um (half-perimeter, ``clock_repair_wire``) takes the root buffer's
master, ``BUFx24``.

The builder hangs each clock gate's branch below a leaf of the register
tree, so a gate's registers come one branch later than the free registers.
After the tree, each gate whose registers are on average more than 10 ps
after the mean of all ``core_clk`` registers, at SS and FF together, takes
its clock from one buffer further up, for as long as that brings them nearer
the mean; a move that does not is undone. Moving lone late registers the
same way was tried and left 108 ps of clock slew at TT, so only gates move.

Moving up the tree fails where a gate's clock comes through buffers that
``repair_clock_nets`` put in series on a long wire from a far leaf: the
wire from the buffer further up is as long again. A gate that is still more
than 10 ps late after the balance is therefore tried on each of the six
buffers of the register tree nearest to it (buffers below a clock gate are
left out), and keeps the one that brings its registers nearest the mean, if
any does; buffers that then drive nothing are removed. In a diagnostic
session on the ``4_cts`` database of run ``top_split_leaves``, the skid
gate of ``g_drain_skid[4]`` went from +65.2 and +55.9 ps (SS, FF) to
+6.6 and +0.6 ps on a tree buffer 13.6 um away. In run ``top_rehang_gates``
it went from +51.5 to +8.2 ps, and the north broadcast gate of column 0
stayed at +49.9 ps, since none of its six candidates brought it nearer; its
registers drive the slices and are no port registers. The step accepts any
nearer offset, also one of the other sign (the diagnostic session, where
the slice trunk already stood, chose a trunk buffer that took that gate from
+50.5 to -50.3 ps); in the flow the trunk is built after it. A diagnostic
session on that run's ``4_cts`` read the worst of the 341 port registers at
38.3 ps from their mean on estimated wires, none over 41.7 ps.
``flow/fidx/clock_report.tcl`` gives the arrivals at each corner
(``reports/STAGE.clock_CORNER.rpt``).

Constraints
-----------

``constraints/fidx.sdc`` serves ORFS, the flow's own stages and sign-off.
Times are in ps and capacitances in fF. The mode is taken from the Tcl
variable ``sdc_mode``, else from ``SIGNOFF_MODE``, else from
``FIDX_SDC_MODE``, and is ``flow`` if none is set.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``stg_clk``
     - ``scan_en``, ``test_mode``
     - Used by
   * - ``func``
     - 833.3 ps
     - 1000 ps
     - 0 by case analysis
     - sign-off
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1 by case analysis
     - sign-off
   * - ``flow``
     - 833.3 ps
     - 1000 ps
     - free, with a bound of 5 ns from the test ports
     - placement and repair

The two functional clocks are asynchronous, yet they are not put in clock
groups: each path between them is bounded by an exception, so that sign-off
still sees a bound on every crossing. Both clocks have a setup uncertainty of
25 ps and a hold uncertainty of 5 ps, and cells and nets have derates of 0.95
(early) and 1.05 (late). Inputs are driven by ``BUFx2_ASAP7_75t_R`` and
outputs carry 5 fF. The data transition is held to 120 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func budget
     - shift budget
   * - ``rec_tvalid``, ``rec_tdata``, ``rec_tlast``, ``rec_tready``
     - ``core_clk``
     - 320 ps
     - 4 ns
   * - ``idx_tready``, ``idx_tvalid``, ``idx_tdata``, ``idx_tlast``
     - ``stg_clk``
     - 450 ps
     - 4 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out[0]`` to
       ``scan_out[6]``
     - ``core_clk``
     - 320 ps
     - 4 ns
   * - ``scan_out[7]``
     - ``stg_clk``
     - 320 ps
     - 4 ns

Each budget is the largest delay outside the die, and the smallest is 0. It
counts from the mean clock arrival at the top's registers
(``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``), which is the clock edge
itself until the tree is built. ``scan_out[7]`` comes from the storage
clock's flops at the end of the last chain, so it is timed against
``stg_clk``.

.. list-table::
   :header-rows: 1

   * - Path
     - Bound
     - Reason
   * - from ``core_rst_n`` and ``stg_rst_n``
     - 833 ps, no hold
     - asynchronous assertion into the reset synchronizers
   * - ``core_clk`` to ``u_index_fifo/u_write_sync``
     - 833 ps, no hold
     - Gray write pointer into its synchronizer
   * - ``stg_clk`` to ``u_index_fifo/u_read_sync``
     - 833 ps, no hold
     - Gray read pointer into its synchronizer
   * - ``u_index_fifo/g_entry*`` to ``stg_clk``
     - 833 ps, no hold
     - FIFO entries, read two synchronizer stages after their pointer
   * - ``scan_lockup_*`` to ``stg_clk`` (func and flow)
     - 833 ps, no hold
     - scan step that only the shift clock uses

Every bound uses ``-ignore_clock_latency``, so it holds from pin to pin once
the clock tree is built. One core period, the shorter one, keeps two steps of
a Gray pointer from arriving out of order. The scan inputs of the flops keep
their setup checks while ``scan_en`` is 0, which is why the lockup latch's
step needs a bound outside shift mode.

Scan
----

Synthesis maps the flops to ``DFFHQN`` cells, and the floorplan stage swaps
each for the ``SDFH`` cell of the same drive in odb, because ``scan_replace``
crashes on this platform. The 30 flops with an asynchronous reset (the
synchronizers, the reset synchronizers, ``rec_tready`` and ``idx_tvalid``)
have no scan twin and stay off the chains. ``SDFH`` has only an inverted
output, so each chain inverts at every flop.

The RTL strings the slices' chains: chain k runs from ``scan_in[k]`` through
slice chains 3k to 3k+2, counted four to a slice in slice order, and ends on
``scan_out[k]``, so that the slices' scan pins are driven alike in the RTL
and in the netlist. The top's own flops are stitched in after global
placement, between the last slice chain and ``scan_out[k]``, where
``flow/fidx/scan_chains.tcl`` finds each chain by following it from its scan
input through the slices and the buffers that placement put on it. The eight
core flops nearest the east end of the strip are kept as chain ends, one for
each chain, so that no functional path runs from a far flop to a scan output.
The other 3,214 core flops are shared out west to east, one share to each of
the eight chains, which lies under the chain's slice chains, and each share
is walked up and down in columns 6 um wide.

The 123 flops on ``stg_clk`` sit at the east end with the egress. The last
chain passes from its end flop through a lockup latch (``DLLx1``) clocked by
``core_clk`` into them and ends on them. The latch passes the last core bit
on the falling edge, half a shift cycle before the storage flop that follows
captures it, whatever the skew between the two trees. No other chain changes
clock. ``build/top/scan_chains.txt`` lists each chain after each run.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top flops
     - Slice flops
     - Length
   * - 0 to 6
     - 402 or 403
     - 3 x 947
     - 3,243 or 3,244
   * - 7
     - 526 and a lockup latch
     - 3 x 947
     - 3,367 and the latch

Slice views
-----------

The top's flow sees each slice through a LEF abstract and a Liberty view of
each corner, which ``flow/fidx/slice_views.tcl`` writes into
``build/top/abstract`` from the slice's clock tree database
(``build/slice/4_cts.odb``). Neither depends on the slice's routing or its
repair, so the top's stages run beside the slice's and are not redone when
the slice is repaired. Sign-off of the top reads the slice's final views
(``build/slice/views``) and its GDS instead.

.. list-table::
   :header-rows: 1

   * - Layers
     - Obstruction in the top's abstract
   * - M1 to M6
     - the whole outline, 144.342 x 99.36 um
   * - M7 and above
     - none

The Liberty views carry the slice's clock tree, with wires estimated from
placement, as a minimum and a maximum clock tree path on its clock pin. Each
corner is written in a session of its own, since with several corners loaded
the fast view would get the slow clock-to-output. The slice SDC is read in
its flow mode, where ``scan_en`` is free, so that the scan pins keep their
arcs, and without its driving cell, which would otherwise be counted into
every arc. Sign-off compares the layout with the LEF named under
``[[macro]]``, so ``signoff/fidx.toml`` names the top's abstract there, next
to the slice's final Liberty views and GDS.

Stages
------

Each stage reads the database of the stage before and writes its own under
``build/top``, with a timing report (``reports/STAGE.timing.rpt``) and a short
list of figures (``reports/STAGE.metrics``). ``make top-place`` runs the whole
sequence through ``flow/common/stage.py``, which reruns a stage only when the
content of one of its inputs has changed, and ``make top-gds`` carries on to
the stream. OpenROAD and ORFS run with eight threads (``TOP_CORES``; six up to run
``top_closure``). The slice's detailed routing took 46.5 minutes on twelve
threads (run ``rebuild_slice_4``) against 42 on six (run ``rebuild_slice_3``),
so more threads than eight are not given to the top. The settings of the
placement stages stand in ``flow/fidx/settings.tcl``, those of the later
stages in ``flow/fidx/settings_finish.tcl``, both grouped by stage, and the
synthesis settings in ``flow/fidx/config.mk``. The make targets are in
``flow/fidx/rules.mk``. The stages after placement load SS and FF together
and repair at both, each with the slice's view of that corner
(``flow/fidx/corners.tcl``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work done and main settings
   * - ``0_slice_views``
     - ``slice_views.tcl``
     - slice abstract and SS, TT and FF views
   * - ``1_synth``
     - ``config.mk``
     - ORFS synthesis at the slow corner (``CORNER = WC``) with the slice as a
       macro, ``SYNTH_HIERARCHICAL = 1``, ``SYNTH_ARGS = -noabc``, no adder
       map, flops in LVT and logic in LVT and RVT (SLVT is left to repair),
       ``DFFHQx4`` barred on make's command line
   * - ``1_synth_report``
     - ``synth_report.tcl``
     - cells by unit and threshold voltage, timing with ideal wires
   * - ``2_1_floorplan``
     - ``floorplan.tcl``
     - scan flops swapped in, die and core from the slice outline, rows and
       tracks
   * - ``2_2_macros``
     - ``macros.tcl``
     - slices placed by instance number, R0, ``FIRM``
   * - ``2_3_pins``
     - ``pins.tcl``
     - every pin on the south edge on M5, in the order above
   * - ``2_4_taps``
     - ``taps.tcl``
     - rows cut around the slices (halo 6 um east and west, 2 um north and
       south, no row under 10 um), taps every 25 um
   * - ``2_5_pdn``
     - ``pdn.tcl``
     - supply grid
   * - ``3_1_global_place``
     - ``global_place.tcl``
     - timing-driven global placement at a density of 0.55
   * - ``3_2_scan``
     - ``scan.tcl``
     - eight chains stitched, then a buffer on every port
   * - ``3_3_resize``
     - ``resize.tcl``
     - design rule repair, tie fanout, setup repair with a 20 ps margin
   * - ``3_4_detail_place``
     - ``detail_place.tcl``
     - legal placement, mirroring
   * - ``3_place``
     - ``flow/common/picture.sh``
     - the placed database and its picture
   * - ``3_5_route_estimate``
     - ``route_estimate.tcl``
     - global routing for timing and overflow estimates, written to reports
       only
   * - ``4_cts``
     - ``cts.tcl``
     - register and ``stg_clk`` trees, slice trunk and balance, design rule,
       setup and hold repair (hold margin 10 ps)
   * - ``4_cts_clock``
     - ``clock_report.tcl``
     - clock arrivals at SS, TT and FF
   * - ``5_1_global_route``
     - ``global_route.tcl``
     - pin access, global routing (layer adjustment 0.25, clock nets on M4 to
       M7), repair on its parasitics, fill
   * - ``5_route``
     - ``route.tcl``
     - detailed routing, M2 to M7 with M1 for pin access, 64 iterations at
       most, then up to two reroutes of the nets at markers; fails on any
       marker
   * - ``5_2_eco``
     - ``eco_timing.tcl``
     - extraction, setup repair by threshold voltage swaps with no wire
       changed
   * - ``5_3_hold``
     - ``eco_hold.tcl``
     - transition and hold repair on the extraction, slow crossings and
       trunk clock nets given a wider M7 spacing, new buffers legalised with
       every other cell locked, the nets of new and resized cells routed again; fails on any
       marker; slow clock leaves moved to their sinks, slow clock sinks
       buffered
   * - ``5_4_hold``
     - ``eco_hold_clock.tcl``
     - hold repair on the extraction of ``5_3_hold``, with no clock edit, so
       that the clock nets edited there are read as routed; routed as in
       ``5_3_hold``
   * - ``6_final``
     - ``final.tcl``
     - final database, DEF, netlist without fill and taps, SPEF
   * - ``6_final_clock``
     - ``clock_report.tcl``
     - clock arrivals on the extracted parasitics
   * - ``6_final_gds``
     - ``gds.tcl``
     - stream with the slices' GDS merged in
   * - ``flat_timing``
     - ``flat_timing.tcl``
     - both levels flat, by ``sta``, at SS, TT and FF in the func and shift
       modes

The ports are buffered after the chains are stitched, because the chains
reach the scan ports only then. Setup is repaired with a margin of 20 ps,
which covers what legalization takes back. Hold is left to the clock tree
stage.

Routing
-------

Global routing runs on M2 to M7 with every layer derated by 0.25, and the
clock nets from M4 up. While it runs, each slice is swapped for a routing
view, a copy of the abstract without M6 whose supply pins keep only their
ends at the outline, under its own name and with the slice's Liberty views
renamed to match, and M6 is blocked over each slice by a routing blockage of
the top. The router then lays the north buses on M7 over the south slices,
as the detailed router can. On one placement (runs ``top_groute_detour`` and
``top_groute_view``), the nets took 519,184 um of wire with the routing view
and 675,084 um without it, and setup before repair read -66.2 ps against
-324.8 ps. The slices get their own master back
and the blockages are removed before the database is written.

The design rules are repaired on the global routing parasitics too, because
the long nets into the north slices and the port nets break the transition
limit only once they are routed. Setup and hold are repaired at both corners
in the same step, in one round followed by incremental global routing, and
fill is placed before detailed routing, so that no spacer lands beside a
wire. Slews are repaired 25% inside the limit, to 90 ps on the raised
figures, which is also Rev B's limit: run ``top_closure`` ended with 286
pins over 120 ps once extracted, most of them inputs of long-wire buffers
that the repair had put over a slice and the legaliser had moved into a
channel or the strip, lengthening the wire in front of them after it was
judged. Three rounds (run ``top_slew_rounds``) left 365, 379 and 398
violations on the raised figures and took 2 h 40 min, so one is kept; it
took 54 minutes in run ``top_one_round``, which still ended with 317 pins
over 120 ps at SS once extracted.

In that run, 204 of the 316 nets over the limit ran mostly on M3 in the
vertical channels between the slice columns and at the die's edges, from
the strip north to the row channel (23,101 um of M3 against 5,293 um of M7
on those nets, about 28 ohm/um after extraction and up to 4.6 kohm on one
net). Before routing, 95% of M3's capacity was therefore taken in those
channels by a region adjustment, so that long runs there would take M5
and M7. On that run's ``4_cts`` database, the guides of the 1,387 nets that span
more than 80 um north to south then held 7,387 um of M3 and 29,486 um of M5,
against 27,529 and 11,711 um without it, with no overflow. Routed in run
``top_rehang_gates``, the 201 nets over the limit at sign-off held 1,993 um
of M3 and 16,638 um of M5 (a diagnostic session on its ``6_final``): the
crossings moved from M3 to M5 in the same channels, and 202 pins at SS
stayed over 120 ps (317 before), at up to 242.4 ps. The nets run about
112 um north in channels that have no rows, so no repeater can stand
between their ends. M5, the other vertical layer below M7, is therefore
kept out of those channels as well (``channel_layers``), so that the
crossings take M7 over the slices. On that run's ``4_cts``, global routing
alone (diagnostic sessions, four threads) gave the 1,387 nets that span more
than 80 um north to south 6,947 um of M3, 29,019 um of M5 and 119,834 um of
M7 with M3 kept out, and 7,175, 6,634 and 141,973 um with M3 and M5 kept
out, with no overflow either way and setup before repair at -8.7 and
-2.6 ps. The next run's global routing still put the nets of the repair's
long-wire buffers on M3 in the channels: 27 pins over 120 ps on its
estimates, up to 159.2 ps, whose guides ran 110 um up M3 in the channel at
the die's west edge. A region adjustment leaves a share of the capacity,
and the incremental routes after the repair took it. Routing blockages on
M3 and M5 over each vertical channel, beside each slice row, now keep
those layers out entirely while the nets are routed globally; they go with
the slices' routing view before detailed routing. With the outer channels
ending at the core's edge, the nets took M3 in the core margin instead
(up to 159.4 ps at x 0.57 to 1.14 um), so the outer blockages reach the
die's edges. With both, the global routing stage of run
``top_channel_blockages`` ended with 4 pins over 120 ps on its estimates,
all of them long runs on M2 in the strip, and setup +39.9 ps at SS.

Routed and extracted, that run still had 59 pins over 120 ps at SS, each the
far end of a two-pin net from the strip to the row channel that runs about
110 um straight north on M7 over a south slice. Every net from the strip to
the row channel, or from a south slice's north edge to the strip, makes
that hop, with no row for a repeater between its ends: 1,385 two-pin nets,
each driven by a buffer, 440 of them over each of the two western slices and
386 over the eastern one. One of them carried 1.7 kohm, 1.36 kohm of it on
the crossing, and 31.4 fF, of which 28.3 fF was coupling to the
neighbouring M7 wires at the minimum spacing. Its far end read 145.9 ps
behind its ``BUFx6f`` LVT driver; with the worst nets' drivers swapped,
``BUFx16f`` SLVT read 119.1 ps and ``BUFx24`` SLVT 116.4 ps, so the wire
sets the slew (diagnostic sessions on that run's ``5_2_eco``). After the
repair, the stage therefore swaps the driver of every net whose pins span
the south slice row for ``BUFx24`` SLVT, inside the global router's
incremental mode, repairs the drivers' own inputs for slew on placement
estimates with the crossing nets held (``set_dont_touch``), legalises the
cells and routes the changed nets globally. On the global routes'
estimates, ``repair_design`` stopped on EST-0104 after the swaps, with the
incremental mode open or closed, and with the mode closed before the
repair, the legalisation of its buffers crashed the global router; the
Rev B ECO repairs on placement estimates after its swaps in the same way.

That still leaves every crossing over Rev B's 90 ps. The same extraction of
five such nets, edited to a third of the coupling and twice the ground
capacitance, read 52.8 to 58.1 ps behind ``BUFx16f`` SLVT, and 65.3 to
70.3 ps with half the coupling and 1.5 times the ground capacitance, and
with the crossing's resistance at a fifth (M7's next width in its width
table, 0.16 um) and every capacitance raised by 30%, 54 to 67 ps. A
non-default rule on M7 would therefore serve Rev B, and the stage holds one
(``crossing_m7``, left off by ``crossing_rule_on``). In diagnostic sessions
of global routing alone on the ``4_cts`` database of run
``top_channel_blockages``, the 0.16 um rule at its 0.072 um spacing (about
four tracks a net) made the router drop it on 138 nets and more to remove
overflow when every net was routed again, a rule of three times the minimum
spacing (two tracks a net) on 30 nets and more, and the same spacing rule
given only to the swapped drivers' nets in the incremental mode on 58 nets,
its routing unfinished after 40 minutes. Over a slice M7 is the only layer
for these nets, and 440 of them take 880 of about 2,375 tracks there with
the rule; where the global router drops it, the guide is too narrow for
the rule in detailed routing.

The repair of slews and setup reads every layer's resistance and capacitance
1.3 times the platform's values, and the hold repair the platform's own, since
the raised figures make a short path look slower than it is and left a slice
scan output 10.3 ps short of hold at SS (run ``top_scaled_repair``). On the routed top of run ``top_route_view``, extraction
gave about 25 fF on two-pin nets whose global routes were estimated at 18 to
20 fF, and 238 to 243 ps of slew where the estimate showed 127 to 155 ps,
which left 583 pins over the slew limit at SS after a repair that had
cleared them on the estimate.

Detailed routing runs on M2 to M7, with M1 for pin access, for at most 64
iterations. The nets at any marker left then lose their wires and are routed
again from their guides, twice at most, and the stage fails on a marker.

The routed top is repaired on its extracted wires by threshold voltage
swaps alone (``5_2_eco``, ``flow/fidx/eco_timing.tcl``). A cell and its twins
of the other threshold voltages share one footprint and pin layout, so no
wire changes and the extraction still holds. Setup is repaired with a margin
of 10 ps, and the stage fails on a new cell, another master or a pin that
changes its net, since the resizer would otherwise also swap the inputs of a
gate. As at the slice, the swaps are listed by the resizer and made in a
session of their own (``flow/common/apply_swaps.tcl``), since the global
router, which the resizer's swaps need, drops the wires of every net that it
marks. A repair that adds or moves cells was tried first. It swapped the
slices for their routing view around an incremental global routing, as
``5_1_global_route`` does, and its detailed router counted 876,419 markers at
70% of the first iteration, where the same repair on the slice starts from
about 2,500, so it was stopped (run ``top_eco_swap``). The same repair
with the slices kept in their own view throughout met 372,185 markers at 20%
of the first iteration (run ``top_routed_eco``), so the router's trouble does
not come from the swap of the slices. On the routed top of
run ``top_route_view``, the swaps alone took setup from -58.8 ps to -4.0 ps
with 82 cells, on the stage's own extraction.

The hold stage first reads the slews on that extraction: in run
``top_crossing_drivers``, 8 crossings with ``BUFx24`` SLVT drivers were
still over 120 ps at SS, up to 137.9 ps, each 107 to 113 um of M7. Each
crossing over the limit gets a rule of three times M7's minimum spacing at
its minimum width (``crossing_m7``), since its capacitance is mostly
coupling to the wires beside it, and its driver is swapped to its LVT twin
and back inside the incremental mode, so that the global router draws its
guide again. After the stage the final top read no pin over 120 ps on the
flow's extraction.

Hold is then repaired once more on the same extraction (``5_3_hold``,
``flow/fidx/eco_hold.tcl``), since the extraction reads it worse than the
global routes did: in run ``top_rehang_gates``, +1.5 ps at FF at
``5_1_global_route`` and -6.3 ps at ``5_2_eco``, on 46 endpoints, the record inputs ``u_ingress/in_data``, whose
registers sit behind a late leaf of the register tree, and sign-off -1.3 ps
on one scan input. The stage freezes the clock tree, removes the fill,
opens the global router's incremental mode, repairs hold 6 ps beyond the
SDC's 5 ps uncertainty with the new nets estimated from placement, and
legalises the new buffers with every other cell locked. The nets of the
new cells lose their wires, and the incremental global routing draws their
guides. Every signal net then loses its wires and the detailed router routes
them all from their guides, with up to 64 iterations, then routes the nets
at any marker again; the clock nets keep theirs. With only the new cells'
nets cleared, run ``top_channel_blockages`` stopped on DRT-1231 at an
unchanged scan flop beside the new buffers and then stayed at 310 markers
for 60 iterations; the full routing from kept guides follows the paths of
``5_route``, which ended clean. In run ``top_rehang_gates``, with only the
new cells' nets routed again, 163 hold buffers went on
161 endpoints, their 326 nets routed with 427 markers after the first
iteration and none after the fourth (29 minutes), and the stage read hold
+5.6 ps at FF and setup +30.6 ps at SS on its own extraction. It uses the
procedures of the Rev B ECO (``eco/common.tcl``).

A repair of transitions in the same stage, ahead of hold, was tried in run
``top_channel_blockages``: on the routed extraction 59 pins were over
120 ps, each the far end of a two-pin net that runs about 110 um straight
north on M7 over a south slice, from the strip to the row channel (6,498 um
of M7 on the 59 nets, a diagnostic session on ``5_2_eco``). The stage
swapped the 59 drivers to SLVT, ``repair_design`` put 88 buffers on 88
nets, and with 89 hold buffers the 351 nets of changed cells were routed
again; the detailed router met 1,171, 346 and then more than 1,200 markers,
stopped on DRT-1231 on an unchanged scan flop's pin, and started again at
1,500, so the run was stopped and the step taken out. Such a net's wire
alone is about 31 fF: in a diagnostic session, its driver as ``BUFx6f``
SLVT gave 139.3 ps, ``BUFx12f`` 122.8 ps, ``BUFx16f`` 119.1 ps and
``BUFx24`` 116.4 ps at SS, so one hop over a slice stays near the limit
with any driver, and over Rev B's 90 ps.

Since the crossings have their own drivers and rule, the step is back, for
the nets that are not crossings, which are held meanwhile. In run
``release_clean_rebuild`` the routed extraction had 20 pins over 120 ps at
SS before this stage, among them strip nets driven by ``BUFx2`` and
``BUFx3`` over 45 to 90 um, and sign-off found 7 over after it (worst
130.5 ps), one of them the slice trunk's net to ``clock_slice_bend_1`` at
121.9 ps. The stage now swaps the drivers of the nets over the limit to
SLVT, runs ``repair_design`` to 10% under the limit with every crossing
dont_touch, and gives a cell sized up in a full row a cell of its old width
(the Rev B ECO's procedures). The nets of new, resized or moved cells then
lose their wires. In a trial of the stage on that run's ``5_2_eco``, it
swapped 3 drivers and put 3 buffers on 3 nets, and the strip nets came
under the limit; but three crossings with the rule of three times M7's
spacing stayed at 120.0 to 122.8 ps, and the trunk's clock net, drawn again
by the global router on M6 and M7 as the Rev B top's local stage draws its
slow clock nets, went round the slice on M6 and reached 162.4 ps. The stage
now gives the crossing rule four times M7's minimum spacing (0.128 um),
gives it to every crossing with a sink over 110 ps rather than over the
limit, and gives it the same way to a clock net that crosses a slice, which
keeps its guide and loses its wire. The Rev B ECO (``eco/fidx.tcl``) finds
the rule in the Rev A database and keeps it. The repair's margin was 5% at
first; in the rebuild's second top the net at
``g_drain_skid[3].u_drain_skid/wire28906/A``, routed again with every
signal net after the repair, read 122.5 ps at SS, and the margin is now
10%.

The clock nets are frozen for those repairs, so the stage mends two kinds of
slow clock net itself, after the crossings and before the transition
repair. On the routed extraction of the rebuild's fourth top (``5_route``,
read in a diagnostic session), the gated leaf
``clknet_3_6__leaf_u_index_fifo/g_entry[0].gated_clk`` put 72.3 ps at SS and
71.0 ps at TT on its 13 registers' clock pins, over the specification's
60 ps at TT: its ``BUFx24`` stood 20 um east of registers that span 19 um,
and the net took about 72 um of M2 to M4. The second top had failed
sign-off's ``clocks`` check on the same net (75.9 ps at TT). A leaf buffer
(one whose sinks are all registers or clock gates) with a sink over 45 ps
at SS and more than 5 um from its sinks' centroid now moves there and is
legalised, and its two nets are routed again; in a trial of the stage's
first part on that ``5_2_eco``, five leaves of ``u_index_fifo`` moved 25 to
41 um and legalisation moved them at most 5.4 um. The same extraction had
the clock pin of ``u_broadcast/g_column[0].u_gate/u_icg`` at 136.8 ps at SS,
over the SDC's 120 ps, 132 um from the ``BUFx24`` of the gate balancing's
delay chain that drives it (130.7 ps in the second top, where sign-off's
``electrical`` check failed on it). A clock sink over 108 ps at SS (10%
under the limit) that is not a slice pin and not on a net that takes the
crossing rule now gets a ``BUFx24`` of its own, halfway from the net's
driver to the slow sinks; in the trial the gate and the delay buffer beside
it got one at (131.8, 15.1) um. Whether either holds once routed is for the
rebuild's next top to show.

In the fourth top they held for the clock checks: an early sign-off of
that stage's database (``early_fidx4``) passed ``clocks`` and
``electrical``. But the stage's hold repair reads the edited clock nets
from placement or from their old extraction, and the routed extraction put
the buffered gate's clock about 20 ps later: hold was -2.8 ps at FF on 10
endpoints, 9 of them behind that gate. A second hold stage, ``5_4_hold``
(``flow/fidx/eco_hold_clock.tcl``), therefore repairs hold on the first one's
extraction with the same margin and no clock edit, and routes as the first
does.

Final stages
------------

``6_final`` writes the database of ``5_4_hold``, the DEF, the netlist without
fill and tap cells (``6_final.v``) and one SPEF, since ASAP7 has a single set
of extraction rules, which serves every corner. ``gds.tcl`` streams the DEF
with KLayout and the platform's technology file, whose LEF paths count from
the DEF's folder, and merges the cells' GDS and the slice's own,
``build/slice/6_final.gds``. The SRAM models inside the slice have no layout,
so their cells may stay empty (``GDS_ALLOW_EMPTY = fake.*``).

``flow/fidx/views.tcl`` writes the top's abstract and its Liberty view of one
corner for the chip, in the way that the slice's views are written, with the
slice's view of the same corner and revision loaded. ``make views`` runs it
at each corner with the parasitics that ``flow/common/extract.tcl`` writes,
and ``flow/common/mode_sdc.tcl`` writes the SDC of each mode (integration
notes, Views).

Flat timing
-----------

``flow/fidx/flat_timing.tcl`` times both levels as one netlist with ``sta``,
one corner and one mode to a session (``FLAT_CORNER``, ``FLAT_MODE``). It
reads the top's final netlist and the slice's (``build/slice/6_final.v``),
links the top, reads the top's SPEF once and the slice's SPEF once for each
of the six copies with ``-path u_slice_N``, and reads ``constraints/fidx.sdc``
with propagated clocks. Each SPEF must name its own level in its ``*DESIGN``
line, and any warning from reading the netlists or the SPEF files, such as a
net or pin that the netlist does not have, stops the session. The SRAM
models have a typical view only and get the slice's derate of 0.90 and 1.10.

Before any path is timed, the script lists every driver without parasitics
from ``report_parasitic_annotation``. A driver whose net has no load (the
clock tree's dummy loads ``clkload*``, whose outputs are left open, and the
53 record inputs that the top does not read) has no wire to annotate and is
counted apart. Any other unannotated driver, and any driver whose parasitic
network misses one of its loads, fails the session with the list, because
its delays would rest on pin capacitance alone. A slice copy read without its
SPEF, for example, leaves 29,828 more drivers unannotated and 455 top
drivers whose networks miss the loads inside it.

``make top-flat-timing`` runs SS, TT and FF in the func and shift modes and
writes ``reports/flat_CORNER_MODE.rpt`` with the annotation summary, the
worst paths, WNS, TNS and failing endpoints of setup and hold, the worst hold
slack inside a slice, across a slice edge and in the top alone, and a
histogram of hold slack by endpoint. The script exits with 1 on a missing or
empty input, on a slice count other than six, on a loaded net without
parasitics and on a negative setup or hold slack. The own check
``check-flat-timing`` runs the same sessions on the files that it is given.

Results
-------

The figures are at the slow corner with ideal clocks, from the placed slice's
views. The run records in ``runs/`` give the history.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Top cells after synthesis (the slices aside)
     - 12,490 (1,931 um2), against the estimate of 18,000
   * - Threshold voltage after synthesis
     - LVT 57.2%, RVT 42.8%, SLVT 0%
   * - Worst slack after synthesis, no wires
     - +62.5 ps
   * - Worst slack placed, placement parasitics (flow mode)
     - +112.9 ps, no failing endpoint
   * - Worst slack placed, global routing parasitics (flow mode)
     - +21.7 ps, no failing endpoint
   * - Worst slack placed, func mode
     - no failing endpoint
   * - Placed cells, taps included
     - 21,769 (3,001.6 um2), SLVT 0.3%
   * - Global routing overflow
     - 0
   * - Transition above 120 ps, global routing parasitics
     - 350 pins, not repaired yet
