Rebuild after the latency and reset mends
=========================================

Two faults of the top's RTL were mended after RTL freeze, so both levels are
laid out again from commit ``ffb4d9b`` and the Rev B ECO is run again on the
new Rev A databases.

Latency drop edge
-----------------

``fidx_latency`` ended a pending measurement on any record or marker in the
ingress register before it looked at the busy flag. A beat accepted at
w + 2 (w the write edge) reaches that register at w + 3, the edge at which
the flag is first sampled low, so the measurement was dropped. The branch
that ends a measurement now comes first (commit ``6bb9b9e``).

.. list-table::
   :header-rows: 1

   * - Latency run, second beat
     - Before
     - After
   * - record at w + 2, bank path
     - ``LATENCY_BANK 9``, expected 7
     - 7
   * - marker at w + 2, bank path
     - ``LATENCY_BANK 9``, expected 7
     - 7
   * - record at w + 2, flow path
     - ``LATENCY_FLOW 0``, expected 6
     - 6
   * - beat at w or w + 1
     - dropped
     - dropped

Reset arrival at the FIFO's read side
-------------------------------------

``stg_fifo_rst_n`` was asserted asynchronously and used synchronously by
``held``, ``read_ptr`` and ``read_gray``. A core reset that reached ``held``
one storage edge after the pointers let the read side see pointers at zero
with ``held`` low and present a word already sent, with ``idx_tlast``, after
which no cut beat came. The core side's FIFO reset and the core reset had the
same form for the grants, the write pointer and the slices' drains. Every
domain's logic now takes its reset from a second synchronizer, the read side
holds and clears its pointer at one edge, and the write side clears its
pointer only while it sees the read side hold (commit ``9743e9b``).

The own check ``reset_skew`` holds one read-side flop at its old value across
the edge at which the FIFO reset is first seen, for 90 core resets at six
offsets (seed 1):

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - before the mend (commit ``f7aeaab``)
     - ``CHECK reset_skew FAIL 17 violations (held skewed: 17 of 18 resets)``,
       first "a word already sent (2 words back), sent twice"
   * - mended, ``held`` taken from the flop alone (planted)
     - ``FAIL 18 violations (read_held skewed: 18 of 18 resets)``
   * - mended
     - ``PASS``, at most 2 further words after the presented beat

The first version of the bench released the force 1 ps before the next edge.
Verilator then shows the flop's newly loaded value at once, so the readers
never saw the skew there, and the planted input passed. The force now lasts
until 1 ps after that edge.

Function and checks at the new RTL
----------------------------------

- Top, ``--only lock,design,bench,coverage,mutants``: bench 16 of 16,
  coverage 4 of 4 items (100% of lines and branches), mutants 26 of 30
  (survivors 2, 15, 17, 18) and 20 of 20 in control. The coverage build's
  ``hash`` run first failed on two random flows drawn onto one table entry;
  the bench now draws them again.
- Four-state reset (``reset_xcheck``): PASS, 0 unknown of 14,106 control
  samples. Scan noise at RTL: PASS.
- Top synthesized on the slice's placed views, in a scratch build:
  ``signoff --early`` PASS (constrained, exceptions, sdc), and ``--only
  crossings`` on its floorplan database passed every item but one scan
  output, whose chain is stitched only later in the flow.

Layout
------

