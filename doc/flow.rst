Physical flow of the slice
==========================

The slice ``fidx_slice`` is hardened once and placed six times by the top. Its
netlist comes from the ORFS synthesis step, and every later step is a Tcl
script of the project that OpenROAD runs on the database of the step before.
The flow ends with the routed database, its GDS and the views that the top
reads.

Stages
------

Each stage reads the database of the stage before and writes its own under
``build/slice``, with a timing report (``reports/STAGE.timing.rpt``) and a
short list of figures (``reports/STAGE.metrics``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Writes
     - Work done
   * - ``1_synth``
     - ``flow/fidx_slice/config.mk``
     - ``1_synth.v``
     - ORFS synthesis, then a timing report of the netlist
   * - ``2_1_floorplan``
     - ``floorplan.tcl``
     - ``2_1_floorplan.odb``
     - scan flops swapped in, core sized, rows and tracks
   * - ``2_2_macros``
     - ``macros.tcl``
     - ``2_2_macros.odb``
     - macro row and keep-outs
   * - ``2_3_pins``
     - ``pins.tcl``
     - ``2_3_pins.odb``
     - every port on the south edge
   * - ``2_4_taps``
     - ``taps.tcl``
     - ``2_4_taps.odb``
     - rows cut around the macros, tap and end cells
   * - ``2_5_pdn``
     - ``pdn.tcl``
     - ``2_5_pdn.odb``
     - supply grid
   * - ``3_1_global_place``
     - ``global_place.tcl``
     - ``3_1_global_place.odb``
     - timing-driven global placement
   * - ``3_2_scan``
     - ``scan.tcl``
     - ``3_2_scan.odb``
     - four scan chains stitched by location
   * - ``3_3_resize``
     - ``resize.tcl``
     - ``3_3_resize.odb``
     - design rule and setup repair
   * - ``3_4_detail_place``
     - ``detail_place.tcl``
     - ``3_4_detail_place.odb``
     - legal placement
   * - ``3_place``
     - ``flow/common/picture.sh``
     - ``3_place.odb``, ``3_place.png``
     - the placed database and its picture
   * - ``4_cts``
     - ``cts.tcl``
     - ``4_cts.odb``
     - clock tree, setup and hold repair at two corners
   * - ``5_1_global_route``
     - ``global_route.tcl``
     - ``5_1_global_route.odb``
     - global route, repair on its parasitics, fill
   * - ``5_route``
     - ``route.tcl``
     - ``5_route.odb``, ``5_route.spef``
     - detailed route and extraction
   * - ``5_2_eco``
     - ``eco.tcl``
     - ``5_2_eco.odb``
     - repair on the extracted wires, routed again where changed
   * - ``5_3_eco``
     - ``eco_timing.tcl``
     - ``5_3_eco.odb``, ``5_3_eco.spef``
     - setup repair on the extraction of ``5_2_eco`` by threshold voltage
       swaps alone, with no wire changed
   * - ``6_final``
     - ``final.tcl``
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef``
     - final database, netlist and parasitics
   * - ``6_final_gds``
     - ``gds.tcl``
     - ``6_final.gds``, ``6_final.png``
     - KLayout stream-out and a picture of the routing
   * - ``views``
     - ``views.tcl``
     - ``views/``
     - abstract and timing views for the top

``make slice-place`` runs the sequence to the placed database, and
``make slice-views`` the whole of it. A stage runs again only when the
content of one of its inputs has changed: ``flow/common/stage.py`` keeps a
SHA-256 key for each stage in ``build/slice/stamps``, taken over the stage's
script, the settings, the SDC, the shared Tcl and the database it reads. A
changed RTL file therefore reruns synthesis and every later stage, while a
changed pin script reruns only the pin stage and those after it, and a stage
whose input comes out byte for byte the same is skipped. Logs go to
``build/slice/logs``. OpenROAD runs with twelve threads in every stage
(``NUM_CORES``; six up to commit ``1f690bf``), the same count in every run. The stages up to placement repeat byte for byte
from a clean checkout; the clock tree stage does not (its
``optimize_mirroring`` differed by one instance of 12,363 between runs on the
same placed database, release record), so the later stages give a close
layout, not the same one.

Settings of the placement stages stand in ``flow/fidx_slice/settings.tcl``,
grouped by stage, and the synthesis settings in
``flow/fidx_slice/config.mk``. The stages from the clock tree on also read
``flow/fidx_slice/settings_finish.tcl`` and ``flow/common/finish.tcl``, which
the placement stages don't, so that a change there never places the slice
again.

Constraints
-----------

``constraints/fidx_slice.sdc`` serves ORFS, the flow's own stages and
sign-off. Times are in ps and capacitances in fF. The mode is taken from the
Tcl variable ``sdc_mode``, else from ``SIGNOFF_MODE``, else from
``SLICE_SDC_MODE``, and is ``flow`` if none is set.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk`` period
     - ``scan_en``, ``test_mode``
     - Used by
   * - ``func``
     - 833.3 ps
     - 0 by case analysis
     - sign-off
   * - ``shift``
     - 10 ns
     - 1 by case analysis
     - sign-off
   * - ``flow``
     - 833.3 ps
     - free, with a 12-cycle multicycle path
     - placement and repair

The flow mode leaves the test inputs free so that the shift paths from one
scan flop to the next get their hold repair once the clock tree is built. The
test inputs only change between shift and capture, so their paths have 12
core clock periods (the 10 ns shift period) for setup.

Every mode has a setup uncertainty of 25 ps and a hold uncertainty of 5 ps,
derates of 0.95 (early) and 1.05 (late) on cells and nets, and 0.90 and 1.10
on the SRAMs, whose models have a typical view only. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and outputs carry 5 fF. The data transition is held to
120 ps. When ``clock_tree_built`` is set the clock is propagated, and the port
delays count from the register nearest the mean clock arrival
(``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``). A session that writes timing
views sets ``sdc_views`` to leave the driving cell out.

Port budgets
~~~~~~~~~~~~

Every slice port is driven from a register or captured into one, on both
sides. The broadcast beat leaves a column register in the top's south strip,
and the drain words, ``bc_ready`` and the status flags go to registers of the
top in the same strip. For a slice of the north row the top's wire runs about
120 um north over the south-row slice and the channel, and up to 70 um along
the column, so about 200 um in all.

.. list-table::
   :header-rows: 1

   * - Part of the 833 ps
     - Budget
     - Expected use
   * - Outside the slice (top register, top wire, select)
     - 500 ps
     - about 80 ps clock to output and 200 ps of repeated wire, plus the
       arbiter's select for ``dr_`` and the residual skew of the top's tree
   * - Inside the slice (pin to register, setup included)
     - 308 ps
     - one buffer and up to 100 um of wire from the south edge to the first
       register
   * - Setup uncertainty
     - 25 ps
     -

Input and output delays are therefore 500 ps (max) and 0 ps (min) for every
functional port in ``func`` and ``flow``. The minimum of zero makes the slice
meet hold on its own. In ``shift`` the budgets are 4 ns of the 10 ns period, as
at the top. The top must hold its side to the same 500 ps.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - ``func``, ``shift``
     - tied by the tester in each mode
   * - ``set_multicycle_path 12`` (setup) and 11 (hold) from ``scan_en`` and
       ``test_mode``
     - ``flow``
     - they change only between shift and capture
   * - ``set_max_delay`` of one period with ``-ignore_clock_latency``, and
       ``set_false_path -hold``, from ``slice_id``
     - all
     - static input, tied at the top

``slice_id`` has a different value in each of the six instances, so case
analysis can't stand in the shared netlist. It is tied at the top and never
changes while the clock runs, so it carries a loose bound of one period
instead of a port budget, and sign-off should list it as a static input.

Synthesis
---------

Synthesis is the ORFS ``synth`` step, with these settings:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``CORNER``
     - ``WC``
     - the platform maps for the fast corner otherwise
   * - ``ASAP7_USE_VT``
     - ``LVT RVT SLVT``
     - LVT first, for the flops and clock buffers
   * - ``DONT_USE_CELLS``
     - the platform's list, ``DFFHQx4`` and every SLVT cell
     - ``DFFHQx4`` has no scan twin. Left free, ABC made 41% of the cells
       SLVT, against a limit of 28%, so SLVT is left to timing repair.
   * - ``SYNTH_HIERARCHICAL``, ``SYNTH_MINIMUM_KEEP_SIZE``
     - 1, 0
     - cells keep their module's name, for counts by module
   * - ``ADDER_MAP_FILE``, ``SYNTH_ARGS``
     - empty, ``-noabc``
     - faster adders and counters than the stock map
   * - ``ABC_CLOCK_PERIOD_IN_PS``
     - 833
     - the SDC computes its period, which ORFS can't read

``DONT_USE_CELLS`` is given on make's command line, because the platform sets
it after the design configuration is read. The placement stages use the same
list without the SLVT cells.

Cell counts by module come from ``make slice-synth-counts``, which
synthesizes the slice at each accepted ``QUEUE_DEPTH`` through
``VERILOG_TOP_PARAMS``. The design itself keeps its own default.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - 6
     - 8
     - 16
   * - ``fidx_slice_bank_queue``
     - ``g_queue[0..3].u_queue``
     - 12,887
     - 16,820
     - 33,263
   * - ``fidx_slice_fifo``
     - ``u_skid``
     - 1,671
     - 1,671
     - 1,671
   * - ``fidx_slice_fifo``
     - ``u_flow.u_fifo``
     - 2,166
     - 2,166
     - 2,166
   * - ``fidx_slice_flow``
     - ``u_flow``
     - 970
     - 970
     - 970
   * - ``fidx_slice_drain``
     - ``u_drain``
     - 1,310
     - 1,310
     - 1,310
   * - ``fidx_slice_hash``
     - ``u_hash_src``, ``u_hash_dst``, ``u_hash_pp``
     - 1,441
     - 1,441
     - 1,441
   * - ``fidx_clock_gate``
     - 30 instances
     - 30
     - 30
     - 30
   * - ``fidx_slice``
     - its own cells
     - 2,750
     - 2,750
     - 2,750
   * - total, macros aside
     -
     - 23,225
     - 27,158
     - 43,601

The four bank queues are 62% of the slice at the planned depth of 8, and each
further entry adds about 500 cells to every bank queue, 2,000 to the slice. The count at 8 is 23%
above the estimate of 22,000 cells, and the slice is within that estimate only
at a depth of 6.

Floorplan
---------

Core size
~~~~~~~~~

The core is sized in the floorplan stage from the netlist as it stands after
the scan flops are swapped in, so that the 52% holds for the cells that are
actually placed.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells after the scan swap (``QUEUE_DEPTH`` 8)
     - 3,818 um2
   * - eight ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 2,247 um2
   * - two ``fakeram_256x64`` (16.72 x 42.0 um)
     - 1,404 um2
   * - cells and macros at 52%
     - 14,365 um2
   * - core width: macro row of 100.32 um and five channels of 7.938 um,
       rounded up to the 0.054 um site
     - 140.022 um
   * - core depth: 14,365 um2 over the width, rounded up to 2.16 um
     - 103.68 um
   * - core area, and the utilization it gives
     - 14,518 um2, 51.5%
   * - die, with a margin of 2.16 um on every side
     - 144.342 x 108.0 um

The depth is a multiple of 2.16 um, which is a whole number of rows (0.27 um)
and of M4 tracks (0.048 um), so the macros that touch the north edge have
their M4 pins on track. The margin is a multiple of 2.16 um for the same
reason. The die is deeper than the 93 um that the first estimates gave,
because the synthesized cells took 3,818 um2 rather than 3,100 um2.

Macro row
~~~~~~~~~

The ten SRAMs stand in one row along the north edge of the core, flush with
it, in five pairs. Both macros have all their pins on the M4 layer along one
side edge, so in each pair the west macro is mirrored (MY) and the east macro
is not (R0), and both pin edges face a channel of 7.938 um between them.
Neighbouring pairs stand back to back with no gap.

The pairs are found by query. Two macros pair when they share the most cells
within two nets of their pins, which makes the two copies of one bank a pair:
their read data meet in the drain's copy select, and their write address and
mask come from the same bank queue. Pairs are placed west to east in the
order bank 0, bank 1, flow table, bank 2, bank 3, with copy 0 to the west.
The flow tables thus sit in the middle beside the flow path.

.. list-table::
   :header-rows: 1

   * - Pair
     - West (MY) at x
     - East (R0) at x
     - Bottom at y
   * - bank 0
     - 2.160
     - 18.458
     - 72.240
   * - bank 1
     - 26.818
     - 43.116
     - 72.240
   * - flow table
     - 51.476
     - 76.134
     - 63.840
   * - bank 2
     - 92.854
     - 109.152
     - 72.240
   * - bank 3
     - 117.512
     - 133.810
     - 72.240

Each channel carries the pins of both macros southwards on M3 and M5, and
M5 and M6 over the macros are free for signals too (the macros obstruct M1 to
M4 only). A hard placement blockage covers each channel and a halo of 2 um
around each macro, and the rows under them are cut, so that no cell stands in
a channel. The logic fills the band south of the row, 68.1 um deep under the
banks and 59.7 um under the flow tables once the halo is taken off.

Pins
~~~~

Every port is on the south edge, on M5, 0.024 um wide and 0.384 um deep, with
its centre on an M5 track. From west to east:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports, in order
     - Span
   * - broadcast
     - ``bc_src[0..127]``, ``bc_dst[0..127]``, ``bc_pp[0..39]``,
       ``bc_offset[0..31]``, ``bc_tag[0..19]``, ``bc_index[0..7]``,
       ``bc_sel``, ``bc_kind``, ``bc_valid``
     - from 1 um inside the core's west edge to 2 um short of the middle group
   * - middle
     - ``scan_in[0..3]``, ``scan_en``, ``test_mode``, ``slice_id[0..2]``,
       ``core_rst_n``, ``core_clk``, ``scan_out[0..3]``
     - four M5 tracks apart, centred on the core
   * - returns
     - ``bc_ready``, ``st_init_done``, ``st_swapped``, ``st_bank_busy``,
       ``st_flow_busy``, ``dr_ready``, ``dr_valid``, ``dr_kind[0..1]``,
       ``dr_bank[0..1]``, ``dr_addr[0..7]``, ``dr_data[0..63]``
     - from 2 um past the middle group to 1 um inside the core's east edge

The broadcast fields keep the order of their bits in the record, which is the
order in which the top's buses arrive from its ingress. The drain bus and the
status flags return from the east half.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width, spacing, pitch, offset (um)
   * - M1, M2
     - rails along every row
     - 0.018
   * - M5
     - vertical straps over the core, ending at the macro halo
     - 0.12, 0.072, 5.4, 0.3
   * - M6
     - horizontal straps across the whole die, supply pins
     - 0.288, 0.096, 5.4, 0.513
   * - M5 over each SRAM
     - vertical straps of a macro grid
     - 0.12, 0.072, 2.7, 1.35

The SRAMs' supply pins are M4 stripes across the whole macro. The macro grid
joins them to its own M5 straps, and those to the M6 straps that pass over the
row. The grid ends on M6, so no via needs a cut pitch of its own. The top
joins the slice on its M6 pins from its M7 straps.

The core grid keeps 2 um away from each SRAM on its west, east and north
sides, and only 1 um on its south side. The last row under an SRAM ends at the
edge of the 2 um halo, and with a full halo on the grid the M5 straps stopped
exactly at that row's top rail, which then had one via to M5 where the other
rails had nine. Sign-off read its static drop as 1.09% against the limit of
1%.

Scan
----

Synthesis maps every flop to ``DFFHQNx1`` to ``DFFHQNx3``. ``scan_replace``
crashes on this platform, so the floorplan stage rebuilds each of them in odb
as ``SDFHx1`` to ``SDFHx3`` of the same name and connects its ``SE`` to
``scan_en``. Clock gates get their test enable from the RTL. After global
placement the flops are sorted west to east into four chains of equal length
(±1), and each chain is walked in an even number of columns, up and down, so
that it starts and ends at its south side. Chain ``i`` starts at
``scan_in[i]`` and ends at ``scan_out[i]``, whose tie cell is then removed.
``SDFH`` has only ``QN``, so every chain inverts at each flop. A flop whose
name matches a synchronizer's first stage never ends a chain. The slice has no
synchronizer today. The order is written to ``build/slice/scan_chains.txt``.

Placement and repair
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Command and settings
   * - global placement
     - ``global_placement -timing_driven -density 0.60``
   * - repair
     - ``buffer_ports -inputs``, ``repair_design``, ``repair_tie_fanout``
       (2 um apart),
       ``repair_timing -setup -repair_tns 100`` at the slow corner
   * - detailed placement
     - ``detailed_placement``, ``optimize_mirroring``, ``check_placement``

Routing uses M2 to M6. Only the slow corner (SS, 0.63 V, 100 C) is loaded in
these stages, and hold is left to the stages after the clock tree. Every
input port gets a buffer of its own, since sign-off wants a buffer between
each switching port and the logic.

Corners
-------

The stages from the clock tree on load more than one corner. Each corner
reads the platform's NLDM libraries of all three threshold voltages and the
typical SRAM models, which the SDC derates by 10%.

.. list-table::
   :header-rows: 1

   * - Corner
     - Libraries
     - Supply, temperature
     - Used for
   * - ``ss``
     - ``WC_NLDM_LIB_FILES``
     - 0.63 V, 100 C
     - setup repair, views
   * - ``tt``
     - ``TC_NLDM_LIB_FILES``
     - 0.70 V, 0 C
     - clock slew, views
   * - ``ff``
     - ``BC_NLDM_LIB_FILES``
     - 0.77 V, 25 C
     - hold repair, views

Repair sees ``ss`` and ``ff`` together in one session. Reports and views that
compare corners are written one corner to a session, as sign-off times them.

Clock tree
----------

The tree is built in ``4_cts`` by ``clock_tree_synthesis`` on the placed
database, with ``BUFx24_ASAP7_75t_L`` at the root and ``BUFx12_ASAP7_75t_L``
everywhere else. Registers are clustered by at most 20 within 40 um. The
clock wires are estimated as M5 (19.3 ohm/um) instead of the platform's
average clock wire (51.4 ohm/um), which is closer to where the router puts
them and keeps the builder from adding buffers for resistance that isn't
there.

Of the 3,788 registers, 3,433 sit behind the 30 clock gates
(``ICGx1_ASAP7_75t_R``). The builder gives each gate a subtree and balances
the gated branches against the free ones by a chain of delay buffers
(``delaybuf_*``) in the free trunk.

Each SRAM clock pin loads 25 fF, as much as 40 flops, and lies near the north
end of its channel, 35 um (banks) or 42 um (flow tables) from the nearest
row. The macro sinks are clustered by two within 4 um, which gives every SRAM
a leaf buffer of its own below its pin edge, and the builder balances those
leaves against the registers. A leaf that drives both pins of a bank leaves
them at 130 ps of slew at the slow corner, over the SDC's limit of 120 ps, so
each SRAM clock pin then gets a buffer of its own beside its leaf buffer
(``buffer_macro_clock_pins`` in ``flow/common/finish.tcl``). The SRAMs then arrive about 15 ps ahead of the register
mean at the typical corner, which eases their 50 ps hold and costs the write
paths as much. The wire from each of these buffers to its pin takes the
default width. Run ``slice_returns`` routed it at twice the width and spacing
(a non-default rule), since the Rev B trial on run ``slice_outline`` had
found one SRAM clock pin at 97.7 ps at SS, over Rev B's 90 ps, with a
``BUFx24`` in SLVT there still at 90.5 ps. The wide wires brought the banks'
pins to 85.3 ps at most but left the flow tables' at 99.4 and 100.2 ps, and
sign-off's routing check found 117 errors on them on M4 and M5 (Rect_Only,
spacing and corner spacing to VDD, and shorts into the flow tables'
obstruction at their pins) that the detailed router had not reported, so the
rule was taken out. Rev B's limit at these pins needs a buffer nearer to them
(rows in the channels), which is open.

