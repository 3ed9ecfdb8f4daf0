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

Summary
-------

Both levels are signed off in Rev B (``SIGNOFF PASS``), each on its own
configuration; the figures are the sign-off runs' (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, run ``revb_slice_clock_layers``
     - Top, run ``revb_top_local_wires``
   * - Rev A database
     - ``slice_gate_enables``
     - ``top_crossing_drivers``, with the Rev B slice
   * - Added, moved, resized, of the Rev A instances
     - 828, 0, 221 of 29,977: 2.76% against 3%
     - 249, 0, 69 of 36,998: 0.67% against 3%
   * - Setup at SS, 5% OCV, 25 ps, worst mode
     - +5.4 ps
     - +16.1 ps
   * - Hold with 10 ps, worst corner
     - +4.2 ps at FF
     - +3.3 ps at FF
   * - Pins over 90 ps
     - none
     - none
   * - Power at TT on the workload, IR drop
     - 96.69 mW, 0.57%
     - 608.47 mW, 1.98%
   * - Own checks (``make own-checks-revb``, commit 71c884b)
     - scan shift, targets (hold buffers 7.06%, SLVT 2.7%), clock: pass
     - scan shift, ``scan_in`` noise, targets (hold buffers 5.33%, SLVT
       6.0%), clock, flat timing with both levels (setup +14.8 ps at SS,
       hold +4.0 ps at FF): pass
   * - Whole sign-off
     - SIGNOFF PASS, 29 checks passed (``--record``); 30 with
       ``--release``
     - SIGNOFF PASS, 30 checks passed (``--record``); 31 with
       ``--release``

The release runs are listed in ``runs/release_1_0.rst``. The sections after
the method keep the record of the earlier runs that led to these two.

Rules
-----

- The ECO starts from a copy of the routed Rev A database and its
  extraction. The Rev A RTL, constraints and scripts are not changed, so
  ``make`` still rebuilds Rev A.
- The clock tree, the macros, the pins and their order, and the outline are
  frozen. No cell of Rev A moves.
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
       extraction, buffers beside output pins still over the limit, a new
       guide for an SRAM clock net over the limit, and routing of only what
       it changed
   * - ``eco/local.tcl``
     - the steps of that session that the top's ECO shares: the nets of
       changed cells, the ports and macro clock pins over the limit, and a
       net made again under its own name
   * - ``eco/fidx_local.tcl``
     - the top's second session: the register tree's branch net
       ``clknet_2_2__leaf_core_clk_regs`` made again on M6 and M7, and the
       M7 spacing rule for crossings over 85 ps; routes only what it changed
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
   * - ``reports/eco.exposure``
     - worst setup and hold at each corner and the count of transition
       violations: on Rev A, after the repair (estimated), after routing and
       in the final database (both extracted)
   * - ``reports/6_2_swaps.txt``
     - the swaps of the second session
   * - ``reports/6_final.eco``
     - added, moved, resized and removed instances against the Rev A count

Method
------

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
pin stops ``repair_design`` on the enable's net (RSZ-3006). Every
``dont_touch`` is cleared before the database is written.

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
at most 64 iterations, the full routing's limit; the frozen tree keeps its
wires. Routing only the nets of changed cells left the Rev A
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

1. reads the timer's violator report on the extraction for output ports and
   macro clock pins over 90 ps;
2. makes the clock net of each such macro pin again under its own name,
   with the same pins, inside the incremental global routing, so that its
   guide is drawn afresh on the clock layers (M4 and up). A table SRAM's
   clock pin sits 44 um up the placement-blocked channel of its macro pair
   from the nearest row, where its buffer stands; the Rev A router drew
   that net on M3 and M2 (108.0 ps at SS), where the other table SRAM's
   net runs on M5 and M6 (63.6 ps). A net that only loses its wire keeps
   its guide through the incremental routing, and the router drew the same
   wire again. The tree's cells, places and sinks stay;
3. repeats steps 1 to 5 above on the extraction;
4. puts a ``BUFx4f`` SLVT beside the pin of each output port still over
   90 ps. The repair judges a port's net on its placement estimate, and
   left ``dr_data[57]`` at 94.5 ps with its driver's pin at 86.2 ps and
   14.7 ps of wire before the port;
5. legalizes the new cells, and routes only the nets of new, resized or
   moved cells, and the renewed clock net, as above.

The swaps session reads the last routed database with its extraction and
repeats steps 1 and 4 on the extracted wires. The global router drops the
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

Rev B's exposure on the routed Rev A databases of run ``slice_eco_timing``
and of the top's run ``top_scaled_repair``, read by the ECO stages before
any change (flow mode, SS and FF):

