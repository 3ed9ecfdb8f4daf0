Release runs of 1.0
===================

``signoff run CONFIG --release --out build/signoff/rel_NAME`` on the
databases in ``build/`` at commit 0a0de6a (three to four cores each, run
side by side with the Rev B top's ECO stages):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Database of run
     - Verdict
   * - ``signoff/fidx_slice.toml``
     - ``slice_gate_enables``
     - SIGNOFF PASS, 30 passed (N/A: frozen, antenna, rebuilt, levels); faults 3 of 3, record 22 of 22
   * - ``signoff/fidx.toml``
     - ``top_crossing_drivers``
     - SIGNOFF PASS, 31 passed (N/A: frozen, antenna, rebuilt)
   * - ``signoff/fidx_slice_revb.toml``
     - ``revb_slice_clock_layers``
     - SIGNOFF PASS, 30 passed (N/A: antenna, rebuilt, levels, faults); record 23 of 23
   * - ``signoff/fidx_revb.toml``
     - ``revb_top_local_wires``
     - SIGNOFF PASS, 31 passed (N/A: antenna, rebuilt, faults); record 23 of 23

``--release`` with ``--record`` is refused ("CI and releases compare figures
with the record; write it in a run of your own"), so each configuration's
figures were recorded by a ``--record`` run of its own first.

The Rev B top's release run was started at commit ea8f41d (configuration
unchanged since ebc9031), twelve processes (``-j 12``), 27 minutes, on
``build/top_revb`` of run ``revb_top_local_wires`` and the Rev B slice of run
``revb_slice_clock_layers``. Its 23 recorded figures matched the
``--record`` run of commit ea8f41d (setup +16.1 ps, hold +3.3 ps, 608.47 mW,
``eco_added_moved_pct`` 0.67). DRC ran the deck on 270 of the die's 1,350
windows, the command's own draw. The Rev B configurations list no
``[[fault]]``: the own scripts run on the Rev A databases, and their
bad-input demonstrations are registered in the Rev A configurations.

Not part of this release record:

- The four databases were built by the committed make stages, redone
  stage by stage as their inputs changed, not by one ``make signoff`` on a
  clean checkout. Its critical path (Rev A slice, Rev A top, Rev B top) is
  about ten hours of stages at six threads, longer than a session, by the
logs of these builds (detailed routing alone: Rev A slice 49 and 34
minutes, Rev A top 51 and 72, Rev B top 96 and 129). A clean
  checkout's ``make signoff`` was started in its own build folder at commit
  9d5cb0d; it resumes from its stamps in a later session.
- That clean run (six threads, ``/var/cache`` build folder of its own)
  reproduced the slice's placement bit for bit (``3_place.odb`` has the same
  MD5 as the build's), but not its clock tree stage: ``optimize_mirroring``
  at the end of ``flow/fidx_slice/cts.tcl`` mirrored 12,363 instances
  against 12,362 (HPWL 172,284.5 against 172,284.4 um). A third run of that
  stage alone on the same ``3_place.odb`` mirrored 12,362, with a third
  database checksum, so the stage varies from run to run at a fixed thread
  count. The routed slice of the clean run has 208,218 um of wire against
  208,326, with no marker. Whether the clean rebuild signs off is therefore
  a real test: its Rev A slice signs off, its Rev B slice needed a change
  to the slice's second session, and its Rev A top fails ``electrical`` and
  ``clocks`` (``runs/release_clean_rebuild.rst``).

Own checks
----------

At commit 71c884b, ``make own-checks`` passed 11 of 11 on the Rev A
databases and ``make own-checks-revb`` 8 of 8 on the Rev B databases (checks
chapter, Results); ``make check-demos`` then printed every bad input's
failure and every clean input's pass (``rc 0``).