Taking the SRAM pins off the clock before the tree and hanging each SRAM on a
buffer of its own off the register tree afterwards left them 75 ps behind the
registers at the typical corner, because the long wire and the 50 fF of a
bank's two pins come on top of a leaf's delay. That was not kept.

Once the tree stands, ``clock_tree_built`` is set and the SDC is read again,
so that the port delays count from the mean register arrival. Setup is then
repaired with no margin and hold with a margin of 12 ps, with ``ss`` and ``ff``
loaded, and ``repair_design`` runs last, because the hold buffers on the long
SRAM input wires break the slew limit. Hold inside a block reads 4 to 6 ps
worse in flat timing at the top than in the block alone, and the SDC's 5 ps
hold uncertainty is already in every check, so 12 ps leaves 6 ps or more for
the change from estimated wires to extracted parasitics. The SRAMs' 50 ps
hold is met by buffers on their inputs, which is why the logic band below the
macro row is not filled beyond the target of the floorplan.

``flow/common/clock_report.tcl`` measures the tree at one corner a session,
with the estimated wires after ``4_cts`` and the extracted SPEF after
``6_final``. A pin's latency is taken midway between its early and late
arrival, as sign-off takes it, and clock gates are left out. Its reports are
``reports/STAGE.clock_CORNER.rpt``. The clock slew at the register clock pins
at the typical corner must be at most 60 ps. The SRAM clock pins are held to
the SDC's 120 ps at every corner.