.. list-table::
   :header-rows: 1

   * - Level
     - Hold, worst under Rev B
     - Pins over 90 ps at SS (func), nets
     - Setup at SS
   * - Slice
     - -1.5 ps at FF, 1 endpoint (``g_copy[0].u_table/u_macro/addr_in[7]``)
     - 777 pins on 159 nets (two of them output ports), worst 118.7 ps
     - +11.4 ps
   * - Top
     - -15.3 ps at SS, 1 endpoint (``u_broadcast/g_column[0].src[31]/SI``)
     - 1,533 pins, 849 nets, worst 229.1 ps
     - -33.8 ps (a Rev A miss)

The slice's transition misses are spread over the core. The SDC sets the
limit on the design, so it binds clock pins too, and one of the misses is a
clock pin (``g_copy[1].g_bank[3].u_ram/u_macro/rclk``, 97.6 ps at SS),
which its own buffer in the nearest row drives over 34 um of wire. The clock
tree is frozen, and even a ``BUFx24`` SLVT in that buffer's place gave
90.5 ps in a trial swap, so Rev B can't mend it.

Most of the top's misses are two-pin nets of the broadcast into the north
slices. A repeater in the strip drives about 105 um of wire straight over a
south slice (26 fF of wire) to the next repeater in the row channel, and the
far end reaches up to 229 ps at SS. Of the 849 nets over 90 ps, 677 have
two pins and 455 span a slice outline from one side to the other, where no
row offers a site for a buffer.

Results
-------

The trial runs read the routed Rev A databases named above, copied into
the build folder. Every OpenROAD session ran with four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Repair
     - Added, moved, resized
     - Added and moved against 3%
   * - ``revb_slice_margin5``
     - slice
     - slew margin 5%, 63 SLVT drivers, 16 cells back to their width
     - 392, 0, 106 of 29,417
     - 1.33%
   * - ``revb_slice_trial``
     - slice
     - slew margin 10%, 63 SLVT drivers, 52 cells back to their width,
       18 swaps on the extraction
     - 609, 0, 187 of 29,417
     - 2.07%
   * - ``revb_top_margin5``
     - top
     - slew margin 5%, 781 SLVT drivers, 23 cells back to their width
     - 1,213 buffers of 27,618, not routed
     - 4.39%
   * - ``revb_top_margin10``
     - top
     - slew margin 10%, 781 SLVT drivers, 30 cells back to their width
     - 1,745 buffers of 27,618, not routed
     - 6.32%

The slice's figures from the stage's own reports (flow mode, ``reports/eco.exposure``
of ``revb_slice_trial``):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup at SS
     - Hold at FF
     - Pins over 90 ps
   * - Rev A
     - +11.4 ps
     - -1.5 ps
     - 785
   * - after the repair, estimated
     - +5.9 ps
     - +4.4 ps
     - 1
   * - routed and extracted
     - -23.3 ps
     - +2.2 ps
     - 11
   * - after the swaps (final)
     - +5.0 ps
     - +2.2 ps
     - 5

Routing took 1,304 nets up again and ended with no marker, and no DRT-1231
was met. The first session took 40 minutes, 34 of them in detailed routing.

A whole run of ``signoff run signoff/fidx_slice_revb.toml`` on the database
of ``revb_slice_trial`` ended ``SIGNOFF FAIL``, with 28 checks passed and two
failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - pass at SS, TT and FF in both modes: setup +5.0 ps, hold +2.2 ps
       (10 ps of uncertainty)
   * - ``sdc``
     - pass, with the 10 ps hold uncertainty and the 90 ps limit
   * - ``frozen``
     - pass: clock tree, pins, pin order, outline and placement
   * - ``goals``
     - pass: ``eco_added_moved_pct`` 2.07, 609 added, 0 moved, 187 resized
   * - ``routing``, ``drc``, ``lvs``, ``equiv``, ``rtl``, ``gatesim``
     - pass
   * - ``power``, ``ir``
     - pass, 96.55 mW (Rev A 96.48 mW)
   * - ``electrical``
     - fail: 5 pins over 90 ps at SS and 1 at TT in both modes, the SRAM
       clock pin above (97.7 ps at SS, 92.6 ps at TT) and four outputs of
       repeaters and hold buffers before SRAM pins in ``g_copy[0]``, up to
       94.6 ps (``g_copy[0].g_bank[2].u_ram/place7950/Y``)
   * - ``record``
     - fail: ``runs/signoff.csv`` has no row for ``fidx_slice_revb`` yet

