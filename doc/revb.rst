Rev B: hold and transition ECO
==============================

Rev B is the production revision of the flow index builder. Engineering
samples tape out as Rev A. The customer's production qualification changes
two limits after netlist freeze, and nothing else:

.. list-table::
   :header-rows: 1

   * - Limit
     - Rev A
     - Rev B
   * - Hold uncertainty, ``core_clk`` and ``stg_clk``
     - 5 ps
     - 10 ps
   * - Transition limit on the design, every corner
     - 120 ps
     - 90 ps
   * - Setup at SS, 5% OCV, both modes
     - 25 ps uncertainty, slack at least 0
     - unchanged

Rev B is made as an ECO on the routed Rev A database of each level. One
slice ECO serves all six slice instances, and the top's ECO reads the
slice's Rev B views and GDS.

Status
------

At the RTL of commits ``6bb9b9e`` and ``9743e9b`` the ECO is run again on
the new Rev A databases, with the clock wires frozen (Clock wires, below).
Neither level is signed off in Rev B at that RTL yet. The Rev B slice
meets every timing, transition and frozen check with the clock wires
unchanged, and fails the routing and DRC checks on corner spacings between
held clock wires and new signal wires (``signoff/pending``); the Rev B top
has not been run. The runs are listed in ``runs/reset_edges.rst``. Release 1.0 signed off both levels in Rev B on
the earlier RTL, with an ECO that drew two clock nets again and took the
tree's non-default rules off (``runs/release_1_0.rst``). Its procedures that
the current ECO no longer uses are kept, outside the build and CI, in
``eco/release_1_0.tcl``; they run with the scripts at commit ``17f29d9``.

Rules
-----

- The ECO starts from a copy of the routed Rev A database and its
  extraction. The Rev A RTL, constraints and scripts are not changed, so
  ``make`` still rebuilds Rev A.
- The clock tree, the macros, the pins and their order, and the outline are
  frozen. The tree keeps its cells, their sizes and places, its sinks, and
  every clock net's wire and non-default rule. No cell of Rev A moves.
- Cells may be swapped to another threshold voltage, resized and buffered.
  No flop is added.
- Added and moved instances are at most 3% of the level's Rev A instances.
  Fill and tap cells are not counted, on either side of the ratio.
- Setup still closes at SS with 5% OCV and 25 ps of uncertainty, in func
  and shift mode.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``eco/fidx_slice_revb.sdc``, ``eco/fidx_revb.sdc``
     - Rev B constraints: the Rev A SDC of the level, then 10 ps of hold
       uncertainty (``core_clk``, and ``stg_clk`` at the top) and the 90 ps
       transition limit
   * - ``eco/fidx_slice.tcl``, ``eco/fidx.tcl``
     - first session of each level's ECO: repair, legalization and routing
   * - ``eco/fidx_slice_local.tcl``
     - the slice's second session: a repair on the first session's
       extraction, buffers beside output pins still over the limit, and
       routing of every signal net again
   * - ``eco/fidx_slice_slew.tcl``
     - the slice's third session: on the second session's extraction, a
       buffer at the load pins over the limit on each net, a transition
       repair with no margin, buffers beside output pins still over the
       limit, and routing of only the nets that it changed
   * - ``eco/window_drc.tcl``
     - the router's own checker in windows, in a session of its own, for the
       corner-spacing patches
   * - ``eco/local.tcl``
     - the steps of that session that the top's ECO shares: the nets of
       changed cells and the ports over the limit
   * - ``eco/frozen_clock.tcl``
     - the clock wires of every session: copied before any change, held as
       special nets through detailed routing and given back after, and the
       footprint of a resized cell on a clock net restored
   * - ``eco/fidx_local.tcl``
     - the top's second session: the M7 spacing rule for crossings over
       85 ps; routes only what it changed
   * - ``eco/fidx_hold.tcl``
     - the top's third session: hold repair on the second session's
       extraction with the crossings held, and the rule for crossings still
       over 85 ps and their unruled M7 neighbours; routes only what it changed
   * - ``eco/crossings.tcl``, ``eco/m7_runs.tcl``
     - the crossing finder of those two sessions, and the M7 neighbours of a
       net one track away
   * - ``eco/fidx_slice_swaps.tcl``, ``eco/fidx_swaps.tcl``
     - next session: threshold voltage swaps on the extracted wires, listed
       for ``flow/common/apply_swaps.tcl``
   * - ``eco/fidx_slice_final.tcl``, ``eco/fidx_final.tcl``
     - last session: final database, netlist, extraction and counts
   * - ``eco/fidx_slice_settings.tcl``, ``eco/fidx_settings.tcl``
     - paths and margins of the ECO, read after the Rev A settings
   * - ``eco/common.tcl``
     - the steps that both levels repeat
   * - ``eco/fidx_slice_gds.tcl``, ``eco/fidx_gds.tcl``
     - GDS of each level, the top's with the slice's Rev B stream
   * - ``eco/fidx_slice_views.tcl``
     - the slice's Rev B Liberty views, one corner to a session
   * - ``signoff/fidx_slice_revb.toml``, ``signoff/fidx_revb.toml``
     - sign-off configuration of each level
   * - ``scripts/clock_wires.tcl``
     - own check: every clock net's wire and rule in the Rev B database
       against Rev A (checks chapter)
   * - ``eco.mk``
     - ``make eco`` and ``make signoff-revb``

