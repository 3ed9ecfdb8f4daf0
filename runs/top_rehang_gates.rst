Top: the full run on the signed-off slice's views, with the clock and hold fixes
==============================================================================

This run built the top from its slice views (``make top-place``, then
``make top-gds``, with ``TOP_SLICE_TARGET=``, eight threads in every
OpenROAD session). ``0_slice_views`` wrote the views of the routed slice of
run ``slice_gate_enables`` (SIGNOFF PASS), one corner to a session, so the
top is built and signed off on the same slice. It carries every top fix
since run ``top_one_round``:

- ``flow/fidx/global_route.tcl`` (commit 5f3e805): 95% of M3's capacity
  taken in the vertical channels between the slice columns and at the
  die's edges;
- ``flow/fidx/cts.tcl`` (commit 3e5500b): leaves wider than 50 um split
  before ``repair_clock_nets`` (18, 13 and 4 leaves in three passes);
- ``flow/fidx/cts.tcl`` (commit 506c059): a clock gate still late after
  the balance takes its clock from the best of the six nearest buffers of
  the register tree. The skid gate of ``g_drain_skid[4]`` went from +51.5
  to +8.2 ps; the north broadcast gate of column 0 stayed at +49.9 ps, no
  candidate being nearer;
- ``flow/fidx/eco_hold.tcl`` (commit 93797a6), stage ``5_3_hold``, added
  after the first sign-off below: hold repaired on the routed extraction.
  The stage ran with a header comment that read "17 endpoints" where the
  report shows 46; the commit corrects the comment only.

The stages took 5 minutes from the slice views to ``3_place``, 10 minutes in
``4_cts``, 52 minutes in ``5_1_global_route``, 57 minutes in ``5_route``,
1 minute in ``5_2_eco``, 29 minutes in ``5_3_hold`` and 5 minutes to the
GDS and picture.

Figures are the flow's own, from ``reports/STAGE.metrics``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Cells
     - Notes
   * - ``4_cts``
     - +7.2 ps
     - +8.0 ps
     - 34,506
     - 3,730 hold buffers; port registers' worst offset 38.3 ps on
       estimated wires, none over 41.7 ps (diagnostic session)
   * - ``5_1_global_route``
     - +43.4 ps
     - +1.5 ps
     - 38,833
     - no overflow; 22 pins over 120 ps on the estimates (35 in run
       ``top_one_round``); 215 over 90 ps on the raised figures
   * - ``5_2_eco``
     - +30.9 ps
     - -6.3 ps
     - 38,833
     - on the routed extraction; 46 endpoints under 0, all record inputs
       ``u_ingress/in_data``
   * - ``5_3_hold``
     - +30.6 ps
     - +5.6 ps
     - 38,996
     - 163 hold buffers on 161 endpoints, 326 nets routed again, no
       marker left (427 after the first iteration)
   * - ``6_final``
     - +30.6 ps (TT +200.3 ps)
     - +5.6 ps (SS +14.8 ps, TT +10.4 ps)
     - 38,996
     - utilization 79.94%, SLVT 1.9%

Sign-off
--------

``signoff run signoff/fidx.toml --record -j 7``, twice.

On ``6_final`` before ``5_3_hold`` existed, SIGNOFF FAIL, 27 passed:

- slack: hold -1.3 ps at FF in func and shift on one endpoint,
  ``u_hash/hash[8]`` to the scan input of ``u_ingress/in_data[2]``; setup
  +30.9 ps at SS.
- electrical and clocks as below; drc passed (2,255 s).

On ``6_final`` after ``5_3_hold``: SIGNOFF OPEN, 28 checks passed, open
only on clocks and electrical, each under its pending row:

- slack: passes at SS, TT and FF in func and shift (42 of 42); setup
  +30.6 ps at SS, hold +5.6 ps at FF.
- electrical: 202 pins over 120 ps at SS, 175 at TT and 152 at FF, worst
  242.4 ps at ``wire34411/A``, median 152.4 ps; 179 are inputs of the
  repair's long-wire buffers and 21 of placement buffers (317 at SS in run
  ``top_one_round``).
- clocks: port register skew 52.1 ps at SS and 43.8 ps at TT against
  41.7 ps, FF passing; 36 of 341 port registers over at SS, worst
  ``u_ingress/in_data[313]`` at 555.6 ps against a mean of 503.6 ps
  (77.4 ps at SS in run ``top_one_round``).
- passed: lock, placement, size, design, structure, equiv, parasitics,
  grid, slack, crossings, corners, macros, coverage, routing, constrained,
  exceptions, sdc, lvs, bench (16 of 16), power (606.14 mW with each slice
  at its own 96.58 mW), ir (1.98%), gatesim (24 of 24), rtl, mutants
  (survivors 2, 16 and 17), drc (2,296 s), levels, goals and faults (4 of
  4).

The project's own checks on this ``6_final`` with the slice of run
``slice_gate_enables``: ``make check-targets-top`` (SLVT 2.0%, hold buffers
5.29%, widest channel 11.880 um, aspect 1.90), ``make check-clock-top``
(register slew 45.3 ps at TT) and ``make check-flat-timing`` (all six
sessions; setup +20.1 ps at SS in func, hold +5.6 ps at FF in func, +10.8 ps
at FF in shift) pass.
``make check-scan-top`` (8 chains of 3,497 to 3,621 flops), ``make
check-scan-noise`` (outputs identical in 133,995 core cycles), ``make
check-latency`` (9 cycles, from this sign-off's report) and ``make
check-reset`` pass as well.

``make revb-exposure`` on this top: no endpoint under 5 ps of hold, 520
data pins over 90 ps on 471 nets and no clock pin, against 1,119
instances (3% of 37,324); 2, 567 on 526 and 2 on run ``top_one_round``.

Causes left
-----------

- Slew: a diagnostic session read the routed wires of the 201 nets over
  the limit on ``6_final``. They are two-pin nets that run about 112 um
  north (median), from the strip at y = 23 to 28 um to the row channel at
  y = 138 to 141 um, in the vertical channels at x = 7 to 22, 175 to 187,
  325 to 345 and 473 to 481 um. With M3 kept out, they took M5 in the same
  channels: 16,638 um of M5, 1,993 um of M3 and 3,972 um of M7 in all. The
  channels have no rows (the layout picture shows no cell in them), so no
  repeater can stand between the ends. Global routing alone on this run's
  ``4_cts`` (diagnostic sessions) with M5 kept out of the channels as well
  gave the long nets 6,634 um of M5 and 141,973 um of M7, against 29,019
  and 119,834 um with M3 alone kept out, with no overflow; the global route
  stage now does so (``channel_layers``), not yet routed in detail.
- Port skew: the late registers (``u_ingress/in_data[251]`` and
  ``[31x]`` to ``[32x]``) hang on ``clkbuf_leaf_33`` and ``clkbuf_split_22``,
  fed through ``max_length29836`` and ``max_length29835``, two buffers that
  ``repair_clock_nets`` put in series on a branch net of the register tree
  (36 to 38 ps after the port registers' mean at ``4_cts`` on estimated
  wires, 52.1 ps at sign-off). The leaf splits removed the series buffers on
  leaves; the branch nets need the same.