No Rev B top was routed, so the top has not been signed off. Its repair
alone added 4.4% to 6.3% of its instances, and the stage fails past 3%.

The top's second and third sessions and its GDS step were run on a copy of
the Rev A top in place of a routed first session (``revb_top_swaps``), to
try those scripts and ``signoff/fidx_revb.toml``. The SLVT swaps alone (781
drivers and 7 setup swaps, no cell added) brought the pins over 90 ps at SS
from 1,533 to 792. ``signoff run signoff/fidx_revb.toml --only
timing,frozen,placement,goals`` on it passed ``sdc`` (23 of 23, with the
named clock entries), ``frozen`` (5 of 5) and ``placement``, and computed
``eco_added_moved_pct`` as 0. It failed slack on Rev A's own misses (setup
-286.7 ps from ``scan_in[2]``, hold -15.3 ps at SS on
``u_broadcast/g_column[0].src[31]/SI``, the Rev A miss with the 5 ps more),
clocks on Rev A's port skew and clock pin slew, and electrical on the 792
pins.

Rev B slice on the signed-off Rev A slice
-----------------------------------------

Run ``revb_slice_output_margin`` made the slice's ECO (six threads) on the
Rev A slice of run ``slice_gate_enables``, which passes sign-off, with the
output ports' own margins above. It added 717 cells, moved none and
resized 218, of 29,977 Rev A instances: 2.39% against 3%. Every signal net
was routed again with no marker left. The flow read setup +5.0 ps at SS,
hold +3.2 ps at FF and 12 pins over 90 ps after the second session's swaps
(``reports/eco.exposure``).

``signoff run signoff/fidx_slice_revb.toml --record -j 6`` ended
``SIGNOFF FAIL`` with 27 checks passed, frozen (5 of 5) and goals
(``eco_added_moved_pct`` 2.39) among them:

- slack: setup +5.0 ps at SS and hold +3.2 ps at FF in func and shift.
  The output hold miss of run ``revb_slice_gate_enables`` (-4.6 ps at FF on
  ``dr_data[53]``, which that run's repair had estimated at +4.1 ps) is
  gone; the check failed only on its pending row, now removed.
- electrical: 12 pins over 90 ps at SS, among them the SRAM clock pin
  ``g_copy[1].u_table/u_macro/clk`` at 108.0 ps on the frozen tree, and
  data pins up to 106.5 ps; four are output ports at 90.8 to 94.5 ps,
  whose Rev A drivers the repair left as they were.

The run records are ``runs/revb_slice_gate_enables.rst`` and
``runs/revb_slice_output_margin.rst``.

Run ``revb_slice_local_repair`` added the second session on the same first
session: 105 buffers for slew, 4 beside output ports and 2 for hold, 188
nets routed again with no marker. It left one pin over 90 ps, the SRAM
clock pin (101.4 ps at SS), whose wire the router had drawn again on M3 and
M2 from the net's old guide. Run ``revb_slice_clock_layers`` (commit
65ed5d1) made that net again, and its wire now runs 44.2 um on M5 and
7.3 um on M6. ``signoff run signoff/fidx_slice_revb.toml --record -j 6``
ended **SIGNOFF PASS**, 29 checks passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Rev B slice (run ``revb_slice_clock_layers``)
   * - Setup at SS, func
     - +5.4 ps
   * - Hold at FF, 10 ps uncertainty
     - +4.2 ps
   * - Pins over 90 ps
     - none, every corner and mode
   * - Added, moved, resized
     - 828, 0, 221 of 29,977 Rev A instances: 2.76% against 3%
   * - Frozen clock tree, pins, pin order, outline, placement
     - pass, 5 of 5
   * - Power, IR drop
     - 96.69 mW, 0.57%

The run records are ``runs/revb_slice_local_repair.rst`` and
``runs/revb_slice_clock_layers.rst``.

Rev B top with local wires
--------------------------