Routing
-------

``5_1_global_route`` routes the placed tree globally on M2 to M6, with the
clock nets on M4 to M6 and every layer's capacity reduced by 25%. A route with
overflow stops the flow, and the congestion report is written to
``reports/5_1_global_route.congestion.rpt``. Slew, setup and hold are then
repaired on the global routes, with the same margins and corners as after the
tree, and the changed nets are routed again incrementally. The buffers that
repair puts beside an SRAM pin land in a channel, and legalizing moves them
back to the rows, up to 35 um away, which breaks the slew limit again. The
repair therefore runs in rounds, each on the wires of the round before, until
no slew violation and no setup violation is left, three rounds at most. The
fill and decap cells of all three threshold voltages fill every row before
detailed routing, so that no spacer lands beside a finished wire and the
detailed placer finds a filler for each implant.

``5_route`` runs ``detailed_route`` with twelve threads and at most 64
iterations. The stage fails on any DRC marker that the router leaves. ASAP7
has no antenna rules, so no antenna repair is run. The routed wires are then
extracted by OpenRCX into ``5_route.spef``.

``5_2_eco`` repairs slew, setup and hold once more on the extracted wires,
since setup at the slow corner and hold at the fast corner both move by some
picoseconds from the global-route estimate, and a few SRAM input nets come
out over the slew limit. Setup is repaired with a margin of 20 ps and slews
to 15% under the limit, as room for the difference between the estimate of
a rerouted net and its extraction: with every signal net routed again, a
10 ps margin left setup at -17.5 ps on the new extraction, the swaps of
``5_3_eco`` brought it to +2.4 ps, and sign-off's own extraction read
-1.9 ps on an input to a clock gate's enable whose cells were SLVT already
(run ``slice_returns``). Nets that the repair creates or changes are
estimated from placement, while the others keep their extraction; before
that setting a new net carried only its pins' load. Clock gates are clocked
about 150 ps ahead of their registers, so their enables have the least time
of any path: a gate whose enable is within 30 ps of setup, and whose enable
has the gate as its only load, gets the enable's driver moved beside it
before the repair. Sign-off read -0.8 ps at ``u_drain/u_spare_gate``'s
enable, driven by an ``AOI21x1`` 29 um away (run ``slice_clock_wires``),
and a buffer on that wire read worse, since the gate's setup time follows
the enable's slew. The fill is taken out for the repair and
placed again afterwards. Cells that keep their master are locked while the
new and resized ones are legalised, so that only those move: legalising
every cell moved clock gates and root buffers and left 2,435 nets to route
again, against 777 locked (run ``slice_returns``). Every signal net then
loses its wires and is routed again from its guides, with the full routing's
limit of 64 iterations, while the clock nets keep theirs. Routing only the
777 nets of the new, resized or moved cells stalled at 169 markers beside
those cells, shorts and spacing on M2 and M3, and routing the nets at the
markers again from scratch in two more rounds left the same 169 (run
``slice_returns``, attempt 4); the full routing of the same placement
(``5_route``) ends clean. The tree's non-default rules (``CTS_NDR_*``, twice
the spacing) come off every net before this routing, and the clock wires
stay: read back with them, the unchanged routed slice shows 247 spacing
markers between the tree's nets and the rails at the clock gates' and
buffers' own pins on M1 and M2, which the first routing had not reported
(a diagnostic session of the router on ``5_route.odb``). The incremental
global routing is closed with congestion allowed: after a repair 20 ps
beyond the setup limit, it stopped on GRT-0232 (run ``slice_clock_wires``),
and the detailed router, which routes every signal net again, resolves the
overflow or leaves markers that fail the stage. The nets at any
marker left are routed again from scratch, twice at most. The database is
written before the wires are extracted, since the extraction drops the
router's patches, which then count as minimum-area and corner-spacing errors
in sign-off's routing check. The stage fails on any DRC marker, as
``5_route`` does.