The stages write into ``build/slice_revb`` and ``build/top_revb``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``reva.odb``, ``reva.spef``
     - the copy of the Rev A database and extraction that the ECO starts
       from, and the start of the ``[frozen]`` comparison
   * - ``6_1_eco.odb``, ``6_1_eco.spef``
     - repaired and routed database, and its extraction
   * - ``6_1_local.odb``, ``6_1_local.spef``
     - the second session, routed, and its extraction
   * - ``6_1_slew.odb``, ``6_1_slew.spef``
     - the slice's third session, routed, and its extraction (slice only)
   * - ``6_1_hold.odb``, ``6_1_hold.spef``
     - the top's third session, routed, and its extraction (top only)
   * - ``6_2_swaps.odb``
     - the same with the swaps
   * - ``6_final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``
     - Rev B database, netlist without fill and taps, extraction (one set of
       rules serves every ASAP7 corner) and stream
   * - ``views/fidx_slice_{ss,tt,ff}.lib``, ``views/fidx_slice.lef``
     - the slice's Rev B views (slice only)
   * - ``reports/local.exposure``
     - the same figures for the slice's second session: on its start's
       extraction, after its repair (estimated) and after its routing
   * - ``reports/slew.exposure``
     - the same figures for the slice's third session
   * - ``reports/*.drc.corners1``, ``*.corners2``
     - each corner spacing to a held clock wire after a session's routing,
       with the router's checker's markers before and after its patches
   * - ``reports/eco.exposure``
     - worst setup and hold at each corner and the count of transition
       violations: on Rev A, after the repair (estimated), after routing and
       in the final database (both extracted)
   * - ``reports/6_2_swaps.txt``
     - the swaps of the swaps session
   * - ``reports/6_final.eco``
     - added, moved, resized and removed instances against the Rev A count

Method
------

The slice's sessions run OpenROAD with ten threads (``REVB_SLICE_CORES``),
since they start once the Rev A slice is done, and the top's with eight, as
its Rev A stages do.

The first session reads the copy with the SS and FF libraries, the Rev B
SDC in the flow's own mode (scan enable free, so that shift paths are
repaired too) and the Rev A extraction at both corners. Nets that the
repair creates or changes have no extraction; they are estimated from
placement (``est::set_parasitics_src placement`` after the SPEF is read),
while every other net keeps its extracted wires. Before that setting, such a
net had no source at all and carried only its pins' load (a diagnostic
session on the slice's ``5_route``), which is why the four data pins below
read under 90 ps in the session and over it after routing. An estimate of
every net from placement over the annotated ones stops ``repair_design``
(EST-0104); setting the source alone does not. The margins below cover the
rest of the difference, and the second session mends what is left on
extracted wires.

Clock nets, and the buffers and inverters that drive them, are set
``dont_touch``. Clock gates are left free, because a ``dont_touch`` enable
pin stops ``repair_design`` on the enable's net (RSZ-3006). A cell on a
clock net that the repair resizes anyway (a clock gate, or a register whose
data path it sizes) takes a cell of its old footprint, its SLVT twin or its
old master, and becomes ``dont_touch``, so that its clock pin stays under
the frozen wire. Every ``dont_touch`` is cleared before the database is
written.

The fill is removed and the global router's incremental mode is opened
before any cell changes, since a master swap otherwise crashes the router
(signal 11 in ``addDirtyNet``). The repair then runs in this order, so that
the allowance goes to buffers only where a swap or a size can't serve:

1. The driver of every net over 90 ps is swapped to its SLVT twin, which
   has the same footprint and pins.
2. ``repair_design`` with a slew margin of 10% sizes each remaining driver,
   and buffers the net where sizing is not enough.
3. A cell sized up beyond the free space of its row would have to move. It
   takes the SLVT twin of its old master instead and becomes
   ``dont_touch``, and ``repair_design`` runs again on what is left, with
   buffers. Two such rounds are allowed.
4. Setup is repaired with threshold voltage swaps alone, 5 ps beyond the
   limit.
5. ``repair_timing -hold`` puts hold buffers at the endpoints' pins, on the
   short side of each path, 4 ps beyond the 10 ps uncertainty.

At the slice, the output ports (the returns and ``bc_ready``) get more of
both margins, because their nets are routed again after the repair: in run
``revb_slice_gate_enables`` the extraction read the hold of ``dr_data[53]``
8.7 ps worse than the estimate that the repair had judged, and four outputs
came out at 90.8 to 94.5 ps. Their own transition limit is 75 ps while
``repair_design`` runs, and their hold is repaired against a minimum output
delay 10 ps lower than the SDC's. The lowered delay refers to the register
that the SDC chose when it was read: a new choice on the extracted wires
moved the slack by 14.1 ps instead of 10, and the session stopped on that
check. The session checks that the lowered delay moves the worst output's
hold slack by exactly 10 ps, and that the SDC's delay and the 90 ps limit
are put back before anything is written.

Every Rev A cell is then locked while ``detailed_placement`` legalizes the
new cells, so only new cells move. At the slice every signal net loses its
wires; at the top only the nets of new, resized or moved cells do, since the
global router draws the top's guides without the slices' routing view and
a routed repair that routed every net again met 372,185 markers (run
``top_routed_eco``), while the Rev A top's hold stage, routing only its new
cells' nets, ended clean (run ``top_rehang_gates``). The incremental routing
is then closed, fill goes back and ``detailed_route`` routes those nets in
at most 64 iterations, the full routing's limit, beside the held clock
wires (Clock wires, below). Routing only the nets of changed cells left the Rev A
slice's ECO stalled at 169 markers beside those cells (run
``slice_returns``), where the full routing of the same placement ends clean. Where
the router stops on a pin without access point (DRT-1231) beside a changed
cell, that pin's net loses its wires too and the routing starts again. Nets
at markers after the last iteration are routed again from their guides, in
up to two rounds, and the stage fails on any marker left. The database is
written before extraction, which drops the router's patches.

At the slice, a second repair session (``eco/fidx_slice_local.tcl``) reads
the first session's routed database and extraction, so that only the nets
that it changes are estimated. The first session's legalization moved some
of its 717 new cells up to 37 um from where the repair put them, and its 9
pins over 90 ps on the estimates were 21 once routed and extracted (run
``revb_slice_output_margin``). The second session:

1. reads the timer's violator report on the extraction for output ports
   over 90 ps;
2. repeats steps 1 to 5 above on the extraction;
3. puts a ``BUFx4f`` SLVT beside the pin of each output port still over
   90 ps. The repair judges a port's net on its placement estimate, and
   left ``dr_data[57]`` at 94.5 ps with its driver's pin at 86.2 ps and
   14.7 ps of wire before the port;
4. legalizes the new cells, and routes every signal net again, as the
   first session does. Routing only the nets of new, resized or moved
   cells beside the held clock wires stalled at 90 markers, most of them
   shorts between signal nets away from any clock wire (run
   ``reset_edges_revb_slice``).

Routing every signal net again moves some nets over the limit that the
second session judged under it on the first session's extraction: in run
``rebuild_revb_slice_2``, 16 loads of the ``BUFx24`` net
``g_queue[2].u_queue/net7523`` (39 loads) read up to 95.9 ps at SS once
routed, and ``dr_kind[1]`` 91.2 ps, and the sign-off's transition check
failed on them. A third session (``eco/fidx_slice_slew.tcl``) reads the
second session's routed database and extraction and:

1. puts a ``BUFx12f`` SLVT at the centroid of the load pins over 90 ps on
   each data net, driving those pins. Left to ``repair_design`` with no
   margin, which judged its three buffers on placement estimates, net7523's
   loads read 96.5 ps again once routed;
2. repairs the transition alone (``repair_design`` with no margin, the
   restores of steps 3 and 4 above), with no hold or setup repair;
3. puts a ``BUFx4f`` SLVT beside the pin of each output port still over
   90 ps, as the second session does;
4. legalizes the new cells and routes only the nets of new, resized or
   moved cells beside the held clock wires, with the corner spacings'
   caps and patches. In run ``rebuild_revb_slice_2`` that was seven nets,
   with 78 markers after the first iteration and none after the fourth.

Clock wires
~~~~~~~~~~~

The detailed router rips up and moves the wires of any net beside the nets
that it routes, clock nets among them, whatever their wire type or
``dont_touch``. A swapped or resized cell also loses the wires of all its
nets, its clock net too, when the incremental global routing ends. Each
session therefore copies every clock net's wire before any change. For its
detailed routing, each clock net is held as a special net drawn from that
copy, with each via's metal, whose shapes the router only avoids. The
router keeps only the layer's own spacing from special shapes, so a net
with a non-default rule is drawn wider by the rule's extra spacing. The
clock nets' pins are disconnected and their guides set aside meanwhile,
since the router crashed on access points for the pins of special nets
(signal 11 in ``setAccessPoint``). After the routing each clock net gets its
copy, pins and guides back. The session fails if a clock cell was removed,
moved or given another footprint.

One table SRAM's clock pin (``g_copy[1].u_table/u_macro/clk``) reads
95.8 ps at SS on the Rev A extraction. Its buffer stands below the macro
row, since the channel of the macro pair is a placement blockage, and the
pin sits 44 um up that channel. The Rev A router drew the net on M3 there,
and two thirds of its 8.5 fF are coupling to neighbouring wires. Its wire
stays, and both sessions hold its M3 run one track wider on each long side
(``eco_clock_clearance_tracks``), so that the signal wires routed beside it
keep one track further off. Any macro clock pin over 90 ps on the Rev A
extraction gets the same.

At the top, any cell's clock pin over 90 ps on the Rev A extraction gives
its net the same clearance, on M3 to M6 (``eco/fidx_clock_clearance.tcl``).
On the routed Rev A top of run ``reset_edges_top`` (``5_2_eco``, before
its hold stages, a diagnostic session), one did: the leaf buffer input
``clkbuf_split_47/A`` at 97.1 ps at SS, 73 um from its driver on M4 to M6.
The top's ECO has not been run with it yet.

The router checks no corner spacing against special shapes, so a new wire
can stand closer to a held clock wire's corner than the rule allows: run
``reset_edges_revb_slice`` left 138 such spacings (31 on M2, 106 on M3, one
on M4), most of them an adjacent track's line end 8 nm past a clock wire's
end, 19.7 nm corner to corner where the rule asks for 20 nm. The corner
spacings are the LEF58_CORNERSPACING rules of the kit's technology LEF
(20 nm on M2 and M3, 40 nm on M4 to M7).

After its routing, each session therefore searches for signal shapes
diagonally off a held shape closer than the layer's corner spacing, where
both facing corners are convex in their own net's shapes, as the rule reads
(``clock_corner_spacings``). Each held shape so found gets a cap at each
open end (``corner_caps``): a special box of the shape's width, widened on
each side by the corner spacing less the layer's spacing, that reaches the
corner spacing beyond the end. The signal nets found lose their wires and
are routed again, for ``clock_corner_rounds`` rounds (one). The slice's
first session makes no such round and no patch, since its second session
routes every signal net again.

A round moves only some of them. In run ``rebuild_revb_slice`` the first
round took the count from 126 to 71, and three more rounds left the same
71 on the same 69 signal nets. The router's own checker (``drt::check_drc``)
in a window around each of the 71 reported one Corner Spacing marker there
and nothing else. Most were a signal shape on the next track whose end
stood 8 nm past a held via's end, 19.7 nm corner to corner: a cap widens
the held end by only 2 nm sideways on M2 and M3, so it does not move such a
shape.

Once the clock wires are back, each spacing that is left therefore gets a
patch on its signal net (``patch_corner_spacings``). Where the signal shape
stands at least the layer's spacing off across the layer's direction, a
rectangle of the signal net's own wire, a track wide, draws it on along its
track until it runs beside the held shape, by the corner spacing or to the
held shape's far end if that is nearer (``corner_patch``). The two shapes
then run side by side at the layer's spacing, and no convex corner of one
faces the other diagonally. Beside a clock net with a non-default rule, the
patched shape stands at the layer's spacing, not the rule's, along the
patch. The router's checker reads a window around each
pair (0.3 um beyond the pair's boxes) before any patch and again after them
all, each time in a session of its own on the database as it stands
(``eco/window_drc.tcl``), since the checker keeps the block that it loaded
at its first call and does not see a wire changed after it. A pair gets no
patch where the checker finds no marker of the signal net before, or where
the signal shape stands closer than the layer's spacing across the
direction. A signal net with a marker of its own in any of its windows
after the patches loses them all and gets back those whose windows were
clean. A pair whose window kept a marker tries a second patch that runs
only 2 nm past the held end (on M2 and M3), in the same way, and the checker
then reads every window once more. The signal nets that still keep a marker
are routed again beside caps, with the clock wires held once more, and the
search and patches are made again (``clock_patch_rounds``, two passes in
all). Each pair and its outcome are listed in the session's
``reports/*.corners1`` and ``*.corners2``; what is left is reported in the
session's log and left to the sign-off's routing check. The slice's first
session only counts the spacings.

Two trials read a routed Rev B slice outside the build (each file's head
gives its command). ``tests/trials/corner_caps.tcl`` compares the search
with the corner-spacing lines of a sign-off's routing report, and fails
with a corner spacing of 10 nm. ``tests/trials/corner_patches.tcl`` runs
the patches on a routed database and fails if a window keeps a marker of
its signal net; with ``TRIAL_BAD_PATCH`` each patch is a short to the
clock net, and the trial fails if the checker passes any of them.

The own check ``clock_wires`` (``make check-clock-wires-slice`` and
``check-clock-wires-top``, in ``make own-checks-revb``) compares every clock
net's wire, rule and special flag in the Rev B database with the Rev A
database, and fails on any difference.

The swaps session reads the last routed database (the slice's third
session's, the top's hold session's) with its extraction and repeats steps
1 and 4 on the extracted wires. The global router drops the
wires of a swapped cell's nets, so the swaps are only listed, and
``flow/common/apply_swaps.tcl`` of the Rev A flow makes them in a session
without resizer or router, which fails if a wire is lost. A swap keeps
every footprint, pin and wire.

The last session writes the final database, DEF and netlist, extracts,
reports the exposure and the counts, and fails when added and moved
instances exceed 3%. The slice's views are written from the Rev B database
and extraction, one corner to a session and without the SDC's driving
cell, as Rev A's are.

Sign-off
--------

Each level's Rev B configuration includes the level's locked limits and
repeats the Rev A configuration's other entries, with the Rev B files and
SDC. It adds:

- ``[[timing.clock]]`` entries for ``core_clk`` and ``stg_clk`` with
  ``uncertainty_ns = [0.010, 0.025]`` (the slice's ``stg_clk`` entry is
  optional, since the slice has no such clock), and ``max_slew_ns =
  0.090``.
- A ``[frozen]`` table on ``reva.odb`` that keeps the clock tree, pins, pin
  order, outline and placement. The placement item shows every Rev A cell
  and macro in its place.
- A ``[[goal]]`` ``eco_added_moved_pct``, the added and moved instances
  against the Rev A count (the final placed cells, less the added, plus the
  removed), at most 3, and goals that record ``cells_added``,
  ``cells_moved`` and ``cells_resized``.

``make eco`` runs the slice's stage, GDS and views, then the top's stage
and GDS, on the Rev A databases in ``build/slice`` and ``build/top`` as they
stand. ``make signoff-revb`` runs both sign-off configurations after it,
and ``make signoff`` runs it after the Rev A sign-off and own checks.

Exposure
--------

Rev B's exposure on the routed Rev A slice at the mended RTL, read by the
first session before any change (flow mode, ``reports/eco.exposure``):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF, 10 ps
     - Pins over 90 ps at SS
   * - Slice
     - +9.6 ps
     - +0.5 ps
     - 722, on 174 nets

The earlier trials and runs of the ECO, on the Rev A databases of the
earlier RTL, are recorded in ``runs/revb_trial.rst`` and the
``runs/revb_*.rst`` records that follow it.

Open items
----------

- The top's ECO has not been run with the frozen clock wires. On the
  earlier Rev A top, ten leaf buffer inputs on the register tree's branch
  net ``clknet_2_2__leaf_core_clk_regs`` read up to 111.9 ps at SS on its
  Rev A wire (131 um from a ``BUFx24``, 74 um of it on M4), which the
  earlier ECO mended by drawing that net again on M6 and M7. With the wire
  frozen, such pins stay over 90 ps unless coupling alone brings them
  under, and would be a miss of the Rev B limit.
- ``eco/crossings.tcl`` repeats the crossing test that ``eco/fidx.tcl``
  writes out inline.
