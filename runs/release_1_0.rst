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
     - not run

``--release`` with ``--record`` is refused ("CI and releases compare figures
with the record; write it in a run of your own"). The Rev B top has no
recorded row in ``runs/signoff.csv``: its ``--record`` run was started on
run ``revb_top_local_wires`` and failed ``crossings`` on a missing
configuration entry (``scan_in`` into the slices, present in
``signoff/fidx.toml``), now added; ``--only crossings`` then passed, 7 of 7.
That run ended SIGNOFF FAIL with 29 checks passed and crossings failed, and
wrote its 21 figures to ``runs/signoff.csv`` (setup +16.1 ps, hold +3.3 ps,
608.47 mW, ``eco_added_moved_pct`` 0.67). A whole run with the mended
configuration, then its release run, are the next steps.