``5_3_eco`` repairs setup once more, on the extraction of ``5_2_eco``,
where the first repair left it a few picoseconds short with hold met (run
``slice_eco_round``). It only swaps cells to a faster threshold voltage, with
a 10 ps margin. A cell and its twins share one footprint and pin
layout, so every wire stays in place and the extraction of ``5_2_eco`` still
holds, and the stage fails on any other change. Rerouting was tried first
and given up: a second round of the first repair had stopped in detailed
routing on a moved flop whose pin had no access point (DRT-1231), and a
round that resized cells, with every other cell locked, stopped the same way
on a flop beside a widened neighbour (run ``slice_eco_timing``). The resizer's swaps need the global router's
incremental mode open, since each swap marks its nets for the router, which
otherwise crashes, and the router then drops those nets' wires (9 nets open
in sign-off's routing check). The stage therefore only lists the swaps
(``reports/5_3_eco.swaps``), and ``flow/common/apply_swaps.tcl`` makes them on
``5_2_eco.odb`` in a session of its own, without the resizer or the router,
and fails if a net of a swapped cell loses its wires.

Final database and GDS
----------------------

``6_final`` reads ``5_3_eco.odb``, connects the supplies of every cell once
more and writes the final database, its DEF, a Verilog netlist without fill
and taps
(``6_final.v``) and a SPEF from OpenRCX with the platform's rules. ASAP7 has
a single set of extraction rules, so one SPEF serves all three corners. It is
read back with ``read_spef -corner`` for each corner, because the extraction
annotates only one corner of a session, which leaves the others without
wires.