The slice's RTL is unchanged, and the slice was built again because the
machine's build folder was empty (``make slice-views``, six threads, run
``reset_edges_slice`` in ``runs/runs.csv``). Its stages gave these figures
(flow reports, SS setup and FF hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - Hold
     - Cells
   * - ``4_cts``
     - -8.8 ps
     - +5.1 ps
     - 30,562
   * - ``5_1_global_route``, no overflow
     - -12.3 ps
     - +12.0 ps
     - 30,809
   * - ``5_route``, no marker
     - -2.7 ps
     - +6.0 ps
     - 30,809
   * - ``6_final``
     - +9.6 ps
     - +5.5 ps
     - 31,093

``signoff run signoff/fidx_slice.toml -j 6`` on it ended ``SIGNOFF PASS
fidx_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels``:
setup +4.5 ps at SS, hold +1.2 ps at FF, utilization 52.3%, 96.53 mW at TT
on the workload, IR drop 0.62%, no DRC violation beyond the stock classes
(11,984 markers in 13 rules), and mutant 90 of the control draw surviving
as before. The run was made without ``--record``; its figures lie within
the record check's 2% of the rows in ``runs/signoff.csv``.

The own checks ``targets_slice`` (SLVT 2.1%, hold buffers 7.03%,
utilization 52.3%), ``clock_slice`` (register skew 45.8 ps at SS, register
slew 30.5 ps at TT, extracted) and ``scan_shift_slice`` (4 chains of 947
flops) passed on it.

The top (``make top-gds``, eight threads, run ``reset_edges_top``) was
resumed at detailed routing from the global route of an earlier session.
Global routing had no overflow, and detailed routing ended with no marker.
Its first hold stage (``5_3_hold``) was still running when this record was
written, so the top has no final database and no sign-off yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - Hold
     - Cells
   * - ``4_cts``
     - +22.0 ps
     - +9.2 ps
     - 33,708
   * - ``5_1_global_route``
     - +24.6 ps
     - +1.7 ps
     - 38,155
   * - ``5_2_eco``
     - +10.6 ps
     - -8.3 ps
     - 38,155

Rev B slice with the clock wires held
-------------------------------------

The Rev B slice (``make slice-revb-views``, six threads, run
``reset_edges_revb_slice``) was made on the Rev A slice above, with every
clock net's wire and rule held (commit ``06b4371``). Before any change the
first session read setup +9.6 ps at SS, hold +0.5 ps at FF with the 10 ps
uncertainty, and 722 pins over 90 ps on 174 nets. The one clock pin among
them was the table SRAM's:

.. code-block:: text

   eco: clock pin g_copy[1].u_table/u_macro/clk at 95.8 ps, net clknet_macro_g_copy_1__u_table_u_macro_clk held with 1 tracks of clearance
   eco: 0 cells on clock nets sized by the repair take a cell of their old footprint
   eco: 30401 signal nets to route again
   eco: 407 clock nets held as special nets, 63361 shapes
   eco: 0 DRC markers

Two thirds of that net's 8.5 fF on the Rev A extraction are coupling. A
first copy of the session without the clearance (on the same Rev A slice)
left the pin at 95.0 ps. With one track of clearance on its M3 run, the
first session's extraction no longer listed it over 90 ps. That extraction
read setup -12.7 ps at SS, hold +3.6 ps at FF and 21 pins over 90 ps,
which the second session repaired on its estimates to +5.2 ps, +4.7 ps and
none.

The second session routed only the 265 nets of its changed cells beside the
held clock wires. The router met a pin without access point on
``g_queue[1].u_queue/row[3][1]$_DFFE_PP_/SE`` once, routed that net again,
and then stalled at 90 markers through 64 iterations and two rounds on the
113 nets at the markers (55 shorts, 18 end-of-line keep-outs, 7 spacing).
Only 8 of the 90 lay within 60 nm of a clock wire, so the cause was not the
held wires' clearance, and it was not found. The session now routes every
signal net again, as the first does. Run again so, it ended with no marker
(31,057 signal nets routed beside the held clock wires), and the swaps,
final database, GDS and views followed. The flow's figures (final
extraction, ``reports/eco.exposure`` and ``reports/6_final.eco``):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup at SS
     - Hold at FF, 10 ps
     - Pins over 90 ps
   * - Rev A
     - +9.6 ps
     - +0.5 ps
     - 722
   * - first session, extracted
     - -12.7 ps
     - +3.6 ps
     - 21
   * - second session, extracted
     - -6.3 ps
     - +3.7 ps
     - 0
   * - final, after 43 swaps
     - +6.4 ps
     - +3.7 ps
     - 0

It added 810 cells, moved none and resized 248, of 29,952 Rev A instances
(2.70% against 3%). The own check ``clock_wires_slice`` passed on it:

.. code-block:: text

   CHECK clock_wires_slice PASS 407 clock nets (407 reached from core_clk), 95067 wire items, their rules and special flags the same in build/slice_revb/6_final.odb as in build/slice/6_final.odb

``runs/reset_edges_revb_slice.png`` shows its layout.

``signoff run signoff/fidx_slice_revb.toml -j 6`` ended ``SIGNOFF FAIL
fidx_slice_revb (not signed off): 27 passed; failed: routing, drc, record``.
Slack (setup +6.4 ps at SS, hold +3.7 ps at FF), electrical (no pin over
90 ps), frozen (5 of 5), goals (``eco_added_moved_pct`` 2.7052), LVS, power
(96.64 mW) and IR drop passed. The failures:

.. code-block:: text

   fail rules/Corner_Spacing/M2: 31 ... clknet_2_0__leaf_u_skid/g_entry[4].entry_clk and u_skid/_1133_ at 30.771 23.427 um ...
   fail rules/Corner_Spacing/M3: 106 ... _0722_ and clknet_1_1__leaf_g_queue[2].u_queue/array_clk at 116.163 57.633 um ...
   fail rules/Corner_Spacing/M4: 1 ... clknet_leaf_14_core_clk_regs and u_flow/u_fifo/net10075 at 69.874 24.612 um
   fail rule/M2.S.6: 12 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
   fail rule/M3.S.6: 55 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   fail eco_added_moved_pct: 2.7052, recorded as 2.763 (within 0.0553)

Every routing marker lies between a clock net and a signal net. The router
sees the held clock wires as special shapes and checks no corner spacing
against them, as a trial on a small block had shown before this run. The
deck's M2.S.6 and M3.S.6 markers are the same spacings in the windows it
sampled. The record check compares with release 1.0's row, and the run was
not recorded since it fails. The three stand in ``signoff/pending``. The
next fix holds each clock shape grown by its layer's corner-spacing reach,
or routes the signal nets at these markers again with the clock nets held
so, on the same databases.

The own checks ``targets_slice`` (SLVT 3.1%, hold buffers 7.00%,
utilization 52.9%), ``clock_slice`` (register skew 44.3 ps at SS, slew
29.1 ps at TT) and ``scan_shift_slice`` passed on the Rev B slice.

Not run in that session: the top's hold stages, final database and
sign-off; the Rev B top; the own checks that read both levels; and the
``--record`` runs.

Corner spacings to the held clock wires
---------------------------------------

A later session worked on the failures above (commits ``6903480``,
``c0fc71f``), on the same Rev A databases.

