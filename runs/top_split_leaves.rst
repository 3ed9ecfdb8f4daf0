Top: split clock leaves and M3 kept out of the vertical channels, to global routing
==================================================================================

A diagnostic run of the top's clock tree and global route stages
(``make top-cts`` and ``make top-global-route`` with ``TOP_SLICE_TARGET=``
and ``TOP_VIEWS_TARGET=``, eight threads) on the placement of run
``top_one_round`` and the same slice views (run ``slice_clock_wires``), with
two changes judged here before any detailed routing:

- commit 5f3e805, ``flow/fidx/global_route.tcl``: 95% of M3's capacity
  taken in the vertical channels between the slice columns and at the
  die's edges;
- commit 3e5500b, ``flow/fidx/cts.tcl``: leaf nets whose registers spread
  wider than 50 um are split in two with a copy of their buffer, up to four
  passes (13, 7, 6 and 2 leaves), before ``repair_clock_nets``.

It stopped after ``5_1_global_route``, so that the session could land
between runs; the top of record is still run ``top_one_round``.

Figures are the flow's own (``reports/STAGE.metrics``), and the port
registers' offsets come from a diagnostic session on estimated wires at SS
that reads the 341 registers on paths from ``rec_*`` or to the outputs:

.. list-table::
   :header-rows: 1

   * - Point
     - ``top_one_round``
     - This run
   * - ``4_cts`` setup at SS, hold at FF
     - +11.7 ps, +8.5 ps
     - +3.3 ps, +8.5 ps
   * - ``4_cts`` core_clk registers at SS (own clock report)
     - 445.1 to 574.5 ps at ``6_final``
     - 443.3 to 582.9 ps, mean 494.6 ps
   * - Series repair buffers on clock leaf nets
     - 13
     - 3
   * - Port registers: worst offset from their mean, count over 41.7 ps
     - 73.6 ps, 8 (on ``5_1_global_route.odb``)
     - 46.4 ps, 3 (on ``4_cts.odb``)
   * - ``5_1_global_route`` setup at SS
     - +37.7 ps
     - +25.8 ps
   * - ``5_1_global_route`` hold at FF
     - +2.9 ps
     - +0.4 ps
   * - Pins over 120 ps on the estimates
     - 35
     - 19
   * - Over 90 ps on the raised figures after the round
     - 389
     - 221
   * - Overflow, cells
     - 0, 39,767
     - 0, 39,860

The repair found 2,501 slew violations (753 cells resized, 4,134 buffers on
2,263 nets), repaired setup on 622 endpoints (505 resized, 64 buffers) and
hold with 356 buffers. After the stage, the guides of the 1,387 nets that
span more than 80 um north to south hold 9,908 um of M3 and 36,872 um of
M5, against 27,529 and 11,711 um with no channel adjustment on the same
placement.

The three port registers still over 41.7 ps are skid registers of
``g_drain_skid[4]``, behind a clock gate that takes its clock through three
series buffers from a distant leaf. Whether the slews and the port skew
close needs the routed top and its sign-off.