``flow/fidx_slice/gds.tcl`` streams the GDS the ORFS way: a KLayout
technology file is made from the platform's ``asap7.lyt`` with the technology,
cell and SRAM LEFs, and ``def2stream.py`` merges the DEF with the cells' GDS.
The technology file names its LEFs relative to the DEF's folder, because a
stream made elsewhere loses its vias with only a warning. The SRAM abstracts
have no layout, so ``GDS_ALLOW_EMPTY`` is ``fake.*``. Pins are written on
datatype 251, as the ``.lyt`` maps them and as sign-off reads them.

Views
-----

``flow/fidx_slice/views.tcl`` writes the slice's abstract and timing views
for the top into ``build/slice/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fidx_slice.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``fidx_slice_ss.lib``, ``fidx_slice_tt.lib``, ``fidx_slice_ff.lib``
     - ``write_timing_model`` at each corner
   * - ``SOURCE``
     - the database the views were written from

Each Liberty view is written in a session of its own, with one corner loaded,
because with several corners loaded every view gets the slow clock-to-output.
The SDC is read in the ``flow`` mode, so that the scan pins keep their arcs,
with ``sdc_views`` set so that the driving cell is left out. The driving cell
of the clock port would otherwise be counted into every arc, about 25 ps. The
clock's source latency is set to 0, since the top adds its own. The views of
``6_final`` use its SPEF. ``make slice-views SLICE_VIEW_STAGE=4_cts`` writes an
early set from the clock tree, with estimated wires, for the top to start on.
Their latency is some picoseconds off the routed slice's, so the top must
read the final set before its own tree is balanced. ``make views`` runs the
same script for the hand-off views of each revision, with ``VIEW_DIR`` and
``VIEW_SDC`` naming the folder and the revision's SDC (integration notes,
Views).

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Fails on
   * - ``flow/common/check_flow.tcl``
     - ``slice-check-flow``
     - an SDC query with a pattern that matches nothing; an unconstrained
       endpoint, an unclocked register or a loop (``check_setup``); a port
       that starts or ends no setup path; a macro outside the core, off the
       manufacturing grid, with a pin off the routing tracks, or overlapping
       another; a supply pin without a supply net of its kind; a grid that
       ``check_power_grid`` finds broken
   * - ``flow/fidx_slice/check_targets.tcl``
     - ``slice-check-targets``
     - utilization outside 48% to 60%; a row or cell in a macro halo or a
       channel; a port shape that is not on M5 at the south edge; a macro
       that is not R0 or MY, not on the north edge, or whose pins don't face
       its partner across a channel of the set width; routing or supply
       layers above M6; fewer or more than four chains, a chain that forks,
       misses a flop, doesn't end at its ``scan_out``, ends on a
       synchronizer's first stage, or differs from the others by more than
       one flop
   * - ``flow/common/plant_faults.sh``
     - ``slice-check-faults``
     - any planted fault that the checks above let through

