Clean-checkout rebuild for release 1.0
======================================

``make signoff`` on a clean clone of commit 9d5cb0d, in a build folder of
its own under ``/var/cache`` (not this repository's ``build/``), six threads
for the slice's stages and eight for the top's, as the Makefile pins them.
It started at 15:40; a session stop ends it, and it resumes from its
stamps. ``make slice-revb-views`` was run in the same clone beside it once
the Rev A slice was done, since the Rev B slice needs nothing of the top.

Rev A slice
-----------

- Synthesis and every stage up to placement gave byte-identical outputs
  (``1_synth.v`` and each database from ``2_1_floorplan`` to ``3_place``
  have the MD5 of the build of run ``slice_gate_enables``).
- The clock tree stage did not: ``optimize_mirroring`` mirrored 12,363
  instances against 12,362. A third run of that stage alone, on the same
  ``3_place.odb``, mirrored 12,362 and wrote a third checksum, so the stage
  varies from run to run at the same thread count. Every later stage gives
  a close layout, not the same one: 208,218 um of routed wire against
  208,326, no marker.
- The Rev A slice took about 90 minutes to its views.
- ``signoff run signoff/fidx_slice.toml -j 6`` on it (an early run beside
  the make, ``--out build/signoff/early_fidx_slice``): **SIGNOFF PASS**, 29
  passed (not applicable: lock, frozen, antenna, rebuilt, levels). Setup
  +4.5 ps at SS, hold +1.2 ps, no pin over 120 ps (worst 119.3 ps), 96.58 mW,
  IR drop 0.62%, utilization 52.3%.

Rev B slice
-----------

- ``6_1_eco`` added and resized about as in run ``revb_slice_clock_layers``.
- ``6_1_local`` at commit 9d5cb0d left the SRAM clock pin
  ``g_copy[1].u_table/u_macro/clk`` at 99.5 ps at SS: the net was made
  again, but its new guides lay on M1 to M4 (M3 44.2 um, M4 9.6 um), where
  run ``revb_slice_clock_layers`` had drawn it on M5 (44.2 um) and M6
  (7.3 um). A diagnostic session on this run's ``6_1_eco`` that made the
  net again in an incremental global routing of its own, with the clock
  layers set to M5 and M6, got guides on M5 and M6. Made just before the
  repair session's own incremental routing ended, it still got M3 and M4.
- ``eco/fidx_slice_local.tcl`` now makes such nets again in an incremental
  global routing of their own after the repair's, with the clock layers M5
  and M6 (commit f57f702). Rerun here: guides on M5 and M6 (with the
  pin stacks), routed with no marker, no pin over 90 ps; setup +5.7 ps at
  SS, hold +4.2 ps at FF with 10 ps; 795 added, 0 moved, 199 resized of
  29,922 (2.66% against 3%).
- ``signoff run signoff/fidx_slice_revb.toml -j 6`` on it (early run,
  ``--out build/signoff/early_fidx_slice_revb``): SIGNOFF FAIL, 28 passed,
  failed ``record`` alone: ``eco_added_moved_pct`` 2.6578 against the
  recorded 2.763 (within 0.0553). Every design check passed: setup +5.7 ps,
  hold +4.2 ps with 10 ps, no pin over 90 ps, frozen, goals, DRC, LVS,
  96.68 mW. A rebuilt layout needs its own ``--record`` run; that is left
  until the whole rebuild is done, since ``runs/signoff.csv`` now holds the
  figures of the signed-off databases in ``build/``.
- The signed-off Rev B slice (run ``revb_slice_clock_layers``) was made by
  the script before that change; its stage key covers the script, so the
  next build of ``build/slice_revb`` makes it again.

Rev A top
---------

- The rebuilt slice's views differ from those of run ``slice_gate_enables``,
  so the top's placement differs from the first stage that reads them, and
  its clock tree with it (other sink regions and segment lengths in
  ``4_cts``). The top's stages to GDS took about three hours; the hold
  stage put 50 hold buffers and routed with no marker.
- ``signoff run signoff/fidx.toml -j 6`` on it (early run beside the make,
  ``--out build/signoff/early_fidx``): SIGNOFF FAIL, 27 passed (setup
  +25.4 ps, hold +4.1 ps, DRC, LVS, IR, power 608.33 mW, mutants and faults
  among them), failed ``clocks``, ``electrical`` and ``record``
  (``wire_length_um`` 576,630 against the recorded 564,990, within 11,300):

  - ``electrical``: 7 pins over 120 ps at SS, worst ``u_hash/_4930_/A`` at
    130.5 ps, and 1 at TT (``wire26934/A``, 120.7 ps).
  - ``clocks``: port register skew of ``core_clk`` 76.1 ps at SS against
    41.7 ps (85 of 341 port registers over), 62.2 ps at TT and 55.4 ps at
    FF; register clock-pin slew 73.5 ps at TT against 60 ps (18 pins,
    ``u_index_fifo`` among them). The final clock report reads the
    ``core_clk`` registers' slew at 73.5 ps, where run
    ``top_crossing_drivers`` read 49.1 ps.

  The top's clock and transition closure, tuned on run
  ``top_crossing_drivers``, therefore does not carry over to the layout
  that the rebuilt slice gives. After ``4_cts`` the flow's clock report
  already read the ``core_clk`` registers' slew at 62.7 ps at TT and their
  skew at 91.5 ps, where run ``top_crossing_drivers``'s tree read 52.1 ps
  and 87.1 ps.

Cause of the top's misses
-------------------------

Read in diagnostic sessions on this run's ``4_cts`` and ``6_final``
databases (a script that lists each clock net's sinks, their offset from the
mean register arrival, clock slew and the buffers up to the root, and that
finds the port registers by walking from the ``rec_`` and ``idx_`` ports to
the first registers; it finds 334 of the ``core_clk`` port registers and
matches sign-off's worst figure, 76.1 ps with 85 over, on ``6_final``):

- Port skew. The top's registers lie in the south strip and in the row
  channel. The builder's register tree has two levels of branch buffers
  above its leaves; its second split stacks two branch buffers at the same
  place in the strip, so each of its four branch buffers drives leaves up to
  125 um away along the strip. ``repair_clock_nets`` puts buffers in series
  on those wires, and the leaves behind one or two of them were 40 to 62 ps
  late at SS on estimated wires (``clkbuf_leaf_32``, 7 port registers, at
  +62.3 ps behind two), while the leaves of the same tree on short wires
  were within 5 ps of the mean. Routing added up to 14 ps more. Run
  ``top_crossing_drivers`` has the same tree shape; its worst port register
  was 38.0 ps late at ``4_cts`` and 40.6 ps once routed, under 41.7 ps by
  chance of placement.
- Clock slew. The 18 pins over 60 ps at TT are registers of
  ``u_index_fifo`` on four leaves of their clock gates' trees, 50 to 58 um
  wide; ``cts.tcl`` split only the register tree's leaves.
- Transition. The 7 pins over 120 ps at SS were 4 signal nets in the strip
  driven by ``BUFx2`` and ``BUFx3`` cells over 45 to 90 um, 2 crossings over
  the south slices, and the slice trunk's net to ``clock_slice_bend_1``
  (121.9 ps). The hold stage repaired only the crossings on the routed
  extraction, and the transition repair at global routing works on
  estimated wires.

Changes
-------

- ``flow/fidx/cts.tcl`` (commit 72800f1): the register tree's sinks in the
  south strip hang on a binary trunk that splits along the strip only, 16
  taps, equal branches, and the trunk takes its clock from the builder's
  delay chain at the point that brings it to the mean register arrival. The
  leaves of the clock gates' trees are split too, at 40 um. In a trial of
  the tree stage alone on this run's placement (trial ``top_strip_trunk``),
  the worst port register came 7.3 ps after the mean at SS, none over,
  ``core_clk`` skew 56.9 ps and register clock slew 52.6 ps at TT, setup
  -0.1 ps against the stage's 20 ps margin at SS, all on estimated wires.
- ``flow/fidx/eco_hold.tcl`` (commits 6a1e92d and 8a691ee): on the routed
  extraction the hold stage now swaps the drivers of nets over 120 ps to
  SLVT and runs ``repair_design`` 5% under the limit with the crossings
  held, as the Rev B ECO does, and routes the nets of resized cells again as
  well as those of new ones. A first trial on this run's ``5_2_eco`` (6
  threads beside the make) swapped 3 drivers, put 3 buffers and 56 hold
  buffers, routed with no marker and read setup +27.2 ps at SS and hold
  +1.0 ps at FF on its own extraction, the strip nets under the limit; but
  three crossings with the rule of three times M7's spacing stayed at 120.0
  to 122.8 ps, and ``clock_slice_column_0_out``, drawn again on M6 and M7,
  went round the slice on M6 and reached 162.4 ps at ``clock_slice_bend_1``.
  The stage now gives the crossings with a sink over 110 ps, and the clock
  nets that cross a slice, a rule of four times M7's minimum spacing, and
  they keep their guides. A second trial with that script was stopped after
  its first steps (57 crossings and ``clock_slice_column_0_out`` got the
  rule), to leave the cores to the make.

Second Rev A top
----------------

Its rows in ``runs/runs.csv`` are named ``release_clean_rebuild_top2``.
The clone was brought to commit 72800f1 and ``make signoff`` started again
at 23:28; the slice's stages were up to date, and the top ran again from
``4_cts``. The make was stopped twice and started again, each time before a
stage whose script had just changed, so that the stage ran on the newest
script: at 23:34 in ``4_cts`` (for the hold stage's new inputs in
``flow/fidx/rules.mk``), and at 01:18 in ``5_3_hold``, which had started on
the script of commit 6a1e92d.

- ``4_cts`` (commit 72800f1): the trunk took its clock two delay buffers up
  the builder's chain and came 3.3 ps after the mean register arrival; the
  flow's clock report read ``core_clk`` skew 56.9 ps and register clock slew
  52.6 ps at TT (60.6 and 55.0 ps at SS), and the stage ended at setup
  -0.1 ps against its 20 ps margin and hold +8.9 ps, on estimated wires.
  The same figures as the trial: this stage ran the same on the same
  placement.
- ``5_1_global_route``: setup +39.0 ps at SS, hold -2.4 ps at FF before the
  hold stage.
- ``5_3_hold`` (commit 8a691ee): 67 crossings and the trunk's clock net
  ``clock_slice_column_0_out`` got the rule, 16 drivers were over 120 ps and
  2 were swapped to SLVT, and 706 nets of changed cells were routed again.
  351 hold buffers; the detailed router went from 12,224 markers to none.
  The stage read setup +4.8 ps at SS and hold +4.0 ps at FF on its own
  extraction; two pins stayed over 120 ps at SS, the clock pin of
  ``u_broadcast/g_column[0].u_gate/u_icg`` at 130.7 ps and
  ``g_drain_skid[3].u_drain_skid/wire28906/A`` at 122.5 ps.
- ``6_final``, read with the diagnostic script on the flow's extraction:
  the worst port register is 43.4 ps after the mean at SS, 3 over 41.7 ps,
  and 41.3 ps at TT. The trunk's 649 registers came 19.4 ps after the mean
  at SS, where the tree stage had put them 0.6 ps after on estimated wires;
  the other registers moved 2.7 ps earlier. The register clock slew is
  75.9 ps at TT on ``clknet_3_6__leaf_u_index_fifo/g_entry[0].gated_clk``,
  a gated leaf whose registers lie within 40 um of each other, so it was not
  split, but whose driver stands far from them (53.5 um of half-perimeter
  with the driver); it read 52.6 ps at the tree stage.
- ``signoff run signoff/fidx.toml -j 6`` on it (``--out
  build/signoff/early_fidx2``, beside the make): ``lock`` passed, and so
  did ``slack``, ``drc``, ``lvs``, ``crossings`` and ``power`` among
  others. It failed ``electrical``: 2 pins over 120 ps at SS, the clock
  pin of ``u_broadcast/g_column[0].u_gate/u_icg`` at 130.7 ps (132 um from
  its ``BUFx6f`` driver, left so by ``repair_clock_nets``) and
  ``g_drain_skid[3].u_drain_skid/wire28906/A`` at 122.5 ps. It also failed
  ``clocks``: port skew 43.4 ps at SS (3 of 341 over 41.7 ps), and register
  clock slew 75.9 ps at TT (22 pins). It ended **SIGNOFF FAIL, 28 passed**
  (lock among them); ``record`` failed too, on setup slack +4.8 ps against
  the recorded +37.8 ps (within 16.7 ps) and wire length 576,810 um against
  564,990 um, figures of the signed-off top that a rebuilt layout does not
  repeat. Hold +3.7 ps at FF, 608.62 mW.
- The make's own sign-off of the Rev A slice, on the clean clone with the
  lock in view (``build/signoff/fidx_slice``): **SIGNOFF PASS, 30 passed**,
  ``lock`` and ``record`` among them.

Changes for the next top
------------------------

Committed after this run's second top, and tried on the tree stage alone on
its placement (trial ``top_trunk_target``), not yet routed:

- The trunk is aimed 20 ps before the mean register arrival on estimated
  wires (``register_trunk_target``): it took its clock one more buffer up
  the chain and stood at -13.7 ps, the port registers all at least 14.3 ps
  early at SS, and setup read +22.4 ps at SS where it had read -0.1 ps.
- Leaves are split at 30 um rather than 40 um.
- After the gates are balanced, the driver of every clock net longer than
  80 um takes ``BUFx24``; 6 drivers did in the trial.
- The hold stage repairs transitions to 10% under the limit rather than 5%.
- In that trial, tap ``clock_register_trunk_4_15`` drove leaves from
  296 um to 417 um, a net of 134.7 um: the trunk was built before the leaf
  splits, and the halves of leaves whose registers spread over 100 um
  stayed on their first tap. The trunk is now built after the splits
  (commit 54389cf): in a trial of the stage (trial
  ``top_trunk_after_splits``) 91 sinks hung on 32 taps, no tap net was
  over 70 um, the trunk went five buffers up the chain to -10.1 ps, the
  port registers were all at least 13.1 ps early at SS, register clock
  slew 52.6 ps and skew 64.2 ps at TT, and setup read -0.1 ps at SS against
  the stage's 20 ps margin, all on estimated wires. The third top, started
  at 533e8f4, was built before this change.

Fourth top
----------

At 03:28 the clone was brought to commit 533e8f4 and ``make signoff``
started a third time, from ``4_cts``; that third top was stopped in its
global routing at 04:00, once the trunk was moved after the splits
(54389cf), and the make started a fourth time at commit e41fc13, again from
``4_cts``. It was stopped by the session's end in global routing and went
on in the next session from its stamps (commit feee14b, which changed only
``runs/``). Rows ``release_clean_rebuild_top4`` of ``runs/runs.csv``.

- ``4_cts``: setup -0.1 ps at SS against the stage's margin, hold +8.6 ps
  at FF; ``core_clk`` 5,269 pins, skew 80.9 ps at SS; the slices' clock
  pins 19.2 ps apart.
- ``5_1_global_route``: no overflow, setup +53.4 ps at SS, hold +0.4 ps at
  FF, 617,131 um of global routes.
- ``5_route`` and ``5_2_eco``: clean routing after 7 iterations; setup
  +19.5 ps at SS and hold -10.9 ps at FF on the stage's extraction.
- In a diagnostic session on ``5_2_eco`` with the routed extraction, the
  334 port registers stood at most 10.1 ps (SS) and 15.9 ps (TT) from the
  mean register arrival, well inside 41.7 ps: the trunk aimed early
  holds once routed. But the gated leaf
  ``clknet_3_6__leaf_u_index_fifo/g_entry[0].gated_clk`` put 72.3 ps at SS
  and 71.0 ps at TT on its registers (limit 60 ps at TT), its ``BUFx24``
  20 um east of registers that span 19 um, on about 72 um of M2 to M4; and
  the clock pin of ``u_broadcast/g_column[0].u_gate/u_icg`` was at 136.8 ps
  at SS, 132 um from its driver in the gate balancing's delay chain. Both
  had failed the second top's sign-off.
- The make was stopped 15 minutes into ``5_3_hold`` and the hold stage
  given two clock edits (commit e423196): a slow leaf buffer moves to its
  sinks' centroid, and a clock sink over 108 ps at SS gets a ``BUFx24`` of
  its own. The stage then moved 5 leaves of ``u_index_fifo`` (25 to 41 um),
  buffered the gate's net, put 4 buffers on 6 nets over the transition
  limit and 371 hold buffers, and routed clean; setup +20.0 ps at SS,
  hold -2.8 ps at FF on 10 endpoints, 9 of them behind the buffered gate:
  the hold repair had read the edited clock nets from placement.
- A sign-off of that database beside the make (``early_fidx4``, commit
  e423196) passed ``electrical`` and ``clocks`` (16 of 16), which the
  second top had failed, and failed ``slack`` on that hold alone
  (-2.8 ps at FF in both modes, 10 of 12,985 endpoints). It ended
  **SIGNOFF FAIL, 29 passed** (``drc``, ``lvs``, ``mutants`` and ``lock``
  among them); ``record`` failed on setup slack alone, +20.0 ps against
  the recorded +37.8 ps of the signed-off top (wire length 574,320 um,
  609.31 mW).
- A second hold stage, ``5_4_hold`` (``flow/fidx/eco_hold_clock.tcl``,
  commit 1302a85), repairs hold on the first one's extraction with no clock
  edit. The make was started a fifth time at that commit, from that stage:
  it found 91 endpoints under the 6 ps margin and put 96 hold buffers,
  and routed clean after 6 iterations (about 75 minutes). ``6_final`` read
  setup +21.3 ps at SS and hold +5.4 ps at FF (+10.3 ps at TT) on the
  flow's extraction, 39,527 cells, 5,899.8 um2.
- At 19:56 the Rev B ECO of the top (``make top-revb-gds``) started on that
  ``6_final``, and at 19:58 the Rev A top's sign-off
  (``build/signoff/fidx``), beside it; the make was stopped before its
  own sign-off, since its slice sign-off had already passed on the same
  slice.

Still to run
------------

The Rev A top's sign-off of the fourth top (``build/signoff/fidx`` in the
clone, commit a762aa8, started 19:58) ended **SIGNOFF PASS, 31 passed**, with
``lock``, ``slack``, ``clocks``, ``electrical``, ``drc``, ``lvs`` and
``record`` among them: setup +21.3 ps at SS, hold +5.4 ps at FF, wire length
574,410 um, 609.33 mW. So the Rev A slice and the Rev A top of the clean
rebuild are both signed off, each by its own run. The own checks at
Rev A (``make own-checks`` in the clone, 20:49 to 21:12) all pass on them:
scan shift through 4 slice chains and 8 top chains, flat timing of both
levels at every corner and mode (setup +21.3 ps at SS, hold +5.4 ps at FF),
the top's register clock slew 48.3 ps at TT, SLVT 5.8% and hold buffers
5.84% at the top, latency 9 cycles. The Rev B
ECO of the top takes about six and a half hours (run
``revb_top_local_wires``), so it goes on from its stamps in the next
session; then the Rev B sign-offs, the own checks at both revisions, one
whole ``make signoff`` over the stamped stages, ``--record`` and
``--release`` on each configuration.

The sign-off runs now see the locked limits that ``signoff lock``
compares, placed beside the clone as beside the main checkout, so ``lock``
is judged rather than not applicable.
