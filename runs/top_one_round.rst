Top: one slew round at global routing, on the routed slice's views
==================================================================

This run built the top from synthesis (``make top-final TOP_SLICE_TARGET=``,
then ``make top-gds TOP_SLICE_TARGET= TOP_VIEWS_TARGET=``, eight threads in
every OpenROAD session) with the files of commit 81b17df, where the global
route stage repairs slews in one round instead of three. Its slice views
(``build/top/abstract``, written by ``0_slice_views`` one corner to a
session) are those of run ``slice_clock_wires``'s routed slice: the slice of
run ``slice_gate_enables`` was being rebuilt from its ECO at the same time.
Its sign-off reads that newer slice's Liberty views and GDS. A clean
``make signoff`` builds the top on the newer slice's views instead, so this
top is not reproduced exactly by the committed files.

The stages took 13 minutes from synthesis to ``4_cts``, 54 minutes in
``5_1_global_route`` (2 h 40 min with three rounds in run
``top_slew_rounds``), 68 minutes in ``5_route``, and 5 minutes to the GDS.

Figures are the flow's own, from ``reports/STAGE.metrics``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold (worst corner)
     - Cells
     - Notes
   * - ``3_4_detail_place``
     - +33.3 ps
     - +14.2 ps
     - 29,501
     -
   * - ``4_cts``
     - +11.7 ps
     - +8.5 ps (FF)
     - 35,223
     - slice clock pins 252.8 to 295.6 ps after the port at SS
   * - ``5_1_global_route``
     - +37.7 ps
     - +2.9 ps (FF)
     - 39,767
     - no overflow; 35 pins over 120 ps on the estimates
   * - ``5_2_eco``
     - +11.8 ps
     - +3.2 ps (FF)
     - 39,767
     - on the routed extraction; 24 threshold voltage swaps
   * - ``6_final``
     - +11.8 ps (TT +208.3 ps)
     - +3.2 ps (FF; SS +9.6 ps, TT +5.6 ps)
     - 39,767
     - utilization 79.99%, SLVT 2.4%

The global route stage's one round found 2,541 slew violations on the
raised figures (769 cells resized, 4,237 buffers on 2,311 nets), repaired
setup on 642 endpoints (616 cells resized, 383 of them threshold voltage
swaps, 62 buffers) and hold with 247 buffers, and left 389 pins over the
90 ps target on the raised figures after its incremental routing. The
detailed routing ended with no marker: 11,082 after the first iteration,
then 1,806, 1,313, 15, 1, 1 and 0.

Sign-off
--------

``signoff run signoff/fidx.toml --record -j 8``, with the slice views and
GDS of run ``slice_gate_enables``:

- slack: setup and hold pass at SS, TT and FF in func and shift. The only
  failure in slack is the pending row of the top's hold, which has nothing
  left under it: the returns into the strip's skid registers (-32.1 ps at
  SS in run ``top_closure``) now meet hold on the routed slice's views.
- electrical: 317 pins over 120 ps at SS, 286 at TT and 259 at FF, worst
  265.8 ps at ``place22824/A``, median 158.7 ps. 272 of the 317 are the
  inputs of the repair's long-wire buffers (``wire*``), 42 of placement
  buffers and 3 in ``u_broadcast``. Run ``top_closure`` had 286 at SS.
- clocks: port register skew 77.4 ps at SS, 60.0 ps at TT and 50.3 ps at FF
  against 41.7 ps, 8 of 341 port registers at SS, worst
  ``u_ingress/in_kind[1]`` 573.9 ps after the port against a mean of
  496.4 ps. Run ``top_closure`` read 46.1 ps at SS, TT and FF passing.
- passed: lock, placement, size, design, structure, grid, parasitics,
  corners, crossings, macros, equiv, routing, bench (16 of 16), power,
  exceptions, constrained, sdc, lvs, coverage, gatesim (24 of 24), ir, rtl
  and mutants (survivors 2, 16 and 17, within the draw's allowance).

The project's own checks on ``6_final`` with the slice of run
``slice_gate_enables``: ``make check-flat-timing`` passes in all six
sessions (setup +11.8 ps at SS in func, hold +2.6 ps at FF in func, +6.8 ps
at FF in shift), against hold misses of up to -52.0 ps in run
``top_closure``; ``make check-targets-top`` (SLVT 2.5%, hold buffers 5.95%,
widest channel 11.880 um, aspect 1.90) and ``make check-clock-top``
(register clock-pin slew 47.2 ps at TT) pass.

Causes left
-----------

- Slew: the violating pins are the far ends of two-pin nets about 118 um
  long, from the strip north to the row channel (worst: ``place22825``, a
  ``BUFx6f``, driving 29.9 fF with 87.2 ps of wire delay). A diagnostic
  session read the routed wires of the 316 nets: 204 run mostly on M3 in
  the vertical channels between the slice columns and at the die's edges
  (x = 7.9, 170.5 and 333.9 um), 23,101 um of M3 against 5,293 um of M7 and
  7,310 um of M5 in all; the worst net has 4.6 kohm in its SPEF, one M3
  segment of 3.3 kohm. The global route stage now takes 95% of M3's
  capacity in those channels (commit after this run); at global routing
  alone, the long nets' M3 fell from 27,529 to 7,387 um with no overflow.
  Whether that clears the slews needs a routed top.
- Port skew: ``u_ingress/in_kind[0]``, ``[1]`` and ``[3]`` take their
  clock through ``wire29785``, a ``BUFx6f`` that ``repair_clock_nets
  -max_wire_length 50`` of the top's clock tree stage put in series on a
  37 um leaf wire; ``4_cts`` has 13 such buffers on leaf nets (a diagnostic
  session read them from ``4_cts.odb``), and every register behind one is
  late by its delay: 573.9 ps at SS against the port registers' mean of
  496.4 ps.