The flow check reads ``3_2_scan.odb``, the globally placed database with its
chains, which is as far as the flow check of CI needs to go. The target check
reads ``3_place.odb``, because global placement still lets a few cells overlap
the keep-outs until detailed placement moves them onto the rows. In ``shift``
mode OpenSTA passes no clock edge through a clock gate whose test enable is
held at 1, so the gated registers read as unconstrained there although
sign-off times them. Endpoints and port paths are therefore judged in
``func`` and ``flow`` only. On the placed database, where every cell is on a
row, ``check_power_grid`` is run in full by sign-off's ``grid`` check.

``slice-check-faults`` first requires both checks to pass on the clean
database, then plants one fault at a time in a copy and expects the named
failure: output delays removed from the SDC, a port name that matches
nothing, two macros overlapping, a macro moved off its tracks, a macro moved
out of the core, a cell's supply pin disconnected, a cell in a channel, a pin
moved to the north edge, a macro turned away from its partner, a chain
broken, a utilization target of 40% and M7 as the top routing layer.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``slice-synth``
     - synthesis and its timing report
   * - ``slice-place``
     - every stage to ``3_place.odb`` and its picture
   * - ``slice-synth-counts``
     - synthesis at ``QUEUE_DEPTH`` 6, 8 and 16, and the table of counts
       (``build/slice/reports/synth_counts.txt``)
   * - ``ci``
     - the flow check in every mode and the target check
   * - ``slice-check-faults``
     - the planted faults
   * - ``slice-early``
     - ``signoff run signoff/fidx_slice.toml --early`` on ``3_place.odb``
   * - ``slice-cts``
     - the clock tree and its clock reports
   * - ``slice-global-route``, ``slice-route``, ``slice-eco``
     - global and detailed routing, and the repair on the routed wires
   * - ``slice-final``
     - the final database, netlist, SPEF and clock reports
   * - ``slice-gds``
     - the GDS and its picture
   * - ``slice-views``
     - the views of ``SLICE_VIEW_STAGE`` (``6_final``, or ``4_cts`` for an
       early set)
   * - ``slice-signoff``
     - the whole sign-off of the slice into ``build/signoff/fidx_slice``

The top level's targets stand in ``flow/fidx/rules.mk``, which the Makefile
includes.