Run ``revb_top_local_wires`` added two sessions on the routed ECO of run
``revb_top_crossing_rule``. ``6_1_local`` (``eco/fidx_local.tcl``) makes
the register tree's branch net ``clknet_2_2__leaf_core_clk_regs`` again
inside the incremental global routing with the clock layers set to M6 and
M7, whose resistance per micron is about 40% below M4's, and gives the M7
spacing rule to the crossings over 85 ps, which keep their guides.
``6_1_hold`` (``eco/fidx_hold.tcl``) repairs hold on that extraction and
rules the crossings still over 85 ps with their unruled neighbours one
track away. Each routes only the nets it changes. The swaps of
``revb_top_crossing_rule`` that ``eco/fidx.tcl`` meant to redraw the ruled
crossings' guides left the Rev A guides in place, which served, since this
session's global router lacks the slices' routing view.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rev B top (run ``revb_top_local_wires``, flow's extraction)
   * - Setup at SS
     - +16.1 ps
   * - Hold at FF, 10 ps uncertainty
     - +4.0 ps
   * - Pins over 90 ps
     - none (branch net's pins 68.2 to 78.2 ps, from 111.9 ps)
   * - Added, moved, resized
     - 249, 0, 69 of 36,998 Rev A instances: 0.67% against 3%

Its first whole sign-off run ended SIGNOFF FAIL with 29 checks passed
(hold +3.3 ps at FF, no pin over 90 ps, frozen, goals, DRC and LVS among
them). It failed crossings on an entry that the Rev B configuration lacked
(``scan_in`` into the slices, as in the Rev A top's configuration), since
added. The second, ``signoff run signoff/fidx_revb.toml --record -j 12``
on the same databases, ended **SIGNOFF PASS**, 30 checks passed, with the
figures of the summary above (``runs/revb_top_local_wires.rst``).

Open items
----------

- The databases of both levels come from the committed make stages,
  rebuilt stage by stage as their inputs changed, not from one ``make
  signoff`` on a clean checkout (release record).
- ``eco/crossings.tcl`` repeats the crossing test that ``eco/fidx.tcl``
  writes out inline, since moving it would change the routed stage of the
  signed-off run. A comment of ``eco/fidx.tcl`` that said the driver swap
  redraws the ruled crossings' guides was corrected after the run; the
  stage's key covers the file, so the next build runs it again.

- The clean-checkout rebuild (``runs/release_clean_rebuild.rst``) showed
  that the slice's second session could leave the renewed SRAM clock net
  on M3 and M4 (99.5 ps). It now makes such a net again in an incremental
  global routing of its own with the clock layers M5 and M6 (commit
  f57f702); the signed-off Rev B slice of run ``revb_slice_clock_layers``
  predates that change.

Earlier top runs
----------------

These were the open items of the top before run ``revb_top_local_wires``;
they are kept as the record of how its ECO came about.


- The top's ECO (run ``revb_top_local_routes``, on the top of run
  ``top_rehang_gates``) swapped 468 drivers to SLVT and put 771 buffers on
  700 nets for slew and 94 for hold, which cleared every pin over 90 ps on
  its estimates, and routed only the 1,681 nets of changed cells again. The
  detailed router stopped three times with DRT-1231 on pins of unchanged
  cells beside new ones, and the fourth attempt stalled at 2,042 markers;
  the run was stopped. The top's ECO now keeps the global routing's guides
  of every unchanged net, draws new guides only for the changed nets, and
  then clears every signal wire, so that the detailed router routes from
  guides as the Rev A routing stage does (commit f4795ab); not yet run.
- The top's transition limit: on a floorplan where the broadcast crosses
  a south slice in one hop, no buffer can stand between a crossing's ends.
  Rev A now drives every crossing with ``BUFx24`` SLVT (run
  ``top_crossing_drivers``), and on its routed extraction 217 pins were
  over 90 ps at SS, 112 of them crossings (a diagnostic session). The
  top's ECO gives the crossings over 90 ps a rule of three times M7's
  minimum spacing and new guides, since their capacitance is mostly
  coupling (diagnostic sessions with edited parasitics read 52.8 to
  70.3 ps), holds every crossing during its transition repair, and repairs
  the other 105 pins as before (commit ``57e91f8``).
- Its first run on the signed-off Rev A top of run
  ``top_crossing_drivers`` (``make top-revb-gds``, eight threads, commit
  ``57e91f8``; run ``revb_top_crossing_rule``) swapped 54 drivers to SLVT,
  gave 100 crossings the rule, and added 231 cells, moved none and resized
  69 of 36,998 (0.62% against 3%). Every signal net was routed again from
  its guide and the router ended with no marker. On its own extraction
  (flow figures, not signed off): setup +16.1 ps at SS, hold +1.6 ps at FF
  and +15.0 ps at SS with the 10 ps uncertainty, and 18 pins over 90 ps at
  SS: the 10 leaf-buffer inputs on the register tree's branch net
  ``clknet_2_2__leaf_core_clk_regs`` (up to 111.9 ps; the tree is frozen,
  and the top's ECO does not yet renew a clock net's wire as the slice's
  second session does) and 8 data pins, up to 117.7 ps at
  ``wire28472/A``. No whole sign-off of the Rev B top was run.