First, every open end of every held clock shape got a cap before the
routing (53,247 caps beside 63,361 held shapes). The first session's
router went 14,849, 4,127, 3,471, 268, 66, 45 and 45 markers in its first
seven iterations, and in its first stubborn-tile iteration grew past 35 GB
and was killed for lack of memory (with the top's hold stage beside it).
The run of the previous section had gone 12,142, 2,365, 2,049, 82, 7, 6, 6
and 0.

The sessions now route without caps, search for signal shapes diagonally
off a held shape closer than the layer's corner spacing, cap the held
shapes found and route the signal nets found again, for up to four rounds
(``clock_corner_spacings`` and ``corner_caps`` in
``eco/frozen_clock.tcl``). The search found all 138 pairs of the previous
sign-off, and 595 spacings on 449 nets in all, on that run's final database
(``tests/trials/corner_caps.tcl``). In run ``corner_rounds_revb_slice``
(``make slice-revb-views``, six threads) the first session's log read:

.. code-block:: text

   eco: 0 DRC markers
   eco: 621 corner spacings under the rule between 463 signal nets and held clock shapes
   eco: corner round 1, 575 caps on 226 clock nets, 463 signal nets routed again
   eco: 328 corner spacings under the rule between 233 signal nets and held clock shapes
   eco: corner round 2, 294 caps on 162 clock nets, 233 signal nets routed again
   eco: 314 corner spacings under the rule between 220 signal nets and held clock shapes
   eco: corner round 3, 278 caps on 157 clock nets, 220 signal nets routed again
   eco: 313 corner spacings under the rule between 220 signal nets and held clock shapes
   eco: corner round 4, 277 caps on 157 clock nets, 220 signal nets routed again
   eco: 313 corner spacings under the rule between 220 signal nets and held clock shapes
   eco: 220 signal nets left with corner spacings to held clock wires after 4 rounds

Its extraction read setup -12.9 ps at SS, hold +3.5 ps at FF with 10 ps,
and 21 pins over 90 ps (``reports/eco.exposure``), close to the previous
run's -12.7 ps, +3.6 ps and 21. Each round's routing ended with no marker. The count stopped falling at
313 after the second round, and the caps' count stayed near 277. A
diagnostic session on that session's database (``6_1_eco.odb``) read the
held shape of each of the 313: for 52 every end is covered by another
shape of the same net, so no cap is drawn and the search may count a
corner that the rule does not; 261 have an open end, were capped, and the
router, which reported no marker, still left the signal shape beside it.
Several of those are short M3 shapes of 34 nm, such as pin access vias'
metal, which fits the earlier trial where a net routed again kept its
access via beside a held via. The cause was not confirmed further. Whether the 313 are spacings under the rule is for the
sign-off's routing check to read; the session was still in its second
session's rounds (326 after its first) when this record was written, and
the run has no sign-off yet.

The Rev A top (``make top-gds``, run ``reset_edges_top``) finished its
first hold stage (``5_3_hold``, every signal net routed again, no marker;
setup +18.5 ps at SS and hold +5.6 ps at FF on its extraction) and was in the detailed routing of its second (``5_4_hold``) at the time
of this record, so it has no final database yet.

Rebuilds on replaced machines
-----------------------------

The build folder was empty at the start of the next two sessions, the
machine having been replaced, so every database above was gone and the
layout was built again from the committed files.

Run ``rebuild_slice`` (``make slice-views``, six threads; the slice's
files unchanged since commit ``ffb4d9b``) gave the same flow figures as run ``reset_edges_slice`` at every
stage (``runs/runs.csv``): no overflow, no marker after routing, setup
+9.6 ps at SS and hold +5.5 ps at FF at ``6_final``, 31,093 cells.
``signoff run signoff/fidx_slice.toml -j 6`` on it ended ``SIGNOFF PASS
fidx_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels``,
with setup +4.488 ps at SS, hold +1.163 ps, 96.532 mW, 207,990 um of signal
wire and 4,153.4 um2 of cells; its record check passed 22 of 22 items. The
own checks ``targets_slice`` (SLVT 2.1%, hold buffers 7.03%, utilization
52.3%), ``clock_slice`` (register skew 45.8 ps at SS, 38.9 at TT, 35.2 at
FF; slew 30.5 ps at TT) and ``scan_shift_slice`` (4 chains of 947 flops)
passed. That session ended with a machine stop while the top was in
global routing and the Rev B slice in its first detailed routing; neither
stage was saved.

Run ``rebuild_slice_2`` (the same target and threads, from commit
``acbdbae``) matched it up to ``4_cts`` and not after: the repair at global
routing ended at 30,836 cells against 30,809, and routing at setup +1.1 ps
against -2.7 ps, again with no overflow and no marker. The slice's stages
therefore do not repeat from the global routing on either, at the same
thread count. ``6_final`` read setup +9.4 ps at SS and hold +4.7 ps at FF on
the flow's extraction, 31,102 cells. ``signoff run
signoff/fidx_slice.toml -j 4`` on it ended ``SIGNOFF PASS fidx_slice: 30
passed; not applicable: frozen, antenna, rebuilt, levels``, with setup
+4.778 ps at SS, hold +0.570 ps, 96.525 mW, IR drop 0.618%, 208,007 um of
signal wire, 4,154.0 um2 of cells and utilization 52.32%; its record check
passed 22 of 22 items. The own checks passed on it:

.. code-block:: text

   CHECK targets_slice PASS slvt 1.8%, hold 7.05%, utilization 52.3%
   CHECK clock_slice PASS register skew ss 46.0 tt 39.2 ff 35.8 ps, register slew tt 30.6 ps (limit 60), extracted
   CHECK scan_shift_slice PASS 4 chains of 947 to 947 flops, 1024 bits

The top and the Rev B slice of this section are built on this slice.

Run ``rebuild_slice_3`` (the same target and threads, from commit
``07cad1e``, the slice's files unchanged) was the next session's, again on
an empty build folder, with the machine to itself. It took 1 h 42 min to
its views: 10 minutes to ``4_cts``, which matched the two runs before; 10
minutes of global routing and its repair, which ended at 30,806 cells (no
overflow); 42 minutes of detailed routing (setup -4.1 ps at SS, no marker);
and 35 minutes in ``5_2_eco``, whose routing again ended with no marker.
``6_final`` read setup +8.6 ps at SS and hold +4.9 ps at FF on the flow's
extraction, 31,063 cells. ``signoff run signoff/fidx_slice.toml -j 4`` on
it ended ``SIGNOFF PASS fidx_slice: 30 passed; not applicable: frozen,
antenna, rebuilt, levels``, with setup +4.548 ps at SS, hold +1.163 ps at
FF, 96.524 mW, IR drop 0.617%, 207,834 um of signal wire, 4,151.5 um2 of
cells and utilization 52.31%; its record check passed 22 of 22 items. The
own checks passed on it:

.. code-block:: text

   CHECK targets_slice PASS slvt 1.9%, hold 6.99%, utilization 52.3%
   CHECK clock_slice PASS register skew ss 44.1 tt 37.4 ff 33.8 ps, register slew tt 29.7 ps (limit 60), extracted
   CHECK scan_shift_slice PASS 4 chains of 947 to 947 flops, 1024 bits

The Rev B slice of run ``rebuild_revb_slice_2`` is built on this slice. The
Rev A top was not started in that session: from the slice's views it had
taken over five hours to reach its first hold stage in run ``rebuild_top``,
and with its two hold stages, final stage and a sign-off of about an hour it
could not end within the session.

The corner-spacing search and convex corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The search of the previous section kept every pair of shapes diagonally off
each other closer than the layer's corner spacing. The rule
(``LEF58_CORNERSPACING`` in the kit's technology LEF) is one of convex
corners. A diagnostic session (not in the repository) ran the search on run
``rebuild_slice``'s ``5_route.odb``, where no shape is held and the router
had checked every corner spacing itself, holding the clock nets as the ECO
does: it found 1,864 pairs without a test of the corners and 1 with it
(M2, ``clknet_leaf_22_core_clk`` and ``net4196``, gaps of 8 and 18 nm), in
37 s. The sign-off's routing check passed on that slice. The search now
keeps a pair only where both facing corners are convex in their own net's
shapes (``convex_corner``, commit ``fdd97dd``). Most of the 313 pairs that
the rounds of run ``corner_rounds_revb_slice`` left were therefore corners
that the rule does not count; that run had no sign-off, so how many of them
the sign-off's check would count was not read.

Rev B slice with the convex search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``rebuild_revb_slice`` (``make slice-revb-views``, six threads, from
commit ``acbdbae``) is made on the slice of run ``rebuild_slice_2``. Its
first session routed every signal net beside the held clock wires with no
marker, and its search and rounds then read:

.. code-block:: text

   eco: 0 DRC markers
   eco: 126 corner spacings under the rule between 121 signal nets and held clock shapes
   eco: corner round 1, 134 caps on 93 clock nets, 121 signal nets routed again
   eco: 71 corner spacings under the rule between 69 signal nets and held clock shapes
   eco: corner round 2, 76 caps on 59 clock nets, 69 signal nets routed again
   eco: 71 corner spacings under the rule between 69 signal nets and held clock shapes
   eco: corner round 3, 76 caps on 59 clock nets, 69 signal nets routed again
   eco: 71 corner spacings under the rule between 69 signal nets and held clock shapes
   eco: corner round 4, 76 caps on 59 clock nets, 69 signal nets routed again

The first search's 126 is near the 138 that the sign-off's routing check
counted on run ``reset_edges_revb_slice``, where the search without the
convexity test had found 595. The first round halved the count, and the
next rounds left the same 71 on the same 69 nets: routing a net again
beside caps on the held shapes that it faces did not move these signal
shapes, and the router reported no marker. The second session
(``6_1_local``) routes every signal net again and runs the same rounds: its
search found 111 after the routing and 63 on 62 signal nets after its first
round, and it was in its second round when this record was written. The run
has no sign-off yet.

Diagnostic sessions (scripts outside the repository) read the 71 on the
first session's database (``6_1_eco.odb``):

- The router's checker (``drt::check_drc``) run in a 1 um window around
  each, about 4 s and 0.6 GB a window, reported 71 distinct markers, all
  ``Corner Spacing`` between the clock net and the signal net named by the
  search, and no other marker. So the search and the router's checker
  agree on each of these.
- The signal shapes at them: on M3, 42 wire or patch boxes and 18 via
  enclosures; on M2, 11 boxes and 9 via enclosures, all 20 within 50 nm of
  a cell of their net. The common case is a held M3 via enclosure
  (18 x 28 nm) with a signal shape on the next track, 18 nm to its side, whose
  end stands 8 nm past the held end: a diagonal of 19.7 nm against 20.
- A cap widens the held end sideways by the corner spacing less the
  layer's spacing, 2 nm on M3, so such a signal shape stands 16 nm off the
  cap along a run of up to 12 nm, and the router reported no marker there.
- A session with caps as wide as the corner spacing on each side, which a
  signal shape in the corner's reach overlaps, was started on the same
  database: its routing of the 69 nets had 330 markers after the first
  iteration and 17 after the eighth, and then stopped on a pin without
  access point (DRT-1231) on ``g_queue[1].u_queue/mask[4][35]$_DFF_P_/SI``,
  which the ECO's routing meets by routing that net again. It had not ended
  when this record was written, so whether such caps clear the spacings is
  not known.

Rev B slice with signal-side patches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``rebuild_revb_slice_2`` (``make slice-revb-views``, ten threads) is made
on the slice of run ``rebuild_slice_3``. Its stages ran at several commits
of one session, each named here; a stage reran only where its inputs
changed.

- The first session (``6_1_eco``) ran first at commit ``983881d``, which
  patched the corner spacings on their signal nets (``eco/frozen_clock.tcl``,
  Rev B chapter, Clock wires). Its search found 147 spacings on 139 signal
  nets after routing. The router's checker, in a session of its own, read
  157 Corner Spacing markers in their windows before the patches. Of the 96
  pairs whose signal net it matched, 95 were clean after their patch; one
  patch met another signal net's shape and was taken off. The other 51 got
  no patch: the markers' sources had been read as a Tcl list, which drops
  the backslashes of bracketed net names, so no marker matched such a net
  (mended in commit ``9c81898``). That session's report read those 51 as
  clean at the end, for the same reason.
- On that database (``6_1_eco.odb``), ``tests/trials/corner_patches.tcl``
  at commit ``9c81898`` found the 52 spacings left and patched 48; at commit
  ``5d4a65b``, with the shorter second patch (2 nm past the held end), it
  patched 51. The one left, on ``g_queue[3].u_queue/_2865_``, has another
  net's line end 38 nm below on its track, and both patches broke the line
  end's spacing to it. With ``TRIAL_BAD_PATCH`` (each patch a short to the
  clock net) the trial, run on the first session's database of commit
  ``5d4a65b``, had the checker refuse all 147 bad patches (147 windows kept
  a marker of their signal net, none clean), so it passed; its summary line
  then printed the list of nets for a count, which is mended since.
- The first session ran again at commit ``5d4a65b``, which counts the
  spacings there and patches none, since the second session routes every
  signal net again: the same 147 on 139 nets, setup -10.3 ps at SS and
  hold +3.1 ps at FF on its extraction, 31,747 cells, no marker.
- The second session (``6_1_local``, commit ``5d4a65b``) routed every
  signal net with no marker. Its search found 154 spacings on 149 signal
  nets; one round of caps left 85 on 82 nets (29 on M2, 56 on M3). The
  checker read a marker of the signal net in each of the 85 windows before
  the patches. 83 were clean with the first patch and 2 with the shorter
  one, and the checker's last reading of every window found no marker of
  its signal net (``reports/6_1_local.drc.corners1``). Setup -5.3 ps at
  SS, hold +3.2 ps at FF, 31,905 cells.
- The swaps, final and views stages then gave setup +5.1 ps at SS and hold
  +0.3 ps at FF on the flow's extraction, with 17 pins over 90 ps.
  ``signoff run signoff/fidx_slice_revb.toml --record -j 12`` on that
  database ended ``SIGNOFF FAIL fidx_slice_revb: 26 passed; failed:
  routing, drc, electrical, record``. Routing, drc and record failed only
  because their rows in ``signoff/pending`` had nothing left under them
  (no corner spacing in the routing check, no M2.S.6 or M3.S.6 in the
  deck's 36 windows), and the rows were removed. Electrical failed on
  transition: 16 loads of ``g_queue[2].u_queue/net7523`` (a ``BUFx24`` of
  39 loads) at up to 95.9 ps at SS, and ``dr_kind[1]`` at 91.2 ps. The
  swaps session had not swapped that ``BUFx24``: ``swap_slew_drivers``
  (``eco/common.tcl``) looks a driver up by the timer's name, which finds
  no instance whose name holds brackets (README, Known weaknesses). Its
  SLVT twin took the net only to 93.5 ps in a diagnostic session.
- A third session, ``6_1_slew`` (``eco/fidx_slice_slew.tcl``), repairs
  the transition left on the second session's routing and routes only the
  nets that it changes. At commit ``4f29590`` it left the repair to
  ``repair_design`` with no margin: three buffers judged on placement
  estimates, seven nets routed again clean, no corner spacing, and 14 pins
  over 90 ps once extracted (net7523's loads at 96.5 ps). At commit
  ``7e735ec`` it first buffers the load pins over the limit at their
  centroid (16 loads of net7523, one ``BUFx12f``), then repairs (two more
  buffers) and buffers ``dr_kind[1]`` beside its pin: seven nets routed
  again clean (78 markers after the first iteration, none after the
  fourth), no corner spacing, and no pin over 90 ps on its extraction.
  Setup -5.3 ps at SS and hold +3.2 ps at FF, 31,909 cells.
- The swaps (commit ``7e735ec``) took setup to +5.1 ps at SS, with hold
  +3.2 ps at FF on the flow's extraction; 846 cells added, none moved, 210
  resized, 2.83% of 29,922 against 3%.

``signoff run signoff/fidx_slice_revb.toml --record -j 12`` on that
database (the GDS and views of the same stages) ended ``SIGNOFF PASS
fidx_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record``, the record check not applicable because the run wrote its
21 figures to ``runs/signoff.csv``: setup +5.106 ps at SS and hold
+3.155 ps at FF with the 10 ps uncertainty, worst transition 88.4 ps at SS
(the table SRAM's clock pin ``g_copy[1].u_table/u_macro/clk``, whose net
is held with a track of clearance), 96.640 mW, IR drop 0.568%, 210,358 um
of signal wire, utilization 52.92%, added and moved instances 2.828%. Its
routing check found no corner spacing and its deck no M2.S.6 or M3.S.6, and
``frozen`` passed. The own checks on the Rev B database (``make
check-clock-wires-slice check-targets-slice check-clock-slice
check-scan-slice`` with the Rev B database, netlist and extraction):

.. code-block:: text

   CHECK clock_wires_slice PASS 407 clock nets (407 reached from core_clk), 94761 wire items, their rules and special flags the same in build/slice_revb/6_final.odb as in build/slice/6_final.odb
   CHECK targets_slice PASS slvt 2.8%, hold 6.96%, utilization 52.9%
   CHECK clock_slice PASS register skew ss 43.6 tt 37.1 ff 33.7 ps, register slew tt 28.3 ps (limit 60), extracted
   CHECK scan_shift_slice PASS 4 chains of 947 to 947 flops, 1024 bits

A second run without ``--record`` (``--out
build/signoff/fidx_slice_revb_norecord -j 8``) on the same database ended
``SIGNOFF PASS fidx_slice_revb: 30 passed; not applicable: antenna,
rebuilt, levels, faults``, its record check passing against the figures
that the first run wrote. ``runs/rebuild_revb_slice_2.png`` shows the
layout (``flow/common/picture.sh`` on ``6_final.odb``).

Each session that patches writes a copy of each patched net's wire, with
no net, to undo its patches; destroying that copy prints ``ODB-0062 This
wire has no net`` (82 times in ``6_1_local``), and whether the copies stay
in the database was not read. No net owns them, and the sign-off above
passed on the database.

Rev A top
~~~~~~~~~

Run ``rebuild_top`` (``make top-gds``, eight threads, from commit
``acbdbae``) on the views of run ``rebuild_slice_2`` started at 13:27 and
had no overflow at global routing (setup +31.4 ps at SS on estimates) and
no marker after detailed routing. On the routed extraction (``5_2_eco``) it
read setup +18.1 ps at SS and hold -5.3 ps at FF, for the hold stages to
repair, and it was in its first hold stage (``5_3_hold``) when this record
was written. It has no final database or sign-off yet, and the
Rev B top, which needs its final database, was not started.

Rebuild with the bracketed-name lookups mended
----------------------------------------------

The ECO and hold procedures looked names that the timer or the router
prints up in the database as printed, with bare brackets, where the
database escapes them, and so skipped the cells and nets under a generate
block (README, Known weaknesses). Commit ``44855b0`` mends that. It changes
an input of the slice's ``5_2_eco``, of the top's hold stages and of every
Rev B stage, so every level is laid out again. The machine's build folder
held no layout at the start of this session; it did hold the previous
session's check folders, so it had not been replaced between the two.

Rev A slice
~~~~~~~~~~~

Run ``rebuild_slice_4`` (``make top-gds slice-views``, from commit
``25e5c97``, twelve threads). Its stages up to ``5_route`` read the same
files at ``25e5c97`` as at ``44855b0``; the make was stopped two minutes
into ``5_2_eco`` and started again at commit ``4bb7956`` (the top's threads
back to eight), so ``5_2_eco`` and the later stages ran on the mended
``flow/fidx_slice/eco.tcl``. ``4_cts`` gave the same figures as the three
runs before it (setup -8.8 ps at SS against the stage's margin, hold
+5.1 ps at FF, 30,562 cells); global routing had no overflow and the same
setup (-12.3 ps), with 30,836 cells (30,806 in run ``rebuild_slice_3``).
Detailed routing took 46.5 minutes on twelve threads (8 h of processor
time), against 42 minutes on six in run ``rebuild_slice_3``, and ended
with no marker; ``5_2_eco`` routed again with no marker. ``6_final`` read
setup +9.4 ps at SS and hold +4.7 ps at FF on the flow's extraction,
31,102 cells. From an empty build folder to the slice's final database took
about two hours, with the restart.

``signoff run signoff/fidx_slice.toml --out build/signoff/fidx_slice -j 3``
(run at the lowest priority beside the top's stages, 40 minutes) ended
``SIGNOFF PASS fidx_slice: 30 passed; not applicable: frozen, antenna,
rebuilt, levels``: setup +4.778 ps at SS, hold +0.570 ps at FF, 96.525 mW
at TT on the workload, IR drop 0.618% (VSS), 208,007 um of signal wire,
4,154.0 um2 of cells, utilization 52.32%, register clock slew 30.6 ps,
no DRC marker beyond the stock classes (12,275 in 13 rules on 36 of 176
windows), mutant 90 of the control draw surviving as before, the five
faults (among them the two that the own check ``slice_ports`` plants) caught, and the record
check 22 of 22.

The own checks passed on it (``make check-targets-slice check-clock-slice
check-scan-slice``):

.. code-block:: text

   CHECK targets_slice PASS slvt 1.8%, hold 7.05%, utilization 52.3%
   CHECK clock_slice PASS register skew ss 46.0 tt 39.2 ff 35.8 ps, register slew tt 30.6 ps (limit 60), extracted
   CHECK scan_shift_slice PASS 4 chains of 947 to 947 flops, 1024 bits

Rev B slice
~~~~~~~~~~~

Run ``rebuild_revb_slice_3`` (``make slice-revb-views`` at commit
``4bb7956``, ten threads at the lowest priority beside the top, 20:02 to
23:32) on the slice of run ``rebuild_slice_4``. With the mend, the first
session swapped 170 of the 172 drivers over the transition limit to SLVT.
The table SRAM's clock pin read 108.1 ps at SS on the Rev A wires (95.8 ps
in run ``rebuild_revb_slice_2``), and its net was held with one track of
clearance. The first session's caps left 120 signal nets with corner
spacings to held clock wires; the second session found 134, put 135 caps
on 103 clock nets and routed those 131 signal nets again, with no marker of
the router (its log). The spacing that sign-off found was not looked into. ``6_final`` read setup +5.8 ps at SS and
hold +2.9 ps at FF (10 ps) on the flow's extraction, 31,900 cells.

``signoff run signoff/fidx_slice_revb.toml --out
build/signoff/fidx_slice_revb -j 3`` ended ``SIGNOFF FAIL
fidx_slice_revb (not signed off): 26 passed; failed: routing, drc,
electrical, record``:

- ``electrical``: ``g_copy[1].u_table/u_macro/clk`` at 97.1 ps at SS,
  94.2 ps at TT and 92.6 ps at FF, over 90 ps, on its held clock wire;
- ``routing`` and ``drc``: one corner-to-corner spacing on M2 between
  ``clknet_leaf_9_g_queue[2].u_queue/array_clk`` and
  ``g_queue[2].u_queue/_2465_`` at (117.50, 55.83) um;
- ``record``: added and moved 2.66% against the 2.83% recorded for run
  ``rebuild_revb_slice_2``.

Setup +5.819 ps at SS, hold +2.889 ps at FF, 96.639 mW. The own checks
passed on it (``CHECKS_BUILD=build/checks/revb``):

.. code-block:: text

   CHECK clock_wires_slice PASS 407 clock nets (407 reached from core_clk), 94983 wire items, their rules and special flags the same in build/slice_revb/6_final.odb as in build/slice/6_final.odb
   CHECK targets_slice PASS slvt 3.0%, hold 7.03%, utilization 52.9%
   CHECK clock_slice PASS register skew ss 45.5 tt 39.0 ff 35.5 ps, register slew tt 29.4 ps (limit 60), extracted
   CHECK scan_shift_slice PASS 4 chains of 947 to 947 flops, 1024 bits

The three misses are rows of ``signoff/pending``. Neither the SRAM clock
pin nor the corner spacing was worked on in this session.

Rev A top
~~~~~~~~~

Run ``rebuild_top_2`` (``make top-gds``, eight threads, commit
``4bb7956``) on the views of run ``rebuild_slice_4``, from 20:03.
``4_cts`` gave the same figures as run ``rebuild_top`` (setup +22.0 ps at
SS against the stage's margin, hold +8.6 ps at FF, 34,477 cells). Global
routing (70 minutes) had no overflow and read setup +39.1 ps at SS and hold
-5.2 ps at FF on estimates, 39,666 cells, 616,463 um of guides. Detailed
routing took 1 h 55 min and ended with no marker. ``5_2_eco`` read setup
+20.2 ps at SS and hold -12.6 ps at FF on the routed extraction. The first
hold stage ``5_3_hold`` started at 23:42; with the mend its crossing search
gave 33 crossings the M7 rule, and one clock net
(``delaynet_26_core_clk``) took a ``BUFx24`` for 4 sinks over 108 ps. It
was still running when this record was written, so the top has no final
database or sign-off yet, and the Rev B top was not started.
