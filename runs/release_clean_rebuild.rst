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
  that the rebuilt slice gives. The cause inside the tree stage was not
  traced in this session. It starts at the tree: after ``4_cts`` the
  flow's clock report already read the ``core_clk`` registers' slew at
  62.7 ps at TT and their skew at 91.5 ps, where run
  ``top_crossing_drivers``'s tree read 52.1 ps and 87.1 ps, so the leaf
  splitting and slew repair of ``flow/fidx/cts.tcl`` do not bring this
  tree within the limit. A clean-checkout ``make signoff`` does not end
  in SIGNOFF PASS at the top today; the signed-off Rev A top is the
  database in ``build/top`` of run ``top_crossing_drivers``.

Still to run
------------

The make was in the Rev A top's sign-off at the stop; the Rev B top and its
sign-off follow. The Rev A top's misses above come first. In the next
session the clone is brought to the newest commit and ``make signoff``
started again; stages whose inputs are unchanged are kept.
